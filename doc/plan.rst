Store queue design plan
=======================

The store queue ``stq`` holds the stores of one core of our 96-core server
processor from the moment their address and data are known until they are
written to the L1 data cache. It forwards store data to younger loads, and it
drains committed stores to the L1 in program order. There is one queue per
core.

The block is flat, on ASAP7 at 850 MHz, with about 51,000 standard cells and 16
SRAM macros. In every cycle it takes three load searches and two store writes,
and drains one store, as long as the loads and stores are spread over its four
banks. Everything that the ports and registers show, cycle by cycle, is
specified in the store queue interface. This plan explains how the queue is
built and laid out, and derives its sizes and margins.

Figures marked *(estimate)* rest on the macro's timing model, which has a
typical view only. Sizes given before the first synthesis are called first
estimates.


Organization
------------

The queue has four banks of ``ENTRIES`` entries (24 planned, 16 to 32
accepted, 16 set by the first synthesis). Address bits 4:3 choose the bank, so a store lives in the bank of its
address and a load searches only that bank. Bits 47:5 are the 43-bit tag, and
the byte mask stands for bits 2:0. Misaligned accesses are split by the core
before they reach us. The two halves of a split store keep the sequence number
of their reorder buffer entry, so they are two stores with one sequence number,
always in adjacent banks.

Each entry keeps these fields in flip-flops, where every load can search them:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Bits
     - Use
   * - ``tag``
     - 43
     - address bits 47:5
   * - ``mask``
     - 8
     - bytes written
   * - ``seq``
     - 10
     - sequence number
   * - ``valid``
     - 1
     - the entry holds a store
   * - ``committed``
     - 1
     - the reorder buffer has committed the store
   * - ``draining``
     - 1
     - the store has been handed to the L1 and waits for release

The data lives in SRAM. A bank has four ``fakeregfile_32x46`` macros (32 words
of 46 bits, one read and one write port). Two of them side by side hold one
copy of the 64 data bits and their 8 parity bits, and the copy is duplicated.
The forwarding copy is read by load searches and the drain copy by the drain.
Both copies are written together through their write ports, so each reader has
a read port of its own. Entry *i* of a bank is word *i* of its macros.

.. list-table:: Macro word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 31:0
     - data bits 31:0 (low macro) or 63:32 (high macro)
   * - 35:32
     - even parity of the four bytes above, one bit per byte
   * - 45:36
     - written as 0

Every write writes the whole word, so ``wmask_in`` is held at all ones. That
leaves 48 live inputs on each macro (36 write data, 5 write address, write
enable, 5 read address, read enable), 768 in all.

Each bank also keeps an age matrix, one bit for each pair of entries, saying
which of the two is older. The row and column of an entry are written when it
is allocated and never recomputed. A new store is younger than every committed
entry and is ordered against the uncommitted ones by sequence number. Sequence
numbers compare by the sign of their 10-bit difference, which is correct
because the reorder buffer holds at most 512 instructions. Committed entries
are never compared by sequence number, since a stalled drain can keep them
longer than the sequence space lasts. By definition they are older than every
load and store in flight. An entry counts as committed from the cycle after its
commit is taken, one cycle before its committed bit is set, so the compare for
a new store also reads the commit match register.


Units
-----

Every module lives in its own file under ``rtl/``, and the parameters live in
``rtl/stq_pkg.sv``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Module
     - Count
     - Function
   * - ``stq``
     - 1
     - top level, port registers and wiring
   * - ``stq_load_port``
     - 3
     - load request register, result queue of ``RQ_DEPTH``, request ready
   * - ``stq_load_arb``
     - 1
     - per bank, picks the oldest of the loads that address it and replays the
       others
   * - ``stq_bank``
     - 4
     - entries, age matrix, search pipeline, allocation, commit match, flush,
       drain read
   * - ``stq_store_port``
     - 2
     - store request register, one copy of tag, mask and sequence number per
       bank, parity generation, response queue of ``SQ_DEPTH``
   * - ``stq_store_route``
     - 1
     - bank choice. With both stores on one bank, the older writes and the
       younger replays.
   * - ``stq_commit``
     - 1
     - commit and flush registers, drain-order queue
   * - ``stq_drain``
     - 1
     - drain pipeline and output buffer
   * - ``stq_credit``
     - 1
     - dispatch credit pool
   * - ``stq_csr``
     - 1
     - AXI4-Lite slave and registers, crossing to ``clk``
   * - ``stq_sram_32x46``
     - 16
     - wrapper of ``fakeregfile_32x46``, with a clock gate on each of its
       two clocks
   * - ``stq_clock_gate``
     - many
     - wrapper of ``ICGx1_ASAP7_75t_R``
   * - ``stq_sync``, ``stq_reset_sync``, ``stq_reset_cross``
     - few
     - two-flop synchronizer, reset synchronizer, and reset copy for the
       other clock domain

Datapath flip-flops have no reset. Control flip-flops use a synchronous reset,
because ASAP7 has no scan flip-flop with an asynchronous one. Only the reset
synchronizers' flip-flops reset asynchronously, and they stay out of the scan
chains. In a reset's own domain both flip-flops clear at once, so the domain is
already in reset at the first edge after its reset port falls. The copy that a
reset sends to the other domain (``stq_reset_cross``) clears only its first
flip-flop. Its second is a plain scan flip-flop, so the copy changes only at
edges of the receiving clock. We need that because the copy steers flip-flops
of the register slice that it does not clear, and a copy that rose with the
port could be caught by some of them at an edge and missed by others.


Load search
-----------

A load goes through six stages, one per cycle, counted from the cycle in which
its port takes it. Every load takes all six, including those that lose
arbitration, so results on a port come back in request order without any
reordering.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - The request is captured in the port register at the west edge.
   * - 1
     - arbitrate
     - Per bank, the oldest load that addresses it wins. The winner is
       captured in the bank's search register, which is replicated once per
       group of eight entries to cut the fanout of each address bit. Losers
       carry ``LD_REPLAY_BANK`` down a short status pipeline.
   * - 2
     - compare
     - Every entry checks tag equality, byte overlap, full coverage of the
       load's bytes and whether it is older than the load. The match and cover
       vectors are registered.
   * - 3
     - select
     - The age matrix picks the youngest older match. The one-hot select and
       the status flags are registered.
   * - 4
     - read
     - The encoded select drives the forwarding copy's read address, and the
       macros capture it at the end of the cycle. The read is enabled only
       when the select found a match.
   * - 5
     - result
     - Macro data, parity check, bank-to-port multiplexer and status. The
       result register sits at the west edge and feeds the port's result
       queue.

