Piautos-PRE interface
=====================

Piautos-PRE is the page-replacement engine of a CXL flash-backed memory expander.
The expander caches flash in 8 GB of DRAM as 2 MB segments, and the engine decides which 4,096 segments are resident, which DRAM frame each one uses, and which segment must leave when a new one arrives.
This guide gives everything that is seen at the ports and registers of the top level ``pre_top`` and of its hardened slice ``pre_slice``.
You can verify the engine from it without reading the RTL.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 900 MHz (1.111 ns) in functional and BIST operation, 100 MHz while scan shifts.
       It is the DDR5-7200 controller clock divided by 4.
   * - ``clk_ring``
     - in
     - Register ring clock, 125 MHz (8 ns), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is synchronised inside the engine.
   * - ``rst_ring_n``
     - in
     - Ring reset, active low, asynchronous at the pin. It is synchronised inside the engine.

Every link below is timed on ``clk_core`` except the ring, which is timed on ``clk_ring``.
A transfer takes place at a rising clock edge at which both valid and ready are high.
A sender must hold valid and the payload stable until the transfer, and ready may depend on valid.
