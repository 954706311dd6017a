# stq hand-off views for chip integration: abstract, parasitics and one timing model per corner
# Each timing model is written in a session of its own with only its corner loaded, because with several corners
# loaded the fast model gets the slow clock-to-output.
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(FLOW_THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/9_final.odb

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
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
# The port drivers are replaced by ideal edges before the model is written, since write_timing_model counts the
# clock port's driving cell into every arc.
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
read_spef $views/stq_$corner.spef
write_timing_model -library_name stq_$corner $views/stq_$corner.lib
