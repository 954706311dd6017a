# Bad input for the scan shift check: one flop in the middle of a chain loses its scan enable
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_drain.dr_valid$*} [$inst getName]]} {
        [$inst findITerm SE] disconnect
    }
}
