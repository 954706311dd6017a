Store queue interface
=====================

This document describes what the store queue ``stq`` shows at its ports and
registers. A testbench written from it alone should be able to predict every
response in the cycle that it appears. How the queue produces those responses is
covered in the store queue design plan.

The core side talks to the queue over valid/ready links on ``clk``: three load
ports, two store ports and the drain to the L1 data cache. The reorder buffer
also sends commits, flushes and dispatch credits on ``clk`` without handshakes.
Debug software reaches the registers over AXI4-Lite on ``aclk``, which is
asynchronous to ``clk``.


Conventions
-----------

Cycle *t* is the ``clk`` period that ends with rising edge *t*. A transfer
happens in cycle *t* when valid and ready are both 1 at edge *t*. Every output
comes straight from a flip-flop and changes just after an edge, so the value
that an output shows in cycle *t* was set at edge *t-1*. No input reaches an
output through logic.

Once an output valid (``ldN_rsp_valid``, ``stN_rsp_valid``, ``dr_valid``,
``s_axi_bvalid``, ``s_axi_rvalid``) is 1, it and its payload hold until the
transfer. A reset of the domain is the only exception. While the valid of a
load, store or drain port is 0, its payload keeps showing the last result,
except in a reset of the core domain. The queue acts on a request only at its transfer, so the core
may withdraw a request that has not been taken.

Addresses are physical doubleword addresses. Bits 47:5 form the 43-bit tag and
bits 4:3 choose the bank. Mask bit *i* stands for byte *i*, which is data bits
8i+7:8i. Misaligned accesses arrive already split, so every access lies inside
one doubleword.

Sequence numbers are 10 bits wide and wrap. Number *a* is before number *b*
when (b - a) mod 1024 lies in 1 to 511. Number *s* is at or after a flush
number *f* when (s - f) mod 1024 lies in 0 to 511.

Legal traffic obeys these rules, and the queue's behaviour is only defined for
it, except where an error bit in ``ERR`` says otherwise:

* Every uncommitted store, every load in flight and every flush number lie
  within a window of 512 sequence numbers. A store counts as committed from the
  cycle after its commit is taken.
* No load in flight is older than a committed store, because the reorder
  buffer commits in program order.
* A sequence number belongs to one uncommitted store, or to the two parts of
  one split store, which always lie in adjacent banks *b* and (b+1) mod 4.
* The reorder buffer commits a store only once it has seen ``ST_WRITTEN`` on
  ``stN_rsp`` for each part. It may commit in the very cycle in which the last
  of these responses is presented, so a store taken in cycle *s* can be
  committed in cycle *s+2*. It never flushes a store that it has committed.
* A commit slot matches at most one entry in each bank.
* The core takes and returns credits as `Dispatch credits`_ requires.

Program order among the stores in the queue is the order of commit for the
committed ones and the order of sequence numbers for the others. Every
committed store comes before every uncommitted one.


Parameters and codes
--------------------

The parameters live in the package ``stq_pkg``. A testbench must not assume
16 entries: ``ENTRIES`` may move within 16 to 32, and the ID register reports
it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Parameter
     - Value
     - Meaning
   * - ``ENTRIES``
     - 16
     - entries per bank
   * - ``BANKS``
     - 4
     - banks, chosen by address bits 4:3
   * - ``LOAD_PORTS``
     - 3
     - load ports
   * - ``STORE_PORTS``
     - 2
     - store ports
   * - ``SEQ_W``
     - 10
     - sequence number width
   * - ``TAG_W``
     - 43
     - tag width (address bits 47:5)
   * - ``DATA_W``
     - 64
     - data width
   * - ``MASK_W``
     - 8
     - byte mask width
   * - ``RQ_DEPTH``
     - 8
     - loads of one port taken and not yet handed over
   * - ``SQ_DEPTH``
     - 4
     - stores of one port taken and not yet handed over
   * - ``REUSE_GUARD``
     - 3
     - cycles for which a freed entry is not written again
   * - ``CREDITS``
     - 4 x ``ENTRIES``
     - dispatch credits (64 at 16 entries)
   * - ``SCAN_CHAINS``
     - 16
     - scan chains

.. list-table:: Load result status (``ldN_rsp_status``)
   :header-rows: 1
   :widths: 30 10 60

   * - Name
     - Code
     - Meaning
   * - ``LD_MISS``
     - 0
     - no older store in the bank overlaps the load
   * - ``LD_FWD``
     - 1
     - the youngest older overlapping store covers every byte of the load, and
       its doubleword is returned
   * - ``LD_REPLAY_BANK``
     - 2
     - the load lost bank arbitration
   * - ``LD_REPLAY_PARTIAL``
     - 3
     - the youngest older overlapping store misses some byte of the load, or
       forwarding is disabled

