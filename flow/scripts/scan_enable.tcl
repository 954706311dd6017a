# Buffer tree for the scan enable
# The resizer buffers a net of this fanout (every scan flop and clock gate) as a chain, which brought the
# enable to the far flops 2.3 ns after the clock. We build the tree instead: loads are cut by location into
# clusters of 20, each cluster gets a buffer at its centre, and the buffers are clustered again by 8 until the
# port drives few enough of them.
set block [ord::get_db_block]
set leaf_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

proc location {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Split along the longer side at the median until each part holds at most limit loads
proc clusters {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set source [[$inst findITerm SE] getNet]
        break
    }
}
set loads {}
foreach term [$source getITerms] {
    if {[$term isInputSignal]} {
        lappend loads [list $term {*}[location $term]]
    }
}

set level 0
set limit 20
while {[llength $loads] > $limit} {
    set next {}
    set index 0
    foreach cluster [clusters $loads $limit] {
        # Verilog forbids an instance and a net of the same name, so the buffer and its net differ.
        set name "scan_enable_${level}_$index"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block [expr {$level ? $trunk_buffer : $leaf_buffer}] ${name}_buffer]
        set x 0
        set y 0
        foreach load $cluster {
            set term [lindex $load 0]
            $term disconnect
            $term connect $net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $source
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable tree level $level: $index buffers"
    set loads $next
    set limit 8
    incr level
}
