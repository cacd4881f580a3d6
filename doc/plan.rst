Piautos-PRE plan
================

Piautos-PRE is the page-replacement engine of a CXL flash-backed memory expander, built in ASAP7 at 900 MHz.
It decides which 2 MB segments of flash stay resident in 8 GB of DRAM (4,096 frames) with an adaptive replacement policy of two resident lists (T1, T2), two ghost lists (B1, B2) and a split target p.
The engine is eight identical slices ``pre_slice``, hardened once and placed eight times, under a top level ``pre_top`` that distributes requests, merges responses, arbitrates victim records, broadcasts fills and holds the register ring and test control.
Each slice owns 512 frames, four directory SRAMs (``fakeram7_128x64``) and four node banks (``fakeram7_256x32``).

This plan is the specification's design, with its floorplan, clocking, power grid and budgets.
What is seen at the ports and registers, and the exact policy, is specified in the Piautos-PRE interface guide.
Figures marked as estimates rest on cell-area assumptions, typical-only SRAM views or the cycle model, and are replaced by measured figures as the flow produces them.

Levels, clocks and names
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name or value
   * - levels
     - ``pre_slice`` (hardened partition) and ``pre_top``
   * - slice instances
     - ``u_slice0`` to ``u_slice7``, north row 0 to 3 from west, south row 4 to 7 from west
   * - core clock
     - ``clk_core``, 1.111 ns (900 MHz) in ``func`` and ``bist``, 10 ns in ``shift``
   * - ring clock
     - ``clk_ring``, 8 ns (125 MHz), asynchronous to ``clk_core``, 10 ns in ``shift``, used only by the ring node at the top
   * - resets
     - ``rst_core_n`` and ``rst_ring_n`` at the top, synchronised there, and the slice's ``rst_core_n``, already synchronous
   * - modes
     - ``func``, ``shift`` (scan shift at 100 MHz), ``bist`` (memory BIST at core speed)
   * - sizing parameter
     - ``PENDING_FILLS`` in ``pre_pkg``, 16 planned, 8 to 32 accepted

The core clock is the DDR5-7200 controller clock, a quarter of the 3.6 GHz DRAM clock, so the engine runs in step with the memory controller.
A slice has only ``clk_core``.

Units
-----

.. list-table:: Slice units
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Content
   * - lookup pipeline
     - Request register, directory read, 256-bit compare of 8 ways, classification (T1 hit, T2 hit, B1 hit, B2 hit, miss, fill in flight) and response register.
   * - directory
     - Four ``fakeram7_128x64`` behind ``pre_sram_dir``. SRAM k holds ways 2k and 2k+1 of each of 128 sets, 32 bits a way (valid, list, tag, node). The frame of a resident way is its node.
   * - directory update
     - The one path for every directory write. A queue per SRAM serves each update as a read-modify-write of the 64-bit word, since the SRAM has no write mask, and every in-flight word is forwarded to every directory read.
   * - list-update sequencer
     - Four ``fakeram7_256x32`` behind ``pre_sram_node`` hold 1,024 node words of prev, next, set and way. The bank is ``node[1:0]``. Heads, tails, their node words and the counts of T1, T2, B1 and B2 and the top of the free ghost stack are in registers, with per-bank queues, a hazard check and forwarding of in-flight node words.
   * - target adaptation
     - p from 0 to 512, stepped by powers of two on ghost hits.
   * - victim selection
     - REPLACE with the walk past pending entries, and set eviction.
   * - pending-fill table
     - ``PENDING_FILLS`` entries of local frame, matched at L3, with two fill ports. A fill writes no directory word.
   * - memory BIST
     - March C- over the eight SRAMs at core speed through the wrappers' test ports, with drain before and initialisation after.
   * - register node
     - Configuration and counters on the core register bus.

.. list-table:: Top units
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Content
   * - host ports (2)
     - Port registers at the west edge, skid buffers, and the hash to slice, set and tag.
   * - request distribution
     - Per slice, a round-robin between the two ports and one register stage at the slice column.
   * - response merge
     - A two-entry link buffer at each slice column, whose ready to the slice comes straight from a register, then per port a round-robin among the eight buffer heads into the host output register at the west edge.
   * - victim arbiters (2)
     - Link 0 serves the north row and link 1 the south row. A two-entry link buffer at each slice column takes the slice's record, and each arbiter is a round-robin among four buffer heads, registered at the east edge, that builds the 48-bit record.
   * - fill broadcast (2)
     - Each link is registered at the east edge and carried one stage along the spine into a two-entry buffer at the owning slice's column. Each slice's fill ready is registered at its column.
   * - ring node and crossing
     - The ``clk_ring`` packet logic and the toggle handshake to the core register bus.
   * - test control
     - Reset synchronisers, ``bist_en`` synchroniser and edge detect, BIST start and result merge, STATUS.

