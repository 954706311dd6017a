# Wire RC estimates fitted to the extraction of a routed database (run by openroad from the project root)
source flow/settings.tcl
foreach name {CALIBRATE_DB CALIBRATE_OUTPUT CALIBRATE_REPORTS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set database $::env(CALIBRATE_DB)
set output $::env(CALIBRATE_OUTPUT)
set reports $::env(CALIBRATE_REPORTS)
if {![file readable $database]} {
    error "missing database $database"
}
file mkdir $reports
set started [clock seconds]
set times {}
proc lap {step} {
    lappend ::times [list $step [expr {[clock seconds] - $::started}]]
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [corner_libraries SS] {
    read_liberty $library
}
read_db $database
lap "read"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# Layers and cuts
set layers {}
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
        lappend layers [$layer getName]
        set upper [$layer getUpperLayer]
        if {$upper ne "NULL" && [$upper getType] eq "CUT"} {
            lappend cuts [$upper getName]
        }
    }
}

# Routed length on each layer and vias on each cut, from the wire encoding
# Patches (RECT) carry no length. Each path restarts the walk at its first point.
set decoder [odb::dbWireDecoder]
proc walk_wire {wire} {
    set length [dict create]
    set vias [dict create]
    $::decoder begin $wire
    set previous {}
    set layer ""
    while {1} {
        set opcode [$::decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [[$::decoder getLayer] getName]
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$::decoder getPoint] 0 1]
            if {$previous ne ""} {
                dict incr length $layer [expr {abs([lindex $point 0] - [lindex $previous 0])
                    + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$::decoder getVia]
            } else {
                set via [$::decoder getTechVia]
            }
            dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
            set layer [[$::decoder getLayer] getName]
        }
    }
    return [list $length $vias]
}

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    lassign [walk_wire $wire] length vias
    set row {}
    foreach layer $layers {
        lappend row [expr {[dict exists $length $layer] ? [dict get $length $layer] / double($units) : 0.0}]
    }
    foreach cut $cuts {
        lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    lappend nets [list $net [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}] $row]
}
if {[llength $nets] == 0} {
    error "$database has no routed nets"
}
lap "wires"

# Length the placement estimate sees
# With 1 fF/um on every net, a net's estimated wire capacitance in fF is its Steiner length in um.
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement
set scene [sta::cmd_scene]
proc wire_capacitance {net} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        error "the timer has no net [$net getName]"
    }
    return [expr {[$sta_net wire_capacitance $::scene max] * 1e15}]
}
set steiner {}
foreach entry $nets {
    lappend steiner [wire_capacitance [lindex $entry 0]]
}
lap "placement estimate"

# Extraction
# The totals are read from the database, which holds the extraction without the pins. The SPEF is written for
# the timing comparison, and read back here only to check that the timer sees the same totals.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $reports/[file rootname [file tail $database]].spef
write_spef $spef
lap "extraction"

set table {}
foreach entry $nets steiner_length $steiner {
    lassign $entry net kind row
    set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    set resistance [$net getTotalResistance]
    lappend table [list [$net getName] $kind $capacitance $resistance $steiner_length $row]
}

read_spef $spef
set database_total 0.0
set timer_total 0.0
foreach entry $nets record $table {
    set database_total [expr {$database_total + [lindex $record 2]}]
    set timer_total [expr {$timer_total + [wire_capacitance [lindex $entry 0]]}]
}
if {abs($timer_total - $database_total) > 1e-3 * $database_total} {
    error [format "the timer reads %.1f fF from the SPEF, the database holds %.1f fF" $timer_total $database_total]
}
lap "spef check"

# Non-negative least squares
# Lawson and Hanson's active set method on the normal equations, with the columns scaled to a unit diagonal.
proc solve {matrix vector} {
    set size [llength $vector]
    for {set row 0} {$row < $size} {incr row} {
        lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} {
            error "singular normal equations"
        }
        set swap [lindex $matrix $pivot]
        lset matrix $pivot [lindex $matrix $column]
        lset matrix $column $swap
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set k $column} {$k <= $size} {incr k} {
                lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
            }
        }
    }
    set result [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $matrix $row $size]
        for {set k [expr {$row + 1}]} {$k < $size} {incr k} {
            set sum [expr {$sum - [lindex $matrix $row $k] * [lindex $result $k]}]
        }
        lset result $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    return $result
}

