# Cuts one cell's VDD pin off its net: the checks must see the open supply
set victim [lindex [[ord::get_db_block] getInsts] 100]
[$victim findITerm VDD] disconnect
