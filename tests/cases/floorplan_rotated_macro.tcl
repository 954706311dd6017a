# Bad input for the floorplan check: one register file turned by 90 degrees
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus LOCKED
        break
    }
}