proc solve_passive {gram rhs passive} {
    set matrix {}
    set vector {}
    foreach i $passive {
        set line {}
        foreach j $passive {
            lappend line [lindex $gram $i $j]
        }
        lappend matrix $line
        lappend vector [lindex $rhs $i]
    }
    set z [lrepeat [llength $rhs] 0.0]
    foreach i $passive value [solve $matrix $vector] {
        lset z $i $value
    }
    return $z
}

proc nnls {gram rhs} {
    set size [llength $rhs]
    set x [lrepeat $size 0.0]
    set passive {}
    set tolerance 1e-10
    for {set outer 0} {$outer < 3 * $size} {incr outer} {
        set best -1
        set best_gradient $tolerance
        for {set j 0} {$j < $size} {incr j} {
            if {$j in $passive} {
                continue
            }
            set gradient [lindex $rhs $j]
            for {set k 0} {$k < $size} {incr k} {
                set gradient [expr {$gradient - [lindex $gram $j $k] * [lindex $x $k]}]
            }
            if {$gradient > $best_gradient} {
                set best $j
                set best_gradient $gradient
            }
        }
        if {$best < 0} {
            break
        }
        lappend passive $best
        while {1} {
            set z [solve_passive $gram $rhs $passive]
            set alpha 2.0
            foreach i $passive {
                if {[lindex $z $i] <= 0} {
                    set gap [expr {[lindex $x $i] - [lindex $z $i]}]
                    set alpha [expr {min($alpha, $gap > 0 ? [lindex $x $i] / $gap : 0.0)}]
                }
            }
            if {$alpha > 1.0} {
                set x $z
                break
            }
            set kept {}
            foreach i $passive {
                set value [expr {[lindex $x $i] + $alpha * ([lindex $z $i] - [lindex $x $i])}]
                if {$value <= $tolerance} {
                    set value 0.0
                } else {
                    lappend kept $i
                }
                lset x $i $value
            }
            set passive $kept
            if {[llength $passive] == 0} {
                break
            }
        }
    }
    return [list $x $passive]
}

# One fit: the target column of the table (2 capacitance, 3 resistance) against the given columns of the length
# and via row. Columns in fixed (column to value) are held at that value. Rows are weighted by 1/(length + 1 um),
# because a net's error grows with its length. Returns the coefficients and standard errors of the free columns
# and the nets' predictions, in table units (fF, ohm, um).
proc fit {records target columns fixed} {
    set size [llength $columns]
    set gram [lrepeat $size [lrepeat $size 0.0]]
    set rhs [lrepeat $size 0.0]
    set weights {}
    set offsets {}
    foreach record $records {
        set row [lindex $record 5]
        set length 0.0
        foreach value [lrange $row 0 [llength $::layers]-1] {
            set length [expr {$length + $value}]
        }
        set weight [expr {1.0 / ($length + 1.0)}]
        set offset 0.0
        dict for {column value} $fixed {
            set offset [expr {$offset + $value * [lindex $row $column]}]
        }
        lappend weights $weight
        lappend offsets $offset
        set values [lmap column $columns {lindex $row $column}]
        set y [expr {[lindex $record $target] - $offset}]
        for {set i 0} {$i < $size} {incr i} {
            set a [expr {$weight * [lindex $values $i]}]
            if {$a == 0} {
                continue
            }
            lset rhs $i [expr {[lindex $rhs $i] + $a * $y}]
            for {set j 0} {$j < $size} {incr j} {
                lset gram $i $j [expr {[lindex $gram $i $j] + $a * [lindex $values $j]}]
            }
        }
    }
    set scale {}
    for {set i 0} {$i < $size} {incr i} {
        lappend scale [expr {1.0 / sqrt([lindex $gram $i $i])}]
    }
    set scaled_gram $gram
    set scaled_rhs $rhs
    for {set i 0} {$i < $size} {incr i} {
        lset scaled_rhs $i [expr {[lindex $rhs $i] * [lindex $scale $i]}]
        for {set j 0} {$j < $size} {incr j} {
            lset scaled_gram $i $j [expr {[lindex $gram $i $j] * [lindex $scale $i] * [lindex $scale $j]}]
        }
    }
    set passive {}
    set coefficients {}
    if {$size > 0} {
        lassign [nnls $scaled_gram $scaled_rhs] solution passive
        set coefficients [lmap value $solution factor $scale {expr {$value * $factor}}]
    }

    # Standard errors from the weighted residual over the free coefficients
    set residual 0.0
    set predictions {}
    foreach record $records weight $weights offset $offsets {
        set row [lindex $record 5]
        set prediction $offset
        foreach column $columns coefficient $coefficients {
            set prediction [expr {$prediction + $coefficient * [lindex $row $column]}]
        }
        lappend predictions $prediction
        set residual [expr {$residual + $weight * ([lindex $record $target] - $prediction) ** 2}]
    }
    set variance [expr {$residual / max(1, [llength $records] - [llength $passive])}]
    set errors [lrepeat $size 0.0]
    set matrix {}
    foreach a $passive {
        lappend matrix [lmap b $passive {lindex $scaled_gram $a $b}]
    }
    foreach i $passive {
        set unit [lrepeat [llength $passive] 0.0]
        lset unit [lsearch $passive $i] 1.0
        set diagonal [lindex [solve $matrix $unit] [lsearch $passive $i]]
        lset errors $i [expr {sqrt($variance * $diagonal) * [lindex $scale $i]}]
    }
    return [list $coefficients $errors $predictions]
}