Lookup pipeline
---------------

The lookup latency is counted from the edge that accepts a request at a host port to the edge that makes its response valid there, without contention.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - 0
     - host port register
     - The host drives the request.
   * - 1
     - distribution register at the slice column
     - Hash to slice, set and tag, per-slice round-robin between the ports, and the spine wire (up to about 380 um).
   * - 2
     - slice L1 (request register)
     - Pin to register inside the slice.
   * - 3
     - SRAM sample
     - L1 drives the four directory addresses.
   * - 4
     - L2 (read register)
     - SRAM clock to output, 218 ps typical and 240 ps with the 10% derate of the typical-only view (estimate).
   * - 5
     - L3
     - Patch of in-flight way words, 256-bit compare, way select and pending-fill match.
   * - 6
     - L4 and slice response register
     - Classification and decision.
   * - 7
     - response link buffer at the slice column
     - The slice's response enters the buffer, whose ready to the slice is a register output.
   * - 8
     - host output register
     - Output stage.

That gives 8 cycles against the specification's limit of 9.
Inside the slice a response is valid 4 edges after the slice takes its request.

A request's decision at L4 must see every decision made before it.
Decided but unwritten way words stay in the per-SRAM queues, together with the words written in the last two cycles, and L3 patches the eight ways with every match.
A word decided at the edge just before a request's own decision is patched again at L4.

Address mapping
---------------

The segment number maps one-to-one onto slice (3 bits), set (7 bits) and tag (9 bits).
The tag is the top 9 bits of the segment, and the slice and set come from the low 10 bits mixed with a fixed function of the tag, so that strided segments spread over slices and sets.
The exact rule and an example are in the Piautos-PRE interface guide, section Address mapping.
The top adds the slice bits to frames on responses and victim records and strips them from fills.

Nodes and frames
----------------

Nodes 0 to 511 of a slice are its resident nodes, and a resident node's index is its local frame, so the frame needs no extra storage and no extra read.
Nodes 512 to 1023 are ghost nodes.
T1 and T2 hold only resident nodes, and B1 and B2 only ghost nodes.
An eviction moves the victim's identity (set and way) onto a ghost node and gives the victim's resident node, with its frame, to the incoming segment.
A ghost hit frees its ghost node and takes the victim's resident node.
After reset the warm-up counter W hands out the never-used resident nodes and the counter G the never-used ghost nodes, and freed ghost nodes go on the FREE stack, so initialisation only clears the directory.

