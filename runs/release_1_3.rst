Release 1.3: commit order in the age matrix, and the register slice at resets
=============================================================================

Release 1.2 was signed off at both levels. Four faults were then found at its
ports, one in a bank and three in the register slice. All four needed RTL
changes, so release 1.3 was synthesized and laid out again from the start, and
both levels were signed off once more.

A store taken in the cycle after a commit (``commit_age``)
----------------------------------------------------------

A commit taken in cycle *c* is matched in cycle *c+1*, and the matched entry
sets its committed bit at edge *c+2*. A store taken in cycle *c+1* is in its
write stage in cycle *c+2*, where the bank writes its age row from
``committed[e] || seq_before(seq[e], store_seq)``. For the entry being
committed that read the sequence compare, which is wrong once the new store
lies more than 511 numbers on. That is legal: from cycle *c+1* the committed
store is no longer in the reorder buffer's window. The new store was then
ordered before the committed one, and younger loads were forwarded the
committed store's data.

The compare now also reads ``committing``, the commit match register, so an
entry counts as committed from the cycle after its commit is taken, as the
interface's Conventions now say. The same register now keeps a second commit
of that number, taken in cycle *c+1*, from matching the entry again. Before,
that commit pushed the entry into the drain order twice, so it drained twice
and overran the credit pool instead of setting ``ERR.unmatched_commit``. The
flush mark already read ``committing``. The load compare runs two cycles after
the load is taken and so always sees the committed bit.

``+test=commit_age`` sweeps the second store's number from 512 to 911 after
the first, both store ports, and the second store in cycles *c+1* to *c+3*.
On the RTL of release 1.2 every *c+1* case failed, for example::

   ld0 result seq 526 FWD data c0de000b00000200 ..., expected ... data feed020b00000200

and the second commit gave ``dr_valid with no committed store to drain``. The
reference model matched the second commit again too, and was corrected from
the window rule.

Register accesses that wait across a core reset (``csr_wait``)
---------------------------------------------------------------

The slave decided ``SLVERR`` when an access started. An access that waited
behind another one started only after that one's response handshake, and by
then the core half could be up again, so it was answered ``OKAY`` and a write
acted after the reset. Each held access now keeps a flag (``write_met``,
``read_met``) that any cycle of the core reset's ``aclk`` copy sets from the
access's last handshake to its start, and a flagged access is answered
``SLVERR`` with no effect. A write whose AW came before the reset and whose W
came at *Q+2* or later is not flagged, so it keeps the outcome that the
interface gives it.

``+test=csr_wait`` runs the three cases of the fault: a write taken while a
read is served, with ``rst_n`` falling 0 to 3 edges after the write's
handshakes and ``rready`` held; a write and a read taken together with
``bready`` held 2 to 13 edges; and a write and a read, or a read and an
``ERR`` write, with their last handshakes at *Q* and *Q+1*. On the RTL of
release 1.2 the first message was::

   write of 004 with handshake at aclk edge 37 answered OKAY across a core reset

and ``CTRL`` read 1 after the reset, ``ERR`` lost its bit, and the held read
answered ``OKAY`` for holds of 5 to 13 cycles.

Reset copies in the other clock (``reset-copy``)
------------------------------------------------

``u_core_reset_axi`` (``rst_n`` on ``aclk``) and ``u_axi_reset_core``
(``aresetn`` on ``clk``) were reset synchronizers that cleared both flops
asynchronously, so each copy rose the moment its port fell. Both steer
flops of the register slice that they do not clear, and a port falling just
before an edge could be caught by some of those flops and missed by others.
In ``WAIT`` that could take the new state and the old ``s_axi_bvalid``, and the
slave then waited for a handshake that never came. In the core half it could
clear ``ack_toggle`` and keep ``armed``, and the last request then acted again.

Both copies are now ``stq_reset_cross``: the first flop still clears
asynchronously, so that a pulse of any length is caught, but the second is a
plain scan flop, so the copy changes only at edges of the receiving clock.
Synthesis names that flop ``released``, after its output. Two things follow.

* The AXI half learns of a core reset one ``aclk`` edge later than before, and
  may launch one more request after ``rst_n`` has fallen. The core half,
  whose own reset may be over before that request reaches it, therefore arms
  after a core reset only once its synchronized copy of the AXI half's reset
  has risen and fallen again (``u_release_sync``, ``core_down``, ``axi_down``).
  By then the request has been withdrawn. The edges *Q+1* to *Q+4* do not
  move: the handshake back adds at most three ``clk`` cycles after *Q+1*, and
  ``armed`` still reaches ``aclk`` by edge *Q+3* at the fastest ``aclk``.
