# Insertion delay and skew of each clock at register and macro clock pins, at one corner (run by openroad)
source flow/settings.tcl
foreach name {CHECK_DB CHECK_CORNER SKEW_LIMIT_PS INSERTION_LIMIT_PS} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
    error "CHECK_CORNER is $corner, not SS or FF"
}
foreach name {SKEW_LIMIT_PS INSERTION_LIMIT_PS} {
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
        error "$name is not a positive number of ps: $::env($name)"
    }
}
if {![file readable $::env(CHECK_DB)]} {
    error "missing database $::env(CHECK_DB)"
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)]} {
    puts "applying the case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Clocks
# The functional constraints give the clocks, the clock ports' drivers, the derates and case analysis, as at
# sign-off. An arrival is taken midway between its early and late values, as sign-off takes the mean.
foreach sdc $flow_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is extracted with the kit's rules. A placed one gets estimates, with clock wires on M5 as
# the clock tree stage assumes.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The extraction reaches the timer only through a SPEF read back.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    if {![info exists ::env(CHECK_SPEF)]} {
        error "CHECK_SPEF is not set"
    }
    write_spef $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/layer_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
puts "parasitics: [expr {$routed ? {extracted} : {estimated from placement}}]"

# Clock pin arrivals
# Registers come from the timer. A macro's read and write clocks are taken from its pins, since the timer counts
# only the one with a setup check as a register clock. Clock gates are not sinks.
proc arrival {clock pin} {
    set value [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    if {![string is double -strict $value]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    return $value
}

set macro_pins {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [$master getName]" *]] {
            if {[get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}

# Judging
# Registers are held to the skew and insertion limits. The register files' clocks are judged against the
# registers' mean: each write clock within a tenth of it, each read clock early by at most a quarter of it.
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $high $mean]
}

set failures 0
foreach clock {clk aclk} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers [arrival $clock $pin]
        }
    }
    if {[llength $registers] == 0} {
        error "no register is clocked by $clock"
    }
    lassign [spread $registers] low high mean
    set skew [expr {$high - $low}]
    set ok [expr {$skew <= $::env(SKEW_LIMIT_PS) && $high <= $::env(INSERTION_LIMIT_PS)}]
    incr failures [expr {!$ok}]
    puts [format "%-4s %s registers %5d pins: min %6.1f max %6.1f mean %6.1f skew %6.1f ps %s" $clock $corner \
        [llength $registers] $low $high $mean $skew [expr {$ok ? "PASS" : "FAIL"}]]

    foreach {pin_name earliest latest} [list wclk [expr {0.9 * $mean}] [expr {1.1 * $mean}] \
            rclk [expr {0.75 * $mean}] $mean] {
        set values {}
        foreach pin $macro_pins {
            if {[get_property $pin lib_pin_name] eq $pin_name \
                    && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend values [arrival $clock $pin]
            }
        }
        if {![llength $values]} {
            continue
        }
        lassign [spread $values] low high macro_mean
        set ok [expr {$low >= $earliest && $high <= $latest}]
        incr failures [expr {!$ok}]
        puts [format "%-4s %s %-9s %5d pins: min %6.1f max %6.1f mean %6.1f, window %6.1f to %6.1f ps %s" $clock \
            $corner $pin_name [llength $values] $low $high $macro_mean $earliest $latest [expr {$ok ? "PASS" : "FAIL"}]]
    }
}

puts "limits: register skew $::env(SKEW_LIMIT_PS) ps, insertion $::env(INSERTION_LIMIT_PS) ps"
if {$failures} {
    puts "CLOCK FAIL: $failures groups over their limits at $corner"
    exit 1
}
puts "CLOCK PASS at $corner"
