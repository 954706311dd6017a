# Holds the placed stq and the flow's settings to the floorplan and scan targets (run by openroad)
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Boxes as {x0 y0 x1 y1} in database units
proc corners {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# Start of placement
# Utilization of the L counts standard cells (taps aside) and macros, with the flops already swapped for scan.
foreach file [list $build/4_scan.odb $build/5_place.odb] {
    if {![file readable $file]} {
        error "missing database $file"
    }
}
set start [odb::dbDatabase_create]
odb::read_db $start $build/4_scan.odb
set start_dbu [[$start getTech] getDbUnitsPerMicron]
set start_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($start_dbu * $start_dbu)}]
}
odb::dbDatabase_destroy $start

read_db $build/5_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(CHECK_CASE)]} {
    puts "applying the case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Settings
set layer_index {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_index [$layer getName] [$layer getRoutingLevel]
    }
}
foreach name {min_routing_layer max_routing_layer clock_min_routing_layer} {
    set level [dict get $layer_index [set $name]]
    result [expr {$level >= 1 && $level <= 7}] "setting $name" "[set $name], signals must stay on M1 to M7"
}
result [expr {$west_pin_layer eq "M4"}] "setting west_pin_layer" $west_pin_layer
result [expr {$edge_pin_layer eq "M5"}] "setting edge_pin_layer" $edge_pin_layer
result [expr {$supply_pin_layer eq "M9" && "M8" in $supply_layers && "M9" in $supply_layers}] "setting supply layers" \
    "$supply_layers, pins on $supply_pin_layer"
result [expr {$die_width * $die_height <= 23963 && abs($die_height / $die_width - 1.25) < 0.03}] "setting outline" \
    [format "%.3f x %.3f um, %.1f um2 (at most 23,963)" $die_width $die_height [expr {$die_width * $die_height}]]
result [expr {abs($notch_width_fraction - 1.0 / 3) < 1e-6 && $notch_height_fraction == 0.4}] "setting notch" \
    "[format %.4f $notch_width_fraction] of the width, $notch_height_fraction of the height"

# Outline and notch
set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width [um $die_x1]
set height [um $die_y1]
result [expr {$die_x0 == 0 && $die_y0 == 0 && abs($width - $die_width) < 1e-6 && abs($height - $die_height) < 1e-6}] \
    "outline" [format "die %.3f x %.3f um, aspect %.3f, fixed at %.3f x %.3f" $width $height \
    [expr {$height / $width}] $die_width $die_height]

set notch {}
foreach blockage [$block getBlockages] {
    set box [corners [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $box 2] == $die_x1 && [lindex $box 3] == $die_y1} {
        set notch $box
    }
}
if {$notch eq ""} {
    result 0 "notch blockage" "no hard placement blockage in the northeast corner"
    set notch [list $die_x1 $die_y1 $die_x1 $die_y1]
} else {
    lassign $notch notch_x0 notch_y0
    set notch_width [um [expr {$die_x1 - $notch_x0}]]
    set notch_height [um [expr {$die_y1 - $notch_y0}]]
    result [expr {abs($notch_width / $width - 1.0 / 3) < 0.01 && abs($notch_height / $height - 0.4) < 0.01}] \
        "notch blockage" [format "%.3f x %.3f um from %.3f %.3f" $notch_width $notch_height [um $notch_x0] [um $notch_y0]]
}
lassign $notch notch_x0 notch_y0

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[inside $notch [corners $box]]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $obstructed} {
        lappend open_layers [$layer getName]
    }
}
result [expr {[llength $open_layers] == 0}] "notch obstructions" \
    "[llength $obstructed] layers obstructed, open: [expr {[llength $open_layers] ? $open_layers : {none}}]"

set intruders {}
foreach inst [$block getInsts] {
    if {[overlap $notch [corners [$inst getBBox]]]} {
        lappend intruders [$inst getName]
    }
}
set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlap $notch [corners [$row getBBox]]]} {
        incr rows_in_notch
    }
}
result [expr {[llength $intruders] == 0 && $rows_in_notch == 0}] "notch contents" \
    "[llength $intruders] instances and $rows_in_notch rows in the notch [lrange $intruders 0 4]"

set supply_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlap $notch [corners $box]]} {
                incr supply_in_notch
            }
        }
    }
}
result [expr {$supply_in_notch == 0}] "notch supply" "$supply_in_notch supply shapes in the notch"

