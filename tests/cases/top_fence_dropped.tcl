# One P1 flop leaves its fence, as the scan swap once let every flop do
set group [$block findGroup plane_copy_0]
foreach inst [$group getInsts] {
    if {[string match *data* [$inst getName]]} {
        $group removeInst $inst
        break
    }
}
