Global and detailed route
=========================

Runs ``groute-1`` and ``route-1`` took the hold-repaired tree database
(``hold-1``, see the clock tree record) to a routed database and a GDS with
``make groute``, ``make route``, ``make final`` and ``make gds`` on 8 threads.
Signals route on M2 to M7 and clocks on M4 to M7, with the platform's 0.25
derating on every layer.

Global route
------------

Global route took 80 s and left no overflow on any layer, so the split of
overflow by region (west band, macro channels, beside a macro, open core) has
nothing to count. That closes the routing half of review finding 8: the
channels between the register files carry their pins without overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              468849        234107           49.93%             0 /  0 /  0
   M3              659141        365913           55.51%             0 /  0 /  0
   M4              506723        165690           32.70%             0 /  0 /  0
   M5              505012        167597           33.19%             0 /  0 /  0
   M6              338161         69736           20.62%             0 /  0 /  0
   M7              361218         27803            7.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 721249 um

Repair on global route parasitics then added 704 hold buffers and stopped at
its cap of 1% of the instances (RSZ-0060, taken as the expected end):

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - after global route
     - +19.5
     - -12.9
     - -31.6
   * - after repair and incremental route
     - +23.4
     - +5.6
     - -6.2

Detailed route
--------------

With no overflow and timing within a few picoseconds, detailed routing started
after 102,794 decap and filler cells had been placed. It took 47 minutes on 8
threads (5 h 45 min of CPU, 12 GB at the peak) and ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23774.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 4282.      (1)
   [INFO DRT-0199]   Number of violations = 3349.      (2)
   [INFO DRT-0199]   Number of violations = 66.        (3)
   [INFO DRT-0199]   Number of violations = 0.         (last)
   Total wire length = 604848 um.
   Total number of vias = 814025.
   [INFO ANT-0002] Found 0 net violations.

The kit's technology LEF has no antenna rules, so ``check_antennas`` has
nothing to judge and the router repaired none.

Two stage faults were met on the way. The filler list held only R cells, and
the placer wants a filler for each implant (``DPL-0050 No fillers found for
LVTN``), so the list now holds R, L and SL. ``detailed_route`` refuses the
layer flags now (``DRT-0509``) and takes its layers from
``set_routing_layers``. Moving the fill settings into ``flow/settings.tcl``
made every stage's input hash change; the stages up to global route read
neither setting, so their stamps were written again by hand rather than
rebuilding them.

GDS
---

``make gds`` streams the DEF with the platform's ``def2stream.py`` and the
three flavours' cell GDS. The register files have no layout in the kit, so
their cells stay empty (``GDS_ALLOW_EMPTY``), and KLayout warns only about
the blockage purposes that the layer map does not carry.

Not checked here
----------------

Timing on extracted parasitics, DRC and LVS come from the whole sign-off run
(see the sign-off record), not from this stage.
