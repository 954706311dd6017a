# Bad input for the SLVT check: every RVT cell swapped for its SLVT twin
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_R$} $name {_SL} name]} {
        set twin [[ord::get_db] findMaster $name]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}
