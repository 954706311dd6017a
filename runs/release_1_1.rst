Release 1.1: binary state encoding, rebuild and re-close
========================================================

Release 1.0 was signed off at both levels, but ``make signoff`` failed on the
project's four-state reset check, which kept the five AXI handshake outputs
unknown after reset on the netlist. Release 1.1 removes the cause in the RTL,
rebuilds the stock design from synthesis, and carries it through the late kit
ECO again.

Four-state reset on the synthesized netlist (``reset-synth-1``)
---------------------------------------------------------------

Synthesis had recoded ``u_csr.state`` one-hot and folded the synchronous reset
into next-state logic that reads a flop's ``QN`` and its inverse (an
``OAI21x1`` fed from an ``AOI21x1``), so ``x & ~x`` never resolved in a
four-state simulation. The attribute ``fsm_encoding = "none"`` on ``state``
keeps the two-bit binary encoding of the RTL. Synthesis then gives 58,417
standard cells (58,415 before) with 10,074 flip-flops (10,075).

Before any flow run, the check's own testbench (``scripts/reset_tb.sv``, with
the cell models that ``make checks`` writes) was run by hand on the two
synthesized netlists:

.. code-block:: text

   1_synth.v of release 1.0   FATAL: scripts/reset_tb.sv:171: RESET FAIL: 160 unknown outputs
   1_synth.v with the change  RESET PASS: 17 control outputs known for 32 cycles after reset

The synthesized netlist has no scan chains yet, so ``make check-reset`` itself
cannot run on it (its netlist writer stops at the first chain). It runs on the
routed database in ``make signoff`` below.

ECO scripts on release 1.0's routed database (``eco-common-1``)
---------------------------------------------------------------

The closure ECO's three rounds and the late kit ECO now share one file for
the session set-up (libraries, constraints on extracted parasitics, timing
summary) and the change tracking (legalizing only what was added or widened,
counting changes, removing the signal wires before the full reroute). The
closure rounds now also put a narrower flipped cell back at its earlier
corner before legalizing, as the late kit ECO already did.

The write clock step read the clock arrival at each macro pin without
updating the timer after a buffer swap, so every decision after the first
swap on a pin, and the figure that it printed, came from the arrivals before
it. The step now updates the timer before each reading. To check the shared
file and this step before the flow reached them, the first round's script up
to the write clock step, followed by the change tracking with no change, was
run on ``rebuild-3``'s routed database (``8_route.odb``):

.. list-table::
   :header-rows: 1

   * - Write clock pin
     - rebuild-3 (stale arrivals)
     - eco-common-1 (fresh arrivals)
   * - ``g_bank[0].u_drain_high``
     - 5.6 ps short, ``BUFx6f_ASAP7_75t_R``
     - 1.9 ps short, ``BUFx6f_ASAP7_75t_R``
   * - ``g_bank[2].u_drain_high``
     - 4.4 ps short, ``BUFx6f_ASAP7_75t_R``
     - -1.0 ps short, ``BUFx8_ASAP7_75t_R``
   * - ``g_bank[2].u_drain_low``
     - 7.3 ps short, ``BUFx6f_ASAP7_75t_R``
     - 3.0 ps short, ``BUFx6f_ASAP7_75t_R``

"Short" is how far the arrival falls before the window's start plus the 5 ps
guard, at the worse corner. With fresh arrivals, one buffer stops at the first
size that meets the window instead of going a size further, and the others
stop where the next size would pass the 60 ps slew limit, as before, but now
report their true distance from the guard. The change tracking reported no
change and moved no cell. The late kit ECO's replacement check passes on its
own and fails on its wrong decomposition (``late_kit_wrong_swap.tcl``) with
the shared file.

CI time (``ci-s9``, ``ci-s10``)
-------------------------------

