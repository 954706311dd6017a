# stq clock tree and post-tree timing repair
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set reports $::env(FLOW_REPORTS)
set_thread_count $::env(FLOW_THREADS)

# Slow and fast corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [corner_libraries SS] {
    read_liberty -corner slow $lib
}
foreach lib [corner_libraries FF] {
    read_liberty -corner fast $lib
}
read_db $build/5_place.odb

foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_dont_use $dont_use_cells

proc count_instances {} {
    return [llength [[ord::get_db_block] getInsts]]
}

# Register file clock gates
# Each macro clock pin has a clock gate of its own. The tree builder would put those 32 gates on a tree of their
# own, clocked well ahead of the flops, so they are taken off the clock here and hung on taps of the free tree
# afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        set clock_input [$gate findITerm CLK]
        lappend macro_clock_pins [list $iterm $clock_input]
        $clock_input disconnect
    }
}
puts "register file clock gates taken off the tree: [llength $macro_clock_pins]"

# Tree
# The platform's clock wire estimate is 51 ohm/um. The tree is routed from M4 up and mostly on M5 (19 ohm/um),
# so its RC is estimated on M5. The gated branches put about a dozen buffers between the pin and a flop, so the
# tree uses SLVT buffers: every picosecond of insertion costs a tenth of a picosecond of hold and setup in OCV.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set cells_before_tree [count_instances]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -sink_clustering_enable -apply_ndr none

# Clock input buffers
# The tree's root buffer stands among its sinks, so the constraints' driving cell at the clk port drove the
# whole root wire, 21 fF on placement estimates and 185 ps of slew in sign-off (run signoff-4). A buffer beside
# each clock pin now takes that wire, and the port sees one buffer input. The buffer goes on the pin and is
# legalised with the rest after repair. Its name keeps it out of the leaf splitting below and out of the taps.
foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx12_ASAP7_75t_SL -location [list $x $y] \
        -buffer_name clkport_$port -net_name clkport_net_$port
}
source flow/scripts/split_leaves.tcl

# Far loads of the register tree
# Leaf splitting hangs copies of a leaf on its parent's net and moves leaves to their sinks, so a parent can end
# up driving loads across much of the core. One BUFx8 drove 14 loads over 225 um of routed wire down to the
# store ports, whose registers then arrived 104 ps after the mean at SS (run flow-3). The tree loads that lie
# further than tree_reach um from their driver are cut into parts as the leaves are, and each part of two or
# more gets a buffer at its centre, so the long wire drives one input.
set tree_reach 60
set far_buffers 0
set register_tree_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] *_clk_regs]
foreach name $register_tree_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![string match clkbuf_* [[$term getInst] getName]]} continue
        lassign [[$term getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $tree_reach * $units} {
            lappend far [list $term $x $y]
        }
    }
    foreach part [split_sinks $far [expr {$split_span * $units}]] {
        if {[llength $part] < 2} continue
        lassign [part_center $part] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_far_$far_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set part_net [odb::dbNet_create $block clknet_far_$far_buffers]
        $part_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $part_net
        foreach load $part {
            set term [lindex $load 0]
            $term disconnect
            $term connect $part_net
        }
        incr far_buffers
    }
}
puts "register tree loads further than $tree_reach um from their driver: $far_buffers buffers added"
set tree_buffers [expr {[count_instances] - $cells_before_tree}]

write_db $build/6_1_tree.odb

# Propagated clocks on the new tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the registers, slow corner
# Taps and sinks are compared by their late arrival, so the mean is taken the same way rather than midway
# between early and late as for the port budgets.
foreach clock {clk aclk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean($clock) [expr {$total / $count}]
    puts "$clock mean late arrival at $count registers: [format %.1f $mean($clock)] ps"
}
set mean_arrival $mean(clk)

