# stq late kit ECO on the stock routed database
source flow/scripts/eco_common.tcl
source flow/scripts/eco_route.tcl
set eco $::env(ECO_BUILD)
set late_kit $::env(LATE_KIT_BUILD)
set reports $eco/reports
file mkdir $reports

# Banned masters
set banned [dict create]
set stream [open $late_kit/banned_cells.txt]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        dict set banned $line 1
    }
}
close $stream
if {[dict size $banned] == 0} {
    error "no banned master in $late_kit/banned_cells.txt"
}

# Replacements
# XOR2x1 and XNOR2x1 take the x2 size, which has the same pins and is narrower. Each AOI or OAI cell of more
# than four inputs becomes two or three allowed cells of its flavour. A gate is {cell output {pin net ...}}, where
# a net is a pin of the banned cell, an inner net (n1, n2) or the output Y.
set resizes {XOR2x1 XOR2x2 XNOR2x1 XNOR2x2}
set decompositions {
    AOI221 {{AO22x1 n1 {A1 A1 A2 A2 B1 B1 B2 B2}} {NOR2x1 Y {A n1 B C}}}
    AOI222 {{AO22x1 n1 {A1 A1 A2 A2 B1 B1 B2 B2}} {AOI21x1 Y {A1 C1 A2 C2 B n1}}}
    AOI311 {{AO31x2 n1 {A1 A1 A2 A2 A3 A3 B B}} {NOR2x1 Y {A n1 B C}}}
    AOI32 {{AND3x1 n1 {A A1 B A2 C A3}} {AOI21x1 Y {A1 B1 A2 B2 B n1}}}
    AOI321 {{AO31x2 n1 {A1 A1 A2 A2 A3 A3 B C}} {AOI21x1 Y {A1 B1 A2 B2 B n1}}}
    AOI322 {{AO32x1 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}} {AOI21x1 Y {A1 C1 A2 C2 B n1}}}
    AOI33 {{AO33x2 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {INVx1 Y {A n1}}}
    AOI331 {{AO33x2 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {NOR2x1 Y {A n1 B C1}}}
    AOI332 {{AO33x2 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {AOI21x1 Y {A1 C1 A2 C2 B n1}}}
    AOI333 {{AO333x1 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}} {INVx1 Y {A n1}}}
    OAI221 {{OA22x2 n1 {A1 A1 A2 A2 B1 B1 B2 B2}} {NAND2x1 Y {A n1 B C}}}
    OAI222 {{OA22x2 n1 {A1 A1 A2 A2 B1 B1 B2 B2}} {OAI21x1 Y {A1 C1 A2 C2 B n1}}}
    OAI311 {{OA31x2 n1 {A1 A1 A2 A2 A3 A3 B1 B1}} {NAND2x1 Y {A n1 B C1}}}
    OAI32 {{OR3x1 n1 {A A1 B A2 C A3}} {OAI21x1 Y {A1 B1 A2 B2 B n1}}}
    OAI321 {{OA31x2 n1 {A1 A1 A2 A2 A3 A3 B1 C}} {OAI21x1 Y {A1 B1 A2 B2 B n1}}}
    OAI322 {{OR3x1 n1 {A A1 B A2 C A3}} {OA21x2 n2 {A1 B1 A2 B2 B n1}} {OAI21x1 Y {A1 C1 A2 C2 B n2}}}
    OAI33 {{OA33x2 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {INVx1 Y {A n1}}}
    OAI331 {{OA33x2 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {NAND2x1 Y {A n1 B C1}}}
    OAI332 {{OA33x2 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {OAI21x1 Y {A1 C1 A2 C2 B n1}}}
    OAI333 {{OA333x1 n1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}} {INVx1 Y {A n1}}}
}
if {[info exists ::env(ECO_CASE)]} {
    puts "applying the case $::env(ECO_CASE)"
    source $::env(ECO_CASE)
}

# Output function of a library cell as a Tcl expression over v(PIN), with its input pins
proc cell_function {name} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
        error "no Liberty cell $name"
    }
    set inputs {}
    set outputs {}
    foreach port [get_lib_pins -of_objects $cell] {
        switch [get_property $port direction] {
            input {lappend inputs [get_property $port name]}
            output {lappend outputs $port}
        }
    }
    if {[llength $outputs] != 1} {
        error "$name has [llength $outputs] outputs"
    }
    set output [lindex $outputs 0]
    set function [$output function]
    if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
        error "$name: cannot read the function $function"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} function
    return [list [get_property $output name] $inputs "!!([string map {* && + ||} $function])"]
}

proc evaluate {expression values} {
    array set v $values
    return [expr $expression]
}