# Utilization of the L
# The L's inner corner is where the rows of the east part end.
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set inner_x $core_x0
set inner_y $core_y0
foreach row [$block getRows] {
    lassign [corners [$row getBBox]] x0 y0 x1 y1
    if {$y0 >= $notch_y0} {
        set inner_x [expr {max($inner_x, $x1)}]
    }
}
foreach row [$block getRows] {
    lassign [corners [$row getBBox]] x0 y0 x1 y1
    if {$x1 > $inner_x} {
        set inner_y [expr {max($inner_y, $y1)}]
    }
}
set l_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]
    - [um [expr {$core_x1 - $inner_x}]] * [um [expr {$core_y1 - $inner_y}]]}]
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set placed_area [expr {$placed_area + $area}]
    }
}
set start_utilization [expr {100.0 * $start_area / $l_area}]
result [expr {abs($start_utilization - 50.0) <= 2.0}] "utilization at start" \
    [format "%.1f%% of the L's %.1f um2 (target 50%%)" $start_utilization $l_area]
puts [format "INFO utilization after placement %.1f%%" [expr {100.0 * ($placed_area + $macro_area) / $l_area}]]

# Register files
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 16}] "macro count" "[llength $macros] register files"
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set channel [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set l_shape [list $core [list $core_x0 $core_y0 $inner_x $core_y1] [list $core_x0 $core_y0 $core_x1 $inner_y]]
foreach inst $macros {
    set name [plain [$inst getName]]
    set box [corners [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]
    set copy ""
    regexp $macro_name_pattern $name -> bank copy half
    set expected [expr {$copy eq "fwd" ? "MY" : "R0"}]
    result [expr {$orient eq $expected}] "macro orientation $name" "$orient, expected $expected (pins toward the bank logic)"

    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && [inside $box $die] && ![overlap $box $notch]
        && $x0 % 54 == 0 && $y0 % 270 == 0}]
    foreach other $macros {
        if {$other ne $inst && [overlap [corners [$other getBBox]] $box]} {
            set legal 0
        }
    }
    result $legal "macro placement $name" [format "%s at %.3f %.3f, on the row grid, clear of the notch and others" \
        [$inst getPlacementStatus] [um $x0] [um $y0]]

    set keepout [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    set rows_inside 0
    foreach row [$block getRows] {
        if {[overlap $keepout [corners [$row getBBox]]]} {
            incr rows_inside
        }
    }
    set cells_inside 0
    foreach cell [$block getInsts] {
        if {$cell ne $inst && [overlap $keepout [corners [$cell getBBox]]]} {
            incr cells_inside
        }
    }
    result [expr {$rows_inside == 0 && $cells_inside == 0}] "macro keep-out $name" \
        "$rows_inside rows and $cells_inside cells within the [format %.2f $macro_halo] um halo"

    # In front of the pin edge lie the halo, at least 5 um of rows and the halo of whatever comes next.
    if {$orient eq "MY"} {
        set front [list $x1 $y0 [expr {$x1 + 2 * $halo + $channel}] $y1]
    } else {
        set front [list [expr {$x0 - 2 * $halo - $channel}] $y0 $x0 $y1]
    }
    set blocked [expr {![inside $front [lindex $l_shape 1]] && ![inside $front [lindex $l_shape 2]]}]
    foreach other $macros {
        if {$other ne $inst && [overlap [corners [$other getBBox]] $front]} {
            set blocked 1
        }
    }
    result [expr {!$blocked}] "macro pin channel $name" "5 um of rows in front of the pin edge"
}

# Pins
set port_y {ld0 {} ld1 {} ld2 {}}
set misplaced 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        result 0 "pin $name" "not placed"
        incr misplaced
        continue
    }
    set type [[$term getNet] getSigType]
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} {
                    result 0 "pin $name" "supply pin on $layer"
                    incr misplaced
                }
                continue
            }
            if {[regexp {^(ld\d)_} $name -> port]} {
                set side west
                set wanted $west_pin_layer
                set ok [expr {[$box xMin] == $die_x0}]
                dict lappend port_y $port [$box yMin]
            } elseif {[regexp {^(st\d|dr)_} $name]} {
                set side south
                set wanted $edge_pin_layer
                set ok [expr {[$box yMin] == $die_y0}]
            } else {
                set side north
                set wanted $edge_pin_layer
                set ok [expr {[$box yMax] == $die_y1 && [$box xMax] <= $notch_x0}]
            }
            if {[$box xMax] > $notch_x0 && [$box yMax] >= $notch_y0} {
                set ok 0
            }
            if {!$ok || $layer ne $wanted} {
                result 0 "pin $name" "on $layer at [um [$box xMin]] [um [$box yMin]], expected the $side edge on $wanted"
                incr misplaced
            }
        }
    }
}
set order_ok [expr {[tcl::mathfunc::max {*}[dict get $port_y ld0]] < [tcl::mathfunc::min {*}[dict get $port_y ld1]]
    && [tcl::mathfunc::max {*}[dict get $port_y ld1]] < [tcl::mathfunc::min {*}[dict get $port_y ld2]]}]
