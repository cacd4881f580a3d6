r12: the slice at 12 threads and the top's slew repair before global routing
============================================================================

Run r10 signed off the slice of this RTL, but its top stopped in OpenROAD's global router while repair_design buffered a scan net (``GRT-0183``, heap underflow during 3D maze routing).
Run r12 is a ``make signoff RUN=r12`` on a fresh clone of commit 749dca3, with ``build/`` linked to an empty folder, started at 14:03 UTC.
It rebuilt and signed off the slice at 12 flow threads. Its top part was stopped by hand at 15:58 UTC, because a trial had already shown that the top flow of that commit stops in global routing.
The top was then built from run r12's top placement in a checkout of commit 64a0154, whose flow repairs the top's slew and capacitance on the placement estimate and legalises the buffers before global routing.
So run r12 is not one clean ``make signoff`` of a single commit, and release 1.1 is not declared from it.

Slice
-----

Run r11, a ``make signoff`` of commit a9d2dbe (the top's scan pins at the foot of each column's channel), was started at 13:16 UTC and stopped at 14:01 in the slice's global routing, for the reason in the next section.
Commit 749dca3 raises the flow threads from 6 to 12 and runs the top's own checks, flat timing and skew beside the top's sign-off.
Every stage database of run r12's slice is byte-identical to run r10's (``4_place.odb``, ``5_2_cts.odb``, ``6_1_groute.odb``, ``6_2_route.odb``, ``6_3_eco.odb``), so the thread count does not change the slice, and run r10's figures and pictures stand for it.
The slice's global-routing stage of commit cc28e13, whose script now branches on the level's repair estimate, was run again on run r12's tree database and gave the same ``6_1_groute.odb``, byte for byte.

.. list-table:: Slice stage times in seconds
   :header-rows: 1

   * - Stage
     - Run r10, 6 threads
     - Run r12, 12 threads
   * - place
     - 652
     - 696
   * - tree
     - 235
     - 180
   * - global route
     - 2,028
     - 1,579
   * - detailed route
     - 3,702
     - 2,382
   * - ECO
     - 1,885
     - 1,190

The slice's sign-off gives SIGNOFF PASS with 27 checks passed, and the figures that ``--record`` wrote equal run r10's rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.018389 ns (at least 0), u_sequencer.staged[181]_reg/QN to u_sequencer.queue[525]_reg/D
   slack hold/func/SS 0.029268 ns (at least 0), u_sequencer.count[2]_reg/QN to u_sequencer.current[103]_reg/SI
   ir drop/VDD 0.23667 % (at most 0.6), 1.49 mV at clkbuf_leaf_178_clk_core_regs (94.716, 144.99)
   ir drop/VSS 0.2673 % (at most 0.6), 1.68 mV at clkload17 (94.986, 107.46)
   mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Setup is met by 18.4 ps at SS and hold by 8.0 ps at FF. The own checks passed: 14 chains of 423 or 424 flops, all 14 shifted through on the final netlist, 3.24% SLVT of the logic cells, 55.7% utilisation and the four-state reset check.
Commit 749dca3 does not yet hold the bench case for control mutant 90 (below), so this draw leaves 90, 92 and 100 standing.

Top global routing
------------------

Four trials ran the top's global-routing stage from the same tree database, which run r12's top placement matches byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Commit
     - Change
     - Result
   * - a9d2dbe
     - each slice column's scan pins at the foot of a channel beside it, instead of one window under slice 6
     - no overflow, -113.1 ps before repair, then ``GRT-0183`` on ``net6283`` in repair_design
   * - b9e1f31
     - the repair step repeated after a full reroute where it stops on ``GRT-0183``
     - the error was caught, and the full reroute then stopped on ``GRT-0172`` (invalid index for position (348, 326)), so the router does not survive the first error
   * - 2677f5e
     - slew and capacitance repaired on the placement estimate, then a full reroute before the timing repair
     - 479 slew misses, 560 buffers on 310 nets, and the reroute ended with overflow (``GRT-0116``)
   * - 34d78d4
     - the same repair, with the buffers legalised before global routing
     - no overflow on 431,768 um, -253.8 ps before and +38.1 ps after the timing repair, but -180.6 ps after the full reroute that follows it

The legalisation moved one buffer by 64.9 um, so the repair places some buffers where no row is free, probably over a slice. On global-route parasitics the router reroutes each buffered net during the repair, before legalisation, which is where runs r10 and r11 stopped. This cause is inferred, not traced to the failing net.
The full reroute after the timing repair cost 218.7 ps, where run r9 measured 20 to 31 ps. A likely cause is that a full reroute runs the router's congestion iterations again (47 extra iterations in the first route) and moves nets that the repair did not touch. The worst paths of that reroute were not read.
Commit 64a0154 therefore reroutes only the nets that the timing repair changed (``groute_incremental`` set to 1 for the top). The router then kept the estimate: +38.1 ps of setup and +10.1 ps of hold after the repair, against the flow's 35 ps margin.

.. code-block:: text

   [INFO RSZ-0038] Inserted 560 buffers in 310 nets.
   [INFO GRT-0018] Total wirelength: 431768 um
   worst slack max -253.79
       final |       0 |      55 |        3 |      0 |     7 |    +0.0% |   38.136 |   -44869.3 |        0.0 |      0 | g_distribute\[5\].u_distribute.port_select\
   [INFO RSZ-0032] Inserted 20 hold buffers.
   worst slack max 38.14
   worst slack min 10.06

