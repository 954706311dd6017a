Release 1.2: sign-off's functional view in the flow, and ECO routes
====================================================================

Release 1.1 was signed off at both levels. Its flow timed the functional mode
with ``scan_en`` free, while sign-off holds it at 0, and both of its ECOs
routed every signal net again. Release 1.2 changes both and takes up the review
findings on the views check, two surviving mutants and the floorplan.

Functional view with ``scan_en`` at 0 (``flow-1``)
--------------------------------------------------

``flow/sdc/stq_func.sdc`` now holds ``scan_en`` at 0 for every reader, so the
flow, sign-off and the hand-off SDC read one file. The functional view no
longer selects the scan inputs, so the shift paths get their hold repair in a
stage of their own after the functional one (``flow/scripts/shift_hold.tcl``),
which reads ``stq_shift.sdc`` with its 10 ns clocks and ``scan_en`` at 1. Its
margin is 15 ps, 5 ps above the functional repairs', because no later stage
repairs the shift mode. Global route and the final stage now also hash the
SDC that they read, which they did not before.

The first run of the changed flow, from placement on 8 threads, compared with
the same stages of release 1.1 rebuilt on 3 threads (``rebuild-7``):

.. list-table::
   :header-rows: 1

   * - Stage report
     - ``rebuild-7`` (1.1)
     - ``flow-1`` (1.2)
   * - setup at SS after the tree, before repair
     - -114.5 ps, TNS -8,790.6 ps
     - -137.6 ps, TNS -1,922.9 ps
   * - setup at SS after the tree's setup repair
     - +38.4 ps
     - +50.1 ps
   * - functional hold buffers
     - 3,308
     - 3,439
   * - setup at SS after hold repair and legalization
     - +39.1 ps
     - +14.5 ps
   * - shift mode hold at FF before and after its repair
     - n/a (repaired with the functional paths)
     - +1.2 ps, +15.1 ps with 40 buffers
   * - setup at SS after the repairs on global route estimates
     - +19.0 ps
     - +0.3 ps

The shift paths came to their own repair with 1.2 ps of hold at FF, because
the chains are stitched along the tree's leaves. In the functional view the
scan inputs still carry the flops' setup and hold checks, since the kit's
scan flops state them without a condition on ``SE``, so the functional hold
repair still sees the chains. With ``scan_en`` at 0 the functional hold repair
ate more setup than before. Global route's setup repair brought the worst
path to its 20 ps margin, and its hold repair then added 177 buffers and left
+0.3 ps, which the closure ECO takes up.

Crossing check in the bench (``fn-check1``)
-------------------------------------------

The register slice's crossing is correct only if the request fields
(``cross_write``, ``cross_index``, ``cross_wdata``, ``cross_wstrb``) stay as
launched until the acknowledge has come back. ``tb/stq_crossing_check.sv`` is
bound to ``stq_csr`` and checks exactly that at every ``aclk`` edge, and the
extra bench now runs it with the counter test on seven runs. Sign-off's
function checks passed with it, and every run saw requests:

.. code-block:: text

   test=backpressure,seed=2.log: crossing check: 50 requests, 0 changed before the acknowledge
   test=random,seed=1.log: crossing check: 40 requests, 0 changed before the acknowledge
   test=core_reset.log: crossing check: 36 requests, 0 changed before the acknowledge
   test=csr_reset.log: crossing check: 26 requests, 0 changed before the acknowledge
   test=search_count.log: crossing check: 2 requests, 0 changed before the acknowledge

It was seen to fail on two bad inputs built by hand outside the repository.
With ``cross_wdata`` forced to its inverse two ``aclk`` edges after the third
launch, on the correct RTL, every run tried failed (``crossing request fields
changed from 081 to 09f at 395.677 ns``), and an RTL copy that loads all four
fields at every edge failed in four runs.

It does not kill the mutant ``u_csr.issue`` stuck at 1. With that mutant
applied by hand to a copy of the RTL, all 12 runs of the design's bench pass
and the check holds in each, because ``w_data`` cannot change from a launch
until the slave is idle again (``wready`` stays low while the request is
out). The mutant therefore moves ``cross_wdata`` only while no request is out.
Inside sign-off the check does not take part in the mutant score at all: the
mutants are simulated on a flat design without the RTL's instances, where the
check prints that it was skipped, and gate simulation does not run the extra
bench.

The mutant ``u_csr.read_value[18]`` stuck at 0 stays as well. Only a counter
can read back bit 18, and ``CNT_SEARCH``, the fastest, gains at most three a
cycle, so a run needs at least 87,382 cycles. A release scores the design's
own bench alone, whose 12 runs are each repeated on both gate netlists from
four starts, and a run has no legal way to tell RTL from netlist. So the
counter run stays an extra bench. It takes 2.2 to 3.5 s on the RTL and 8.5 to
10.1 s on the synthesized netlist. Chained after ``test=wrap`` in a scratch
copy of the bench, it brought the score to 30 of 30, for 38 s more over the
four gate runs of that netlist; that change was not adopted.

Bank logic in fences (``bank-base-1``, ``bank-regions-1``)
-----------------------------------------------------------