# Columns to fit
# A layer or cut that carries under half a percent of the class's wire or vias, or that fewer than 20 nets use,
# is held at a known value, since a fit would rest on too few nets.
proc fitted_columns {records} {
    set count [llength $::layers]
    set totals [lrepeat [expr {$count + [llength $::cuts]}] 0.0]
    set users [lrepeat [expr {$count + [llength $::cuts]}] 0]
    foreach record $records {
        set totals [lmap total $totals value [lindex $record 5] {expr {$total + $value}}]
        set users [lmap user $users value [lindex $record 5] {expr {$user + ($value > 0)}}]
    }
    set wire 0.0
    foreach total [lrange $totals 0 $count-1] {
        set wire [expr {$wire + $total}]
    }
    set via 0.0
    foreach total [lrange $totals $count end] {
        set via [expr {$via + $total}]
    }
    set columns {}
    set index 0
    foreach total $totals user $users {
        set share [expr {$index < $count ? $total / max($wire, 1e-9) : $total / max($via, 1e-9)}]
        if {$share >= 0.005 && $user >= 20} {
            lappend columns $index
        }
        incr index
    }
    return [list $columns $totals]
}

# Platform values, in the table's units (fF/um, ohm/um and ohm)
set names [concat $layers $cuts]
array set platform {}
set input [open $::env(PLATFORM_DIR)/setRC.tcl r]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$} $line -> type name options]} {
        foreach {option value} $options {
            set platform($name,$option) $value
        }
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)(.*)$} $line -> kind options]} {
        foreach {option value} $options {
            set platform($kind,$option) $value
        }
    }
}
close $input
set known [dict create capacitance {} resistance {}]
set index 0
foreach name $names {
    if {[info exists platform($name,-capacitance)]} {
        dict set known capacitance $index $platform($name,-capacitance)
    }
    if {[info exists platform($name,-resistance)]} {
        dict set known resistance $index [expr {$platform($name,-resistance) * 1000.0}]
    }
    incr index
}

