# stq late kit ECO, last step: setup by Vt swaps on the rerouted design
source flow/scripts/eco_common.tcl
set eco $::env(ECO_BUILD)
set reports $eco/reports
read_db $eco/9_eco.odb

read_parasitics $eco/9_eco.spef
read_constraints $eco/9_eco.spef
set_dont_use $dont_use_cells

set report [open $reports/late_kit_vt_timing.txt w]
write_timing $report "after the ECO, late kit extraction"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/late_kit_vt_setup_before.txt

# Vt swaps
# As in the closure ECO's last round, the cells of every path under 10 ps go to SLVT.
set before [footprints]
swap_to_slvt 10 $vt_hold_guard $report
check_footprints $before
write_timing $report "after the Vt swaps, same wires"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/late_kit_vt_setup_after.txt
close $report

write_db $eco/9_eco_vt.odb
write_def $eco/9_eco_vt.def
write_verilog -remove_cells $fill_masters $eco/9_eco_vt.v
write_sdc -no_timestamp $eco/9_eco_vt.sdc
