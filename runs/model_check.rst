Model check of the store queue protocol and pipeline
=====================================================

We checked the ordering, replay and credit rules with two Murphi models,
``model/stq_messages.m`` and ``model/stq_pipeline.m``, before the RTL of the
banks, commit, drain and credit units is written. ``make model`` generates
each verifier with rumur 2025.02.02, compiles it with ``gcc -O2 -mcx16`` and
runs it on 4 threads with a limit of 300 s. It fails on any error, a missing
"No error found." line or a time-out.

Sizes
-----

Both models use 3-bit sequence numbers. Stores take even numbers and loads
the odd number just after the store they follow, so a load never shares a
number with a store. A window of 4 then plays the part of the 512 of the
design. All sequence numbers are rotated so that the next one to dispatch is
always 0. Every rule compares differences only, so the rotation changes
nothing but the state count.

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - Banks
     - 2 (bank 0 with 1 entry, bank 1 with 2)
     - 1 with 2 entries
   * - Credits
     - 3
     - 2
   * - Store ports, load ports
     - 2, 1
     - 2, 1
   * - Stores in flight in the core
     - 2, either may be split
     - 2, never split
   * - Loads in flight
     - searched atomically
     - 1
   * - Flushes
     - one mispredict per path, plus the REPLAY_FULL rule
     - at any live store, any cycle

Two banks are the fewest in which a store can be split. Bank 0 has a single
entry so that one younger store can fill it ahead of the oldest store, which
is the REPLAY_FULL deadlock the plan guards against. With two entries in
every bank and two stores in flight that case cannot arise, and a model
without the core's flush rule passed. Bank 1 keeps two entries for the age
matrix.

What each model checks
----------------------

The message model has the core and the queue exchange store writes and their
responses (WRITTEN, REPLAY_BANK, REPLAY_FULL, DROPPED), commits, flushes,
drains, loads and credit takes and returns. Each queue action is atomic. The
core commits in order and only after WRITTEN for every part. It presents
replayed parts again, and flushes everything after the oldest store once
that store gets REPLAY_FULL. A response that the core does not expect, a
commit that matches the wrong number of entries and a return beyond CREDITS
are errors. It checks:

- credits: pool + entries in use + credits the core holds = CREDITS, after every step,
- ownership: every uncommitted entry belongs to exactly one live store part, and every written part has exactly one entry,
- data: a load selects the youngest older overlapping entry in program order, with committed entries older than every load whatever their sequence number,
- order: drains follow the core's commit order, with the lower-address half of a split store first,
- deadlock: from every reachable state the queue can get back to empty (rumur liveness).

The pipeline model fires one rule per clock edge with that cycle's inputs
(store on each port, load issue, up to two commits, flush, ``dr_ready``,
dispatch). It has the entries with valid, committed, draining, kill and the
release and guard timers, the age bit, the macro words, the write stage with
its flush drop, the commit and flush registers, the drain-order queue, the
read stage and the drain output buffer, and the registered credit pool. A
ghost of the core's written stores, its commit order and an L1 that shows a
drained store to loads taken three cycles after its transfer gives the value
each load must return. It checks:

- a load returns the youngest older store that was WRITTEN in or before the cycle the load was taken, from the queue or from the L1,
- a load never reads a word written at the edge of its read, nor one reallocated after its compare,
- drains leave in commit order and the output buffer never overflows,
- credits: pool + popcount register + entries in use + credits the core holds = CREDITS, and a take or return never leaves the pool outside 0 to CREDITS,
- every live uncommitted entry belongs to a live store,
- an idle cycle with ``dr_ready`` high changes the queue's state whenever the queue holds work of its own.

Results
-------

Both models pass with the rules below.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
   * - ``stq_messages.m``
     - 191 bits
     - 721,061
     - 15,444,584
     - 57 s
   * - ``stq_pipeline.m``
     - 234 bits
     - 693,804
     - 5,096,902
     - 65 s

Counterexamples and fixes
-------------------------