A node word is ``{2'b0, prev, next, set, way}``, 32 bits.
Moving a node to the head of a list reads the node and both neighbours and writes four words, because the banks have no write mask.
A node read for a hit is started at L3, as soon as the matched way's node is known, so that its word is back when the list update is decided.

Slice floorplan
---------------

The slice outline comes from its area at 54% utilisation (cells and macros over the core), 1.3:1 with the long side north-south.

.. list-table:: Slice area (estimate until the first synthesis)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Count and size
     - Area (um²)
   * - directory SRAMs
     - 4 x 16.72 x 21.6 um
     - 1,444.6
   * - node banks
     - 4 x 8.36 x 42.0 um
     - 1,404.5
   * - scan flops (estimate)
     - 3,000 x 0.3645 um² (SDFHx1)
     - 1,093.5
   * - other cells (estimate)
     - 21,000 x 0.12 um²
     - 2,520.0
   * - total
     -
     - 6,462.6
   * - core at 54%
     -
     - 11,967.8

At 1.3:1 that is 95.95 x 124.7 um.
The flow keeps the width a multiple of 0.432 um, the common multiple of the 0.054 um site and the 0.048 um M5 track, and the height a multiple of 2.16 um (eight rows).
On these grids the slice is 95.904 x 125.28 um, at 53.8% utilisation.
The flow sizes the outline again from the first synthesis by the same rule.

The slice is drawn in its own frame with the spine edge south and the outer edge north.
All pins are on the south edge.
Request and response pins are in the west half, victim and fill pins in the east half, the clock in the centre, and the register bus and test pins between.
The four directory SRAMs stand in a column at the west edge from the south edge upward (4 x 21.6 = 86.4 um), flipped so that their pins face east towards the lookup logic.
The four node banks stand in two columns of two at the east edge (2 x 42.0 = 84.0 um tall), pins facing west, with a channel of about 10 um between the columns for the outer column's pins.
The sequencer sits between the node banks and the lookup logic, and the pending-fill table and victim logic near the east half of the south edge.
The 14 x 14 um keep-out at the north-east corner, above the node banks, has no cells and no M1 to M4, and holds a droop monitor that the chip team inserts later.
Signals route on M1 to M6.

Top floorplan
-------------

The top has two rows of four slices beside an east-west spine.
North-row slices are placed R0 and south-row slices MX, so that every slice's pin edge faces the spine and its keep-out lies at the outer edge.
Host logic stands at the spine's west end, the victim arbiters and fill registers at its east end, and the ring node and test control at its centre, reached from the south pins through the centre channel and on M7 over the south row.
Signals route up to M7 (vertical, the only layer above the slices), and M8 and M9 carry power only.

Every slice must see the same landings of the top's M7 straps on its M6 supply pins, or the slice's IR check would hold for one column and not for another.
The slice pitch is therefore a whole number of M7 strap pitches, each strap pitch a whole number of M7 tracks (0.064 um), and the pitch also stays on the 0.048 um M5 grid of the slice pins.
Among the pitches that leave a channel of 4 to 12 um, the widest channel is taken, with the strap pitch nearest 5 um.
For the routed slice of run r3 (125.280 um wide) that is a pitch of 136.512 um, 27 strap pitches of 5.056 um (79 tracks), with channels of 11.232 um.
The table gives the outline that the plan derived for the estimated slice, with strap pitches of about 10 um.

.. list-table:: Top outline for the estimated slice
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - slice width
     - 95.904 um
   * - slice pitch
     - 107.712 um = 11 M7 strap pitches of 9.792 um (153 tracks), on the M5 grid (2,244 tracks)
   * - channel between slices and to the east and west edges
     - 11.808 um
   * - die width
     - 4 x 107.712 + 11.808 = 442.656 um
   * - north and south margins
     - 4.86 um (18 rows)
   * - spine
     - 20.52 um
   * - die height
     - 2 x 125.28 + 20.52 + 2 x 4.86 = 280.80 um (1.58:1)

The spine carries, at its centre, the requests and responses of the four east slices, the victim records of the four west slices, the fill broadcast, the register bus and BIST control.
That is about 550 wires (estimate) against 427 M4 and 320 M6 tracks in 20.52 um, less the power straps.
If the spine congests, it grows into the north and south margins, which may reach 12 um.
The longest spine run, from the west edge to slice 3's request pins, is about 370 um, about 230 ps buffered on M4 and M6 at SS (estimate), within one stage.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Skew
     - Aim (ps)
     - Limit (ps)
     - Margin (ps)
   * - within a slice
     - 50
     - 80
     - 30
   * - between the eight slice clock pins
     - 25
     -
     -
   * - through the hierarchy
     - 75
     - 100
     - 25

A slice builds its own tree from its south-edge clock pin.
The top drives the eight slice pins through a balanced H-tree along the spine from the centre, and delays the tree of its own registers to the slices' insertion delay, so that a path from a top register to a slice register sees at most the slice's skew plus the pin mismatch.
The H-tree's leaf at each slice column also feeds a tap for the top's registers nearest that column, and each tap is delayed until its registers meet the column's slice registers.
In run r2 a single tap at the centre fed every top register, and its tree spread over the whole spine, which left 84 ps of skew between the port registers at SS (limit 55.6 ps).
The SRAM clock pins join the register tree, not a separate macro tree.
Clock gates (``pre_clock_gate`` with test enable) cover wide register groups such as the pending-fill table and the counters, and every gate enable includes the synchronous reset, so that a reset reaches gated registers.

Power grid and IR drop
----------------------

The specification's limit is 3% static drop per rail, VDD and VSS, at 1.25 times the power-virus power, with each SRAM counted at 1.6 mW.
Static drop scales with current, so the limit is 2.4% at the power-virus power itself.
The drops of the two levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share at 1x power
     - Fed at
   * - slice (M6 pins to cells)
     - 0.6% (3.8 mV at 0.63 V)
     - the landings of the top's M7 straps only
   * - top (bumps to slice pins)
     - 1.8% (11.3 mV at 0.63 V)
     - the bump locations only
   * - total
     - 2.4% (15.1 mV at 0.63 V)
     -

The SRAMs alone draw 12.8 mW a slice and 102.4 mW for the engine at their counted power.
The logic's share comes from the power-virus run (``test=virus``), in which every slice takes an evicting ghost hit in each four-cycle slot while fills complete.

Supply enters only at VDD and VSS bumps, each rail at 50 um pitch and staggered, about 50 bumps a rail over the die (estimate).
The top grid is a mesh of M9 (vertical) and M8 (horizontal) straps, 2 um wide with one rail every 10 um, whose straps include those under the bump rows and columns.
Because the two rails' bumps stand 25 um apart, an odd multiple of the 5 um between straps, every bump lies on straps of its own rail.
M7 straps of 1.088 um at the strap pitch above (one rail every 5.056 um) go down onto the slices' M6 pins and the spine's grid.
The plan first had the mesh only under the bumps and M7 at one rail every 10 um. Run r2 dropped 4.35% there, and grid trials on its placement put most of the drop between the M7 landings on the slices, so both were made denser.
The slice grid is M1 rails with M2 followpins, M5 straps over the SRAMs' M4 supply rails, and M6 straps that form the slice's supply pins.
Over each SRAM its own M5 straps (0.12 um, one rail every 1.08 um) cross the M4 rails, because at the core pitch of 5.4 um each SRAM drew its several milliwatts through two or three crossings a rail, which gave run r2's worst slice drop (0.81% at the SRAMs).
The keep-out removes the grid below M5 at the slice's corner next to the node banks, and extra M5 straps along its edges feed the cells around it.
Feeding the slice's check only where the M7 straps land counts the drop along M6 between the straps.

Test
----

Every core and ring register is a scan flop with a synchronous reset, because ASAP7 scan flops have no asynchronous reset.
The reset synchronisers are forced inactive in test mode.
Chains hold at most 500 flops, stay within one clock domain, and are stitched by location in the flow.

.. list-table:: Scan chains (flop counts are estimates)
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Use
   * - slice
     - 12
     - About 5,500 core flops (5,524 in the first synthesis), about 460 a chain, on the slice's south-edge pins.
       Eight chains, as first planned, would hold about 690 flops each.
   * - top
     - 8
     - Bits 96 to 103 for the top's own flops, the core domain's (about 2,600, half of them in the link buffers at
       the slice columns) on seven chains and the ring domain's (about 120) on one.

Memory BIST runs at core speed from ``bist_en`` or a ring register, and must pass in simulation on the final netlist.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Level
     - Cells (planned)
     - Macros
   * - slice
     - 24,000 (lookup 3,500, directory update 2,500, sequencer 6,000, target and victim 1,500, pending-fill table 4,500, BIST 2,500, registers 2,000, interfaces 1,500)
     - 4 x 128x64, 4 x 256x32
   * - top
     - 14,000
     - none
   * - engine
     - 206,000 (8 x 24,000 + 14,000)
     - 64

The pending-fill entries move the slice size most, at about 280 cells an entry (estimate), each allowing one more fill in flight.
``PENDING_FILLS`` is 16, and 8 to 32 are accepted.
A slice at one evicting miss every 4 cycles needs its fills back within ``4 x PENDING_FILLS`` cycles (64 cycles at 16 entries), or the table limits the miss rate.

The first placement (run r1 in the runs table) gave a slice of 58,033 logic cells without buffers and 5,526 flops, well over twice the plan.
The difference lies in the forwarding that keeps the slice free of hazards: the lookup patches all eight ways with every queued directory update, and every node read is patched with every in-flight node word.
At about 280 cells an entry, no setting of ``PENDING_FILLS`` between 8 and 32 brings the slice near 24,000 cells, so the planned slice size is corrected to about 58,000 logic cells, and the slice outline follows from that (19,610 um2 of core at 54% utilisation after placement).
The top's own logic came to 7,660 cells without buffers in the same run, about half of the plan, because its port registers, arbiters and ring node need less than the plan allowed.
The engine is therefore about 472,000 cells (8 x 58,000 + 8,000), with the 64 SRAMs, and the top is drawn larger than the plan's 444 x 280 um to hold the larger slices.
``PENDING_FILLS`` stays at 16, the plan's value, because halving it would save about 2,200 cells (under 5% of the slice, an estimate from the plan's figure an entry) and halve the fills that a slice can have in flight.

