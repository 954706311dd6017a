# Cell count, Vt mix and area of a database
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts {total 0 flops 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0 taps 0}
set vts {L 0 R 0 SL 0}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match TAPCELL* $cell]} {
        dict incr counts taps
        continue
    }
    dict incr counts total
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
        dict incr vts $vt
    }
    switch -glob $cell {
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        TIE* { dict incr counts ties }
        default {
            if {[$master isSequential]} {
                dict incr counts flops
            }
        }
    }
}

set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set report [open $::env(COUNT_REPORT) w]
puts $report [format "%-34s %7d" "instances, macros included" [dict get $counts total]]
puts $report [format "%-34s %7d" "standard cells" $cells]
puts $report [format "%-34s %7d" "standard cells without buffers" [expr {$cells - [dict get $counts buffers]}]]
puts $report [format "%-34s %7d" "flops" [dict get $counts flops]]
puts $report [format "%-34s %7d" "clock gates" [dict get $counts clock_gates]]
puts $report [format "%-34s %7d" "buffers" [dict get $counts buffers]]
puts $report [format "%-34s %7d" "inverters" [dict get $counts inverters]]
puts $report [format "%-34s %7d" "tie cells" [dict get $counts ties]]
puts $report [format "%-34s %7d" "macros" [dict get $counts macros]]
puts $report [format "%-34s %7d" "tap cells (not counted above)" [dict get $counts taps]]
puts $report [format "%-34s %9.1f um2" "standard cell area" $area]
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts $report [format "%-34s %7d  %5.1f%%" "$name cells" [dict get $vts $vt] [expr {100.0 * [dict get $vts $vt] / $cells}]]
}
close $report