The compare is an associative search over every entry of the bank, much like
the tag match in an issue queue. The paper Energy-efficient Instruction
Dispatch Buffer Design for Superscalar Processors (ISLPED 2001) gives
background on the energy of such comparators. We keep the usual static
comparators and rely on clock gating of the search registers when no load
arrives.

The forwarding copy is read only by searches, and a freed entry is held back
from allocation for ``REUSE_GUARD`` cycles, whether the drain released it or a
flush removed it. A load that selected an entry just before it was freed
therefore still reads the old data, and never a word that is being written in
the same cycle. The guard of 3 cycles has one cycle to spare.


Store write
-----------

A store taken in cycle 0 is in its write stage in cycle 1. The stage routes it
to its bank, picks the lowest free entry, sets the age matrix row and column,
writes the entry's flip-flops and writes both macro copies, all at the end of
cycle 1. The store port has already generated the byte parity.

The write stage is the tightest path in the block. Each bank therefore compares
the sequence numbers of both store ports against its entries in parallel, and
the route only selects among finished results. Each store port keeps one copy
of the tag, mask and sequence number per bank, loaded only by a store to that
bank, so that no register drives the comparators and entries of more than one
bank. A single register did before, through a chain of seven buffers across
the four bank stripes, and that chain was the worst path of the first
sign-off. The clock-gate enable of each
entry comes out of the same free-entry pick, so it is timed like any other data.
If placed timing still misses, a bank write register next to each bank adds one
write cycle. The visibility rule of the interface then moves by one cycle with
it, so the RTL keeps the write stage in one place where such a register can be
added.

The flush must then move with it as well. A store taken in cycle *f-1* is
answered ``ST_WRITTEN`` in its write stage, before a flush taken in *f* acts,
and it sits in the bank write register while the flush builds its removal
vector in *f+1*. That store is not yet valid, so it would escape the flush,
keep its credit and forward to younger loads. The flush therefore also checks
the store in the bank write register and, when it is at or after the flush
number, adds its index to the removal vector as it is written. The entry is
cleared one edge later with the others, at *f+2*, so every flush time at the
ports stays as the interface gives it.

The response is registered at the end of the write stage and waits in the
port's response queue. A store that the core must present again simply comes
back later. A bank can fill with stores younger than the oldest store that the
core has not committed, and that store then gets ``ST_REPLAY_FULL`` for ever.
The core breaks this by flushing everything younger than it. The bank is then
left with committed stores only, and these drain. The message model shows that
without this rule the queue deadlocks and that with it every state can return
to empty.


Commit, flush and drain
-----------------------

The reorder buffer commits up to two stores a cycle by sequence number. The
commit registers sit at the north edge. In the next cycle both slot numbers
run to every bank, each bank compares them with its uncommitted entries, and
the match vectors are registered in the bank. In the cycle after that the
matches set ``committed``, and ``stq_commit`` pushes each matched entry's bank
and index into the drain-order queue. A slot matches one entry, or two for a
split store, so up to four references go in per cycle. The queue is a circular
buffer of ``4*ENTRIES`` references, so it can never overflow.

The drain pops one reference per cycle, reads the drain copy at that index and
multiplexes in the entry's tag and mask. A pop in cycle *p* drives the read
address, which the macro captures at the end of *p*, and the word enters the
output buffer one edge later. ``dr_ready`` steers only the output buffer's
head advance and count, at the transfer edge. The pop logic reads the count
register and never ``dr_ready``, so it cannot count on a transfer in the cycle
in which it pops. It pops only
when the stores in the buffer plus the one in the read stage are fewer than
three, and the buffer therefore holds three stores. With two, the steady state
of one store showing and one in the read stage would block every third pop,
and the drain would miss its rate of one store per cycle.

Because the drain order is the commit order, which is program order, the drain
never compares sequence numbers across banks. This removes the one-cycle loop
of picking the oldest committed head among four banks, and leaves a queue
pointer in its place.

After its drain transfer in cycle *T* an entry is marked ``draining``. It is
never drained again, but it stays searchable for every load taken up to *T+2*,
and a small per-entry counter releases it at the end of *T+4*. The counter
starts at the transfer, which can come long after the pop when ``dr_ready`` is
low, so each store in the output buffer carries its entry index back to its
bank. The interface gives the cycles of this hand-off at the ports, including
the cycle from which the L1 must show the store.

A flush removes every uncommitted store at or after its sequence number. The
flush register sits next to the commit registers. In the next cycle it drops a
matching store in the write stage and, in every bank, registers a removal
vector over the uncommitted entries. The vector leaves out any entry that a
commit of the same cycle matched, so the commit acts first. The entries are
cleared at the following edge.


Dispatch credits
----------------

A credit stands for one entry, and the pool holds ``4*ENTRIES``. The core takes
credits at dispatch. The queue owns a credit from the edge at which its store
is written (edge *s+1* for a store taken in cycle *s*, the edge that also
registers the ``ST_WRITTEN`` response) until the entry is released or removed.
At a flush, the core settles each flushed part by the response to its last
presentation, and waits for that response if it is still outstanding. A part
answered with a replay or ``ST_DROPPED`` gets its credit back from the core
once the core has seen that answer, and a part that was never presented gets
it back at the flush. For a part answered ``ST_WRITTEN`` the core returns
nothing, because the flush removes the entry and the queue returns the credit.

``stq_credit`` keeps the pool in one register. Each bank reports the entries
that it released or removed, their number is registered as a popcount, and the
pool adds it in the following cycle. ``disp_credits`` is the pool registered
once more, so the output comes from a flip-flop near its pins.
Credits bound the entries in use but do not reserve space in a bank, which is
why ``ST_REPLAY_FULL`` exists.