The plan's stripes place the register files, and the layout shows each bank's
logic in the middle of the core. One attempt kept each bank's logic in a fence
around its macros: an odb region and group per bank, which this OpenROAD's
global placer honours. A gate belonged to bank N when every labelled load on
its nearest logic level was bank N's, which put 7,029, 6,979, 6,971 and 7,084
cells into banks 0 to 3. Both runs started from ``flow-1``'s scan-inserted
database and ran global placement side by side on 3 threads each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bank-base-1``
     - ``bank-regions-1``
   * - HPWL after global placement
     - 374,396 um
     - 526,892 um (+41%)
   * - setup at SS, placement parasitics
     - +64.6 ps
     - +29.5 ps
   * - global route after legalization, overflow
     - 0
     - 0
   * - same route, wire length and usage
     - 578,185 um, 29.0%
     - 773,022 um, 40.3%
   * - setup at SS, global route parasitics
     - +43.2 ps
     - -32.5 ps
   * - bank cells inside their own stripe
     - 18.1, 22.1, 27.8 and 56.4%
     - 100%

The global placer charged the notch's placement blockage in full to every
region, so each bank's free area came out negative and placement diverged
(GPL-0305) until the blockage was lifted during global placement. The worst
path of the fenced run ends on a long wire to a drain copy's write data. The
fences are not kept. No stage after global placement was run on the fenced
design, and ``pin_access`` was not run before its global routes.

ECO routes that keep the unchanged wires (``eco-route-1``)
----------------------------------------------------------

Both ECOs used to destroy every signal wire and route the whole design again
from the kept guides. We first read how the installed flow routes after a
change: its detailed route stage repairs antennas and then calls
``detailed_route`` again on the routed database, and this OpenROAD's router
reads every net's wire and guides, keeps the wires that it finds, routes the
nets without one, and rips up a kept net only where it takes part in a
violation. ``global_route -start_incremental`` in a session that read a routed
database takes every net's guides from the database, so no guide file is
needed. The earlier attempt (``fix-0``) failed for another reason, which we
found on a copy of ``flow-1``'s routed database: ``extract_parasitics``
re-encodes every wire and drops the router's patches. After one extraction,
43,032 of the 66,076 signal nets had other wires than the router wrote, so
the router saw violations all over the design and rerouted everything.

The ECOs now copy the wires before each extraction and put them back after
it, remove the wires of the changed nets only, route those incrementally in
the global router, and run the detailed router on the whole database
(``flow/scripts/eco_route.tcl``). Should the detailed route stop or leave
violations, every wire goes and the design is routed again as before, and the
stage's report says so. ``scripts/eco_wires.tcl`` compares two databases as
geometry and fails when a net outside the changed ones has a new wire.

.. list-table::
   :header-rows: 1

   * - Try, on a copy of the routed design
     - Nets with new wires
     - Nets connected to changes
     - Untouched nets with new wires
   * - stq, 10 buffers added, 4 cells resized, 6 moved, incremental route
     - 45
     - 46
     - 0 (PASS)
   * - stq, extraction without putting the wires back (bad input)
     - 43,032
     - 46
     - 42,996 (FAIL)
   * - gcd of the installed flow, full reroute (bad input)
     - 157
     - 20
     - 139 (FAIL)
   * - gcd, incremental route
     - 24
     - 20
     - 6 (FAIL)

The router's lines for the stq try were ``Number of guides: 671058``, then
``Number of violations = 254.`` after the first pass and ``= 0.`` after the
second, in 26 min 42 s on 2 threads, against about 2 h 33 min of processor
time for a full route. ``drt::check_drc`` found the same 286 markers on the
result as on the routed database itself. On gcd, five of the six untouched
nets move even with no change, because four M1 spacing markers appear on
``clknet_0_clk`` when the routed database is read back, and the sixth was
ripped up to clear a violation. So the route does not promise that no
neighbour moves, only that a net outside a violation keeps its wire.

Two other ways were tried and dropped. Do-not-touch flags and FIXED wires do
not keep a net from the router. Frozen copies of the other nets as special
wires kept them in place, but the router then checked line ends against the
copies differently from routed wires: with every other net frozen it did not
converge (209, 50, 18, 11, 9, then 7 to 13 violations for 20 passes), and
with only the nets farther than 1 um from the changes frozen it stood at
3,708 violations after its first pass.

First release run of the changed flow (``rel12-record-1``)
----------------------------------------------------------

A clean clone of ``e6dba3c`` ran ``make signoff FLOW_THREADS=12
LATE_ECO_THREADS=6 SIGNOFF_ECO_THREADS=12 SIGNOFF_FLAGS=--record`` from an
empty build folder. Its routed database equalled ``flow-1``'s. The closure
ECO's repair added 423 cells, resized 160 and moved 3, which changed the pins
of 1,157 nets, and 734 of those lost their wires. The incremental detailed
route then failed three times:

