Runs
====

Each row is one run of the flow on the full design.
Timing is at placement with ideal clocks, setup at SS and hold at FF, in the functional mode, with the specification's uncertainty and 5% derates.
Overflow and DRC count stay empty until global and detailed routing are in the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p1-slice
     - pre_slice
     - detailed placement
     - -97.8
     - -8,192.5
     - 47.1
     - not run
     - not run
     - 6,829.9
     - :doc:`2026-12-23-first-placement`
   * - p2-slice
     - pre_slice
     - detailed placement
     - 2.5
     - 0.0
     - 8.9
     - not run
     - not run
     - 6,471.7
     - :doc:`2026-12-23-first-placement`
   * - p2-top
     - pre_top
     - detailed placement
     - 3.5
     - 0.0
     - 10.2
     - not run
     - not run
     - 1,681.5 (own cells)
     - :doc:`2026-12-23-first-placement`