.. list-table:: Store response status (``stN_rsp_status``)
   :header-rows: 1
   :widths: 30 10 60

   * - Name
     - Code
     - Meaning
   * - ``ST_WRITTEN``
     - 0
     - the store holds an entry
   * - ``ST_REPLAY_BANK``
     - 1
     - the other store port won the bank in the same cycle
   * - ``ST_REPLAY_FULL``
     - 2
     - the bank had no free entry
   * - ``ST_DROPPED``
     - 3
     - a flush removed the store in its write stage

AXI responses are ``OKAY`` (0) and ``SLVERR`` (2).


Ports
-----

Budgets are the external delays that the block is built for, in ps. An input
budget is the latest arrival of the input after the clock edge. An output
budget is the time that the receiver needs after the pin. Both count from the
mean clock arrival at the block's registers, and their minimum is 0. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. The budgets hold
in mode ``func``. In mode ``shift`` the ``scan_*`` ports take 2,500 ps each way
and the other ports keep 530 ps in and 470 ps out.

Load port signals
~~~~~~~~~~~~~~~~~

There are three, N = 0, 1, 2, with their pins on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 48 12

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``ldN_req_valid``
     - in
     - 1
     - a load is offered
     - 530
   * - ``ldN_req_ready``
     - out
     - 1
     - the port can take a load
     - 470
   * - ``ldN_req_addr``
     - in
     - [47:3]
     - doubleword address
     - 530
   * - ``ldN_req_mask``
     - in
     - [7:0]
     - bytes read
     - 530
   * - ``ldN_req_seq``
     - in
     - [9:0]
     - sequence number of the load
     - 530
   * - ``ldN_rsp_valid``
     - out
     - 1
     - a result is presented
     - 470
   * - ``ldN_rsp_ready``
     - in
     - 1
     - the core takes the result
     - 530
   * - ``ldN_rsp_seq``
     - out
     - [9:0]
     - the load's sequence number, echoed
     - 470
   * - ``ldN_rsp_status``
     - out
     - [1:0]
     - load result status
     - 470
   * - ``ldN_rsp_data``
     - out
     - [63:0]
     - the forwarded doubleword on ``LD_FWD``, else 0
     - 470
   * - ``ldN_rsp_perr``
     - out
     - 1
     - the forwarded doubleword failed its parity check
     - 470

Store port signals
~~~~~~~~~~~~~~~~~~

There are two, N = 0, 1, with their pins on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 48 12

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``stN_req_valid``
     - in
     - 1
     - a store is offered
     - 530
   * - ``stN_req_ready``
     - out
     - 1
     - the port can take a store
     - 470
   * - ``stN_req_addr``
     - in
     - [47:3]
     - doubleword address
     - 530
   * - ``stN_req_mask``
     - in
     - [7:0]
     - bytes written
     - 530
   * - ``stN_req_data``
     - in
     - [63:0]
     - the whole doubleword. Bytes outside the mask are kept and returned as
       given.
     - 530
   * - ``stN_req_seq``
     - in
     - [9:0]
     - sequence number of the store
     - 530
   * - ``stN_rsp_valid``
     - out
     - 1
     - a response is presented
     - 470
   * - ``stN_rsp_ready``
     - in
     - 1
     - the core takes the response
     - 530
   * - ``stN_rsp_seq``
     - out
     - [9:0]
     - the store's sequence number, echoed
     - 470
   * - ``stN_rsp_status``
     - out
     - [1:0]
     - store response status
     - 470

Drain signals
~~~~~~~~~~~~~

The drain's pins are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 48 12

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``dr_valid``
     - out
     - 1
     - a committed store is presented to the L1
     - 470
   * - ``dr_ready``
     - in
     - 1
     - the L1 takes it
     - 530
   * - ``dr_addr``
     - out
     - [47:3]
     - doubleword address (tag and bank)
     - 470
   * - ``dr_mask``
     - out
     - [7:0]
     - bytes written
     - 470
   * - ``dr_data``
     - out
     - [63:0]
     - the whole doubleword as the store brought it
     - 470
   * - ``dr_perr``
     - out
     - 1
     - the doubleword failed its parity check
     - 470

Commit, flush and credit signals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pins are on the north edge, west of the notch.

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 48 12

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``rob_cmt_valid``
     - in
     - [1:0]
     - bit *k* commits the store in slot *k*. Slot 0 is the older.
     - 650
   * - ``rob_cmt_seq0``
     - in
     - [9:0]
     - sequence number of slot 0
     - 650
   * - ``rob_cmt_seq1``
     - in
     - [9:0]
     - sequence number of slot 1
     - 650
   * - ``rob_flush_valid``
     - in
     - 1
     - a flush
     - 650
   * - ``rob_flush_seq``
     - in
     - [9:0]
     - oldest sequence number that the flush removes
     - 650
   * - ``disp_take``
     - in
     - [1:0]
     - credits taken in this cycle (0 to 3)
     - 650
   * - ``disp_return``
     - in
     - [7:0]
     - credits returned in this cycle
     - 650
   * - ``disp_credits``
     - out
     - [7:0]
     - free credits
     - 470

