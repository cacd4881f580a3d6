r1: first placement of both levels
==================================

Run r1 took the full design from synthesis to detailed placement at both levels, with the core clock at 1.111 ns from the start.
It was made from a clean worktree of commit 1fc3f93 (RTL of commit d400e7f) with ``make place image LEVEL=pre_slice``, ``make views`` and ``make place image LEVEL=pre_top``, at 6 threads.
Earlier placements of working copies during development are not recorded, since their sources were never committed.

Size
----

The slice came out at more than twice its planned size.
Synthesis and placement gave 63,017 cells, of which 58,033 are logic without buffers and 5,526 are flops, against 24,000 planned.
The list-update sequencer is about 21,000 of them in a synthesis of that unit alone: it keeps per-bank queues of node updates and forwards every in-flight node word to each node read.
The lookup adds the patching of all eight ways with every queued directory update.
The slice is therefore drawn at 19,610 um2 of core, not the plan's 96 by 125 um, at 54.1% utilisation after placement.

Slice timing
------------

Setup at SS is met with 4.2 ps to spare, at ideal clocks.
The worst path runs inside the sequencer, from a queue read pointer through the forwarding muxes into a node-bank queue entry, through 22 cells:

.. code-block:: text

   func slow: setup WNS 4.2 ps TNS 0.0 ps, hold WNS 45.7 ps TNS 0.0 ps
   func fast: setup WNS 382.3 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
   Startpoint: u_sequencer.queue_read[7]_reg
   Endpoint: u_sequencer.queue[966]_reg
   cells 63017 (logic without buffers 58033, buffers 4984, flops 5526), RVT 84.1%, LVT 15.9%, SLVT 0.0%

The path has no slack left for the clock tree and extraction, so the sequencer's queue input is the first place to cut logic in the next pass.

Top timing
----------

The top was placed with the abstract and the three corner views of the placed slice, eight copies in two rows with the south row mirrored.
Setup at SS is met with 3.2 ps to spare. The worst path lies inside a host port, from its head valid flag into the skid register:

.. code-block:: text

   func slow: setup WNS 3.2 ps TNS 0.0 ps, hold WNS 30.5 ps TNS 0.0 ps
   func fast: setup WNS 190.6 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
   Startpoint: u_host0.head_valid_reg
   Endpoint: u_host0.skid_q[22]_reg
   core 204839.7 um2, cells 9733 (logic without buffers 7660, buffers 2073, flops 1377), RVT 76.8%, LVT 22.6%, SLVT 0.6%

The top's own logic is 7,660 cells without buffers against 14,000 planned, because its port registers, arbiters and ring node need less than the plan allowed.
The core is 204,840 um2, larger than the plan's 444 by 280 um, to hold the larger slices.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - pre_slice
     - pre_top
   * - Setup WNS at SS, func (ps)
     - 4.2
     - 3.2
   * - Hold WNS at FF, func (ps)
     - 8.6
     - 10.0
   * - Setup WNS at SS, shift (ps)
     - 8,877.7
     - 584.4
   * - Cells
     - 63,017
     - 9,733
   * - SLVT share
     - 0.0%
     - 0.6%
   * - Utilisation after placement
     - 54.1%
     - 80.9% (slices counted as macros)
   * - Placement run time
     - 884 s
     - 456 s

What was not checked
--------------------

Clock trees, routing, parasitics, the power grid's drop and the scan chains were not part of this run.
Timing uses ideal clocks, so the hold figures ignore skew.
The top is timed against the slice's abstract and Liberty from its placed database, so paths inside the slices are not in the top's figures.
The pictures ``doc/images/pre_slice_place.png`` and ``doc/images/pre_top_place.png`` were drawn by ``make image`` and reduced to 600 pixels with ImageMagick.
