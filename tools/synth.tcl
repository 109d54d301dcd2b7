# gatesyn: synthesis of one level at the slow corner
#   gatesyn tools/synth.tcl, with SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_MACRO_LIBS,
#   SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_OUT, DONT_USE and THREADS set by the Makefile

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries: cells first, because the first library sets the units
read_liberty {*}$::env(SYNTH_LIBS)
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

# Cells left out (the Makefile gives the reasons)
set_dont_use -quiet $::env(DONT_USE)

# Registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v
