# SLVT share of the standard-cell instances of a database, against a limit in percent (run by openroad)
foreach name {CHECK_DB SLVT_LIMIT_PCT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set limit $::env(SLVT_LIMIT_PCT)
if {![string is double -strict $limit] || $limit <= 0 || $limit > 100} {
    error "SLVT_LIMIT_PCT is not a percentage: $limit"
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

# Count by flavour
# Macros and cells without a signal pin (taps, fillers, decaps) are left out.
set flavours {L 0 R 0 SL 0}
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        error "cell [$master getName] of [$inst getName] has no ASAP7 threshold flavour"
    }
    dict incr flavours $flavour
    incr total
}
if {$total == 0} {
    error "no standard cells in $::env(CHECK_DB)"
}

dict for {flavour count} $flavours {
    puts [format "%-4s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s: %d of %d standard cells, %.1f%% (limit %s%%)" $verdict [dict get $flavours SL] $total \
    $share $limit]
if {$verdict eq "FAIL"} {
    exit 1
}