* A response that the slave presents at the first ``aclk`` edge after
  ``rst_n`` falls was decided before it knew of the reset, so it stays as
  presented. Such an access acted before the reset. The interface's Resets
  section now says so, and the bench's reset rule allows either outcome for a
  reset first seen in the cycle before the response. Before that change the
  existing ``+test=csr_reset`` failed on the mended RTL at exactly those
  cases (writes at edges 146 and 173 and a read at 306).

The core half also gates an access with the AXI reset's copy, so that an
access stops in the cycle in which that copy rises. A write in flight then
acts, if at all, by the second ``clk`` edge after ``aresetn`` falls.

A check bound to ``stq_csr`` in the extra bench (``tb/stq_reset_copy_check.sv``)
fails when ``core_reset_axi`` changes other than at a rising ``aclk`` edge or
``axi_reset_core`` other than at a rising ``clk`` edge. On the RTL of release
1.2 it failed in all six reset runs of the extra bench::

   core_reset_axi changed at 26.695 ns, 1.538 ns after the last rising edge of aclk

A simulation without delays captures every flop at an edge alike, so no test
through the ports sees the mixed capture itself. ``+test=reset_pulse`` (190
``rst_n`` pulses of 0.2 to 3 ``clk`` periods, about 100 ps apart, around a
``CTRL`` or ``ERR`` write) and ``+test=axi_pulse`` (72 ``aresetn`` pulses
across a ``CTRL`` write in flight, and 48 after an odd number of accesses)
check the outcomes, ``CTRL`` and ``ERR`` through the ports, and pass on both
RTLs.

Bench
-----

Sign-off takes at most 12 runs of the design's own bench, and there were 12,
so four pairs of tests now share a run (``handoff,credits``,
``visibility,split``, ``core_reset,axi_reset``, ``wrap,parity``). Each test
starts from a fresh core, and each still runs alone by its own name. Resets
are now planned pulses at any time, and the bench counts a reset at the
``aclk`` edge that follows its fall.

Not done: the mixed capture that the fault describes was not reproduced in
a simulation of the old netlist with forced values, and the arming handshake
was not model-checked. The Murphi models of the plan cover the commit, flush
and drain protocol, not the register slice.

Layout from synthesis (``flow-6``)
----------------------------------

A clean clone of ``98bc4c4`` (the mended RTL, with the bench of release 1.2)
ran ``make signoff FLOW_THREADS=14 LATE_ECO_THREADS=8 SIGNOFF_ECO_THREADS=14
SIGNOFF_FLAGS=--record`` from an empty build folder. Synthesis gave 58,652
cells, 235 more than release 1.2, and 10,074 scan flops, 8 more: the two
second stages of the reset copies, ``u_release_sync``, ``core_down``,
``axi_down``, ``write_met`` and ``read_met``. The stages compared with
``flow-5``, the record of release 1.2, at SS unless marked:

.. list-table::
   :header-rows: 1

   * - Stage report
     - ``flow-5`` (1.2)
     - ``flow-6`` (1.3)
   * - global route, after its repairs
     - +24.4 ps, hold +10.0 ps at FF
     - +36.8 ps, hold +9.6 ps at FF, no overflow
   * - closure ECO, after the full reroute
     - +31.2 ps, hold +9.6 ps at FF
     - +29.0 ps, hold +9.8 ps at FF
   * - closure ECO, second round
     - +38.5 ps, hold +9.4 ps at FF
     - +31.7 ps, hold +10.4 ps at FF
   * - closure ECO, Vt step
     - +46.1 ps, 41 cells to SLVT
     - +50.5 ps, 18 cells to SLVT
   * - late kit's first timing (its cost)
     - +8.3 ps (37.7 ps)
     - +16.7 ps (33.8 ps)

Sign-off of ``stq`` passed every check of the layout. It failed ``bench``,
``coverage``, ``mutants`` and ``gatesim`` on ``+test=csr_reset``, whose reset
rule the bench of release 1.2 still held (see above), and ``crossings`` on
the new crossing back to ``clk``: synthesis names the second flop of the
reset copy ``released``, after its output, and the crossing entry named
``stage2``. The entry now names ``released``, and ``crossings`` passed on
``flow-6``'s database with it (``cross-1``), as did ``gatesim`` with the new
bench (``gs-1``, 24 of 24).

