Piautos-PRE integration notes
=============================

Piautos-PRE is the page-replacement engine of the memory expander, and the chip has one of it.
It is a hard block ``pre_top`` of 557.28 x 371.52 um that contains eight copies of one hardened slice ``pre_slice`` of 125.28 x 164.16 um, in two rows of four beside an east-west spine.
The host's transaction layer sends it requests on the west edge, the flash scheduler takes victim records and returns fills on the east edge, and the clocks, resets, register ring and test pins enter on the south edge.
Supply comes only from VDD and VSS bumps over the block.
These notes give what the chip around the engine must provide and respect.
Port behaviour is specified in the Piautos-PRE interface guide, and the floorplan, clocking and budgets are derived in the Piautos-PRE plan.

Both outlines are fixed in the flow settings (``flow/settings/pre_top.tcl`` and ``pre_slice.tcl``) and were built in run r4.
Runs r5, r7 and r8 routed both levels in these outlines, on r4's floorplans, which their inputs left unchanged, and release 1.0 comes from run r7.

Outline and placement
---------------------

The figures below are those of the settings and of run r4's floorplan, with the lower left corner of the block at (0, 0).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - block outline
     - 557.28 x 371.52 um (1.5:1)
   * - slice outline
     - 125.28 x 164.16 um, long side north-south
   * - slice pitch
     - 136.512 um, 27 pitches of the top's M7 supply straps (5.056 um each)
   * - channels between slices and to the west and east edges
     - 11.232 um
   * - spine between the rows
     - 20.25 um (y from 175.50 to 195.75 um)
   * - margins to the south and north edges
     - 11.34 um and 11.61 um
   * - signal layers
     - M1 to M6 in a slice, up to M7 in the top. M8 and M9 carry only supply.

North-row slices are placed R0 and south-row slices mirrored (MX), so each slice's pin edge faces the spine and its outer corner faces the block edge.

.. list-table:: Slice placement (run r4 floorplan)
   :header-rows: 1
   :widths: 20 16 32 32

   * - Instance
     - Orientation
     - x range (um)
     - y range (um)
   * - ``u_slice0``, ``u_slice4``
     - R0, MX
     - 11.232 to 136.512
     - 195.75 to 359.91, 11.34 to 175.50
   * - ``u_slice1``, ``u_slice5``
     - R0, MX
     - 147.744 to 273.024
     - 195.75 to 359.91, 11.34 to 175.50
   * - ``u_slice2``, ``u_slice6``
     - R0, MX
     - 284.256 to 409.536
     - 195.75 to 359.91, 11.34 to 175.50
   * - ``u_slice3``, ``u_slice7``
     - R0, MX
     - 420.768 to 546.048
     - 195.75 to 359.91, 11.34 to 175.50

``scripts/check_floorplan.tcl`` holds each placed level to these rules (pin sides, channels of 12 um at most, slice offsets on whole M7 strap pitches, macro orientations, layer limits and the keep-out).

Pins
----

Each signal pin is on the edge named below, 0.24 um long, with at least 0.096 um between pins.
The settings give each group a range of its edge, fractions 0.40 to 0.60 on the west and east edges and 0.40 to 0.62 on the south edge.
The scan pins are the exception. Those of each slice column (slices n and n+4) stand on the south edge at the foot of a channel beside that column, at fractions 0.002 to 0.019, 0.246 to 0.263, 0.52 to 0.62 and 0.735 to 0.755 for columns 0 to 3, and the top's own chains stand with column 2's.
This keeps each chain's wires off the other slices.
The pin placer chooses positions inside each range.
Positions can therefore move from one run to the next, and the abstract of the hand-off set is the reference for the run it comes from.
The table gives run r12's floorplan, read from ``build/pre_top/2_floorplan.odb``.
Positions are y on the west and east edges and x on the south edge, in um, and P is 0 or 1.

