r9: turned directory, tail read-ahead and credited distribution
===============================================================

Run r8 left the miss interval at 4.464 cycles in the workload run and 4.230 in the power virus, against the goal of 4.0, and the top with 1.1 ps of setup slack after its ECO.
Run r8's record named the causes: both directory updates of a workload miss went to SRAM 2, each evicting decision of the power virus waited for the new list tail's read, and the host ports' head-to-skid paths crossed the spine and came back in one cycle.
Run r9 changes the RTL at those three causes and the flow's wire estimate at global routing, and tries each change at the stage where it can be judged.
It is a set of trials, not one ``make signoff``, and no level of this RTL reached the sign-off command.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Commit
     - Change
   * - 46eb7b8
     - Ways w and w+4 of set S share the word at address S of directory SRAM (w + S) mod 4, so a miss's two updates, often of the same way number in two sets, go to two SRAMs. A slice has 14 scan chains, stitched to at most 475 flops.
   * - c7f5336
     - Each list keeps its tail's predecessor word read ahead, so that an evicting decision no longer waits for the new tail's read. Taken out again in 65b284b.
   * - 14c2c3c
     - The prefetch slot reads the word at L3 ahead of its bank queue's head.
   * - d382390
     - A read-ahead word that follows a changed predecessor is read only in a bank with no queued update. Taken out with the read-ahead.
   * - 799f371
     - The power virus holds slice 0 to the pattern's own interval where that is longer than 4 cycles, with one cycle for the ends of the measured windows.
   * - 5b2eb12, 7e4b7a9
     - The host ports send on a credit of each slice column, which keeps one entry a port, so ``head_taken`` crosses the spine once. The skid entry loads whenever it is empty.
   * - ae8ea66
     - The BIST control blocks requests for a cycle before it trusts the request path's empty flag (review row V5).
   * - 0e490c2, 42e0514
     - Global routing estimates wires with the kit's layer values and M4, M5 and M6 capacitance scaled by 1.051, 1.008 and 1.231, fitted to run r8's extraction, and repairs to 35 ps of setup margin at both levels (plan, Timing margin at global routing).

The design review's rows V1 to V5 come from a check of the first three changes and the credited distribution before they were merged.

Throughput
----------

The stall census of the power virus, taken with a probe bound into a copy of the RTL with the turned directory and the read-ahead, counted where the 2,729 cycles without a decision of slice 0 went.
The bubble of L3 after each decision and the settling of the counts cost one cycle each, and the tails took the rest.
In 344 of 879 decisions the ghost hit's own node word was read only after the decision, because the prefetch slot waited for its bank queue, so the bundle ran a cycle or two later and the next decision came 5 to 7 cycles after the last.
Commit 14c2c3c gives the slot the bank ahead of the queue's head.

That change first let every read-ahead read go ahead of the queue, and the testbench's hit loop over sixteen T2 nodes of node bank 0 fell to 2.911 cycles a hit, since each hit changes the predecessor of T2's tail.
Commit d382390 keeps only the read that follows a taken tail ahead of the queue.

.. list-table:: Bench figures (``FIGURE`` lines of ``tb/pre_tb.sv``)
   :header-rows: 1

   * - Figure
     - Goal
     - Run r8
     - Turned directory and read-ahead (46eb7b8 with c7f5336)
     - With the slot ahead of the queue (d382390)
     - Without the read-ahead (799f371)
   * - ``hit_interval_cycles``
     - 2.0
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - ``miss_interval_cycles``
     - 4.0
     - 4.464
     - 3.482
     - 3.416
     - 3.456
   * - ``virus_miss_interval_cycles``
     - 4.0
     - 4.230
     - 4.125
     - 4.002
     - 4.001
   * - ``lookup_latency_cycles``
     - 9
     - 8
     - 8
     - 8
     - 8

The third column comes from a quick Verilator build of the bench (``-O0``, seed 1).
The fourth is the sign-off command's bench on commit 3277c4c, run by ``.ci/run`` on a clean clone (``bench_miss_interval_cycles=3.416``), and a quick build of d382390 gives the same figures.
The last is the sign-off command's bench in ``.ci/run`` on a clean clone of 799f371 (``bench_miss_interval_cycles=3.456 bench_virus_miss_interval_cycles=4.001``), and a quick build gives the same.
In the power virus slices 0 to 3 take 4.000 cycles a ghost hit and slices 4 to 7 4.001 or 4.002, while the testbench's pattern offers each slice a request every 4.001 cycles, so the figure is bound by the offer.
The workload and power-virus runs now fail when slice 0 averages more than 4.0 cycles a miss. On d382390, ``+miss_limit_cycles=3.4`` fails the workload run at 3.416 cycles and ``+miss_limit_cycles=3.99`` the power virus at 4.000, which shows both checks live.

Top with the credited distribution
----------------------------------

