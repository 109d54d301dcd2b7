# Top outline from the lane's, the lanes and SRAMs as placed macros, and the
# top's pins

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lane_geometry

# Outline
set die_width [expr {$west_end + $array_width + $east_end}]
set spine_bottom [expr {$end_margin + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
# Rows over the whole die at first: the floorplan and macro placement
# refuse macros outside the core, which later shrinks to the spine
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "top outline %.3f x %.3f um, spine %.3f to %.3f um, ends %.3f and %.3f um" \
    $die_width $die_height $spine_bottom $spine_top $west_end $east_end]

# Lanes
# Lane N holds tile row N: lanes 0 to 7 stand above the spine in R0 and 8 to
# 15 below it mirrored (MX), column N mod 8 from the west, so that every
# lane's pin edge faces the spine.
set lanes [get_cells -filter "ref_name == $lane_master"]
if {[llength $lanes] != 2 * $lane_columns} {
    error "expected [expr {2 * $lane_columns}] lanes, found [llength $lanes]"
}
foreach cell $lanes {
    set name [get_full_name $cell]
    if {![regexp {(\d+)} $name -> index]} { error "lane $name has no number" }
    set column [expr {$index % $lane_columns}]
    set x [expr {$west_end + $side_margin + $column * $pitch}]
    if {$index < $lane_columns} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $end_margin] -orientation MX -exact
    }
}

# SRAMs, centred in the spine, each placed after the one west of it
set sram_y [expr {round(($spine_bottom + ($spine_height - 42.0) / 2) / 2.16) * 2.16}]
proc place_sram_row {master x} {
    set cells [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $master"] { get_full_name $cell }]]
    set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach name $cells {
        set x [expr {ceil(($x + $::sram_gap) / 0.432) * 0.432}]
        place_macro -macro_name $name -location [list $x $::sram_y] -orientation R0 -exact
        set x [expr {$x + $width}]
    }
    return [llength $cells]
}
set grid_srams [place_sram_row $grid_sram_master $grid_sram_start]
set texel_srams [place_sram_row $texel_sram_master [expr {$west_end + $texel_sram_start}]]
puts "placed [llength $lanes] lanes, $grid_srams grid SRAMs and $texel_srams texel SRAMs"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# P1 copies
# Each copy gets a fence of two boxes at the centre of its half of the lane
# array, in the strips above and below the SRAM row, which leaves the middle
# of the spine to the vertex unit and setup.
lassign $plane_copy_box box_width box_height
set sram_bottom [expr {$sram_y - 1.0 - $box_height}]
set sram_top [expr {$sram_y + 42.0 + 1.0}]
foreach patterns $plane_copy_cells half {0 1} {
    set x [expr {$west_end + $array_width * (2 * $half + 1) / 4.0 - $box_width / 2}]
    set region [odb::dbRegion_create $block plane_copy_$half]
    $region setRegionType EXCLUSIVE
    foreach y [list $sram_bottom $sram_top] {
        odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($x + $box_width) * $dbu)}] [expr {round(($y + $box_height) * $dbu)}]
    }
    set group [odb::dbGroup_create $region plane_copy_$half]
    foreach pattern $patterns {
        set count 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                $group addInst $inst
                incr count
            }
        }
        if {$count == 0} { error "no cells match $pattern" }
        puts [format "half %d: %d cells of %s fenced at x = %.3f um" $half $count $pattern [expr {$x + $box_width / 2}]]
    }
}

# The core, where the rows are, is the spine alone, clear of the lanes' edges
set core_bottom [expr {$spine_bottom + $row_gap}]
set core_top [expr {$spine_top - $row_gap}]
foreach row [$block getRows] {
    set y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
    if {$y < $core_bottom - 0.001 || $y + 0.27 > $core_top + 0.001} { odb::dbRow_destroy $row }
}
$block setCoreArea [odb::Rect x 0 [expr {round($core_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($core_top * $dbu)}]]

# Pins
# Streams enter on the west edge in the spine's height, depth above texel,
# with scan below them; pixels leave on the east edge, with the east half's
# scan above them; the ring, both clocks and both resets come in at the
# north end of the centre channel.
proc track_at {layer_name axis value} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set best ""
    foreach track $tracks {
        if {$best eq "" || abs($track - $value * $dbu) < abs($best - $value * $dbu)} { set best $track }
    }
    return [expr {double($best) / $dbu}]
}

proc place_pin_row {ports edge start step} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set layers [expr {$edge eq "north" ? $::north_pin_layers : $::side_pin_layers}]
    set at $start
    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
        switch $edge {
            west {
                set location [list [expr {$::pin_depth / 2}] [track_at $layer_name y $at]]
                set size [list $::pin_depth $width]
            }
            east {
                set location [list [expr {double([$die xMax]) / $dbu - $::pin_depth / 2}] [track_at $layer_name y $at]]
                set size [list $::pin_depth $width]
            }
            north {
                set location [list [track_at $layer_name x $at] [expr {double([$die yMax]) / $dbu - $::pin_depth / 2}]]
                set size [list $width $::pin_depth]
            }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        set at [expr {$at + $step}]
        incr index
    }
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        set names [concat $names $matched]
    }
    return $names
}

# The scan ports of the lanes in the east half of the array leave on the
# east edge. From the west edge, their chains' ends crossed the die and
# missed their budgets by up to 56 ps under crosstalk by windows.
set east_chains {}
for {set lane 0} {$lane < 2 * $lane_columns} {incr lane} {
    if {$lane % $lane_columns >= $lane_columns / 2} { lappend east_chains [expr {2 * $lane}] [expr {2 * $lane + 1}] }
}
set west_scan {}
set east_scan {}
foreach port [ports scan_out* scan_in*] {
    regexp {\[(\d+)\]$} $port -> chain
    if {$chain in $east_chains} { lappend east_scan $port } else { lappend west_scan $port }
}
set west [concat [ports depth_valid depth_ready depth_data* texel_valid texel_ready texel_data* scan_en] $west_scan]
set east [concat [ports pixel_valid pixel_ready pixel_data*] $east_scan]
set north [ports core_clk core_rst_n ring_clk ring_rst_n ring_in_* ring_out_*]
set all_ports [lmap port [get_ports *] { get_full_name $port }]
foreach port $all_ports {
    if {$port ni [concat $west $east $north]} { error "top port $port has no place" }
}

set pin_step 0.096
set side_start [expr {$spine_top - $row_gap - $pin_step}]
place_pin_row $west west $side_start [expr {-$pin_step}]
place_pin_row $east east [expr {($spine_bottom + $spine_top - $pin_step * [llength $east]) / 2}] $pin_step
place_pin_row $north north [expr {$channel_middle - $pin_step * ([llength $north] - 1) / 2.0}] $pin_step
