# stq hand-off views of the routed database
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
read_db $build/8_vt.odb

# Database and DEF
# An inner net that carries a port's name would share it with the port in the netlist, so it is renamed.
global_connect
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net ne "NULL" && $net ne [$term getNet]} {
        $net rename "[$term getName]_inner"
        puts "renamed the inner net [$term getName]"
    }
}
check_placement -verbose
write_db $build/9_final.odb
write_def $build/9_final.def

# Netlist and constraints
write_verilog -remove_cells $fill_masters $build/9_final.v
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/9_final.sdc
