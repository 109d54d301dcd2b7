# Taps and power grid

source flow/common.tcl
load_stage floorplan

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/$level/pdn.tcl
pdngen

save_stage pdn
