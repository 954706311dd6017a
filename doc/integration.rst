Store queue integration notes
=============================

``stq`` is the store queue of one core. It is a flat block on ASAP7 with 16
``fakeregfile_32x46`` register files, and it runs on ``clk`` at 850 MHz with
an AXI4-Lite register slice on ``aclk``. Its outline is an L, because the
northeast corner of its box belongs to the core's data TLB. The behaviour of
every port is given in the store queue interface, and the reasons for the
floorplan in the store queue design plan.


Outline and notch
-----------------

The outline was fixed at RTL freeze and does not move with the netlist. The
box is 138.672 by 172.800 um, a whole number of 0.432 um sites in x and of
2.16 um rows in y. The notch takes a third of the width and two fifths of the
height, snapped to the same steps. It starts at x = 2/3 x 138.672 = 92.448 um
and y = 0.6 x 172.8 = 103.68 um, so it is 46.224 by 69.12 um. The L covers
20,767.5 um² of the 23,962.5 um² box.

=========================  ===========  ==========
Corner of the L            x (um)       y (um)
=========================  ===========  ==========
southwest                  0            0
southeast                  138.672      0
notch, southeast           138.672      103.68
notch, southwest           92.448       103.68
notch, northwest           92.448       172.8
northwest                  0            172.8
=========================  ===========  ==========

Rows and supply straps stay about 1.08 um inside the edges, notch edges
included. The notch carries an obstruction on every routing and cut layer,
and neither its edges nor the east edge have pins. Note that the abstract view
still describes the whole box, with the notch obstructed on every layer rather
than cut out. Until that view is cut to the L, the chip must allow the data
TLB to overlap the box at the notch.


Pins
----

Signal pins are 0.024 um wide and 0.144 um deep, centred on a 0.048 um grid
along their edge. Each group is spread evenly over its span in the order of
its port names, and the abstract view gives every pin's exact place.

=================  ===========================================  =====  ======  =====  ==================
Group              Ports                                        Pins   Edge    Layer  Span (um)
=================  ===========================================  =====  ======  =====  ==================
load port 0        ``ld0_*``                                    144    west    M4     y 1.08 to 57.96
load port 1        ``ld1_*``                                    144    west    M4     y 57.96 to 114.84
load port 2        ``ld2_*``                                    144    west    M4     y 114.84 to 171.72
store port 0       ``st0_*``                                    143    south   M5     x 1.08 to 46.58
store port 1       ``st1_*``                                    143    south   M5     x 46.58 to 92.09
drain              ``dr_*``                                     120    south   M5     x 92.09 to 137.59
scan               ``scan_*``                                   34     north   M5     x 1.08 to 16.82
commit and flush   ``rob_*``                                    33     north   M5     x 16.82 to 32.10
credits            ``disp_*``                                   18     north   M5     x 32.10 to 40.44
clocks, resets     ``clk``, ``rst_n``, ``aclk``, ``aresetn``    4      north   M5     x 40.44 to 42.29
register slice     ``s_axi_*``                                  106    north   M5     x 42.29 to 91.37
=================  ===========================================  =====  ======  =====  ==================

That makes 432 pins on the west edge, 406 on the south edge and 195 on the
north edge, 1,033 in all.


Clocks
------

Both clocks enter on the north edge, ``clk`` at 850 MHz and ``aclk`` at
425 MHz. Neither is divided or generated inside the block. The two are
asynchronous and need no phase relation, since the register slice crosses
between them through its own synchronizers. ``aclk`` may run at 2,352 ps or
slower. The core domain does not need ``aclk``, which may stop.

=========  =================  ===============  ==================  ======  =======================
Clock      Source             ``func``         ``shift``           Pin x   Insertion at SS
=========  =================  ===============  ==================  ======  =======================
``clk``    core clock         1,176 ps         10 ns               40.67   309 ps (319 in stq_eco)
``aclk``   debug fabric       2,352 ps         10 ns               41.58   77 ps
=========  =================  ===============  ==================  ======  =======================

The setup uncertainty is 35 ps on ``clk`` and 70 ps on ``aclk``, and the hold
uncertainty 8 ps on both. On-chip variation is a 5% derate on cells and
wires. The insertion delay (runs ``flow-6`` and ``late-eco-7``) is the
mean clock arrival at the block's registers, measured from the pin. The chip
must balance the registers that talk to ``stq`` to that arrival, because
every port budget below counts from it.


Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and are released through two-flop synchronizers in each clock,
so the chip can drive them from any source. Each takes effect in its own domain
as soon as it falls, and in the other domain's half of the register slice at
the next edge of that domain's clock. The
path from each reset pin to its synchronizers is bounded by one ``clk``
period, with no hold or removal check. Let edge *R* be the first edge of the
domain's clock that samples its reset pin high again. The domain is in reset
from the first edge after the pin falls through edge *R+2*, and cycle *R+3* is
its first normal cycle.

