# Supply feed points for sign-off's drop analysis, printed as TOML for [power] sources
# Usage: FEED_DB=<database> openroad -no_init -exit scripts/feed_points.tcl
# The chip's bumps are assumed on a 50 um grid for each rail, VSS offset from VDD by half a pitch in both
# directions. Each bump feeds the M9 strap of its net that lies nearest under it.

read_db $::env(FEED_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch 50.0

proc strap_boxes {block net_name} {
    set boxes {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $boxes]} {
        error "net $net_name has no M9 strap"
    }
    return $boxes
}

foreach {net_name offset} {VDD 0.0 VSS 0.5} {
    set boxes [strap_boxes $block $net_name]
    set points {}
    for {set y [expr {($offset + 0.5) * $bump_pitch}]} {$y * $units < [$die yMax]} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {($offset + 0.5) * $bump_pitch}]} {$x * $units < [$die xMax]} {set x [expr {$x + $bump_pitch}]} {
            set best ""
            set best_distance 1e18
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                set y_db [expr {int($y * $units)}]
                if {$y_db < $y1 || $y_db > $y2} {
                    continue
                }
                set distance [expr {abs(($x1 + $x2) / 2.0 - $x * $units)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $box
                }
            }
            # A bump with no strap of its net within a strap pitch lies over the notch or off the grid.
            if {$best eq "" || $best_distance > 21.6 * $units} {
                continue
            }
            lassign $best x1 y1 x2 y2
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $units}] $y]
        }
    }
    if {![llength $points]} {
        error "no feed point found for $net_name"
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
