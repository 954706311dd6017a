# Floorplan of a database for the layout picture: outline, notch, macros and cells by unit
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_SHAPES) w]

proc corners {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [corners [$block getDieArea]]"
foreach row [$block getRows] {
    puts $out "row [corners [$row getBBox]]"
}
# The notch is the only placement blockage of the block.
foreach blockage [$block getBlockages] {
    puts $out "notch [corners [$blockage getBBox]]"
}

# Units from the names that synthesis kept
# The netlist is flat, and only flip-flops, clock gates, tie cells and macros
# keep their hierarchical names. The other gates get a unit from the graph below.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_(bank|load|store)\[(\d)\]} $name -> group index]} {
        set unit([$inst getId]) $group$index
    } elseif {[regexp {^u_(commit|csr|credit|drain)\.} $name -> group]} {
        set unit([$inst getId]) $group
    }
    if {[$master getType] eq "BLOCK"} {
        puts $out "macro [corners [$inst getBBox]] $name"
    } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}

# Signal graph, by instance id
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getId]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getId]
        }
    }
    if {$driver eq ""} {
        continue
    }
    foreach load $loads {
        lappend drivers($load) $driver
        lappend sinks($driver) $load
    }
}

# Hand the units on along one direction of the graph, one logic level at a time.
# A cell takes the unit that most of its neighbours on the last level have.
proc spread {links} {
    upvar #0 unit unit $links link
    set frontier [array names unit]
    while {[llength $frontier]} {
        array unset ballots
        foreach inst $frontier {
            if {![info exists link($inst)]} {
                continue
            }
            foreach other $link($inst) {
                if {![info exists unit($other)]} {
                    lappend ballots($other) $unit($inst)
                }
            }
        }
        foreach other [array names ballots] {
            array unset count
            foreach vote $ballots($other) {
                incr count($vote)
            }
            # A tie goes to the first unit by name, so the picture does not depend
            # on the order of the arrays.
            set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 [array get count]]]
            set unit($other) [lindex $ranked 0]
        }
        set frontier [array names ballots]
    }
}

# A gate joins the unit whose registers or macro pins it drives. Gates that
# feed only output ports take the unit of their inputs.
spread drivers
spread sinks

# Standard cells
foreach inst $cells {
    set id [$inst getId]
    if {[info exists unit($id)]} {
        puts $out "cell [corners [$inst getBBox]] $unit($id)"
    } else {
        puts $out "cell [corners [$inst getBBox]] other"
    }
}
close $out
