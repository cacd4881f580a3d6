r10: the RTL of run r9 from a clean checkout
============================================

Run r10 is a ``make signoff RUN=r10`` on a fresh clone of commit 43b2007, with ``build/`` linked to an empty folder and 6 flow threads.
It holds the RTL of run r9: the directory words whose SRAM turns with the set, the prefetch slot's read ahead of the bank queue head, 14 scan chains a slice and 120 at the top, the credited request distribution and the BIST control's blocked cycle before the drain.
It started at 07:07 UTC, rebuilt the slice from synthesis to GDS and signed it off, but the top's tree stage then stopped on a placement error (below).
The top was resumed with ``make LEVEL=pre_top final gds`` in a fresh clone of commit 8fe5312, which changes the top's clock trunk script and adds three bench cases, with the same build folder. It passed its tree stage and stopped again in global routing, on an error of the router.
So run r10 is not one clean ``make signoff``, its top has no layout or sign-off, and release 1.1 is not declared from it.

Slice
-----

The slice's netlist and its databases up to global routing are byte-identical to the build of commit 799f371 in run r9, so run r9's figures up to there hold: 55.5% utilisation, +2.05 ps after the placement's repair, no overflow on 610,764 um of wire, and -0.09 ps of setup after the repair at global routing, against the flow's margin of 35 ps.
Once routed and extracted, the slice met setup by 18.8 ps, so the estimate at global routing now lies 18.9 ps below the extraction, where in run r8, before the fitted layer values, it lay 23.9 ps above.
The ECO added 18 cells for four slew pins and ten hold endpoints at FF, and rerouted 45 nets with no markers.

.. list-table:: Slice, setup at SS and hold at FF, functional mode
   :header-rows: 1

   * - Stage
     - Run r8
     - Run r10
   * - global route, after repair
     - +28.6 ps, +10.0 ps
     - -0.09 ps, +3.43 ps
   * - routed and extracted
     - +4.7 ps, +5.9 ps
     - +18.8 ps, +1.4 ps, 4 slew pins
   * - after the ECO
     - +13.8 ps, +7.9 ps
     - +18.5 ps, +8.0 ps, no slew misses, 0 markers
   * - sign-off
     - +13.7 ps, +7.9 ps
     - +18.4 ps, +8.0 ps

.. code-block:: text

   eco: before: setup WNS 18.8 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: before: hold WNS 1.4 ps TNS 0.0 ps at FF, 29.3 ps at SS, 0 endpoints failing
   eco: 18 cells added, 2 resized or moved, 0 swapped in flavour, 0 removed, 45 nets rerouted
   eco: after: setup WNS 18.5 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: after: hold WNS 8.0 ps TNS 0.0 ps at FF, 29.3 ps at SS, 0 endpoints failing

The slice has 65,069 cells after the ECO (58,258 logic cells without buffers, 6,811 buffers, 5,934 flops), 78.0% RVT, 18.8% LVT and 3.2% SLVT by count, and 482,269 um of routed wire.
Its worst path at SS runs from a staging slot register of the sequencer (``u_sequencer.staged[181]``) into a bank queue entry (``u_sequencer.queue[525]``).
Detailed routing peaked at 21.5 GB.

.. image:: ../doc/images/pre_slice_route_r10.png
   :width: 240

Stage times (seconds): place 652, tree 235, global route 2,028, detailed route 3,702, ECO 1,885.