The top of commit 5b2eb12 was built from synthesis through detailed routing on run r8's slice views, with 6 flow threads, the kit's layer values and the 30 ps margin of that time.
The host port's ``head_taken`` now comes from its own credit register and the credit register of the head's column, so the path crosses the spine once.

.. list-table:: Top, setup at SS and hold at FF, functional mode
   :header-rows: 1

   * - Stage
     - Run r8
     - Run r9 top
   * - placement, ideal clocks
     - +7.3 ps (round trip +20.3 ps), hold +10.5 ps
     - +69.6 ps (credit return +155.1 ps), hold +16.9 ps
   * - global route, after repair
     - +3.0 ps, hold +10.5 ps
     - +35.2 ps, hold +11.4 ps
   * - routed and extracted, before any ECO
     - -29.9 ps on 101 endpoints, hold +7.2 ps
     - +25.6 ps, no failing endpoint, hold +6.4 ps

The routed worst paths are now inside the host port, from its head's slice bits through ``head_taken`` to its skid entry, which commit 7e4b7a9 takes off ``head_taken`` (not yet placed).
Detailed routing left no marker and no antenna violation. The ECO and the sign-off command were not run on this top.
The top has 18,154 cells at global routing (run r8: 16,789), of them 2,951 flops (2,703), and its seven core chains hold 405 or 406 flops.
Slice 3's ``req_valid`` pin is reached 310.1 ps after the launching clock edge, against the 300 ps planned for the request pins, while the slice view still gives +393.6 ps at that pin.

Wire estimate at global routing
-------------------------------

``scripts/rc_correlation.sh`` timed run r8's 500 worst routed setup paths of each level again on its global-route estimate.
Most of the difference is wire delay on long upper-layer nets, whose coupling capacitance the kit's layer values leave out: the top's long M6 nets were extracted 24% above the estimate in the median, and the slice's long M5 nets 9%.
With M4 to M6 capacitance scaled by 1.051, 1.008 and 1.231, the largest excess of estimated over routed endpoint slack falls from 68.4 to 35.2 ps in the top and from 38.1 to 34.5 ps in the slice, so the flow repairs to 35 ps at both levels (plan, Timing margin at global routing).
The top routed again from run r8's tree with these values missed setup by 0.35 ps on one endpoint, against 29.9 ps on 101 in run r8, and its full reroute after repair took 20 to 31 ps of the margin.

Bench and mutants
-----------------

The bench gained four cases (commits fc46a7c, e16138b, a07f41e).
The workload and power-virus runs fail when slice 0 averages more than 4.0 cycles a miss, which catches run r8's slice mutants 15, 16 and 106, since they only slow the rates.
``test=bist`` first checks one hit every 2 cycles in a loop over sixteen T2 nodes of each node bank of every slice, and after the idle BIST runs a second BIST while stray fills stream to slice 7, which must take longer than the idle one.
These caught run r8's top mutants 22 (the BIST drain not waiting for the fill stage), 91 and 103, and run r8's 1, 5 and 27 were argued equivalent.

The draw changed with the RTL. The top's mutant check in ``.ci/run`` on a clean clone of commit 3277c4c (RTL and bench of d382390) caught 26 of 30 and 16 of 20 in control, and took 858 s of the trial's 1,170 s.

.. list-table:: Survivors of that draw
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Finding
   * - 1
     - ``execute`` stuck at 1 in the free stack's push (slice 3)
     - Equivalent. Entries at or above the queue count are zero and a bundle never both pushes and pops the free stack, so the only bundle that can see the changed ``free_next`` is that same bundle, which overwrites it with the free stack's top before any pop reads it.
   * - 4
     - write data bit 58 of directory SRAM 1 inverted (slice 6)
     - Equivalent. Bit 58 is a pad bit of a way slot: the lookup reads only bits 53:32 and 21:0, the directory update writes the bit back as read, and BIST's first March element writes every address before its first read.
   * - 27
     - the tail arrival's match stuck at 1 (slice 3)
     - Equivalent. A tail read is among the reads ahead of the slot and the queue, so in the one cycle of its reading state its bank already returns it with that client and index, and no other bank can match its node.
   * - 28
     - one bit of T1's read-ahead target stuck at 0 (slice 7)
     - Only a slowdown: the wrong read-ahead word never serves, and the tail is read as without the read-ahead. Slice 7 took 4.000 cycles a ghost hit with it and 4.001 without, and a stream of 300 evicting misses on slice 7 gave 3.345 cycles in both. No test catches it.
   * - 90
     - the read-ahead node's empty flag ignored where the word serves (slice 5)
     - Argued equivalent: an evicting decision needs a held, settled tail with no queued bundle on its list, so when the bundle exposes the tail, the read-ahead node equals the tail's ``prev``, which is not empty.
   * - 91
     - a bundle's entry takes an arriving word again after it is held (slice 0)
     - Argued equivalent: the arriving word, patched with the queue and both staging buffers, equals the held word with the last bundle's updates. The argument was reasoned, not checked.
   * - 97
     - the bank take's match with the queue head stuck at 0 (slice 2)
     - A real fault: a staged update of the node whose read-modify-write is being written merges into the entry being popped and is lost, and it shows only when T2 is later evicted through the broken links. A directed hit loop followed by T2 evictions did not catch it. No test catches it.
   * - 99
     - a bundle entry's own read left out of the issue choice (slice 3)
     - A real fault that would hang the bank: it needs the prefetch slot's read to miss the decision cycle because its bank is taken by a read or a read-modify-write. No test reaches that case on slice 3.

