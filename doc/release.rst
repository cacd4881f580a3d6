Piautos-PRE release 1.0
=======================

Release 1.0 is the engine as one ``make signoff`` builds it from a clean checkout of commit a726056 (run r7, ``runs/r7-release.rst``).
That run rebuilt both levels from synthesis to GDS, signed off each level, ran the project's own checks, drew the IR maps and built the hand-off set.
The design is **not signed off**: the slice gives SIGNOFF PASS, and the top gives SIGNOFF OPEN, because a slice sustains 2.011 cycles a hit and 5.629 cycles a miss against goals of 2.0 and 4.0.
Use this release to plan the chip's floorplan, grid, clocks and timing around the engine. A later release that meets the goals is planned within the same outlines, budgets and bumps, and with the same pins apart from the scan pins (see Since release 1.0).

Release 1.1 is planned from one ``make signoff`` of the present RTL, and has not been declared.
Run r15 built both levels of that RTL into a build folder that was empty at its start and signed off both (SIGNOFF PASS at the slice and at the top), with the project's own checks passing and the hand-off set read back (``runs/r15-release-run.rst``).
It was restarted five times on the same build folder, four times for flow faults that it showed and once after a stop, so it is not one run of one commit from an empty folder; the stage stamps, which hash each stage's inputs, keep only stages whose inputs the last commit's flow gives too.
The section Since release 1.0 lists what it changes.

Contents
--------

