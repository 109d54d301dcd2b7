# Reads one hand-off SDC onto its netlist in a fresh sta session, between markers that the hand-off check reads

foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

puts "handoff sdc: reading $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "handoff sdc: error: $message"
    exit 1
}
puts "handoff sdc: read"

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "handoff sdc: clocks $clocks"