.. code-block:: text

   try 1: violations 1,865 after the first pass, 152 after the second, then
          DRT-1231 in the third on a kept net: the SE pin of a load ring flop
          (g_load[1] ... ring[298]$_DFFE_PP_/SE, net scan_enable_0_302)
   try 2: that net's wire removed as well: 2,031, then 302, then DRT-1231 on
          the SI pin of a bank tag flop (g_bank[3] ... entry_tag[6]$_DFF_P_/SI,
          net _009363_)
   try 3: both removed: 275 violations at every pass for 64 passes
          (128 Short, 90 Lef58EolKeepOut, 34 Metal Spacing, 7 EOL,
          7 CutSpacingTable, 5 Cut Short, 4 Recheck)

The shorts of the third try lay between kept nets and the nets of new hold
buffers. The router rips up a kept wire only where its own search reaches it,
and it went on repairing the same spots. The stage then fell back to the full
reroute (22,017 violations after its first pass). The machine was shut down
during that reroute, so the run gave no verdict and its figures are lost
with the cache; the lines above were read from its log while it ran.

ECO route in rounds (``flow-2``)
--------------------------------

The next attempt worked in rounds (``eco_detailed_route`` in
``flow/scripts/eco_route.tcl``): a round that stops on DRT-1231 or ends with
violations removes the wires of every net that the router's lines or the
violation report's sources name, kept or new, and the next round routes them
from their guides. Rounds but the last stop after 12 passes, and four rounds
are allowed before the full reroute. The nets so removed are listed beside
the stage's DRC report, and ``scripts/eco_wires.tcl`` counts them apart from
the untouched nets.