Register slice
--------------

``stq_csr`` is an AXI4-Lite slave with a 12-bit address and 32-bit data on
``aclk``, which runs at 425 MHz from the debug fabric and is asynchronous to
``clk``. The registers themselves (``CTRL``, ``ERR`` and the counters) live in
the core domain next to the events that they count. An access crosses by a
toggle request and acknowledge, each through a two-flop synchronizer. The
address, write data and read value are held stable while they cross, so they
need no synchronizer of their own. Their paths are bounded by a maximum delay
of one ``clk`` period and have no hold check across the domains.

Each half of the crossing is held in reset by either reset. While the core
domain or its half of the crossing is in reset, the slave answers ``SLVERR``
itself and the request never reaches the core domain. An access that waits
behind another one remembers a core reset that meets it, and is answered
``SLVERR`` when its turn comes, even if the core domain is up again by then.

The AXI half learns of a core reset only at an ``aclk`` edge, so it may launch
one more request after ``rst_n`` has fallen. After a core reset the core half
therefore arms only once its synchronized copy of the AXI half's reset has
risen and fallen again, by which time that request has been withdrawn. A toggle
issued before a reset therefore cannot act after it.


Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 1,176 ps
     - 10 ns
   * - AXI4-Lite
     - ``aclk``
     - 2,352 ps, asynchronous
     - 10 ns

The modes are ``func`` and ``shift``. Each clock domain has its own active-low
reset, ``rst_n`` for ``clk`` and ``aresetn`` for ``aclk``. Both are synchronized
into both domains, so there are four reset synchronizers of two flip-flops
each. The two in their own domain clear both flip-flops asynchronously, and the
two copies for the other domain only the first. ``scan_mode`` bypasses them. Every
port's ready is low while the logic behind it is in reset.

Clock gates sit per entry (allocation), per pipeline stage, per counter
group, per bank copy of each store register and on both clocks of every
macro. Each is a ``stq_clock_gate`` whose test enable is ``scan_en``, so every
gate is open in ``shift``.

Full scan has 16 chains. Chains 0 to 14 run from ``scan_in[14:0]`` to
``scan_out[14:0]`` on ``clk``, and chain 15 runs on ``aclk``. The flow swaps
every flip-flop except the six asynchronous ones of the reset synchronizers
for its scan twin and stitches the chains by location after global placement,
in each domain. At
the first estimate of about 12,700 flip-flops on ``clk``, a ``clk`` chain holds
about 850, and the ``aclk`` chain holds the few hundred flip-flops of the AXI
side. No chain ends on a synchronizer's first stage. The ASAP7 scan flip-flops
have only an inverted output, so a chain may invert between its ports, and the
shift check allows for it. ``scan_en`` is held 0 in ``func`` and 1 in
``shift``, and ``scan_mode`` is 0 in ``func``. The RTL has the scan ports, with
``scan_out`` tied low until the flow stitches the chains.


Throughput and latency
----------------------

With loads and stores spread over the banks, the queue takes three searches and
two store writes per cycle and drains one store per cycle. A load's result is
presented six cycles after its port takes it. The sustained workload of the
testbench measures these in a window of full load: three loads to three
different banks in every cycle, two stores to two different banks with free
entries, and committed stores draining with ``dr_ready`` high. It prints them
as ``FIGURE search_per_kcycle``, ``FIGURE store_write_per_kcycle``,
``FIGURE drain_per_kcycle`` (each scaled to 1,000 cycles) and
``FIGURE load_latency_cycles``. The goals are at least 3,000, 2,000 and 1,000
per 1,000 cycles, and a latency of at most 6 cycles.


Floorplan
---------

The outline is an L. Its bounding box is about 1.25 times as tall as wide, and
its northeast corner, a third of the width by two fifths of the height, belongs
to the core's data TLB. That notch is a hard placement and routing blockage on
every layer and has no pins on its edges. The first estimate of the box is 142
by 178 um (see `Area and outline`_).

The data flow sets the plan. Loads come from the west and their results return
there, stores come from the south and the drain leaves there, and control
comes from the north.

.. code-block:: text

     y (um)
     178 +----+---------------------------+---------------+
         |    | control strip, north pins |               |
     155 |    +---------------------------+     notch     |
         |    | Fw Fw    bank 3     Dr Dr |               |
     107 |    +---------------------------+-------+-------+
         | L  | Fw Fw    bank 2             Dr Dr |   Q   |
      73 |    +-----------------------------------+       |
         |    | Fw Fw    bank 1             Dr Dr |   Q   |
      40 |    +-----------------------------------+       |
         |    | Fw Fw    bank 0             Dr Dr |   Q   |
       6 +----+-----------------------------------+-------+
         | south band: store ports, drain output          |
       0 +------------------------------------------------+
         0   12                                  132    142  x (um)

L is the load band, Fw and Dr are the forwarding and drain macros, and Q is the
drain-order queue. The figures are those of the first estimate.

* The banks are horizontal stripes of equal logic area. Banks 0 to 2 fill the
  full-width lower part from south to north, and bank 3 sits west of the notch.
  Every stripe reaches the west edge, so a load's address runs along a trunk up
  the west side and then east into its bank.
* The load ports' registers and result queues form a band along the west edge,
  each port beside its pins. The port pins are grouped by port, from port 0 in
  the south to port 2 in the north.
* The store ports and the drain output buffer form a band along the south
  edge. The drain-order queue sits at the east end of banks 0 to 2.
* The register slice, the commit and flush registers and the credit pool sit
  in the strip above bank 3, below their pins.

The stripes guide placement and are not fences. Stripe heights are derived in
`Stripe heights`_.

Bank logic
~~~~~~~~~~

The stripes place the register files, and global placement puts the standard
cells anywhere in the L. It does not keep a bank's logic in its stripe. The
entries, comparators and age matrices of all four banks gather in the middle of
the core, between the load band and the drain copies, whatever the height of
their macros. The drain read multiplexers and the commit logic fill the east side
below the notch, next to the drain copies. The middle is where a bank's nets
meet. Its search registers are fed from the load band in the west, its writes
come from the store ports in the south, the commit and flush numbers come from
the north strip, and its drain multiplexer leads east. Timing-driven placement
puts the entries where these wires are shortest, and the macros need only
short buses to them. The layout picture shows the result, with the cells
coloured by unit and the macros labelled by role and bank.

