# Bad input for the four-state reset check: the drain's valid register loses its reset and toggles from its own output
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_drain.u_out_queue.out_valid$*} [$inst getName]]} {
        set data [$inst findITerm D]
        $data disconnect
        $data connect [[$inst findITerm QN] getNet]
        incr found
    }
}
if {!$found} {
    error "no flop matches the drain's valid register"
}