AXI4-Lite signals
~~~~~~~~~~~~~~~~~

These pins are on the north edge, west of the notch, and are timed against
``aclk``.

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 48 12

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - write address handshake
     - 1,180
   * - ``s_axi_awaddr``
     - in
     - [11:0]
     - write byte address
     - 1,180
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - write data handshake
     - 1,180
   * - ``s_axi_wdata``
     - in
     - [31:0]
     - write data
     - 1,180
   * - ``s_axi_wstrb``
     - in
     - [3:0]
     - byte strobes
     - 1,180
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - write response handshake
     - 1,180
   * - ``s_axi_bresp``
     - out
     - [1:0]
     - write response
     - 1,180
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - read address handshake
     - 1,180
   * - ``s_axi_araddr``
     - in
     - [11:0]
     - read byte address
     - 1,180
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - read data handshake
     - 1,180
   * - ``s_axi_rdata``
     - out
     - [31:0]
     - read data
     - 1,180
   * - ``s_axi_rresp``
     - out
     - [1:0]
     - read response
     - 1,180

Clock, reset and scan signals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pins are on the north edge, west of the notch.

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 48 12

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - core clock, 1,176 ps in ``func`` and 10 ns in ``shift``
     - clock
   * - ``aclk``
     - in
     - 1
     - AXI4-Lite clock, 2,352 ps or slower in ``func`` and 10 ns in ``shift``,
       asynchronous to ``clk``
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset of the core domain, active low
     - async
   * - ``aresetn``
     - in
     - 1
     - reset of the ``aclk`` domain, active low
     - async
   * - ``scan_en``
     - in
     - 1
     - shift enable. Held 0 in ``func`` and 1 in ``shift``.
     - shift 2,500
   * - ``scan_mode``
     - in
     - 1
     - bypasses the reset synchronizers when 1. Held 0 in ``func``.
     - shift 2,500
   * - ``scan_in``
     - in
     - [15:0]
     - chain inputs. Chains 0 to 14 shift on ``clk``, chain 15 on ``aclk``.
     - shift 2,500
   * - ``scan_out``
     - out
     - [15:0]
     - chain outputs. Their value in ``func`` is free.
     - shift 2,500


Load ports
----------

A load taken in cycle *t* is searched against its bank in cycle *t+2*, and its
result is registered at edge *t+5*. It is presented on ``ldN_rsp`` from cycle
*t+6* when no earlier result of the port is still waiting, and otherwise right
after those. Every load takes this time, whatever its status, so the results of
one port come back in the order in which the loads were taken.

``ldN_req_ready`` is registered. Let *n(t)* be the number of loads of the port
taken at or before edge *t* whose result has not been handed over at or before
edge *t*. The port is ready in cycle *t+1* when the core domain is out of reset
and *n(t)* is below ``RQ_DEPTH``. With ``ldN_rsp_ready`` held 1, *n* never
exceeds 6 and the port takes a load in every cycle.

Each bank searches one load a cycle. When several loads taken in one cycle
address the same bank, one of them wins (see `When requests meet`_) and the
others come back as ``LD_REPLAY_BANK``. The winner is compared with every entry
of its bank as the entries stand in cycle *t+2*. An entry matches when all of
these hold:

* it is valid, and its tag equals the load's address bits 47:5,
* its mask and the load's mask share a byte,
* it is older than the load: it is committed, or its sequence number is before
  the load's.

If no entry matches, the status is ``LD_MISS``. Otherwise the youngest
matching entry in program order is selected. If its mask covers every byte of
the load's mask, the status is ``LD_FWD`` and ``ldN_rsp_data`` is that store's
whole doubleword, bytes outside its mask included. If it misses some byte, the
status is ``LD_REPLAY_PARTIAL``, even when older stores hold the missing bytes.
A load whose mask is 0 matches nothing.

While ``CTRL.fwd_disable`` is 1, a load that would get ``LD_FWD`` gets
``LD_REPLAY_PARTIAL`` instead.

``ldN_rsp_data`` and ``ldN_rsp_perr`` are 0 for every status other than
``LD_FWD``. On ``LD_FWD`` the parity of all eight bytes is checked, whatever
the load's mask. A mismatch sets ``ldN_rsp_perr``, still returns the data and
sets ``ERR.fwd_parity``. At the ports a mismatch only comes from a store
written with ``CTRL.perr_inject``.

As an example of the ready rule, suppose ``ld0_rsp_ready`` is held 0 and a load
is offered in every cycle from cycle 1, with the port empty. Loads are taken at
edges 1 to 8, *n(8)* is 8, and ``ld0_req_ready`` is 0 from cycle 9. The first
result is presented from cycle 7 and waits. If the core raises
``ld0_rsp_ready`` in cycle 12, that result is handed over at edge 12, *n(12)*
is 7, and a load offered in cycle 13 is taken at edge 13.


