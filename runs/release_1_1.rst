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