Timing targets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - FF and SS
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the SRAMs, which have only typical views
   * - clock uncertainty
     - 35 ps setup, 8 ps hold
   * - cell flavours
     - RVT first, LVT allowed, SLVT at most 25% of the cells of each level

.. list-table:: Top port budgets (from the mean clock arrival at the port registers)
   :header-rows: 1
   :widths: 24 18 18 40

   * - Ports
     - Clock
     - Budget (ps)
     - Reason
   * - ``host*``
     - ``clk_core``
     - 500 in and out
     - adjacent transaction layer
   * - ``fill*``
     - ``clk_core``
     - 445 in and out
     - flash scheduler
   * - ``victim*``
     - ``clk_core``
     - 610 in and out
     - scheduler across the die
   * - ``ring_*``
     - ``clk_ring``
     - 3,200 in and out
     - register ring

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.
A victim output leaves 1,111 - 610 - 35 = 466 ps from clock to pin, so the victim registers stand at the east edge.

A slice pin meets one of the top's spine registers one stage away.
A top register gives about 60 ps from clock to output at SS and the longest spine wire about 230 ps, so an input driven straight from a spine register arrives at 300 ps.
Ready and fill inputs pass about 150 ps of arbiter or decode logic after the register and arrive at 450 ps.
A slice output crosses the same wire, about 150 ps of logic and 20 ps of setup, so the top takes 400 ps of each output path.
The first top placement broke this split, because the merge and victim arbiters formed each slice's ready from the other slices' valid outputs in the same cycle (run r2).
Every response and victim link now ends in a two-entry buffer at the slice column, whose ready is a register output, and each fill ready is registered at its column, so no path runs from a slice output through top logic into a slice input.
These budgets are estimates until the top is placed, and the slice constraints hold them.