The slice's own mutant check on the RTL of d382390 (``signoff run signoff/pre_slice.toml --only mutants``, 884 s) caught 28 of 30, two more proved equivalent by the command, and 16 of 20 in control.
Its survivors were not analysed: 14 (the read-ahead's priority flag set from an inverted take), 23 (one bit of the last bundle's updates lost for the read-ahead word), 92 (an exposed tail's read issued on every bank), 94 (a changed predecessor's read-ahead read issued whatever the bank queue holds), 101 (one bit of a list's pending mask) and 103 (a bundle entry's count compare off by one).
14 and 94 change only which read goes first, so they can only slow the rates.

Slice
-----

The slice of commit 42e0514 (turned directory, read-ahead and 14 chains, without 14c2c3c and d382390) was built with ``make LEVEL=pre_slice THREADS=6`` in a checkout of its own.
Placement met setup by 5.4 ps after repair and the tree by 0.2 ps, as the read-ahead's own trial placement had (+5.4 ps, utilisation 56.7% against 54.0% for run r8's RTL).
The slice has 69,933 cells after the tree (62,659 logic cells without buffers, 6,096 flops, utilisation 58.4%), against 63,389 cells and 55.0% in run r8, and its 14 chains were stitched to 435 or 436 flops.

Global routing found no overflow, but its wires are 720,750 um against 581,807 um in run r8, with M3 at 70.6% of its capacity (59.4%) and M6 at 14.1% (6.6%).
On its estimate the slice missed setup by 436.3 ps and hold by 29.9 ps before repair, against 105.8 ps and 13.6 ps in run r8.
The repair had not finished after 70 minutes, when run r8's whole stage took 19 minutes, and the run was stopped.
A second trial with commit 14c2c3c placed and built its tree (+0.4 ps) and then failed global routing with an overflow of 2 on M3 and M5 (``GRT-0116``), on 739,270 um of wire.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 720750 um
   worst slack max -436.32
   worst slack min -29.93

So the changed slice does not yet route to timing in its outline, and neither slice trial reached detailed routing.

Read-ahead taken out
--------------------

The floorplan check of ``.ci/run`` on a clean clone of commit e559950 placed the slice with the read-ahead at 57.4% utilisation, outside the floorplan's 54% with its 3% allowance.

.. code-block:: text

   check_floorplan: FAIL floorplan_utilisation: 57.4% against 54%

With the global-route misses above, the read-ahead costs more than it gives: the stall census had shown that the power virus was bound by the prefetch slot, not by the tails.
A quick build of the RTL without the read-ahead and with the slot ahead of the queue (commit 65b284b) gives 2.000 cycles a hit, 3.456 a miss in the workload run and 4.001 in the power virus, where slice 0 takes exactly the pattern's interval of 4.0011 cycles.
The power-virus check then needed the pattern's own interval as its bar where that is longer than 4 cycles (commit 799f371): a strict 4.0 failed slice 0 at 4.0011 while the pattern offered nothing faster.

That ``.ci/run`` passed on a clean clone of 799f371 with an empty HOME in 1,228 s, of which the top's mutant check took 1,014 s.
Its draw caught 27 of 30 and 17 of 20 in control. The survivors are 1, 4 and 27, the equivalent mutants of the table above in this draw's numbering, and in control 90 (a bundle entry taking an arriving word again), 95 (the bank take's match with the queue head) and 97 (a bundle entry's read left out of the issue choice), which are 91, 97 and 99 of the earlier draw.

The slice of the final RTL (commit 799f371, without the read-ahead) was then built through global routing in the same way.
It placed with +2.05 ps of setup slack after repair at 55.5% utilisation (64,667 cells, 58,258 logic cells without buffers, 5,934 flops), and its 14 chains hold 423 or 424 flops.
Global routing took 2 minutes 34 seconds with no overflow, on 610,764 um of wire at 38.9% of the capacity (run r8: 581,807 um, 37.1%).
On its estimate it missed setup by 179.6 ps and hold by 15.1 ps before repair, and after the repair it stood at -0.09 ps of setup and +3.43 ps of hold, with 65,051 cells.

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:02:34
   worst slack max -179.55
   worst slack min -15.12
   worst slack max -0.09
   worst slack min 3.43

The repair fell 35 ps short of its margin, so this slice would miss setup once routed, by about the 35 ps that the margin is meant to cover.
The worst paths were not read, and detailed routing was not run.