Store ports
-----------

A store taken in cycle *t* is in its write stage in cycle *t+1*, where it
either takes an entry at edge *t+1* or is turned away. Its response is
registered at the same edge and is presented on ``stN_rsp`` from cycle *t+2*
when no earlier response of the port is waiting, and otherwise right after
those.

``stN_req_ready`` follows the same rule as the load ports with ``SQ_DEPTH`` in
place of ``RQ_DEPTH``. With ``stN_rsp_ready`` held 1, the port takes a store in
every cycle.

The status is the first of these that applies:

#. ``ST_DROPPED`` when a flush is in the store's write stage and the store's
   sequence number is at or after the flush's (see `Flush`_).
#. ``ST_REPLAY_BANK`` when the other store port won the same bank in the same
   cycle (see `When requests meet`_).
#. ``ST_REPLAY_FULL`` when the bank has no free entry.
#. ``ST_WRITTEN`` otherwise.

A store whose mask is 0 takes an entry, matches no load and drains with mask 0.

An entry is free when it is not valid and the reuse guard has run out. An entry
released by the drain or removed by a flush at edge *E* is not written at edges
*E+1* to *E+3*, and can be written again at edge *E+4*, by a store taken in
cycle *E+3*. Which free entry a store takes is not visible at the ports.

A store that was replayed or dropped is forgotten. The core presents it again
later with the same sequence number, or, if it was flushed, not at all. A bank
can fill with stores that are younger than the oldest store that the core has
not committed. When that oldest store gets ``ST_REPLAY_FULL``, the core may
flush everything younger than it (``rob_flush_seq`` one past its sequence
number) and then present it again. The core must do so at the latest when the
store keeps getting ``ST_REPLAY_FULL``, because otherwise the queue deadlocks.
After the flush the bank holds only committed stores, which drain.

The two parts of a split store are separate stores with the same sequence
number. Each has its own transfer and response, and they may use either port,
in one cycle or in different cycles. Each part takes its own credit.

Writing 1 to ``CTRL.perr_inject`` arms a parity error. The next store answered
``ST_WRITTEN`` after the write acts is stored with the parity of byte 0
inverted in both copies, and the bit then reads 0. When both ports write in
one cycle, port 0's store takes it. Every ``LD_FWD`` from that store then shows
``ldN_rsp_perr`` and sets ``ERR.fwd_parity``, and its drain shows ``dr_perr``
and sets ``ERR.drain_parity``.


Commit
------

``rob_cmt_valid[k]`` commits the store whose sequence number is on
``rob_cmt_seqk``. Either slot may be used alone, and slot 0 is the older when
both are used. A commit taken in cycle *c* is matched against every valid,
uncommitted entry of all banks in cycle *c+1*. A slot matches one entry, or two
entries in adjacent banks for a split store. At edge *c+2* the matched entries
become committed and join the drain order, slot 0 before slot 1. A store
counts as committed from cycle *c+1*, so a commit of its number taken in cycle
*c+1* or later does not match it. Within a slot, the part in bank *b* goes
before the part in bank (b+1) mod 4, which is the part with the lower address.

A slot that matches no entry sets ``ERR.unmatched_commit`` and is otherwise
ignored.


Flush
-----

``rob_flush_valid`` with sequence number *F* removes every uncommitted store
whose sequence number is at or after *F*. For a flush taken in cycle *f*:

* A store taken in cycle *f* whose sequence number is at or after *F* is
  answered ``ST_DROPPED`` and never written.
* Every valid, uncommitted entry whose sequence number is at or after *F* is
  removed at edge *f+2*, except an entry that a commit taken in cycle *f*
  matches (see `When requests meet`_). The credit of a removed entry goes back
  to the pool.
* A store taken in cycle *f+1* or later is new, and this flush never touches it.
* Loads in flight are not affected. The core discards their results.


Drain
-----

Committed stores leave on the drain in commit order, one per transfer.
``dr_addr`` is the entry's tag and bank, and ``dr_data`` is the doubleword as
the store brought it. ``dr_ready`` acts only on the queue's output buffer of
three entries at the transfer edge and reaches no output through logic, so it
may change in any cycle. With ``dr_ready`` held 1 and committed stores waiting,
``dr_valid`` stays 1 and one store leaves in every cycle.

With the drain idle and ``dr_ready`` held 1 from cycle *c* on, the stores
committed in cycle *c*
leave one per cycle, and the *k*-th of them in drain order (k = 1 to 4) is
presented in cycle *c+4+k* at the latest. A single store committed in cycle *c*
is thus presented by cycle *c+5*, and with two split stores committed in *c*
the fourth part is presented by cycle *c+8*. The drain is idle when every store
committed before cycle *c* has left on the drain.

``dr_perr`` is 1 when the doubleword fails its parity check, and its transfer
sets ``ERR.drain_parity``.

