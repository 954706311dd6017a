# stq closure ECO, second round: slew and capacitance on the rerouted design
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
read_db $build/8_eco.odb

# Extraction and constraints, in the order of the first round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

proc write_timing {report title} {
    puts $report $title
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts $report "  $corner: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
    }
    puts $report "  slew misses [sta::max_slew_violation_count], capacitance misses\
        [sta::max_capacitance_violation_count]"
    flush $report
}
set report [open $reports/eco_slew_timing.txt w]
write_timing $report "after the first round, extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_slew_before.txt

# Repair
# The first round repaired slew before its full reroute, on nets whose new wires it could not see, and one
# 108-load net came out 8 ps over the limit at FF (run signoff-6). Here the wires are real, so only nets that
# miss or come near the limit are buffered.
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
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set before [instance_state]
set pins_before [net_pins]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Legalize only what the repair added or widened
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

# Nets to route again
set after [instance_state]
set pins_after [net_pins]
set changed_nets {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed_nets $name
    }
}
set counts [dict create added 0 resized 0 moved 0]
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
set changed_nets [lsort -unique $changed_nets]
puts $report "cells: $counts; nets whose pins changed or moved: [llength $changed_nets]"

# With only the changed nets' wires removed, the router routed every net again over the old wires and stood at
# 1.7 million violations after 60% of its first pass (run fix-0). So every signal wire goes and the guides stay,
# as in the first round. The unchanged nets keep their guides and come out much as before.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_slew_congestion.rpt

# Route, fill and extract again
detailed_route -output_drc $reports/eco_slew_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "nets left unrouted"
}
write_db $build/8_fix.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_fix.spef
read_spef -corner slow $build/8_fix.spef
read_spef -corner fast $build/8_fix.spef
write_timing $report "after the second round, extracted"
close $report
report_check_types -max_slew -max_capacitance -violators > $reports/eco_slew_after.txt
