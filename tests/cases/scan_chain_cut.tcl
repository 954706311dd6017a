# Bad input for the scan shift check: one chain cut open at a flop's scan input
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_drain.dr_valid$*} [$inst getName]]} {
        [$inst findITerm SI] disconnect
    }
}
