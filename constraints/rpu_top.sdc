# IRRAWADDY-RPU top (ps, fF)

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# Clocks
if {$mode eq "shift"} {
    set core_period 5000
    set ring_period 5000
} else {
    set core_period 909
    set ring_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Scan enable
# The functional mode holds scan_en low. Shift times it as an input at the
# shift clock, and the layout flow (SCAN_EN_FREE) at the functional clock
# (see the port budgets).
if {$mode ne "shift" && ![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
# The SRAMs have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Loads and drivers
# Timing views are written without the driving cell (set TIMING_VIEW).
set_load 10 [all_outputs]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_launch [at_mean_arrival core_clk]
set ring_launch [at_mean_arrival ring_clk]

set_input_delay {*}$core_launch -max 500 [get_ports {texel_valid texel_data[*]}]
set_input_delay {*}$core_launch -min 0 [get_ports {texel_valid texel_data[*]}]
set_output_delay {*}$core_launch -max 500 [get_ports texel_ready]
set_output_delay {*}$core_launch -min 0 [get_ports texel_ready]

set_input_delay {*}$core_launch -max 455 [get_ports {depth_valid depth_data[*]}]
set_input_delay {*}$core_launch -min 0 [get_ports {depth_valid depth_data[*]}]
set_output_delay {*}$core_launch -max 455 [get_ports depth_ready]
set_output_delay {*}$core_launch -min 0 [get_ports depth_ready]

set_input_delay {*}$core_launch -max 364 [get_ports pixel_ready]
set_input_delay {*}$core_launch -min 0 [get_ports pixel_ready]
set_output_delay {*}$core_launch -max 364 [get_ports {pixel_valid pixel_data[*]}]
set_output_delay {*}$core_launch -min 0 [get_ports {pixel_valid pixel_data[*]}]

# The ring has 5 ns each way; in shift mode its clock runs at 5 ns, so it
# gets half the period there.
set ring_budget [expr {min(5000, $ring_period / 2)}]
set_input_delay {*}$ring_launch -max $ring_budget [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_launch -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_launch -max $ring_budget [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_launch -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Scan ports get the lane's budgets. Chain 39 runs through the ring domain's
# flops, so its ports count against ring_clk.
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set ring_scan_in [get_ports {scan_in[39]}]
set ring_scan_out [get_ports {scan_out[39]}]
set core_scan_in [lsearch -all -inline -not -exact $core_scan_in $ring_scan_in]
set core_scan_out [lsearch -all -inline -not -exact $core_scan_out $ring_scan_out]
set_input_delay {*}$core_launch -max 300 $core_scan_in
set_input_delay {*}$core_launch -min 0 $core_scan_in
set_output_delay {*}$core_launch -max 400 $core_scan_out
set_output_delay {*}$core_launch -min 0 $core_scan_out
set_input_delay {*}$ring_launch -max 300 $ring_scan_in
set_input_delay {*}$ring_launch -min 0 $ring_scan_in
set_output_delay {*}$ring_launch -max 400 $ring_scan_out
set_output_delay {*}$ring_launch -min 0 $ring_scan_out

# scan_en changes only while the clocks are still, and at least one shift
# period before the next edge. Shift times it from 0 to 2 ns after the core
# clock, which leaves the chip 2 ns to bring it here and the tree 3 ns to
# every scan flop and clock gate, in both domains.
if {$mode eq "shift"} {
    set_input_delay {*}$core_launch -max 2000 [get_ports scan_en]
    set_input_delay {*}$core_launch -min 0 [get_ports scan_en]
} elseif {[info exists ::env(SCAN_EN_FREE)]} {
    # The layout flow times scan_en at the functional clock only to give it a
    # buffer tree and hold repair. It is taken to arrive with the clock.
    set_input_delay {*}$core_launch 0 [get_ports scan_en]
}

# Asynchronous resets
# Each reset pin goes to the first stage of its two-flop synchronizer only.
# Bound the wire to one functional core period in every mode, and drop hold,
# which has no meaning for an input that may change at any time.
set crossing_bound 909
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $crossing_bound
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $crossing_bound
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# The configuration and status handshakes cross through two-flop
# synchronizers, and their bundles stay still from request to acknowledge.
# Bound every crossing to one core period, shorter than the two synchronizer
# stages that the receiver waits, and drop hold, which does not apply between
# asynchronous clocks. In shift mode the bounds start at the registers, so
# that scan_en, an input on the core clock, keeps the shift period and its
# hold check into the ring domain.
if {$mode eq "shift"} {
    set core_source [all_registers -clock core_clk]
    set ring_source [all_registers -clock ring_clk]
} else {
    set core_source [get_clocks core_clk]
    set ring_source [get_clocks ring_clk]
}
set_max_delay -ignore_clock_latency -from $ring_source -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from $ring_source -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from $core_source -to [get_clocks ring_clk] $crossing_bound
set_false_path -hold -from $core_source -to [get_clocks ring_clk]
