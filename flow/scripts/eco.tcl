# stq closure ECO on the routed database
source flow/scripts/eco_common.tcl
source flow/scripts/eco_route.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
read_db $build/8_route.odb

# Extraction
# The kit has one set of extraction rules, which sign-off reads for every corner.
define_process_corner -ext_model_index 0 X
set copies [copy_wires]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_route.spef
restore_wires $copies
read_parasitics $build/8_route.spef
read_constraints $build/8_route.spef
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set_repair_layers

set report [open $reports/eco_timing.txt w]
write_timing $report "routed, extracted"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/eco_hold_before.txt
set records [record_paths 1000]

# Fill comes out first, so that new and resized cells find room.
remove_fillers
set before [instance_state]
set pins_before [net_pins]
global_route -start_incremental

# Register file write clocks
# The plan holds each write clock within a tenth of the registers' mean arrival. Aimed at the mean on placement
# estimates, the extracted write clocks arrived from 279.1 ps at SS against a window from 281.9 ps (run
# rebuild-1). A write clock that arrives less than 5 ps inside its window at either corner has its buffer moved
# to a slower Vt, which keeps the footprint, and then to smaller sizes, as long as the slew at the macro pin
# stays within 60 ps at SS (the clock slew limit, which sign-off applies at TT). The reroute below moves the
# clock wires, hence the 5 ps. Later write clocks give the write data more setup, and the hold repair below
# mends the rest.
# Two write clocks of bank 3 stayed 10.4 and 11.4 ps short with the smallest buffer that kept the slew, and one
# arrived 6.4 ps ahead of its window at FF at sign-off (run flow-4). Such a write clock gets a small buffer ahead
# of its own, which then starts again from its first size, at most twice.
set wclk_guard 5
set wclk_slew_limit 60
set wclk_delay_cell BUFx2_ASAP7_75t_R
set wclk_earliest [dict create]
set wclk_latest [dict create]
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    dict set wclk_earliest $corner [expr {0.9 * $mean + $wclk_guard}]
    dict set wclk_latest $corner [expr {1.1 * $mean - $wclk_guard}]
}
proc wclk_arrivals {pin} {
    sta::worst_slack_cmd max
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
}
# How far the write clock lies ahead of its window and guard at the worse corner; positive is short
proc wclk_short {pin} {
    set arrivals [wclk_arrivals $pin]
    set short -1e9
    dict for {corner earliest} $::wclk_earliest {
        set short [expr {max($short, $earliest - [sta::time_sta_ui [dict get $arrivals $corner]])}]
    }
    return $short
}
# How far it lies past the window's late edge and guard at the worse corner; positive is late
proc wclk_late {pin} {
    set arrivals [wclk_arrivals $pin]
    set late -1e9
    dict for {corner latest} $::wclk_latest {
        set late [expr {max($late, [sta::time_sta_ui [dict get $arrivals $corner]] - $latest)}]
    }
    return $late
}
proc buffer_steps {master} {
    if {![regexp {^BUFx8_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        error "write clock buffer $master is not a BUFx8"
    }
    set steps [lmap next [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end] {string cat BUFx8_ASAP7_75t_ $next}]
    return [concat $steps {BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R}]
}
proc slow_write_clock {buffer pin} {
    set swaps 0
    foreach master [buffer_steps [[$buffer getMaster] getName]] {
        if {[wclk_short $pin] <= 0} break
        set previous [$buffer getMaster]
        set slower [[ord::get_db] findMaster $master]
        if {$slower eq "NULL"} {
            error "no master $master for [$buffer getName]"
        }
        $buffer swapMaster $slower
        if {[get_property $pin slew_max] > $::wclk_slew_limit} {
            $buffer swapMaster $previous
            break
        }
        incr swaps
    }
    return $swaps
}
set block [ord::get_db_block]
set wclk_swaps 0
set wclk_delays 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set buffer [[[[$inst findITerm wclk] getNet] getFirstOutput] getInst]
    set first [$buffer getMaster]
    set pin [get_pins [$inst getName]/wclk]
    incr wclk_swaps [slow_write_clock $buffer $pin]
    for {set delays 0} {$delays < 2 && [wclk_short $pin] > 0} {incr delays} {
        $buffer swapMaster $first
        lassign [$buffer getLocation] x y
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $wclk_delay_cell -load_pins [get_pins [$buffer getName]/A] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name wclk_delay_$wclk_delays -net_name wclk_delay_net_$wclk_delays
        incr wclk_delays
        incr wclk_swaps [slow_write_clock $buffer $pin]
    }
    puts $report [format "  %s/wclk: %.1f ps short of its window and guard, %.1f ps late, slew %.1f ps, %s, %d buffers ahead" \
        [$inst getName] [wclk_short $pin] [wclk_late $pin] [get_property $pin slew_max] [[$buffer getMaster] getName] \
        $delays]
}
puts $report "write clock buffers moved to a slower Vt or a smaller size: $wclk_swaps; buffers put ahead: $wclk_delays"

# Repair
# Setup keeps room for the late kit's capacitance, which cost 41 ps of setup slack at SS on route-2 (run
# latekit-cost). Hold keeps a few ps for a top level's flat timing and for the reroute below.
set eco_setup_margin 45
set eco_hold_margin 12
# The whole design is routed again after the repair, and the new wires of a long net come out longer. Nets
# repaired to the very limit then missed it by up to 8 ps of slew on the scan enable branches (run rebuild-1).
repair_design_rules -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
# Hold repair can leave endpoints that it cannot mend and go on adding buffers, so it is capped.
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
        error $message
    }
    puts $report "hold repair stopped at its buffer cap"
}

# Legalize and reroute
legalize_changes $before
lassign [eco_changes $before $pins_before] counts changed_nets
puts $report "cells: $counts; nets whose pins changed or moved: [llength $changed_nets]"
set removed [eco_global_route $changed_nets $reports/eco_congestion.rpt]
estimate_parasitics -global_routing
write_timing $report "after repair, on global route estimates"

# Route, fill and extract again
puts $report "wires removed from changed nets: $removed"
route_changes $changed_nets $reports/eco_drc.rpt $report
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "nets left unrouted"
}
write_db $build/8_eco.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_eco.spef
read_parasitics $build/8_eco.spef
write_timing $report "after the ECO, extracted"
compare_paths $records $changed_nets $report
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_after.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/eco_hold_after.txt
