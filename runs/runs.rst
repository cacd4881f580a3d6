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
   * - r1
     - pre_slice
     - detailed placement
     - 4.2
     - 0.0
     - 8.6
     - not run
     - not run
     - 7,765.8
     - :doc:`r1-first-placement`
   * - r1
     - pre_top
     - detailed placement
     - 3.2
     - 0.0
     - 10.0
     - not run
     - not run
     - 1,697.0 (own cells)
     - :doc:`r1-first-placement`