``flow-2`` ran commit ``32cc20e`` in the working tree's build folder with
``make route FLOW_THREADS=14`` and then ``make signoff`` on 14 threads. Its
stages up to the routed database gave the same figures as ``flow-1`` (+0.3 ps
at SS after global route's repairs). The closure ECO made the same changes as
in ``rel12-record-1``, and the router's violation counts, pass by pass, were:

.. code-block:: text

   round 1: 1865 152, then DRT-1231 on
            g_load\[1\].u_port.u_result_queue.ring\[298\]$_DFFE_PP_/SE
   round 2: 2031 302, then DRT-1231 on
            g_bank\[3\].u_bank.g_entry\[13\].entry_tag\[6\]$_DFF_P_/SI
   round 3: 2154 425 397 288 275 275 275 275 275 275 275 275 275
            (wires removed from the 156 nets named in the report)
   round 4: 1542 330 298 278, then 275 in each of the other 61 passes

   at the end: 128 Short, 90 Lef58EolKeepOut, 34 Metal Spacing,
   7 Lef58SpacingEndOfLine, 7 Lef58CutSpacingTable, 5 Cut Short, 4 Recheck
   (M2 222, M3 41, M4 4, V2 5, V4 7)

Round 4 ended with the same 275 violations, of the same types, as the third
try of ``rel12-record-1``, although the wires of all 156 nets that they named
had been removed and routed again. From the fifth pass of a round on, each
pass took no time, so the router no longer worked on these markers at all.
Whatever holds them lies outside the wires that we remove: the pin access
that the router keeps in the database for the instances that did not change
is one candidate, since each round computed access only for the pins of
changed cells (3,568 pins), but that was not tested. The rounds took 25
minutes before the full reroute began, and the first three tries of
``rel12-record-1`` as long. The incremental route is therefore switched off
(``::eco_incremental_route`` is 0 in ``flow/scripts/eco_route.tcl``), the ECOs
route every net again at once as in release 1.1, and the item stays open.
The run was stopped during that full reroute, since the switch changed the
stage's script.

Closure ECO to sign-off with the full reroute (``flow-3``)
-----------------------------------------------------------

``flow-3`` continued ``flow-2``'s build from the closure ECO, with the
incremental route off (``cb1e6ec``), then ran ``make signoff`` on 14 threads
with the late kit ECO on 8. The ECOs' reports, at SS unless marked:

.. code-block:: text

   8_eco   added 423, resized 160, moved 3; after repair, global route estimates +70.4 ps
           after the full reroute, extracted   setup -0.0 ps   hold +9.5 ps at FF   41 slew misses
   8_fix   after its reroute                   setup -0.2 ps   hold +9.2 ps at FF   51 slew misses
   8_vt    6 endpoints under 10 ps, 16 cells to SLVT
           after the swaps                     setup +13.1 ps  hold +5.7 ps at FF
   late kit ECO, stock layout at the late kit's extraction: setup -16.5 ps

The reroute took back all 70 ps that the repair had gained on global route
estimates. The late kit's capacitance costs this stock design 29.6 ps of
setup (+13.1 to -16.5 ps), more than the +13.1 ps that it keeps, so the
stock design misses the margin that the late kit needs. One try raised the
Vt step's margin to 40 ps (``863eaf2``): it moved 94 cells to SLVT on 54
endpoints but reached only +17.6 ps, since the three worst endpoints had no
cell left to swap, and took hold at FF to -13.0 ps (-47.2 ps in total). It
was reverted (``62140a4``).

Sign-off of ``stq`` failed on slew and on the port registers' clock skew.
Every other group passed, slack and mutants included (29 of 30, the same
survivor):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 42 pins over; worst scan_enable_2_3_buffer/A 0.9603 ns (at most 0.32)
         fail slew/func/FF: 50 pins over; worst scan_enable_2_3_buffer/A 0.7769 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.10473 ns (at most 0.0588), g_store[1].u_port.count[0]$_SDFF_PP0_/CLK
              at 0.4138, mean 0.3091; 33 of 1373 port registers over
   SIGNOFF FAIL stq (not signed off): 26 passed; failed: clocks, electrical

The pins over the limit are the scan enable tree's and the ``scan_en`` port
itself (0.64 ns). Both modes now hold ``scan_en`` and ``scan_mode``
constant, so ``buffer_ports`` gave neither port a buffer, and the timer gives
a constant net no slew, so no ``repair_design`` worked on the tree. The flow
kept the tree as ``scan_enable.tcl`` builds it, 584 buffers, where release
1.1's setup repair had rebuilt it into 305. On a copy of the ``8_fix``
database, ``repair_design`` left 17 of the 51 slew misses with the case
analysis held and 11 with it lifted, the port and one trunk buffer among
them. ``a52e847`` therefore buffers both test ports at their pins and runs
every ``repair_design`` with their case analysis lifted.

The project's clock check fails for the same cause. ``clk`` register skew at SS was
134.1 ps on the routed database (134.6 ps after ``8_fix``), against the
plan's 100 ps, and the macros' write clocks left their window. On global
route estimates it had been 90.9 ps (93.2 ps for release 1.1's database at
the same stage). The latest registers are the store ports' control
registers. Their leaf buffers hang on ``clknet_3_0_0_clk_regs``, a BUFx8 in
the middle of the core that drives 14 loads, copies from the leaf splitting
among them, over 225 um of routed wire down to the south edge. The leaves'
inputs see 333 to 343 ps of slew and the registers behind them arrive up to
440 ps late at SS, against a mean of 309 ps. The Vt step's clock gate swap
cannot help, since this branch has no gate. Release 1.1's tree came from
another placement and was not read at this level. ``cf55399`` gives such far
loads of the register tree a buffer of their own after the leaf splitting.

The run was stopped after ``stq``'s sign-off, during the late kit ECO's
reroute, so ``stq_eco`` was not signed off and the project's checks did not
run on this database.

The closure ECO's report of untouched paths read ``341 of 1289 recorded
endpoints, largest setup move -709.2 ps (u_csr.s_axi_rdata[5]...)``. The
comparison takes an endpoint's worst path over all path groups after the
ECO against the one path recorded before, which may belong to another
group, so that figure is not the move of one path and says nothing about
the reroute. ``0f6ccce`` records each path's startpoint and times the same
start and end again. On a copy of ``flow-3``'s ``8_fix`` database, with no
change in between, all 481 recorded paths moved 0.0 ps.

Release 1.1 against the changed flow (``rebuild-8``, ``flow-3``, ``flow-5``)
-----------------------------------------------------------------------------

``rebuild-8`` is release 1.1 built again from ``152e8b0`` in its own clone on
one thread, to compare the flows stage by stage. It was stopped in detailed
routing, so its cells are counted on the global route database, where both
flows stand before their ECOs. ``scripts/flow_cells.py`` counts the cells by
kind against the synthesized netlist. Release 1.1's sign-off figures are
those of ``rebuild-6``. ``flow-3``'s and ``flow-5``'s SLVT shares come
from ``make check-slvt`` on their final databases. ``flow-5`` reused
``flow-4``'s stages up to the routed database, so its global route counts are
``flow-4``'s. Release 1.1 was not rebuilt to its final database, so its cells
after the ECOs are not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``rebuild-8``, ``rebuild-6``)
     - 1.2 (``flow-3``)
     - 1.2 (``flow-5``)
   * - clock tree cells, global route
     - 2,886
     - 2,923
     - 2,935 (2,938 final, 3 of them the write clocks' buffers)
   * - hold cells, global route; final
     - 3,396; not counted
     - 3,656; 4,067
     - 4,001; 4,303
   * - repair buffers, global route; final
     - 3,317; not counted
     - 3,105; 3,135
     - 3,124; 3,149
   * - buffers on ``scan_en``
     - 309 (305 of them the setup repair's)
     - 584 (the tree as built)
     - 587 (the tree as built, and the port's buffer)
   * - resized, global route
     - 41
     - 50
     - 40 (41 final)
   * - Vt swapped, global route; final
     - 26; not counted
     - 15; 109
     - 8; 41
   * - SLVT share of the standard cells
     - 11.7%
     - 11.6%
     - 11.4%
   * - power at TT *(estimate)*
     - 73.6 mW
     - 73.9 mW
     - 73.9 mW
   * - setup at SS, functional mode
     - +52.1 ps (worst of both modes)
     - +14.6 ps
     - +46.0 ps
   * - setup at SS, shift mode
     - not recorded
     - +492.2 ps
     - +548.4 ps
   * - hold at FF, functional and shift mode
     - +6.9 ps (worst of both modes)
     - +5.7 ps in both
     - +9.4 ps in both
   * - sign-off
     - PASS
     - FAIL (slew, port register skew)
     - PASS

By global route the changed flow had 260 more hold cells, 40 of them from
the shift mode's own stage. Holding ``scan_en`` at 0 also took away the setup
repair's rebuilding of the scan enable tree, which is where the slew failure
came from.

With the scan enable and register tree repairs of ``flow-4`` and the write
clock and Vt steps of ``flow-5``, release 1.2 has 605 more hold cells than
1.1 at global route (4,001 against 3,396), 278 more buffers on ``scan_en``,
the tree that the placement stage builds where 1.1's setup repair built its
own, 193 fewer repair buffers, and 0.3 points less SLVT. Power at TT is
0.3 mW higher, setup at SS 6.1 ps lower and hold at FF 2.5 ps better than
1.1's.

Views check on the inputs' own paths (``views-7``)
---------------------------------------------------

``make views-stq`` wrote ``flow-3``'s views of ``stq`` on one thread, and the
views check ran on them with each input compared against its own worst
setup path, which ``scripts/input_slacks.tcl`` takes from a timing session on
the same database, SPEF and SDC, one corner a session. It passed:

.. code-block:: text

   views: SS inputs 543 compared, model minus sign-off from +17.8 ps (s_axi_awaddr[5]) to +79.9 ps (st1_req_mask[5])
   views: TT inputs 543 compared, model minus sign-off from +12.6 ps (s_axi_awaddr[5]) to +54.8 ps (st1_req_mask[5])
   views: FF inputs 543 compared, model minus sign-off from +10.0 ps (s_axi_awaddr[5]) to +41.2 ps (st1_req_mask[5])
   check_views PASS

Every model lies above the measured slack, as expected of a model without
on-chip variation. ``st1_req_addr[3]``'s own worst path has 145.7 ps of
setup slack at SS, 287.4 at TT and 365.9 at FF, and its model lies 47.9 ps
above it at SS, among the other inputs. In ``views-6`` the check had
compared it with the worst path that sign-off records for its endpoint,
which can start at another port, so the 163.7 ps at ``stq_eco`` said nothing
about this port's own arc. The fault was in the check. ``stq_eco`` was not
built in this run, so its views were not read again.

The bad input written for the change made the port's SS setup arc 150 ps
longer. It was first aimed at the wrong table (the hold arc comes first in
the model, and the tables are scalars) and stopped with an error. Aimed at
the setup arc, it moved the port's difference to -102.1 ps, inside the
tolerance of 117.6 ps, and the check passed. It stays in as a listed miss,
and a 250 ps shift fails as it should:

.. code-block:: text

   views_pin_moved: failed, as it should: FAIL abstract: port clk shapes ...
   views_arc_shifted: failed, as it should: FAIL SS: st0_rsp_valid model slack 226.6 ps, sign-off 378.7 ps
   views_input_arc_far: failed, as it should: FAIL SS: st1_req_addr[3] model slack -56.4 ps, sign-off 145.7 ps
   views_input_arc_shifted: passed, a listed miss

CI at low priority (``ci-s12``)
-------------------------------

``.ci/run`` in a clean clone of ``cf55399`` with an empty HOME, started at the
lowest priority beside ``flow-4``'s 14 threads, passed in 644 s. An earlier
trial of ``cb1e6ec`` beside ``flow-3`` passed in 1,402 s.

Scan enable and register tree repaired (``flow-4``)
----------------------------------------------------

``flow-4`` ran ``make signoff FLOW_THREADS=14 LATE_ECO_THREADS=8
SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--record`` in a clean clone of
``cf55399`` with an empty build folder, which holds both fixes of ``flow-3``
but not the path comparison of ``0f6ccce``. The test ports got their
buffers, the scan enable tree was built as before (512, 64 and 8 buffers),
and the clock tree step gave the far loads of the register tree 3 buffers.
Stage by stage, at SS unless marked:

.. code-block:: text

   global route, after its repairs         setup +24.4 ps   hold +10.0 ps at FF
   routed, extracted                       setup -15.5 ps   hold +3.3 ps at FF    28 slew misses
                                           clk register skew 78.8 ps (make check-clock, was 134.1)
   8_eco   added 306, resized 41, moved 1; after the full reroute
                                           setup +21.3 ps   hold +10.6 ps at FF   no slew miss
   8_fix   added 17, resized 1             setup +16.8 ps   hold +10.4 ps at FF   no slew miss
   8_vt    no endpoint under 10 ps, no swap
   late kit ECO, stock layout at the late kit's extraction: setup -19.4 ps

Sign-off of ``stq`` passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   SIGNOFF PASS stq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +16.8 ps at SS in the functional mode and +552.1 ps in the shift
mode, hold +10.4 ps at FF in both, ``clk`` register skew 82.7 ps and port
register skew 35.6 ps (at most 58.8), power 73.9 mW at TT *(estimate)*, with
66,338 placed cells and 543,478 um of wire. The lock check had nothing to
compare, since the clone stood where the locked limits could not be found. The late kit's
capacitance costs this design 36.2 ps of setup, against the 16.8 ps that it
keeps, so the margin that the late kit needs is still missing.

The late kit ECO replaced the same 29 banned cells, and its repair and
reroute ended at -10.9 ps at the late kit's extraction, which its Vt step
took to +21.0 ps with 41 swaps. Sign-off of ``stq_eco`` passed as well:

.. code-block:: text

   SIGNOFF PASS stq_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +21.0 ps at SS, hold +8.0 ps at FF, ``clk`` register skew 88.1 ps,
power 74.4 mW *(estimate)* and 66,454 placed cells. Its change check found no
banned cell and 221 of 66,338 standard cells changed besides the
replacements (0.33%).

The project's checks passed but one. Scan shifts through all 16 chains,
the four-state reset check and the reset proof pass, SLVT is 11.3% (7,504 of
66,338), and every bad input failed as it should. The clock check failed at
FF on the register files' write clocks, one of which arrives 6.4 ps ahead of
its window:

.. code-block:: text

   clk  SS registers  9986 pins: skew 82.7 ps PASS; wclk window 285.3 to 348.7 ps, min 288.6 PASS
   clk  FF registers  9986 pins: skew 65.2 ps PASS
   clk  FF wclk         16 pins: min 179.9 max 208.6 mean 196.5, window 186.3 to 227.7 ps FAIL

The closure ECO's write clock step reports its windows at SS only, and the
miss at FF was not read further. ``make signoff`` therefore ended with exit status 2.
Its record of both levels' figures is committed in ``runs/signoff.csv``.

Write clocks and Vt swaps on ``flow-4``'s database (``wclk-delay-1``, ``vt-guard-1``)
--------------------------------------------------------------------------------------

Two scratch sessions read ``flow-4``'s databases, on 4 threads beside other
runs, to try the closure ECO's changes before the next run.

``wclk-delay-1`` ran the closure ECO's write clock step of ``baf04b8`` on
``flow-4``'s routed and extracted database. The step had left two write clocks
of bank 3 short of their window and its 5 ps guard (10.4 and 11.4 ps, with a
BUFx6f, the smallest buffer that kept the macro pin's slew under 60 ps), and
one of them reached sign-off 6.4 ps ahead of its window at FF. Now a write
clock that the buffer's sizes cannot bring inside gets a BUFx2 ahead of its
buffer, which then starts again from its first size, at most twice. The two
took one and two such buffers, and every write clock then lay inside its
window and guard at both corners:

.. code-block:: text

   g_bank[3].u_bank.u_fwd_high.u_macro/wclk: -1.2 ps short, -30.0 ps late, slew 43.4 ps, BUFx8_R, 1 buffer ahead
   g_bank[3].u_bank.u_fwd_low.u_macro/wclk:  -5.5 ps short, -25.7 ps late, slew 32.8 ps, BUFx8_SL, 2 buffers ahead
   write clock buffers moved to a slower Vt or a smaller size: 13; buffers put ahead: 3

``vt-guard-1`` ran the Vt step on ``flow-4``'s second round (``8_fix``,
+16.8 ps at SS). The step had swapped the cells of paths under 10 ps; with a
40 ps margin in ``flow-3`` it broke hold at FF (-13.0 ps), since a faster cell
also shortens the hold paths through it. Now it aims at the closure ECO's
setup margin of 45 ps and moves a cell to SLVT only while the worst hold slack
through its output is at least 22 ps (the ECOs' hold margin of 12 ps and 10 ps
for the swap). Read in a fresh session, the result was:

.. code-block:: text

   round 1: 42 endpoints under 45 ps, 164 cells to SLVT, 1 kept for hold
   after the Vt swaps, same wires
     slow: worst setup 45.2 ps   fast: worst hold 10.4 ps   no slew or capacitance miss
   same database, the late kit's extraction of the stock layout (flow-4's 9_stock.spef)
     slow: worst setup 4.8 ps    fast: worst hold 8.6 ps

So the late kit's capacitance cost this database 40.4 ps of setup (45.2 to
4.8), and the stock design kept 45.2 ps, more than the cost. The first version
stopped with signal 6, since it asked a pin's hold slack between swaps while
it still held the paths that find_timing_paths had returned; the cells are now
gathered first and swapped after. Within that session, ``sta::worst_slack``
and ``report_worst_slack`` went on reading -1288.5 ps at SS after the swaps,
where the paths and a fresh session read +45.2 ps. With ``sta::find_timing
-full_update`` after the swaps, the stage's own report reads +45.2 ps too
(``7330bb4``).

Third incremental route: the neighbours' nets as well (``inc-neighbour-1``)
----------------------------------------------------------------------------

In ``flow-2`` the router kept 275 violations that no later pass worked on,
and they came back after the wires of every net that they named had been
removed. Most were shorts and end-of-line keep-outs on M2 beside new hold
buffers. A round computed pin access only for the pins of changed cells and
took every other cell's from the database, so the third attempt freed the
wires around the changes: with the incremental route switched on, a scratch
copy of ``baf04b8``'s ``flow/scripts/eco.tcl`` removed, besides the changed
nets, the wires of every net of an unchanged cell within 1 um of a cell that
was added, resized or moved, and then ran the rounds of ``eco_detailed_route``.
It read ``flow-4``'s routed database on 4 threads, beside ``flow-5``.

The repair was the same as ``flow-5``'s (311 added, 43 resized, 1 moved, 736
changed nets). 14,788 nets of neighbouring cells were added, and 14,552 of
the 14,865 nets lost their wires. The router's counts, pass by pass:

