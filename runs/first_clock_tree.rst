First clock tree and global route
=================================

In run ``cts-1`` we took the placed database (``place-e16``) through a first clock tree and global route with
the new ``flow/scripts/cts.tcl`` and ``flow/scripts/groute.tcl``, on 8
threads, in a copy under ``build/cts`` so that ``build/flow`` stayed as it
was. The scripts were run by hand with the same environment that
``mk/route.mk`` passes (``FLOW_BUILD=build/cts``); the make targets themselves
were only checked with ``make -n``. Timing is at SS and FF with placement
parasitics and 5% OCV. Every figure on a path through the register files is an
estimate, because they have a typical view only.

The run did not finish. Hold repair was stopped after about 4 minutes without
a single reported pass, so there is no ``6_cts.odb`` yet. Global route was run
on the database written right after the tree (``6_1_tree.odb``, before any
repair or legalization).

Clock tree
----------

The 32 register file clock pins (``rclk`` and ``wclk`` of the 16 macros) were
taken off their nets before the tree and put back on the nearest leaf of their
own net's tree afterwards. The clock wires were estimated on M5, and the tree
used ``BUFx12``, ``BUFx8`` and ``BUFx4`` in LVT with sink clustering.

.. code-block:: text

   macro clock pins taken off the tree: 32
   [INFO CTS-0011]  Clock net "clk" for macros has 123 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 914 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 1018
   [INFO CTS-0100]  Leaf buffers 108
   [INFO CTS-0101]  Average sink wire length 95.82 um
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 42 delay buffers

The macro clock pins all sit on gated nets (``u_drain.ring_clk``,
``u_commit.queue_clk``, the load ports' ``ring_clk`` and so on), so none of
them ended up on ``clk`` itself. The tree builder took the 123 clock gates as
macros and gave them a tree of their own (``clk`` above), apart from the 914
free flops (``clk_regs``). That split is the main result of this run, because
the gated branches then arrive far ahead of the free flops.

The tree step added 2,421 instances (66,008 before, 68,429 after), of which
1,089 are ``BUFx12`` and 478 are ``BUFx8``. The rest was not broken down.

Latency and skew at the slow corner, propagated, from ``report_clock_latency``
and ``report_clock_skew`` before any repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - Earliest sink
     - Latest sink
     - Spread
     - Setup skew
     - Hold skew
   * - ``clk``
     - 158.4 ps (``g_bank[1].u_bank.u_fwd_low.u_macro/rclk``)
     - 482.2 ps (``g_load[1].u_port.load_seq[9]``)
     - 323.8 ps
     - 263.8 ps
     - -231.6 ps
   * - ``aclk``
     - 45.3 ps
     - 99.2 ps
     - 53.9 ps
     - 77.5 ps
     - -35.9 ps

The insertion of ``clk`` runs up to 482 ps, well above the 300 ps the platform
notes give for a 52,000-cell M5 tree, and the earliest sinks are macros behind
clock gates at 158 ps.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - WNS
     - TNS
     - Worst hold
   * - After the tree
     - SS
     - -192.3 ps
     - -19,862.7 ps
     - -108.5 ps
   * - After the tree
     - FF
     - 155.7 ps
     - 0
     - -60.6 ps
   * - After setup repair
     - SS
     - 0.2 ps
     - 0
     - -108.5 ps
   * - After setup repair
     - FF
     - 252.8 ps
     - 0
     - -60.6 ps

The worst setup endpoints after the tree were scan enables of the AXI slave
(``u_csr.s_axi_wready$_SDFF_PP0_/SE``). Setup repair took about 7 minutes and
brought WNS to 0.2 ps, short of the 60 ps margin asked for:

.. code-block:: text

   [INFO RSZ-0094] Found 2484 endpoints with setup violations.
       final |       0 |     272 |       32 |      9 |     1 |    +0.1% |    0.159 |   -45683.9 |        0.0 |     96 | u_csr.s_axi_rvalid$_SDFFE_PP0P_/SE
   [INFO RSZ-0040] Inserted 32 buffers.
   [INFO RSZ-0051] Resized 272 instances: 111 up, 0 up match, 0 down, 161 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3683 endpoints with hold violations.

Hold is worse at SS than at FF, which points at the skew between gated and free
branches rather than at short paths. The worst hold endpoint was a load port
address register (``g_load[1].u_port.load_addr[44]$_DFF_P_/D``). Hold repair
started on 3,683 endpoints and was stopped with no pass reported, so the hold
buffer count is unknown.

Global route
------------

Global route took 34 s on M2 to M7 for signals and M4 to M7 for clocks, with
the platform's 0.25 derating on every layer. Nothing overflowed, so the
router wrote no congestion file and the split by region (west band, macro
channels, beside a macro, open core) had nothing to count. M3 is the busiest
layer, at 55%:

.. code-block:: text

   [INFO GRT-0019] Found 1692 clock nets.
   [INFO GRT-0002] Maximum degree: 749
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              469423        227914           48.55%             0 /  0 /  0
   M3              659141        363756           55.19%             0 /  0 /  0
   M4              506723        160510           31.68%             0 /  0 /  0
   M5              505012        166575           32.98%             0 /  0 /  0
   M6              338161         60438           17.87%             0 /  0 /  0
   M7              361218         28759            7.96%             0 /  0 /  0
   Total          2839678       1007952           35.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 703550 um

With global route parasitics on the same unrepaired database, SS reads a WNS
of -204.9 ps and a TNS of -29,017.0 ps, with a worst hold of -105.3 ps, and FF
a WNS of 146.7 ps with a worst hold of -59.8 ps. These come before setup
repair, so they compare with the first two rows of the timing table, not the
last two.

Usage was not mapped per gcell, so the load on the macro channels and the
west trunk is known only to be below overflow.

Not run or not checked
----------------------

* Hold repair, detailed placement and the reports after legalization
  (``6_cts.odb``) were not reached.
* Global route ran on the unrepaired, unlegalized tree database, so its
  figures will move once hold buffers are in. The first attempt stopped after
  writing ``7_groute.odb`` because the router writes no congestion file when
  nothing overflows. The script now creates an empty one, and the rerun
  passed.
* ``make cts`` and ``make groute`` were not run through make. ``make -n ci``
  still works and lists neither target.
* The FF corner reads ``SIMPLE_RVT_FF`` from a newer kit release than the SS
  one, and OpenSTA warned about 28 arcs missing between them (STA-1111).
* The placement of the macros' ``rclk`` ahead of ``wclk``, as the plan's
  clocking section allows, was not tried. Both pins went to the same leaf.

Next run
--------

* Keep the clock gates out of the macro tree, so that gated and free branches
  are balanced on one tree. The tree builder's macro split should be turned
  off or the gates' clock pins treated as register sinks.
* Retry with the insertion target in mind (about 300 ps) and look at why the
  free flops of the load ports sit at the end of a 482 ps path.
* Give hold repair a pass limit and a buffer budget, and run it only once the
  skew is down. At the present skew it cannot finish in the time available.