=============  ===================================================  ================================================
Reset alone    While in reset                                       After release
=============  ===================================================  ================================================
``rst_n``      Core readies and valids and ``disp_credits`` are 0.  From cycle *R+3* every ready is 1 and
               Every bank, queue and pipeline is emptied, and       ``disp_credits`` shows the full pool. AXI
               ``CTRL``, ``ERR`` and the counters are cleared. The  accesses act again from the fourth ``aclk``
               AXI slave answers ``SLVERR`` on its own.             edge after the one that samples ``rst_n`` high.
``aresetn``    AXI readies and valids are 0 and an access in        From ``aclk`` cycle *R+3* the readies are 1,
               flight is abandoned. The queue, the registers, the   and every access whose last handshake is at
               credits and every core port carry on untouched.      edge *R+4* or later completes normally.
=============  ===================================================  ================================================

The core must be reset together with the queue, since a transfer at the first
edge of a core reset is lost and stores and loads in flight get no response.
Likewise the debug master must be reset with ``aresetn``. A write in flight has
then acted by the second ``clk`` edge after ``aresetn`` falls, or not at all.


Port budgets
------------

An input budget is the latest arrival of the input after the clock edge, and
an output budget is the time the receiver needs after the pin. Both count from
the mean clock arrival at the block's registers, not from the clock pin, and
the minimum of each is 0. The constraints drive every input, the clocks
included, with a ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.

======================================================  ======  =========  ==========
Ports (``func``)                                        Clock   In (ps)    Out (ps)
======================================================  ======  =========  ==========
``ld*``, ``st*``, ``dr_*``                              clk     530        470
``rob_*``, ``disp_take``, ``disp_return``               clk     650
``disp_credits``                                        clk                470
``rst_n``, ``scan_en``, ``scan_mode``                   clk     530
``scan_in[14:0]``, ``scan_out[14:0]``                   clk     530        470
``s_axi_*``                                             aclk    1,180      1,180
``aresetn``, ``scan_in[15]``, ``scan_out[15]``          aclk    530        470
======================================================  ======  =========  ==========

Every input goes straight into a port register and every output comes
straight from one, so no path runs through the block from pin to pin.


Scan and test modes
-------------------

The block has full scan in 16 chains. Every flip-flop except the six that the
reset synchronizers clear asynchronously is a scan flip-flop. The chains were stitched by location
after global placement and reordered along the clock tree's leaves after the
tree was built, so the routed netlist is the reference for their order. The
ASAP7 scan flip-flops have only an inverted output, so a chain may invert
between its ports, and the pattern generator must take that from the netlist.

=========  =====================================  ======  ==============================
Chains     Ports                                  Clock   Flip-flops
=========  =====================================  ======  ==============================
0 to 14    ``scan_in[14:0]``, ``scan_out[14:0]``  clk     665 to 667 flip-flops each
15         ``scan_in[15]``, ``scan_out[15]``      aclk    87 flip-flops
=========  =====================================  ======  ==============================

Sign-off covers two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
held at 0. In ``shift`` they are held at 1, both resets are held high,
both clocks run at 10 ns, and the scan ports have 2,500 ps each way.
``scan_en`` is the test enable of every clock gate, so all gates are open
while shifting, and ``scan_mode`` bypasses the reset synchronizers.


Supply
------

The block has one supply net and one ground, ``VDD`` and ``VSS``. Its supply
pins are its vertical M9 straps, 1.6 um wide. They come in pairs, ``VSS`` to
the west and ``VDD`` 1.6 um east of it, repeating every 10.8 um. The
easternmost ``VSS`` strap has no partner, because its ``VDD`` strap would fall
outside the core. The straps under the notch stop 1 um short of it.

=======  =======  ==================================================  =====================
Net      Straps   West edge x (um)                                    y (um)
=======  =======  ==================================================  =====================
``VDD``  8        8.88, 19.68, 30.48, 41.28, 52.08, 62.88, 73.68,     1.071 to 172.48
                  84.48
``VDD``  4        95.28, 106.08, 116.88, 127.68                       1.071 to 102.68
``VSS``  8        5.68, 16.48, 27.28, 38.08, 48.88, 59.68, 70.48,     1.071 to 171.729
                  81.28
``VSS``  5        92.08, 102.88, 113.68, 124.48, 135.28               1.071 to 102.68
=======  =======  ==================================================  =====================

No strap reaches the block's edge, so the straps are fed from above and not
by abutment. The grid below them, from M8 down to the rails, has no pins.

The static IR drop limit is 3% of the supply per rail, and the block's 3% is
its own share of the chip's drop, from its M9 straps to its cells. Sign-off
feeds each net over all of its M9 straps at once. The chip must therefore
feed every strap of ``VDD`` and ``VSS`` and hold each one at the supply
within the chip's own share. A strap left unfed puts the chip's drop inside
the block's share.