# Clock taps
# Every buffer of a tree is a tap, grouped by the net its branch starts from: the free tree of clk (also built as
# clk_regs) or one clock gate's output. A sink is only ever moved within its own group.
proc tap_group {inst_name} {
    if {![regexp {^(?:clkbuf_leaf_\d+_|clkbuf_\d+_\d+__f_|clkbuf_\d+_\d+_\d+_|delaybuf_\d+_)(.+)$} $inst_name -> net]} {
        return ""
    }
    if {$net eq "clk_regs"} {
        return clk
    }
    return $net
}

set taps [dict create]
foreach inst [$block getInsts] {
    set group [tap_group [$inst getName]]
    if {$group eq ""} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$output eq "NULL" || $net eq "NULL"} {
        continue
    }
    # A leaf tap drives registers, not only further buffers of the tree.
    set leaf 0
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [tap_group [[$sink getInst] getName]] eq ""} {
            set leaf 1
        }
    }
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    dict lappend taps $group [list $net $x $y $arrival $leaf]
}

# Best tap of a group for a pin: nearest among those within the tolerance of the wanted arrival, or else the one
# closest in arrival within reach. No tap takes more than a few moved sinks, so that the arrivals measured here
# stay true once the sinks are on it.
set tap_use [dict create]
proc best_tap {group pin_x pin_y wanted tolerance reach leaf_only limit} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set nearest ""
    set nearest_distance 1e18
    set closest ""
    set closest_error 1e18
    foreach tap [dict get $::taps $group] {
        lassign $tap net x y arrival leaf
        if {$leaf_only && !$leaf} {
            continue
        }
        if {[dict exists $::tap_use $net] && [dict get $::tap_use $net] >= $limit} {
            continue
        }
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        if {$distance > $reach} {
            continue
        }
        set error [expr {abs($arrival - $wanted)}]
        if {$error <= $tolerance && $distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $tap
        }
        if {$error < $closest_error} {
            set closest_error $error
            set closest $tap
        }
    }
    if {$nearest eq ""} {
        set nearest $closest
    }
    if {$nearest ne ""} {
        dict incr ::tap_use [lindex $nearest 0]
    }
    return $nearest
}

# Register file clocks
# Each macro clock pin loads 25 fF, some fifty flop clock pins' worth, which the clock gate cannot drive with a
# fair slew. So each pin gets a buffer of its own beside the macro, behind its gate, and the gate is fed from a
# tap that arrives one gate and one buffer delay ahead of the time wanted. Write clocks take the mean arrival,
# since the write data leave the allocation stage with little setup to spare. Read clocks run early so that the
# read address, which has setup to spare, needs no hold buffers for the macro's 50 ps hold, and the read data
# leave earlier. The gate's clock input loads only 2 fF, so its tap may lie further away than a buffer's would.
set read_clock_advance 60
set macro_gate_delay 65
set macro_reach 120
set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set macro_gates {}
set index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm clock_input
    lassign [$iterm getAvgXY] found pin_x pin_y
    set gate [$clock_input getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED

    set target $mean_arrival
    if {[[$iterm getMTerm] getName] eq "rclk"} {
        set target [expr {$mean_arrival - $read_clock_advance}]
    }
    set tap [best_tap clk $pin_x $pin_y [expr {$target - $macro_gate_delay}] 10 $macro_reach 0 2]
    if {$tap eq ""} {
        error "no clock tap within $macro_reach um of [[$iterm getInst] getName]"
    }
    $clock_input connect [lindex $tap 0]
    lappend macro_gates [list $clock_input $iterm $target $tap]
    incr index
}

# The gate's and buffer's delays depend on their wires, so each gate is moved once to a tap that makes up the
# error measured on the first choice.
estimate_parasitics -placement
foreach entry $macro_gates {
    lassign $entry clock_input iterm target tap
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set error [expr {[get_property $pin arrival_max_rise] - $target}]
    if {abs($error) <= 10} {
        continue
    }
    dict incr tap_use [lindex $tap 0] -1
    set better [best_tap clk $pin_x $pin_y [expr {[lindex $tap 3] - $error}] 10 $macro_reach 0 2]
    $clock_input disconnect
    $clock_input connect [lindex $better 0]
}
global_connect