Bench and mutants
-----------------

Run r10's record left the slice's control mutant 90 standing: ``head_writes`` stuck at 1 in the bank take's match with the queue head, which the draw applies to node bank 0's entry 3 only.
It is a real fault. A staged update for the head's node waits a cycle while the head is not being written, but the staging buffers move on as if it had drained, so the update is lost. In the bench's runs such a lost rewrite was always overwritten or never read before its node came back.
``test=directed`` now runs 40 rounds of five hits from both host ports, one hit every 2 cycles, above T1's tail on slice 2, with the entry in front of the tail in each node bank for ten rounds, and after each round misses must evict in list order.
With the instance applied the run fails at cycle 3,302 on a wrong frame. The case adds 3,364 cycles to the directed run.
The slice's mutant check on that bench (``signoff run signoff/pre_slice.toml --only mutants``, 988 s) caught 30 of 30 (one more proved equivalent by the command) and 18 of 20 in control. The survivors are 92 and 100, argued and proved equivalent in run r10's record.

``.ci/run`` on a clean clone of commit cc28e13, with an empty HOME, passed in 1,356 s.
Its top mutant check caught 27 of 30 and 18 of 20 in control. The survivors are 1, 4 and 27 (argued equivalent in run r9's record), control 90 (a bundle entry taking an arriving word again, reasoned equivalent, not checked) and control 97, the prefetch slot taking the read of bundle entry 2 on node bank 2 of slice 3 as its own.
Run r10's record noted that the case for 97 reached that instance only on timing that depends on what runs before it, and the new directed case shifted that timing, so 97 is a listed miss again.
The instance hangs slice 3 only when four conditions meet in one cycle: three bundle entries, entry 2 waiting two cycles for node bank 2, a hit held the cycle before for lack of response room, and room again in the decision cycle. A trial that reseeded the bench's random generator at the start of the case, with a seed that reached the instance when the case ran alone, did not reach it in the whole directed run. The top's mutant check of that trial left the same survivors, so it was not merged. No stimulus yet reaches the instance by construction.

Top
---

The top of commit 64a0154 was built from the tree database of the trials above, which run r12's top placement matches byte for byte, in a checkout of its own and on run r10's slice views, which run r12's identical slice databases reproduce. Its global-routing stage ran with the stage's own command, and ``make LEVEL=pre_top final gds`` went on from its database.
Its global-routing stage took about 20 minutes and the detailed routing 2,153 s, beside other runs.
Detailed routing ended with no markers on 383,179 um of wire.
Routed and extracted, the top met setup by 40.3 ps at SS, where the estimate at global routing gave 38.1 ps, and missed hold by 0.1 ps on one endpoint at FF. 84 pins missed their slew limit at SS, more than in earlier runs, because slew was repaired on the placement estimate.

.. code-block:: text

   eco: before: setup WNS 40.3 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: before: hold WNS -0.1 ps TNS -0.1 ps at FF, 24.8 ps at SS, 1 endpoints failing
   eco: before: slew misses on 84 pins at SS, 36 at TT, 33 at FF
   eco: before: 0 register clock pins over 55 ps of slew at TT, worst 46.7 ps

The ECO added 54 cells and moved or resized 48 for the slew pins and the hold endpoint, and rerouted 203 nets.
Its first routing attempt stopped on a pin without an access point (``u_ring_core.slice_target_q[1]_reg/SE``), and the flow dropped the wires of that scan-enable leaf net and routed again. The second attempt left 63 markers, and the flow dropped the wires of the 39 nets that they name for a third attempt.
The third attempt left the same 63 markers: 29 between the top's clock trunk nets and the supply nets, 13 of V5 cut spacing on four buffered nets, 6 between three nets and slice 6's obstruction, and 15 shorts, spacing and cut markers on scan and buffered nets. Detailed routing before the ECO had left none.
The fourth and last attempt left them too, so the stage failed and the top has no final database. The markers' cause was not traced.

.. code-block:: text

   eco: after: setup WNS -36.3 ps TNS -36.3 ps at SS, 1 endpoints failing
   eco: after: hold WNS 5.6 ps TNS 0.0 ps at FF, 35.6 ps at SS, 0 endpoints failing
   eco: after: slew misses on 11 pins at SS, 5 at TT, 5 at FF
   Error: eco.tcl, 425 eco: 63 router markers (see build/pre_top/reports/eco_drc.rpt) and 0 nets without wires ()

After the four attempts one endpoint missed setup by 36.3 ps and 11 pins still missed their slew limit at SS, so the reroutes of the dropped nets also cost timing.

Not run
-------

* One clean ``make signoff`` of a single commit with the top's new repair, which release 1.1 needs. A clean run of commit 64a0154 would meet the same ECO, so the top's ECO markers have to be cleared first. At 12 threads the slice takes about 1 hour 50 minutes to its views, and the top's stages after placement took about 1 hour 40 minutes here beside other runs, before the top's sign-off (about 1 hour).
* The top's final database, sign-off, own checks, IR drop and maps, hand-off set and layout picture for this RTL.
* The worst paths of the top's full reroute after repair (the -180.6 ps of commit 34d78d4).

The slice's layout picture and IR maps are run r10's (``doc/images/pre_slice_route_r10.png``), since the databases are identical.
During the top's ECO the machine's disk filled with old build folders, and commands failed for about ten minutes until they were removed. The ECO ran on and its log shows no write error, but its result was not compared with a run on a free disk.
