Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100 C with
5% OCV (10% on the register files), 35 ps of clk uncertainty and ideal clocks
before the clock tree. Area is the standard-cell area (scan flops included
from placement on). Figures through the register files rest on their
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``model``
     - model check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``model_check.rst``
   * - ``synth-e24``
     - synthesis, 24 entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,719
     - ``first_placement.rst``
   * - ``synth-e16``
     - synthesis, 16 entries
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,764
     - ``first_placement.rst``
   * - ``place-e16-td``
     - placement, timing-driven
     - +99.1
     - 0
     - not judged
     - not routed
     - not routed
     - not recorded
     - ``first_placement.rst``
   * - ``place-e16-wl``
     - placement, wire length, setup repair
     - -5.7
     - -71.9
     - not judged
     - not routed
     - not routed
     - not recorded
     - ``first_placement.rst``
   * - ``place-e16``
     - placement, 60 ps repair margin (kept)
     - +57.4
     - 0
     - not judged
     - not routed
     - not routed
     - 52.4% of the L
     - ``first_placement.rst``
   * - ``synth-e16q``
     - synthesis, 16 entries, shared output queue
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,753
     - ``first_placement.rst``
   * - ``place-e16q``
     - placement, as ``place-e16`` (CI, clean clone)
     - +58.5
     - 0
     - not judged
     - not routed
     - not routed
     - 52.3% of the L
     - ``first_placement.rst``
   * - ``cts-1``
     - clock tree, setup repair, global route (hold repair stopped)
     - -204.9 at global route, +0.2 after setup repair
     - -29,017 at global route
     - -105.3 (SS), -59.8 (FF)
     - 0 on every layer
     - not routed
     - not recorded
     - ``first_clock_tree.rst``
