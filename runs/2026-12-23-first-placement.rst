First placement of both levels
==============================

This run took the full design from its first synthesis to detailed placement at both levels, with the clock at 1.111 ns from the start.
The RTL is that of commit d400e7f, and the flow is ``make place image`` for ``pre_slice`` and then ``pre_top``, at 6 threads.

Size
----

The slice came out at about twice its planned size.
Its first synthesis gave 52,980 cells, of which 45,938 are logic without buffers and 4,283 are flops, against 24,000 planned.
The lookup pipeline patches all eight ways with every queued directory update, and the sequencer forwards every in-flight node word to each read, which together make up most of the difference.
The slice is therefore drawn at 16,624 um2 of core, not the 96 by 125 um of the plan, at 56.1% utilisation after placement.
The top's own logic is 7,660 cells without buffers, against 14,000 planned, because the ring node, arbiters and port registers need less than the plan allowed.
``PENDING_FILLS`` stays at 16. At 8 it would save well under 10% of the slice, and it would halve the fills that can be in flight.

Slice timing
------------

The first placement (p1-slice) missed setup by 97.8 ps.
The worst paths ran from the pending-fill match into the table's valid bits, and from the sequencer's queue counters into the forwarding muxes:

.. code-block:: text

   func slow: setup WNS -97.8 ps TNS -8192.5 ps, hold WNS 47.1 ps TNS 0.0 ps
   Startpoint: u_sequencer.queue_count[5]_reg

The RTL of the sequencer and pending table was then pipelined one stage further at those points, and LVT and SLVT cells were allowed in timing repair.
The second placement (p2-slice) meets setup with 2.5 ps to spare.
Its worst path now runs from the compare result of the third lookup stage into the pending-fill table's frame registers, through 24 cells:

.. code-block:: text

   func slow: setup WNS 2.5 ps TNS 0.0 ps, hold WNS 45.8 ps TNS 0.0 ps
   func fast: setup WNS 378.1 ps TNS 0.0 ps, hold WNS 8.9 ps TNS 0.0 ps
   Startpoint: l3_hit_word[20]_reg
   Endpoint: entry_frame[43]_reg
   cells 53755 (logic without buffers 46103, buffers 7652, flops 4365), RVT 77.6%, LVT 18.0%, SLVT 4.4%

Top timing
----------

The top was placed with the abstract and the slow-corner Liberty of the placed slice, eight copies in two rows with the south row mirrored.

.. code-block:: text

   func slow: setup WNS 3.5 ps TNS 0.0 ps, hold WNS 30.8 ps TNS 0.0 ps
   func fast: setup WNS 189.9 ps TNS 0.0 ps, hold WNS 10.2 ps TNS 0.0 ps
   core 201004.9 um2, cells 9647 (logic without buffers 7660, buffers 1987, flops 1377), RVT 77.9%, LVT 22.1%, SLVT 0.1%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - p1-slice
     - p2-slice
     - p2-top
   * - Setup WNS at SS (ps)
     - -97.8
     - 2.5
     - 3.5
   * - Hold WNS at FF (ps)
     - 47.1
     - 8.9
     - 10.2
   * - Cells
     - 56,053
     - 53,755
     - 9,647
   * - SLVT share
     - 7.3%
     - 4.4%
     - 0.1%

What was not checked
--------------------

Clock trees, routing, parasitics, the power grid's drop and the scan chains were not part of this run.
Timing uses ideal clocks, so the hold figures ignore skew.
The top's timing takes the slice from its placed abstract, so paths inside the slices are not in the top's figures.
The layout pictures ``doc/images/pre_slice_place.png`` and ``doc/images/pre_top_place.png`` were drawn by ``make image`` and reduced to 600 pixels with ImageMagick.