.. image:: img/stq_routed.png
   :width: 60%

We placed the banks once inside fences (run ``bank-regions-1``) to see what
keeping them in their stripes would cost. Each bank had one region, from the
west side of its forwarding copy to the east side of its drain copy, centred on
the macros and just tall enough for its cells at the placement density. A gate
belonged to a bank when every register or macro pin that it drives on the
nearest logic level was that bank's. That put 28,063 cells into the four
fences, and the logic shared by the banks stayed outside. Run ``bank-base-1``
is the same placement without fences. Both start from the same scan-inserted
database, and timing is taken at SS with the functional constraints.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``bank-base-1``
     - ``bank-regions-1``
   * - wire length after global placement (HPWL)
     - 374,396 um
     - 526,892 um
   * - worst setup slack, placement parasitics
     - +64.6 ps
     - +29.5 ps
   * - global route after legalization, wire length
     - 578,185 um
     - 773,022 um
   * - global route after legalization, usage of M2 to M7
     - 29.0%
     - 40.3%
   * - worst setup slack, global route parasitics
     - +43.2 ps
     - -32.5 ps
   * - bank cells inside their own stripe
     - 18% to 56%
     - 100%

Neither run overflows the global route after legalization. Inside the fences
the banks' cells gathered at the forwarding copies and left the drain copies of
banks 0 to 2 standing alone, and the shared logic was squeezed into the rows
between the fences. The worst path of the fenced run ends on that long wire,
at a drain copy's write data. Wire length rose by 41% and the worst setup slack
fell by 35 ps, so the block is placed without fences. Note that the global
placer charges the notch's placement blockage in full to every region, so a
region on this outline also needs the blockage lifted during global placement.

Macros
~~~~~~

The macro is 6.08 um wide and 16.8 um tall, and all of its 152 signal pins lie
on one 16.8 um edge on M4. Its supply stripes run horizontally on M4. The
macros therefore stand upright (R0 or MY), where the stripes cross the vertical
M5 straps. Turned by 90 degrees, the stripes would run along the M5 straps and
never meet them.

Each pin edge faces the bank logic across at least 5 um of standard-cell rows,
on top of the halo. The two macros of a copy stand side by side with such a
channel between them. Stacked, a copy would need 33.6 um plus halos and would
not fit a stripe.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Macros
     - Orientation
     - Place
   * - forwarding copy, low and high
     - MY (pins east)
     - west end of the bank, pins toward the bank logic. The low macro's pins
       face the channel between the two, and the high macro's pins face the
       bank's rows.
   * - drain copy, low and high
     - R0 (pins west)
     - east end of the bank, pins toward the bank logic. The high macro's pins
       face the channel between the two, and the low macro's pins face the
       bank's rows. In bank 3 the drain copy ends at the notch, one halo short
       of it.

All macros are centred in the height of their stripe and placed on the
manufacturing grid. At the first estimate the places in bank 0, with the halo
left out, were as below, with the forwarding copy then planned in R0 and the
drain copy in MY. The floorplan stage (run ``place-e16``) mirrors both, so
that every pin edge faces the bank logic, and places them from the core's
edges. The other banks repeat them at their own height.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - forwarding, low
     - R0
     - 17.0 to 23.1
     - 14.6 to 31.4
   * - forwarding, high
     - R0
     - 28.1 to 34.2
     - 14.6 to 31.4
   * - drain, low
     - MY
     - 109.8 to 115.9
     - 14.6 to 31.4
   * - drain, high
     - MY
     - 120.9 to 127.0
     - 14.6 to 31.4

Pins
~~~~

Signal pins are on M4 on the west edge and on M5 on the south and north edges.
The notch edges and the east edge carry none.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Edge
     - Ports
     - Pins
     - Spacing
   * - west
     - three load ports, 144 pins each
     - 432
     - 0.41 um over 178 um
   * - south
     - two store ports (143 each) and the drain (120)
     - 406
     - 0.35 um over 142 um
   * - north
     - commit and flush (33), credits (18), AXI4-Lite (106), clocks, resets
       and scan (38)
     - 195
     - 0.49 um over 95 um

Every edge has at least seven routing tracks per pin, so the pin counts do not
set the outline.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. In the ASAP7
technology LEF both M6 and M8 run horizontally, so M6 straps never cross M8,
and the sparse vertical M7 straps exist to join them. The notch has no grid.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - rails along every row
   * - M4
     - horizontal
     - the macros' own supply stripes
   * - M5
     - vertical
     - straps 0.12 um wide at a 5.4 um pitch, and a pair over every macro that
       joins its M4 stripes
   * - M6
     - horizontal
     - straps 0.288 um wide at a 5.4 um pitch
   * - M7
     - vertical
     - straps 0.544 um wide, one pair every 10.8 um, joining M6 to M8
   * - M8
     - horizontal
     - straps 1.6 um wide, one pair every 10.8 um
   * - M9
     - vertical
     - straps 1.6 um wide, one pair every 10.8 um. These are the block's
       supply pins.

The vias from M6 to M7 and from M8 to M9 are spread to the pitches that the
ASAP7 rule deck needs. The M7 straps share their tracks with the west trunk.
The trunk carries about 500 north-south signals: the 192 request bits of the
three load ports and the results of four banks of about 77 bits. A 12 um band
offers about 250 tracks on M5 and 187 on M7, and M3 takes the rest. At a
10.8 um pitch no more than two M7 pairs, about 40 tracks, fall over the band.

The limit for static IR drop is 3% per rail, counting 1.2 mW for each macro
(19.2 mW for the 16). In a hierarchy the drops of the levels add, so the limit
is shared out between them, and the block's 3% is its own share: the drop from
its supply pins, the M9 straps, to its cells. Sign-off therefore feeds each
net over all of its M9 straps, and the chip must deliver the supply at every
strap within its own share (see the integration notes). A feed from a few
assumed bumps would put the chip's spreading inside the block's share, so that
figure is kept in the run record for comparison only. The upper straps were
first placed every 21.6 um. The drop analysis of the routed design showed
that the macros beside the notch and on the east edge then had no M7 strap
within 15 um and drew their current sideways through M6 (4.35% of drop), so
M7 to M9 now repeat every 10.8 um (2.09% on the same design, run
``ir-grid``).

