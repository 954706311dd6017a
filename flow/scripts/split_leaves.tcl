# Wide leaves of the clock tree
# Below a clock gate the tree builder makes a small H-tree and no leaf clusters, so a leaf buffer can drive a few
# flops spread over 100 um or more, with a clock slew of up to 110 ps at TT. The sinks of such a leaf are cut in
# halves across their longer side until each part spans at most split_span um, and every part but the first gets
# a copy of the leaf buffer on the same input net, so no sink sees another level of the tree. A leaf buffer that
# stands far from its first part is moved to it.
set split_span 30
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc sink_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list $dx $dy]
}

proc split_sinks {sinks limit} {
    if {[llength $sinks] < 2} {
        return [list $sinks]
    }
    lassign [sink_span $sinks] dx dy
    if {$dx + $dy <= $limit} {
        return [list $sinks]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

proc part_center {part} {
    set xs [lmap sink $part {lindex $sink 1}]
    set ys [lmap sink $part {lindex $sink 2}]
    return [list [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}] \
        [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]]
}

set split_leaves 0
set split_buffers 0
set moved_leaves 0
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] in \
            {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}} {
        lappend leaves $inst
    }
}
foreach inst $leaves {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    set sinks {}
    set tree_loads 0
    foreach term [$output_net getITerms] {
        if {![$term isInputSignal]} continue
        if {[string match clkbuf_* [[$term getInst] getName]]} {
            incr tree_loads
            continue
        }
        lassign [$term getAvgXY] found x y
        lappend sinks [list $term $x $y]
    }
    if {$tree_loads || [llength $sinks] < 2} continue
    set parts [split_sinks $sinks [expr {$split_span * $units}]]
    lassign [part_center [lindex $parts 0]] x y
    lassign [$inst getLocation] leaf_x leaf_y
    set far [expr {abs($leaf_x - $x) + abs($leaf_y - $y) > $split_span * $units / 2}]
    if {[llength $parts] < 2 && !$far} continue
    incr split_leaves
    if {$far} {
        $inst setLocation $x $y
        incr moved_leaves
    }
    foreach part [lrange $parts 1 end] {
        lassign [part_center $part] x y
        set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_buffers]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_split_$split_buffers]
        $net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $net
        foreach sink $part {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $net
        }
        incr split_buffers
    }
}
puts "wide clock leaves: $split_leaves, with $split_buffers more leaf buffers and $moved_leaves leaf buffers moved to their sinks"
