# stq clock tree and post-tree timing repair
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
set_thread_count $::env(FLOW_THREADS)

# Slow and fast corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
}
read_db $build/5_place.odb

foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

proc count_instances {} {
    return [llength [[ord::get_db_block] getInsts]]
}

# Register file clock pins
# The tree builder would put the 32 macro clock pins on a macro tree of their own, clocked well ahead of the
# flops. They are taken off their nets here and hung afterwards on the nearest leaf of their own net's tree.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# Tree
# The platform's clock wire estimate is 51 ohm/um. The tree is routed from M4 up and mostly on M5 (19 ohm/um),
# so its RC is estimated on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set cells_before_tree [count_instances]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none
set tree_buffers [expr {[count_instances] - $cells_before_tree}]

# Macro clock pins onto the nearest leaf
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_leaf_*_$net_name" [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        set target [$block findNet $net_name]
    } else {
        foreach term [$nearest getITerms] {
            if {[$term isOutputSignal]} {
                set target [$term getNet]
            }
        }
    }
    $iterm connect $target
}
write_db $build/6_1_tree.odb

# Constraints after the tree
# The port budgets count from the mean clock arrival at the registers once ::clock_tree_built is set, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc write_timing {file title} {
    set report [open $file a]
    puts $report "$title"
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set total [sta::total_negative_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts $report "  $corner: worst setup [format %.1f $setup] ps, total negative setup [format %.1f $total] ps,\
            worst hold [format %.1f $hold] ps"
    }
    close $report
}

set summary $reports/cts_timing.txt
file delete $summary
write_timing $summary "after the tree, before repair"
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
catch {report_clock_latency -clock {clk aclk} > $reports/cts_latency.txt}

# Setup and hold repair
# Setup keeps the 60 ps of placement as margin. Hold is repaired at both corners at once.
repair_design
set cells_before_setup [count_instances]
repair_timing -setup -setup_margin 60
set setup_buffers [expr {[count_instances] - $cells_before_setup}]
write_timing $summary "after setup repair"
set cells_before_hold [count_instances]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[count_instances] - $cells_before_hold}]
write_timing $summary "after hold repair"

detailed_placement
check_placement -verbose
write_db $build/6_cts.odb

# Timing after legalization
estimate_parasitics -placement
write_timing $summary "after detailed placement"
set report [open $summary a]
puts $report "cells added: tree $tree_buffers, setup repair $setup_buffers, hold repair $hold_buffers"
close $report
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
catch {report_clock_latency -clock {clk aclk} > $reports/cts_latency.txt}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/cts_hold_paths.txt
