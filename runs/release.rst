Late kit ECO on the signed-off design, and release 1.0
=======================================================

These runs carry the signed-off stock design (``vt-3``, run ``signoff-9``)
through the late kit ECO, sign off both levels, write and check the hand-off
views, and make the release runs. They ran in a clean clone of commit
``ca26d29`` (the flow of ``d62ec7c``, whose stock stages they reuse by their
content stamps), with ``FLOW_THREADS=8`` for the flow stages, on a machine
shared with a rebuild from an empty build folder (below). Timing is at SS
with 5% OCV unless a corner is named. Figures through the register files
rest on their typical-only view and are estimates.

Release run of ``stq`` (``release-stq-1``)
------------------------------------------

``signoff run signoff/stq.toml --release`` on ``vt-3`` took 68 minutes on 4
jobs, beside the late kit ECO. It ends SIGNOFF PASS with 29 checks passed;
frozen, antenna, rebuilt, levels and faults do not apply. The lock
comparison passed (2 of 2 items), and the record check passed on the 19
figures of ``signoff-9``. The figures are those of ``signoff-9``: setup
+26.3 ps at SS, hold +8.7 ps at FF, power 73.5 mW at TT *(estimate)*.

At a release the mutant score counts the design's own bench alone, without
the extra counter run (``test=search_count``). There it is 29 of 30 caught:
``u_csr.read_value[18]`` stuck at 0, bit 18 of the search counter, survives,
since only the counter run reaches 2^18 searches. The score is over its bar
(at least 85%), and the survivor is listed in the README.

Late kit ECO on ``vt-3`` (``late-eco-4``)
-----------------------------------------

``make late-eco`` ran on a copy of ``vt-3``'s final database, on 8 threads,
in 87 minutes, 61 of them in the detailed router's full reroute (iterations
0 to 3, no violation left).

.. code-block:: text

   stock layout, late kit extraction
     slow: worst setup -13.9 ps, total negative setup -137.8 ps, worst hold 27.6 ps, total negative hold 0.0 ps
     fast: worst setup 184.1 ps, total negative setup 0.0 ps, worst hold 9.4 ps, total negative hold 0.0 ps
     slew misses 0, capacitance misses 0
   banned cells replaced: 39
     AOI221x1_ASAP7_75t_R 20: AO22x1_ASAP7_75t_R + NOR2x1_ASAP7_75t_R
     AOI221x1_ASAP7_75t_SL 18: AO22x1_ASAP7_75t_SL + NOR2x1_ASAP7_75t_SL
     XNOR2x1_ASAP7_75t_SL 1: XNOR2x2_ASAP7_75t_SL
   cells, replacements included: added 133 resized 147 moved 0 removed 0; nets whose pins changed or moved: 698
   routing violations left: 0
   after the ECO, late kit extraction
     slow: worst setup 9.2 ps, total negative setup 0.0 ps, worst hold 26.6 ps, total negative hold 0.0 ps
     fast: worst setup 216.7 ps, total negative setup 0.0 ps, worst hold 9.6 ps, total negative hold 0.0 ps
     slew misses 0, capacitance misses 0
   eco_changes: added 95, removed 0, resized 108, moved 0, swap_added 38, swap_removed 0, swap_resized 39
   eco_changes: banned 0, changed 203 of 65038 standard cells (0.31%), limit 6.00%: PASS

The late kit's capacitance costs 38.3 ps of setup on ``vt-3`` in the flow's
timing (+24.4 to -13.9 ps). The repair worked to a 45 ps margin on the stock
routing, and the full reroute took about 36 ps of it back, which leaves
+9.2 ps. The worst path after the ECO runs from ``u_commit.flush_seq[0]``
into the enable of an entry clock gate in bank 3 (+9.2, +16.3 and +20.2 ps
on entries 5, 11 and 13). Slew was repaired with a 10% margin and no pin is
over the limit after the reroute.

Sign-off of the late kit ECO (``signoff-eco-2``)
------------------------------------------------

