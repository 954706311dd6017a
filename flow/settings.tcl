# stq physical flow settings, by stage (lengths in um)

# Floorplan
# The outline was fixed at RTL freeze as the box that the frozen netlist filled to 50%, with the box 1.25 times
# as tall as wide. A later netlist moves the utilization, not the outline.
set die_width 138.672
set die_height 172.800
set notch_width_fraction [expr {1.0 / 3}]
set notch_height_fraction 0.4
set core_margin 1.08
# Rows kept between the west edge and the forwarding copies, for the load ports' registers and result queues
set west_band 10.8
set macro_halo 1.08
set macro_channel 5.4
# Taps 25 um apart keep every cell well inside the kit's 30 um.
set tap_distance 25

# Register file instances, by bank, copy (forwarding or drain) and half (low or high word)
set macro_master fakeregfile_32x46
set macro_name_pattern {g_bank\[(\d)\]\.u_bank\.u_(fwd|drain)_(low|high)\.u_macro}

# Pins
set west_pin_layer M4
set edge_pin_layer M5

# Power grid, by the layers of its rails and straps
set supply_layers {M1 M2 M5 M6 M7 M8 M9}
set supply_pin_layer M9

# Timing
# The Vt flavours are those that synthesis maps to.
set vt_flavours {LVT RVT SLVT}
set flow_sdc_files {flow/sdc/stq_func.sdc flow/sdc/stq_scan.sdc}
# Synthesis keeps off the scan flops, but after the swap the resizer may size them like any other cell.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
proc corner_libraries {corner} {
    set libraries {}
    foreach vt $::vt_flavours {
        foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$file
        }
    }
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
    return $libraries
}

# Design rules with the test inputs free
# Both modes hold scan_en and scan_mode constant, and the timer then gives their nets no slew, so repair_design
# passed over the scan enable tree, while sign-off judges its slew in every mode (0.96 ns at SS, run flow-3).
proc repair_design_rules {args} {
    set ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $ports
    repair_design {*}$args
    set_case_analysis 0 $ports
}

# Scan
# Flattened names of the reset synchronizers' flops (those that reset asynchronously stay out of scan) and of
# the first stages of the two-flop synchronizers
set reset_sync_pattern {(^|\.)u_\w*reset\w*\.stage[12]\$}
set sync_first_stage_pattern {(^|\.)u_\w*_sync\.stage1\$}

# Placement
set place_density 0.60

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_min_routing_layer M4

# Fill
# The filler must match the implant of its neighbours, so every flavour that synthesis maps to has its decaps
# and fillers here. Decaps come first, so that the gaps near busy logic hold supply capacitance.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set fill_masters {DECAP* FILLER* TAPCELL*}
