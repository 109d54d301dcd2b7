# Moves one macro half off the die's west edge: the checks must refuse it
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation -4000 [lindex [$inst getLocation] 1]
        $inst setPlacementStatus FIRM
        break
    }
}