result $order_ok "load port order" "ld0, ld1 and ld2 from south to north on the west edge"
result [expr {$misplaced == 0}] "pins" "$misplaced pins off their edge or layer or on the notch edges"

# Layers in use
# Before routing only supply wires and pins exist: supply on its own layers, nothing of a signal above M7.
set stray {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {!$supply || $layer ni [concat $supply_layers M3 M4]} {
                lappend stray "[$net getName] $layer"
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        lappend stray "[$net getName] routed"
    }
}
result [expr {[llength $stray] == 0}] "layers" "supply on [join $supply_layers {, }] with via stacks on M3 and M4, no signal wires: [lrange $stray 0 4]"

# Scan chains
proc clock_port {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [$term getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return "none"
    }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [clock_port [$input getNet]]
        }
    }
    return "none"
}

proc scan_load {net} {
    # The flop whose SI the net feeds, through repair buffers
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            lappend found {*}[scan_load [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach term [$net getBTerms] {
        if {[$term getName] eq $port} {
            return 1
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
set unstitched {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL" || [clock_port $se] ne "scan_en"} {
            lappend unstitched [$inst getName]
        }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [plain [$inst getName]]
    }
}
result [expr {[llength $unstitched] == 0}] "scan enable" "$scan_flops scan flops, [llength $unstitched] without scan_en on SE"
set stray_flops [lsearch -all -inline -not -regexp $plain_flops $reset_sync_pattern]
result [expr {[llength $stray_flops] == 0}] "full scan" \
    "[llength $plain_flops] flops left out of scan, [llength $stray_flops] of them outside the reset synchronizers [lrange $stray_flops 0 4]"

set in_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "clk" : "aclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wrong_clock 0
    set last ""
    set broken ""
    while {1} {
        if {[reaches_port $net "scan_out\[$chain\]"]} break
        set next [scan_load $net]
        if {[llength $next] != 1} {
            set broken "[llength $next] flops on SI after $length"
            break
        }
        if {$last ne ""} {
            set successor([$last getName]) [lindex $next 0]
        }
        set last [lindex $next 0]
        incr length
        if {[clock_port [[$last findITerm CLK] getNet]] ne $clock} {
            incr wrong_clock
        }
        set net [[$last findITerm QN] getNet]
        if {$length > $scan_flops} {
            set broken "loop"
            break
        }
    }
    incr in_chains $length
    set ends_on_first_stage [expr {$last ne "" && [regexp $sync_first_stage_pattern [plain [$last getName]]]}]
    result [expr {$broken eq "" && $length > 0 && $wrong_clock == 0 && !$ends_on_first_stage}] "scan chain $chain" \
        "$length flops on $clock, $wrong_clock on another clock, last [expr {$last eq "" ? "none" : [plain [$last getName]]}] $broken"
}
result [expr {$in_chains == $scan_flops}] "scan coverage" "$in_chains of $scan_flops scan flops in the 16 chains"

# A synchronizer's first stage must be followed in its chain by the flop it feeds, so that it drives nothing else.
proc data_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && [[$term getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(INV|BUF|HB)} $cell]} {
            lappend found {*}[data_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set first_stages 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $sync_first_stage_pattern [plain [$inst getName]]]} continue
    incr first_stages
    set loads [data_loads [[$inst findITerm QN] getNet]]
    set next [expr {[info exists successor([$inst getName])] ? $successor([$inst getName]) : ""}]
    result [expr {[llength $loads] == 1 && $next eq [lindex $loads 0]}] "synchronizer [plain [$inst getName]]" \
        "feeds [llength $loads] flops, followed in its chain by [expr {$next eq "" ? "nothing" : [plain [$next getName]]}]"
}
result [expr {$first_stages > 0}] "synchronizers" "$first_stages first stages match the pattern of the settings"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
