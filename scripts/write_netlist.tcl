# Netlist of a database for simulation, and the scan chains traced through it (run by openroad)
foreach name {CHECK_DB CHECK_NETLIST CHECK_CHAINS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file readable $::env(CHECK_DB)]} {
    error "missing database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
    puts "applying the case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Physical-only cells
# Taps, fillers and decaps have no signal pin and no Liberty function, so they are left out of the netlist.
set dropped 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "physical-only cells left out: $dropped"

# Name clashes
# The scan enable tree names each buffer like the net it drives. Verilog gives instances and nets one name
# space, and Verilator rejects the clash, so those instances are renamed in this copy only.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename "${name}_cell"
        incr renamed
    }
}
puts "instances renamed away from a net's name: $renamed"
write_verilog $::env(CHECK_NETLIST)

# Scan successor of a net
# Repair may have put buffers or inverters between a flop's QN and the next SI. The search follows them and
# returns each SI or scan_out port that it reaches, with the inversions on the way.
proc scan_loads {net inversions} {
    set found {}
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            lappend found [list port [$term getName] $inversions]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
        } elseif {[string match INV* $cell]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

# Chains
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set table [open $::env(CHECK_CHAINS) w]
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$term getNet]
    set length 0
    set inversions 0
    set first ""
    set last ""
    while {1} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            set previous [expr {$last eq "" ? "scan_in" : [string map {\\ {}} [$last getName]]}]
            error "chain $chain is broken after $length flops (last $previous):\
                net [$net getName] reaches [llength $loads] scan inputs or ports"
        }
        lassign [lindex $loads 0] kind object hops
        incr inversions $hops
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "chain $chain ends on $object"
            }
            break
        }
        set last $object
        if {$first eq ""} {
            set first $last
        }
        incr length
        incr inversions
        if {$length > $scan_flops} {
            error "chain $chain loops"
        }
        set net [[$last findITerm QN] getNet]
    }
    if {$length == 0} {
        error "chain $chain holds no flop"
    }
    incr on_chains $length
    set inverting [expr {$inversions % 2}]
    puts $table "$chain $length $inverting"
    set ends [lmap inst [list $first $last] {string map {\\ {}} [$inst getName]}]
    puts [format "chain %2d: %4d flops, %4d inversions, scan_out %s, first %s, last %s" $chain $length $inversions \
        [expr {$inverting ? "inverted" : "true"}] {*}$ends]
}
close $table

if {$on_chains != $scan_flops} {
    error "$on_chains of $scan_flops scan flops are on the 16 chains"
}
puts "scan flops on chains: $on_chains of $scan_flops"