Before routing, a fresh global route of the repaired database, with no second repair, put the worst endpoints at the write data of node bank 2 (-88.0 ps, from a bank queue's read pointer through the 8:1 head select and the word update), then the bank queue entries and the tail words (about -5 ps).
A trial on a branch of its own registers the head entry of a read-modify-write in its read cycle, so that the bank's write data starts at a register.
It gave +6.19 ps after repair at global routing (this run: -0.09 ps) and passed the ten bench runs with unchanged figures, but its worst endpoints moved to the tail and entry words from the staging slots, so it is not in the RTL.

Slice sign-off
--------------

The slice's sign-off ran beside the top's flow with ``--record`` and gave SIGNOFF PASS.

.. code-block:: text

   PASS  slack        setup/func/SS 0.018389 ns, u_sequencer.staged[181]_reg/QN to u_sequencer.queue[525]_reg/D
   PASS  slack        hold/func/FF 0.008033 ns, u_sequencer.queue[386]_reg/QN to u_sequencer.queue[385]_reg/SI
   PASS  ir           drop/VDD 0.23667 % (at most 0.6), drop/VSS 0.2673 %
   PASS  mutants      all: 29 of 30 caught (1 others proved equivalent); control: 17 of 20 caught
   SIGNOFF PASS pre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its bench gives 2.000 cycles a hit, 3.456 a miss and 4.001 in the power virus, as in run r9, so the IR check now sees the power virus at the rate that the testbench offers (4.001 cycles a ghost hit against 4.230 in run r8), and the slice's power at SS is 44.60 mW (44.32 mW in run r8).
The mutant survivors are 15 (an exposed tail's read issued on no bank), and in control 92 (the same read issued on every bank), 100 (the bundle count compare of the read issue off by one) and 101 (one bit of a list's pending mask).
Each was traced to its instance in the command's mutated netlist and applied by hand to a copy of the RTL (the slice's netlist carries it in all eight slices):

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Instance
     - Finding
   * - 15
     - T1's exposed tail on node bank 0 not flagged as being read
     - Only a slowdown: the word is dropped and read again a cycle later. Slice 0's workload misses go from 3.456 to 3.545 cycles apart, and the power virus stays at the pattern's 4.001. A new stream in ``test=workload`` of 400 evicting misses on slice 1, with T1 held to node bank 0, must keep one miss every 4 cycles. It runs at 3.412 cycles and at 4.011 with the mutant, which fails the run. The margin is thin: the mutant cannot go below 4 cycles a miss in that stream, so it fails only by the stalls that add to it.
   * - 92
     - B2's exposed tail read issued on every bank
     - Equivalent, reasoned and checked in simulation: the decision drops B2's tail only when the valid ways exceed what a full miss's set allows, so ``expose[3]`` is never set (zero times in the ten runs against 1,424 B1 drops). The argument rests on the list counts equalling the valid directory ways, which the bench checks against its model but which is not proved.
   * - 100
     - entry 1's read on node bank 3 compared with ``0 < count`` instead of ``1 < count``
     - Equivalent, proved: ``tb/pre_seq_entry.sby`` shows by k-induction that every entry waiting for its word lies below the bundle count, and a second task that the decision unit writes a bundle only with room. Without that room assumption the proof fails at step 6 (``make proof-cases``).
   * - 101
     - T2's pending flag left out of its tail-valid term
     - A real fault: a miss can take T2's tail while a queued hit is still moving it to the head. ``test=directed`` now ends with misses sent right behind a hit on T2's tail on a fresh slice 0, and each must take the node in front of the old tail. The case alone fails in its first round with the mutant. In the whole run the directed target cases on slice 7 already fail first, which run r10's draw, on the older bench, did not show.

The sign-off command's slice mutant check on a clean clone of commit 9de7363 (with the new cases; ``signoff run signoff/pre_slice.toml --only mutants``, 675 s) then caught 30 of 30 (one proved equivalent by the command) and 17 of 20 in control.
Its survivors are 92 and 100, and control mutant 90 (``head_writes`` stuck at 1 in the bank take's match with the queue head, so a staged update for the head's node waits until the head is written). Run r10's draw, on the older bench, caught 90 in ``test=bist``, so the new cases' change of timing lost that kill. It is a listed miss: no test now catches it.

The slice's IR drop at power-virus power is 0.237% on VDD and 0.267% on VSS (run r8: 0.232% and 0.358%), both worst at clock buffers at the west edge of the node banks.

.. image:: ../doc/images/pre_slice_VDD_r10.png
   :width: 300

.. image:: ../doc/images/pre_slice_VSS_r10.png
   :width: 300

The slice's own checks passed: 14 chains of 423 or 424 flops and all 14 shifted through on the final netlist, 3.24% SLVT of the logic cells and 55.7% utilisation by ``scripts/check_area_vt.tcl``, and the four-state reset check.

Top
---

The top was synthesized, placed and stitched on run r10's slice views, with the credited distribution of commit 7e4b7a9 and the BIST control of ae8ea66 placed for the first time.
Its tree stage then stopped in the legality check after the tree was built:

.. code-block:: text

   clock trunk: 3 registers on channel tap south1 at (285.0, 18.8) um
   [WARNING DPL-0005] Overlap check failed (2).
    clkbuf_0_clk_core_registers_south1 (BUFx16f_ASAP7_75t_L) overlaps PHY_EDGE_ROW_62_3_Right_5832 (TAPCELL_ASAP7_75t_R)
    u_slice6 (pre_slice) overlaps clkbuf_0_clk_core_registers_south1 (BUFx16f_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

A new cluster of three registers at slice 6's west edge put its channel tap 0.7 um inside the slice (which starts at x = 284.3 um). The legaliser moved the tap to the end of the row beside the slice, and the tree's root buffer, which the flow fixes to the right of its tap, landed on the row's end cap and the slice.
Commit 8fe5312 moves a channel tap whose cluster centre falls on a slice 6 um into the channel beside it, on the side nearer the centre.
With it the tree stage passed (+4.5 ps of setup and +10.3 ps of hold after its repair).
The resumed ``make`` also wrote the slice's four views, its clock latency and its GDS again, because those rules then went by file dates. The views came out the same, since the stamp of the top's floorplan, which hashes them, did not change. Commit f2fcf6c makes those rules go by content.

Global routing found no overflow on 439,983 um of wire and missed setup by 101.5 ps before repair. The repair then stopped in the router:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 439983 um
   worst slack max -101.51
       15000 |     +0.1% |     210 |     439 |           256 |      3108
   [ERROR GRT-0183] Net net6727: heap underflow during 3D maze routing.

A second run of the stage with the same inputs stopped at the same net, so the failure repeats.
The net is the repair's new segment of ``scan_out[9]`` (slice 0's chain 9), from a wire buffer in the channel west of slice 5 at (146.8, 38.1) um to a placement buffer at (275.6, 21.1) um in the channel east of it, which drives the port at (296.2, 0.0) um among the south edge's test pins under slice 6. The segment has to pass under or over slice 5.
OpenROAD's issue tracker lists the same error on other designs, and a later version of the router restores the edge and goes on instead of stopping. The version on this machine stops.
The same stage with ``groute_incremental`` set to 1, so that the repair's reroutes go through the router's incremental mode, stopped at the same net in the same way.
As a diagnosis only, the stage without ``-resistance_aware`` went through the repair (buffering, setup repair and 333 hold buffers) with no router error. Without it the top missed setup by 679.2 ps and hold by 279.2 ps before the repair (run r6 found the clock trunk on M4 without it), and -182.5 ps and -38.8 ps after the repair and the full reroute, so it is no setting for the flow. It places the error in the router's resistance-aware 3D maze search, for which OpenROAD's tracker also reports edges skipped.
The likely cause on the design's side is the test pin window: all 240 scan pins sit in 0.52 to 0.62 of the south edge, under slice 6, so the chains of the west slices run under or over slice 5 to reach them, and the repair splits such long nets.
Pins for each column's chains at the foot of its own channel would take those nets off the slices, but they change the pin map of the integration notes, and no trial of them was run.

Bench and mutants
-----------------

Five bench cases came after commit 43b2007, so run r10's slice sign-off ran without them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - What it does
     - Fault it catches
   * - ``test=directed``, slice 2
     - hits above T1's tail rewrite one entry's ``prev`` once a hit, then three misses evict through it
     - a staged rewrite merged into the bank queue entry being written (top control mutant 95 of run r9's draw)
   * - ``test=directed``, slice 3
     - hit loops over 32 nodes of node bank 0 and, on a fresh slice, of node bank 2, with responses taken in one cycle of five and in 28% of cycles
     - the prefetch slot taking a bundle entry's read as its own (top control mutant 97, which the sign-off command draws for entry 2 and bank 2 only)
   * - ``test=bist``
     - a hit from each host port to slice 1 is accepted at the edge at which BIST leaves idle
     - the BIST drain trusting the empty flag of the cycle before (review row V5)
   * - ``test=workload``, slice 1
     - 400 evicting misses with T1 held to node bank 0, at one miss every 4 cycles at most
     - a slower T1 tail read (slice mutant 15 of run r10's draw)
   * - ``test=directed``, slice 0
     - misses right behind a hit on T2's tail, after a hit loop on one node bank
     - a miss taking T2's tail while a queued hit moves it (slice control mutant 101)

Each case was seen to fail with its fault applied by hand to a copy of the RTL.
The case for mutant 97 reaches its instance twice in the run, on timing that depends on the seed, so a later bench change can lose it.
``.ci/run`` on a clean clone of commit 9de7363 (with all five cases and the proof), with an empty HOME and beside two global-routing trials of the top, passed in 1,074 s. Its top mutant check caught 27 of 30 and 19 of 20 in control.
The survivors are 1, 4 and 27, argued equivalent in run r9's record, and control mutant 90 (a bundle entry taking an arriving word again), whose equivalence is reasoned, not checked.
The bench's runs now take 71 s in the command's build, against 55 s before these cases, and the command notes that over 40 s slows gatesim and the mutant checks.

Not run
-------

* The top's routing, ECO, sign-off, gate-level BIST and shift simulation, and the own checks that need the top (flat timing, skew through the hierarchy, combined IR), the hand-off set and the top's IR maps.
* The slice's sign-off with the bench cases above.
* The RMW data-path trial beyond global routing, with its bench's mutants and its power.

