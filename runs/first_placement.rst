First placement of the full design
==================================

We took the whole RTL through ``make ci-flow``: synthesis in
OpenROAD-flow-scripts at the slow corner, then the project's own floorplan,
power grid, scan and placement stages, the constraint and floorplan checks,
and ``signoff run signoff/stq.toml --early``. Timing below is at SS, 0.63 V
and 100 C, with ideal clocks, placement parasitics, 35 ps of uncertainty, 5%
OCV and 10% on the register files, scan flops and clock gates in. The
register files have a typical view only, so every figure on a path through
them is an estimate.

First synthesis and the number of entries
-----------------------------------------

The first synthesis, at 24 entries per bank, came to 79,616 standard cells,
far above the planned 51,000. One entry per bank costs about 2,700 cells, so
16 entries, the smallest value the specification accepts, comes nearest.
``ENTRIES`` is 16 in everything that follows.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - 24 entries (first)
     - 16 entries
   * - Standard cells
     - 79,616
     - 58,286
   * - Without buffers
     - 72,425
     - 53,173
   * - Flops
     - 13,197
     - 9,689
   * - Clock gates
     - 159
     - 123
   * - Cell area
     - 10,719 um2
     - 7,764 um2
   * - LVT, RVT, SLVT
     - 17.6%, 68.0%, 14.4%
     - 18.7%, 63.0%, 18.3%
   * - Time (ABC on one thread)
     - 411 s
     - 291 s

Synthesis maps the flops and clock buffers to LVT and lets ABC pick among
LVT, RVT and SLVT. After placement and setup repair the mix is 22.2% LVT,
60.3% RVT and 17.5% SLVT, well under the specification's 35% of SLVT.

Floorplan
---------

The floorplan stage sizes the box from the synthesized area, with every flop
counted at the size of its scan twin. The die is 138.672 by 172.800 um
(aspect 1.246). The notch is 46.224 by 69.120 um from (92.448, 103.680), a
hard placement blockage with an obstruction on all 20 routing and cut
layers. The L has a core area of 20,099 um2, so 8,470 um2 of cells and 1,634 um2
of register files start at 50.3%. After placement the L is 52.4% full.

Banks 0 to 2 are stripes of 33.84 um from the south edge. Bank 3 runs from
102.60 to 153.77 um, west of the notch, and the control logic takes the
strip above it. The forwarding copies stand mirrored at x = 11.880 and
25.542 um with their pins east, the drain copies as drawn at 117.828 and
131.490 um (71.604 and 85.266 in bank 3) with their pins west. Between the
two macros of a copy lie 5.42 um of rows inside the 1.08 um halos.

Scan enable
-----------

After stitching, ``scan_en`` drives 9,681 scan flops and 123 clock gates.
``repair_design`` buffered that net as a chain, and the scan enable reached
the far end of the die more than a period late::

    u_drain.dr_mask[4]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1078.03 2345.56 -1267.53 (VIOLATED)

The placement stage now builds the tree itself by location: 512 leaf
buffers (BUFx6f, 20 loads each), then 64 and 8 BUFx12f. The worst scan
enable path is now six buffers deep::

     52.30  969.15 v scan_enable_0_192/Y (BUFx6f_ASAP7_75t_R)
             94.68   slack (MET)

.. list-table::
   :header-rows: 1

   * - After design repair
     - Resizer's chain
     - Tree by location
   * - Worst slack
     - -1,268 ps
     - -244 ps
   * - Total negative slack
     - -5,606 ns
     - -416 ns

Neither run had setup repair yet. What remained with the tree was
functional paths, which setup repair then closed.

Global placement
----------------

The timing-driven mode of the placer gave the best result but spent about
ten minutes rebuffering inside its first timing iteration. We place for wire
length and repair setup afterwards. A whole ``make ci-flow`` from synthesis
then took 929 s.
Setup is repaired to 60 ps of slack, about 5% of the period, as margin for
the clock tree and the late kit's ECO. The resizer may size the scan flops
(SDFH), which took the worst path from -5.7 to -1.1 ps before the margin was
set.

.. list-table::
   :header-rows: 1

   * - Placement (16 entries)
     - Time
     - WNS
     - TNS
     - HPWL after legalizing
   * - Timing-driven, design repair
     - 846 s (4 threads)
     - +99.1 ps
     - 0
     - 391,600 um
   * - Wire length, design and setup repair
     - 141 s
     - -5.7 ps
     - -71.9 ps
     - 475,833 um
   * - Same, 60 ps margin, scan flops sized (kept)
     - 161 s
     - +57.4 ps
     - 0
     - 475,779 um

The timing-driven placement also had 18% less wire, which global routing
will want. If routing crowds, the timing-driven mode is the first thing to
try back, at the cost of CI time.

Timing after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Stage (endpoints)
     - Worst slack
   * - Write stage: register file write data (``u_*.u_macro/wdata_in``)
     - +57.4 ps
   * - Allocation: age matrix (``age/D``)
     - +59.5 ps
   * - Write stage: entry tag, mask and sequence (``g_entry.entry_*/D``)
     - +69.1 ps
   * - Allocation: entry valid (``valid/D``)
     - +106.1 ps
   * - Register file write enable
     - +130.6 ps
   * - Allocation: entry clock gate enable (``g_entry.u_gate``)
     - +140.2 ps
   * - Drain read of tag and mask (``u_drain.read_tag``)
     - +140.1 ps
   * - Load result (``g_load.u_port``)
     - +180.9 ps
   * - Search register copies
     - +205.3 ps
   * - Commit match
     - +206.3 ps
   * - Compare (``match_q``)
     - +246.0 ps
   * - Register file write address
     - +358.0 ps
   * - Select
     - +645.0 ps
   * - Read (forwarding copy read address)
     - +699.8 ps

