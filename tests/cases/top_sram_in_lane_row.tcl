# One texel SRAM moved up into the lower edge of the upper lane row
set sram [[ord::get_db_block] findInst {u_texel_store.g_window\[0\].g_bank\[0\].u_sram.u_macro}]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + 20000}]