# Replacement of one banned master: the gates with full master names, checked against the rules and the
# libraries, and compared with the banned cell over every input pattern
proc replacement {name} {
    global resizes decompositions banned dont_use_cells
    if {![regexp {^([A-Z0-9]+?)(x[0-9p]+)_ASAP7_75t_(L|R|SL)$} $name -> base size flavour]} {
        error "$name: not an ASAP7 cell name"
    }
    lassign [cell_function $name] output inputs function
    if {[dict exists $resizes $base$size]} {
        set cell [dict get $resizes $base$size]
        set gates [list [list $cell Y [concat {*}[lmap pin $inputs {list $pin $pin}]]]]
    } elseif {[dict exists $decompositions $base]} {
        set gates [dict get $decompositions $base]
    } else {
        error "no replacement for $name"
    }
    set full {}
    set driven $inputs
    foreach gate $gates {
        lassign $gate cell net pins
        set master ${cell}_ASAP7_75t_$flavour
        if {[dict exists $banned $master]} {
            error "$name: the replacement $master is banned"
        }
        foreach pattern $dont_use_cells {
            if {[string match $pattern $master]} {
                error "$name: the replacement $master is not to be used"
            }
        }
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            error "$name: no LEF master $master"
        }
        lassign [cell_function $master] gate_output gate_inputs
        if {$gate_output ne "Y" || [lsort [dict keys $pins]] ne [lsort $gate_inputs]} {
            error "$name: the pins of $master are $gate_inputs -> $gate_output"
        }
        dict for {pin source} $pins {
            if {$source ni $driven} {
                error "$name: $master pin $pin reads $source, which nothing drives yet"
            }
        }
        lappend driven $net
        lappend full [list $master $net $pins [lindex [cell_function $master] 2]]
    }
    if {[lindex $full end 1] ne $output} {
        error "$name: the last gate does not drive $output"
    }
    set patterns [expr {1 << [llength $inputs]}]
    for {set pattern 0} {$pattern < $patterns} {incr pattern} {
        set nets {}
        set index 0
        foreach pin $inputs {
            dict set nets $pin [expr {($pattern >> $index) & 1}]
            incr index
        }
        foreach gate $full {
            lassign $gate master net pins gate_function
            set values {}
            dict for {pin source} $pins {
                lappend values $pin [dict get $nets $source]
            }
            dict set nets $net [evaluate $gate_function $values]
        }
        if {[dict get $nets $output] != [evaluate $function $nets]} {
            error "$name: the replacement differs at inputs [dict remove $nets n1 n2 $output]"
        }
    }
    return [list $full $patterns]
}

# Every banned master, in use or not, is checked.
read_db $::env(ECO_STOCK_DB)
set replacements [dict create]
set patterns 0
dict for {name _} $banned {
    lassign [replacement $name] gates count
    dict set replacements $name $gates
    incr patterns $count
}
puts "replacement check: [dict size $replacements] banned masters, $patterns input patterns, all equal: PASS"
if {[info exists ::env(ECO_CHECK_ONLY)]} {
    exit
}

# Stock design at the late kit
set block [ord::get_db_block]
set db [ord::get_db]

# Extraction with the late kit's rules
define_process_corner -ext_model_index 0 X
set copies [copy_wires]
extract_parasitics -ext_model_file $late_kit/rcx_patterns.rules
write_spef $eco/9_stock.spef
restore_wires $copies
read_parasitics $eco/9_stock.spef
read_constraints $eco/9_stock.spef
source $late_kit/layer_rc.tcl
set_dont_use [concat $dont_use_cells [dict keys $banned]]
set_repair_layers

set report [open $reports/late_kit_timing.txt w]
write_timing $report "stock layout, late kit extraction"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/late_kit_setup_before.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/late_kit_hold_before.txt

# Fill comes out first, so that the replacements and the repair find room.
remove_fillers
set before [instance_state]
set pins_before [net_pins]
global_route -start_incremental

