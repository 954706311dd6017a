# Scan chains, stitched by location
set block [ord::get_db_block]

# Clock of each scan flop
# Clock nets are followed back through clock gates and buffers to their port.
proc clock_port {net} {
    global clock_ports
    set name [$net getName]
    if {[info exists clock_ports($name)]} {
        return $clock_ports($name)
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set clock_ports($name) [$term getName]
            return $clock_ports($name)
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
            set clock_ports($name) [clock_port [$input getNet]]
            return $clock_ports($name)
        }
    }
    error "clock net $name comes from [$inst getName], which is neither a clock gate nor a buffer"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {clk {} aclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan flop [$inst getName] is clocked from $port"
    }
    dict lappend flops $port $inst
}

# Synchronizer pairs
# The first stage of a synchronizer is stitched straight into its second stage, so that it feeds one flop only
# and no chain ends on it.
set second_stage {}
foreach inst [concat [dict get $flops clk] [dict get $flops aclk]] {
    if {![regexp $sync_first_stage_pattern [string map {\\ {}} [$inst getName]]]} continue
    set net [[$inst findITerm QN] getNet]
    set next {}
    foreach hop {1 2} {
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set load [$term getInst]
            if {[string match SDFH* [[$load getMaster] getName]] && [[$term getMTerm] getName] eq "D"} {
                lappend next $load
            } elseif {$hop == 1 && [regexp {^(INV|BUF)x} [[$load getMaster] getName]]} {
                set net [[$load findITerm Y] getNet]
            }
        }
        if {[llength $next]} break
    }
    if {[llength $next] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set second_stage [$inst getName] [lindex $next 0]
}

# Chain order
# Flops of one clock are cut into strips of equal count from west to east. A chain runs south along the west half
# of its strip and back north along the east half, so both of its ends lie near the north edge.
proc order_strip {units} {
    set units [lsort -integer -index 1 $units]
    set half [expr {[llength $units] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $units 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $units $half end]]
    return [concat $west $east]
}

set chains {}
foreach {port count} {clk 15 aclk 1} {
    set units {}
    set paired {}
    dict for {first second} $second_stage {
        lappend paired [$second getName]
    }
    foreach inst [dict get $flops $port] {
        set name [$inst getName]
        if {$name in $paired} continue
        set members [list $inst]
        if {[dict exists $second_stage $name]} {
            lappend members [dict get $second_stage $name]
        }
        lappend units [list $members {*}[center $inst]]
    }
    set units [lsort -integer -index 1 $units]
    set total [llength $units]
    for {set strip 0} {$strip < $count} {incr strip} {
        set from [expr {$strip * $total / $count}]
        set to [expr {($strip + 1) * $total / $count - 1}]
        set chain {}
        foreach unit [order_strip [lrange $units $from $to]] {
            lappend chain {*}[lindex $unit 0]
        }
        lappend chains $chain
    }
}

# Stitching
# The RTL ties each scan_out low through a buffer. That tie branch is removed, and the port joins the QN net of
# the chain's last flop.
proc drop_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
    }
    set driver [$net getFirstOutput]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_dangling $input
    }
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[llength $chain]_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} {
        drop_dangling $old
    }
    $out connect $previous
    puts $report [format "chain %2d %-4s %5d flops, first %s, last %s" $index \
        [expr {$index < 15 ? "clk" : "aclk"}] [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
