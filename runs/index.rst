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
   * - ``place-e16r``
     - placement rebuilt from the current RTL, as ``place-e16q``
     - +58.5
     - 0
     - not judged
     - not routed
     - not routed
     - 52.3% of the L
     - ``clock_tree.rst``
   * - ``cts-2``
     - clock tree, LVT, register file pins on taps (stale placement)
     - -190.7 after the tree
     - -19,857 after the tree
     - -81.1 (SS) after the tree, repair stopped
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - ``cts-3``
     - clock tree, SLVT, buffered register file pins, setup repair
     - +38.4 after setup repair
     - 0
     - -70.6 (SS), -53.9 (FF) before hold repair
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - ``hold-1``
     - hold repair, scan ports buffered, capped at 3%
     - +34.5
     - 0
     - -11.8 (SS), -26.0 (FF)
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - ``groute-1``
     - global route with incremental repair
     - +23.4
     - 0
     - +5.6 (SS), -6.2 (FF)
     - 0 on every layer
     - not routed
     - not recorded
     - ``routing.rst``
   * - ``route-1``
     - detailed route, fill and GDS
     - see ``signoff-1``
     - see ``signoff-1``
     - see ``signoff-1``
     - 0 (global route)
     - 0 router violations
     - 9,537 (48.5% utilization)
     - ``routing.rst``
   * - ``signoff-1``
     - whole ``signoff run``, both modes, SS, TT and FF, extracted
     - -65.0 (SS)
     - -4,904 (SS)
     - -10.8 (FF), -1.4 (SS)
     - 0
     - 0 judged markers
     - 9,537
     - ``signoff.rst``
   * - ``signoff-2``
     - whole ``signoff run`` with the new pending list: SIGNOFF OPEN
     - -65.0 (SS)
     - -4,904 (SS)
     - -10.8 (FF)
     - 0
     - 0 judged markers
     - 9,537
     - ``signoff.rst``
   * - ``synth-e16c``
     - synthesis, register file clock gates and per-bank copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,847
     - ``closure.rst``
   * - ``unit-cells``
     - synthesis with every module kept, cells by unit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the plan, Cells by unit
   * - ``place-e16td``
     - timing-driven placement, tie cells per load
     - +73.6
     - 0
     - not judged
     - not routed
     - not routed
     - not recorded
     - ``closure.rst``
   * - ``cts-4``
     - tree with split leaves, gated macro clocks, chains along the leaves
     - +40.7 (after repair)
     - 0
     - -74.5 (SS), before repair
     - not routed
     - not routed
     - not recorded
     - ``closure.rst``
   * - ``hold-2``
     - hold repair to the end (3,174 buffers)
     - +32.4
     - 0
     - +3.2 (FF), estimated
     - not routed
     - not routed
     - not recorded
     - ``closure.rst``
   * - ``groute-2``
     - global route with repair
     - +9.4
     - 0
     - +8.7 (FF)
     - 0
     - not routed
     - not recorded
     - ``closure.rst``
   * - ``route-2``
     - detailed route and fill
     - see ``signoff-4``
     - see ``signoff-4``
     - see ``signoff-4``
     - 0
     - 0 router violations
     - see ``signoff-4``
     - ``closure.rst``
   * - ``signoff-3``
     - whole ``signoff run`` on ``route-2`` without the closure ECO, stopped once its faults were found
     - -17.3 (SS)
     - -77.2 (SS)
     - -10.1 (FF)
     - 0
     - not reached
     - not recorded
     - ``closure.rst``
   * - ``signoff-4``
     - whole ``signoff run`` on ``route-2`` with the port-name fix, final stage by hand: FAIL on record only
     - -17.3 (SS)
     - -77.2 (SS)
     - -10.1 (FF)
     - 0
     - 0 judged markers
     - 9,457 (48.1% utilization)
     - ``closure.rst``
   * - ``latekit-cost``
     - ``slack`` on ``route-2`` with the late kit's extraction rules
     - -58.5 (SS)
     - not recorded
     - -15.1 (FF)
     - 0
     - n/a
     - 9,457
     - ``closure.rst``
   * - ``rc-fit``
     - layer RC fitted to ``route-2``'s extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``closure.rst``
   * - ``ir-grid``
     - drop analysis of ``signoff-4``'s database with other power grids
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``closure.rst``
   * - ``eco-1``
     - closure ECO on ``route-2``, stopped in detailed route
     - -17.3 before repair
     - -77.2 before repair
     - -10.1 (FF) before repair
     - n/a
     - stopped
     - n/a
     - ``closure.rst``
   * - ``signoff-4r``
     - ``--record`` on slack, electrical, power, routing, exceptions, constrained and clocks of ``signoff-4``'s database
     - -17.3 (SS)
     - -77.2 (SS)
     - -10.1 (FF)
     - 0
     - n/a
     - 9,457
     - ``closure.rst``, ``signoff.csv``
   * - ``eco-2``
     - closure ECO on ``route-2`` through detailed route, stopped in its placement check
     - -18.6 before repair, +45.1 after (repair's own timing)
     - -92.9 before repair
     - -10.2 (FF) before repair
     - n/a
     - 6 after routing
     - n/a
     - ``closure.rst``
   * - ``rebuild-1``
     - ``make signoff`` from a clean clone: synthesis to GDS with the closure ECO
     - -43.9 after the ECO (flow-only path from ``scan_en``)
     - -43.9
     - +6.5 (FF)
     - 0
     - 0
     - 9,414 (47.9% utilization)
     - ``closure.rst``
   * - ``signoff-5``
     - whole ``signoff run --record`` of ``rebuild-1``
     - +25.2 (SS)
     - 0
     - -0.6 (FF), 3 endpoints
     - 0
     - 0 judged markers
     - 9,414
     - ``closure.rst``, ``signoff.csv``
   * - ``late-eco-2``
     - late kit ECO on ``rebuild-1``, through its full reroute
     - -49.8 after (flow-only path from ``scan_en``; -11.5 on real paths)
     - -78.9
     - +6.2 (FF)
     - 0
     - 0
     - 9,419
     - ``closure.rst``
   * - ``signoff-eco-1``
     - whole ``signoff run signoff/stq_eco.toml --record`` of ``late-eco-2``
     - -11.5 (SS), 4 endpoints
     - -29.1
     - +0.5
     - 0
     - 0 judged markers
     - 9,419
     - ``closure.rst``, ``signoff.csv``
   * - ``eco-3``
     - closure ECO on ``rebuild-1``'s routed database: port reference from extracted arrivals, 45/12 ps margins, write clock buffers
     - +22.5 after (flow's timing)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 9,463
     - ``closure.rst``
   * - ``signoff-6``
     - whole ``signoff run --record`` of ``eco-3``
     - +22.5 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0 judged markers
     - 9,463
     - ``closure.rst``
   * - ``fix-0``
     - second ECO round on ``eco-3``, routing only the changed nets; stopped in the router's first pass
     - n/a
     - n/a
     - n/a
     - 0
     - 1.7 million router violations at 60% of the first pass
     - n/a
     - ``closure.rst``
   * - ``fix-1``
     - second ECO round on ``eco-3``: slew repair on the rerouted wires, full reroute
     - -4.0 after (flow's timing)
     - n/a
     - +8.7 (FF)
     - 0
     - 0
     - n/a
     - ``closure.rst``
   * - ``signoff-7``
     - ``signoff run --record`` of ``fix-1``, stopped after its timing groups
     - -3.95 (SS), 1 endpoint
     - -3.95
     - n/a
     - 0
     - not run
     - n/a
     - ``closure.rst``
   * - ``vt-2``
     - last ECO round on ``fix-1``: 12 cells to SLVT, no routing
     - +24.4 after (flow's timing)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - n/a
     - ``closure.rst``
   * - ``signoff-8``
     - ``signoff run --record`` of ``vt-2``, stopped after LVS failed on 10 router patches missing from the GDS
     - met (39 of 39 slack items)
     - 0
     - met
     - 0
     - LVS failed
     - n/a
     - ``closure.rst``
   * - ``vt-3``
     - last ECO round on ``fix-1`` reading its SPEF: 12 cells to SLVT, no routing
     - +24.4 after (flow's timing)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 9,464
     - ``closure.rst``
   * - ``signoff-9``
     - whole ``signoff run --record`` of ``vt-3``: SIGNOFF PASS
     - +26.3 (SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0 judged markers
     - 9,464
     - ``closure.rst``, ``signoff.csv``
   * - ``release-stq-1``
     - ``signoff run --release`` of ``vt-3``: SIGNOFF PASS
     - +26.3 (SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0 judged markers
     - 9,464
     - ``release.rst``
   * - ``late-eco-4``
     - late kit ECO on ``vt-3``, through its full reroute
     - +9.2 after (late kit extraction)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 9,473
     - ``release.rst``
   * - ``signoff-eco-2``
     - whole ``signoff run signoff/stq_eco.toml --record`` of ``late-eco-4``; failed only on stale pending rows
     - +9.2 (SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0 judged markers
     - 9,473
     - ``release.rst``, ``signoff.csv``
   * - ``release-eco-1``
     - ``signoff run signoff/stq_eco.toml --release`` of ``late-eco-4``: SIGNOFF PASS
     - +9.2 (SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0 judged markers
     - 9,473
     - ``release.rst``
   * - ``rebuild-3``
     - ``make signoff`` as one command from an empty build folder at ``5ace376``: synthesis to GDS, closure ECO, whole ``signoff run`` of ``stq``: SIGNOFF PASS
     - +26.3 (SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0 judged markers
     - 9,464
     - ``release.rst``
   * - ``rebuild-3-eco``
     - late kit ECO and whole ``signoff run`` of ``stq_eco`` in the same ``make signoff``: SIGNOFF PASS
     - +9.2 (SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0 judged markers
     - 9,473
     - ``release.rst``
   * - ``reset-synth-1``
     - four-state reset testbench on the synthesized netlists of 1.0 (fails, 160 unknown samples) and with ``u_csr.state`` kept binary (passes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,850
     - ``release_1_1.rst``
   * - ``eco-common-1``
     - shared ECO set-up and the write clock step on ``rebuild-3``'s routed database, stopped before the repair
     - -35.2 (SS, routed)
     - -56.4
     - -5.5 (FF)
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - ``ci-s10``
     - CI in a clean clone of ``7fd099d`` with an empty HOME, beside an 8-thread flow run: passed in 24.0 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - ``rebuild-4``
     - ``make signoff SIGNOFF_FLAGS=--record`` as one command from an empty build folder at ``05ff836``: synthesis to GDS, closure ECO, whole ``signoff run`` of ``stq``: SIGNOFF FAIL on slew (0.3248 ns at FF on 9 pins); late kit ECO stopped by hand
     - +47.6 (SS)
     - 0
     - +10.2 (FF)
     - 0
     - 0 judged markers
     - 9,477
     - ``release_1_1.rst``
   * - ``fix-margin-1``
     - closure ECO second round with a 20% slew margin and the Vt step, on a copy of ``rebuild-4``'s first-round database
     - +52.1 (SS, ``scan_en`` at 0)
     - 0
     - +9.0 (FF)
     - n/a
     - 0
     - n/a
     - ``release_1_1.rst``
   * - ``skew-probe-1``
     - three late entry clock gates to SLVT on ``rebuild-4``'s final database, clock skew measured
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - ``skew-vt-1``
     - Vt step with the clock gate swaps, on ``fix-margin-1``'s second-round database
     - -42.3 (SS, flow's view)
     - -46.8
     - +6.9 (FF)
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - ``rebuild-5``
     - ``make signoff`` in a clean clone of ``59c5650``, stages to the closure ECO's first round kept from ``rebuild-4``; ``stq`` sign-off PASS, late kit ECO with one slew miss, stopped; then ``make checks``
     - +52.1 (SS, sign-off)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 9,483
     - ``release_1_1.rst``
   * - ``latekit-cost-1``
     - ``rebuild-5``'s final database under the stock and the late kit extraction, ``scan_en`` at 0
     - +52.1 to +8.2 (SS)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - ``release-stq-2``
     - ``signoff run --release`` on ``rebuild-5``'s ``stq``
     - +52.1 (SS)
     - 0
     - +6.9 (FF)
     - n/a
     - 0
     - 9,483
     - ``release_1_1.rst``
   * - ``late-eco-5``
     - late kit ECO with a 20% slew margin on ``rebuild-5``; its sign-off missed setup by 3.1 ps at SS and was stopped
     - -3.1 (SS, sign-off)
     - -3.1
     - n/a
     - n/a
     - 0
     - n/a
     - ``release_1_1.rst``
   * - ``late-eco-vt-1``
     - Vt step after the late kit ECO, setup timed with ``scan_en`` at 0; ``make checks`` and ``make check-eco`` on it
     - +32.0 (SS)
     - 0
     - +10.8 (FF)
     - n/a
     - 0
     - n/a
     - ``release_1_1.rst``
   * - ``signoff-eco-5``
     - sign-off of ``stq_eco`` on ``late-eco-vt-1``, recorded
     - +32.0 (SS)
     - 0
     - +10.8 (FF)
     - n/a
     - 0
     - 9,499
     - ``release_1_1.rst``
   * - ``threads-6-1``
     - closure ECO second round on 6 threads, compared with 8
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``release_1_1.rst``
   * - ``release-eco-2``
     - ``signoff run --release`` on ``late-eco-vt-1``'s ``stq_eco``; stopped with the machine after 385 s, no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - ``rebuild-6``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``152e8b0`` with an empty build folder, 14 threads; both levels SIGNOFF PASS at release, every project check passes, exit 0, 1 h 46 min
     - +52.1 (SS, ``stq``); +32.0 (SS, ``stq_eco``)
     - 0
     - +6.9 (FF); +10.8 (FF)
     - 0
     - 0
     - 9,483; 9,499
     - ``release_1_1.rst``
   * - ``views-6``
     - ``make views`` and ``make check-views`` on ``rebuild-6``, both levels; PASS, bad inputs fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_1.rst``
   * - ``flow-1``
     - changed flow (``scan_en`` at 0 in the functional view, shift hold stage) from placement to the closure ECO's repair, 8 threads; after global route's repairs
     - +0.3
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``fn-check1``
     - function checks with the crossing check bound to the register slice; PASS, 0 changes before an acknowledge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``bank-base-1``
     - global placement and global route after legalization without fences, from ``flow-1``'s scan database, 3 threads
     - +43.2 (GR)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``bank-regions-1``
     - the same with each bank's logic in a fence around its macros; not kept
     - -32.5 (GR)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``eco-route-1``
     - incremental ECO route on a copy of the routed design, 20 changed cells; 45 nets rerouted, none untouched
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``release_1_2.rst``
   * - ``rel12-record-1``
     - ``make signoff`` in a clean clone of ``e6dba3c``; incremental ECO route failed three times, machine shut down in the full reroute, no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - 275 (ECO route)
     - n/a
     - ``release_1_2.rst``
   * - ``flow-2``
     - closure ECO's route in four rounds; 275 violations that the router no longer worked on; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 275 (ECO route)
     - n/a
     - ``release_1_2.rst``
   * - ``flow-3``
     - closure ECO with the full reroute to ``stq``'s sign-off, 14 threads; SIGNOFF FAIL on slew in the scan enable tree and on port register skew; stopped in the late kit ECO
     - +14.6
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 9,586
     - ``release_1_2.rst``
   * - ``rebuild-8``
     - release 1.1 built again from ``152e8b0`` on one thread for cell counts; stopped in detailed routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``views-7``
     - views of ``flow-3``'s ``stq``, check with each input against its own worst path; PASS, one bad input a listed miss
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``ci-s12``
     - ``.ci/run`` in a clean clone of ``cf55399`` with an empty HOME, at low priority beside ``flow-4``; passed in 644 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``flow-4``
     - ``make signoff`` with ``--record`` in a clean clone of ``cf55399``, 14 threads; SIGNOFF PASS at both levels, clock check fails at FF on one write clock, exit 2
     - +16.8 (SS, ``stq``); +21.0 (SS, ``stq_eco``)
     - 0
     - +10.4 (FF); +8.0 (FF)
     - 0
     - 0
     - 9,605
     - ``release_1_2.rst``
   * - ``wclk-delay-1``
     - closure ECO's write clock step on ``flow-4``'s routed design; a BUFx2 ahead of two bank 3 write clocks, all 16 inside their windows
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``vt-guard-1``
     - Vt step to 45 ps with the hold guard on ``flow-4``'s second round; 164 cells to SLVT
     - +45.2 (SS); +4.8 (SS, late kit extraction)
     - 0
     - +10.4 (FF)
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``inc-neighbour-1``
     - incremental closure ECO route with the nets of cells within 1 um of a change freed too; 1,549 violations that the router no longer worked on; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,549 (ECO route)
     - n/a
     - ``release_1_2.rst``
   * - ``flow-5``
     - ``make signoff`` with ``--record`` in a clean clone of ``baf04b8`` on ``flow-4``'s routed design, 14 threads; SIGNOFF PASS at both levels, every project check passed
     - +46.0 (SS, ``stq``); +23.0 (SS, ``stq_eco``)
     - 0
     - +9.4 (FF); +11.0 (FF)
     - 0
     - 0
     - 9,606
     - ``release_1_2.rst``
   * - ``views-8``
     - views of both levels from ``flow-5`` and their check; PASS at both, bad inputs as before (one listed miss)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``ci-s13``
     - ``.ci/run`` in a clean clone of ``009fe60`` with an empty HOME, lowest priority beside ``rel12-release-1``; passed in 747 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_2.rst``
   * - ``rel12-release-1``
     - ``make signoff`` with ``--release`` in a clean clone of ``009fe60``, empty build folder, 14 threads; SIGNOFF PASS at both levels, every project check passed, exit 0, 2 h 20 min
     - +46.0 (SS, ``stq``); +23.0 (SS, ``stq_eco``)
     - 0
     - +9.4 (FF); +11.0 (FF)
     - 0
     - 0
     - 9,606
     - ``release_1_2.rst``
   * - ``flow-6``
     - ``make signoff`` with ``--record`` in a clean clone of ``98bc4c4`` (RTL of release 1.3), empty build folder, 14 threads; layout checks passed, ``stq`` failed on the old bench's reset rule and an unlisted crossing, ``stq_eco`` on one moved flop
     - +50.5 (SS, ``stq``); +39.8 (SS, ``stq_eco``)
     - 0
     - +10.4 (FF); +10.0 (FF)
     - 0
     - 0
     - 9,555
     - ``release_1_3.rst``
   * - ``fn-3``
     - ``signoff run --only lock,design,bench,coverage,mutants`` on ``3d9c114`` (the new bench); PASS, mutants 29 of 30 and 19 of 20 by the design's own bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - ``cross-1``, ``gs-1``
     - ``crossings`` and ``gatesim`` on ``flow-6``'s database with the renamed crossing entry and the new bench; both PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - ``late-eco-6``
     - late kit ECO on ``flow-6`` with the stock cells dont_touch during slew repair; stopped with RSZ-3006
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - ``late-eco-7``
     - late kit ECO on ``flow-6`` with sequential masters dont_use during slew repair, 8 threads, then ``stq_eco`` sign-off with ``--record``; SIGNOFF PASS, no stock cell moved
     - +35.3 (SS, ``stq_eco``)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 9,562
     - ``release_1_3.rst``
   * - ``views-9``
     - views of both levels from ``flow-6`` and ``late-eco-7`` and their check; PASS at both, bad inputs as before (one listed miss, -100.0 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - ``ci-s14``
     - ``.ci/run`` in a clean clone of ``267462e`` with an empty HOME, lowest priority beside ``rel13-release-1`` and ``views-9``; passed in 820 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - ``rel13-release-1``
     - ``make signoff`` with ``--release`` in a clean clone of ``9071d94``, empty build folder, 14 threads; SIGNOFF PASS at both levels, every project check passed, exit 0, 2 h 25 min
     - +50.5 (SS, ``stq``); +35.3 (SS, ``stq_eco``)
     - 0
     - +10.4 (FF); +9.5 (FF)
     - 0
     - 0
     - 9,555
     - ``release_1_3.rst``
   * - ``ci-s15``
     - ``.ci/run`` in a clean clone of ``d1d9b1f`` with an empty HOME, alone on the machine; passed in 700 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
