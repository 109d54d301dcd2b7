# Scan flop swap
# Every flop becomes its SDFH twin of the same drive and threshold, with SE on
# scan_en and SI on a tie-low cell until the chains are stitched. SDFH has
# only QN, like the DFFHQN flops of synthesis, so the data polarity holds.
# The flops are recreated under their own names, because the twin has more
# pins and the database can't swap such masters in place. A recreated flop
# joins the group (fence) of the one it replaces.

source flow/common.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    if {$group ne "NULL"} { $group addInst $flop }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}
global_connect

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan swap: $swapped flops, $plain left plain"
foreach group [$block getGroups] {
    puts "group [$group getName]: [llength [$group getInsts]] cells"
}
if {$plain} { error "flops without a scan twin remain" }

save_stage scan
