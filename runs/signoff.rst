First whole sign-off
====================

Run ``signoff-1`` is the first whole ``signoff run signoff/stq.toml --record``
on the routed database and GDS of ``route-1`` (``build/flow/9_final.odb`` and
``9_final.gds``), in both modes (``func`` and ``shift``) at SS, TT and FF. It
took 32 minutes on 8 jobs. ``--record`` wrote ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL, but every failed check failed only on its row
in ``signoff/pending``, which still listed the checks that had never run
("nothing fails under the pending row: remove the row"). Those rows are gone
now, and four checks stay open with their figures. Figures through the
register files rest on their typical-only view and are estimates.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figures and notes
   * - lock, design, size, goals
     - pass
     - 58,103 synthesized cells against 102,000 allowed
   * - bench, coverage, mutants
     - pass
     - 12 runs; 99.6% of lines, 99.5% of branches; mutants 93% and 90%
   * - gatesim
     - pass
     - the bench on the synthesized and the final netlist, three random
       starts and all ones
   * - equiv, rtl
     - pass
     - final netlist against the synthesized one and against the RTL, with
       ``scan_en`` at 0
   * - structure, crossings
     - pass
     - 245 crossings in the listed schemes; shift mode is not searched
   * - placement, macros, grid
     - pass
     - 67,017 placed cells, 9,537 um² of cell area, 48.5% utilization
   * - routing, antenna
     - pass
     - no router marker; 604,849 um of wire and 814,025 vias; the kit has no
       antenna rules
   * - drc, lvs
     - pass
     - no judged marker (26,470 markers in 16 rules that stock blocks break
       too, on 51 of 252 windows); LVS traces metal to cell pins, since ASAP7
       has no LVS deck
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
     - 15 exceptions, 322 endpoints under them
   * - power
     - pass
     - 117.0 mW on the workload at TT, of which 94.8 mW in the register files
       *(estimate)*
   * - slack
     - open
     - setup at SS -65.0 ps (351 endpoints, -4.90 ns in all); hold at FF
       -10.8 ps (233 endpoints, -0.45 ns), at SS -1.4 ps; shift mode meets
       setup by +538 ps
   * - electrical
     - open
     - slew up to 2.85 ns on 66 pins at SS
   * - clocks
     - open
     - clock pin slew up to 113.6 ps at TT (at most 60) on 72 pins; mean
       arrival 333 ps at SS, skew 61 ps, port registers within 29.6 ps of the
       mean
   * - ir
     - open
     - 14.9% on VDD, 19.7% (138 mV) on VSS, at most 3%

What the misses come from
-------------------------

**Setup.** The worst paths start at ``g_store[0].u_port.store_seq[6]`` and
end in bank 2's age matrix. The sequence number reaches its loads through a
chain of seven ``BUFx2``, each driving ten loads:

.. code-block:: text

     2   20.8451    0.1514    0.1211    0.4793 ^ g_store[0].u_port.store_seq[6]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     7    8.8824    0.0555    0.0685    0.5478 ^ _056527_/Y (BUFx2_ASAP7_75t_SL)
    10   26.9717    0.1535    0.0732    0.6210 ^ _056528_/Y (BUFx2_ASAP7_75t_SL)
    ...
    10   28.3499    0.1583    0.0959    1.1084 ^ _089826_/Y (BUFx2_ASAP7_75t_SL)
                                       -0.0650   slack (VIOLATED)

The chain costs about 630 ps. A balanced fanout tree, or sizing in an ECO on
the routed database, is the next step. Global route had read a worst setup
slack of +23.4 ps, so extraction moved the worst path by about 90 ps.

**Hold.** The 233 FF misses are the rest that the capped hold repair left:
scan shift paths and input port registers (see the clock tree record).

**Slew.** One ``TIELO`` cell drives the 196 inputs that the netlist holds at
0, bit 7 of ``disp_credits`` and bit 0 of ``s_axi_bresp`` among them, across
the die. The flow has no tie fanout repair yet.

**Clock slew.** 72 clock pins at TT see more than 60 ps. The worst is in
bank 2's entry 1 branch. The tree stage ran with wire estimates, and those
estimates put the mean arrival at 366 ps where extraction gives 333 ps.

**IR drop.** The drop is spread over the whole block (a mean of 42 mV on VDD,
6%) and worst at the bank 3 drain register files beside the notch. The
register files draw 94.8 of the 117 mW, because the kit's fakeregfile Liberty
carries internal power besides the 1.2 mW for each macro that the
specification counts, so the drop is overstated by some amount we have not
measured. The feed points are an assumed bump grid (8 for VDD, 5 for VSS). The
grid itself has not yet been sized from a drop analysis, as the plan's power
grid section foresaw.

Review findings
---------------

* Finding 9 (no layer joined M6 to M8): ``grid`` passes in both nets, so the
  M7 straps join the M6 straps to the M8 and M9 mesh. ``ir`` fails on the
  size of the drop, not on connection.
* Finding 8 (macro channels): global route had no overflow on any layer (see
  the routing record).

Own checks on the routed database
---------------------------------

``make checks`` on ``9_final.odb``, with extracted parasitics for the clock
check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 16 chains (639 to 641 flops, 85 on ``aclk``)
     - pass
   * - four-state reset, RTL and netlist, 17 control outputs
     - pass
   * - SLVT share
     - pass, 16.3% (10,943 of 67,017 cells)
   * - clock registers at SS and FF
     - pass: skew 45.9 ps and 29.5 ps, mean 202.2 ps and 124.2 ps
   * - ``wclk`` window (within 10% of the register mean)
     - fail at SS (176.0 to 223.5 ps against 182.0 to 222.4) and at FF
   * - ``rclk`` window (75% to 100% of the mean)
     - fail at SS by 1.0 ps (150.6 ps against 151.6), pass at FF

The clock script's extraction gives a mean of 202 ps at SS without OCV where
sign-off gives 333 ps. We have not found out why the two differ.

Second whole run
----------------

Run ``signoff-2`` repeated the whole run with the new pending list and without
``--record``. It took 34 minutes on 8 jobs, alongside a CI trial, and ended:

.. code-block:: text

   SIGNOFF OPEN stq (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check found all 19 main figures within 2% of
``runs/signoff.csv``.

Not run
-------

* ``make signoff`` was not run as one command from a clean checkout. ``make
  views`` ran on this database afterwards (6.8 minutes for the abstract, the
  SPEF and a timing model at SS, TT and FF), and its views were not checked
  against anything.
* The ECO for the late kit release has not started.
