# Bad input for the ECO change check: one XOR or XNOR cell put back to its banned x1 size
set db [ord::get_db]
set done 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(XN?OR2)x2(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> gate flavour]} continue
    set banned_master [$db findMaster ${gate}x1$flavour]
    if {$banned_master ne "NULL" && [dict exists $banned [$banned_master getName]]} {
        $inst swapMaster $banned_master
        puts "case: [$inst getName] given [$banned_master getName]"
        set done 1
        break
    }
}
if {!$done} {
    error "no XOR2x2 or XNOR2x2 cell to put back"
}
