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
     - A credit belongs to the queue from ``ST_WRITTEN`` until release and to
       the core at every other time. A store dropped by a flush in its write
       stage answers ``ST_DROPPED``, and the core returns its credit.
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
     - ``make check-floorplan`` on the first placed design, die-area goal at
       RTL freeze
   * - 8
     - Banks 0 to 2 are 32 to 34 um tall. A stacked copy needs 33.6 um plus
       halos, and side by side the outer macro's pins sit 0.1 um from the inner
       one's obstruction. Turned by 90 degrees, the macros' M4 supply stripes
       run along the M5 straps.
     - medium
     - Macros stand upright (R0 or MY). Each pin edge faces the bank logic
       across at least 5 um of rows, and the two macros of a copy stand side by
       side with such a channel between them.
     - ``make check-floorplan`` in CI (orientation, keep-outs), global route
       of the first placement run with no overflow at the macro channels
   * - 9
     - In the ASAP7 technology LEF, M6 and M8 both run horizontally, so the M6
       straps never cross M8. The M9 supply pins feed no cell, and the grid
       and drop checks fail.
     - medium
     - Sparse M7 straps join M6 to M8. Their tracks are counted against the
       west trunk.
     - ``signoff run --only grid,ir`` on the first routed design, in its run
       record
   * - 10
     - Bank 3 begins about 102 um above the south edge, so the wire from a
       store register is 130 to 250 um, not up to 120. With the comparison of
       the two store ports in series before the age comparisons, the
       allocation stage sums to 980 to 1,090 ps of the 1,141 ps available.
     - medium
     - Each bank compares both store ports' sequence numbers against its
       entries in parallel, and the route only selects. A bank write register
       next to each bank is the fallback, and the visibility rule moves with
       it.
     - placed timing at SS in the first placement run, with the worst
       allocation path in its run record
   * - none
     - The size ceiling of ``cells = 102000`` was read as doubling the
       planned size.
     - not a fault
     - Left unchanged. The planned 51,000 is an estimate, and synthesis
       settings alone move the count by half. The entries per bank are set
       from the first synthesis to come nearest 51,000, and the outline and
       the utilization check bound the area.
     - cell count of the first synthesis, ``make check-floorplan``

The protocol model check came after this review and changed three rules,
among them the size of the drain output buffer. The store queue design plan
records them in its section Protocol model check. They have not been through a
review of this kind.
