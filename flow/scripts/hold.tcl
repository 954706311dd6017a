# stq hold repair after the clock tree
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
read_db $build/6_3_setup.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Scan port buffers
# The chains are stitched after the ports are buffered, so the scan ports come to this stage bare. Each gets a
# buffer beside its pin, which gives every port a driver or receiver of its own and leaves hold repair a cell to
# delay behind, since it does not insert on a bare port net.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach term [$block getBTerms] {
    if {![string match "scan_in*" [$term getName]] && ![string match "scan_out*" [$term getName]]} {
        continue
    }
    lassign [$term getFirstPinLocation] found x y
    set port_net [$term getNet]
    set buffer [odb::dbInst_create $block $port_buffer_master scan_port_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block scan_port_net_$index]
    # The port keeps its net, whose name may be the port's own, and the cells on the other side move to the new
    # net. Moving the port instead would leave an inner net named like the port, which a netlist cannot tell apart.
    foreach cell_pin [$port_net getITerms] {
        $cell_pin disconnect
        $cell_pin connect $buffer_net
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $buffer_net
    } else {
        [$buffer findITerm A] connect $buffer_net
        [$buffer findITerm Y] connect $port_net
    }
    incr index
}
global_connect
estimate_parasitics -placement

proc write_timing {report title} {
    puts $report $title
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set total [sta::total_negative_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        set hold_total [sta::total_negative_slack -corner $corner -min]
        puts $report "  $corner: worst setup [format %.1f $setup] ps, total negative setup [format %.1f $total] ps,\
            worst hold [format %.1f $hold] ps, total negative hold [format %.1f $hold_total] ps"
    }
    flush $report
}
set report [open $reports/hold_timing.txt w]
write_timing $report "before hold repair"

# Hold repair
# Most misses are input ports, whose minimum input delay of 0 counts from the mean clock arrival while OCV makes
# the capturing clock late. The shift paths are repaired in the next stage, in the shift mode. The repair is
# capped at 8% of the instances as a guard only: on the first tree, before the scan ports had buffers, it kept
# adding buffers that changed nothing, and its iteration limit does not bind.
set cells_before [llength [[ord::get_db_block] getInsts]]
# Reaching the cap is reported as an error (RSZ-0060), which is recorded and left to global route.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 8 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
        error $message
    }
    puts $report "hold repair stopped at its buffer cap"
}
puts $report "hold buffers: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
write_timing $report "after hold repair"

detailed_placement
check_placement -verbose
write_db $build/6_4_hold.odb

# Timing after legalization
estimate_parasitics -placement
write_timing $report "after detailed placement"
close $report
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/cts_hold_paths.txt