.. list-table:: Pins of run r12's floorplan
   :header-rows: 1
   :widths: 10 34 8 10 10 28

   * - Edge
     - Bus
     - Dir.
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``hostP_req_valid``, ``hostP_req_ready``
     - in, out
     - 2, 2
     - M6
     - 180.176 to 182.224
   * - west
     - ``hostP_req_addr[39:21]``
     - in
     - 38
     - M6
     - 178.128 to 192.208
   * - west
     - ``hostP_req_tag[11:0]``
     - in
     - 24
     - M6
     - 178.768 to 192.720
   * - west
     - ``hostP_rsp_valid``, ``hostP_rsp_ready``
     - out, in
     - 2, 2
     - M6
     - 181.968 to 190.160
   * - west
     - ``hostP_rsp_tag[11:0]``, ``hostP_rsp_frame[11:0]``, ``hostP_rsp_hit``
     - out
     - 24, 24, 2
     - M6
     - 178.256 to 193.360
   * - west
     - ``hostP_req_addr[20:0]``, not used by the engine
     - in
     - 42
     - M4
     - 218.940 to 222.876
   * - east
     - ``victimP_valid``, ``victimP_ready``
     - out, in
     - 2, 2
     - M6
     - 180.432 to 188.240
   * - east
     - ``victimP_record[47:0]``
     - out
     - 96
     - M6
     - 177.744 to 193.872
   * - east
     - ``fillP_valid``, ``fillP_ready``
     - in, out
     - 2, 2
     - M6
     - 183.376 to 190.544
   * - east
     - ``fillP_frame[11:0]``
     - in
     - 24
     - M6
     - 177.616 to 193.616
   * - south
     - ``clk_ring``, ``rst_ring_n``
     - in
     - 1, 1
     - M5
     - 264.060 to 264.156
   * - south
     - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - 17
     - M5
     - 264.252 to 265.788
   * - south
     - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - 17
     - M5
     - 265.884 to 267.420
   * - south
     - ``clk_core``
     - in
     - 1
     - M5
     - 273.084
   * - south
     - ``rst_core_n``
     - in
     - 1
     - M7
     - 278.608
   * - south
     - ``test_mode``, ``scan_en``, ``bist_en``, ``bist_done``, ``bist_fail``
     - in, out
     - 3, 2
     - M5
     - 290.076 to 291.708
   * - south
     - ``scan_in``, bits 0 to 13 and 56 to 69 (slices 0 and 4)
     - in
     - 28
     - M7
     - 3.536 to 10.576
   * - south
     - ``scan_out``, bits 0 to 13 and 56 to 69 (slices 0 and 4)
     - out
     - 28
     - M7
     - 3.664 to 7.120
   * - south
     - ``scan_in``, bits 14 to 27 and 70 to 83 (slices 1 and 5)
     - in
     - 28
     - M5
     - 141.276 to 146.556
   * - south
     - ``scan_out``, bits 14 to 27 and 70 to 83 (slices 1 and 5)
     - out
     - 28
     - M5
     - 141.372 to 143.964
   * - south
     - ``scan_in``, bits 28 to 41 and 84 to 97 (slices 2 and 6)
     - in
     - 28
     - M7
     - 341.072 to 345.424
   * - south
     - ``scan_out``, bits 28 to 41 and 84 to 97 (slices 2 and 6)
     - out
     - 28
     - M5 (21), M7 (7)
     - 342.352 to 345.468
   * - south
     - ``scan_in``, bits 112 to 119 (the top)
     - in
     - 8
     - M5
     - 290.940 to 291.612
   * - south
     - ``scan_out``, bits 112 to 119 (the top)
     - out
     - 8
     - M5
     - 289.788 to 290.556
   * - south
     - ``scan_in``, bits 42 to 55 and 98 to 111 (slices 3 and 7)
     - in
     - 28
     - M7
     - 413.648 to 420.688
   * - south
     - ``scan_out``, bits 42 to 55 and 98 to 111 (slices 3 and 7)
     - out
     - 28
     - M7
     - 413.776 to 417.232

