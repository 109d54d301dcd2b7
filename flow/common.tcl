# Kit, design and constraints for every layout step

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build_dir/reports
source flow/$level/settings.tcl

proc load_kit {} {
    foreach lef $::env(LEFS) { read_lef $lef }
    foreach lib $::env(LIBS) { read_liberty $lib }
    set_dont_use $::env(DONT_USE)
}

# The layout steps read the constraints with scan_en free, so that it gets a
# buffer tree and its paths are repaired; reports and checks read them as
# sign-off does, with scan_en held. A query in them that matches nothing stops
# the step, because the timer would only warn and drop the constraint.
proc read_constraints {{scan_free 1}} {
    if {$scan_free} {
        set ::env(SCAN_EN_FREE) 1
    } else {
        unset -nocomplain ::env(SCAN_EN_FREE)
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::_strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::_strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::env(SDC)} message]
    foreach query $queries {
        rename ::$query {}
        rename ::_strict_$query ::$query
    }
    if {$failed} { error $message }

    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc load_stage {stage} {
    load_kit
    read_db $::build_dir/$stage.odb
    read_constraints
    set_routing_layers -signal $::routing_layers -clock $::routing_layers
    run_hook
}

# Settings of the layout tool that go beyond OpenROAD's, if the tool has any
proc run_hook {} {
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} { source $::env(LAYOUT_HOOK) }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}
