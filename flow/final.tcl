# Fillers, the final database, its netlist, and timing on extracted wires

source flow/common.tcl
load_stage route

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

set report $build_dir/reports/final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
write_figures final
