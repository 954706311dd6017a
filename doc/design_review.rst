Store queue design review
=========================

The plan was reviewed before any design work. Each finding came with a case
worked through the plan that fails, and the plan was changed to fix it. The
cycles below are port cycles as the store queue interface defines them, and
the tests are the testbench runs by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Store S has its drain transfer in cycle T and is released at the end of
       T. Younger loads to its address taken in T-1 and T compare after the
       release and miss, while the L1 shows S only from T+1. Both loads read
       stale data, because the core reads the L1 and the queue side by side.
     - high
     - S stays searchable for loads taken through T+2 and is released at the
       end of T+4. The L1 must show S from T+3. The interface states the
       hand-off in port cycles.
     - ``+test=handoff`` (loads in every cycle from T-3 to T+3), pipeline
       model
   * - 2
     - A store takes a credit, gets ``ST_REPLAY_BANK`` and is flushed before
       it is presented again. The queue never held it and the core returned
       credits only for stores that never reached a port, so the pool shrinks
       until dispatch stops.
     - high
     - A credit belongs to the queue from the write of its entry until release
       or removal and to the core at every other time. A store dropped by a
       flush in its write stage answers ``ST_DROPPED``, and the core returns
       its credit. The model check later made the flush case precise (second
       table, row 1).
     - ``+test=credits`` (flush after each replay status and after
       ``ST_DROPPED``, ``disp_credits`` back at ``CREDITS`` when idle),
       message model
   * - 3
     - In one cycle ``st0`` carries S1 (seq 40), ``st1`` carries S2 (seq 41)
       to the same address, and ``ld0`` carries L (seq 45). S2 replays, yet the
       plan said that a store is seen by the loads of its own cycle.
     - medium
     - Visibility counts from the transfer that returns ``ST_WRITTEN``. L
       forwards S1. Earlier loads are left to the core's memory ordering
       check.
     - ``+test=visibility``, with the expected ``LD_FWD`` of S1
   * - 4
     - A store at an address ending in 0x1C splits into 0x18 (bank 3) and
       0x20 (bank 0) with one sequence number. Dispatch took one credit and two
       come back. A commit matches both entries, but the drain-order queue
       took one push per slot, so one half never drains and its bank fills.
     - high
     - The core takes a credit per part (``disp_take`` 0 to 3). A slot
       matches one entry or two in adjacent banks, and up to four references
       are pushed per cycle, the lower address first. The reorder buffer
       commits a split store only after both parts are written.
     - ``+test=split`` (two split commits in one cycle), message model
   * - 5
     - An AXI write arming ``perr_inject`` toggles its request, and ``rst_n``
       falls before the acknowledge. The core half resets, the AXI half keeps
       its toggle, and after the reset the core performs the write that the
       master saw fail.
     - medium
     - Both resets reach both domains, each half of the crossing is reset by
       either, and accesses answer ``SLVERR`` while the core domain or its half
       of the crossing is in reset.
     - ``+test=csr_reset`` (reset pulse at each step of a write and of a
       read, then an access in the first cycle after)
   * - 6
     - With ``rst_n`` low for 20 cycles, ``disp_credits`` shows 96 while
       dispatch takes six credits that the pool ignores. After the reset up to
       102 stores are in flight and the overrun error fires.
     - medium
     - ``disp_credits`` reads 0 during reset and ``CREDITS`` from the first
       cycle after it. Takes and returns during reset are ignored.
     - ``+test=core_reset`` (take in the last cycle of reset and in the first
       cycle after)
   * - 7
     - The 136 by 170 um box gives an L of 20,037 um². About 10,700 um² of
       cells and macros fill 53% of it before hold buffers and taps.
     - medium
     - First estimate of 142 by 178 um (48.8%). The first synthesis sets the
       box.
     - ``make check-floorplan`` in CI: 50.3% of the L on 138.7 by 172.8 um
       (run ``place-e16``), die-area goal at RTL freeze
   * - 8
     - Banks 0 to 2 are 32 to 34 um tall. A stacked copy needs 33.6 um plus
       halos, and side by side the outer macro's pins sit 0.1 um from the inner
       one's obstruction. Turned by 90 degrees, the macros' M4 supply stripes
       run along the M5 straps.
     - medium
     - Macros stand upright (R0 or MY). Each pin edge faces the bank logic
       across at least 5 um of rows, and the two macros of a copy stand side by
       side with such a channel between them.
     - ``make check-floorplan`` in CI (orientation, keep-outs, 5 um pin
       channels), global route with no overflow at the macro channels (not
       run yet)
   * - 9
     - In the ASAP7 technology LEF, M6 and M8 both run horizontally, so the M6
       straps never cross M8. The M9 supply pins feed no cell, and the grid
       and drop checks fail.
     - medium
     - Sparse M7 straps join M6 to M8. Their tracks are counted against the
       west trunk.
     - ``signoff run --only grid,ir`` on the first routed design (not run
       yet), and the connected-grid check of ``make ci-flow``
   * - 10
     - Bank 3 begins about 102 um above the south edge, so the wire from a
       store register is 130 to 250 um, not up to 120. With the comparison of
       the two store ports in series before the age comparisons, the
       allocation stage sums to 980 to 1,090 ps of the 1,141 ps available.
     - medium
     - Each bank compares both store ports' sequence numbers against its
       entries in parallel, and the route only selects. A bank write register
       next to each bank is the fallback. The visibility rule moves with it,
       and the flush then also covers the register (second table, row 2).
     - placed timing at SS in run ``place-e16``: WNS +57.4 ps, the worst
       path being the write stage into a drain copy, in the first placement
       record
   * - none
     - The size ceiling of ``cells = 102000`` was read as doubling the
       planned size.
     - not a fault
     - Left unchanged. The planned 51,000 is an estimate, and synthesis
       settings alone move the count by half. The entries per bank are set
       from the first synthesis to come nearest 51,000, and the outline and
       the utilization check bound the area.
     - cell count of the first synthesis, ``make check-floorplan``