The whole ``signoff run signoff/stq_eco.toml --record`` on ``late-eco-4``
took 38 minutes on 8 jobs. It ends SIGNOFF FAIL with 26 checks passed, and
slack and electrical failed only on their stale rows in ``signoff/pending``
("nothing fails under the pending row: remove the row"); every other item of
both checks passed. The rows were taken out after the run, and the release
run below judges the level without them. Lock, antenna, rebuilt, levels and
faults did not apply, and the record check wrote its 18 figures.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``signoff-9`` (``stq``)
     - ``signoff-eco-2`` (``stq_eco``, late kit extraction)
   * - setup at SS
     - +26.3 ps
     - +9.2 ps, ``u_commit.flush_seq[0]`` to an entry clock gate's enable
   * - hold at FF
     - +8.7 ps
     - +9.6 ps
   * - worst data slew
     - 0.292 ns at FF
     - 0.301 ns at SS (at most 0.32)
   * - clock pin slew at TT
     - 35.4 ps
     - 36.0 ps
   * - clock latency, skew at SS
     - 313 ps, 77 ps
     - 323 ps, 82 ps
   * - port skew at SS
     - 52.9 ps
     - 56.6 ps (at most 58.8)
   * - IR drop, VDD and VSS
     - 2.10%, 2.16% *(estimates)*
     - 2.10%, 2.16% *(estimates)*
   * - power at TT
     - 73.5 mW *(estimate)*
     - 74.0 mW *(estimate)*
   * - wire length
     - 532,888 um
     - 533,321 um
   * - changed cells
     -
     - 133 added and 147 resized with the replacements, 0.43% (goal at most 6%); ``make check-eco``: 203 besides them, 0.31%, no banned cell

The frozen checks against the stock database pass on ports, pins, pin
order, outline, clock tree and placement (no stock cell moved).

Project checks, views and bad inputs
------------------------------------

On ``late-eco-4``'s database: scan shift passes on all 16 chains, SLVT is
7,594 of 65,171 standard cells (11.7%), and the clock check passes at SS and
FF (``clk`` skew 75.7 ps at SS and 58.8 ps at FF, the write and read clocks
inside their windows). The four-state reset check fails on its netlist as on
the stock one: the same five AXI handshake outputs are unknown in each of
the 32 sampled cycles (160 samples). ``make check-eco`` passes, and its three
bad inputs fail as they should.

``make views`` wrote the views of both levels (about 19 minutes each), and
``make check-views`` passed on both. The abstract's 1,035 pins and its
obstructions match each database. The models' port slack at SS lies from
-12.8 to +13.4 ps of sign-off's on outputs and from -107.8 to +70.1 ps on
inputs for ``stq``, and from -13.7 to +15.2 ps and -105.3 to +74.1 ps for
``stq_eco``, within the check's tolerance of 10% of the period; the spread
on inputs comes from the models' missing derates and input driver.
``make check-views-cases`` fails on both bad inputs as it should.

``make check-cases-scripts`` on ``vt-3``: the five bad inputs of the scan,
reset, SLVT and clock checks fail as they should. The reset case gave 224
unknown samples, against 160 on the good netlist, and its expected message
(``RESET FAIL``) was one that the good netlist prints as well. The case now
expects ``control output dr_valid is x``, the output that its bad input
leaves unreset and that the good netlist never prints, and fails with it on
``vt-3``.

Release run of ``stq_eco`` (``release-eco-1``)
----------------------------------------------

``signoff run signoff/stq_eco.toml --release`` on ``late-eco-4``, at commit
``7cb8dc7`` (the pending rows taken out and ``signoff-eco-2``'s figures
recorded), took 38 minutes on 8 jobs. It ends SIGNOFF PASS with 30 checks
passed; antenna, rebuilt, levels and faults do not apply. The lock
comparison passed, the record check passed on 20 figures, and the figures
are those of ``signoff-eco-2``. The mutant score at the release is 29 of 30
by the design's own bench, with the same survivor as on ``stq``.

Rebuilds from an empty build folder (``rebuild-2``, ``rebuild-3``)
-------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started in a second clean clone
of ``ca26d29`` with an empty build folder (``rebuild-2``), at low priority
beside the runs above, and given normal priority once the late kit ECO had
ended. It had reached the closure ECO's second round (``8_fix``) when the
machine was shut down. Its stages up to then gave the same results as the
stages reused above: ``6_cts.odb`` and ``8_eco.odb`` are byte for byte the
same as ``rebuild-1``'s and ``eco-3``'s, the synthesized netlist differs only
in the source paths of its attributes, and the timing and wire figures in the
logs of global placement, clock tree, global route and detailed route are the
same.

