# Which nets an ECO rerouted, against the nets it changed (run by openroad)
# ECO_WIRES_BEFORE and ECO_WIRES_AFTER are the routed databases before and after the ECO. A net's wire is its
# set of segments, vias and patches, compared as geometry, so that a wire written again in another order is
# the same wire. A net is changed when its pins changed or one of its cells was added, resized, moved or
# removed. Any other net whose wire differs fails the check: an incremental route leaves it as it was. Nets
# that the route removed by name after a round (ECO_WIRES_REROUTED, the stage's *_rerouted.txt, optional)
# are counted apart and do not fail it.
foreach name {ECO_WIRES_BEFORE ECO_WIRES_AFTER} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "$name is not set to a readable database"
    }
}

set decoder [odb::dbWireDecoder]
# The patches' offsets from the raw wire, in order: the decoder's getRect has no Tcl binding. A patch is opcode
# 14 (WOP_RECT) with its four offsets as data.
proc wire_rects {wire} {
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    return $rects
}

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder $::decoder
    $decoder begin $wire
    set shapes {}
    set layer ""
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT \
                - $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set point {}
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set next [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
                if {$point ne "" && [lrange $point 0 1] ne [lrange $next 0 1]} {
                    lappend shapes [list $layer {*}[lsort [list $point $next]]]
                }
                set point $next
            } \
            $odb::dbWireDecoder_VIA {
                lappend shapes [list via [[$decoder getVia] getName] {*}[lrange $point 0 1]]
                set layer [[$decoder getLayer] getName]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend shapes [list via [[$decoder getTechVia] getName] {*}[lrange $point 0 1]]
                set layer [[$decoder getLayer] getName]
            } \
            $odb::dbWireDecoder_RECT {
                if {![info exists rects]} {
                    set rects [wire_rects $wire]
                }
                lappend shapes [list rect $layer {*}[lrange $point 0 1] {*}[lindex $rects 0]]
                set rects [lrange $rects 1 end]
            }
    }
    return [lsort $shapes]
}

# Per database: cells {name {master location orient}}, pins {net {terms}}, wires {net shapes}. Fill, decaps
# and taps, which reach no signal net, are left out.
proc record {block} {
    set record [dict create cells {} pins {} wires {}]
    foreach inst [$block getInsts] {
        set signal 0
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} continue
        dict set record cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
        lappend terms {*}[lmap term [$net getBTerms] {$term getName}]
        dict set record pins [$net getName] [lsort $terms]
        dict set record wires [$net getName] [wire_shapes $net]
    }
    return $record
}

set records {}
foreach name {ECO_WIRES_BEFORE ECO_WIRES_AFTER} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($name)
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        error "no block in $::env($name)"
    }
    lappend records [record [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
}
lassign $records before after

# Changed cells, and the nets that touch them on either side
set cell_counts [dict create added 0 resized 0 moved 0 removed 0]
set cell_nets [dict create]
foreach {side other} [list $after $before $before $after] {
    dict for {name state} [dict get $side cells] {
        if {[dict exists $other cells $name]} {
            set earlier [dict get $other cells $name]
            if {$earlier eq $state} continue
            set kind [expr {[lrange $earlier 1 2] eq [lrange $state 1 2] ? "resized" : "moved"}]
        } else {
            set kind [expr {$side eq $after ? "added" : "removed"}]
        }
        if {$side eq $after} {
            dict incr cell_counts $kind
        } elseif {$kind eq "removed"} {
            dict incr cell_counts removed
        }
        dict set cell_nets $name 1
    }
}
set touched [dict create]
foreach record [list $before $after] {
    dict for {net terms} [dict get $record pins] {
        foreach term $terms {
            if {[llength $term] == 2 && [dict exists $cell_nets [lindex $term 0]]} {
                dict set touched $net 1
                break
            }
        }
    }
}
set pin_changes 0
foreach net [lsort -unique [concat [dict keys [dict get $before pins]] [dict keys [dict get $after pins]]]] {
    set old [expr {[dict exists $before pins $net] ? [dict get $before pins $net] : "none"}]
    set new [expr {[dict exists $after pins $net] ? [dict get $after pins $net] : "none"}]
    if {$old ne $new} {
        dict set touched $net 1
        incr pin_changes
    }
}

# Wires
set rerouted [dict create]
if {[info exists ::env(ECO_WIRES_REROUTED)] && $::env(ECO_WIRES_REROUTED) ne ""} {
    if {![file readable $::env(ECO_WIRES_REROUTED)]} {
        error "ECO_WIRES_REROUTED is not readable: $::env(ECO_WIRES_REROUTED)"
    }
    set stream [open $::env(ECO_WIRES_REROUTED)]
    foreach net [split [string trim [read $stream]] \n] {
        dict set rerouted $net 1
    }
    close $stream
}
set changed {}
set untouched {}
set named {}
foreach net [lsort -unique [concat [dict keys [dict get $before wires]] [dict keys [dict get $after wires]]]] {
    set old [expr {[dict exists $before wires $net] ? [dict get $before wires $net] : {}}]
    set new [expr {[dict exists $after wires $net] ? [dict get $after wires $net] : {}}]
    if {$old eq $new} continue
    lappend changed $net
    if {[dict exists $touched $net]} continue
    if {[dict exists $rerouted $net]} {
        lappend named $net
    } else {
        lappend untouched $net
    }
}

set signal_nets [dict size [dict get $after wires]]
puts "eco_wires: cells [join [lmap kind {added resized moved removed} {format "%s %d" $kind [dict get $cell_counts $kind]}] {, }]"
puts "eco_wires: signal nets $signal_nets, nets whose pins changed $pin_changes,\
    nets connected to changes [dict size $touched]"
puts "eco_wires: nets whose wires changed [llength $changed], of them untouched [llength $untouched],\
    rerouted by name after a round [llength $named]"
foreach net [lrange $untouched 0 9] {
    puts "eco_wires: untouched net with a changed wire: $net"
}
if {[llength $untouched]} {
    puts "eco_wires: FAIL"
    exit 1
}
puts "eco_wires: PASS"
