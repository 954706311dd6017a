# stq hold repair in the shift mode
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
read_db $build/6_4_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5

# Shift view
# The functional view holds scan_en at 0, which leaves the scan inputs untimed, so the chains get their hold
# repair here, in the shift mode's own constraints and clocks.
set ::clock_tree_built 1
foreach sdc {flow/sdc/stq_shift.sdc flow/sdc/stq_scan.sdc} {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

proc write_timing {report title} {
    puts $report $title
    foreach corner {slow fast} {
        set hold [sta::worst_slack -corner $corner -min]
        set hold_total [sta::total_negative_slack -corner $corner -min]
        puts $report "  $corner: worst hold [format %.1f $hold] ps, total negative hold [format %.1f $hold_total] ps"
    }
    flush $report
}
set report [open $reports/shift_hold_timing.txt w]
write_timing $report "shift mode, before hold repair"
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/shift_hold_before.txt

# Repair
# Only this stage repairs the shift paths, and the routes after it move them, so the margin is 5 ps above the
# functional repairs' 10.
set cells_before [llength [[ord::get_db_block] getInsts]]
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 3 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
        error $message
    }
    puts $report "hold repair stopped at its buffer cap"
}
puts $report "hold buffers: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_timing $report "shift mode, after hold repair and detailed placement"
close $report
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/shift_hold_after.txt
write_db $build/6_cts.odb