The block has 573 signal pins: 162 on the west edge, 128 on the east edge and 283 on the south edge.
Its supply pins are the top grid's M9 straps (see Power).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Frequency
     - Source
   * - ``clk_core``
     - 900 MHz (1.111 ns), 100 MHz in scan shift
     - The DDR5-7200 memory controller clock, which runs at 1:4 of the 3.6 GHz DRAM clock.
   * - ``clk_ring``
     - 125 MHz (8 ns), 100 MHz in scan shift
     - The register ring clock, asynchronous to ``clk_core``.

Connect ``clk_core`` to the divided controller clock itself, or to a phase of it, and never to a faster clock qualified by an enable.
The host ports, fill links and victim links are timed on ``clk_core`` at the block's boundary, so the logic on the other side of these links must run on the same clock.
The engine needs no phase relation between ``clk_core`` and ``clk_ring``.

Inside, ``clk_core`` enters near the centre of the south edge and is spread along the spine to the eight slice clock pins.
A second trunk from the same root carries the top's own registers to a tap at each slice column, and each group of registers in the channels has a tap of its own.
``clk_ring`` reaches only the ring node at the centre of the spine.
The port budgets below count from the mean clock arrival at the engine's port registers, so your registers on each link must be clocked at that time.
In run r6 the top's registers were clocked 480.2 ps after the ``clk_core`` pin at SS on average, balanced to the slices' registers, whose own tree adds 227.5 ps inside each slice when the top's tree drives its clock pin.
The timing models of the hand-off set include the clock tree of the run they come from.

Port budgets and constraints
----------------------------

The constraints of each level are written by mode in ``flow/constraints/<level>.<mode>.sdc``, which source ``<level>.common.sdc``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 16 16 14 14 26

   * - Mode
     - ``clk_core``
     - ``clk_ring``
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 1.111 ns
     - 8 ns
     - 0
     - 0
     - normal operation
   * - ``bist``
     - 1.111 ns
     - 8 ns
     - 0
     - 0
     - memory BIST at core speed
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - scan shift

All modes use 35 ps of setup and 8 ps of hold uncertainty on both clocks and 5% on-chip variation on cells and nets.
The SRAMs inside the slices have only a typical view, so the slice's constraints give their own delays 10% of variation.
The ``bist`` constraints are the ``func`` constraints, because BIST runs at core speed with scan off.

