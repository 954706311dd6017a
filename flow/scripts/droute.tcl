# stq fill and detailed route
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
set_thread_count $::env(FLOW_THREADS)

read_db $build/7_groute.odb

# Fill
# Decaps and fillers go in ahead of the router, so that it sees their shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
# The kit's technology LEF has no antenna rules, so the router repairs no antennas here. check_antennas still runs.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/8_route.odb

check_antennas -report_file $reports/droute_antennas.txt
if {![design_is_routed]} {
    error "nets left unrouted"
}