Every path between ``clk_ring`` and ``clk_core`` passes a toggle synchroniser or holds data stable while a request is open, and is bounded by a maximum delay of one core period.

Cycle model
-----------

The rates of one hit every 2 cycles and one evicting miss every 4 depend on how the directory and node-bank accesses of successive decisions overlap.
The cycle model ``model/cycle_model.py`` runs the policy of the interface guide on one slice and schedules every SRAM access cycle by cycle.
It models the four single-port directory SRAMs (each holding two ways of a set) and the four single-port node banks (bank ``node[1:0]``), with these choices:

* A lookup reads all four directory SRAMs in one cycle. While a directory queue has work, lookups take at most every other cycle.
* Up to 4 looked-up requests wait for their decision. Decisions are taken one a cycle, in order, at L4 at the earliest.
* An update of the request's own set is a plain write, because its word is known from the lookup. An update of another set is a read-modify-write, with the write 2 cycles after the read.
* Node field changes are read-modify-writes unless the word is known. Head and tail words of T1, T2, B1 and B2 and the top of FREE are in registers. A tail's next and a head's prev are never read, so they are never written.
* The node word of a hit, a ghost hit or a ghost way that a miss drops is read at L3, and the read is patched with every update decided before the request.
* A word is known while it has a queued or in-flight update with its data, and for 2 cycles after it is written. Updates of one word merge in its queue entry, and reads for registers go ahead of writes.
* A decision puts all its updates in the queues at once. Updates that do not fit wait in a staging register, and the next decision waits until the staging register is empty.
* Fills return 32 cycles after the decision (the table holds 16 entries), and a decision waits for a pending entry, for a tail word still being read, or for a missing node word.

It reports the sustained cycles per decision, counted from the first fifth of the run to the end of the queues' drain.
The patterns are these.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pattern
     - Requests
   * - hit
     - Hits to random resident segments after mixed traffic, mostly T2 hits in the middle of the list. In the T2 loop, every resident segment is first hit once, and each hit then takes the neighbour of the previous hit in T2.
   * - miss, LRU ghost
     - From reset, 512 misses, hits to half of them, then misses until ``|T1| + |B1|`` reaches 512. Each miss then goes to a set with a free way, evicts T1's tail into B1 and drops B1's tail in another set.
   * - miss, set ghost
     - After mixed traffic and 1,500 misses, every way of the directory is valid. Each miss drops a ghost way of its own set onto FREE and takes it back as the victim's ghost (from the T2 loop's state in the T2 loop row).
   * - ghost hit
     - Hits to random ghost segments, each an evicting ghost hit.

Random banks and ways come from the policy itself.
In the one-bank rows every node is mapped to bank 0, and in the one-SRAM rows every way to directory SRAM 0, to bound the worst case.

