# Holds a placed stq to its constraints, macros and supplies (run by openroad)
source flow/settings.tcl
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

set database $::env(CHECK_DB)
if {![file readable $database]} {
    error "missing database $database"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [corner_libraries SS] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Constraints
# Every object that a constraint names must exist.
set sdc_files $flow_sdc_files
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    lappend sdc_files $::env(CHECK_EXTRA_SDC)
}
utl::teeStringBegin
foreach sdc $sdc_files {
    read_sdc $sdc
}
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*(?:not found|no valid objects)[^\n]*} $messages]
result [expr {[llength $unmatched] == 0}] "constraints match" "[llength $unmatched] constraints that match nothing [lrange $unmatched 0 2]"

# Endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set complaints [regexp -all -inline {Warning: There (?:is|are) \d+ [^\n]*} $messages]
result [expr {[llength $complaints] == 0}] "constrained" "check_setup [expr {[llength $complaints] ? $complaints : {is clean}}]"

# Macros
proc corners {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set die [corners [$block getDieArea]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {$x0 < [lindex $die 0] || $y0 < [lindex $die 1] || $x1 > [lindex $die 2] || $y1 > [lindex $die 3]} {
        lappend problems "outside the die"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {$x0 % 54 || $y0 % 270} {
        lappend problems "off the row grid"
    }
    foreach other $macros {
        lassign [corners [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other ne $inst && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend problems "overlaps [$other getName]"
        }
    }
    result [expr {[llength $problems] == 0}] "macro [$inst getName]" [expr {[llength $problems] ? [join $problems ", "] : "legal"}]
}
result [expr {[llength $macros] == 16}] "macro count" "[llength $macros] register files"

# Supplies
set floating {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend floating "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
result [expr {[llength $floating] == 0}] "supply pins" "[llength $floating] supply pins off VDD and VSS [lrange $floating 0 4]"
foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net} error]
    set messages [utl::teeStringEnd]
    result [expr {!$status && [string match "*All shapes on net $net are connected*" $messages]}] "grid $net" \
        [expr {$status ? $error : "check_power_grid [string trim $messages]"}]
}

puts "check_constraints: $failures failed"
if {$failures} {
    exit 1
}
