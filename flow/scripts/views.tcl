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
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/stq.lef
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