.. code-block:: text

   round 1: 26184 1549, then DRT-1231 on
            g_bank\[1\].u_bank.g_entry\[6\].entry_tag\[13\]$_DFF_P_/SI
   round 2: 27732 3091 2357 1573 1549 1549 1549 1549 1549 1549 1549 1549
            (wires removed from the 997 nets named in the report)
   round 3: 8794 1996 1729 1553 1549 1549 1549 1549 1549 1549 1549 1549
   after the fourth pass of round 2, by layer:
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     19      0      7      0      9      0
   EOL                  0     85     12      0      4      0      2      0      1
   Metal Spacing        6     48    180      0      9      0      2      0      1
   Recheck              9    135     93      0      9      0      0      0      0
   Short                0    175     89      0     10      0      2      0      0
   eolKeepOut           0    561     53      0     19      0      6      0      3

From the fifth pass on each pass took about 6 s and changed nothing, as in
``flow-2``, and removing the named nets again brought back the same 1,549.
Freeing twenty times as many nets made the stuck set larger, not smaller, so
stale wires of the neighbours are not what holds it. The run was stopped in
its third round. This is the third well-founded attempt that failed (after
``fix-0``, whose cause was the extraction's re-encoding of the wires, and
``flow-2``), so the ECOs keep the full reroute and the incremental route stays
switched off. The scratch script was not kept; the change it made is the one
described above.

