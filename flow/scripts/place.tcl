# stq placement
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
read_db $build/4_scan.odb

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

# Tie cells
# Synthesis leaves one tie cell for every constant of its kind, which drove 196 inputs across the die. Each load
# gets a tie cell of its own, which the placer puts beside it.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 0 $master/$port
}

# Global placement
# Timing-driven placement gained about 40 ps of setup slack and 18% of wire length over placement for wire length
# alone.
buffer_ports -inputs -outputs

# Test input buffers
# buffer_ports skips inputs under case analysis, and both modes hold scan_en and scan_mode constant, so each port
# drove its whole trunk (643 ps of slew at scan_en in sign-off, run flow-3). They get a buffer at the pin.
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
        -buffer_name input_$port -net_name input_net_$port
}
global_placement -density $place_density -timing_driven
write_db $build/5_1_global.odb