.. list-table:: Cycles per decision, from ``python3 model/cycle_model.py`` (seed 1, 1,600 hit requests and 800 of each other kind)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Pattern
     - Depth
     - Hit
     - Miss, LRU ghost
     - Miss, set ghost
     - Ghost hit
   * - random banks and ways
     - 2
     - 2.67
     - 3.38
     - 4.45
     - 4.26
   * -
     - 4
     - 2.00
     - 3.28
     - 3.29
     - 3.20
   * -
     - 8
     - 1.70
     - 3.28
     - 3.07
     - 3.02
   * -
     - goal met at
     - 4
     - 2
     - 3
     - 3
   * - T2 loop
     - 2
     - 1.71
     -
     - 4.39
     -
   * -
     - 4
     - 1.52
     -
     - 3.24
     -
   * -
     - 8
     - 1.50
     -
     - 3.01
     -
   * -
     - goal met at
     - 2
     -
     - 3
     -
   * - one node bank
     - 2
     - 6.89
     - 5.01
     - 11.15
     - 10.91
   * -
     - 4
     - 5.91
     - 4.01
     - 7.96
     - 7.94
   * -
     - 8
     - 5.87
     - 4.02
     - 7.86
     - 7.91
   * -
     - goal met at
     - not reached
     - 3
     - not reached
     - not reached
   * - one directory SRAM
     - 2
     - 2.59
     - 5.89
     - 4.51
     - 4.23
   * -
     - 4
     - 1.94
     - 5.82
     - 3.87
     - 3.89
   * -
     - 8
     - 1.67
     - 5.68
     - 3.77
     - 3.80
   * -
     - goal met at
     - 4
     - not reached
     - 3
     - 3

The depth applies to every directory and node queue.
A goal counts as met within 0.01 cycles, and the depths searched are 1 to 6, 8, 10, 12, 16, 24 and 32.
The run takes about 21 s on two processes and gives the same figures on every run. Other seeds move them by a few hundredths.

.. list-table:: Accesses per decision at depth 8, random banks and ways (directory counts include the 4 lookup reads)
   :header-rows: 1
   :widths: 40 30 30

   * - Operation
     - Node accesses
     - Directory accesses
   * - hit
     - 5.8
     - 4.1
   * - miss, LRU ghost
     - 5.9
     - 8.9
   * - miss, set ghost
     - 8.7
     - 6.9
   * - ghost hit
     - 8.7
     - 7.0

With random banks and ways and in the T2 loop, every goal is met with queues of depth 4, so the slice uses depth 8 for margin.
Hits run faster than 2 cycles because T2 hits write no directory word, so lookups may take every cycle.
In the T2 loop the 4 waiting requests limit the rate to 1.5 cycles, since each hit waits for the node read started at L3.
Misses settle near 3 cycles because each one reloads a tail word before the next victim can be chosen.
The rules that take the lowest-numbered way put about 60% of the directory updates of the full-directory miss stream on SRAM 0, and that stream still meets its goal.

Two worst cases cannot reach the goals with this microarchitecture.

* When every node a slice touches is in one bank, a hit costs about 6 accesses of that bank and an evicting miss or ghost hit 4 to 8, so the bank needs about 6 cycles a hit and 4 to 8 a miss. Only the miss with an LRU ghost drop, at 4 accesses, still meets its goal, with no margin. A host can produce this by touching only frames with equal low two bits, since it sees the frames. With write-masked banks (``--masked``) a hit still takes 3.95 cycles, because a move to the head changes at least four words. Reaching 2 cycles would need node pointers in flops or in multi-ported register files (1,024 x 20 bits of prev and next), or a policy whose hit changes one word, such as a reference bit in place of the move to T2's head, which changes the specification's policy.
* When a miss's new way, victim way and dropped ghost way all sit in one directory SRAM, the miss needs the lookup, a write and two read-modify-writes, 6 SRAM cycles, and the model gives 5.68 cycles at depth 8. A directory SRAM with a per-way write mask, or one way per SRAM, turns the read-modify-writes into writes, and the model then gives 3.84 cycles (``--masked``), with no margin left. The ``fakeram7_128x64`` has no write mask.

The miss figures also assume fills within the table's reach.
With fills returned after 200 cycles and 32 entries (``--fill-delay 200 --pending 32``) every miss pattern outside the one-bank rows takes 6.1 to 6.2 cycles, bounded by 200 / 32.

In the full-directory stream no miss drops the LRU ghost of B1 or B2.
Ghosts leave almost only by the set-overflow step, because with 1,024 ways for 1,024 list entries a full directory leaves no free way, and the ghost lists' LRU order rarely decides an eviction.