.. list-table:: Port budgets in ``func`` and ``bist`` (ps, from the mean clock arrival at the engine's port registers)
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Clock
     - Budget
     - Meaning
   * - ``host0_*``, ``host1_*``
     - ``clk_core``
     - 500
     - Your logic may use 500 ps of the cycle before an input and after an output.
   * - ``fill0_*``, ``fill1_*``
     - ``clk_core``
     - 445
     - The same with 445 ps.
   * - ``victim0_*``, ``victim1_*``
     - ``clk_core``
     - 610
     - The same with 610 ps. The victim registers stand at the east edge for this reason.
   * - ``ring_*``
     - ``clk_ring``
     - 3,200
     - The same with 3,200 ps.
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``bist_done``, ``bist_fail``
     - ``clk_core`` (chain 119 on ``clk_ring``)
     - 333
     - 30% of the core period on each side. In ``shift`` this is 3,000 ps of the 10 ns period.

All minimum input and output delays are 0, so your inputs must not change before the clock edge at the port registers.
Each budget assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.
In ``shift`` the functional ports keep the budgets above, against the 10 ns period.

The resets and ``bist_en`` are asynchronous and have no budget.
The constraints hold them, and the paths between the two clocks, to the exceptions below, each with its written reason in ``pre_top.common.sdc``.

.. list-table:: Timing exceptions of the top
   :header-rows: 1
   :widths: 36 14 50

   * - Exception
     - Modes
     - Reason
   * - False paths to the slices' ``scan_in`` pins, through their ``scan_out`` pins, and to the ``scan_out`` ports
     - ``func``, ``bist``
     - With ``scan_en`` held low no scan multiplexer passes its scan input, and a scan output only mirrors a functional flop.
   * - Maximum delay of 1,111 ps from ``rst_core_n``, ``rst_ring_n`` and ``bist_en``, without a hold check
     - all
     - Each pin reaches only the first stage of a two-stage synchroniser. The bound keeps the wire short enough that every edge is seen within one cycle.
   * - Maximum delay of 1,111 ps from ``clk_ring`` to ``clk_core`` and back, without a hold check
     - all
     - The request and acknowledge toggles and each reset pass two-stage synchronisers, and the packet fields and read data are held stable while they are sampled.

The flow repairs the top with ``pre_top.flow.sdc``, which times the scan paths at the shift period (a multicycle of nine core periods).
That file is not part of the hand-off set.

Power
-----

Supply enters only through VDD and VSS bumps at 50 um pitch for each rail, with the two rails staggered by 25 um in x and y.
The IR checks of run r3's top grid (``signoff/pre_top.sources.toml``, made by ``scripts/power_sources.tcl``) feed the top at 88 VDD and 77 VSS bumps of 16 um, centred as in the table.
Place the engine's bumps at these centres, because the top's IR check is fed there and nowhere else.

.. list-table:: Bump centres (um)
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - x
     - y
   * - VDD
     - 11.08 + 50 i, i = 0 to 10
     - 12.16 + 50 j, j = 0 to 7
   * - VSS
     - 36.08 + 50 i, i = 0 to 10
     - 37.16 + 50 j, j = 0 to 6

The top's grid is an M9 (vertical) and M8 (horizontal) mesh of 2 um straps, one rail every 10 um, whose straps include those under the bump rows and columns.
It feeds M7 straps of 0.64 um, two of each rail every 5.056 um, which land on each slice's M6 supply straps and on the grid of the spine and channels.
The slice pitch is a whole number of M7 strap pitches, so all slices see the same landings.

The specification's limit is 3% static drop on each rail at 1.25 times the power-virus power, which is 2.4% at the power-virus power itself.
It is shared as 0.6% within a slice (fed at the M7 landings) and 1.8% in the top (fed at the bumps), because the two drops add.
The package and the chip's supply above the bumps are outside this budget.
Each of the 64 SRAMs is counted at 1.6 mW (102.4 mW in all), and the logic's power comes from the power-virus run of the testbench (``test=virus``).
The drops measured so far are in the README.

Droop-monitor keep-out
----------------------

Each slice leaves a 14 x 14 um area at its outer corner for a droop monitor that you insert.
In the slice's own frame the area runs from (111.28, 150.16) to (125.28, 164.16) um, the north-east corner above the node banks.
North-row slices are placed R0, so the area lies at the north-east corner of each north slice, next to the block's north edge.
South-row slices are mirrored (MX), so the area lies at the south-east corner of each south slice, next to the block's south edge.

.. list-table:: Keep-out areas in the block for run r4's floorplan (um)
   :header-rows: 1
   :widths: 30 35 35

   * - Slice
     - x range
     - y range
   * - 0 and 4
     - 122.512 to 136.512
     - 345.91 to 359.91 (slice 0), 11.34 to 25.34 (slice 4)
   * - 1 and 5
     - 259.024 to 273.024
     - the same
   * - 2 and 6
     - 395.536 to 409.536
     - the same
   * - 3 and 7
     - 532.048 to 546.048
     - the same

The area holds no cells and no M1 to M4 shapes.
The slice's floorplan makes a placement blockage and M1 to M4 obstructions there, and cuts the cell rows at its edge.
M5 and M6 are not kept out.
Over the area run two VDD and two VSS M6 supply straps (VDD at y = 154.113 and 159.513 um, VSS at 153.729 and 159.129 um in the slice's frame) with M5 pieces between them, and the monitor can take its supply from these.
A pair of M5 straps runs along the area's west edge, about 0.5 um from it, to feed the cells beside it, since the rails stop there.
In run r4's routed slice, four signal nets also cross the area on M5 and M6.

The slice's abstract (``pre_slice.lef``) obstructs M1 to M6 over the outline from x = 1.08 um to its east edge, the keep-out included, so a tool that works from the abstract sees no room for the monitor.
Insert the monitor into the slice's layout, where the area is empty below M5, or cut the abstract's obstruction at the area before you place it.
The project has inserted no monitor and checked none.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low, and the engine synchronises each of them in two stages in its own clock domain.
Hold each low for at least 8 ring cycles (64 ns) while both clocks run.
Shorter pulses, or resets with a stopped clock, are not supported, because the ring handshake may then not clear.
You may release the two resets in either order.
Flits that enter before the fourth rising edge of ``clk_ring`` after ``rst_ring_n`` rises can be lost, foreign ones too, so keep the ring idle at the engine's input until then.

After the core reset ends, each slice clears its directory in 128 core cycles, and the host and fill ports stay not ready until every slice has finished.
Wait for ``hostP_req_ready`` rather than counting cycles, or poll the top register STATUS (bit 3) over the ring.
A core reset alone leaves the ring forwarding traffic, and a ring reset alone leaves the core working.
The interface guide, section Resets, gives the full effect of each.

A core reset empties the engine, so all segments are then absent and all fills in flight are lost.
Reset the flash scheduler's fill tracking together with the engine's core (see below).
While ``test_mode`` is 1 the synchronisers' outputs are forced inactive, so neither reset acts during scan test.

Flash scheduler
---------------

Each victim record gives a frame to an incoming segment and, when its displaced bit is set, names the segment that leaves that frame.
The engine does not track whether a segment's data is dirty, so writing the displaced segment back, and loading the incoming segment, is the scheduler's job.
The host learns from hit 0 that the data is not yet in DRAM, and a later request for the segment answers hit 1 once the fill has retired.

The scheduler must keep these rules.

* Return exactly one fill for each victim record, carrying the record's global frame, once the incoming segment's data is in DRAM.
* Never return a fill for a record issued before a core reset of the engine. After such a reset the frame may have been given out again, and the old fill would retire the new entry.
* Take each fill within 14 core cycles of its record if you need the full miss rate. The rates hold while a pending entry lives at most 32 cycles (interface guide, section Host ports). The entry is taken at the decision, a record is taken at most 15 cycles after its decision in the testbench's runs (plan, section Measured rates), and a fill retires its entry 3 cycles after it is taken, so a fill within 14 cycles of its record keeps the entry within 32 cycles (15 + 14 + 3). Slower fills are correct, but a slice then makes at most 8 misses in the life of an entry.
* Either fill link may carry any frame, and both may be used in the same cycle. Never send the same frame on both links in one cycle.

A fill that matches no pending entry is accepted, dropped and counted in the slice register STRAY_FILLS, so a nonzero count points to a broken rule.
Victim records may be held off with ``victimP_ready``, and the slices then wait for the link, so back-pressure on the victim links slows misses but loses nothing.
Link 0 carries slices 0 to 3 and link 1 slices 4 to 7, so bit 11 of each link's record is fixed.

Register ring master
--------------------

The engine is node 1 on the 16-bit register ring.
A packet is a header flit and a data flit, and the header carries the node id (bits 15:12), the write bit, a status and an 8-bit register address.
The interface guide, section Register map, gives the full map, and the table below gives the entry points.

.. list-table:: Register entry points
   :header-rows: 1
   :widths: 22 18 60

   * - Address
     - Name
     - Content
   * - 0x00
     - ID
     - Reads ``0x5052``.
   * - 0x01
     - STATUS
     - Bit 0 any slice busy, bit 1 BIST done, bit 2 BIST failed, bit 3 any slice initialising.
   * - 0x02
     - BIST
     - Writing 1 to bit 0 starts memory BIST.
   * - 0x03
     - SCRATCH
     - 16 bits that you can write and read back, with no other effect.
   * - ``0x80 | n << 4 | r``
     - slice n, register r
     - CONFIG (r = 0), STATUS (1), target, list lengths and pending entries (2 to 7), and counters (8 to 15), with STRAY_FILLS at r = 14.

The master must keep these rules.

* Keep at most one packet for the engine outstanding.
* Resend a packet that comes back not done. Not done is normal while the core is in reset, and for slice registers while a slice initialises or runs BIST.
* After a ring reset, send no flit before the edge that Resets above gives, and resend the packet that was in flight if the master itself was not reset. The engine may already have performed a lost write, so a resent write can take effect twice. Writes of SCRATCH and CONFIG are harmless to repeat, but check STATUS before you resend a BIST start or a CLEAR.

Foreign packets pass through the engine 2 ring cycles after they enter, and up to 2 cycles later while the engine sends a packet of its own.
Outside a ring reset, flits are never dropped or reordered.

Memory BIST
-----------

Start BIST with a rising edge of ``bist_en`` or by writing 1 to bit 0 of the top register BIST, while STATUS bit 0 is clear.
``bist_en`` passes a two-stage synchroniser on ``clk_core``, and the testbench holds it high until BIST is running.
The engine then stops accepting requests, finishes the requests it holds, keeps taking fills until none is pending, and runs March C- over all 64 SRAMs at core speed.
``bist_done`` rises when every slice has finished its memory test, about 130 cycles before the slices have cleared their directories again and the host and fill ports are ready (STATUS bit 3), and ``bist_fail`` is then valid.
Both stay until the next start or reset, and a start clears both in the core cycle after it is taken, however long the top then waits for its request path to empty.

.. list-table:: BIST length in the testbench's BIST run (RTL and final netlists alike)
   :header-rows: 1
   :widths: 50 50

   * - Start
     - Core cycles to ``bist_done``
   * - idle engine, from ``bist_en``
     - 2,573 (2.9 us)
   * - in traffic with slow fills, from the ring
     - 8,096
   * - in traffic, from ``bist_en``
     - 5,407

BIST erases the engine's state, so afterwards all segments are absent, as after a core reset.
Unlike a core reset, no fill is lost, because the engine waits for every pending fill before the test.
With fills in flight the slices test one after another, which explains the longer runs.
Keep ``bist_en`` low in normal operation, and keep ``test_mode`` and ``scan_en`` at 0 during BIST.

Scan
----

``test_mode`` must be a static 1 for scan test and 0 otherwise.
In test mode the reset synchronisers are forced inactive, and ``scan_en`` opens every clock gate.
``scan_in`` and ``scan_out`` carry 120 chains of at most 500 flops, each in one clock domain.
Chain k of slice n is bit ``n*14 + k``, and bits 112 to 119 are the top's own chains.
Chain 119 holds the ring node's flops and shifts on ``clk_ring``, and all other chains shift on ``clk_core``, so drive both clocks at 100 MHz during shift.

.. list-table:: Scan chains (``scripts/check_chains.tcl``)
   :header-rows: 1
   :widths: 26 24 22 28

   * - Chains
     - Domain
     - Flops a chain
     - Run
   * - 0 to 111, 14 a slice
     - ``clk_core``
     - 423 or 424
     - slice r9, commit 799f371 (498 or 499 in 12 chains in r8)
   * - 112 to 118
     - ``clk_core``
     - 405 or 406
     - top trial of r9 (369 or 370 in r8)
   * - 119
     - ``clk_ring``
     - 114
     - top trial of r9 (r8 the same)

The RTL ties ``scan_out`` low, and the flow stitches the chains by location after placement (``flow/scan_stitch.tcl``), so scan patterns come from the stitched netlist.
Some chains return the inverse of their input, and the check writes each chain's length, domain and inversion to ``build/<level>/reports/chain_check.txt``.
A shift through each chain of the final netlists passed on the slice and top of run r8, as on runs r5 and r7 (``make LEVEL=pre_slice scan-sim``, 12 of 12 chains, and ``make LEVEL=pre_top scan-sim``, 104 of 104).

Hand-off views
--------------

``make handoff`` copies the views below from the routed databases of both levels into ``build/handoff/``, reads each one back with the tool that uses it, and writes ``MANIFEST.txt``.
The manifest gives each file's size and SHA-256, the commit and run of each level's database, whether that database is the one signed off, and every read-back result.
The target refuses a top that was built on another slice than the one handed off, unless ``MIXED_RUNS=1`` is given, and the manifest then says so.
Nothing in the set is committed, and everything is built from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files (``<level>`` is ``pre_slice`` or ``pre_top``)
     - How it is made and used
   * - layout
     - ``<level>.gds``
     - The routed DEF with the kit's cell layouts merged in KLayout (``flow/gds.sh``), for chip assembly. Filler, decap and tap cells are placed, and no metal fill is drawn. The SRAM cells are empty, since the kit's SRAM abstracts have no layout.
   * - abstract
     - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, for placement. Each layer that the level uses is obstructed as a whole.
   * - timing models
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - ``write_timing_model``, each corner in a session of its own, from the functional constraints without port drivers, with propagated clocks and the level's parasitics. The top's models are written on the slice's models.
   * - netlists
     - ``<level>.logic.v``, ``<level>.physical.v``
     - Without filler, decap and tap cells and without supply pins, for simulation and timing, and with every placed cell and supply pins, for LVS.
   * - parasitics
     - ``<level>.spef``
     - The kit's extraction rules hold one corner, so the same file serves SS, TT and FF.
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.bist.sdc``
     - Each mode's constraints written as plain SDC on the routed level, with port drivers and loads and the budgets resolved against the routed clock tree.

.. list-table:: Read-back
   :header-rows: 1
   :widths: 30 70

   * - Views
     - Check
   * - abstract and timing models
     - OpenROAD reads the LEF and each Liberty file, and the Liberty pins must equal the abstract's (``flow/handoff_views.tcl``).
   * - netlists, parasitics, constraints
     - ``sta`` links the netlist with no unknown cell, reads the SDC and SPEF without a warning, requires every driver with a load to be annotated, and times setup and hold at SS, TT and FF in ``func`` and at SS in ``shift`` and ``bist`` (``flow/handoff_sta.tcl``).
   * - layout
     - KLayout reads the GDS, finds one top cell, allows empty cells only for the SRAMs and, at the top, compares the slice inside with the slice handed off (``flow/handoff_gds.py``).

``make handoff-cases`` shows each read-back failing on a bad view from ``tests/cases/``.
The set of release 1.0 was built by run r7's ``make signoff`` from that run's databases, the slice's signed off and the top's with only the goals open, and every view read back.

Open items
----------

Release 1.0 (run r7, commit a726056) is built from one clean ``make signoff``, and the README gives its figures.
The slice signs off, and the top passes every sign-off check but the throughput goals, so the design is not signed off.
These items bear on integration.

* In release 1.0 a slice sustains 2.011 cycles a hit and 5.629 cycles a miss in the workload run, against goals of 2.0 and 4.0. The RTL after it (run r8) has the bundle sequencer and sustains 2.000 cycles a hit and 4.464 a miss, within the same outline, pins, budgets and bumps, but with a new netlist, timing models and power. The miss goal is still open.
* No droop monitor has been inserted, and the slice's abstract hides the keep-out (see Droop-monitor keep-out).
* The kit's extraction rules hold one corner, so the parasitics and the timing models at SS, TT and FF share one RC corner, and no metal fill is drawn.

``signoff/pending`` lists each open item with its figure.
