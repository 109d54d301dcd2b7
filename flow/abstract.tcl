# The abstract blocks each layer in use over the whole lane, but for the
# layers left to the supply straps, which stay open to the top's wires. A
# signal wire on one of those would then lie under the top's wires, so it
# stops the step.
proc write_abstract {def lef open_layers} {
    set file [open $def]
    set def [read $file]
    close $file
    set nets [string range $def [string first "\nNETS " $def] [string first "\nEND NETS" $def]]
    foreach layer $open_layers {
        if {[regexp "(ROUTED|NEW) $layer " $nets]} {
            error "the lane has signal wires on $layer, which its abstract leaves open"
        }
    }

    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set inside_obstruction 0
    set skipping 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} { set inside_obstruction 1 }
        if {$inside_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set skipping [expr {$layer in $open_layers}]
        }
        if {$inside_obstruction && [string trim $line] eq "END"} {
            set inside_obstruction 0
            set skipping 0
        }
        if {!$skipping} { lappend kept $line }
    }
    set file [open $lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