The repository at the release commit holds everything that the set is built from.
Nothing built is committed, so you build the hand-off set yourself with ``make signoff`` (4 hours 49 minutes in run r7, on 15 cores at 6 flow threads) or, from routed databases, ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Content
   * - RTL
     - ``rtl/``, SystemVerilog of both levels, frozen at commit f52a707 with the one change of commit 0086446 (the victim arbiter's row bit)
   * - SRAM models
     - ``models/``, behavioural models of the 128x64 directory SRAM and the 256x32 node bank
   * - Testbench
     - ``tb/``, the bench and its reference model, with the workload, power-virus, BIST, reset, ring, random, directed and full-table tests
   * - Constraints
     - ``flow/constraints/``, the ``func``, ``shift`` and ``bist`` modes and the flow's own constraints of each level, with the reason for every exception
   * - Flow
     - ``Makefile`` and ``flow/``, Yosys and OpenROAD scripts by stage, with settings by level
   * - Sign-off
     - ``signoff/``, the configurations, the specification's limits and the pending list
   * - Own checks
     - ``scripts/`` and their bad inputs in ``tests/cases/``
   * - Documents
     - the plan, the interface guide, the design review, the integration notes and this page in ``doc/``, and the run records in ``runs/``

.. list-table:: Hand-off set (``build/handoff/``, ``<level>`` is ``pre_slice`` or ``pre_top``)
   :header-rows: 1
   :widths: 40 60

   * - Files
     - View
   * - ``<level>.gds``
     - layout with the kit's cells merged, fillers and decaps placed, no metal fill
   * - ``<level>.lef``
     - abstract
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing models, one session a corner
   * - ``<level>.logic.v``, ``<level>.physical.v``
     - final netlists without and with physical cells
   * - ``<level>.spef``
     - parasitics of the kit's one RC corner
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.bist.sdc``
     - constraints of each mode
   * - ``MANIFEST.txt``
     - each file's size, SHA-256, source database and read-back result

The integration notes describe each view, the pin map, the grid and bumps, the clocks, the budgets, resets, scan and BIST.

Figures of run r7
-----------------

``runs/r7-release.rst`` gives the reports behind these figures. The README's status table now gives the figures of run r8, which came after this release.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - sign-off verdict
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF OPEN, 27 checks passed, goals open
   * - setup at SS, hold at FF
     - +3.0 ps, +8.0 ps
     - +12.5 ps, +7.3 ps
   * - static IR drop at power-virus power, VDD and VSS
     - 0.371%, 0.320%
     - 1.482%, 1.428%
   * - hit and miss interval of a slice
     - 2.011 and 5.629 cycles
     - the same bench
   * - BIST on the final netlist (``+test=bist`` in gatesim)
     - passes
     - passes, with the eight slice netlists
   * - shift through every chain of the final netlist
     - 12 of 12
     - 104 of 104
   * - four-state reset check on the final netlist
     - passes
     - passes
   * - flat timing, skew through the hierarchy, combined IR
     - 
     - every mode met; 90.1 ps at SS against 100 ps; 1.853% against 2.4%
   * - hand-off set
     - every view read back
     - every view read back

Open at release
---------------

* The throughput goals: a slice sustains 2.011 cycles a hit and 5.629 cycles a miss against 2.0 and 4.0. The list-update sequencer issues one micro-operation a cycle, and a hit needs two. Three redesigns of it reached 2.000 cycles a hit and 4.464 cycles a miss at best, bound by the directory SRAM that takes both updates of every miss and by the list tails. None of them is in the RTL, because the best of them still misses setup by 11.7 ps after detailed routing and the ECO.
* ``PENDING_FILLS`` is 16, the plan's value. The redesigned sequencer is built with 8, which comes nearer the planned slice size, so the value changes with it.
* The slice has about 58,000 logic cells against 24,000 planned, within the same outline at 55% utilisation.
* Review row S1 (a miss into a full set whose only ghost way is B1's tail while ``|T1| + |B1|`` is 513) names a fault of the list update that, by the review's reasoning, this release's decision unit also has: the set ghost is unlinked twice and its predecessor stays in B1. No run of this release reaches the case, and the new test for it was written for the bundle sequencer and was not run on this release's RTL. The RTL after run r8 handles the case.
* No droop monitor is inserted, and the slice's abstract hides its keep-out.
* The kit's extraction rules hold one RC corner, so the parasitics serve SS, TT and FF alike, and no metal fill is drawn.
* The SRAM views are the kit's typical-only models, so sign-off estimates the paths that touch them.

``signoff/pending`` lists the open sign-off items with their figures.

Since release 1.0
-----------------

These changes are in the repository after release 1.0 and will be in release 1.1. Each has its reason in the README's freeze table.

* The bundle sequencer, a 2-cycle directory update and ``PENDING_FILLS`` of 8 (run r8), which also handle review row S1's case, the fault that release 1.0's decision unit has by the review's reasoning.
* Directory words whose SRAM turns with the set and the prefetch slot's read ahead of the bank queue (run r9). The sign-off command's bench gives 2.000 cycles a hit and 3.456 a miss against 2.0 and 4.0, and 4.001 in the power virus, where the testbench offers each slice a request every 4.001 cycles.
* 14 scan chains a slice and 120 at the top, so the scan pins differ from release 1.0's 12 and 104.
* The credited request distribution at the top, which keeps the lookup latency at 8 cycles.
* A cycle of blocked requests before a BIST drain trusts the request path's empty flag (review row V5).
* Global routing repairs to 35 ps of setup margin on a wire estimate fitted to run r8's extraction.
* A channel tap of the top's clock trunk whose cluster centre falls on a slice moves into the channel beside it.
* The scan pins of each slice column stand at the foot of a channel beside it, so the pin map differs from release 1.0's (integration notes, Pins).
* The top repairs slew and capacitance on the placement estimate and legalises the new buffers before global routing, and reroutes only what the timing repair changed, because OpenROAD's global router stopped in the repair on global-route parasitics (``GRT-0183``).
* The flow runs 12 threads, and the top's own checks run beside its sign-off.
* A BIST start clears ``bist_done`` and ``bist_fail`` at once and sets STATUS bit 0, and slice register accesses are answered not done while the top empties its request path before the slices begin. Before, a host that held its responses kept the last run's result visible for thousands of cycles after a new start.
* An evicting decision whose named list is empty or wholly pending takes the other list's tail at once (6.0 cycles a decision before, 4.0 after, in the testbench's case).
* Hits that find the sequencer's bundle queue full wait in an 8-entry hit queue, so random hits keep one hit every 2 cycles (2.0028 before).
* The slice's ECO delays a clock gate's branch whose earliest sink comes more than 60 ps before the clock's latest sink.
* Where global routing reroutes only what the repair changed, the repair runs a second time on the rerouted nets, because the reroute can route a repaired net far longer than the repair estimated (run r15).
* The slice's ECO routes the whole slice again after its edits, as the top's does, because routing around the clock gates' delay buffers left markers between clock nets and the rails (run r15).
* The ECO buffers each input port that reaches a cell other than a buffer, such as a chain's first scan input, which the sign-off command's electrical check requires (run r15).
* The ECO puts a leaf buffer at the centre of the registers of a clock net whose registers see a slow edge more than 50 um from its driver, because the top's tree left two ring clock leaves 125 um from their registers (run r15).
* The final stage's own timing report reads the extracted parasitics, which it had left out (run r15).
* ``make signoff`` starts the top's sign-off once the slice's has ended, because the top's check of the levels and its power read the slice's report (run r15).

Run r8 signed off its slice and, with the miss goal open, its top. Run r10 signed off the slice of the newer RTL (setup +18.4 ps at SS, hold +8.0 ps at FF, IR drop 0.237% and 0.267%), and the top of that RTL, built from run r12's placement with the new repair, met setup by 40.3 ps once routed, before its ECO.