CI took 29.1 minutes in a clean clone of ``5ace376``. Each part of ``make ci``
was then timed on its own, on at most 7 threads beside an 8-thread flow run:

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - synthesis
     - 478 s (ran twice under ``make -j 2``)
     - 283 s (once, function checks beside it)
   * - global placement and its finish
     - 602 s and 76 s
     - unchanged
   * - checks of the placed design
     - 356 s, one after another
     - 246 s side by side (135 s for the early sign-off alone)
   * - function checks (lock, design, bench, coverage, mutants)
     - 576 s on 4 jobs
     - 352 s on 7 jobs

Under ``make ci``'s ``-j 2``, the rule of OpenROAD-flow-scripts that writes
``1_2_yosys.v`` and ``1_2_yosys.sdc`` with one recipe ran that recipe once for
each file, so synthesis ran twice. It now runs one job at a time, as it
always did in the full flow, and gives a byte-identical netlist. The checks of
the placed design run side by side and take every core, and the function
checks, which need only the sources, take the cores that global placement
leaves (``nproc`` less the flow's 8). The flow's own stages keep their 8
threads, since detailed routing's result depends on the thread count.

Two trials ran in clean clones with an empty HOME, each beside the 8-thread
flow run ``rebuild-4`` below:

.. code-block:: text

   ci-s9   commit f1ec555, function checks on 15 jobs   1447 s  (synthesis 361 s, global placement 818 s)
   ci-s10  commit 7fd099d, function checks on 7 jobs    1441 s  (synthesis 333 s, global placement 863 s)

Both passed. Most of the time is synthesis and timing-driven global
placement, which CI shares with the flow. Timed on their own beside the same
kind of 8-thread run, they took 219 s and 602 s, and the parts add up to 18
to 21 minutes. That is an estimate, since no trial ran on an idle machine.

Rebuild from an empty build folder (``rebuild-4``)
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was run as one command in a clean
clone of ``05ff836`` with an empty build folder. The flow stages took 3 h 59
min on 8 threads, beside the CI trials above:

.. code-block:: text

   1_synth 200 s   5_1_global 654 s   5_place 71 s   6_cts 353 s   6_hold 257 s
   7_groute 626 s  8_route 3496 s     8_eco 4401 s   8_fix 3981 s  8_vt 206 s
   9_final 60 s    9_gds 15 s         (floorplan, grid and scan 6 s together)

Up to detailed routing the new netlist behaves as the old one did. Setup at
SS is +63.4 ps after placement (+70.2 in ``rebuild-3``), +38.4 ps after the
tree's setup repair, and +19.0 ps after the repair on global route estimates
(+19.1), with no overflow. Detailed routing ends with no violation.

The flow's timing differs from sign-off's in one way that mattered here. The
flow's functional view leaves ``scan_en`` free, so that its net is buffered
for its real load, while sign-off holds it at 0 in the functional mode and at
1 in the shift mode. After the closure ECO's first round the flow read
-58.5 ps at SS. Every path under 0 ps ran from ``scan_en`` through its buffer
tree to the ``SE`` pins of the register files' read clock gates, and the hold
repair had put a ``BUFx2`` into the trunk of that tree for a hold check from
``scan_en`` that sign-off does not make. A timing session on the same
database with ``scan_en`` at 0, as sign-off times it, read:

.. code-block:: text

   8_eco, flow view (scan_en free)
     slow: worst setup -58.5 ps, total negative setup -1733.2 ps, worst hold 25.4 ps
   8_eco, scan_en at 0 as sign-off holds it
     slow: worst setup 47.0 ps, total negative setup 0.0 ps, worst hold 25.4 ps

So the closure ECO left the functional paths with more setup slack than in
release 1.0, whose first round ended at +19.1 ps with every ``scan_en`` path
above that. The Vt step then moved 37 cells on ``scan_en`` paths to SLVT,
which sign-off does not need, and ended at -38.5 ps in the flow's view.

The second round found 2 nets over the slew limit and buffered them, but its
full reroute moved an 86-load net (driver ``load_slew13444``, a ``BUFx16f``)
from 0.287 ns to 0.3248 ns of slew at its far loads, over the 0.32 ns limit
on 9 pins. Before the reroute the net was just under the round's 10% margin.
Moving the driver to SLVT, which keeps the wires, was tried in a timing
session and took only 3.1 ps off (0.3216 ns on 6 pins).

The command's whole ``signoff run signoff/stq.toml --record`` on this
database took 40 minutes on 6 jobs and ends:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 533 s
           fail slew/func/FF: 9 pins over; worst _074357_/B 0.3248 ns (at most 0.32), _073898_/B 0.3245 ns (at most 0.32)
           fail slew/shift/FF: 9 pins over; worst _074357_/B 0.3248 ns (at most 0.32), _073898_/B 0.3245 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 540 s
   PASS  clocks       16 of 16 items passed, 2131 s
   SIGNOFF FAIL stq (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +47.6 ps at SS, on ``u_commit.flush_seq[0]`` into bank 0's low
forwarding register file *(estimate)*, and hold +10.2 ps at FF. Power is 73.6
mW at TT *(estimate)*, with 65,251 placed cells and 537,588 um of wire. The
record it wrote is not kept, since the run failed.

The project's checks on the same database, run by hand at low priority as
soon as the GDS was written, gave: the four-state reset check passes on the
RTL and on the netlist (17 control outputs known for 32 cycles after reset),
the reset proof passes, scan shift passes on all 16 chains (10,066 scan
flops), SLVT is 7,661 of 65,251 standard cells (11.7%), and the clock check
passes at FF (``clk`` skew 69.8 ps) but fails at SS:

.. code-block:: text

   clk  SS registers  9986 pins: min  282.5 max  382.9 mean  318.6 skew  100.4 ps FAIL
   clk  SS wclk         16 pins: min  292.6 max  317.8 mean  307.6, window  286.8 to  350.5 ps PASS
   clk  SS rclk         16 pins: min  243.3 max  288.8 mean  262.2, window  239.0 to  318.6 ps PASS

The latest registers are the tag flops behind the entry clock gates of
``g_bank[2]`` entries 8 and 11. Every bad input of these checks failed as it
should.

The late kit ECO ran beside the sign-off. Under the late kit's extraction the
stock design read -56.2 ps at SS in the flow's view (the ``scan_en`` paths
again), and 29 banned cells were replaced. The ECO was stopped by hand after
its repair, as its detailed route began, to give its cores to the test below, and the
command was stopped with it once the stock sign-off had ended. So ``stq_eco``
was not built or signed off in this run.

Second round with a 20% slew margin (``fix-margin-1``)
------------------------------------------------------

The second round was run again, with its slew margin raised from 10% to 20%,
on a copy of ``rebuild-4``'s first-round database (``8_eco.odb``) on 8
threads, followed by the Vt step. It buffered 26 nets with 29 cells (2 nets
with 2 cells at 10%), and its full reroute ended with no routing violation:

.. code-block:: text

   after the second round, extracted
     slow: worst setup -72.0 ps, total negative setup -2150.4 ps, worst hold 26.4 ps
     fast: worst setup 123.6 ps, total negative setup 0.0 ps, worst hold 9.0 ps
     slew misses 0, capacitance misses 0
   after the Vt swaps, same wires
     slow: worst setup -42.3 ps, total negative setup -46.8 ps, worst hold 26.4 ps
     slew misses 0, capacitance misses 0

The setup figures are again those of the ``scan_en`` paths in the flow's
view. With ``scan_en`` at 0, as sign-off times it, the second round's
database reads +52.1 ps of setup at SS and +9.0 ps of hold at FF, with no
slew or capacitance miss. This test was not carried through final, GDS and sign-off,
so the next ``make signoff`` is the first to run the change to its end.

Clock skew at the entry clock gates (``skew-probe-1``, ``skew-vt-1``)
---------------------------------------------------------------------

The three latest register groups of ``rebuild-4`` at SS sit behind the clock
gates of ``g_bank[2]`` entries 8 and 11 and of store port 1's copy for bank 2.
Their trace shows the cause. The tree builder balances each gated branch as a
whole, and the registers of one entry lie up to 100 um from its gate, so one
BUFx8 drives a 10-pin net down to a leaf buffer far away:

.. code-block:: text

   clkbuf_1_1_0_g_bank[2]...g_entry[8].entry_clk/Y   332.4 ps  slew  73.6  BUFx8_ASAP7_75t_SL at (64.9, 116.9)
   clkbuf_3_6__f_g_bank[2]...g_entry[8].entry_clk/A  371.5 ps  slew 134.1  BUFx12_ASAP7_75t_SL at (79.7, 21.3)
   g_bank[2].u_bank.g_entry[8].entry_tag[3]/CLK      409.2 ps (late), 382.9 ps (mean)

Every clock buffer is SLVT already, but the clock gates are RVT. A gate of
another Vt keeps footprint and pins, so the routed wires stay valid. In
``skew-probe-1``, on ``rebuild-4``'s final database with its extraction, the
three gates were swapped to SLVT and the clock check's measure read again:
100.4 ps of register skew fell to 88.8 ps at SS.

The Vt step of the closure ECO now does this before its setup swaps. It
moves to SLVT the gates of branches whose registers arrive more than 90 ps
after the earliest register, in the slow corner's late arrivals, which run
about 6% above the mean that the clock check reads. In ``skew-vt-1`` the step
ran on ``fix-margin-1``'s second-round database, on 8 threads as in the flow:

.. code-block:: text

   clk register skew at SS, late arrivals: 107.2 ps
   clock gate to SLVT: g_store[1].u_port.g_bank_copy[2].u_copy_gate.u_icg
   clock gate to SLVT: g_bank[2].u_bank.g_entry[11].u_gate.u_icg
   clock gate to SLVT: g_bank[2].u_bank.g_entry[8].u_gate.u_icg
   clk register skew at SS after the gate swaps, late arrivals: 94.4 ps
   after the Vt swaps, same wires
     slow: worst setup -42.3 ps, total negative setup -46.8 ps, worst hold 19.2 ps
     fast: worst setup 133.8 ps, total negative setup 0.0 ps, worst hold 6.9 ps

The project's clock check on that database:

.. code-block:: text

   clk  SS registers  9986 pins: min  281.1 max  370.3 mean  317.5 skew   89.2 ps PASS
   clk  FF registers  9986 pins: min  182.7 max  248.3 mean  205.9 skew   65.6 ps PASS

Before the swaps the same database read 100.7 ps at SS. The earlier branches
also launch earlier, so the worst hold in the flow's view fell from 9.0 to
6.9 ps at FF, on a scan shift path from a register behind one of the swapped
gates. Setup is unchanged. This database was not carried through final, GDS
and sign-off.

Rebuild with the wider slew margin and the clock gate swaps (``rebuild-5``)
---------------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a clean clone
of ``59c5650``. Its build folder was not empty: it held a copy of
``rebuild-4``'s flow and late kit folders, so the stages whose inputs were
unchanged since ``05ff836`` (synthesis to the closure ECO's first round, and
the late kit's files) kept their databases by their content stamps, and make
reran the closure ECO's second round and everything after it. ``rebuild-4``
had built those stages from an empty folder on the same 8 threads.

The second round took 3,690 s and wrote a database equal byte for byte to
``fix-margin-1``'s, and the Vt step printed exactly the figures of
``skew-vt-1``. Final and GDS took 73 s.

Sign-off of ``stq`` (6 jobs, 44 minutes) ends:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 874 s
   PASS  slack        39 of 39 items passed, 882 s
   PASS  clocks       16 of 16 items passed, 2657 s
   SIGNOFF PASS stq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rebuild-4``
     - ``rebuild-5``
   * - setup at SS
     - +47.6 ps (into a register file, estimate)
     - +52.1 ps (``u_commit.flush_seq[0]`` into an entry tag flop)
   * - hold at FF
     - +10.2 ps
     - +6.9 ps (scan shift path from a register behind a swapped gate)
   * - worst data slew
     - 0.3248 ns at FF, 9 pins over
     - 0.2913 ns at FF, none over
   * - port register skew at SS
     - 50.3 ps
     - 40.3 ps (at most 58.8)
   * - clock pin slew at TT
     - 31.1 ps
     - 31.0 ps
   * - worst IR drop
     - 2.15%
     - 2.15% *(estimate)*
   * - power at TT
     - 73.6 mW
     - 73.6 mW *(estimate)*
   * - wire length
     - 537,588 um
     - 537,672 um

Cost of the late kit on the stock design (``latekit-cost-1``)
-------------------------------------------------------------

``rebuild-5``'s final database was extracted with the stock rules and then
with the late kit's rules, in one session of the ECO scripts' set-up with
``scan_en`` at 0 as sign-off holds it:

.. code-block:: text

   stock extraction, scan_en at 0
     slow: worst setup 52.1 ps, total negative setup 0.0 ps, worst hold 19.2 ps
     fast: worst setup 329.9 ps, total negative setup 0.0 ps, worst hold 6.9 ps
   late_kit extraction, scan_en at 0
     slow: worst setup 8.2 ps, total negative setup 0.0 ps, worst hold 19.8 ps
     fast: worst setup 322.8 ps, total negative setup 0.0 ps, worst hold 6.5 ps

The late kit costs 43.9 ps of setup at SS, and the stock design has 52.1 ps
in sign-off, so it keeps the margin that the specification asks for. The
stock figure here equals sign-off's.

The late kit ECO ran beside the sign-off in 68 minutes. It replaced 29
banned cells and ended with no routing violation, but its log showed one slew
miss after its full reroute:

.. code-block:: text

   after the ECO, late kit extraction
     fast: worst setup 150.2 ps, total negative setup 0.0 ps, worst hold 10.8 ps
     slew misses 1, capacitance misses 0

   place9851/A    limit 320.0000  slew 326.5164  slack -6.5164 (VIOLATED)

This is the class that the closure ECO's second round met in ``rebuild-4``:
the ECO repairs slew on real wires with a 10% margin, and the full reroute
then moves a long net over the limit. The command was stopped during
``stq_eco``'s sign-off, and the late kit ECO now repairs slew with the same
20% margin as the second round (``late-eco-5`` below).

The project's checks on the final database then stopped on the netlist
simulations. Icarus had no model of ``ICGx1_ASAP7_75t_SL``, which the Vt
step had just placed three times, so the scan shift and four-state reset
checks and two of their bad inputs failed to elaborate. The clock gate model
now covers the SLVT gate as well.

With the model added, ``make checks check-cases-scripts`` passed on the final
database, and every bad input failed as it should:

.. code-block:: text

   SLVT PASS: 7667 of 65278 standard cells, 11.7% (limit 35%)
   clk  SS registers  9986 pins: min  281.1 max  370.3 mean  317.5 skew   89.2 ps PASS
   clk  FF registers  9986 pins: min  182.7 max  248.3 mean  205.9 skew   65.6 ps PASS
   build/checks/rtl/reset.log: RESET PASS: 17 control outputs known for 32 cycles after reset
   build/checks/9_final/reset.log: RESET PASS: 17 control outputs known for 32 cycles after reset
   RESET PROOF PASS: s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid do not depend on the initial values
   SCAN PASS: 16 chains

``make views-stq`` wrote the views of ``stq`` in 14 minutes, and its check
passed: 1,035 abstract pins and the obstructions equal the database, and the
models' port slack lies within 75 ps of sign-off's at SS (10% of the period
is 117.6 ps).

Release run of ``stq`` (``release-stq-2``)
------------------------------------------

``signoff run signoff/stq.toml --release`` on ``rebuild-5``'s database, at
commit ``9406346`` (the record of ``rebuild-5``'s figures), took 38 minutes
on 6 jobs, beside the late kit ECO:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant score at the release is 29 of 30, with ``u_csr.read_value[18]``
stuck at 0 the survivor, as in release 1.0. Of the commits after ``9406346``,
one moves the closure ECO's Vt swap rounds into the shared ECO set-up, and its
stage then wrote ``8_vt.odb`` equal byte for byte to ``rebuild-5``'s. The rest
change the late kit ECO, the netlist simulations' clock gate model, make's
stamp lists and records, none of which changes ``stq``.

Late kit ECO with a 20% slew margin (``late-eco-5``)
----------------------------------------------------

``make late-eco`` reran the ECO on ``rebuild-5``'s stock database in the same
clone, in 61 minutes on 8 threads (beside the release run of ``stq`` for its
first half). It replaced the same 29 banned cells, and its repair added 190
cells (175 at a 10% margin). After its full reroute:

.. code-block:: text

   routing violations left: 0
   after the ECO, late kit extraction
     fast: worst setup 146.6 ps, total negative setup 0.0 ps, worst hold 10.8 ps
     slew misses 0, capacitance misses 0
   eco_changes: added 161, removed 0, resized 41, moved 0, swap_added 29, swap_removed 0, swap_resized 29
   eco_changes: banned 0, changed 202 of 65278 standard cells (0.31%), limit 6.00%: PASS

The slow corner's worst setup in the ECO's log (-114.7 ps) is again on the
``scan_en`` paths of the flow's view.

Its sign-off (8 jobs) passed electrical, with no slew miss, but failed setup
at SS by 3.1 ps on one endpoint, and was stopped once that was known:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 600 s
           fail setup/func/SS: -0.003061 ns (at least 0), u_commit.flush_seq[0]$_DFF_P_/QN to
           g_bank[1].u_bank.g_entry[7].entry_tag[2]$_DFF_P_/D; 1 of 21038 endpoints miss

The ECO's log shows why. Its setup repair times the flow's view, where
``scan_en`` is free, and there the worst endpoints are the scan enable paths
into the register file read gates' enables, which it cannot mend:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.156 |   -45341.5 |     -167.3 |    511 | g_bank\[1\].u_bank.u_drain_high.u_read_gate.u_icg/SE
       final |       0 |      42 |        0 |     69 |     2 |    +0.1% |   11.539 |   -45282.4 |        0.0 |      5 | g_bank\[1\].u_bank.u_drain_high.u_read_gate.u_icg/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

So the real paths were left short of the 45 ps margin, and the full reroute
took the rest. The stock design had read +8.2 ps on the same class of path
under the late kit's extraction (``latekit-cost-1``).

Vt step after the late kit ECO (``late-eco-vt-1``)
--------------------------------------------------

The late kit ECO now ends as the closure ECO does, with Vt swaps on the
routed design (``flow/scripts/late_kit_vt.tcl``, stage ``9_eco_vt``). The
step times setup with ``scan_en`` at 0, as sign-off does, so that the swaps go
to the real paths, and reports hold with ``scan_en`` free as well. It ran in
3 minutes:

.. code-block:: text

   after the ECO, late kit extraction, scan_en at 0
     slow: worst setup -3.1 ps, total negative setup -3.1 ps, worst hold 28.5 ps
     fast: worst setup 322.1 ps, total negative setup 0.0 ps, worst hold 10.8 ps
   round 1: 14 endpoints under 10 ps, 27 cells to SLVT
   after the Vt swaps, same wires, scan_en at 0
     slow: worst setup 32.0 ps, total negative setup 0.0 ps, worst hold 28.5 ps
     fast: worst setup 322.1 ps, total negative setup 0.0 ps, worst hold 10.8 ps
   after the Vt swaps, scan_en free
     slow: worst setup -113.6 ps, total negative setup -5540.5 ps, worst hold 28.5 ps
     fast: worst setup 147.6 ps, total negative setup 0.0 ps, worst hold 10.8 ps
   eco_changes: banned 0, changed 228 of 65278 standard cells (0.35%), limit 6.00%: PASS

The step's view read the same -3.1 ps as sign-off before the swaps. The cause
itself, a setup repair that times ``scan_en`` paths which sign-off holds
constant, is still in the ECO: timing its setup repair with ``scan_en`` at 0
would let it reach its margin, but that needs the ECO to run again and was
not done.

The step also keeps the netlist simulations, the change check and their bad
inputs passing on its database (``make checks`` and ``make check-eco`` with
``DB`` set to it): SLVT 11.8%, clock skew 87.9 ps at SS and 65.0 ps at FF
(extracted with the stock rules), reset and scan PASS, 228 of 65,278 standard
cells changed besides the replacements (0.35%).

Sign-off of ``stq_eco`` (``signoff-eco-5``)
-------------------------------------------

``signoff run signoff/stq_eco.toml --record`` on 12 jobs, 37 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed, 822 s
   PASS  slack        39 of 39 items passed, 826 s
   SIGNOFF PASS stq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +32.0 ps at SS (``u_commit.flush_seq[0]`` into an entry clock
gate's enable) and hold +10.8 ps at FF, both with the late kit's extraction.
The worst data slew is 0.3157 ns at SS, on the same net that missed after the
first ECO run, and no pin is over 0.32 ns. Port registers lie within 43.7 ps
of their mean arrival of 327 ps at SS, the changed share is 0.44% with the
replacements, and power is 74.1 mW *(estimate)*.

Detailed routing at another thread count (``threads-6-1``)
----------------------------------------------------------

The closure ECO's second round was run again on ``rebuild-5``'s first-round
database with 6 threads in place of 8, beside the sign-off runs. The router
printed the same violation counts in every iteration, and the database it
wrote equals ``rebuild-5``'s byte for byte. A small design of the kit's flow
gave equal routes at 1, 2 and 4 threads as well. So the stages can take more
threads on an idle machine without changing their result, which a whole
``make signoff`` from an empty folder needs to end within the time that we
have for it. This was seen on one stage and has not been made part of the
flow.

Release run of ``stq_eco`` (``release-eco-2``)
----------------------------------------------

``signoff run signoff/stq_eco.toml --release`` on 14 jobs, on
``late-eco-vt-1``'s database at commit ``80a8146`` (the record of
``signoff-eco-5``'s figures), had passed slack, electrical, corners and
parasitics after 385 s, and then stopped with the machine, which was shut
down before its other checks ended. It gave no verdict. The machine that
replaced it started with an empty cache, so the database could not be signed
off again without rebuilding it from synthesis.

Release 1.1 from an empty build folder (``rebuild-6``)
------------------------------------------------------

On the machine that replaced the last one, with an empty cache, this command
was run once in a clean clone of ``152e8b0`` with an empty build folder:

.. code-block:: text

   make signoff FLOW_THREADS=14 LATE_ECO_THREADS=9 SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--release

The stages that run alone took 14 threads, and the late kit ECO 9 beside the
6 jobs of ``stq``'s sign-off, so that no more than 15 were busy. It ended with
exit status 0 after 6,364 s (1 h 46 min). Stage times, from make's own log:

.. code-block:: text

   1_synth 114 s   5_1_global 311 s   5_place 31 s    6_cts 160 s     6_hold 140 s
   7_groute 229 s  8_route 726 s      8_eco 1008 s    8_fix 960 s     8_vt 106 s
   9_final 26 s    9_gds 9 s          (floorplan, grid and scan 5 s together)
   late kit ECO: 9_eco 1367 s  9_eco_vt 112 s  change list and GDS 14 s
   stq sign-off (--release, 6 jobs) 1024 s; stq_eco sign-off (--release, 14 jobs) 853 s

The detailed routing stages ran four to five times faster than in
``rebuild-4`` (726 s against 3,496 s for ``8_route``), more than the thread
count explains; ``rebuild-4`` shared its machine with CI trials, and the two
machines were not compared on the same job.

Both release runs passed:

.. code-block:: text

   SIGNOFF PASS stq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS stq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: stq "verdict": "PASS", stq_eco "verdict": "PASS"

Each release run's record check compared its figures with the committed
record from ``rebuild-5`` and ``signoff-eco-5`` and passed (19 and 20 items).
The figures are the same to every digit that sign-off prints: at ``stq``
setup +52.079 ps at SS, hold +6.947 ps at FF, power 73.583 mW *(estimate)*,
537,672 um of wire and 65,278 placed cells; at ``stq_eco`` setup +31.968 ps,
hold +10.783 ps, power 74.11 mW *(estimate)*, 539,054 um of wire, 65,468
placed cells and a changed share of 0.437%. The lines of the flow's log that
this record quotes for ``rebuild-5``, ``late-eco-5`` and ``late-eco-vt-1`` come
out the same as well: the closure ECO's Vt step took late skew from 107.2 to
94.4 ps with the same 3 clock gates and swapped 38 cells, and the late kit ECO
replaced the same 29 cells, added 190, read -3.1 ps before its Vt step and
+32.0 ps after 27 swaps. The logs of ``rebuild-5`` themselves were lost with
the last machine and were not compared line by line. So the stages' results
did not depend on 8 or 14 threads here, which extends ``threads-6-1`` from one
stage to the whole flow; ``make signoff`` keeps 8 threads by default. The mutant
score at both releases is 29 of 30 (96.7%), with ``u_csr.read_value[18]``
stuck at 0 the survivor.

The project's checks in the same command all passed: SLVT 11.7% (7,667 of
65,278), ``clk`` register skew 89.2 ps at SS and 65.6 ps at FF, the four-state
reset check on the RTL and on the netlist, the reset proof, scan shift through
all 16 chains, the replacement check and the change check (228 of 65,278
standard cells changed besides the replacements, 0.35%), and every bad input
failed as it should. ``make picture`` on this database drew a picture equal
byte for byte to ``rebuild-5``'s.

Views of both levels (``views-6``)
----------------------------------

``make views-stq views-stq-eco`` (side by side, 4 threads each) then ``make
check-views check-views-cases`` ran in the same clone on ``rebuild-6``'s
databases and sign-off output, in 382 s together, and passed at both levels.
Each level's 1,035 abstract pins and its obstructions equal the database. The
models' output slack lies within 26.4 ps of sign-off's at every corner. Input
slack lies within 75.6 ps at SS, against a tolerance of 10% of the period
(117.6 ps). At ``stq_eco``, one input, ``st1_req_addr[3]``, reads 163.7 ps
below sign-off at TT and 115.9 ps below at FF. The check counts the TT figure
as an input whose own worst path lies under the one that sign-off records
for the endpoint, and the FF figure is within the tolerance. That input's
paths were not read further. Both bad inputs failed as they should (a moved
``clk`` pin, a shifted ``st0_rsp_valid`` arc). The views of ``stq_eco`` now
include its Vt step.

CI on an idle machine (``ci-s11``)
----------------------------------

``.ci/run`` in a clean clone of ``1ce1eda`` with an empty HOME passed in 665 s
(11.1 minutes), with nothing else running. ``make checks`` with ``DB`` set to
``rebuild-6``'s ``stq_eco`` database then passed: SLVT 11.8% (7,749 of
65,468), ``clk`` register skew 87.9 ps at SS and 65.0 ps at FF, reset and scan
PASS, the same figures as on ``late-eco-vt-1``.
