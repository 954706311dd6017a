# stq closure ECO, last round: setup by Vt swaps on the routed design, which needs no new placement or routing
source flow/scripts/eco_common.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
read_db $build/8_fix.odb

# Parasitics and constraints, in the order of the first round
# The second round's SPEF is read, because extract_parasitics drops the router's patches from the database,
# which is written again here (10 of them were missing from the GDS in run signoff-8).
read_parasitics $build/8_fix.spef
read_constraints $build/8_fix.spef
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells

# The closure ECO's setup margin (flow/scripts/eco.tcl)
set eco_setup_margin 45
set report [open $reports/eco_vt_timing.txt w]
write_timing $report "after the second round, extracted"
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_vt_setup_before.txt

# Clock skew
# The tree builder balances a gated branch as a whole, and an entry's registers can lie 100 um from its clock
# gate, so a few gated branches end late at SS: 100.4 ps of clk register skew on rebuild-4, over the plan's 100.
# The gates of branches more than 90 ps behind the earliest register go to SLVT. That keeps footprint and wires,
# and took 11.6 ps off the three late branches of rebuild-4 (run skew-probe-1). The arrivals are the slow
# corner's late ones, 6% longer than the mean that the clock check reads.
set skew_target 90
proc register_clock_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
        }
    }
    return [lsort -real -index 0 $arrivals]
}

proc clock_gate_of {pin} {
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return $cell
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

set arrivals [register_clock_arrivals]
set earliest [lindex $arrivals 0 0]
puts $report [format "clk register skew at SS, late arrivals: %.1f ps" [expr {[lindex $arrivals end 0] - $earliest}]]
set late_gates {}
foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival > $earliest + $skew_target} {
        set gate [clock_gate_of $pin]
        if {$gate eq ""} {
            puts $report "late register without a clock gate: [get_full_name $pin]"
        } else {
            dict set late_gates [get_full_name $gate] [sta::sta_to_db_inst $gate]
        }
    }
}
set db [ord::get_db]
dict for {name inst} $late_gates {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base]} {
        puts $report "clock gate to SLVT: $name"
        $inst swapMaster [$db findMaster ${base}SL]
    }
}
set arrivals [register_clock_arrivals]
puts $report [format "clk register skew at SS after the gate swaps, late arrivals: %.1f ps" \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]

# Vt swaps
# Every full reroute after a repair took 20 to 27 ps of setup back (runs eco-3 and fix-1), and Vt swaps need no
# routing. repair_timing with only its Vt swap move crashed here (signal 11, run vt-1), so the swaps are scripted.
# They aim at the closure ECO's setup margin, the room left for the late kit's capacitance: after both reroutes
# flow-4 kept +16.8 ps at SS against the late kit's cost of 36.2 ps. On flow-4's second round, swaps to 45 ps
# with the hold guard moved 164 cells and gave +45.2 ps at SS, +4.8 ps at the late kit's extraction and hold
# unchanged at +10.4 ps at FF (run vt-guard-1).
set before [footprints]
swap_to_slvt $eco_setup_margin $vt_hold_guard $report
check_footprints $before
write_timing $report "after the Vt swaps, same wires"
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_vt_setup_after.txt
write_db $build/8_vt.odb