The full reroute costs less on untouched paths than the release 1.0 figures
suggested: in ``flow-5``'s closure ECO, the 256 recorded endpoints whose paths
cross no changed net moved by -4.0 ps at most (``s_axi_rdata[7]``), with the
comparison of ``0f6ccce``. The setup that the reroute takes back lies on the
repaired paths, between their global route estimates and their extraction.

Write clocks and Vt step in the flow (``flow-5``)
-------------------------------------------------

``flow-5`` ran ``make signoff FLOW_THREADS=14 LATE_ECO_THREADS=8
SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--record`` in a clean clone of
``baf04b8`` inside the project's folder, on a copy of ``flow-4``'s flow build
folder: every stage up to the routed database had the same inputs and was not
run again. The Vt step's fix (``7330bb4``) was pulled into the clone while the
closure ECO ran, so that its second round and its Vt step ran with it. The
closure ECO itself had run on 14 threads with the files before that fix, which
changes only the Vt step. When the late kit's part of ``make signoff`` then
found the ECO's inputs changed, it started the closure ECO again on 8 threads;
that was stopped, make removed the unfinished ``8_eco.odb``, and the rest of
``make signoff`` (both sign-off runs, ``make checks``,
``make check-cases-scripts``, ``make check-eco``) ran by hand, in the order
that the target runs them, with ``make -o`` holding the closure ECO's files.
``stq``'s figures therefore come from the 14-thread databases throughout.
The closure ECO's own report was overwritten by the stopped run; its lines
below were read while the run went on. At SS unless marked:

