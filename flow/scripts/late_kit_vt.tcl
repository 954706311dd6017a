# stq late kit ECO, last step: setup by Vt swaps on the rerouted design
source flow/scripts/eco_common.tcl
set eco $::env(ECO_BUILD)
set reports $eco/reports
read_db $eco/9_eco.odb

# Sign-off's view
# The flow's view leaves scan_en free, and its paths to the clock gates' enables read -114.7 ps after the ECO
# (run late-eco-5). Those paths stopped the ECO's setup repair short of its margin, and one path into an
# entry tag flop then missed by 3.1 ps in sign-off. So setup is judged here with scan_en at 0, as sign-off does.
set ::env(SIGNOFF_MODE) func
read_parasitics $eco/9_eco.spef
read_constraints $eco/9_eco.spef
set_dont_use $dont_use_cells

set report [open $reports/late_kit_vt_timing.txt w]
write_timing $report "after the ECO, late kit extraction, scan_en at 0"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/late_kit_vt_setup_before.txt

# Vt swaps
# As in the closure ECO's Vt step, the cells of every path under the margin go to SLVT, a few rounds over.
# Flops, clock gates and macros keep their Vt. A swap keeps footprint and pins, so the wires stay valid.
set vt_margin 10
set db [ord::get_db]
set block [ord::get_db_block]
set footprints [dict create]
foreach inst [$block getInsts] {
    dict set footprints [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
set swaps 0
for {set round 1} {$round <= 5} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $vt_margin]
    if {![llength $paths]} break
    set round_swaps 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base]} continue
            set faster [$db findMaster ${base}SL]
            if {$faster eq "NULL"} continue
            $inst swapMaster $faster
            incr round_swaps
        }
    }
    puts $report "round $round: [llength $paths] endpoints under $vt_margin ps, $round_swaps cells to SLVT"
    incr swaps $round_swaps
    if {!$round_swaps} break
}
puts $report "cells moved to SLVT: $swaps"
foreach inst [$block getInsts] {
    lassign [dict get $footprints [$inst getName]] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
            || [[$inst getMaster] getWidth] != [$master getWidth]} {
        error "[$inst getName] moved or changed its width"
    }
}
if {[llength [$block getInsts]] != [dict size $footprints]} {
    error "cells were added or removed"
}
write_timing $report "after the Vt swaps, same wires, scan_en at 0"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/late_kit_vt_setup_after.txt

# Hold in both modes
# With scan_en free again, the shift paths are timed for hold as well.
unset_case_analysis [get_ports scan_en]
write_timing $report "after the Vt swaps, scan_en free"
close $report

write_db $eco/9_eco_vt.odb
write_def $eco/9_eco_vt.def
write_verilog -remove_cells $fill_masters $eco/9_eco_vt.v
write_sdc -no_timestamp $eco/9_eco_vt.sdc
