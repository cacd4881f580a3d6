Piautos-PRE integration notes
=============================

Piautos-PRE is the page-replacement engine of the memory expander, a block of 557.28 x 371.52 um with eight hardened slices of 125.28 x 164.16 um under its top level ``pre_top``.
The host's transaction layer sends it requests on the west edge, the flash scheduler takes victim records and returns fills on the east edge, and clocks, resets, the register ring and test pins enter on the south edge.
These notes give what the chip around the engine must provide and respect.
Port behaviour is specified in the Piautos-PRE interface guide, and the floorplan and budgets in the Piautos-PRE plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Pin
     - Frequency
     - Source
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - The DDR5-7200 controller clock, which runs at 1:4 of the DRAM data rate. Scan shift runs it at 100 MHz.
   * - ``clk_ring``
     - 125 MHz (8 ns)
     - The register ring clock, asynchronous to ``clk_core``. Scan shift runs it at 100 MHz.

Connect ``clk_core`` to the divided controller clock itself, or to a phase of it, not to a faster clock qualified by an enable.
The host ports, fill links and victim links are timed on ``clk_core`` at the engine's boundary, so the logic on the other side of these links must run on the same clock.
The engine needs no phase relation between ``clk_core`` and ``clk_ring``.
Inside, the ring clock reaches only the ring node at the centre of the spine, and the core clock enters at the centre of the south edge and is spread along the spine to the eight slices.

