# stq global route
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
read_db $build/6_cts.odb
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl

# Layers
# M1 carries the cells' own pins and rails only. Clocks start at M4, above the macro pins' layer crossings.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Route
set congestion_file $reports/groute_congestion.rpt
pin_access
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
write_db $build/7_1_groute.odb

# Where the overflow sits
# Each overflowing gcell is put in one region: the west band of load port logic, a channel between two
# register files, beside a register file, or the open core.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west_limit [expr {[$core xMin] + ($west_band + 2 * $macro_halo) * $units}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macro_boxes [$inst getBBox]
    }
}
set reach [expr {int(($macro_channel + $macro_halo) * $units)}]

proc near_box {box x y reach} {
    return [expr {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach \
        && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach}]
}

# The router writes no report when nothing overflows.
array set overflow {}
if {![file exists $congestion_file]} {
    close [open $congestion_file w]
}
set input [open $congestion_file r]
while {[gets $input line] >= 0} {
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s*(\S+)} \
            $line -> x1 y1 x2 y2 layer]} {
        continue
    }
    set x [expr {int(($x1 + $x2) / 2 * $units)}]
    set y [expr {int(($y1 + $y2) / 2 * $units)}]
    set near 0
    foreach box $macro_boxes {
        incr near [near_box $box $x $y $reach]
    }
    if {$x < $west_limit} {
        set region "west band"
    } elseif {$near >= 2} {
        set region "macro channel"
    } elseif {$near == 1} {
        set region "beside a macro"
    } else {
        set region "open core"
    }
    if {![info exists overflow($layer,$region)]} {
        set overflow($layer,$region) 0
    }
    incr overflow($layer,$region)
}
close $input

set report [open $reports/groute_overflow.txt w]
puts $report "layer and region pairs with overflow: [llength [array names overflow]]"
puts $report [format "%-8s %-16s %s" layer region gcells]
foreach key [lsort [array names overflow]] {
    lassign [split $key ,] layer region
    puts $report [format "%-8s %-16s %d" $layer $region $overflow($key)]
}

# Timing on global route parasitics
proc write_timing {report title} {
    puts $report $title
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set total [sta::total_negative_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts $report "  $corner: worst setup [format %.1f $setup] ps, total negative setup [format %.1f $total] ps,\
            worst hold [format %.1f $hold] ps"
    }
    flush $report
}
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
write_timing $report "after global route"

# Repair on routed estimates
# Each repair moves cells, so the routes of the nets it touched are redone incrementally.
global_route -start_incremental
repair_design_rules
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 20
# Hold keeps 10 ps for the difference between these estimates and extraction at the fast corner.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
        error $message
    }
    puts $report "hold repair stopped at its buffer cap"
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt
estimate_parasitics -global_routing
write_timing $report "after repair"
close $report
check_placement -verbose
write_db $build/7_groute.odb
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/groute_hold_paths.txt
