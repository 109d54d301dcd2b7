# The die of the first routed top: the lane array alone, 1.70:1
set die [[ord::get_db_block] getDieArea]
[ord::get_db_block] setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMin] + 385776}] [$die yMax]]
