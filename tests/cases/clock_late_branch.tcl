# Bad input for the clock check: one register clocked through eight extra buffers
set block [ord::get_db_block]
set found 0
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match {u_drain.u_out_queue.out_valid$*} [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < 8} {incr stage} {
            set cell [odb::dbInst_create $block $buffer "late_branch_cell_$stage"]
            set output [odb::dbNet_create $block "late_branch_$stage"]
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $output
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set net $output
        }
        $clock_pin disconnect
        $clock_pin connect $net
        incr found
    }
}
if {!$found} {
    error "no flop matches the drain's valid register"
}