The protocol model check came after this review and changed three rules: how
the core settles the credit of a flushed store, how it takes credits against
``disp_credits``, and the size of the drain output buffer. The store queue
design plan records them in its section Protocol model check. The changes were
then reviewed in the same way, with concrete cases worked through the changed
rules in port cycles. The three rules held as the interface states them. The
faults lay in the text around them and in the bank write register fallback,
which the changes relied on without saying so. Each fault below is fixed in the
plan or the interface.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Store S (seq 20) is taken on ``st1`` in cycle 30 and the flush of seq 20
       in 31, so ``ST_WRITTEN`` is shown only in 32. The plan and the
       interface still gave the credit to the core until that response, so a
       core built from them returns it in 31, and the queue returns it again
       when it removes the entry at edge 33. ``disp_credits`` is one too high
       from 36, which either sets ``ERR.credit_overrun`` or lets the core
       dispatch one store more than there are entries.
     - medium
     - The queue owns a credit from the edge at which its store is written
       (*s+1* for a store taken in *s*). Both documents state the rule of the
       model check: the core settles each flushed part by the response to its
       last presentation and waits for that response if it is outstanding.
     - ``+test=credits`` (store taken in *f-1* and flushed in *f*, no return
       from the core), message model
   * - 2
     - With the bank write register added, S taken in 30 is answered
       ``ST_WRITTEN`` in its write stage in 31, before the flush of seq 20
       taken in 31 acts, and is written at edge 32. The removal vector built
       in 32 holds only the entries valid in 32, so S stays valid and
       uncommitted with no credit behind it. Younger loads forward its data,
       and the commit of the reissued store matches it too, which puts two
       entries of one slot in a bank or drains a flushed store to the L1.
     - high with the register, medium until then
     - The flush also checks the store in the bank write register and adds its
       index to the removal vector as it is written, so it is cleared at *f+2*
       with the others. Only the visibility rule moves by one cycle. Moving
       every flush time by one cycle instead would also change which stores
       get ``ST_DROPPED`` and which loads see a flushed store, so it was not
       taken.
     - ``+test=credits`` and ``+test=visibility`` (write and flush edges by
       one cycle), run on the design with the register if placed timing
       calls for it
   * - 3
     - The south band was sized for a drain output buffer of 2 x 119 bits,
       without the third entry and without the entry index. With a pop in 40,
       ``dr_ready`` low from 41 to 50 and the transfer at 51, the bank must
       start its release count at 51, and only the buffer knows which entry
       left.
     - low
     - The buffer holds 3 x 124 bits, the 5-bit entry index included. The
       south band grows to 6.2 um, the stripes become 33.5 um with 8.4 um of
       rows around each macro, and bank 3 ends at 155.4 um.
     - ``+test=backpressure`` and ``+test=handoff`` (release after a delayed
       transfer), south band area in the first synthesis
   * - 4
     - The documents said that ``dr_ready`` went only to a register. Store A
       is shown in 10 and taken at edge 10. If ``dr_ready`` reached only a
       port flip-flop at edge 10, the buffer could advance no earlier than
       edge 11, and A would be taken a second time in 11.
     - low
     - ``dr_ready`` drives only the output buffer's head advance and count at
       the transfer edge, about 120 to 370 flip-flop inputs within its 586 ps.
       The pop logic reads the count register and never ``dr_ready``.
     - ``+test=handoff`` (eight stores back to back, one cycle of
       ``dr_ready`` low), ``+test=backpressure``, input budget of
       ``dr_ready`` in placed timing
   * - 5
     - The plan kept a draining entry searchable until the loads already past
       their ports had compared, which reads as a release at *T+2*. With the
       transfer at 50, a release at 52 makes the loads taken in 51 and 52
       miss in the queue, while the L1 shows the store only from 53.
     - low
     - The plan says, as the interface does, that the entry stays searchable
       for loads taken up to *T+2* and is released at the end of *T+4*.
     - ``+test=handoff`` (loads in every cycle from *T-3* to *T+3*), pipeline
       model
   * - 6
     - The interface's Flush section removed every valid, uncommitted entry at
       or after *F* at edge *f+2*. An entry matched by a commit taken in the
       same cycle *f* is still uncommitted in *f* and *f+1*, so a testbench
       model built from that section removes it while the queue drains it.
     - low
     - The section makes the exception for an entry that a commit taken in
       cycle *f* matches.
     - ``+test=visibility`` (commit and flush of one store in one cycle),
       pipeline model
   * - 7
     - The interface called the latency from commit to ``dr_valid`` free and
       then gave *c+8* at the latest without saying which store it covers.
       With two split stores committed in *c*, the four parts are shown in
       *c+5* to *c+8*, so the bound had no slack for the fourth part, and one
       extra register on the pop path would break it while the drain still
       met its rate.
     - low
     - The bound is stated per store: with the drain idle and ``dr_ready``
       held 1, the *k*-th store committed in *c* (k = 1 to 4) is presented by
       cycle *c+4+k*.
     - ``+test=split`` (two split commits in one cycle). The reference model
       only checks that the store at the head of the drain order is presented
       within six cycles of its push, so the tighter bound of the first three
       stores is not yet checked.

