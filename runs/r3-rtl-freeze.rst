r3: last RTL changes, denser power grids and column clock taps
==============================================================

Run r3 rebuilt both levels after the RTL changes that run r2 called for, with the grid and clock changes below, and ran the full sign-off of both levels.
The RTL of r3 is that of commit f52a707, which the README declares frozen.
Both levels ran at 6 threads.

.. image:: ../doc/images/pre_slice_route.png
   :width: 400

The picture shows the routed slice of run r3, its spine edge at the bottom, the directory SRAMs at the west edge and the node banks at the east edge.

RTL changes
-----------

* The slice registers ``rst_core_n`` once at its pin and takes every reset from that register (commit 4dc772f). In r2 the pin fanned out to every flop of the slice, and the slice's timing model carried 480 ps of setup on it. The r3 model gives -78 ps. A slice now enters and leaves reset one cycle after its pin, which the interface guide states.
* Each victim arbiter holds its records in two entries with a write and a read pointer (commits 4dc772f and f52a707). In r2 ``victimV_ready`` steered the enables of about a hundred flops (-140 ps). It now steers only the read pointer and selects one of two prepared counts. The port behaviour is unchanged cycle for cycle.

On the RTL of f52a707 the bench passes at both levels, the top's mutants reach 26 of 30 and 17 of 20, and the top's coverage is 98.0% of lines and 97.2% of branches.

Power grid trials
-----------------

Before the run the grids were tried on r2's placed databases, with r2's power-virus instance powers and the sign-off IR run's own script, with the grid rebuilt by ``flow/pdn.tcl`` and no clock tree or fillers.
These are estimates for choosing the grid, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - VDD drop
     - VSS drop
   * - slice
     - r2 grid (M5 straps at 5.4 um a rail)
     - 0.81%
     - 0.85%
   * - slice
     - plus SRAM M5 straps of 0.12 um, a rail every 1.08 um
     - 0.41%
     - 0.33%
   * - slice
     - plus SRAM M5 straps of 0.216 um, a rail every 2.16 um
     - 0.57%
     - 0.29%
   * - slice
     - plus SRAM M5 straps of 0.216 um, a rail every 1.08 um
     - 0.35%
     - 0.22%
   * - top
     - M8 and M9 of 1.6 um at 10 um a rail, M7 of 0.544 um at 10 um
     - 2.48%
     - 2.52%
   * - top
     - as above, M7 of 1.088 um
     - 2.30%
     - 2.34%
   * - top
     - M8 and M9 of 2 um at 10 um, M7 of 1.088 um at 10 um
     - 2.09%
     - not run
   * - top
     - M8 and M9 of 2 um at 10 um, M7 of 0.544 um at 5 um
     - 1.61%
     - not run
   * - top
     - M8 and M9 of 2 um at 10 um, M7 of 1.088 um at 5 um
     - 1.43%
     - not run

