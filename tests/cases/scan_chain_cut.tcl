# Bad input for the scan shift check: one chain cut open at the drain's valid flop
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_drain.u_out_queue.out_valid$*} [$inst getName]]} {
        [$inst findITerm SI] disconnect
        set cut [$inst getName]
        break
    }
}
if {$cut eq ""} {
    error "no flop matches the drain's valid register"
}
puts "scan input cut at $cut"