A later reading of the plan followed the core's side of each rule and worked
three more cases through it in port cycles. Two were open in the interface and
are now rules that bind the core, which the testbench's core model follows.
The third is row 1 of the table above at one more timing.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The core has dispatched ``CREDITS`` stores with one credit each and
       committed none. The oldest store X then turns out to cross a
       doubleword and needs a second credit. Every other credit belongs to a
       younger store, which gives it back only after it commits and drains,
       and none can commit before X. X cannot commit until both parts are
       written, and no ``ST_REPLAY_FULL`` comes back, so the flush rule for a
       full bank never applies and the core stops.
     - high
     - When the oldest uncommitted store waits for its second credit and none
       is free, the core flushes every younger instruction. It may first let
       committed stores drain, and it takes that credit before it dispatches
       another store. The message model now splits stores after dispatch, and
       without this flush it fails its liveness check.
     - ``+test=credits`` (X and the younger stores hold every credit, the
       flush, X's second part written and drained, and the core model with
       splits found up to 60 cycles after dispatch), message model
   * - 2
     - Store S drains in cycle T. Load L is offered to the L1 and to ``ld0``
       in T-1, and the L1 answers at once with data from before S.
       ``ld0_req_ready`` is 0 because the result queue is full, and the port
       takes L in T+3. L compares in T+5, after S was released at the end of
       T+4, so it gets ``LD_MISS`` and the core uses the stale L1 data. The
       interface counted the hand-off from the transfer for the queue and from
       the cycle of service for the L1, and never tied the two together.
     - high
     - The core uses an L1 read made in the cycle of the load's transfer or
       later, and reads the L1 again if it served the load before. The
       interface states this in its section Drain.
     - ``+test=handoff`` (a load held at a full ``ld0`` and taken in T to
       T+4, ``LD_MISS`` from T+3 with the new value from the L1). In every
       run the core model reads its L1 in the cycle of the transfer and checks
       each ``LD_MISS`` against the drained stores.
   * - none
     - Store X got ``ST_REPLAY_BANK``, is taken again in T-1 and written at
       edge T, and the flush of X is taken in T. The core sees the new
       ``ST_WRITTEN`` only in T+1. A core that returns the credit of a flushed
       store whose last response seen was a replay returns it in T, and the
       queue returns it again when it removes the entry.
     - not a fault
     - Left unchanged. The core settles the credit by the response to the last
       presentation, which is outstanding at the flush, so on ``ST_WRITTEN``
       only the queue returns it.
     - ``+test=credits`` (this timing, once with the response held back by
       ``st1_rsp_ready`` and once with a core that returns the credit at the
       flush, which sets ``ERR.credit_overrun``)