Power
-----

The figures are from the testbench's sustained workload (``test=workload``)
at TT and 850 MHz, in sign-off of the routed design of runs ``flow-6`` and ``late-eco-7``. In it three loads
go to three different banks in every cycle, two stores go to two different
banks with free entries, and committed stores drain with ``dr_ready`` high.

===============================  =====================================
Figure                           Value
===============================  =====================================
power of the block               74.0 mW (74.5 in ``stq_eco``, estimate)
power of the 16 register files   53.5 mW (estimate)
current on each supply net       106 mA at 0.7 V (estimate)
===============================  =====================================


Late kit update
---------------

The late kit release bans AOI and OAI cells of more than four inputs and the
``XOR2x1`` and ``XNOR2x1`` cells, in every Vt (69 masters), and raises the
unit capacitance of M1 to M7 by 12%. We carry the block through by an ECO on
the routed database, which replaces the banned cells with allowed cells of the
same function and repairs timing with small changes. The outline, ports, pins
and their order, the macros and the place of every unchanged cell stay as
they are, so the chip's floorplan and connections hold. The result is signed
off as a level of its own, ``stq_eco``, against the same limits as the stock
block, with at most 6% of its standard cells added, removed, resized or moved
besides the swaps of banned cells.

On release 1.3's stock design (run ``flow-6``) the late kit's capacitance
alone costs 33.8 ps of setup slack at SS, with ``scan_en`` at 0 as sign-off
holds it: the stock layout reads +50.5 ps with its own extraction and +16.7 ps
with the late kit's. The stock design keeps more setup than that, so it would
still close, and the ECO repairs setup anyway. The ECO replaced 66 banned
instances and changed 101 more of 65,726 standard cells (0.15%, none moved,
run ``late-eco-7``). ``stq_eco`` has setup +35.3 ps at SS and hold +9.5 ps at
FF with the late kit's extraction. Its ports, pins, outline, clock tree and
unchanged cells are those of the stock block. The mean clock arrival at its
port registers at SS is 319 ps against 309 ps, and they lie within 53.0 ps of
it against 47.8 ps, because the late kit's capacitance slows the clock wires.
The port budgets count from that mean arrival, so the chip balances to 319 ps
when it takes ``stq_eco``. Its power is 74.5 mW against 74.0 mW *(estimates)*.
Release 1.2's figures are in the release 1.2 record (``flow-5``).

Hand-off views
--------------

``make views`` writes the views of both levels, ``stq`` and ``stq_eco``, into
folders of their own. The cell is named ``stq`` in both. Release 1.3's views
were written from runs ``flow-6`` and ``late-eco-7`` and passed
``make check-views`` (run ``views-9``).

========================  ===================================================
View                      Content
========================  ===================================================
GDS                       layout, with the register files as empty cells
                          (the kit has no layout for them)
abstract LEF              outline cut back to the L, signal pins, M9 straps
                          as supply pins
Liberty                   one timing model for each corner, SS, TT and FF,
                          written in ``func`` from the extracted design with
                          ideal edges at the inputs and no driving cell
netlist                   routed Verilog netlist with the stitched chains
SPEF                      parasitics for each corner (``stq_eco`` with the
                          late kit's extraction rules)
SDC                       ``stq_func.sdc`` and ``stq_shift.sdc``, one per
                          mode, written out whole so that they stand alone
changed-instance list     ``stq_eco`` only, every instance that the ECO
                          added, removed, resized or moved
========================  ===================================================

The timing models are nominal: ``write_timing_model`` leaves out the 5% OCV
derates and the clock uncertainty, which the chip must apply itself.
``make check-views`` compares the abstract's pins (direction, layer and
rectangle) and obstructions with the database, and each port's slack implied
by the Liberty model at each corner with the slack sign-off gives the same
port in ``func``; an input is compared with its own worst path, which a
timing session of the project's finds on the views' parasitics, since
sign-off records only the worst path of each endpoint. The check does
not compare hold, the ``shift`` mode, the reset ports (under a maximum delay
exception), or the content of the GDS and SPEF beyond their presence. Its
tolerance is 10% of the clock period, since the models carry neither
derates nor the input driver, so an input arc that is wrong by less than
about 100 ps can pass unseen.

The ``fakeregfile_32x46`` macro has a typical timing view only, which every
corner uses with a derate of 10% in place of 5%. Its Liberty view also
charges internal power of its own on top of the 1.2 mW per macro that the
specification counts. Every figure that runs through the register files is
therefore an estimate: the read data paths from the macros to the load result
and drain registers, the setup and hold at the macro inputs, the register
files' power, and with it the block's power, current and IR drop.
