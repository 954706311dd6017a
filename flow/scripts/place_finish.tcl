# stq placement, after global placement
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
set_thread_count $::env(FLOW_THREADS)

# Slow corner libraries
# Standard cells come first, so that their ps and fF set the units of the constraints.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [corner_libraries SS] {
    read_liberty $lib
}
read_db $build/5_1_global.odb

# Constraints
# Every object that the constraints name must exist; a warning that one matches nothing stops the flow.
utl::teeStringBegin
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]*(not found|no valid objects)[^\n]*} $messages line]} {
    error "a constraint matches nothing: $line"
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells

# Scan chains and the scan enable tree
# The chains are stitched in a session of their own. After timing-driven placement the timer's graph still held
# pins of the cells that stitching removes, and the next repair crashed on them.
source flow/scripts/stitch.tcl
source flow/scripts/scan_enable.tcl
write_db $build/5_2_stitched.odb

# Design rules and setup
# Setup is repaired to 60 ps of slack, about 5% of the period, kept for the clock tree and the late kit's ECO.
estimate_parasitics -placement
repair_design_rules
estimate_parasitics -placement
repair_timing -setup -setup_margin 60
global_connect
write_db $build/5_3_repaired.odb

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/5_place.odb

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/place_paths.txt
set report [open $reports/place_timing.txt w]
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "setup violations [sta::endpoint_violation_count max]"
close $report
