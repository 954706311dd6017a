# Scan flops in place of plain ones
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
# ASAP7 has no scan flop with an asynchronous reset, and its SDFH has only QN, like the DFFHQN that synthesis
# maps to. The twin keeps the flop's name and nets, and takes the test enable on SE. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set cell [$master getName]
    if {[string match ICG* $cell]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
        lappend kept $inst
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# Flops left out
# Only the reset synchronizers' flops may stay plain.
foreach inst $kept {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match DFFASRHQN* [[$inst getMaster] getName]] || ![regexp $reset_sync_pattern $name]} {
        error "flop $name ([[$inst getMaster] getName]) has no scan twin and is not in a reset synchronizer"
    }
}
global_connect

set report [open $::env(FLOW_REPORTS)/scan.txt w]
puts $report "scan flops $swapped"
puts $report "plain flops [llength $kept]: [lsort [lmap inst $kept {$inst getName}]]"
close $report

write_db $build/4_scan.odb