The macro's Liberty view charges 1.345 pJ on every edge of either clock pin,
whatever ``ren_in`` and ``wen_in`` say, so an ungated macro draws about 4.6 mW
at 850 MHz *(estimate)*. Each macro clock therefore has its own clock gate. The
read gate opens with the read enable. The write gate opens for any store in
its write stage to the bank, which the port registers give early in the cycle,
and ``wen_in`` still carries the route's decision.


Clocking
--------

``clk`` enters on the north edge west of the notch. A ``BUFx12`` beside the
pin (and one beside the ``aclk`` pin) takes the wire to the root, so the
chip's driver sees one buffer input. The tree builder drives four bank
subtrees and the two bands from one root, with its wire estimate set for M5. It builds a tree below each of the clock gates first
and then balances the gates against the free flip-flops, so a flop behind a
gate sees about a dozen buffers between the pin and its clock pin. The tree
therefore uses SLVT buffers (``BUFx12``, ``BUFx8`` and ``BUFx4``). Under 5%
OCV on both edges, every picosecond of insertion that two registers do not
share costs a tenth of a picosecond of setup and of hold.

The macros' clock gates are taken off the net before the tree is built and
hung on the register tree afterwards, so that the tree builder does not
balance the macros apart from the flip-flops. A macro clock pin loads 25 fF, as
much as some fifty flop clock pins, which an ``ICGx1`` would drive with a slew
of over 200 ps. So each of the 32 pins gets a ``BUFx8`` of its own next to the
macro, behind its gate. The gate is fed from the tap of the free tree that
arrives one gate and one buffer delay (about 65 ps at SS) ahead of the time
wanted, and is moved once to make up the error measured on the first choice. Each macro has separate read and write clocks,
and they are treated differently:

* ``wclk`` stays balanced with the flip-flops, because the write inputs come
  from the allocation stage, which has no setup time to give away.
* ``rclk`` is aimed 60 ps early and may arrive up to about 100 ps early. The
  read address has setup time to spare, the early edge covers the macro's
  50 ps hold on the read inputs, and the result stage after the macro gains
  the same time *(estimate)*.

Port registers sit on branches balanced to the mean clock arrival, because the
port budgets count from it and sign-off holds port registers to a small spread
around it. After the tree, a port register more than 20 ps from the mean is
moved to a leaf of its own branch within 40 um that arrives nearer to it, at
most four to a leaf.

The tree targets at SS, with the late derate of the constraints as sign-off
applies it, are these:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target
   * - insertion delay of ``clk`` at any register
     - at most 450 ps
   * - skew of ``clk`` over all registers
     - at most 100 ps
   * - ``wclk`` of every macro
     - within 10% of the registers' mean arrival
   * - ``rclk`` of every macro
     - between 75% and 100% of the registers' mean arrival

The skew target is the spread that sign-off allows port registers, 5% of the
period on either side of the mean, applied to every register. The insertion
target is what the first trees reached with the gated branches.

``aclk`` has a small tree of its own in the strip above bank 3, for the AXI
slave and its synchronizers.


Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The notch takes (1/3) x (2/5) = 2/15 of the bounding box, so the L has 13/15 of
it. With the height at 1.25 times the width *W*, the L's area is
(13/15) x 1.25 W² = (13/12) W².

The first estimate counts about 13,000 scan flip-flops, 38,000 gates without
the ``xp`` sizes that the platform bars, and the 16 macros:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Arithmetic
     - Area (um²)
   * - scan flip-flops (``SDFHx1``, 1.35 x 0.27 um)
     - 13,000 x 0.3645
     - 4,740
   * - gates, about 0.42 um of row each
     - 38,000 x 0.114
     - 4,330
   * - macros (6.08 x 16.8 um)
     - 16 x 102.1
     - 1,634
   * - total
     -
     - 10,700

The flip-flops come mostly from the entries (4 x 24 x 64 = 6,144), the age
matrices (4 x 276 = 1,104), the load result queues (3 x 8 x 77 = 1,848) and
the drain-order queue (96 x 7 = 672). The search pipelines, ports, commit,
drain, credits and registers make up the remaining 3,200 or so.

At 50% utilization of the L, counting cell area and macro area over the L's
area, the L needs 21,400 um². Then W² = 21,400 x 12/13 = 19,750, so W is 140.5
um and the height 175.7 um. We round up to 142 by 178 um. This box has 25,276
um², the notch is 47.3 by 71.2 um, and the L has 21,906 um², which puts the
estimate at 48.8%. The spare 1.2 points cover the tap cells (about 0.4%) and
the first hold buffers (at most 768 inputs x 5 ``BUFx2``, about 1.3%).

Synthesis sets the Vt mix at the same time, with SLVT at most 35% of the
instances.

The first synthesis (run ``synth-e24`` in the first placement record) gave
79,616 standard cells at 24 entries per bank, 72,425 without buffers, with
13,197 flip-flops and 10,719 um² of cells. The flip-flop count matches the
estimate, but the gates came to about 1.7 times the estimate. One entry per
bank costs about 2,700 cells, so 16 entries, the smallest that the
specification accepts, come nearest 51,000. At 16 entries (run
``synth-e16``) synthesis gives 58,286 standard cells, 53,173 without buffers,
9,689 flip-flops and 7,764 um² of cells. ``ENTRIES`` is therefore 16, and the
queue holds 64 stores.

With every flip-flop counted at the size of its scan twin the cells take
8,470 um², and the macros 1,634 um². The floorplan stage sizes the box for 50%
of the L from these figures: 138.7 by 172.8 um (1.246 times as tall as wide),
with a notch of 46.2 by 69.1 um and an L of 20,099 um² of rows, which starts
at 50.3%.

This box was fixed at RTL freeze as the block's outline, 23,963 um² at most.
The floorplan stage now takes it as given, so a later netlist moves the
utilization and not the outline that the chip plans around.

