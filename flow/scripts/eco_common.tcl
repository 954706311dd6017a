# Session set-up and change tracking shared by the closure ECO rounds and the late kit ECO
source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
}

proc read_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Constraints on extracted parasitics
# The port budgets' reference register is picked from the extracted arrivals, as sign-off picks it. Picked
# before extraction, it arrived 8.9 ps after the mean at FF, and input hold repaired to 8 ps read -0.6 ps at
# sign-off (run signoff-5). The SPEF is read again after the SDC, whose output loads it would otherwise miss.
proc read_constraints {spef} {
    set ::clock_tree_built 1
    foreach sdc $::flow_sdc_files {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_parasitics $spef
}

proc set_repair_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set_routing_layers -clock $::clock_min_routing_layer-$::max_routing_layer
}

proc write_timing {report title} {
    puts $report $title
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set total [sta::total_negative_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        set hold_total [sta::total_negative_slack -corner $corner -min]
        puts $report "  $corner: worst setup [format %.1f $setup] ps, total negative setup [format %.1f $total] ps,\
            worst hold [format %.1f $hold] ps, total negative hold [format %.1f $hold_total] ps"
    }
    # sta::max_fanout_violation_count crashes this OpenROAD, so fanout is left to sign-off.
    puts $report "  slew misses [sta::max_slew_violation_count],\
        capacitance misses [sta::max_capacitance_violation_count]"
    flush $report
}

# What the design holds, to find what an ECO changes
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    }
    return $pins
}

# Legalize only what was added or widened
# Every earlier cell that is no wider than before goes back to its earlier corner, which a flipped cell of
# another width has left, and is locked there, so detailed placement moves only new cells and those that grew.
# Locked before the repair, a cell sized up kept its place over its neighbour.
proc legalize_changes {before} {
    set db [ord::get_db]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {$orient eq [$inst getOrient] && [[$inst getMaster] getWidth] <= [[$db findMaster $master] getWidth]} {
            $inst setLocation {*}$location
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Cells added, resized, moved and removed since before, and the nets to route again: every net whose pins
# changed and every net of a cell that was added, resized or moved. Returns {counts nets moved_cells}.
proc eco_changes {before pins_before} {
    set block [ord::get_db_block]
    set after [instance_state]
    set changed_nets {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed_nets $name
        }
    }
    set counts [dict create added 0 resized 0 moved 0 removed 0]
    set moved {}
    dict for {name state} $after {
        if {[dict exists $before $name]} {
            set earlier [dict get $before $name]
            if {$earlier eq $state} continue
            if {[[[$block findInst $name] getMaster] isBlock]} {
                error "macro $name was changed"
            }
            if {[lrange $earlier 1 2] eq [lrange $state 1 2]} {
                dict incr counts resized
            } else {
                dict incr counts moved
                lappend moved $name
            }
        } else {
            dict incr counts added
        }
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend changed_nets [$net getName]
            }
        }
    }
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
        }
    }
    return [list $counts [lsort -unique $changed_nets] $moved]
}

# Vt swaps on a routed design
# A cell of another Vt has the same footprint and pins, so the wires and their extraction stay valid. The cells
# of every path under the margin at the slow corner go to SLVT, a few rounds over. Flops, clock gates and
# macros keep their Vt, so that the clock tree's loads stay as they are.
proc footprints {} {
    set footprints [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set footprints [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]
    }
    return $footprints
}

proc check_footprints {before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
                || [dict get $before $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation] [$inst getOrient]]} {
            error "$name was added, moved or changed its width"
        }
    }
    if {[llength [$block getInsts]] != [dict size $before]} {
        error "cells were removed"
    }
}