The slice drop sat at the SRAMs, whose several milliwatts each entered through two or three M4-M5 crossings a rail, so the SRAM grid got M5 straps of its own at 1.08 um (the narrow strap, whose vias match r2's, which passed DRC).
At the top most of the drop lay between the M7 landings on the slices, so the mesh became 10 um a rail (2 um, the widest M8 allows) and the M7 straps 1.088 um at about 5 um a rail.

Slice
-----

The slice routed with no overflow and no router markers in 3,599 s.
Its sign-off run (``signoff run signoff/pre_slice.toml --record``) gave SIGNOFF FAIL with 22 checks passed, and wrote ``runs/signoff.csv``.

.. code-block:: text

   func slow: setup WNS -10.9 ps TNS -31.7 ps, hold WNS 20.6 ps TNS 0.0 ps
   func fast: setup WNS 412.4 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
   PASS  ir           drop/VDD 0.30937 % (at most 0.6), drop/VSS 0.30079 %
   FAIL  electrical   slew/func/SS: 64 pins over; worst u_sequencer.queue[1344]_reg/SE 0.471 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 61.66 ps (at most 60), u_dir_update.capture[188]_reg/CLK; 6 of 5525 pins over
   OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - setup WNS at SS
     - -19.5 ps (30 endpoints)
     - -10.9 ps (8 endpoints)
   * - hold WNS at FF
     - +3.7 ps
     - +3.2 ps
   * - IR drop, VDD and VSS
     - 0.81%, 0.85%
     - 0.31%, 0.30%
   * - cells (logic without buffers)
     - 64,742 (57,868)
     - 65,662 (58,528)
   * - SLVT share of logic cells
     - 0.88%
     - 1.14%
   * - port-register skew at SS
     - not recorded
     - 23.8 ps

The new misses are the slew on the scan-enable pins of the sequencer's queue registers, which repair after global routing met on estimated wires with no margin, and the clock slew of six pins at TT, 1.66 ps over.
The slice's stage stamps were carried over by hand across edits of ``flow/cts.tcl``, ``flow/clock_trunk.tcl``, ``flow/pdn.tcl`` and ``flow/floorplan.tcl`` that touch only the top's branches, so the slice was not rebuilt for them.
Its chains (12 of 460 or 461 flops), the shift simulation through all 12 and ``scripts/check_area_vt.tcl`` (55.5% utilisation, SLVT 1.14%) pass.

Top
---

The top was rebuilt against the slice's r3 views.
Its floorplan took a slice pitch of 136.512 um (27 M7 strap pitches of 5.056 um) and the grid above.
Two problems of the clock-tree stage were found and fixed on the way, each by rerunning from that stage:

* With one register tap at each column leaf, the root buffer of column 2's tree was legalised 80 um away from its tap in the full spine, and that column's registers came out about 200 ps late. The trunk's buffers and each tree's root buffer are now fixed beside their taps before legalisation.
* The flow SDC, which leaves ``test_mode`` and ``scan_en`` free, timed ``test_mode`` into the ring node's flops against the 1.111 ns crossing limit, with its input budget counted from the registers' mean clock arrival. No repair could meet that (-365 ps), and the repairs after the tree stopped on it (-495 ps after global-route repair). The run went on with both controls untimed in the flow (commit eadebff), the placement carried over, because before the tree those paths met with ideal clocks. That SDC left 5,412 scan pins unconstrained in the placement stage's check, so a clean build would have stopped there, and the flow now times both controls from the ideal clock edge with their hold untimed instead (commit 31f8474). The placement passes the check with it, but no stage after placement has run with it yet.
* After both fixes the tree stage ended at -6.5 ps of setup and +9.8 ps of hold, against -262 ps with neither and -249 ps with the first alone.

The clock trunk then balanced every column's registers to the slices' registers within 18 ps (registers 553 to 578 ps, slice registers 559.7 ps at SS).

The global-route stage did not finish.
Its repairs ended at -171.9 ps of setup, on the slices' scan inputs, which the flow SDC times at the core period, and -43.6 ps of hold at the fill registers, but the incremental global route that follows them was still in the maze router after 55 minutes, where run r2's whole stage took 693 s.
A second attempt without the 30% slew margin, in a scratch folder, reached the same incremental global route and was also still in the maze router when it was stopped.
So the slew margin is not the cause.

A third attempt, with the flow SDC of commit 31f8474 from placement on and a full global route after repair in place of the incremental one (commit 102be95), shows what the incremental router was fighting.
Placement passed its constraint check (+33.6 ps), the tree stage ended at -49.6 ps, and the first global route had no overflow (10.8% of the resources used, 96 s).
After repair (499 buffers from the slew repair, setup -179.7 ps on the slices' scan inputs, hold -24.3 ps) the full reroute stopped with congestion:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:19 usage:33 overflow:14
   	bbox = (189.8100, 192.6600) - (190.3800, 193.2300) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow sits in single cells of the spine at column 1 (x about 190 um), among the distribution stage, the response link buffer and a clock leaf of that column, where repair piled its buffers.
The next step is a look at the congestion map there and a placement density or padding limit in the spine; that was not done in this session.
The top's figures therefore remain those of run r2, and a clean build of the top now stops at its global-route stage with this error.

Not run in r3: the top's detailed routing and sign-off, an ECO stage (a script was tried on run r2's slice and did not finish a routed result), flat timing, the skew through the hierarchy, the combined IR drop with the new top grid, and the top's shift simulation.
