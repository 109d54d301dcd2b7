# Fillers, the final database, its netlist, and timing on extracted wires

source flow/common.tcl
load_stage recover

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

report_stage final
