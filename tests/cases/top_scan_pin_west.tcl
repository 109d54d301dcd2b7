# The first scan input of the east half's lanes moved to the west edge, at
# the same height and on the same layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm {scan_in[8]}] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
place_pin -pin_name {scan_in[8]} -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