# Each path under the margin at SS has its combinational cells moved from LVT or RVT to SLVT. A faster cell also
# shortens the hold paths through it: with a 40 ps margin the swaps broke hold at FF (-13.0 ps, run flow-3), so a
# cell goes to SLVT only while the worst hold slack through its output is at least hold_guard. The cells are
# gathered from the paths first and swapped after, since a slack query after a swap updates the timing and frees
# the paths that find_timing_paths returned (signal 6 in vt-guard-1).
# After swapMaster, sta::worst_slack and report_worst_slack kept a stale figure (-1288.5 ps at SS, where the
# paths and a fresh session read +45.2 ps, vt-guard-1), so the timing is brought up to date in full at the end.
# The guard is the ECOs' hold margin of 12 ps and 10 ps for the swap itself.
set vt_hold_guard 22
proc swap_to_slvt {margin hold_guard report} {
    set db [ord::get_db]
    set swaps 0
    set held 0
    for {set round 1} {$round <= 5} {incr round} {
        set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
            -slack_max $margin]
        if {![llength $paths]} break
        set candidates [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL"} continue
                set master [$inst getMaster]
                if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base]} continue
                set faster [$db findMaster ${base}SL]
                if {$faster eq "NULL"} continue
                dict set candidates [get_full_name $pin] [list $inst $faster]
            }
        }
        set round_swaps 0
        set round_held 0
        dict for {name candidate} $candidates {
            lassign $candidate inst faster
            if {[get_property [get_pins $name] slack_min] < $hold_guard} {
                incr round_held
                continue
            }
            $inst swapMaster $faster
            incr round_swaps
        }
        puts $report "round $round: [llength $paths] endpoints under $margin ps, $round_swaps cells to SLVT,\
            $round_held kept for hold"
        incr swaps $round_swaps
        incr held $round_held
        if {!$round_swaps} break
    }
    sta::find_timing -full_update
    puts $report "cells moved to SLVT: $swaps; kept for hold (under $hold_guard ps through the cell): $held"
}

# Setup of paths that an ECO leaves alone
# The worst path to each of the worst register and port endpoints at SS is recorded with its startpoint and
# nets before the repair. After the route, the paths from the same startpoint that crossed no changed net before
# and after are timed again, and the largest move is reported. Gate endpoints of the reset bounds are left out,
# since a repair may remove their cells.
proc path_nets {path} {
    set nets {}
    foreach point [get_property $path points] {
        set net [[get_property $point pin] net]
        if {$net ne "NULL"} {
            lappend nets [get_full_name $net]
        }
    }
    return [lsort -unique $nets]
}

proc record_paths {count} {
    set records {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {![$endpoint is_top_level_port]} {
            set master [[sta::sta_to_db_inst [$endpoint instance]] getMaster]
            if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        }
        lappend records [list $endpoint [get_full_name $endpoint] [get_property $path slack] [path_nets $path] \
            [get_property $path startpoint]]
    }
    return $records
}

proc compare_paths {records changed_nets report} {
    set changed [dict create]
    foreach net $changed_nets {
        dict set changed $net 1
    }
    set untouched 0
    set largest 0.0
    set largest_endpoint ""
    foreach record $records {
        lassign $record endpoint name slack nets startpoint
        # The same start and end: an endpoint in several path groups has a path in each
        set path [lindex [find_timing_paths -path_delay max -corner slow -from $startpoint -to $endpoint \
            -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} continue
        set crossed 0
        foreach net [concat $nets [path_nets $path]] {
            if {[dict exists $changed $net]} {
                set crossed 1
                break
            }
        }
        if {$crossed} continue
        set move [expr {[get_property $path slack] - $slack}]
        if {abs($move) > abs($largest)} {
            set largest $move
            set largest_endpoint $name
        }
        incr untouched
    }
    puts $report [format "untouched paths: %d of %d recorded endpoints, largest setup move %+.1f ps (%s)" \
        $untouched [llength $records] $largest $largest_endpoint]
}

# Detailed route of the changed nets, or of every net
# With ::eco_incremental_route set (flow/scripts/eco_route.tcl), the incremental route keeps every other wire;
# should it stop or leave violations, every signal wire goes and the whole design is routed again from the kept
# guides, and the report says so. Without it, the whole design is routed again at once.
proc route_changes {nets drc_report report} {
    if {!$::eco_incremental_route} {
        set result "not tried: ::eco_incremental_route is 0"
    } elseif {![catch {eco_detailed_route $nets $drc_report} result] && [lindex $result 1] == 0} {
        puts $report "incremental detailed route: no violation left after [lindex $result 2] rounds, [lindex $result 0]\
            nets rerouted after a round"
        return
    }
    puts $report "incremental detailed route failed or off ($result), so every net is routed again"
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
