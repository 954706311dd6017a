# stq closure ECO on the routed database
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
}
read_db $build/8_route.odb
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

# Extraction
# The kit has one set of extraction rules, which sign-off reads for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef -corner slow $build/8_route.spef
read_spef -corner fast $build/8_route.spef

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
    # The fanout count crashes the timer here (no fanout limit is set), so only slew and capacitance are counted.
    puts $report "  slew misses [sta::max_slew_violation_count], capacitance misses\
        [sta::max_capacitance_violation_count]"
    flush $report
}
set report [open $reports/eco_timing.txt w]
write_timing $report "routed, extracted"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/eco_hold_before.txt

# What the routed design holds, to find what the repair changes
set block [ord::get_db_block]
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

# Repair
# Setup keeps room for the late kit's capacitance, which cost 41 ps of setup slack at SS on route-2 (run
# latekit-cost), and hold keeps a few ps for a top level's flat timing.
set eco_setup_margin 45
set eco_hold_margin 8
# Fill comes out first, so that new and resized cells find room.
remove_fillers
set before [instance_state]
set pins_before [net_pins]
global_route -start_incremental
# The whole design is routed again after the repair, and the new wires of a long net come out longer. Nets
# repaired to the very limit then missed it by up to 8 ps of slew on the scan enable branches (run rebuild-1).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
# Hold repair can leave endpoints that it cannot mend and go on adding buffers, so it is capped.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
        error $message
    }
    puts $report "hold repair stopped at its buffer cap"
}

# Legalize only what the repair added or widened
# Every routed cell that is no wider than before is locked where it stands, so detailed placement moves only new
# cells and those that grew. Locked before the repair, a cell sized up kept its place over its neighbour.
set db [ord::get_db]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    set stock_master [$db findMaster [lindex [dict get $before $name] 0]]
    if {[[$inst getMaster] getWidth] <= [$stock_master getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets to route again: every net whose pins changed and every net of a cell that was added, resized or moved
set after [instance_state]
set pins_after [net_pins]
set changed_nets {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed_nets $name
    }
}
set counts [dict create added 0 resized 0 moved 0 removed 0]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        dict incr counts added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
        dict incr counts resized
    } elseif {[dict get $before $name] ne $state} {
        dict incr counts moved
    } else {
        continue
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
set changed_nets [lsort -unique $changed_nets]
puts $report "cells: $counts; nets whose pins changed or moved: [llength $changed_nets]"

# The router does not keep the wires of unchanged nets: with only the changed nets' wires removed it routed every
# net again over the old wires and stood at 2.7 million violations after its first pass. So every signal wire goes,
# the global route's guides stay, and the whole design is routed again.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
write_timing $report "after repair, on global route estimates"

# Route, fill and extract again
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "nets left unrouted"
}
write_db $build/8_eco.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
write_timing $report "after the ECO, extracted"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_after.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/eco_hold_after.txt
