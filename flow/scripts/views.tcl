# stq hand-off views of one sign-off level: parasitics, abstract and timing model by corner, or constraints by mode
# Each timing model is written in a session of its own with only its corner loaded, because with several corners
# loaded the fast model gets the slow clock-to-output.
source flow/settings.tcl
set views $::env(VIEWS_DIR)
set level $::env(VIEWS_LEVEL)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Constraints of one mode
# The SDC sources the sign-off helper, so the hand-off file is written back from the timer and stands alone. With
# every corner's parasitics loaded, the helper picks the register nearest the mean clock arrival at all corners.
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
    set corners {SS TT FF}
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(VIEWS_DB)
    foreach corner $corners {
        read_spef -corner $corner $views/stq_$corner.spef
    }
    set ::clock_tree_built 1
    foreach sdc $::env(VIEWS_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/stq_$mode.sdc
    exit
}

set corner $::env(VIEWS_CORNER)
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
if {$::env(VIEWS_LAYER_RC) ne ""} {
    source $::env(VIEWS_LAYER_RC)
}

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/stq_$corner.spef

# Abstract
# The abstract obstructs the whole box on every layer, notch included, so each obstruction is cut back to the L.
# The notch is the floorplan's obstruction at the northeast corner.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/stq.lef
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch ""
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > 0} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        error "no notch obstruction in the database"
    }
    proc microns {value} {
        return [format %.3f [expr {$value / double($::units)}]]
    }
    set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
    set south "RECT [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$notch yMin]] ;"
    set west "RECT [microns [$die xMin]] [microns [$notch yMin]] [microns [$notch xMin]] [microns [$die yMax]] ;"
    set input [open $views/stq.lef r]
    set text [read $input]
    close $input
    set cut 0
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
                && [lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}] eq $whole} {
            lappend lines "$indent$south" "$indent$west"
            incr cut
        } else {
            lappend lines $line
        }
    }
    if {$cut == 0} {
        error "no obstruction of the whole box found in the abstract"
    }
    set output [open $views/stq.lef w]
    puts -nonewline $output [join $lines "\n"]
    close $output
    puts "abstract: $cut obstructions cut back to the L"
}

# Timing model
# The port drivers are left out while the constraints are read. write_timing_model counts the clock port's driving
# cell into every arc, and set_input_transition does not take a driving cell away.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_spef $views/stq_$corner.spef
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${level}_$corner -cell_name stq $views/stq_$corner.lib
