r15: the release run of the mended RTL, up to the slice's final database
=======================================================================

Run r15 is a ``make signoff RUN=r15`` of the present RTL on fresh clones, with ``build/`` linked to a folder under ``/var/cache`` that was empty at the start, an empty HOME and 12 flow threads.
It was meant to build and sign off both levels in one go, and it had not finished when this record was written: the slice had its final database, GDS and views and its sign-off was running, and the top was in global routing.
Neither level of this RTL is signed off, and release 1.1 is not declared.

The run was stopped twice, each time for a flow fault that the run itself showed, and went on from a fresh clone of the commit with the fix, in the same build folder.
The stage stamps hash the content of each stage's inputs, so each restart ran only the stage whose inputs the fix changed and the stages after it.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Commit
     - Time (UTC)
     - What ran
   * - 80fabbf
     - 15:40 to 17:25
     - synthesis (``make build/pre_slice/1_synth.v``, then ``make signoff``), floorplan, grid, placement, scan, tree and global routing of the slice; stopped 13 minutes into detailed routing, because global routing left -76.5 ps of setup
   * - f1734ba
     - 17:27 to 19:51
     - the slice's global routing again, with a second repair pass, its detailed routing and its ECO; stopped in the ECO's third routing attempt, after the second had ended on 63 markers
   * - 99c8548
     - from 19:52
     - the slice's ECO again, with a detailed route of the whole slice after the edits, its final database, GDS and views, then the top

Slice stages
------------

.. list-table:: Slice stage times in seconds, 12 threads
   :header-rows: 1

   * - Stage
     - Run r12 (previous RTL)
     - Run r15
   * - synthesis
     - not in the record
     - 232
   * - place
     - 696
     - 1,268
   * - tree
     - 180
     - 366
   * - global route
     - 1,579
     - 3,614 with one repair pass (80fabbf), 3,392 with two (f1734ba)
   * - detailed route
     - 2,382
     - 2,740
   * - ECO
     - 1,190
     - 2,975 with the whole-slice route

Synthesis gave 66,893 cells, 60,179 logic cells without buffers and 6,146 flops.
Placement met setup by 4.0 ps and hold by 13.8 ps on its estimate, at 56.0% utilisation against the floorplan check's 54% plus or minus 3; the tree stage left 56.9%.
The scan stage stitched 14 chains of 439 flops (limit 475).

Global routing
--------------

Global routing had no overflow on 635,433 um, with M3 the fullest layer at 64.8%, and read -245.9 ps of setup and -17.8 ps of hold before repair.
The repair found 3,788 failing endpoints against its 35 ps margin and ended at +11.7 ps, and the hold repair added 331 buffers.
Once the incremental router had routed the changed nets, the stage read **-76.5 ps** of setup (TNS -20.8 ns) and +5.8 ps of hold.

The worst paths all ran through one placement buffer's net, ``net15619``, from a staging register of the sequencer at y = 137 um to ten loads at y = 35 to 68 um.
Its 218 route guides lay on M1 to M6, most on M2 and M3, and the net took 145.6 ps of wire with a slew of 436.8 ps at its far load, where the placement estimate gave the same path 150.7 ps of slack.

.. code-block:: text

   50.4   26.0   30.0  432.3 v place15621/Y (BUFx6f_ASAP7_75t_SL)
         436.8  145.6  577.8 v place15619/A (BUFx12f_ASAP7_75t_SL)
   ...
                       -76.5   slack (VIOLATED)

A second repair pass on that database, in a session of its own, took 5 minutes: 622 endpoints below the margin, 5 buffers, 224 cells resized, 8 hold buffers, and +35.1 ps of setup, +10.0 ps of hold with TNS 0 after its reroute.
Commit f1734ba therefore repeats the repair on the rerouted nets wherever the router is incremental, which is both levels.
In the stage itself the second pass met 622 failing endpoints again and ended at **+11.7 ps** of setup and +10.0 ps of hold, TNS 0, at 57.2% utilisation and 3.5% SLVT cells.
Why the pass in the stage ended 23 ps below the pass on the reloaded database was not traced; one difference is that the stage keeps the first pass's routing state in memory, which a reloaded database does not have.

Detailed routing and ECO
------------------------

Detailed routing ended with no markers on 502,372 um of wire (run r12: 482,118 um), after 23,495 violations in its first pass.

The ECO read the routed and extracted slice as follows:

.. code-block:: text

   eco: before: setup WNS 18.2 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: before: hold WNS 0.7 ps TNS 0.0 ps at FF, 25.9 ps at SS, 0 endpoints failing
   eco: before: slew misses on 31 pins at SS, 13 at TT, 14 at FF
   eco: before: 11 register clock pins over 55 ps of slew at TT, worst 61.0 ps

Its clock-gate step ran on a routed slice for the first time:

