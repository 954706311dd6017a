# stq floorplan on the L outline
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

read_db $build/1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Area to place
# Flops are counted at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# The box is a multiple of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks).
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
set width $die_width
set height $die_height
if {[snap $width 0.432] != $width || [snap $height 2.16] != $height} {
    error "outline $width x $height is off the site and row grid"
}
set notch_x [snap [expr {$width * (1.0 - $notch_width_fraction)}] 0.432]
set notch_y [snap [expr {$height * (1.0 - $notch_height_fraction)}] 2.16]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$width - $core_margin}]
set y1 [expr {$height - $core_margin}]
set inner_x [expr {$notch_x - $core_margin}]
set inner_y [expr {$notch_y - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $height 0 $height] \
    -core_area [list $x0 $y0 $x1 $y0 $x1 $inner_y $inner_x $inner_y $inner_x $y1 $x0 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_l_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $inner_x) * ($y1 - $inner_y)}]

# Notch
# The northeast corner belongs to the data TLB: no cell, wire, strap or pin of ours may enter it.
create_blockage -region [list $notch_x $notch_y $width $height]
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

# Bank stripes of equal area
# Banks 0 to 2 share the full-width part from south to north. Bank 3 is as large, west of the notch, and the
# control logic takes the strip above it.
set stripe [expr {($inner_y - $y0) / 3.0}]
set top_stripe [expr {$stripe * ($x1 - $x0) / ($inner_x - $x0)}]
for {set bank 0} {$bank < 3} {incr bank} {
    set bank_y($bank) [expr {$y0 + $bank * $stripe}]
    set bank_height($bank) $stripe
    set bank_east($bank) $x1
}
set bank_y(3) $inner_y
set bank_height(3) $top_stripe
set bank_east(3) $inner_x

# Register files
# Each copy stands upright with its pin edge toward the bank logic: the forwarding copy at the west end mirrored
# (pins east), the drain copy at the east end as drawn (pins west). The two macros of a copy stand side by side
# with a channel of rows between them, so the pins of one never face the other's obstruction.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_step [expr {ceil(($macro_width + 2 * $macro_halo + $macro_channel) / 0.054) * 0.054}]
set placed_macros 0
foreach inst $macros {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[[$inst getMaster] getName] ne $macro_master || ![regexp $macro_name_pattern $plain -> bank copy half]} {
        error "register file $name does not match the pattern of bank, copy and half"
    }
    set y [snap [expr {$bank_y($bank) + ($bank_height($bank) - $macro_height) / 2}] 2.16]
    set slot [expr {$half eq "low" ? 0 : 1}]
    if {$copy eq "fwd"} {
        set x [expr {[snap [expr {$x0 + $west_band}] 0.054] + $slot * $macro_step}]
        set orientation MY
    } else {
        set x [expr {floor(($bank_east($bank) - $macro_width) / 0.054) * 0.054 - (1 - $slot) * $macro_step}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr placed_macros
}
if {$placed_macros != 16} {
    error "placed $placed_macros register files, expected 16"
}

# Rows and taps
# Rows within the halo of a macro are cut. Taps then go at both ends of every row piece, short ones beside the
# macros included, and every 25 um along the rest.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Loads take the west edge on M4, from ld0 in the south to ld2 in the north. Stores and the drain take the south
# edge on M5, and everything else the north edge west of the notch.
proc spread_pins {names side edge from to layer} {
    set step [expr {($to - $from) / double([llength $names])}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        if {$side eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list $edge $along] -pin_size {0.144 0.024}
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $edge] -pin_size {0.024 0.144}
        }
        incr index
    }
}

set ports [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]]
set west_span [expr {($y1 - $y0) / 3.0}]
for {set port 0} {$port < 3} {incr port} {
    set names [lsearch -all -inline -regexp $ports "^ld${port}_"]
    spread_pins $names west 0.072 [expr {$y0 + $port * $west_span}] [expr {$y0 + ($port + 1) * $west_span}] $west_pin_layer
}

set south_span [expr {($x1 - $x0) / 3.0}]
set south_groups [list ^st0_ ^st1_ ^dr_]
for {set group 0} {$group < 3} {incr group} {
    set names [lsearch -all -inline -regexp $ports [lindex $south_groups $group]]
    spread_pins $names south 0.072 [expr {$x0 + $group * $south_span}] [expr {$x0 + ($group + 1) * $south_span}] $edge_pin_layer
}

set north_names {}
foreach pattern {^scan_ ^rob_ ^disp_ {^(clk|rst_n)$} {^(aclk|aresetn)$} ^s_axi_} {
    lappend north_names {*}[lsearch -all -inline -regexp $ports $pattern]
}
spread_pins $north_names north [expr {$height - 0.072}] $x0 $inner_x $edge_pin_layer

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place on any edge"
    }
}

# Report
set report [open $::env(FLOW_REPORTS)/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, notch from x %.3f y %.3f" $width $height $notch_x $notch_y]
puts $report [format "core L area %.1f um2, cells %.1f um2 (scan flops), macros %.1f um2" $core_l_area $cell_area $macro_area]
puts $report [format "utilization of the L %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
for {set bank 0} {$bank < 4} {incr bank} {
    puts $report [format "bank %d stripe y %.3f to %.3f, east end %.3f" $bank $bank_y($bank) \
        [expr {$bank_y($bank) + $bank_height($bank)}] $bank_east($bank)]
}
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "macro %s at %.3f %.3f %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $report

write_db $build/2_floorplan.odb
