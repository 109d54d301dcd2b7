# Timing and area at placement, in sign-off's func mode: slow corner, 5%
# derates and 30 ps uncertainty from the constraints, wires estimated from
# the placement, ideal clocks

source flow/common.tcl
load_kit
read_db $build_dir/place.odb
read_constraints 0
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement

set report $build_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $build_dir/reports/place_endpoints.txt

# Figures for the run record
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set scan_flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match *_SL $name]} { incr slvt }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan_flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

set figures [list \
    wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    cells $cells flops $flops scan_flops $scan_flops \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
    cell_area_um2 [format %.1f $area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    die_area_um2 [format %.1f $die_area] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
    die_utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $die_area}]]]
set file [open $build_dir/reports/place_figures.txt w]
foreach {key value} $figures { puts $file "$key $value" }
close $file
puts "placement figures of $level: $figures"