.. code-block:: text

   eco: clock gate u_pending.u_frame_gate.u_icg branch delayed by 1 BUFx4_ASAP7_75t_L, earliest sink at 299.3 ps against the latest at 353.5 ps
   eco: clock gate u_regs.u_counter_gate.u_icg branch delayed by 2 BUFx4_ASAP7_75t_L, earliest sink at 307.8 ps against the latest at 353.5 ps

So no gated branch starts more than 60 ps before the clock's latest sink on the ECO's own timing.
With the slew fixes, three clock leaf drivers resized and the hold repair, the ECO added 43 cells, resized or moved 8 and rerouted 97 nets.

Routing around those edits failed.
The first attempt stopped on a pin without an access point (``u_decide.vic_entry[160]_reg/D``), the second held 63 markers from its 49th iteration to its last, and the third, after the wires of the nets that they name were dropped, had just begun when the run was stopped. The 63 were 52 of metal spacing, 7 shorts, 3 end-of-line keep-outs and 1 end-of-line spacing, on M1 to M3.
Most lay between clock nets and the rails: ``clk_core`` and its delay nets, the tree's root net, the gated frame clock and its new delay buffer's net against VDD or VSS.
This is the pattern that the top's ECO met in run r12, where four attempts left the same kind of markers, and that the top's flow now avoids by routing the whole top again after its edits.
Commit 99c8548 does the same for the slice.

With it the ECO dropped the wires of all 67,831 routed signal nets and routed the slice again from its global routes, with no markers after 22,959 violations in the first pass, in 2,936 s for the repair session:

.. code-block:: text

   eco: after: setup WNS 4.6 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: after: hold WNS 5.9 ps TNS 0.0 ps at FF, 18.1 ps at SS, 0 endpoints failing
   eco: after: slew misses on 0 pins at SS, 0 at TT, 0 at FF
   eco: after: 0 register clock pins over 55 ps of slew at TT, worst 53.5 ps
   eco: after: 0 router markers, 0 nets without wires

The whole route cost 13.6 ps of setup against the routed slice before the ECO. The worst endpoint, ``u_decide.walk_word[23]_reg/D``, is the only one below 16.7 ps; its path starts at ``u_sequencer.fetch_node[12]_reg``, an SDFHx1 whose QN drives 12 fF at a slew of 194 ps.

Final slice
-----------

The final stage's timing of the functional mode:

.. code-block:: text

   func slow: setup WNS 4.6 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps
   func fast: setup WNS 388.2 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps

The final slice has 67,656 cells (60,222 logic cells without buffers, 7,434 buffers, 6,146 flops), 76.9% RVT, 19.6% LVT and 3.5% SLVT.
Setup is met by 4.6 ps, just short of the ECO's own margin of 5 ps, and hold by 5.1 ps, short of the 8 ps that the ECO keeps because hold inside a block can read 4 to 6 ps worse in flat timing with the top.

The project's clock-skew check on the final slice, run by hand beside the run (``SCOPE=slice``, ``scripts/clock_skew.tcl``), gives 63.7 ps at SS and 55.6 ps at FF against the limit of 80 ps, where the slice of runs r10 and r12 gave 80.8 ps and 72.0 ps. So the clock-gate step mends that miss.

.. image:: ../doc/images/pre_slice_route_r15.png
   :width: 480

The picture shows the final slice.

Slice sign-off, in part
-----------------------

The slice's sign-off had passed 16 checks and failed one when this record was written, with bench, mutants, power, IR drop and the design rules still running:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  parasitics   3 of 3 items passed, 500 s
   FAIL  electrical   18 of 19 items passed, 501 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   PASS  slack        54 of 54 items passed, 503 s
   PASS  corners      14 of 14 items passed, 504 s

Placement, size, structure, grid, design, crossings, coverage, exceptions, constrained, clocks and sdc passed too. Scan stitching ties each chain's first flop to its scan input after the floorplan has buffered the ports, and scan inputs 1 to 13 passed only because the hold repair had put a buffer on each.
Commit 89ae64b therefore buffers, in the ECO's first round, each input port whose net reaches a cell other than a buffer. On the final slice its selection finds ``scan_in[0]`` alone of 200 ports; the step has not yet run in an ECO, so a further ``make signoff`` reruns the slice from its ECO stage on.

Checks on the way
-----------------

``.ci/run`` on a clean clone of commit f50a2fa, with an empty HOME and the sign-off command at version 1.6d, passed in 2,295 s at low priority beside this run.
The top's mutants gave 27 of 30 and 19 of 20, with survivors 1, 4, 27 and control 90, as in the last CI trial of run r14's record, and its last step, the reset check's bad case, failed as it must.

Not run or not shown
--------------------

* The rest of the slice's sign-off and its own checks other than the clock skew; the slice with the port buffer.
* The top of this RTL beyond its first stages.
* IR drop and its maps, flat timing, the hand-off set, and the ``runs/signoff.csv`` rows of this RTL.
* The first attempt's markers were not classified one by one, and whether routing around the edits could pass with the clock nets left alone was not tried.