Cells by unit
~~~~~~~~~~~~~

To see where the cells go, we synthesize the RTL at 16 entries a second time
with every module kept (``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0``) and count the cells of each module.
``scripts/unit_cells.sh`` runs this and the flat synthesis side by side and
prints the table. The figures below are from its run ``unit-cells`` on the RTL
of commit ``8c0369a``. A bank is one module, so its logic is split by fanout. A gate
counts for the part whose registers, outputs or macro pins it drives, and a
gate that drives several parts (mostly a buffer on an entry field) is counted
in a row of its own. The row of the age matrices therefore includes the
comparison of both store ports' sequence numbers with every entry, because that
comparison only sets age bits. Other cells are all cells that are neither
flip-flops nor clock gates, buffers and inverters included.

Kept modules cannot share or remove logic across their ports, so the
hierarchical total is 4,122 cells (7.1%) above the flat synthesis of the same
RTL, which has 58,415. Of the difference, 2,199 cells are buffers and
inverters. Another 64 are flip-flops that hold the fifth index bit in the
drain-order queue. That bit is constant at 16 entries, and only the flat
synthesis sees this and removes them.

The plan column is the first estimate's flip-flop arithmetic (see `Area and
outline`_) at 16 entries. Its 3,200 or so flip-flops for the remaining units
appear only in the total, and the first estimate gave no gate count by unit.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Unit
     - Flip-flops
     - Clock gates
     - Other
     - Total
     - Plan (flip-flops)
   * - load ports (3)
     - 387
     - 15
     - 2,505
     - 2,907
     -
   * - load result queues (3)
     - 1,881
     - 6
     - 7,320
     - 9,207
     - 1,848
   * - load arbiter
     - 0
     - 0
     - 1,016
     - 1,016
     -
   * - store ports (2)
     - 672
     - 10
     - 858
     - 1,540
     -
   * - store response queues (2)
     - 112
     - 4
     - 472
     - 588
     -
   * - store route
     - 0
     - 0
     - 202
     - 202
     -
   * - bank entries and allocation
     - 4,160
     - 64
     - 2,074
     - 6,298
     - 4,096
   * - bank age matrices
     - 480
     - 4
     - 7,387
     - 7,871
     - 480
   * - bank commit match and flush
     - 232
     - 0
     - 3,172
     - 3,404
     -
   * - bank search registers and compare
     - 624
     - 12
     - 7,697
     - 8,333
     -
   * - bank select and forwarding read
     - 76
     - 4
     - 1,042
     - 1,122
     -
   * - bank drain read multiplexers
     - 0
     - 0
     - 6,788
     - 6,788
     -
   * - bank macro wrappers
     - 0
     - 32
     - 16
     - 48
     -
   * - bank gates shared by several parts
     - 0
     - 0
     - 2,031
     - 2,031
     -
   * - banks (4), the eight rows above
     - 5,572
     - 116
     - 30,207
     - 35,895
     -
   * - commit registers and drain-order queue
     - 620
     - 1
     - 4,731
     - 5,352
     - 448 (queue only)
   * - drain
     - 92
     - 1
     - 1,118
     - 1,211
     -
   * - drain output buffer
     - 374
     - 2
     - 1,247
     - 1,623
     -
   * - credits
     - 47
     - 0
     - 597
     - 644
     -
   * - register slice
     - 383
     - 8
     - 1,912
     - 2,303
     -
   * - reset synchronizers (4)
     - 8
     - 0
     - 16
     - 24
     -
   * - top level
     - 0
     - 0
     - 25
     - 25
     -
   * - total, hierarchical
     - 10,148
     - 163
     - 52,226
     - 62,537
     -
   * - total, flat
     - 10,075
     - 163
     - 48,177
     - 58,415
     - 10,072

The flip-flops come out as estimated, but the first estimate allowed about
three gates for each of them (38,000 for 13,000), while synthesis maps nearly
five (48,177 for 10,075 in the flat netlist). Most of the gates sit where the
entries are compared and read rather than where they are stored: every entry
has a 43-bit tag comparator and six 10-bit sequence comparisons (search, two
store ports, two commit slots and flush), every bank reads tag and mask for the
drain through a 16-to-1 multiplexer of 51 bits, and each load result queue
clocks its ring through one gate, so every ring flip-flop needs a hold
multiplexer. These rows hold about 32,000 of the 52,000 other cells. The
estimate also had no allowance for the 4,986 buffers and 4,642 inverters of the
flat netlist, and 2,833 of these inverters sit right behind flip-flops, because
the ASAP7 flip-flops have only an inverted output.

Stripe heights
~~~~~~~~~~~~~~

Each bank should get the same area for its logic, after the bands take their
share. The bands are sized from the flip-flops that they hold, as a first
estimate:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Band
     - Content
     - Size at 50%
   * - load band, west
     - 3 ports of about 690 flip-flops (request register, result queue of
       8 x 77 bits), about 1,100 um² of cells
     - 2,200 um² over 178 um, so 12 um wide
   * - south band
     - 2 store request registers of 136 bits, 2 response queues of 4 x 12
       bits, drain output buffer of 3 x 124 bits (address, mask, data, perr,
       valid and the 5-bit entry index), about 440 um² of cells
     - 880 um² over 142 um, so 6.2 um tall
   * - drain-order queue
     - 96 references of 7 bits with four write ports, about 490 um² of cells
     - 980 um² over banks 0 to 2, so 10 um wide

Banks 0 to 2 share the full-width part above the south band. Its top is at
0.6 x 178 = 106.8 um, so each stripe is (106.8 - 6.2) / 3 = 33.5 um tall. Their
logic runs from the load band to the drain-order queue, 142 - 12 - 10 = 120 um,
which gives 120 x 33.5 = 4,020 um² per bank.

Bank 3 spans from the load band to the notch, (2/3) x 142 - 12 = 82.7 um. For
the same area it needs 4,020 / 82.7 = 48.6 um, so it runs from 106.8 to 155.4
um. That leaves a strip 22.6 um tall above it for the register slice, the
commit and flush registers and the credit pool. These need about 800 um² at
50%, against the 1,870 um² of the strip, so the strip also takes the clock
root and the north pins' buffers.

The stripes are 33.5 um tall and the macros 16.8 um, so 8.4 um of rows remain
above and below each macro in banks 0 to 2, and 15.9 um in bank 3.

These stripes are the first estimate on the 142 by 178 um box. On the final
outline the floorplan stage (run ``place-e16``) starts the stripes at the
core's south edge, since the south band is thin and the stripes only guide
the macros. Banks 0 to 2 are 33.84 um tall and bank 3 runs from 102.6 to
153.8 um, west of the notch.

Stage budgets
~~~~~~~~~~~~~

We budget at SS, 0.63 V and 100 C. The period is 1,176 ps and the setup
uncertainty 35 ps, which leaves 1,141 ps. On-chip variation is a 5% late derate
on cells and wires, and 10% on the macros, which have a typical view only.
Synthesis maps the flip-flops to LVT, where an ``SDFHx1`` at SS launches in
about 73 ps into 3 fF, or 77 ps derated, and needs about 25 ps of setup. In RVT
it would take about 20 ps more. The macro's clock-to-output is 218 ps, so 240
ps derated, and its setup and hold are 50 ps *(estimate)*. The table gives the
time left for logic and wire as the timer reports it, with the derate in, and
in brackets the same before the derate.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Stage
     - From, to
     - Left (ps)
     - Work
   * - compare
     - search register to match vectors
     - 1,141 - 77 - 25 = 1,039 (990)
     - 43-bit equality, byte overlap and coverage, 10-bit sequence comparison,
       a fanout of eight per address bit from each search register copy
   * - select
     - match vectors to one-hot select
     - 1,039 (990)
     - youngest older match over ``ENTRIES`` through the age matrix
   * - read
     - one-hot select to macro read address
     - 1,141 - 77 - 50 = 1,014 (966) *(estimate)*
     - encoder and the wire to the forwarding copy
   * - result
     - macro data to the result register at the west edge
     - 1,141 - 240 - 25 = 876 (834) *(estimate)*
     - parity, bank-to-port multiplexer, status, and up to about 150 um of
       wire from bank 3 to port 0's group
   * - allocation
     - store request register to entries, age bits, clock-gate enables and
       macro write inputs
     - 1,014 (966) to the macros *(estimate)*, 1,039 (990) to flip-flops
     - a wire of 130 to 250 um from the south band, ``ENTRIES`` sequence
       comparisons per store port in parallel, age bits, free-entry pick,
       clock-gate enables
   * - commit match
     - commit registers to the match register in each bank
     - 1,039 (990)
     - a wire of up to about 170 um from the north edge, 10-bit equality per
       entry

The allocation stage is the tightest. Its wire alone runs from the south band
to bank 3, which begins 106.8 um above the south edge. With the comparison of
the two store ports in series ahead of the age comparisons, the stage summed to
980 to 1,090 ps of the 1,141 ps. The parallel comparison removes that term from
the chain, and placed timing at the slow corner decides whether the bank write
register is needed. The goal at stock sign-off is a setup slack of about 5% of
the period (59 ps), which is also the room that the late kit update needs.

A clock gate needs its enable about 40 ps earlier than a flip-flop needs its
data. The macros' write gates therefore open for any store in its write stage
to the bank, which two port registers and a compare give early, and leave the
allocation stage's cone.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

Macro inputs need 50 ps of hold at every corner *(estimate)*, and the hold
uncertainty adds 8 ps. At FF an LVT ``SDFHx1`` launches in about 37 ps, or 35
ps with the 5% early derate. With the macro clock balanced to the launching
flip-flop, each live input is short by 58 - 35 = 23 ps *(estimate)*. Each
picosecond by which the macro clock arrives late adds one more. A ``BUFx2``
adds about 13 to 19 ps at FF, so an input needs about two buffers with a
balanced clock, and three or four where the macro clock is 30 ps late.

Of the 768 live inputs, 96 are read inputs, which the early ``rclk`` covers.
The write data of the far banks gets its delay from the wire. The rest are the
write inputs of the nearer banks, which sit in the allocation stage, so we
check them first after placement.

Port budgets
~~~~~~~~~~~~

The external delays of every port are given in the store queue interface,
section Ports. Counted from the mean clock arrival at the registers, they leave
this much inside the block:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Ports
     - Arithmetic
     - Left inside (ps)
   * - load, store and ``dr_ready`` inputs
     - 1,141 - 530 - 25
     - 586 for buffer and wire
   * - ``rob_*`` and ``disp_*`` inputs
     - 1,141 - 650 - 25
     - 466 for buffer and wire
   * - every ``clk`` output
     - 1,141 - 470 - 77
     - 594 for wire and buffer
   * - AXI4-Lite inputs
     - 2,352 - 70 - 1,180 - 25
     - 1,077
   * - AXI4-Lite outputs
     - 2,352 - 70 - 1,180 - 77
     - 1,025

Every input goes straight into a port register and every output comes straight
from one, so each of these paths is a buffer and a wire. The registers sit in
the bands next to their pins. ``dr_ready`` is the one exception. It must act at
the transfer edge itself, so it drives the head advance and count of the drain
output buffer, about 120 to 370 flip-flop inputs in the south band. That is a
buffer tree and a short wire, which should fit the 586 ps, but it has not been
timed yet. The reset inputs go to their synchronizers and are bounded by a
maximum delay of one ``clk`` period.


Late kit update
---------------

After stock sign-off a late kit release bans AOI and OAI cells of more than
four inputs and the x1 ``XOR2`` and ``XNOR2``, in every Vt, and raises unit
capacitance on M1 to M7 by 12%. The ECO on the frozen routed database swaps the
banned cells and repairs timing, with at most 6% of the standard cells changed
besides the swaps. The setup slack of about 5% of the period and the 50%
utilization leave room for it.


Protocol model check
--------------------

The ordering, replay and credit rules are the main job of this block, so we
checked them with two Murphi models before the RTL of the banks, commit, drain
and credit units was written. ``make model`` runs both with rumur. The model
check record (Model check of the store queue protocol and pipeline) gives the
sizes, the checks, the state counts and each counterexample in full.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Model
     - Size
     - States
     - Time
   * - message level
     - 2 banks (of 1 and 2 entries), 3 credits, 2 store ports, 1 load port,
       2 stores in flight, split stores that take their second credit after
       dispatch, 3-bit sequence numbers
     - 721,061
     - 57 s
   * - pipeline, cycle by cycle
     - 1 bank of 2 entries, 2 credits, 2 store ports, 1 load in flight,
       no split stores
     - 693,804
     - 65 s

Two banks are the fewest in which a store can be split, and a bank of one
entry is the smallest in which a younger store can fill the bank ahead of the
oldest one. The sequence numbers are 3 bits with a window of 4, which plays
the part of the 512 of the design.

The check changed three rules. The interface states each of them as it now
stands.

* A flushed store's credit could be counted twice. A store was still waiting
  for its ``ST_WRITTEN`` response when the core flushed it. The core returned
  the credit because the last response that it had seen was not
  ``ST_WRITTEN``, and the flush returned the same credit when it removed the
  entry. The core now settles each flushed part by the response to its last
  presentation, and waits for that response if it is outstanding.
* A core that takes credits whenever ``disp_credits`` is large enough overruns
  the pool, because the count shows a take two cycles late. The core now takes
  at most ``disp_credits`` minus its own take of the cycle before.
* A two-entry drain output buffer cannot drain one store per cycle, as
  `Commit, flush and drain`_ explains. It now holds three. The pipeline model
  cannot form three drains in a row with two entries, so this rests on working
  the pipeline through by hand, and the model shows only that the buffer never
  overflows and keeps commit order.

These decisions were taken in the models and hold for the RTL and the
testbench as well:

* The forwarding copy's read is enabled only when the select found a match.
* A store taken in cycle *s* may be committed in cycle *s+2*, the cycle in
  which its ``ST_WRITTEN`` is presented.
* A commit slot matches at most one entry in each bank. ``unmatched_commit``
  covers only a slot that matches nothing.
* The core may flush everything younger than its oldest uncommitted store as
  soon as that store gets ``ST_REPLAY_FULL``, and then present it again.
* The core may also flush everything younger than its oldest uncommitted store
  when that store waits for the credit of its second part and none is free.
  It then takes that credit before it dispatches another store. Without this
  flush the message model fails its liveness check.
* Release at the end of *T+4* after the drain transfer has no slack. Released
  at *T+3*, a load taken in *T+2* returned stale data. The reuse guard of 3
  cycles has one to spare: 2 passed and 1 let a load read a word written at
  the same edge. The guard applies to flushed entries as well.
* An entry that a commit matches is never removed by a flush of the same
  cycle.

Each counterexample and each tight number became a directed test, run by the
testbench as follows.

.. list-table::
   :header-rows: 1
   :widths: 54 46

   * - Case
     - Run
   * - flush while a ``ST_WRITTEN`` response is outstanding, and the variants
       with ``ST_DROPPED`` and with a replay first
     - ``+test=credits``
   * - credit takes at full rate against ``disp_credits``
     - ``+test=credits``
   * - eight committed stores drained back to back, with one cycle of
       ``dr_ready`` low
     - ``+test=handoff``, ``+test=workload``
   * - reuse guard and hand-off after a drain
     - ``+test=handoff``
   * - ``ST_REPLAY_FULL`` and the core's flush
     - ``+test=credits``
   * - committed stores held across a sequence wrap
     - ``+test=wrap``
   * - drain order of split stores, two in one cycle
     - ``+test=split``
   * - oldest store waiting for its second credit while younger stores hold
       every credit, and the core's flush
     - ``+test=credits``
   * - flush in the cycle after a replayed store is taken again, with the
       response on time, held back, and with the credit returned twice
     - ``+test=credits``
   * - load held at a full result queue while its store drains, taken from
       *T* to *T+4*
     - ``+test=handoff``

The message model has no timing, searches loads atomically and has no L1. The
pipeline model has one bank, full byte masks, no split stores, one load in
flight and ``rsp_ready`` held high. Its sequence numbers never wrap, so wrap is
checked only at the message level, and its deadlock check is an assertion that
no idle cycle leaves pending work untouched, since a liveness proof over its
states would have run past five minutes. Neither model covers parity,
``fwd_disable``, the load result queue, the register slice or reset, which the
testbench alone covers.


RTL freeze
----------

The RTL is frozen as of commit ``afcb2a5`` (Share one output queue between the
load ports, the store ports and the drain), the last commit that changed
``rtl/``. It has run through synthesis, placement, the clock tree and routing,
the bench passes all 12 runs on it, and coverage is 99.6% of lines and 99.5%
of branches. In the first whole sign-off run (``signoff-1``) the routed
netlist was proved equal to this RTL, with ``scan_en`` at 0, and the bench
passed on it. From here on a change to ``rtl/`` needs a reason from a report,
a review or a failing test, and its commit message gives that reason.

Two such changes followed the first sign-off, in commit ``8c0369a``. The
power report of ``signoff-1`` put 94.8 of 117 mW in the register files, whose
model charges every clock edge, so each macro clock got a clock gate. The
worst setup path of ``signoff-2`` ran from one store port's sequence register
through a chain of seven buffers into the age matrices of all four banks, so
each store port got one copy of tag, mask and sequence number per bank. Both
are in the section Store write and the design review. The bench and coverage
pass on the new RTL, and synthesis gives 58,415 standard cells with 10,075
flip-flops and 163 clock gates.

A third change, in release 1.1, keeps ``u_csr.state`` in its binary encoding
with the attribute ``fsm_encoding = "none"``. The four-state reset check
failed on the netlist of release 1.0, because synthesis had recoded the state
one-hot and folded the synchronous reset into next-state logic that reads a
flop's ``QN`` and its inverse (an ``OAI21x1`` fed from an ``AOI21x1``). An
unknown initial state then never resolved, and the five AXI handshake outputs
stayed unknown after reset, although the reset proof showed that they did not
depend on the initial values. With the attribute, synthesis gives 58,417
standard cells with 10,074 flip-flops, and the four-state check passes on the
synthesized netlist.