**A flushed store's credit counted twice.** The plan has the core return
the credit of a store flushed while its last response was a replay. The
message model with that wording, then sized with two entries in each bank
and 4 credits, failed "credits conserved" after 7,497 states. Bank 0 held a
committed store and store C, store B got REPLAY_FULL there, and the
younger store C was on port 1 with its WRITTEN response not yet delivered.
The core flushed everything after B. It returned C's credit because C's last
response (none) was not WRITTEN, and the flush removed C's entry, which
returned the same credit to the pool::

   Rule "write one", q: 1 fired.        response[1].status:WRITTEN
   Rule "write one", q: 0 fired.        response[0].status:REPLAY_FULL
   Rule "flush younger" fired.          pool:2   (one credit is free)

Fix: the core settles a flushed part by the response to its last
presentation, and waits for that response if it is still outstanding. On
WRITTEN the queue returns the credit when the flush removes the entry. On
REPLAY_BANK, REPLAY_FULL or DROPPED the core returns it. A part never
presented is returned at the flush.

**A credit taken against a stale count.** ``disp_credits`` shows a take one
cycle after the pool has it. A core that takes whenever ``disp_credits`` is
at least the number it needs failed "credit take beyond the pool" after 174
states, on its third take in three cycles with two credits. Fix: in cycle t
the core takes at most ``disp_credits`` minus its own take of cycle t-1.

**The oldest store waiting for its second credit.** Once the message model
split stores after dispatch, a younger split store could take the one credit
that a drain freed while the oldest store waited for its own second credit.
With every other credit held by younger stores the queue never emptied. Fix:
when the oldest uncommitted store waits for its second credit and none is
free, the core flushes every younger instruction and takes that credit before
it dispatches another store. The table above gives the message model after
this change (it had 228,003 states and took 18 s before the late splits).

Checks that we broke on purpose
-------------------------------

Each model was run with one rule changed, to see that the checks notice. Two
of the changes are kept as patches, and ``make model-case`` checks that each
still fails. The other copies lived only under the build folder.

.. list-table::
   :header-rows: 1

   * - Change
     - Model
     - Result
   * - no flush after REPLAY_FULL
     - messages
     - liveness "queue empties" violated
   * - no flush for a split store's second credit
       (``tests/cases/model_no_split_flush.patch``)
     - messages
     - liveness "queue empties" violated (717,741 states)
   * - committed entries ordered by sequence number
     - messages
     - wrong store selected (8,359 states)
   * - age bit read backwards
     - both
     - wrong store selected or returned
   * - upper half of a split store pushed first
     - messages
     - drain out of program order
   * - reuse guard 2 cycles
     - pipeline
     - passes (648,202 states)
   * - reuse guard 1 cycle
     - pipeline
     - load reads a word written at the same edge
   * - release at T+3 instead of T+4
       (``tests/cases/model_early_release.patch``)
     - pipeline
     - load returned the wrong store
   * - output buffer of two entries
     - pipeline
     - passes, see below

So the reuse guard of 3 cycles has one cycle to spare, and the release at
T+4 has none.

Limits
------

- The pipeline model cannot form a stream of three drains with two entries,
  so it never tests whether a store leaves every cycle. We worked this out by
  hand. A pop in cycle p reaches the output buffer at edge p+1, and the
  buffer learns of a transfer only through the registered ``dr_ready``. A
  buffer of two entries then either overflows when ``dr_ready`` falls or
  leaves a bubble every third cycle. The model uses three entries and pops
  only while buffer plus read stage hold fewer than three. It shows that
  this never overflows, but not the throughput.
- The pipeline model's deadlock check is the frozen-cycle assertion, not
  liveness. rumur proved about 800 liveness constraints a second on its
  694,000 states, which would take well over five minutes.
- The pipeline model has one bank, full byte masks, no split stores, one
  load in flight and ``rsp_ready`` held high. The sequence window never
  wraps there, because two credits keep it under four. Wrap is covered by
  the message model.
- A store's data is its sequence number, so an old and a new store with the
  same number cannot be told apart in the pipeline model's data check.
- Neither model covers parity, ``fwd_disable``, the load result queue, the
  register slice or reset.
