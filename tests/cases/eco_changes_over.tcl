# Bad input for the ECO change check: 7% of the standard cells given their twin in another Vt flavour
# Cells with a banned master are passed over, because the check does not count their changes.
set db [ord::get_db]
set total 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![standard_cell $master]} continue
    incr total
    set name [$master getName]
    if {[dict exists $banned $name] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} continue
    set twin [$db findMaster $stem[dict get {R L L R SL R} $flavour]]
    if {$twin ne "NULL"} {
        lappend candidates [list $inst $twin]
    }
}
set target [expr {int(ceil(0.07 * $total))}]
if {[llength $candidates] < $target} {
    error "only [llength $candidates] cells have a Vt twin, $target needed"
}
set step [expr {double([llength $candidates]) / $target}]
for {set index 0} {$index < $target} {incr index} {
    lassign [lindex $candidates [expr {int($index * $step)}]] inst twin
    $inst swapMaster $twin
}
puts "case: $target of $total standard cells given another Vt flavour"