.. code-block:: text

   8_eco   write clocks: 13 buffers slower or smaller, 3 BUFx2 put ahead
           added 311, resized 43, moved 1; 736 nets changed; after the full reroute
                                           setup +31.2 ps   hold +9.6 ps at FF    no slew miss
           untouched paths: 256 of 1289 recorded endpoints, largest setup move -4.0 ps (s_axi_rdata[7])
   8_fix   added 19, resized 1             setup +38.5 ps   hold +9.4 ps at FF    no slew miss
   8_vt    7 endpoints under 45 ps, 41 cells to SLVT, 1 kept for hold
                                           setup +46.1 ps   hold +9.4 ps at FF
   late kit ECO, stock layout at the late kit's extraction: setup +8.3 ps
           29 banned cells replaced; after its repair and full reroute +23.0 ps, no Vt swap needed

Sign-off:

.. code-block:: text

   SIGNOFF PASS stq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``stq``: setup +46.0 ps at SS in the functional mode and +548.4 ps in the
shift mode, hold +9.4 ps at FF in both, ``clk`` register skew 80.6 ps, port
register skew 33.7 ps, clock pin slew 38.5 ps, power 73.9 mW at TT *(estimate)*,
IR drop 2.15% *(estimate)*, 66,345 placed cells and 543,544 um of wire. The
late kit's capacitance costs this design 37.7 ps of setup (+46.0 to +8.3 ps),
so the stock design keeps more setup than the late kit costs it, which
``flow-4`` did not (16.8 against 36.2 ps).