The L1 takes over a store at its drain transfer. Because the core reads the L1
and the queue side by side, the queue keeps the store visible to loads for a
while after the transfer. For a drain transfer in cycle *T*:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - What happens
   * - *T*
     - The store is handed to the L1. It is never drained again.
   * - up to *T+2*
     - Loads taken in these cycles still see the store in the queue.
   * - *T+3*
     - Loads taken from here on no longer see it. The L1 must show the store
       to every load that it serves from this cycle on.
   * - *T+4*
     - The entry is released at the edge that ends this cycle, and its credit
       goes back to the pool.
   * - *T+8*
     - The entry can be written again at this edge, by a store taken in cycle
       *T+7*.

The queue counts these cycles from the transfer of a load on ``ldN_req``, and
the L1 from the cycle in which it serves the load. The core must therefore use
an L1 read made in the cycle of the load's transfer or later. A load can wait
at its port while ``ldN_req_ready`` is 0, or come back after
``LD_REPLAY_BANK``, and a store can drain in the meantime. If the L1 served the
load before its transfer, the core reads the L1 again. For example, with the
drain transfer in cycle *T*, a load first offered in *T-1* and taken in *T+3*
gets ``LD_MISS``, and an L1 read in *T-1* does not show the store yet.


Dispatch credits
----------------

A credit stands for one entry. The pool holds ``CREDITS``. The core takes one
credit for each store that it dispatches and one more when it splits a store.
A credit belongs to the queue from the edge at which its store is written until
the entry is released by the drain or removed by a flush, and the queue then
puts it back into the pool. For a store taken in cycle *s* and answered
``ST_WRITTEN``, that edge is *s+1*, where the response is registered, even
though the core sees the response only from cycle *s+2*. At every other time
the credit belongs to the core. Credits bound the number of entries in use, but
they reserve no space in a particular bank.

When the core flushes a store part, it settles that part's credit by the
response to its last presentation. If that response is still outstanding when
the flush is taken, the core waits for it.

* ``ST_WRITTEN``: the flush removes the entry and the queue returns the credit.
  The core returns nothing.
* ``ST_REPLAY_BANK``, ``ST_REPLAY_FULL`` or ``ST_DROPPED``: the core returns
  the credit on ``disp_return`` after it has seen that response.
* Never presented: the core returns the credit at the flush.