``make signoff`` (without ``--record``, so that the record check compares
with ``runs/signoff.csv``) was then run as one command in a clean clone of
``5ace376`` with an empty build folder (``rebuild-3``), on a replacement
machine, beside a CI trial and, once the GDS was written, the project's
checks. The flow stages took 3 h 49 min on 8 threads from synthesis to GDS:

.. code-block:: text

   1_synth 297 s   5_1_global 766 s   5_place 79 s   6_cts 362 s   6_hold 267 s
   7_groute 764 s  8_route 3439 s     8_eco 3858 s   8_fix 3698 s  8_vt 167 s
   9_final 45 s    9_gds 15 s         (floorplan, grid and scan 10 s together)

Every stage figure that the logs print is the one recorded for the runs that
it repeats: the closure ECO's first round reads +19.1 ps at SS after repair
(``eco-3``), the second round -4.0 ps at SS after its reroute with no slew
miss, and the Vt step moves the same 12 cells to SLVT for +24.4 ps at SS and
+8.7 ps at FF in the flow's timing (``vt-3``). The GDS has 97,639,322 bytes.

The command's whole ``signoff run signoff/stq.toml`` on this database took
46 minutes on 4 jobs, beside the late kit ECO, and ends:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of ``signoff-9``: setup +26.3 ps at SS, hold +8.7 ps
at FF, 42,975 timed endpoints, wire length 5.3289e+05 um (the summary rounds
it; 532,888 um recorded), power 73.5 mW at TT *(estimate)*, 58,415 cells
after synthesis. So ``make signoff`` from an
empty build folder rebuilds ``stq`` to GDS and signs it off as one command.

On the same final database, ``make -k checks check-cases-scripts`` (run by
hand at low priority as soon as the GDS was written, since the command runs
them only after both sign-offs) gave: scan shift passes on all 16 chains,
SLVT 7,467 of 65,038 standard cells (11.5%), the clock check passes at SS
(``clk`` skew 77.1 ps) and at FF (60.2 ps) with the write and read clocks in
their windows, the reset proof passes, and the four-state reset check fails
as recorded (160 unknown samples on the five AXI handshake outputs). The six
bad inputs of those checks fail as they should.

The command ran the late kit ECO beside ``stq``'s sign-off, in 58 minutes on
8 threads. Every figure that its log prints is that of ``late-eco-4``: the
stock layout at -13.9 ps at SS under the late kit's extraction, 39 banned
cells replaced, 133 cells added and 147 resized, no routing violation left,
+9.2 ps at SS and +9.6 ps at FF after the ECO with no slew or capacitance
miss, and ``eco_changes`` 203 of 65,038 standard cells (0.31%) with no banned
cell.

The command then started the whole ``signoff run signoff/stq_eco.toml`` on 4
jobs. Beside it, the same run on the same database was started by hand on 11
jobs with its own output folder, so that its verdict would be known before
this hand-off. That run took 26.5 minutes and ends:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS stq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the figures of ``signoff-eco-2``: setup +9.2 ps at SS, hold +9.6 ps at
FF, power 74.0 mW at TT *(estimate)*, changed share 0.43%.

The command's own run on 4 jobs took 47 minutes and ends the same way
(SIGNOFF PASS stq_eco, 30 checks, record 20 of 20). The command then ran
``make checks`` and ``make check-cases-scripts`` on the stock database, with
the results above (only the four-state reset check fails), and ``make
check-eco``, which passes (no banned cell, 203 changed, 0.31%; the
replacement check finds all 69 banned masters' replacements equal on 7,992
input patterns) with its three bad inputs failing as they should. It ended
after 5 h 34 min with:

.. code-block:: text

   signoff: stq "verdict": "PASS", stq_eco "verdict": "PASS"
   make: *** [mk/signoff.mk:21: signoff] Error 1

The exit status is that of the four-state reset check, the one row in
``signoff/pending``. So ``make signoff``, as one command from an empty build
folder, rebuilds both levels and gives SIGNOFF PASS at ``stq`` and at
``stq_eco``, and every project check passes except the four-state reset
check.