# Fits
# Signal nets first. Clock nets hold the columns that they use too little at the signal nets' values.
set summary [open $reports/calibrate_rc.txt w]
puts $summary "Wire RC fit to the extraction of $database"
puts $summary "nets: [llength $table] routed, of which [llength [lsearch -all -index 1 $table clock]] clock"
set result [dict create]
foreach kind {signal clock} {
    set records [lsearch -all -inline -index 1 $table $kind]
    if {[llength $records] == 0} {
        error "no routed $kind nets"
    }
    lassign [fitted_columns $records] columns totals
    set free [dict create capacitance {} resistance {}]
    foreach column $columns {
        dict set free resistance $column 1
        if {$column < [llength $layers]} {
            dict set free capacitance $column 1
        }
    }
    foreach quantity {capacitance resistance} target {2 3} {
        set fixed [dict create]
        dict for {column value} [dict get $known $quantity] {
            if {![dict exists $free $quantity $column]} {
                dict set fixed $column $value
            }
        }
        set fitted [dict keys [dict get $free $quantity]]
        lassign [fit $records $target $fitted $fixed] values errors predictions
        set prediction($quantity) $predictions
        foreach column $fitted value $values error $errors {
            dict set result $kind $quantity [lindex $names $column] [list $value $error]
        }
        dict set known $quantity [dict merge [dict get $known $quantity] \
            [dict map {column value} [dict get $free $quantity] {lindex [dict get $result $kind $quantity [lindex $names $column]] 0}]]
    }

    # Placement estimate per um of Steiner length
    # Both values are the fitted layer mix of the class's routed wire over its Steiner length. The vias are left
    # out of the resistance: most of them stand in the pin stacks at the ends of branches, off the path from the
    # driver to a load, and spread over the length they would nearly double the resistance of long nets.
    set extracted_capacitance 0.0
    set extracted_resistance 0.0
    set predicted_capacitance 0.0
    set predicted_resistance 0.0
    set wire_resistance 0.0
    set steiner_total 0.0
    set routed_total 0.0
    set platform_capacitance 0.0
    foreach record $records c $prediction(capacitance) r $prediction(resistance) {
        lassign $record name class capacitance resistance steiner row
        set extracted_capacitance [expr {$extracted_capacitance + $capacitance}]
        set extracted_resistance [expr {$extracted_resistance + $resistance}]
        set predicted_capacitance [expr {$predicted_capacitance + $c}]
        set predicted_resistance [expr {$predicted_resistance + $r}]
        set steiner_total [expr {$steiner_total + $steiner}]
        set index 0
        foreach name $layers value [lrange $row 0 [llength $layers]-1] {
            set routed_total [expr {$routed_total + $value}]
            if {[dict exists $known resistance $index]} {
                set wire_resistance [expr {$wire_resistance + $value * [dict get $known resistance $index]}]
            }
            if {[info exists platform($name,-capacitance)]} {
                set platform_capacitance [expr {$platform_capacitance + $value * $platform($name,-capacitance)}]
            }
            incr index
        }
    }
    dict set result $kind wire_capacitance [expr {$predicted_capacitance / $steiner_total}]
    dict set result $kind wire_resistance [expr {$wire_resistance / $steiner_total / 1000.0}]

    # Fit quality
    set sum_square 0.0
    set sum_total 0.0
    set mean [expr {$extracted_capacitance / [llength $records]}]
    foreach record $records c $prediction(capacitance) {
        set sum_square [expr {$sum_square + ([lindex $record 2] - $c) ** 2}]
        set sum_total [expr {$sum_total + ([lindex $record 2] - $mean) ** 2}]
    }
    set determination [expr {1.0 - $sum_square / max($sum_total, 1e-30)}]

    puts $summary ""
    puts $summary "$kind nets: [llength $records]"
    puts $summary [format "  routed %.1f um, placement Steiner %.1f um (routed/Steiner %.3f)" $routed_total $steiner_total \
        [expr {$routed_total / $steiner_total}]]
    puts $summary [format "  capacitance: extracted %.1f fF, fitted %.1f fF (R squared %.4f), platform layer values on the routed wires %.1f fF" \
        $extracted_capacitance $predicted_capacitance $determination $platform_capacitance]
    puts $summary [format "  resistance: extracted %.1f kohm, fitted %.1f kohm, of which wires %.1f kohm" \
        [expr {$extracted_resistance / 1000}] [expr {$predicted_resistance / 1000}] [expr {$wire_resistance / 1000}]]
    puts $summary "  values fitted here, with their standard errors; a dash is held (platform or signal value)"
    puts $summary [format "  %-4s %12s %9s %11s %10s %11s %11s %10s %11s" name "length um" vias "c fF/um" "+-" platform \
        "r kohm/um" "+-" platform]
    foreach name $names total $totals {
        set is_layer [expr {$name in $layers}]
        set fields [list $name [expr {$is_layer ? [format %.1f $total] : "-"}] [expr {$is_layer ? "-" : [format %.0f $total]}]]
        foreach quantity {capacitance resistance} factor {1.0 0.001} {
            if {[dict exists $result $kind $quantity $name]} {
                lassign [dict get $result $kind $quantity $name] value error
                lappend fields [format %.4e [expr {$value * $factor}]] [format %.1e [expr {$error * $factor}]]
            } else {
                lappend fields - -
            }
            lappend fields [expr {[info exists platform($name,-$quantity)] ? $platform($name,-$quantity) : "-"}]
        }
        puts $summary [format "  %-4s %12s %9s %11s %10s %11s %11s %10s %11s" {*}$fields]
    }
    puts $summary [format "  placement estimate: c %.4e fF/um, r %.4e kohm/um (platform %s, %s); with the vias r would be %.4e kohm/um" \
        [dict get $result $kind wire_capacitance] [dict get $result $kind wire_resistance] \
        $platform($kind,-capacitance) $platform($kind,-resistance) [expr {$predicted_resistance / $steiner_total / 1000.0}]]

    # Nets that run mostly on one layer, extraction over fit
    set index -1
    foreach name $layers {
        incr index
        set ratios {}
        foreach record $records c $prediction(capacitance) {
            set row [lindex $record 5]
            set length 0.0
            foreach value [lrange $row 0 [llength $layers]-1] {
                set length [expr {$length + $value}]
            }
            if {$length >= 5.0 && [lindex $row $index] >= 0.7 * $length && $c > 0} {
                lappend ratios [expr {[lindex $record 2] / $c}]
            }
        }
        if {[llength $ratios] >= 5} {
            set ratios [lsort -real $ratios]
            set count [llength $ratios]
            puts $summary [format "  %s-dominated nets: %d, extracted/fitted capacitance median %.3f, 10%% %.3f, 90%% %.3f" \
                $name $count [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {$count / 10}]] \
                [lindex $ratios [expr {$count * 9 / 10}]]]
        }
    }
}

