# Bad input for the four-state reset check: the dr_valid register loses its reset and toggles from its own output
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_drain.dr_valid$*} [$inst getName]]} {
        set data [$inst findITerm D]
        $data disconnect
        $data connect [[$inst findITerm QN] getNet]
    }
}
