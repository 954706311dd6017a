# Worst setup at SS and hold at FF of a routed database in one mode, on the kit's extraction
# The SPEF is read for each corner after the constraints, as in the ECO sessions.
source flow/settings.tcl
set mode $::env(TIMING_MODE)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
}
read_db $::env(TIMING_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TIMING_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
}

set ::clock_tree_built 1
foreach sdc [list flow/sdc/stq_$mode.sdc flow/sdc/stq_scan.sdc] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TIMING_SPEF)
}
puts [format "mode_timing: %s setup at SS %.1f ps, hold at FF %.1f ps" $mode \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
if {[info exists ::env(TIMING_PATHS)]} {
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $::env(TIMING_PATHS)
}