Late kit ECO and the frozen placement (``late-eco-6``, ``late-eco-7``)
----------------------------------------------------------------------

``stq_eco`` failed the frozen placement in ``flow-6``::

   fail placement: 1 changes: g_bank[0].u_bank.g_entry[5].entry_tag[13]$_DFF_P_
        (was 86.346 28.35 MX, is 86.4 29.43 MX)

The ECO's slew repair had sized that flop from ``SDFHx1_ASAP7_75t_L`` to
``SDFHx2_ASAP7_75t_R``, which found no room in its row, so legalization moved
it a row up. Setting every stock cell dont_touch for that repair
(``late-eco-6``) stopped it at the first net that it buffered::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_098659_/A1' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _015037_

The repair now runs with every flop, latch and clock gate master set
dont_use, and the ECO's usual dont_use list is put back after it
(``late-eco-7``, on ``flow-6``'s database at 8 threads). It buffered 15 nets
with 19 buffers in place of the one resize, moved no stock cell, and
``stq_eco`` then signed off with ``--record``:

.. code-block:: text

   cells, replacements included: added 141 resized 89 moved 0 removed 0
   after the ECO, late kit extraction
     slow: worst setup 35.3 ps   fast: worst hold 9.5 ps   slew misses 0
   eco_changes: banned 0, changed 101 of 65726 standard cells (0.15%), limit 6.00%: PASS
   PASS  frozen       6 of 6 items passed
   SIGNOFF PASS stq_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

That sign-off ran outside the project's folder, so it had no lock to compare.

Views and CI (``views-9``, ``ci-s14``)
--------------------------------------

``make views`` and ``make check-views check-views-cases`` ran on ``flow-6``'s
stock database and ``late-eco-7``'s ECO database. Both levels passed, every
input 9.8 to 81.3 ps above its own worst path at the three corners, and the
bad inputs failed as before, but for the listed miss::

   views_input_arc_shifted: passed, a listed miss: views: SS inputs 543 compared,
     model minus sign-off from -100.0 ps (st1_req_addr[3]) to +78.0 ps (st0_req_addr[18])

``.ci/run`` passed in a clean clone of ``267462e`` with an empty HOME in 820 s,
at the lowest priority beside the release run and the views.

Release run (``rel13-release-1``)
---------------------------------

``rel13-release-1`` ran ``make signoff FLOW_THREADS=14 LATE_ECO_THREADS=8
SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--release`` as one command in a clean
clone of ``9071d94`` inside the project's folder, with an empty build folder,
in 2 h 25 min (8,718 s). Every stage gave the figures of ``flow-6`` and, for the late kit
ECO, of ``late-eco-7``, to the digit:

.. code-block:: text

   global route, after its repairs  setup +36.8 ps   hold +9.6 ps at FF
   8_eco   after the full reroute   setup +29.0 ps   hold +9.8 ps at FF
   8_fix                            setup +31.7 ps   hold +10.4 ps at FF
   8_vt    18 cells to SLVT         setup +50.5 ps   hold +10.4 ps at FF
   9_eco   late kit extraction      setup +35.3 ps   hold +9.5 ps at FF, no stock cell moved
   eco_changes: banned 0, changed 101 of 65726 standard cells (0.15%), limit 6.00%: PASS

Sign-off under ``--release``:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS stq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   SIGNOFF PASS stq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks:

.. code-block:: text

   clk  SS registers  9990 pins: min  278.3 max  356.5 mean  308.7 skew   78.2 ps PASS
   clk  SS wclk         16 pins: min  286.7 max  334.8 mean  299.4, window  277.8 to  339.6 ps PASS
   clk  FF registers  9990 pins: min  179.8 max  237.9 mean  200.2 skew   58.1 ps PASS
   clk  FF wclk         16 pins: min  185.1 max  210.1 mean  190.9, window  180.2 to  220.2 ps PASS
   SLVT PASS: 8900 of 65726 standard cells, 13.5% (limit 35%)
   SCAN PASS: 16 chains
   RESET PASS: 17 control outputs known for 32 cycles after reset (RTL and netlist)
   RESET PROOF PASS
   eco_changes: banned 0, changed 101 of 65726 standard cells (0.15%), limit 6.00%: PASS
   every bad input failed as it should (9)
   make signoff exit 0 after 8718 s

The run shared the machine at the lowest priority with ``views-9`` and
``ci-s14`` for about 40 minutes, which made it 10 minutes longer than
``flow-6``. The commits after ``9071d94`` change only records, documents and
comments.