.. list-table:: Port budgets for the chip side (ps, from the mean clock arrival at the engine's port registers)
   :header-rows: 1
   :widths: 24 16 60

   * - Ports
     - Budget
     - Meaning
   * - ``host*``
     - 500
     - Your logic may use 500 ps of the cycle before an input and after an output.
   * - ``fill*``
     - 445
     - Your logic may use 445 ps of the cycle before an input and after an output.
   * - ``victim*``
     - 610
     - Your logic may use 610 ps of the cycle before an input and after an output.
   * - ``ring_*``
     - 3,200
     - On ``clk_ring``, 3,200 ps on each side.

Every budget assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low, and the engine synchronises them itself.
Hold each low for at least 8 ring cycles (64 ns) while both clocks run.
Shorter pulses, or resets with a stopped clock, are not supported, because the ring handshake may then not clear.
You may release the two resets in either order.

After the core reset ends, each slice clears its directory in 128 core cycles, and the host and fill ports stay not ready until every slice has finished.
Wait for ``hostP_req_ready`` rather than counting cycles, or poll STATUS bit 3 over the ring.
A core reset alone leaves the ring forwarding traffic, and a ring reset alone leaves the core working.
The interface guide, section Resets, gives the full effect of each.

A core reset empties the engine, so every segment is then absent and every fill in flight is lost.
Reset the flash scheduler's fill tracking together with the engine's core (see below).

Flash scheduler
---------------

Each victim record gives a frame to an incoming segment and, when its displaced bit is set, names the segment that leaves that frame.
The engine does not track whether a segment's data is dirty, so writing the displaced segment back, and loading the incoming segment, is the scheduler's job.
The host learns from hit 0 that the data is not yet in DRAM, and a later request for the segment answers hit 1 once the fill has retired.

The scheduler must keep these rules.

* Return exactly one fill for each victim record, carrying the record's global frame, once the incoming segment's data is in DRAM.
* Never return a fill for a record issued before a core reset of the engine. After such a reset the frame may have been given out again, and the old fill would retire the new entry.
* Return fills within about 64 core cycles (4 x ``PENDING_FILLS``) of their records if you need the full miss rate. Slower fills are correct, but the 16-entry pending table then limits a slice to one miss per fill latency divided by 16.
* Either fill link may carry any frame, and both may be used in the same cycle. Never send the same frame on both links in one cycle.

A fill that matches no pending entry is accepted, dropped and counted in the slice register STRAY_FILLS, so a nonzero count points to a broken rule.
Victim records may be held off with ``victimV_ready``, and the slices then wait for the link, so back-pressure on the victim links slows misses but loses nothing.
Link 0 carries slices 0 to 3 and link 1 slices 4 to 7.

Register ring master
--------------------

The engine is node 1 on the 16-bit register ring.
The master must keep these rules.

* Keep at most one packet for the engine outstanding.
* Resend a packet that comes back not done. Not done is normal while the core is in reset, while a slice initialises (slice registers), and during BIST (slice registers).
* After a ring reset, resend the packet that was in flight if the master itself was not reset. The engine may already have performed a lost write, so a resent write can take effect twice. Writes of SCRATCH and CONFIG are harmless to repeat, but check STATUS before you resend a BIST start or a CLEAR.

Foreign packets pass through the engine 2 ring cycles after they enter, and up to 2 cycles later while the engine sends a packet of its own.
Flits are never dropped or reordered.

Memory BIST
-----------

Start BIST with a rising edge of ``bist_en`` or by writing 1 to bit 0 of the top register BIST, while STATUS bit 0 is clear.
The engine then stops accepting requests, finishes the requests it holds, keeps taking fills until none is pending, and tests all 64 SRAMs at core speed.
A run takes a few thousand core cycles (about 2,700 cycles, 3 us, estimated from March C- over 256 words plus the drain and the directory clear).
``bist_done`` rises when every slice has finished, and ``bist_fail`` is then valid.
Both stay until the next start or reset.

BIST erases the engine's state, so afterwards every segment is absent, as after a core reset.
Unlike a core reset, no fill is lost, because the engine waits for every pending fill before the test.
Keep ``bist_en`` low in normal operation, and keep ``test_mode`` and ``scan_en`` at 0 during BIST.

Scan
----

``test_mode`` must be a static 1 for scan test and 0 otherwise.
In test mode the reset synchronisers are forced inactive, and ``scan_en`` opens every clock gate.
``scan_in`` and ``scan_out`` carry 104 chains of at most 500 flops each, every chain in one clock domain.
Chain k of slice n is bit ``n*12 + k``, and bits 96 to 103 are the top's own chains.
The RTL ties ``scan_out`` low, and the flow stitches the chains, so scan patterns come from the stitched netlist.

Droop-monitor keep-out
----------------------

Each slice leaves a 14 x 14 um area at its outer corner for a droop monitor that you insert.
In the slice's own frame this is the north-east corner, above the node banks.
North-row slices are placed R0, so the area lies at the north-east corner of each north slice, next to the die's north edge.
South-row slices are mirrored (MX), so the area lies at the south-east corner of each south slice, next to the die's south edge.

.. list-table:: Keep-out corners for the estimated floorplan (um, lower left of the die at 0, 0)
   :header-rows: 1
   :widths: 30 35 35

   * - Slices
     - x range
     - y range
   * - 0 to 3 (north row, column c = n)
     - 93.712 + 107.712 c to 107.712 + 107.712 c
     - 261.94 to 275.94
   * - 4 to 7 (south row, column c = n - 4)
     - 93.712 + 107.712 c to 107.712 + 107.712 c
     - 4.86 to 18.86

The area holds no cells and no M1 to M4 shapes, and the slice's M5 and M6 supply straps pass over it.
The slice grid has extra M5 straps along its edges, so the monitor can take its supply from M5.
The outlines of both levels are fixed, so the keep-out of slice n lies at the slice's placed origin plus (111.28, 150.16) um in its own frame.

Power
-----

Supply enters only through VDD and VSS bumps, each rail at 50 um pitch and staggered, about 50 bumps a rail over the block (estimate).
The top's M8 and M9 mesh lies under the bump rows and columns and feeds M7 straps onto the slices.
The IR limit is 3% per rail at 1.25 times the power-virus power, shared as 0.6% in each slice and 1.8% from the bumps to the slice pins, so the package and chip grid above the bumps are outside this budget.
The 64 SRAMs are counted at 1.6 mW each, 102.4 mW in all, and the logic's power comes from the power-virus run.

Hand-off views
--------------

``make handoff`` builds the set below from the routed databases of both levels into ``build/handoff/``, reads each view back with the tool that uses it, and lists every file with its commit and run in ``MANIFEST.txt``.
Nothing in it is committed, and everything is built from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - View
     - File
     - Use
   * - layout
     - ``pre_slice.gds``, ``pre_top.gds``
     - Chip assembly. Filler, decap and tap cells are placed, and no metal fill is drawn. The SRAM cells are empty, since the kit's SRAM abstracts have no layout.
   * - abstracts
     - ``pre_slice.lef``, ``pre_top.lef``
     - Placement of the engine and of the slices in it.
   * - timing models
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing with the level as a black box, each corner written in a session of its own from the functional constraints without port drivers.
   * - netlists
     - with and without physical cells, for each level
     - Simulation, equivalence and LVS.
   * - parasitics
     - one SPEF a level
     - Timing of the netlists. The kit's extraction rules hold one corner, so the same file serves SS, TT and FF.
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.bist.sdc``
     - Timing of each level in each mode, as plain SDC.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - west
     - ``host0_*``, ``host1_*``
   * - east
     - ``fill0_*``, ``fill1_*``, ``victim0_*``, ``victim1_*``
   * - south
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``, ``clk_core``, ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_en``, ``bist_done``, ``bist_fail``
