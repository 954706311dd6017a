# stq closure ECO, second round: slew and capacitance on the rerouted design
source flow/scripts/eco_common.tcl
source flow/scripts/eco_route.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
read_db $build/8_eco.odb

# Extraction and constraints, in the order of the first round
define_process_corner -ext_model_index 0 X
set copies [copy_wires]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_eco.spef
restore_wires $copies
read_parasitics $build/8_eco.spef
read_constraints $build/8_eco.spef
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells
set_repair_layers

set report [open $reports/eco_slew_timing.txt w]
write_timing $report "after the first round, extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_slew_before.txt
set records [record_paths 1000]

# Repair
# The first round repaired slew before its full reroute, on nets whose new wires it could not see, and one
# 108-load net came out 8 ps over the limit at FF (run signoff-6). Here the wires are real, so only nets that
# miss or come near the limit are buffered. The reroute below still moves them: an 86-load net at 287 ps, just
# short of a 10% margin, came out at 325 ps (run rebuild-4), so the margin is 20%.
remove_fillers
set before [instance_state]
set pins_before [net_pins]
global_route -start_incremental
repair_design_rules -slew_margin 20 -cap_margin 10

# Legalize and reroute
legalize_changes $before
lassign [eco_changes $before $pins_before] counts changed_nets
puts $report "cells: $counts; nets whose pins changed or moved: [llength $changed_nets]"
set removed [eco_global_route $changed_nets $reports/eco_slew_congestion.rpt]
puts $report "wires removed from changed nets: $removed"
route_changes $changed_nets $reports/eco_slew_drc.rpt $report

# Fill and extract again
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "nets left unrouted"
}
write_db $build/8_fix.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/8_fix.spef
read_parasitics $build/8_fix.spef
write_timing $report "after the second round, extracted"
compare_paths $records $changed_nets $report
close $report
report_check_types -max_slew -max_capacitance -violators > $reports/eco_slew_after.txt
