# Scan chains in the order of the clock tree's leaves
# Chains were stitched by location before the tree existed, so neighbours in a chain often hang on different
# branches and every such step is a hold risk in shift. Each chain keeps its flops and ports, and is walked again
# one leaf net at a time: all flops of a leaf, nearest first, then the nearest flop of the nearest unvisited leaf.
set block [ord::get_db_block]

# The flop whose scan input a net reaches, directly or through the buffers and inverters that repair put on a
# scan path. Returns the flop, or the word "out" at the chain's scan_out, and the cells passed on the way.
proc next_on_chain {net out_net} {
    set passed {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq $out_net} {
            return [list out $passed]
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return [list $inst $passed]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend passed $inst
                    lappend nets $output
                }
            }
        }
    }
    return [list none $passed]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest unit of a list to a point, as its index
proc nearest {units point} {
    set best -1
    set best_distance 1e18
    set index 0
    foreach unit $units {
        set d [distance [lindex $unit 1] $point]
        if {$d < $best_distance} {
            set best_distance $d
            set best $index
        }
        incr index
    }
    return $best
}

set restitch_report [open $::env(FLOW_REPORTS)/scan_restitch.txt w]
set removed_buffers 0
for {set chain 0} {$chain < 16} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$in_term getNet]
    set out_net [$out_term getNet]

    # Units in the present order: a flop, or a synchronizer's two stages
    set units {}
    set passed_cells {}
    set net $in_net
    while {1} {
        lassign [next_on_chain $net $out_net] first passed
        lappend passed_cells {*}$passed
        if {$first eq "out"} break
        if {$first eq "none"} {
            error "chain $chain: [$net getName] reaches neither a scan input nor scan_out"
        }
        set members [list $first]
        set net [[$first findITerm QN] getNet]
        if {[regexp $sync_first_stage_pattern [string map {\\ {}} [$first getName]]]} {
            lassign [next_on_chain $net $out_net] second passed
            if {$second in {out none} || [llength $passed]} {
                error "chain $chain: synchronizer stage [$first getName] does not feed its second stage directly"
            }
            lappend members $second
            set net [[$second findITerm QN] getNet]
        }
        set leaf [[[$first findITerm CLK] getNet] getName]
        lappend units [list $members [place_of $first] $leaf]
        if {[llength $units] > 100000} {
            error "chain $chain does not reach its scan_out"
        }
    }

    # Leaves in the old order, counted as the number of times the leaf changes along the chain
    set old_changes 0
    set previous_leaf ""
    foreach unit $units {
        if {[lindex $unit 2] ne $previous_leaf} {
            incr old_changes
            set previous_leaf [lindex $unit 2]
        }
    }

    # New order
    set by_leaf [dict create]
    foreach unit $units {
        dict lappend by_leaf [lindex $unit 2] $unit
    }
    set ordered {}
    lassign [$in_term getFirstPinLocation] found x y
    set point [list $x $y]
    while {[dict size $by_leaf]} {
        set best_leaf ""
        set best_distance 1e18
        dict for {leaf members} $by_leaf {
            set d [distance [lindex $members [nearest $members $point] 1] $point]
            if {$d < $best_distance} {
                set best_distance $d
                set best_leaf $leaf
            }
        }
        set remaining [dict get $by_leaf $best_leaf]
        dict unset by_leaf $best_leaf
        while {[llength $remaining]} {
            set index [nearest $remaining $point]
            set unit [lindex $remaining $index]
            set remaining [lreplace $remaining $index $index]
            lappend ordered $unit
            set point [lindex $unit 1]
        }
    }

    # Stitch again: each unit's first scan input takes the previous unit's last output.
    set previous $in_net
    foreach unit $ordered {
        set members [lindex $unit 0]
        set input [[lindex $members 0] findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[lindex $members end] findITerm QN]
        set previous [$previous getNet]
    }
    # A net left behind with the port's name, such as one that repair buffered, would share its name with the
    # port in a netlist, so it is renamed.
    $out_term disconnect
    $out_term connect $previous
    if {$out_net ne $previous && [$out_net getName] eq [$out_term getName]} {
        $out_net rename "scan_chain_${chain}_old_tail"
    }

    # Buffers that served only the old order are removed.
    foreach inst [lsort -unique $passed_cells] {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        set loads 0
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed_buffers
        }
    }

    set new_changes [llength [lsort -unique [lmap unit $ordered {lindex $unit 2}]]]
    puts $restitch_report [format "chain %2d: %4d units on %3d leaves, leaf changes %4d before, %4d after" \
        $chain [llength $units] $new_changes $old_changes $new_changes]
}
puts $restitch_report "buffers of the old order removed: $removed_buffers"
close $restitch_report