The two tightest paths start at the store request registers and are set in
the RTL, not by the placement.

The worst path of run ``place-e16``, from its report (middle cut)::

    Path Group: clk
    Path Type: max
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                     0.0    0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock network delay (ideal)
                     0.0    0.0    0.0 ^ g_store[1].u_port.store_seq[3]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
         2    4.2   57.1  107.3  107.3 v g_store[1].u_port.store_seq[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
                    57.1    0.2  107.5 v load_slew2932/A (BUFx12f_ASAP7_75t_R)
    ...
                    32.4    0.3  515.9 v _057099_/B (NOR3x2_ASAP7_75t_SL)
         4   12.9  107.4   35.8  551.7 ^ _057099_/Y (NOR3x2_ASAP7_75t_SL)
                   107.4    0.5  552.1 ^ load_slew2738/A (BUFx6f_ASAP7_75t_L)
         5   12.2   34.2   39.5  591.7 ^ load_slew2738/Y (BUFx6f_ASAP7_75t_L)
                    47.4   11.5  603.2 ^ _063802_/A (BUFx2_ASAP7_75t_L)
        10   24.1  160.5   73.6  676.8 ^ _063802_/Y (BUFx2_ASAP7_75t_L)
    ...
                    27.7    2.2  957.1 v wire1413/A (BUFx4f_ASAP7_75t_L)
         1    8.7   26.2   33.0  990.2 v wire1413/Y (BUFx4f_ASAP7_75t_L)
                    32.3    6.8  997.0 v wire1412/A (BUFx3_ASAP7_75t_L)
         1    6.0   24.0   35.4 1032.3 v wire1412/Y (BUFx3_ASAP7_75t_L)
                    18.2    1.3 1033.6 v g_bank[2].u_bank.u_drain_high.u_macro/wdata_in[30] (fakeregfile_32x46)
                                1033.6   data arrival time
    
                     0.0 1176.0 1176.0   clock clk (rise edge)
                            0.0 1176.0   clock network delay (ideal)
                          -35.0 1141.0   clock uncertainty
                            0.0 1141.0   clock reconvergence pessimism
                                1141.0 ^ g_bank[2].u_bank.u_drain_high.u_macro/wclk (fakeregfile_32x46)
                          -50.0 1091.0   library setup time
                                1091.0   data required time
    -------------------------------------------------------------------------
                                1091.0   data required time
                                -1033.6   data arrival time
    -------------------------------------------------------------------------
                                  57.4   slack (MET)

Write data select. From ``g_store[1].u_port.store_seq`` the path runs
through the port-against-port sequence comparison of ``stq_store_route``
(``port1_older``, then ``loser``, ``go`` and ``write_port[b]``), which ends
550 ps after the clock edge. ``write_port[b]`` then selects ``store_data``,
``store_parity``, tag, mask and sequence for every field of bank b, about
135 select inputs a bank, and that fanout and the multiplexer take another
320 ps. The last 160 ps are wire to the drain copy at the east end of
bank 2. The flush comparison
(``dropped``) sits in the same cone, because ``go`` includes it. A select
taken from the bank match and the sequence comparison alone, with the flush
acting only on ``write_go``, would take the flush out of this path. A bank
write register (the plan's fallback) would take all of it.

Age matrix. ``g_store[0].u_port.store_seq[6]`` feeds the sequence
comparators of all 64 entries and both route comparisons. Synthesis built
that fanout as a chain of seven BUFx2 and BUFx3 with ten loads each, about
510 ps before the comparator. ``older_than_new``, chosen by ``write_port``, then
sets the row and column of the new entry. A copy of the store request
register next to each bank, as the search register is copied per entry
group, would remove most of the chain.

Checks
------

``flow/scripts/check_constraints.tcl`` found every constraint matched, no
unconstrained endpoint, the 16 register files legal and every supply pin on
VDD or VSS. ``scripts/check_floorplan.tcl`` passed all its items, among
them the 16 chains (639 or 640 flops on each ``clk`` chain, 85 on the
``aclk`` chain), the three synchronizers followed by their second stages,
and the eight reset synchronizer flops as the only ones outside scan. Each
bad input in ``tests/cases`` failed its check. The early sign-off passed
lock, placement (taps), sdc, constrained and exceptions in both modes, with
the note that ``rst_n`` and ``aresetn`` are timed by their
``set_max_delay`` alone.

The times below come from runs on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 291 to 303 s
   * - Floorplan, power grid, scan swap
     - 7 to 8 s
   * - Placement (8 threads)
     - 161 to 236 s
   * - Constraint check
     - 102 s
   * - Early sign-off
     - about 130 s
   * - Floorplan check
     - 22 s
   * - Bad inputs
     - about 110 s

After the output queue was shared
---------------------------------

The load ports, the store ports and the drain now share one output-queue
module, with the same behaviour at the ports. The CI run in a clean clone
(run ``place-e16q``, 17.7 minutes for all of ``make ci``) gave 58,103
standard cells (53,119 without buffers, 14.6% SLVT), 50.2% of the L at the
start and 52.3% after placement, and a placed WNS of +58.5 ps with TNS 0.

Not checked
-----------

Hold is not judged before the clock tree. The macro inputs will need their
50 ps of hold there. No global route was run, so congestion at the macro
channels and along the west trunk is unknown. The shift mode's timing was
read by the early sign-off only. IR drop, DRC and the power grid's via
pitches wait for the routed design.