A store that crosses a doubleword takes its second credit when the core splits
it, which can be long after dispatch. By then the younger stores may hold every
other credit, and they cannot commit before the split store. When the oldest
store that the core has not committed waits for its second credit and no credit
is free, the core must flush every younger instruction (``rob_flush_seq`` one
past the store's sequence number). It may first wait for committed stores to
drain, because their credits come back by themselves, but it must not wait for
credits that younger stores hold. The flushed stores give their credits back
by the rules above, and the core takes the second credit of the oldest store
before it dispatches another store.

``disp_credits`` lags the core's own takes by two cycles. In cycle *t* the
core therefore takes at most ``disp_credits`` minus its take of cycle *t-1*.
Its recent returns may be left out of this sum, which errs on the safe side. A
core that takes up to ``disp_credits`` in every cycle overruns the pool.

In every cycle *t* out of reset, the pool becomes, at edge *t*:

   pool + ``disp_return`` - ``disp_take`` + (entries released or removed at
   edge *t-1*)

If the result is below 0 or above ``CREDITS``, the pool saturates at that limit
and ``ERR.credit_overrun`` is set. ``disp_credits`` is the pool registered once
more. A take or return in cycle *t* therefore shows on ``disp_credits`` from
cycle *t+2*, and an entry released or removed at edge *E* from cycle *E+3*.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - State
     - ``disp_credits``
     - Takes and returns
   * - core domain in reset
     - 0
     - ignored
   * - first cycle after reset (*R+3*, see `Resets`_)
     - ``CREDITS``
     - counted, and shown from cycle *R+5*
   * - pool at 0
     - 0
     - a take beyond the free count sets ``ERR.credit_overrun`` and the pool
       stays at 0
   * - pool at ``CREDITS``
     - ``CREDITS``
     - a return beyond the limit sets ``ERR.credit_overrun`` and the pool stays
       at ``CREDITS``
   * - idle, every store drained
     - ``CREDITS`` minus the credits that the core holds
     - counted


Register slice
--------------

The registers are 32 bits wide at byte addresses. Address bits 1:0 are ignored.
Writes honour ``s_axi_wstrb``, and every writable field is in byte 0. Reset
values hold after a core reset. A reset of the ``aclk`` domain alone changes no
register.

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5351_0000 + ``ENTRIES``
     - bits 31:8 are 0x535100 and bits 7:0 are ``ENTRIES`` (0x5351_0010 at 16
       entries)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``fwd_disable``, bit 1 ``perr_inject`` (clears itself)
   * - 0x008
     - ``ERR``
     - RW1C
     - 0
     - bit 0 ``fwd_parity``, bit 1 ``drain_parity``, bit 2
       ``unmatched_commit``, bit 3 ``credit_overrun``
   * - 0x00C
     - ``CREDITS``
     - RO
     - ``CREDITS``
     - bits 7:0 are the free credits in the pool
   * - 0x010
     - ``CNT_SEARCH``
     - RO
     - 0
     - loads that won arbitration and searched
   * - 0x014
     - ``CNT_FWD``
     - RO
     - 0
     - ``LD_FWD`` results
   * - 0x018
     - ``CNT_LD_REPLAY_BANK``
     - RO
     - 0
     - ``LD_REPLAY_BANK`` results
   * - 0x01C
     - ``CNT_LD_REPLAY_PARTIAL``
     - RO
     - 0
     - ``LD_REPLAY_PARTIAL`` results, those of ``fwd_disable`` included
   * - 0x020
     - ``CNT_ST_WRITTEN``
     - RO
     - 0
     - ``ST_WRITTEN`` responses
   * - 0x024
     - ``CNT_ST_REPLAY_BANK``
     - RO
     - 0
     - ``ST_REPLAY_BANK`` responses
   * - 0x028
     - ``CNT_ST_REPLAY_FULL``
     - RO
     - 0
     - ``ST_REPLAY_FULL`` responses
   * - 0x02C
     - ``CNT_DRAIN``
     - RO
     - 0
     - drain transfers

``ERR`` bits are sticky until they are written with 1. Unused bits read 0 and
ignore writes. Writes to RO registers are ignored and answer ``OKAY``. Every
other address, from 0x030 to 0xFFF, answers ``SLVERR``, and a read there
returns 0. ``ST_DROPPED`` and ``LD_MISS`` have no counter.

The counters are 32 bits wide and wrap. Each counts its event in the core
domain when the event happens: a search in its arbitration cycle, a load result
when it is registered, a store response in the write stage and a drain at its
transfer. When traffic is idle, ``CNT_SEARCH`` equals the results other than
``LD_REPLAY_BANK``.

The slave serves one access at a time. A write needs both AW and W, which may
come in either order or together, and is answered on B. A read is answered on
R. The ready signals are registered. When no access is in progress,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 1.

A write acts in the core domain a few ``clk`` cycles after its handshakes, and
its B comes only after that. A read samples its register in the core domain
after the AR handshake, and its R follows. The exact latency is free, but B or
R comes within 32 ``aclk`` cycles of the last handshake of the access, plus
the cycles for which the master holds the response of an earlier access.


Resets
------

Each domain has its own active-low reset, synchronized inside by two flip-flops.
Both resets also reach the other domain, and each half of the AXI crossing is
held in reset by either of them. A reset takes effect in its own domain as soon
as it falls, and in the other domain at the first edge of that domain's clock
after it falls.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

Let edge *A* be the first ``clk`` edge after ``rst_n`` falls, and edge *R* the
first ``clk`` edge at which ``rst_n`` is sampled high again. The core domain
is in reset from edge *A* to edge *R+2* inclusive. A pulse shorter than a
period resets the domain, with *R* = *A*.

* A transfer at edge *A*, on any core port, is lost. The queue forgets it, and
  the core, which is reset with the queue, must forget it too.
* From cycle *A+1* to cycle *R+2*, ``ldN_req_ready``, ``stN_req_ready``,
  ``ldN_rsp_valid``, ``stN_rsp_valid`` and ``dr_valid`` are 0 and
  ``disp_credits`` is 0. The data outputs are free. ``disp_take``,
  ``disp_return``, ``rob_cmt_valid`` and ``rob_flush_valid`` are ignored at
  edges *A* to *R+2*.
* The reset empties every bank, the drain order, every load and store pipeline
  and queue, and the drain output buffer. Loads and stores in flight get no
  response. The pool is refilled, and ``CTRL``, ``ERR`` and the counters are
  cleared.
* Cycle *R+3* is the first cycle after the reset. From it, every ready is 1,
  ``disp_credits`` shows ``CREDITS``, and a transfer, commit, flush, take or
  return in that cycle is acted on.

The AXI slave keeps working through a core reset. Let edge *Q* be the first
``aclk`` edge at which ``rst_n`` is sampled high again.

* An access that has been taken but not yet answered when ``rst_n`` falls
  completes with ``SLVERR``, a read returns 0, and it has no effect after the
  reset. This holds for an access that waits while another is served, however
  long the master holds the other's response. The slave learns of the reset at
  the first ``aclk`` edge after ``rst_n`` falls, so a response presented at that
  edge stays as it is, like one presented earlier. Such an access acted before
  the reset.
* An access whose last handshake is at or before ``aclk`` edge *Q+1*
  completes with ``SLVERR``, and a read returns 0. It never reaches the core
  domain.
* An access whose last handshake is at edge *Q+2* or *Q+3* completes either
  with ``SLVERR`` and no effect, or normally. The slave learns through a
  synchronizer when the core half of the crossing is up again, and which of
  the two happens depends on the phase of the clocks.
* An access whose last handshake is at edge *Q+4* or later completes
  normally. This is the first access after a core reset that must succeed.

So no request issued before a core reset can act after it.

AXI reset (``aresetn``)
~~~~~~~~~~~~~~~~~~~~~~~

``aresetn`` is synchronized on ``aclk`` in the same way. Let edge *R'* be the
first ``aclk`` edge at which ``aresetn`` is sampled high again.

* While the ``aclk`` domain is in reset, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, and the other
  AXI outputs are free.
* An access in flight is abandoned, since the master is reset too. A write in
  flight acts, if at all, by the second ``clk`` edge after ``aresetn`` falls.
* The queue, ``CTRL``, ``ERR``, the counters, the credits and every core port
  carry on untouched.
* From ``aclk`` cycle *R'+3* the ready signals are 1, and an access offered
  then is taken. Since ``aresetn`` also holds the core half of the crossing,
  an access whose last handshake is at edge *R'+3* completes either with
  ``SLVERR`` and no effect, or normally. From edge *R'+4* on, every access
  completes normally while the core domain is out of reset.


When requests meet
------------------

This section gives the outcome wherever two requests meet on one address or
one resource. Cycles are the cycles of the transfers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Store taken in cycle *s* and answered ``ST_WRITTEN``, against a load to
       an overlapping address
     - Loads taken in cycle *s* or later see the store. Loads taken in cycle
       *s-1* or earlier do not, and the core's memory ordering check covers
       them.
   * - Store answered with a replay or ``ST_DROPPED``
     - No load sees it.
   * - Two stores to one address in one cycle, one replayed, and a load taken
       in that cycle
     - The load sees only the written store.
   * - Drain transfer of a store in cycle *T*, against a load to its address
     - Loads taken up to cycle *T+2* see the store in the queue. Loads taken
       in *T+3* or later do not, and the L1 serves them.
   * - Flush taken in cycle *f*, against a load to the address of a store that
       it removes
     - Loads taken in cycle *f* or earlier still see the store. Loads taken
       later do not.
   * - Commit taken in cycle *c*, against a load
     - Loads taken in cycle *c+1* or later treat the store as committed. Under
       legal traffic this changes no result.
   * - Several loads taken in one cycle to one bank
     - The load with the oldest sequence number searches. Between equal
       sequence numbers the lower port number wins. The others get
       ``LD_REPLAY_BANK``. Loads to different banks never compete.
   * - Both store ports taken in one cycle to one bank
     - The older store, by sequence number, goes on and the younger gets
       ``ST_REPLAY_BANK``. Between equal numbers port 0 goes on. A store that
       is dropped wins nothing, so the other goes on. The store that goes on
       can still get ``ST_REPLAY_FULL``, and the younger then still gets
       ``ST_REPLAY_BANK``.
   * - Both store ports taken in one cycle to different banks
     - Each is written on its own. The parts of a split store usually arrive
       this way.
   * - Load and store to one bank in one cycle, different addresses
     - Both go on. The search and the write use separate paths of the bank.
   * - Drain and store write on one bank in one cycle
     - Both go on. The drain reads its own copy of the data.
   * - Store to a bank whose last free entry was just released or removed
     - The entry counts as free only from the cycle that the reuse guard in
       `Store ports`_ gives. Until then the store gets ``ST_REPLAY_FULL``.
   * - Two split stores committed in one cycle
     - Four entries join the drain order at one edge, in the order that
       `Commit`_ gives: slot 0's parts, then slot 1's, each pair in bank order.
   * - Commit and flush in one cycle
     - The commit acts first. An entry that a slot of that cycle matches is
       never removed by that flush.
   * - Flush taken in cycle *f* while the response of a store taken in cycle
       *f-1* or earlier is still outstanding
     - The store is answered ``ST_WRITTEN`` (or its replay status) as usual.
       If it was written, its entry is removed with the others at edge *f+2*
       and the queue returns its credit, so the core must not.
   * - Take, return and release in one cycle
     - They add up in one step, and only the sum is held to 0 and
       ``CREDITS``.
   * - AXI read and write taken at one ``aclk`` edge
     - Both are served, one after the other, in an order that is free.
   * - ``CTRL`` write against loads and stores
     - Loads and stores taken after the write's B see the new value. For
       those in flight while it acts the order is free.
   * - Register write against a core event in the cycle in which it acts
     - An error that sets an ``ERR`` bit wins over a write of 1 that clears
       it. A ``CTRL`` write decides ``perr_inject`` even if a store takes the
       armed error in that cycle.


Worked examples
---------------

Stores meeting in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank 2 is empty and no flush is near. Address 0x2010 lies in bank 2.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Ports
   * - 20
     - ``st0`` takes S1 (seq 40, 0x2010, mask 0xFF, data D1). ``st1`` takes S2
       (seq 41, 0x2010, mask 0xFF, data D2). ``ld0`` takes L (seq 45, 0x2010,
       mask 0x0F).
   * - 22
     - ``st0_rsp`` shows ``ST_WRITTEN``, seq 40. ``st1_rsp`` shows
       ``ST_REPLAY_BANK``, seq 41.
   * - 26
     - ``ld0_rsp`` shows ``LD_FWD``, seq 45, data D1, perr 0.

If S2 is taken again in cycle 23 and written, loads taken from cycle 23 on
forward D2.

Drain hand-off
~~~~~~~~~~~~~~

Store S (seq 100, address 0x3008, mask 0xFF) is committed and is the only store
to that address. Its drain transfer is at edge 50. Loads with seq 120, address
0x3008 and mask 0x01 are taken on ``ld1`` in cycles 47 to 53.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Load taken in cycle
     - Result
   * - 47 to 52
     - ``LD_FWD`` with S's doubleword, presented in cycles 53 to 58
   * - 53
     - ``LD_MISS``, presented in cycle 59

The entry is released at edge 54, ``disp_credits`` shows its credit from cycle
57, and the entry can be written again at edge 58.

Split store
~~~~~~~~~~~

An 8-byte store with seq 7 at byte address 0x...1C is split by the core into
part P0 at 0x...18 (bank 3, mask 0xF0) and part P1 at 0x...20 (bank 0, mask
0x0F). The core takes two credits at dispatch (``disp_take`` = 2, or 1 at
dispatch and 1 at the split). P0 and P1 are taken in one cycle on ``st0`` and
``st1`` and both answered ``ST_WRITTEN``. After seeing both responses the
reorder buffer commits seq 7 on slot 0 in cycle 40. At edge 42 both entries
are committed, and the drain presents P0 and then P1. Each part's credit goes
back to the pool when its own entry is released.

Flush while a response is outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Store S (seq 20, address A, mask 0xFF) is taken on ``st1`` in cycle 30. The
flush of seq 20 is taken in cycle 31, before the core has seen S's response.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Ports
   * - 30, 31
     - Loads to A with seq 25 taken in these cycles get ``LD_FWD`` with S's
       data.
   * - 32
     - ``st1_rsp`` shows ``ST_WRITTEN``, seq 20. Loads to A taken from this
       cycle on get ``LD_MISS``.
   * - 33
     - The entry is removed at the edge that ends this cycle.
   * - 36
     - ``disp_credits`` shows S's credit back in the pool. The core returns
       nothing for S.

Had S and the flush been taken in the same cycle 30, ``st1_rsp`` would show
``ST_DROPPED`` in cycle 32, and the core would return the credit itself.

Second credit of a split store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Store X (seq 100) holds one credit and the younger stores hold all the others.
Some of them are written, one was answered ``ST_REPLAY_BANK`` and seven were
never presented. X's first part is written when X turns out to cross a
doubleword. ``disp_credits`` shows 0 and no store is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Ports
   * - *f*
     - ``rob_flush_valid`` with ``rob_flush_seq`` 101, and ``disp_return`` 8
       for the replayed and the never presented stores.
   * - *f+2*
     - The flush removes the written younger stores at the edge that ends
       this cycle. ``disp_credits`` shows 8, and the core takes one credit for
       X's second part and presents it.
   * - *f+5*
     - ``disp_credits`` shows ``CREDITS`` - 2. X holds two credits and no
       other credit is out.

Once both parts are answered ``ST_WRITTEN``, the reorder buffer commits X.

Taking credits at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``disp_credits`` shows 64 in cycle *a* and nothing is returned or released.
Following the take rule, the core takes 3 in each cycle from *a* to *a+20*,
which leaves 1. In cycle *a+21* ``disp_credits`` shows 4, but the take of cycle
*a+20* leaves only 1, so the core takes 1. ``disp_credits`` shows 0 from cycle
*a+23*, and ``ERR.credit_overrun`` stays 0. A core that took 3 in cycle *a+21*
would set ``ERR.credit_overrun``, and the pool would stay at 0.

Core reset and the first cycle after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` falls during cycle 100 and is sampled high again at edge 110.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Ports
   * - 100
     - Transfers at edge 100 are lost.
   * - 101 to 112
     - Every ready and valid is 0, and ``disp_credits`` is 0. A
       ``disp_take`` of 1 in cycle 112 is ignored.
   * - 113
     - Every ready is 1 and ``disp_credits`` is ``CREDITS``. A load taken on
       ``ld0`` and a ``disp_take`` of 1 in this cycle are both acted on.
   * - 115
     - ``disp_credits`` is ``CREDITS`` - 1.
   * - 119
     - The load's result is presented.
