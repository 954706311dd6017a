# Bad input for the scan shift check: one flop in the middle of a chain loses its scan enable
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_drain.u_out_queue.out_valid$*} [$inst getName]]} {
        [$inst findITerm SE] disconnect
        set cut [$inst getName]
        break
    }
}
if {$cut eq ""} {
    error "no flop matches the drain's valid register"
}
puts "scan enable cut at $cut"