proc report_arrivals {title} {
    estimate_parasitics -placement
    set total 0.0
    set count 0
    set earliest 1e9
    set latest 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        incr count
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    puts [format "%s: clk late arrival at %d registers, mean %.1f, earliest %.1f, latest %.1f ps" $title $count \
        [expr {$total / $count}] $earliest $latest]
    foreach pin_name {rclk wclk} {
        set arrivals {}
        foreach pin [get_pins -hierarchical */$pin_name] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        puts [format "%s: %s late arrival at %d macros, %.1f to %.1f ps" $title $pin_name [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
report_arrivals "register file clocks placed"

# Port registers
# Port budgets count from the mean arrival, so a register on a port path that the tree put far from the mean is
# moved to a tap of its own branch that arrives nearer to it.
set port_tolerance 20
set port_reach 40
set control_ports {clk aclk rst_n aresetn scan_en scan_mode scan_in*}
proc port_list {ports skip} {
    set kept {}
    foreach port $ports {
        set name [get_full_name $port]
        set listed 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} {
            lappend kept $port
        }
    }
    return $kept
}
set inputs [port_list [all_inputs] $control_ports]
set outputs [port_list [all_outputs] {scan_out*}]
set port_registers [dict create]
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
        [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
        dict set port_registers [$inst getName] $inst
    }
}
set moved_registers 0
set far_registers 0
dict for {name inst} $port_registers {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set wanted $mean(clk)
    if {[string match "*aclk*" [[$clock_pin getNet] getName]]} {
        set wanted $mean(aclk)
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set error [expr {abs($arrival - $wanted)}]
    if {$error <= $port_tolerance} {
        continue
    }
    incr far_registers
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set group [tap_group [[$driver getInst] getName]]
    if {$group eq ""} {
        continue
    }
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set tap [best_tap $group $pin_x $pin_y $wanted $port_tolerance $port_reach 1 4]
    if {$tap eq ""} {
        continue
    }
    if {abs([lindex $tap 3] - $wanted) >= $error - 5} {
        dict incr tap_use [lindex $tap 0] -1
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $tap 0]
    incr moved_registers
}
puts "port registers: [dict size $port_registers], off the mean by more than $port_tolerance ps: $far_registers, moved: $moved_registers"
report_arrivals "port registers moved"
write_db $build/6_2_taps.odb

source flow/scripts/restitch.tcl
write_db $build/6_2_restitched.odb

# Constraints after the tree
# The port budgets count from the mean clock arrival at the registers once ::clock_tree_built is set, so the
# constraints are read again with propagated clocks.
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc write_timing {file title} {
    set report [open $file a]
    puts $report "$title"
    foreach corner {slow fast} {
        set setup [sta::worst_slack -corner $corner -max]
        set total [sta::total_negative_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts $report "  $corner: worst setup [format %.1f $setup] ps, total negative setup [format %.1f $total] ps,\
            worst hold [format %.1f $hold] ps"
    }
    close $report
}

set summary $reports/cts_timing.txt
file delete $summary
write_timing $summary "after the tree, before repair"
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
catch {report_clock_latency -clock {clk aclk} > $reports/cts_latency.txt}

# Setup repair
# Setup keeps 40 of the 60 ps of placement margin for global route. Hold follows in a stage of its own.
repair_design_rules
set cells_before_setup [count_instances]
repair_timing -setup -setup_margin 40
set setup_buffers [expr {[count_instances] - $cells_before_setup}]
write_timing $summary "after setup repair"
set report [open $summary a]
puts $report "cells added: tree $tree_buffers, setup repair $setup_buffers"
close $report
write_db $build/6_3_setup.odb