# Banned cells
# Each stock instance keeps its name and place: an XOR or XNOR takes its x2 size, and in a decomposition the
# gate that drives the output takes the stock name. The other gates are named banned_swap_N, with output nets
# banned_swap_net_N, and laid out beside it for detailed placement to legalize.
set targets {}
foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
        lappend targets $inst
    }
}
set swap_index 0
set swap_counts [dict create]
foreach inst $targets {
    set name [[$inst getMaster] getName]
    set gates [dict get $replacements $name]
    dict incr swap_counts $name
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    # A flipped cell keeps its origin on the far edge, so the narrower x2 cell is put back at the stock corner.
    if {[llength $gates] == 1} {
        set new_master [$db findMaster [lindex $gates 0 0]]
        set old_pins [lsort [lmap term [[$inst getMaster] getMTerms] {$term getName}]]
        set new_pins [lsort [lmap term [$new_master getMTerms] {$term getName}]]
        if {$old_pins ne $new_pins} {
            error "[$inst getName]: $name has pins $old_pins, [$new_master getName] has $new_pins"
        }
        $inst swapMaster $new_master
        $inst setLocation $x $y
        continue
    }

    set stock_name [$inst getName]
    set nets [dict create]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            error "$stock_name: pin [[$term getMTerm] getName] is not connected"
        }
        dict set nets [[$term getMTerm] getName] [$term getNet]
        $term disconnect
    }
    odb::dbInst_destroy $inst
    set names [dict create Y $stock_name]
    foreach gate [lrange $gates 0 end-1] {
        incr swap_index
        dict set names [lindex $gate 1] banned_swap_$swap_index
        dict set nets [lindex $gate 1] [odb::dbNet_create $block banned_swap_net_$swap_index]
    }
    foreach gate [lreverse $gates] {
        lassign $gate master_name net_name pins
        set master [$db findMaster $master_name]
        set new [odb::dbInst_create $block $master [dict get $names $net_name]]
        if {$new eq "NULL" || [dict get $nets $net_name] eq "NULL"} {
            error "cannot create [dict get $names $net_name] for $stock_name"
        }
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        dict for {pin source} $pins {
            [$new findITerm $pin] connect [dict get $nets $source]
        }
        [$new findITerm Y] connect [dict get $nets $net_name]
    }
}
puts $report "banned cells replaced: [llength $targets]"
dict for {name count} $swap_counts {
    puts $report "  $name $count: [join [lmap gate [dict get $replacements $name] {lindex $gate 0}] { + }]"
}
write_timing $report "after the replacements, their new nets without parasitics"

# Repair at the late kit
# Setup repair changes a stock cell's Vt, which keeps its footprint, and otherwise adds cells: it sizes nothing
# up and takes no buffer out, so that no stock cell has to move or go. Hold repair is capped, because it can go
# on adding buffers at endpoints that it cannot mend.
# The whole design is routed again below. With a setup margin of 15 ps and slew repaired to the limit, the
# reroute took 26 ps of setup back and left 8 pins over the slew limit (run signoff-eco-1), so the margins
# are those of the closure ECO. A 10% slew margin still left one net at 0.3265 ns after the reroute (run
# rebuild-5), so slew takes the 20% of the closure ECO's second round, which also repairs on real wires.
set setup_margin 45
set hold_margin 12

# Slew and capacitance repair may not size a flop, latch or clock gate. A bank flop sized from SDFHx1 to
# SDFHx2 found no room in its row and moved (flow-6), which the frozen placement forbids, and a dont_touch
# on the stock cells stops the repair at the first net that it buffers (RSZ-3006).
set sequential_masters [get_lib_cells {*/DFF* */SDF* */DHL* */DLL* */ICG*}]
set_dont_use $sequential_masters
repair_design_rules -slew_margin 20 -cap_margin 10
unset_dont_use $sequential_masters
set_dont_use [concat $dont_use_cells [dict keys $banned]]
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,swap,buffer,clone,split"
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -verbose} message]} {
    if {![string match "*RSZ-0060*" $message]} {
        error $message
    }
    puts $report "hold repair stopped at its buffer cap"
}

# Legalize and reroute
legalize_changes $before
lassign [eco_changes $before $pins_before] counts changed_nets moved
puts $report "cells, replacements included: $counts; nets whose pins changed or moved: [llength $changed_nets]"
if {$moved ne {}} {
    puts $report "stock cells moved: [lrange [lsort $moved] 0 19]"
}
set removed [eco_global_route $changed_nets $reports/late_kit_congestion.rpt]
estimate_parasitics -global_routing
write_timing $report "after repair, on global route estimates"

# Fill and route
# The router sees the fill, as in the stock flow.
filler_placement $fill_cells
global_connect
puts $report "wires removed from changed nets: $removed"
route_changes $changed_nets $reports/late_kit_drc.rpt $report
set violations 0
if {[file exists $reports/late_kit_drc.rpt]} {
    set stream [open $reports/late_kit_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
puts $report "routing violations left: $violations"
check_placement -verbose
if {![design_is_routed]} {
    error "nets left unrouted"
}

# Database, DEF, netlist and constraints
write_db $eco/9_eco.odb
write_def $eco/9_eco.def
write_verilog -remove_cells $fill_masters $eco/9_eco.v
write_sdc -no_timestamp $eco/9_eco.sdc

# Extraction after the ECO
extract_parasitics -ext_model_file $late_kit/rcx_patterns.rules
write_spef $eco/9_eco.spef
read_parasitics $eco/9_eco.spef
write_timing $report "after the ECO, late kit extraction"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/late_kit_setup_after.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/late_kit_hold_after.txt