# Per-net data for later study
set csv [open $reports/calibrate_nets.csv w]
puts $csv [join [concat {net kind capacitance_ff resistance_ohm steiner_um} [lmap name $names {expr {$name in $layers ? "${name}_um" : "${name}_vias"}}]] ,]
foreach record $table {
    lassign $record name kind capacitance resistance steiner row
    puts $csv [join [concat [list $name $kind [format %.5f $capacitance] [format %.3f $resistance] [format %.3f $steiner]] \
        [lmap value $row {format %.4f $value}]] ,]
}
close $csv
lap "fit"

# Estimates for the flow
# Layers and cuts follow the signal nets' fit, since set_layer_rc has no clock variant. The clock fit is in the
# report for comparison.
set digest [lindex [exec sha256sum $database] 0]
set stream [open $output w]
puts $stream "# Generated by scripts/calibrate_rc.tcl from [file tail $database] (sha256 $digest), do not edit"
puts $stream "# Read after the platform's setRC.tcl. Layers and vias not listed keep its values."
foreach name $layers {
    set options {}
    if {[dict exists $result signal resistance $name]} {
        lappend options -resistance [format %.4e [expr {[lindex [dict get $result signal resistance $name] 0] / 1000.0}]]
    }
    if {[dict exists $result signal capacitance $name]} {
        lappend options -capacitance [format %.4e [lindex [dict get $result signal capacitance $name] 0]]
    }
    if {[llength $options] > 0} {
        puts $stream "set_layer_rc -layer $name $options"
    }
}
foreach name $cuts {
    if {[dict exists $result signal resistance $name]} {
        puts $stream "set_layer_rc -via $name -resistance [format %.4e [expr {[lindex [dict get $result signal resistance $name] 0] / 1000.0}]]"
    }
}
foreach kind {signal clock} {
    puts $stream [format "set_wire_rc -%s -resistance %.4e -capacitance %.4e" $kind \
        [dict get $result $kind wire_resistance] [dict get $result $kind wire_capacitance]]
}
close $stream
lap "written"

puts $summary ""
puts $summary "run time, seconds from the start:"
foreach entry $times {
    puts $summary [format "  %-20s %6d" {*}$entry]
}
close $summary
puts "wrote $output and $reports/calibrate_rc.txt"
