# Incremental route after an ECO on a routed database
# Sourced after eco_common.tcl. The session reads a routed database, copies the wires around extraction
# (copy_wires, restore_wires), calls global_route -start_incremental before the repair, which then takes every
# net's guides from the database, legalizes, and calls eco_route with the nets that eco_changes returns.
# Only those nets lose their wires. The global router routes again the nets that the repair and legalization
# changed and writes their guides, and the other nets keep theirs. The detailed router reads every wire and
# guide, keeps the wires it finds and routes the nets without one. It still rips up a kept net that takes part
# in a violation, so a few nets beside the changes can move (run eco-route-gcd: 6 for 20 changed nets).
# Neither a net's do-not-touch flag nor a FIXED wire keeps a net from it. A frozen net copied into special
# wires does not move, but the router then finds end-of-line violations against the copies: 3,708 after the
# first pass on stq with the nets near the changes left free (run eco-route-stq), so nets are not frozen.

# The incremental detailed route is off. On release 1.2's closure ECO (423 cells added, 160 resized) it ended
# its rounds at 275 violations, which the router's passes after the third no longer worked on (each took no
# time), and removing the wires of all 156 nets that they named brought back the same 275 (runs flow-2 and
# rel12-record-1). Each such try cost 25 minutes before the full reroute, so the ECOs route every net again.
# A third try also removed the wires of every net of an unchanged cell within 1 um of a changed one (14,788 nets
# beside the 736 changed): the router then stood at 1,549 violations from its fifth pass on, and the same 1,549
# came back after the 997 nets that they named were routed again (run inc-neighbour-1).
# A session that sets ::eco_incremental_route to 1 after sourcing this file tries the incremental route first.
set ::eco_incremental_route 0

# Extraction orders every wire again: it keeps the segments but drops the router's patches, and changed the
# wires of 43,032 of stq's 66,076 signal nets and 290 of gcd's 441 (run eco-route-stq). A wire that the router
# keeps must be the router's own, so the wires are copied before extraction and put back after it:
#   set copies [copy_wires]; extract_parasitics ...; write_spef ...; restore_wires $copies
proc copy_wires {} {
    set block [ord::get_db_block]
    set copies {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        lappend copies $net $copy
    }
    return $copies
}

proc restore_wires {copies} {
    foreach {net copy} $copies {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $copy attach $net
    }
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Nets named in the router's lines, by net or by pin (instance/pin)
proc nets_named_in {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $text] {
        set word [string trimright $word .]
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(?:PIN/)?(.+)/([^/]+)$} $word -> inst pin]} {
            set term [$block findITerm $inst/$pin]
            if {$term ne "NULL"} {
                set net [$term getNet]
            }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

# The changed nets lose their wires, and the global route of the nets that changed is redone. Returns the
# number of wires removed.
proc eco_global_route {nets congestion_report} {
    set removed [destroy_wires $nets]
    puts "eco_route: wires removed from $removed of [llength $nets] changed nets"
    global_route -end_incremental -congestion_report_file $congestion_report
    return $removed
}

# Nets that the violations of a detailed route's report name (its "srcs:" lines)
proc nets_in_violations {drc_report} {
    set stream [open $drc_report]
    set lines [lsearch -all -inline -regexp [split [read $stream] \n] {^\s*srcs:}]
    close $stream
    return [nets_named_in [string map {net: " "} [join $lines \n]]]
}

proc violation_count {drc_report} {
    if {![file exists $drc_report]} {
        error "eco_route: no report $drc_report"
    }
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    return $violations
}

# Detailed route of the nets without wires, in four rounds at most. The router rips up a kept wire only where
# its own search reaches it, and on release 1.2's first closure ECO it stopped twice on a pin without access
# point (DRT-1231) of a kept net, and then stood at 275 violations for 64 iterations, most of them shorts
# between kept nets and the nets of new hold buffers (run rel12-record-1). So a round that stops on DRT-1231,
# or ends with violations, removes the wires of every net that the router's lines or the violations name,
# kept or new, and the next round routes them from their guides. Each round but the last stops after 12
# iterations. The nets rerouted so are listed in NAME_rerouted.txt beside the report NAME.rpt, for
# scripts/eco_wires.tcl. Returns {nets rerouted after a round, violations left, rounds}.
proc eco_detailed_route {nets drc_report} {
    set rounds 4
    set retried {}
    file delete -force [file rootname $drc_report]_rerouted.txt
    for {set round 1} {$round <= $rounds} {incr round} {
        set iterations [expr {$round < $rounds ? 12 : 64}]
        file delete -force $drc_report
        set log ""
        set failed [catch {tee -variable log [list detailed_route -output_drc $drc_report \
            -droute_end_iter $iterations -verbose 1]} message]
        if {$failed} {
            if {![string match *DRT-1231* "$message $log"]} {
                error $message
            }
            set named [nets_named_in "$message\n[join [lsearch -all -inline [split $log \n] *DRT-1231*] \n]"]
            set cause "DRT-1231"
        } else {
            set violations [violation_count $drc_report]
            if {$violations == 0} {
                return [list [llength [lsort -unique $retried]] 0 $round]
            }
            set named [nets_in_violations $drc_report]
            set cause "$violations violations"
        }
        if {$round == $rounds} {
            break
        }
        set removed [destroy_wires $named]
        puts "eco_route: round $round ended with $cause; wires removed from $removed of [llength $named] nets\
            named there, routed again"
        if {$removed == 0} {
            break
        }
        lappend retried {*}$named
        set stream [open [file rootname $drc_report]_rerouted.txt w]
        puts $stream [join [lsort -unique $retried] \n]
        close $stream
    }
    if {$failed} {
        error "eco_route: round $round stopped on DRT-1231"
    }
    return [list [llength [lsort -unique $retried]] $violations $round]
}

# eco_route nets congestion_report drc_report: nets are the changed nets that eco_changes returns. Returns
# {wires removed, nets rerouted after a round, violations left, rounds}.
proc eco_route {nets congestion_report drc_report} {
    set removed [eco_global_route $nets $congestion_report]
    return [list $removed {*}[eco_detailed_route $nets $drc_report]]
}