Register file clock gates and per-bank store copies
----------------------------------------------------

After the first sign-off the RTL changed in two places. Each register file's
read and write clocks got a clock gate of their own, because the macro's model
charges every clock edge, and each store port got one copy of tag, mask and
sequence number per bank, because one register drove all four bank stripes. An
independent review read both changes against the plan, the interface, the
macro's model and Liberty view and the constraints, before the flow ran on
them. It compared the old and new register file wrappers side by side over
200,000 random cycles in Icarus and Verilator, with no mismatch. It ran no
flow or timing, so its figures are Liberty estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Finding
     - Severity
     - Action
     - Checked by
   * - 1
     - The clock tree stage took the macro clock pins off their nets and hung
       them on buffers of the free tree. With the gates in place, that would
       clock the macros ungated and leave the 32 gates driving nothing.
     - fault
     - The stage now takes each gate's clock input off the tree and hangs the
       gate on a tap of the free tree instead.
     - clock tree record, power in the next sign-off
   * - 2
     - An ``ICGx1`` on a 25 fF macro clock pin gives about 220 ps of slew at
       TT, against 60 ps allowed.
     - risk
     - A ``BUFx8`` stays beside each macro pin, behind its gate.
     - ``clocks`` in sign-off
   * - 3
     - The write enable reaches a clock gate, which needs its enable about
       64 ps before the edge at SS. Behind the route's decision this costs the
       allocation stage about 80 ps.
     - risk
     - The write gate opens for any store in its write stage to the bank,
       from the port registers, and ``wen_in`` keeps the route's decision.
     - bench, ``slack`` in sign-off
   * - 4
     - The gates' clocks must leave the tree about 65 ps ahead of the macro
       edge, and the taps near the macros are mostly leaves near the mean.
     - risk
     - The gate's clock input loads only 2 fF, so its tap may lie up to
       120 um away.
     - the project's clock check (register file windows)
   * - 5
     - Each copy gate's enable comes from an input port through the bank
       compare of two address bits.
     - note
     - None. The enable has about 580 ps left after the port budget.
     - ``slack`` in sign-off
   * - 6
     - The function is unchanged: reads hold their last word, writes, a read
       and write of one word in one cycle, reset and shift all behave as
       before. A bank reads a port's copy only when that port's store goes to
       the bank, which is exactly when the copy was loaded.
     - note
     - None.
     - bench, ``equiv`` and ``rtl`` in sign-off
   * - 7
     - The constraints name no macro or wrapper pin, and the gates' own setup
       and hold come from their Liberty view, as for the other gates.
     - note
     - None.
     - ``sdc`` and ``constrained`` in sign-off
