# Worst setup slack from each input port, in the functional mode at one corner, on a level's views
source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $views/stq_$corner.spef
set ::clock_tree_built 1
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# One row a port, with the slack of its own worst path in ps, or none where no path starts there
set output [open $::env(INPUT_SLACKS) w]
set ports 0
foreach port [all_inputs -no_clocks] {
    set path [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set slack none
    if {[llength $path]} {
        set slack [format %.1f [get_property $path slack]]
    }
    puts $output "[get_full_name $port]\t$slack"
    incr ports
}
puts $output "end"
close $output
puts "input_slacks: $corner $ports ports"
