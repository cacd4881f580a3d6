r2: first route of both levels to GDS
=====================================

Run r2 took both levels from synthesis through scan stitching, clock trees, global and detailed routing to extracted timing and GDS, and ran the full sign-off of the slice.
The slice was built from commit 9732160 with the filler fix of 2e98225 (its routing was restarted after the first attempt stopped at filler placement), and the top from commit f53e5f9 (RTL) with the flow of 2e98225, all at 6 threads.
The slice's stage stamps were carried over by hand across two script edits that do not touch the slice (the top's clock trunk, guarded by ``clock_trunk 0``, and the post-placement settings file), so its scan and clock-tree stages were not rerun for them.

.. image:: ../doc/images/pre_top_route.png
   :width: 600

Slice
-----

The slice routed with no global-route overflow (M3 the fullest at 58.5%) and no router markers after 3,224 s of detailed routing.
The first detailed route reached no markers too, then stopped at filler placement, because the repair steps had used SLVT cells and the filler list held only RVT fillers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DPL-0050] No fillers found for SLVTN.

The fillers of every flavour are now placed ahead of routing, and the database is written right after the router.

Extracted timing misses setup at SS by 19.5 ps on 30 endpoints, from the sequencer's queue counts into the tail-word registers, which is the logic that was closest to the limit at placement in run r1.
Hold is met with 3.7 ps at FF.
The clock tree reaches 5,532 clock pins in about 282 ps at SS, with 78.9 ps of skew at SS and 64.8 ps at FF by ``scripts/clock_skew.tcl`` (limit 80 ps, aim 50 ps); the SRAM clock pins, hung on the nearest register-tree leaf, are the latest sinks.

.. code-block:: text

   func slow: setup WNS -19.5 ps TNS -435.6 ps, hold WNS 25.4 ps TNS 0.0 ps
   func fast: setup WNS 304.4 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps
   cells 64742 (logic without buffers 57868, buffers 6874, flops 5524), RVT 84.1%, LVT 15.0%, SLVT 0.9%
   check_chains: 12 chains of 460 or 461 flops, clk_core, PASS
   scan_shift_sim: PASS

The full ``signoff run signoff/pre_slice.toml`` gave SIGNOFF FAIL with 21 checks passed, among them bench, coverage, gatesim, equiv, rtl, crossings, drc, lvs, routing and power.
Its misses, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and next step
   * - slack
     - setup -19.5 ps at SS in func and bist, 30 endpoints
     - sequencer queue-count logic; an ECO on the routed database
   * - ir
     - 0.81% VDD, 0.85% VSS (limit 0.6%)
     - fed only at the top's M7 landings; worst at a node bank beside the keep-out and at the south-west directory SRAM
   * - mutants
     - 25 of 30 (83.3%, bar 85%)
     - five survivors in decide, sequencer and lookup forwarding
   * - electrical
     - 12 scan outputs without a port buffer
     - fixed in ``flow/scan_stitch.tcl`` for the next run
   * - sdc, structure
     - scan output budgets, nine unread register-bus bits
     - configuration fixed; both checks pass in a run of those two checks
   * - record
     - no ``runs/signoff.csv``
     - recorded once the misses are closed

Top
---

A trial placement of the top with the first RTL missed setup by 138 ps, because the merge and victim arbiters formed each slice's ready from the other slices' valid outputs in the same cycle.
The top now ends every response and victim link in a two-entry buffer at the slice column, whose ready is a register output, and registers each fill ready at its column (commit f53e5f9).
That doubled the top's flops to 2,702, so the top has eight scan chains of its own.

The clock reaches the slices through the own H-tree from the spine's centre, and the top's registers through a tap that was delayed by eight buffers until their mean arrival (570.6 ps at SS) met the slices' registers (281.8 ps at the slice pin plus 282 ps inside, 563.7 ps).
The top routed with no overflow and no router markers, but its timing is far from closed:

.. code-block:: text

   func slow: setup WNS -192.5 ps TNS -21716.8 ps, hold WNS 11.4 ps TNS 0.0 ps
   func fast: setup WNS 78.8 ps TNS 0.0 ps, hold WNS -13.2 ps TNS -21.1 ps
   shift slow: setup WNS -2642.9 ps TNS -4859.0 ps
   Startpoint: scan_in[64] (input port clocked by clk_core)     Endpoint: u_slice5      -192.51
   Startpoint: victim1_ready (input port clocked by clk_core)   Endpoint: u_victim1.skid_q[27]_reg  -139.89
   Startpoint: scan_in[103] (input port clocked by clk_core)    Endpoint: u_ring_node.forward[11]_reg  -2642.93

The causes, none of them fixed in this run:

* The slice's timing model keeps the scan-data arcs of ``scan_in`` in the functional mode, so the top times scan data at core speed into the slices. The slice views need the scan arcs left out in the functional and BIST modes.
* ``victim1_ready`` drives the victim arbiter's output and skid enables over 48 bits in the same cycle as its 610 ps budget; the east-edge register needs a registered ready.
* The ring domain's chain (bit 103) is constrained against ``clk_core`` in the shift mode; its scan ports must be timed against ``clk_ring``.
* The slice's ``rst_core_n`` input carries 480 ps of setup in the slice's model, because the slice spreads the reset to 5,500 flops behind the pin; the top's retiming register cannot meet it (-151 ps at placement). The slice needs a reset register of its own at the pin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilisation
     - SLVT
     - Setup WNS at SS
     - Hold WNS at FF
     - Overflow
     - Router markers
   * - pre_slice
     - 64,742
     - 55.2%
     - 0.88%
     - -19.5 ps
     - +3.7 ps
     - 0
     - 0
   * - pre_top
     - 17,820
     - 81.4% (6.9% of the area free of slices)
     - 1.50%
     - -192.5 ps
     - -13.2 ps
     - 0
     - 0

Flat timing (``scripts/flat_timing.tcl``, one corner a session) reads both levels' final netlists and parasitics.
It gives -305.0 ps of setup at SS in func and bist and -34.7 ps of hold at FF in func, where the top with the slice's timing view showed -13.2 ps, so the view hides about 20 ps of hold across the slice pins.
The top's sign-off run gives 4.35% of drop on VDD and 4.53% on VSS against its 1.8% share, so with the slice's the sums are 5.16% and 5.38% against 2.4%.

The full ``signoff run signoff/pre_top.toml`` gave SIGNOFF FAIL with 20 checks passed, drc, lvs, routing, gatesim, equiv, rtl, bench, coverage and power among them.
It failed structure, crossings, ir, slack, clocks, electrical, levels (the slice's run failed) and record, each listed in ``signoff/pending``; its mutants item failed only on the two pending rows that the new bench cases made stale, which are removed.

Not run in r2: the skew through the hierarchy (``make clock-skew``) and the top's shift simulation.
