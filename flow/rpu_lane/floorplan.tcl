# Lane outline from the synthesized area, and every pin on the south edge

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area, each flop counted as its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Outline
# The die is x wide and aspect * x tall around a core of the wanted area:
# (x - 2m)(aspect x - 2m) = core area. Its width is a multiple of 0.432 um
# (8 sites, 12 M3 and 9 M5 tracks), so that every lane lands on the top's
# tracks, and its height a whole number of rows.
set core_area [expr {$cell_area * (1.0 + $repair_allowance) / $utilization_target}]
set m $core_margin
set b [expr {-2.0 * $m * (1.0 + $aspect_target)}]
set c [expr {4.0 * $m * $m - $core_area}]
set x [expr {(-$b + sqrt($b * $b - 4.0 * $aspect_target * $c)) / (2.0 * $aspect_target)}]
set die_width [expr {ceil($x / 0.432) * 0.432}]
set die_height [expr {round($aspect_target * $die_width / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl
puts [format "lane outline %.3f x %.3f um for %.1f um2 of cells" $die_width $die_height $cell_area]

# Pins
# The 425 pins need both layers: consecutive pins alternate between M5 and
# M3, each layer keeping two tracks or more between its own pins. The clock
# sits at the middle of the edge, with the readout pins west of it and the
# control, reset, row and scan pins east of it. The plane bits run in order
# along the rest of the edge, split by that central group.
proc track_at {layer_name x} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach track [$grid getGridX] {
        if {$best eq "" || abs($track - $x * $dbu) < abs($best - $x * $dbu)} { set best $track }
    }
    return [expr {double($best) / $dbu}]
}

proc place_pin_row {ports x_start step} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set layers $::pin_layers
    set x $x_start
    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
        place_pin -pin_name $port -layer $layer_name \
            -location [list [track_at $layer_name $x] [expr {$::pin_depth / 2.0}]] \
            -pin_size [list $width $::pin_depth]
        set x [expr {$x + $step}]
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

set all_ports {}
foreach term [$block getBTerms] { lappend all_ports [$term getName] }

set plane [bits plane_data [llength [lsearch -all -glob $all_ports {plane_data\[*}]]]
set readout [concat [bits read_u 11] [bits read_v 11] [bits read_state 2] [bits read_col 4]]
set control [concat stall plane_load core_rst_n scan_en [bits lane_row 4] [bits scan_in 2] [bits scan_out 2]]

set placed [concat core_clk $plane $readout $control]
foreach port $all_ports {
    if {$port ni $placed} { error "lane port $port has no place on the edge" }
}
foreach port $placed {
    if {$port ni $all_ports} { error "lane has no port $port" }
}

set middle [expr {$die_width / 2.0}]
set edge_margin 1.0
set clock_gap 0.3
set group_step 0.096
set west_group [expr {$middle - $clock_gap - $group_step * [llength $readout]}]
set east_group [expr {$middle + $clock_gap + $group_step * [llength $control]}]
set half [expr {[llength $plane] / 2}]
set plane_step [expr {($west_group - $clock_gap - $edge_margin) / $half}]

set pin_layers $wide_pin_layer
place_pin_row core_clk $middle 0
set pin_layers [list $wide_pin_layer $narrow_pin_layer]
place_pin_row $readout $west_group $group_step
place_pin_row $control [expr {$middle + $clock_gap}] $group_step
place_pin_row [lrange $plane 0 [expr {$half - 1}]] $edge_margin $plane_step
place_pin_row [lrange $plane $half end] [expr {$east_group + $clock_gap}] $plane_step
