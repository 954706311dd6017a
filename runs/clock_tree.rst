Clock tree and hold repair
==========================

These runs took the placed design from ``cts-1`` (see the first clock tree
record) to a tree that we kept. Each ran ``flow/scripts/cts.tcl`` on 4 or 8
threads, with SS and FF loaded and 5% OCV. Figures through the register files
rest on their typical-only view and are estimates.

What we changed and why
-----------------------

**Register file clock pins.** In ``cts-2`` we hung each macro clock pin on the
tap of the free tree nearest the wanted arrival. The write clocks then came
out 50 to 75 ps late. A macro clock pin loads 25 fF, about fifty flop clock
pins, so two of them slowed the whole leaf they joined::

   register file clocks buffered: wclk late arrival at 16 macros, 466.9 to 490.1 ps
   (registers: mean late arrival 415.5 ps)

Fix: each of the 32 pins gets a ``BUFx8`` of its own beside the macro, fed
from a tap one buffer delay ahead of the time wanted, and moved once to make
up the error measured on the first choice.

**Port registers moved without a limit.** The same run moved 231 port
registers onto the nearest tap near the mean, and several piled onto one tap.
``u_commit.flush_seq[6]`` then arrived at 505 ps through two stages of 89 and
90 ps, while its clock gate's enable was checked against a gate clocked at
231 ps (-164 ps of gating setup). Fix: only leaf taps, at most four moved
registers each, and only when the move gains 5 ps.

**Stale placement.** ``cts-2`` ran on a placement from before the shared
output queue, which the build folder still held. The rebuilt placement
(``place-e16r``, the current RTL) gives the same WNS as ``place-e16q``,
+58.5 ps.

**Insertion delay.** With ``LVT`` buffers the mean late arrival at the
registers was 415 ps. The tree builder first builds a tree under each of the
123 clock gates, then feeds the gates from a tree of their own and balances
them against the free flops with delay buffers, so a gated flop sits about a
dozen buffers from the pin. In ``cts-3`` we used SLVT buffers for the tree,
which took the mean to 366 ps and the worst hold before repair from -81.1 to
-70.6 ps at SS.

**Hold repair stalls.** Hold repair in ``cts-3`` took the total from -20.8 ns
to -3.5 ns in its first 1,500 iterations and then went on adding buffers with
no change at all:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
        1500 |       0 |    1999 |            0 |    +1.3% | -44.199 | -3551.188 | u_commit.commit_seq[0]$_DFF_P_/SI
        2000 |       0 |    2499 |            0 |    +1.6% | -44.199 | -3515.328 | u_commit.commit_seq[0]$_DFF_P_/SI
        2280 |       0 |    2776 |            0 |    +1.8% | -44.199 | -3510.554 | u_commit.commit_seq[0]$_DFF_P_/SI

The worst endpoint never moved. Its path runs from ``scan_in[2]`` straight
into the first flop of a chain: the chains are stitched after the ports are
buffered, so every scan port was a bare net, and hold repair does not insert
on one. ``-max_iterations`` does not bind hold repair, so a 1,500-iteration
cap ran on past 1,900 and was stopped by hand. Fixes: hold repair became a
stage of its own (``flow/scripts/hold.tcl``), which first gives each of the 32
scan ports a ``BUFx2`` beside its pin, and caps the repair at 3% of the
instances.

Hold misses before repair
-------------------------

The misses after the tree (``6_3_setup.odb``, placement parasitics) fall into
two groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - At SS
     - At FF
     - Cause
   * - input port registers (``load_addr``, ``store_data``, ``store_addr``,
       ``commit_seq`` and others), ``D`` pins
     - about 500, worst -59 ps
     - about 500, worst -49 ps
     - the minimum input delay of 0 counts from the mean clock arrival, and
       OCV makes the capturing clock 5% late and the reference 5% early, about
       35 ps at a mean of 366 ps
   * - scan shift paths, ``SI`` pins
     - about 350, worst -52 ps
     - about 1,100, worst -43 ps
     - consecutive flops of a chain on different gated branches

No register file input missed hold: the read clocks arrive 50 to 70 ps early
and the write clocks within 20 ps of the mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Hold TNS (ps)
   * - ``cts-2``, after the tree (LVT, stale placement)
     - SS
     - -190.7
     - -19,857
     - -81.1
     - not recorded
   * - ``cts-3``, after the tree (SLVT)
     - SS
     - -89.1
     - -7,194
     - -70.6
     - not recorded
   * - ``cts-3``, after setup repair to 40 ps
     - SS
     - +38.4
     - 0
     - -70.6
     - -18,135
   * - ``cts-3``, after setup repair to 40 ps
     - FF
     - +253.0
     - 0
     - -53.9
     - -20,829
   * - ``hold-1``, scan ports buffered, before hold repair
     - SS
     - +40.4
     - 0
     - -59.2
     - -17,837
   * - ``hold-1``, scan ports buffered, before hold repair
     - FF
     - +254.6
     - 0
     - -48.6
     - -20,690
   * - ``hold-1``, after 2,050 hold buffers and legalization
     - SS
     - +34.5
     - 0
     - -11.8
     - -221
   * - ``hold-1``, after 2,050 hold buffers and legalization
     - FF
     - +253.9
     - 0
     - -26.0
     - -3,193

In ``hold-1`` the repair reached its cap of 2,050 buffers (3% of the
instances, +1.3% of the area) while the total was still falling, about 20 ps
for every ten buffers at the end. Global route takes the rest (see the routing
record).

The worst setup endpoints after the tree are the scan enables of the AXI
slave's flops. The flow leaves ``scan_en`` free with a 530 ps input delay
against ``clk``, and the path into an ``aclk`` flop is bounded by the
crossing's 1,176 ps maximum delay, which ignores the capture clock's latency
but not the launching reference's. Sign-off holds ``scan_en`` constant in both
modes, so this path exists only in the flow.

Not checked
-----------

* Skew and insertion were measured by ``make checks`` on the tree database
  with estimated wires only (SS: register skew 54 ps nominal, mean 349 ps).
* The reasons for the stalled repair beyond the bare scan ports were not
  found.