``stq_eco``: setup +23.0 ps at SS and hold +11.0 ps at FF at the late kit's
extraction, ``clk`` register skew 87.9 ps, port register skew 36.2 ps, power
74.4 mW *(estimate)*, 66,451 placed cells; 128 of 66,345 standard cells
changed besides the replacements (0.19%, ``make check-eco``), 0.28% with them
(sign-off's figure).

The project's checks all passed with their bad inputs, the clock check now
at both corners:

.. code-block:: text

   clk  SS registers  9986 pins: min  280.3 max  360.9 mean  316.7 skew   80.6 ps PASS
   clk  SS wclk         16 pins: min  295.0 max  321.9 mean  307.6, window  285.0 to  348.4 ps PASS
   clk  FF registers  9986 pins: min  183.7 max  247.4 mean  206.7 skew   63.7 ps PASS
   clk  FF wclk         16 pins: min  192.8 max  208.4 mean  198.4, window  186.0 to  227.4 ps PASS
   SLVT PASS: 7546 of 66345 standard cells, 11.4% (limit 35%)
   SCAN PASS: 16 chains
   RESET PASS (RTL and netlist), RESET PROOF PASS
   signoff: stq "verdict": "PASS", stq_eco "verdict": "PASS"
   exit 0

Both sign-off runs wrote their figures to ``runs/signoff.csv`` (``009fe60``).

Views of both levels from ``flow-5`` (``views-8``)
--------------------------------------------------

``make views check-views check-views-cases`` ran in ``flow-5``'s clone (4
threads, at low priority beside ``rel12-release-1``), with ``make -o`` holding
the closure ECO's files as in ``flow-5``'s sign-off. Each corner's timing model
was written in a session of its own. Both levels passed, and the views of
``stq_eco`` were read again for the first time in release 1.2:

.. code-block:: text

   stq      SS inputs 543 compared, model minus sign-off from +18.0 ps (s_axi_awaddr[5]) to +67.7 ps (st0_req_addr[26])
            SS outputs 447 compared, from -13.3 ps (scan_out[0]) to +17.2 ps (st0_rsp_seq[3])
   stq_eco  SS inputs 543 compared, model minus sign-off from +18.2 ps (s_axi_awaddr[5]) to +70.9 ps (st0_req_addr[26])
            SS outputs 447 compared, from -12.9 ps (scan_out[0]) to +21.1 ps (st0_rsp_seq[3])
            TT inputs from +13.1 to +49.8 ps, FF inputs from +10.4 to +38.1 ps
   check_views PASS (both levels)
   views_pin_moved: failed, as it should
   views_arc_shifted: failed, as it should: FAIL SS: st0_rsp_valid model slack 359.6 ps, sign-off 503.7 ps
   views_input_arc_far: failed, as it should: FAIL SS: st1_req_addr[3] model slack -96.0 ps, sign-off 100.7 ps
   views_input_arc_shifted: passed, a listed miss (st1_req_addr[3] at -96.7 ps, inside the tolerance)

At ``stq_eco``, ``st1_req_addr[3]``, which ``views-6`` read 163.7 ps below
sign-off's endpoint path at TT, lies with the other inputs against its own
worst path (87.9 ps of setup slack at SS in the project's timing session). The
150 ps bad input stays a listed miss of the 10% tolerance.

CI beside the release run (``ci-s13``)
--------------------------------------

``.ci/run`` in a clean clone of ``009fe60`` with an empty HOME, started at the
lowest priority beside ``rel12-release-1``'s 14 threads, passed in 747 s.

Release run (``rel12-release-1``)
---------------------------------

``rel12-release-1`` ran ``make signoff FLOW_THREADS=14 LATE_ECO_THREADS=8
SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--release`` as one command in a clean
clone of ``009fe60`` inside the project's folder, with an empty build folder,
in 2 h 20 min (8,415 s). Every stage gave the figures of ``flow-4`` up to the routed
database and of ``flow-5`` after it, to the digit, for example:

.. code-block:: text

   global route, after its repairs  setup +24.4 ps   hold +10.0 ps at FF
   8_eco   after the full reroute   setup +31.2 ps   hold +9.6 ps at FF
           untouched paths: 256 of 1289 recorded endpoints, largest setup move -4.0 ps (s_axi_rdata[7])
   8_fix                            setup +38.5 ps   hold +9.4 ps at FF
   8_vt    41 cells to SLVT, 1 kept for hold
                                    setup +46.1 ps   hold +9.4 ps at FF

Sign-off under ``--release``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS stq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS stq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of both levels equal ``flow-5``'s in every digit but the RTL
simulation time and the mutant score, which a release counts on the design's
own bench alone (96.7%, 29 of 30, against 100% with the extra benches).

The project's checks:

.. code-block:: text

   clk  SS registers  9986 pins: min  280.3 max  360.9 mean  316.7 skew   80.6 ps PASS
   clk  SS wclk         16 pins: min  295.0 max  321.9 mean  307.6, window  285.0 to  348.4 ps PASS
   clk  FF registers  9986 pins: min  183.7 max  247.4 mean  206.7 skew   63.7 ps PASS
   clk  FF wclk         16 pins: min  192.8 max  208.4 mean  198.4, window  186.0 to  227.4 ps PASS
   SLVT PASS: 7546 of 66345 standard cells, 11.4% (limit 35%)
   SCAN PASS: 16 chains
   RESET PASS: 17 control outputs known for 32 cycles after reset (RTL and netlist)
   RESET PROOF PASS
   eco_changes: banned 0, changed 128 of 66345 standard cells (0.19%), limit 6.00%: PASS
   every bad input failed as it should
   make signoff exit 0 after 8415 s
