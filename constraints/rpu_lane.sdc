# IRRAWADDY-RPU raster lane (ps, fF)

# Mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# Clock
if {$mode eq "shift"} { set period 5000 } else { set period 909 }
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# The functional mode holds scan_en low. Shift times it as an input at the
# shift clock, and the layout flow (SCAN_EN_FREE) at the functional clock
# (see the port budgets).
if {$mode ne "shift" && ![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Loads and drivers
# Timing views are written without the driving cell, because the view would
# count its delay into every arc (set TIMING_VIEW).
set_load 10 [all_outputs]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets
# Inputs come from the top's plane, stall and readout registers 100 to 250 um
# away: about 60 ps clock to output and 240 ps of buffered wire, so they
# arrive 300 ps after the clock. The fastest arrival is the top register's
# clock to output at the fast corner, about 30 ps.
# Outputs are registered here and leave 400 ps for the wire to the readout
# registers and their setup. lane_row is tied at the top, but gets the same
# budget as the other inputs.
source /opt/signoff/sdc.tcl
set launch [at_mean_arrival core_clk]

set timed_inputs [get_ports {core_rst_n lane_row[*] stall plane_load plane_data[*] read_col[*] scan_in[*]}]
set_input_delay {*}$launch -max 300 $timed_inputs
set_input_delay {*}$launch -min 30 $timed_inputs

# In shift mode scan_en gets the top's budget of 2 ns and 500 ps for the
# top's tree, so it arrives 30 ps to 2.5 ns after the clock.
if {$mode eq "shift"} {
    set_input_delay {*}$launch -max 2500 [get_ports scan_en]
    set_input_delay {*}$launch -min 30 [get_ports scan_en]
} elseif {[info exists ::env(SCAN_EN_FREE)]} {
    # The layout flow times scan_en at the functional clock only to give it a
    # buffer tree and hold repair. The top brings it from its west edge to
    # lanes up to 380 um away, so the lane takes it 450 ps after the clock
    # and keeps its own tree short.
    set_input_delay {*}$launch 450 [get_ports scan_en]
}

set_output_delay {*}$launch -max 400 [all_outputs]
set_output_delay {*}$launch -min 0 [all_outputs]
