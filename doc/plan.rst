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
     - ``PENDING_FILLS`` in ``pre_pkg``, 8 (16 planned), 8 to 32 accepted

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
     - Four ``fakeram7_128x64`` behind ``pre_sram_dir``. Ways w and w+4 of set S share the word at address S of SRAM (w + S) mod 4, 32 bits a way (valid, list, tag, node). The frame of a resident way is its node.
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
     - Port registers at the west edge, skid buffers, the hash to slice, set and tag, and a credit count for each slice column.
   * - request distribution
     - At each slice column, one entry for each port, a round-robin between the ports, and the register that drives the slice's request pins.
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
     - The host drives the request, and the port hashes it to slice, set and tag.
   * - 1
     - distribution register at the slice column
     - The port's credit check for the slice, the spine wire (up to about 380 um) and the round-robin between the ports.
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

Request distribution
--------------------

A host port sends its head request to a slice column only while it holds a credit for that column, so the port decides on its own and no signal runs from the west edge to a column and back in one cycle.
Each column holds one entry for each port and the register that drives the slice's request pins.
Each port keeps one credit for each of the eight columns, set at reset.
The column returns a port's credit from a register in the cycle after that port's request moves on into the slice's register.
The port may spend a returning credit in the cycle it arrives, so it sends to a column whose credit is set or returning.
That path starts at the column's register and crosses the spine once.

The column decides the same transfer on its own, by taking a port's head whenever that port's entry is empty.
The two decisions agree because, at every edge, exactly one of the port's credit, the column's credit register for that port and the port's entry is set.
Reset sets the credit alone.
A transfer moves the unit from the credit into the entry, the move into the slice's register moves it from the entry into the credit register (both in one cycle when the request goes straight on), and the returning credit moves it back into the port's credit, so exactly one stays set.
A set or returning credit therefore means exactly that the entry is empty.

The slice's register loads when it is empty or the slice takes its request.
It takes the oldest request of each port, from the port's entry or, when the entry is empty, straight from the spine, and alternates between the two ports while both offer one.
A request that goes straight on still frees its credit at the next edge, so one port can send one request a cycle into a slice that takes one a cycle.
When both ports send to one slice, the entries hold the request that waits, and the slice still gets one request a cycle.
The arbitration uses both ports' requests as they arrive over the spine, which is a single crossing forward into the column's registers.
The request pins are driven straight from the slice's register, so their arrival stays within the slice's input budget of 300 ps.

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
Moving a node to the head of a list reads the node, rewrites both neighbours and writes the displaced head, because the banks have no write mask and the new head's word stays in a register (see List-update sequencer).
A node read for a hit is started at L3, as soon as the matched way's node is known, so that its word is back when the list update runs.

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
M7 straps go down onto the slices' M6 pins and the spine's grid, with two straps of each rail in every strap pitch of 5.056 um above.
Each is 0.64 um wide, the widest that the kit allows on M7.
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
The flow stitches a slice's chains to at most 475 flops, 5% under that limit, so that a change that adds a few flops does not change the slice's pins.

.. list-table:: Scan chains (flop counts are estimates)
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Use
   * - slice
     - 14
     - About 6,000 core flops (5,982 in run r8), about 430 a chain, on the slice's south-edge pins.
       Twelve chains, as in runs r1 to r8, held 498 or 499 flops in run r8, and thirteen would leave about 460 a chain.
   * - top
     - 8
     - Bits 112 to 119 for the top's own flops, the core domain's (about 2,850, of which about 1,300 are in the link
       buffers and about 750 in the request distribution at the slice columns) on seven chains and the ring domain's (about 120) on one.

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

The pending-fill entries move the slice size most, at about 250 cells an entry (from the two syntheses below), each allowing one more fill in flight.
``PENDING_FILLS`` is set within 8 to 32 to come nearest the planned slice size, so it is 8.
A slice at one evicting miss every 4 cycles needs its fills back within ``4 x PENDING_FILLS`` cycles (32 cycles at 8 entries), or the table limits the miss rate.

The first placement (run r1 in the runs table) gave a slice of 58,033 logic cells without buffers and 5,526 flops, well over twice the plan.
The difference lies in the forwarding that keeps the slice free of hazards: the lookup patches all eight ways with every queued directory update, and every node read is patched with every in-flight node word.
At about 250 cells an entry, no setting of ``PENDING_FILLS`` between 8 and 32 brings the slice near 24,000 cells, so the planned slice size is corrected to about 58,000 logic cells, and the slice outline follows from that (19,610 um2 of core at 54% utilisation after placement).
Run r3 routed the slice at 58,528 logic cells without buffers and 65,662 in all, with 16 pending entries.
The top's own logic came to 7,660 cells without buffers in the same run, about half of the plan, because its port registers, arbiters and ring node need less than the plan allowed.
The engine is therefore about 472,000 cells (8 x 58,000 + 8,000), with the 64 SRAMs, and the top is drawn larger than the plan's 444 x 280 um to hold the larger slices.
The sizing rule takes the setting nearest the planned size, which is 8.

.. list-table:: Slice synthesis, ``make LEVEL=pre_slice synth`` (Yosys, before placement)
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Logic cells without buffers
     - Cells in all
     - Flops
   * - frozen RTL, 16 pending entries
     - 58,484
     - 64,803
     - 5,525
   * - bundle sequencer, 16 pending entries
     - 55,478
     - 61,816
     - 5,724
   * - bundle sequencer, 8 pending entries
     - 53,506
     - 59,544
     - 5,644
   * - bundle sequencer with its timing changes, 8 pending entries
     - 57,687
     - 64,714
     - 5,645
   * - bundle sequencer with all thirteen measures, 8 pending entries
     - 56,844
     - 63,358
     - 5,982
   * - the same with the read-ahead of the tails
     - 60,902
     - 68,005
     - 6,144

The bundle sequencer is about 3,000 logic cells smaller than the frozen micro-operation sequencer at equal table size, and 8 entries save a further 1,972 cells, 246 an entry.
The timing changes of the sequencer (see List-update sequencer) add 4,181 logic cells, most of them in the compares of every staging slot with every bank queue entry.
At 8 entries the slice is therefore about 57,700 logic cells before placement, close to the frozen RTL at 16 entries, and the placement adds its repair buffers to that.
The last two rows were synthesized one after the other with the same tools. The read-ahead adds 162 flops (the four read-ahead nodes, words and states, and a third bit of each bank's read client) and 4,058 logic cells, about half of them in keeping the four words current and in their arrival selects.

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

Timing margin at global routing
-------------------------------

The flow repairs setup on the wires of the global routes (``estimate_parasitics -global_routing``), and detailed routing follows without a timing repair until the ECO.
The repair margin must therefore cover the amount by which the estimate is more optimistic than the extraction of the routed wires.
In run r8 both levels were repaired to 30 ps on the kit's layer values, and the extraction of the routed level took 24 ps from the slice's worst slack and 33 ps from the top's.

.. list-table:: Worst setup slack at SS in run r8, functional mode
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Global-route estimate (``6_1_groute.odb``)
     - Detailed routes, extracted (``6_2_route.odb``)
   * - slice
     - +28.6 ps
     - +4.7 ps
   * - top
     - +3.0 ps
     - -29.9 ps

Every figure in this section comes from ``scripts/rc_correlation.sh build build/rc`` run on the databases of run r8 in ``build``.
The script times each routed level on its extraction and takes its 500 worst setup paths.
It then loads the global-routed database with the estimate, times each of these paths again through the same pins and edges, and compares every net's capacitance and resistance in both SPEFs with its length by layer in the global and in the detailed routes.
The reports are ``build/rc/<level>/report_kit.txt`` for the kit's layer values and the output of ``rc_correlation.py compare`` for the flow's.

Where the difference lies
~~~~~~~~~~~~~~~~~~~~~~~~~

The slack of the same path changes as follows between the estimate and the extraction (mean over the 500 worst routed paths, estimate minus routed, so a positive figure means the estimate is optimistic).

.. list-table:: Slack change of the same path, kit's layer values
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Slice (ps)
     - Top (ps)
   * - clock, launch and capture
     - -0.5
     - +6.1
   * - data path, wire arcs
     - +8.3
     - +17.1
   * - data path, cell arcs
     - +1.9
     - +1.3
   * - setup time
     - +0.3
     - +0.1
   * - path slack
     - +10.0
     - +24.6

The error sits on the long nets of the upper layers, whose capacitance the estimate puts too low, and it is partly offset on the short nets of M2 and M3, whose capacitance the estimate puts too high.
In the slice, the stages that drive nets of 20 um or more, mostly on M5 and M4, are 2 to 4 ps slower once routed, and the stages on nets under 5 um are 0.6 ps faster.
The largest single stage (``_090719_``, 72 um on M5 to four loads) is 26 ps slower, with 16.7 fF extracted against 13.0 fF estimated.
In the top, the 32 stages on M6 nets of the worst paths are 9.5 ps slower on average.
Two M6 nets of 103 um and 117 um (driven by ``_14917_`` and ``place5927``) lie on 148 of the 500 paths, carry 47% and 44% more capacitance than estimated, and cost 28 ps and 25 ps.
The top's clock trunk runs on M6 too, where ``clk_trunk_root_net`` is extracted at 70.0 fF against 49.8 fF estimated.
One half of the register trunk is extracted 47% over its estimate and the other 17%.
Once routed, a launch clock of the worst paths arrives 10 to 30 ps later and a capture clock 6 to 16 ps later.
The slice's tree lies on M2 and M3 and is about 29 ps faster once routed at both ends of a path, so it cancels.

.. list-table:: Nets of 50 um or more with at least 70% of their routed length on one layer
   :header-rows: 1
   :widths: 14 10 10 16 12 14 24

   * - Level
     - Layer
     - Nets
     - Extracted C (fF/um)
     - Kit's C (fF/um)
     - Coupling share
     - Extracted over estimated C (median, 90th percentile)
   * - slice
     - M5
     - 239
     - 0.193
     - 0.172
     - 0.69
     - 1.09, 1.22
   * - slice
     - M6
     - 5
     - 0.171
     - 0.176
     - 0.41
     - 0.97, 1.02
   * - top
     - M4
     - 546
     - 0.199
     - 0.189
     - 0.72
     - 1.06, 1.26
   * - top
     - M6
     - 433
     - 0.222
     - 0.176
     - 0.68
     - 1.24, 1.46

The excess is coupling capacitance on densely used upper layers, on the top's M6 above all, which the kit's single value a layer does not follow.
Resistance, detours and vias are not the cause.
On these nets the global routes are 2% to 7% longer than the detailed routes, and over all nets of either level the extracted resistance is 0.85 times the estimated.
The layer assignment moves little length between the upper layers.
Between global and detailed routing the slice moves about a fifth of its M2 length to M4, and the top keeps each of M2 to M6 within 7%.

.. list-table:: Wire length by layer, global routes and detailed routes (um, ``report_wire_length -summary``)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Slice, global
     - Slice, detailed
     - Top, global
     - Top, detailed
   * - M2
     - 98,042
     - 79,473
     - 83,539
     - 80,044
   * - M3
     - 156,630
     - 164,991
     - 56,223
     - 60,127
   * - M4
     - 73,544
     - 94,484
     - 111,592
     - 114,845
   * - M5
     - 107,874
     - 108,129
     - 22,492
     - 22,498
   * - M6
     - 14,184
     - 14,608
     - 72,445
     - 72,393
   * - M7
     -
     -
     - 1,634
     - 1,458

Corrected layer values
~~~~~~~~~~~~~~~~~~~~~~

The global-route stage reads the kit's layer values and then scales the capacitance of M4, M5 and M6 by 1.051, 1.008 and 1.231 (``read_global_route_rc`` in the flow's platform script).
The factors scale each layer's share of every net's estimated capacitance to fit the extracted capacitance by least squares, over all 72,423 nets of both levels that have global and detailed routes (``rc_correlation.py fit --layers M4 M5 M6``).
M2 and M3 keep the kit's values.
A fit over all layers puts M2 16% lower, but that made both levels' estimates more optimistic on their worst endpoints (largest error 43 ps in the top and 42 ps in the slice against 35 ps and 35 ps).
Resistance keeps the kit's values.

The table compares the estimate's endpoint slack with the routed slack over the 500 worst routed endpoints, with each set of layer values applied to the same global-routed database.
The factors in brackets are those of M4, M5 and M6.
The rows fitted over one level come from ``rc_correlation.py fit`` on that level's folder alone (``--layers M4 M5 M6 --min-length 5000``), whose output is read by a session of ``scripts/rc_correlation.tcl`` with ``STAGE=groute`` and ``LAYER_RC`` set to that file.
A fit on one level alone corrects that level but not the other, since the slice's error lies on M5 and the top's on M6.

.. list-table:: Estimated minus routed endpoint slack over the 500 worst routed endpoints (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Layer values
     - Slice WNS
     - Slice mean, largest
     - Slice 90th percentile
     - Top WNS
     - Top mean, largest
     - Top 90th percentile
   * - kit
     - +28.6
     - +6.0, +38.1
     - +18.7
     - +3.0
     - +8.8, +68.4
     - +59.6
   * - flow, fit over both levels (1.051, 1.008, 1.231)
     - +18.2
     - +0.3, +34.5
     - +13.0
     - -34.8
     - -4.0, +35.2
     - +25.4
   * - fit over the slice alone (1.007, 1.112, 1.000)
     - +16.1
     - -2.3, +30.6
     - +10.3
     - +1.3
     - +8.1, +67.1
     - +58.5
   * - fit over the top alone (1.060, 0.894, 1.253)
     - +25.1
     - +6.2, +38.8
     - +20.6
     - -38.4
     - -5.3, +31.5
     - +22.1

The routed WNS is +4.7 ps in the slice and -29.9 ps in the top, so with the flow's values the estimate lies 13.5 ps above the routed WNS in the slice and 4.9 ps below it in the top.

Margin
~~~~~~

With the flow's layer values, the estimate's slack exceeds the routed slack by at most 34.5 ps in the slice and 35.2 ps in the top, over the 500 worst endpoints of either the routed or the estimated timing.
A repair margin of 35 ps at global routing therefore covers run r8 at both levels.
With the kit's values the same data needs 38 ps in the slice and 68 ps in the top.
The level settings still repair to 30 ps.

These figures rest on run r8's netlists, which were repaired on the kit's values.
A run with the scaled values repairs other paths, so the top was routed again from run r8's clock-tree database (``5_2_cts.odb``) with the flow's global-route and detailed-route stages (``flow/global_route.tcl``, ``flow/detail_route.tcl``, four threads), extracted with ``ECO_STEP=extract flow/eco.tcl``, and compared with the correlation script's ``route`` and ``flow`` sessions.
The slice was not routed again.

.. list-table:: The top with the scaled layer values, routed again from run r8's clock tree (SS, functional mode)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r8, kit's values
     - Scaled values
   * - WNS after the repair at global routing
     - +34.1 ps
     - +30.5 ps
   * - WNS on the estimate after the reroute
     - +3.0 ps
     - +10.1 ps
   * - WNS routed and extracted
     - -29.9 ps (101 endpoints failing)
     - -0.35 ps (1 endpoint failing)
   * - estimated minus routed endpoint slack, mean and largest (500 worst routed endpoints)
     - +8.8 ps, +68.4 ps
     - +0.7 ps, +42.0 ps
   * - the same over the 500 worst estimated endpoints
     - +2.4 ps, +68.4 ps
     - -2.8 ps, +27.1 ps

On its own netlist the scaled estimate's largest error is 42.0 ps, above the 35.2 ps that run r8's netlist gives, so 35 ps is a lower bound for the margin and the run's own comparison decides it.
Note also that the top routes again in full after its repair, and this reroute took 31 ps of the repaired slack in run r8 and 20 ps with the scaled values, while the slice's incremental reroute took 1.4 ps.
A margin at global routing counts only what the estimate still shows after the reroute.
Hold timing, the FF corner, the placement estimate and the ECO's estimate of the nets that it repairs were not compared.

List-update sequencer
---------------------

The sequencer keeps T1, T2, B1 and B2 as doubly linked lists in the four node banks and FREE as a stack linked through ``next``.
A decision hands it one bundle that holds every list change of that decision, and the sequencer applies the whole bundle in one cycle.
The node-field updates of a bundle then go to the four banks in parallel through one queue a bank, one access a bank a cycle.

.. list-table:: Bundle of one decision
   :header-rows: 1
   :widths: 22 38 40

   * - Field
     - Change
     - Decisions that use it
   * - resident unlink
     - Unlink of one node of T1 or T2. Its word is the victim's, given by the decision (the tail word, or the last word of a REPLACE walk), or read by the prefetch slot.
     - Hit (its node), set eviction (the chosen way's node), evicting miss and ghost hit (the victim).
   * - ghost unlink
     - Unlink of one node of B1 or B2, whose word is read by the prefetch slot.
     - Ghost hit (its ghost), miss into a full set (the set's ghost).
   * - drop
     - Unlink of the tail of B1 or B2.
     - Evicting miss that drops the LRU ghost.
   * - resident push, ghost push
     - Push of a node onto the head of T1 or T2, and of B1 or B2.
     - Every decision that changes a list.
   * - free push or pop
     - Push of a named node onto FREE, or pop of its top.
     - Misses that free a set's ghost or take a ghost node from FREE.

The nodes of the two sides are disjoint, so a list sees at most a drop, one unlink and one push, applied in that order.
A set ghost that is pushed on FREE and popped straight back as the victim's ghost goes from its list to the ghost push, and FREE is left alone.
When the set's ghost is B1's tail and B1's LRU entry is dropped as well, which a set eviction can make possible by bringing ``|T1| + |B1|`` to 513, the drop takes the set's ghost and the ghost unlink takes the node in front of it.
The decision waits until the prefetch slot holds that node's word, because the directory way to invalidate comes from it.

.. list-table:: Registers of the sequencer
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Content
   * - head, head word, known flag (4)
     - The head of each list. After a push the head word is held only here, and it is written whole to its bank when the next push displaces it, so a push costs one write. Every read of a held head is answered from the register.
   * - tail, tail word, state (4)
     - The tail of each list and a copy of its word. The bank copy of a tail is current except its ``next``, which is never written once the node is the tail, because heads and tails are recognised by their node numbers.
   * - read-ahead node, word, state (4)
     - The predecessor of each list's tail and a copy of its word, read ahead so that the next tail's word is held before the tail leaves (see Read-ahead of the tails).
   * - free top, free next, state
     - The top of FREE and its ``next``.
   * - prefetch slot
     - The word of the node that the request in L3 would unlink from the middle of a list.
   * - bundle queue (4)
     - Bundles in decision order, each with the word of its unlink.
   * - hit queue (8)
     - Hits that found the bundle queue full, in decision order, each as its list, node and way location. The oldest takes the next free bundle entry and reads its word from there.
   * - staging buffers (2 x 7 slots)
     - The node updates of the last two bundles: each side's previous and next neighbours, each side's displaced head and the free push.
   * - room flag
     - Whether a staging buffer will be free for the next bundle, set from the buffers' next state.
   * - bank queues (4 x 8)
     - Node updates waiting for their bank, at most one entry a node.

Unlinking a node from the middle of a list changes both neighbours, and each neighbour needs a read-modify-write of its bank, two bank cycles.
A hit in the middle of T2 therefore costs the read of its own word, two read-modify-writes and the write of the displaced head, 6 of the 8 bank cycles of a 2-cycle slot.

Pipeline
~~~~~~~~

Cycles are counted from the decision cycle D, in which the decision unit fires from the L3 register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - L3 entry
     - The decision unit's request for the word of the hit way's node, or of the lowest ghost way of a full set, is registered. From the next cycle the prefetch slot reads that word in the first cycle in which its bank has no other read and no read-modify-write to finish. It goes ahead of the bank queue's head, which waits a cycle. The cost of this later start is given under Cycle model.
   * - D
     - The decision's bundle is written into the bundle queue at edge D+1, with the prefetch slot's word and state.
   * - D+1
     - The oldest bundle runs when its word is held, the tail it drops and the free next word it pops are valid, and the room flag shows an empty staging buffer. The new head, tail and free registers and the free staging buffer are written at edge D+2. The tail left by the victim or by the LRU drop takes the read-ahead word as its word at edge D+2. Without a usable read-ahead word, the new tail is read in the same cycle, with an address taken from register fields.
   * - D+2
     - The older staging buffer drains into the bank queues, one update a bank a cycle. The read of the new tail's predecessor starts. A new tail that was read instead arrives and is held at edge D+3.
   * - D+3
     - The next miss may be decided, because its counts and tails are settled. The new predecessor's word arrives and is held at edge D+4, in time for a bundle that runs at D+4.

The bundle stage is the slice's critical loop.
In one cycle it compares the unlinked node with its list's head and tail, selects the new heads and tails and forms the updates.
The held words (the prefetch slot and the bundle queue) take these updates one cycle later, from a register that holds the last bundle's updates (see Forwarding).
The node numbers of these compares come straight from registers, so they run beside the selection.
Neither the bundle's start nor the tail read's address depends on the bank queues or on the bundle stage's result, so the loop holds only the stage itself.

Four measures keep the staging buffers and the bank queues off that loop.

* The room for the next bundle is a register, set from the next state of the staging buffers. A bundle counts as a full buffer even when it stages no update.
* The newer staging buffer moves into the older one in the same cycle only when the older one surely drains, which needs at most one update a bank, room in each of those queues and no update for a queue head that is being written. Otherwise it moves in the cycle after the older one has drained, so the bank takes steer only the valid flags.
* Every staging slot is compared with every entry of the bank queues while each bank chooses its slot, and the choice then selects the compare results.
* The prefetch slot's read goes ahead of the bank queue's head and is selected by registers only (the registered request and the slot's node), so the queue head's path into the bank gains no logic depth. When the slot yielded to the queue head instead, the word of a ghost hit was read only after its decision in 344 of 879 decisions of slice 0 in the power-virus run, and each of them held the next decision 5 to 7 cycles behind it.

Five more measures shorten the loop itself and the paths beside it.

* The list edit runs on the oldest bundle whether or not that bundle can start, and the start condition selects the edit's result only at its end.
* The held words take a bundle's updates in the next cycle, so the edit no longer drives their inputs.
* A tail's move is flagged by the edit step that moves it instead of a compare of the old and new tail. An arriving tail word is taken without waiting for the edit, and the tail state decides whether it is kept.
* The edit compares the unlinked node's neighbours with the head and the tail as they were before the LRU drop, and with the drop's new tail, in parallel, and then chooses. A drop can only empty the head, so the head needs no second compare.
* The prefetch request is registered in the sequencer, and the slot's bank address is taken from that register without waiting for the read select, because only the other reads come before it in its bank. The slot's read therefore starts a cycle later. When the set's own ghost is B1's tail and B1's LRU entry is dropped as well, the decision unit finds the case from its registered count comparisons instead of the selected ghost source.

Four more measures shorten the paths into the held words, the tail words and the staging buffers, whose node compares fan out widely and lose the most to wiring.

* Each queued bundle keeps the node of its held word in a register of its own, so no compare waits for the choice between its resident and its ghost node.
* An arriving word takes the bank queue's entry and both staging buffers' updates of its node folded into one update, so the bank word passes one select. Each select is the only compare of its node, so the fields are applied without a second compare. The held head's word replaces the result in one more select, and a tail takes its word through an OR of the four banks.
* The read node of each bank is held three times, for the holders, the bank queue and the staging buffers, which splits a fanout of 36 compares a bit. The two extra copies load only with a read and reset to different values, so synthesis keeps the three apart.
* A node lies in one bank, so the prefetch slot and each queued bundle take an arriving word from the bank that their own node names.

The timing check below runs OpenSTA on the output of ``make LEVEL=pre_slice synth BUILD_ROOT=build`` at SS with ideal clocks, 35 ps of setup uncertainty and no wires.

.. list-table:: Worst slack of the synthesized slice at SS without wires
   :header-rows: 1
   :widths: 40 15 45

   * - RTL
     - Worst slack
     - Worst endpoints
   * - frozen RTL
     - +259.2 ps
     - sequencer
   * - bundle sequencer before the measures above
     - -18.5 ps
     - staging buffers (-18.5 ps), bank queues (-18.0 ps), held bundle words (-2.3 ps)
   * - bundle sequencer with the first four measures
     - +62.5 ps
     - tail words (+62.5 ps), held bundle words (+65.0 ps), bundle word states (+67.3 ps), bank queues (+87.0 ps)
   * - bundle sequencer with the first nine measures
     - +225.1 ps
     - tail states (+225.1 ps), node bank addresses (+226.6 ps), bank queue counts (+227.1 ps), L3 ghost word (+231.3 ps), bank queues (+231.5 ps)
   * - bundle sequencer with the first twelve measures
     - +277.7 ps
     - node bank addresses (+277.7 ps), tail states (+283.5 ps), bank queues (+297.8 ps), staging buffers (+298.3 ps)
   * - bundle sequencer with all thirteen measures
     - +279.1 ps
     - node bank addresses (+279.1 ps), L3 ghost word (+301.8 ps), tail states (+302.3 ps), bank queues (+310.3 ps), staging buffers (+313.2 ps)
   * - the same, synthesized again
     - +241.7 ps
     - node bank addresses (+241.7 ps), L3 ghost word (+264.6 ps), tail states (+265.0 ps), bank queues (+273.4 ps), staging buffers (+276.6 ps)
   * - the same with the read-ahead of the tails
     - +264.9 ps
     - node bank addresses (+264.9 ps), tail states (+265.4 ps), L3 ghost word (+271.6 ps), bank queues (+274.0 ps), tail words (+279.7 ps), read-ahead nodes (+280.7 ps)

The row with all thirteen measures is the RTL of run r8, and the last row the RTL as it stands. The last two rows come from one synthesis each, run one after the other with the same tools, and were timed by OpenSTA with the slow-corner views of the two synthesized flavours (RVT and LVT), the functional constraints and no wires. The first of them is 37.4 ps below the row of run r8 for the same RTL, so only the two rows together compare. The read-ahead leaves the worst endpoints where they were, and its own registers come at +280.7 ps.
The same two netlists were placed with the flow (``make LEVEL=pre_slice place BUILD_ROOT=build THREADS=2``), which repairs setup to a margin of 0 ps there. The RTL with the read-ahead had 5 endpoints below zero before that repair, at worst -10.1 ps into the decision unit's registered count changes, which two cell swaps fixed, and it ends at +5.4 ps, against +5.6 ps and no repair for the unchanged RTL. Its worst paths run from the staging buffers into the bank queues, and those of the unchanged RTL from the bundle count into the bank queue counts. The read-ahead raises the utilisation of the slice's fixed outline from 54.0% to 56.7%. The read-ahead has not been taken through the tree, routing and extraction.
Note that this check moves with the synthesis as much as with the logic. Two versions of the same RTL that differ only in the order of declarations and the grouping of two conditions gave +22.9 ps and -10.5 ps with the first four measures, so a change smaller than about 70 ps is not seen in one synthesis.
The same pair gave +225.1 ps and +223.5 ps with nine measures, and +230.8 ps and +217.6 ps for the RTL without the parallel tail compares.
A version that selects the held head's word by the earlier priority chain gave +280.5 ps with twelve measures and +283.7 ps with thirteen, and its worst endpoints with thirteen are the tail states.
The last four measures add the 120 flops of the held nodes and the read node copies and remove about 520 logic cells (63,358 cells in all against 63,998).
The worst paths now run from the bank queue heads into the node bank addresses and through the list edit into the tail states, and the bank takes into the bank queues follow about 30 ps behind.
The frozen RTL lost about 270 ps to placement and wiring in runs r3 and r4.

The flow to global routing (``make LEVEL=pre_slice groute BUILD_ROOT=build THREADS=4``) on the RTL with all thirteen measures ends with a worst setup slack of +0.14 ps at SS and no violating endpoint, against -28.1 ps and a TNS of -1.94 ns with nine measures.
Its global route gives -105.8 ps before repair, against -164.5 ps with nine measures.
Note that the flow repairs setup only up to a margin of 0 ps, so the 400 worst endpoints after repair all lie between +0.14 ps and +13.9 ps (bank queues, staging buffers, held bundle words and tail words), and the slice has no margin at global routing yet.
A run with twelve measures repaired to +0.03 ps but stopped in the incremental reroute after repair with congestion (GRT-0116).
Routed and extracted, that layout missed setup by 23.9 ps on 98 endpoints, and the ECO left -11.7 ps on 13.
The flow therefore repairs the slice to a setup margin of 30 ps at global routing.
In run r8 the same RTL then stood at +28.6 ps after the repair at global routing, +4.7 ps after detailed routing and +13.8 ps after the ECO, with no router markers.
Timing margin at global routing gives the measured margin.

Read-ahead of the tails
~~~~~~~~~~~~~~~~~~~~~~~

The RTL does not hold the read-ahead described here. It was built and then taken out (commit 65b284b), because it made the slice 57.4% full against the floorplan's 54% and its wires missed setup by 436 ps on the global-route estimate of run r9, while the prefetch slot's read ahead of the bank queue alone brings the power virus to the testbench's own offer of 4.001 cycles (see Measured rates).
The section stays as the design of the change and of its review.

Every evicting decision moves a list tail, and the next evicting decision needs the new tail's word, because the victim's ``prev``, set and way come from it.
Without a copy in hand, the sequencer reads that word in the bundle's cycle, and a read that waits for its bank (the write half of a read-modify-write, or a read of higher priority) holds the next decision for as many cycles.
Each list therefore keeps the word of its tail's predecessor in a register, the read-ahead word, beside the tail word.

.. list-table:: Read-ahead word of one list
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Action
   * - the tail word is held and its ``prev`` names another node than the read-ahead node
     - The read-ahead node is set to that ``prev`` in the next cycle and its word is read, but only in a cycle in which its bank has no other read and no queued update, so that a stream of hits that keeps changing the tail's ``prev`` does not take the bank from the list updates. A tail without a predecessor leaves the read-ahead register empty.
   * - a bundle unlinks the tail or drops it, and the read-ahead word serves (below)
     - The tail takes the read-ahead word at the bundle's edge and is valid at once, so it needs no read. The read-ahead node becomes that word's ``prev``, and its read starts in the next cycle. This read comes after the reads of tails and before those of the free stack, the walk, the bundle words, the prefetch slot and the bank queue, because the next evicting decision may need it.
   * - the same, but the read-ahead word does not serve
     - The new tail is read in the bundle's cycle, as without the read-ahead, and the read-ahead word follows it once it is held.
   * - a bundle changes a field of the read-ahead node
     - The word takes the change one cycle late from the register of the last bundle's updates, as the other held words do (see Forwarding).
   * - the read-ahead word arrives from its bank
     - It is patched as every arriving word is and then held.

The read-ahead word serves a leaving tail when all of these hold:

* its node is the one that the bundle makes the tail, which is the leaving tail's ``prev``,
* its word is held, or arrives from its bank in the bundle's cycle,
* that node is not the head of the list, because a held head's word is changed in the head register without a node update,
* and on the ghost side, the bundle unlinks no other node of the same list, because the unlink of the node in front of it would change its ``prev``.

A bundle changes no other field of the new tail, since a tail's ``next`` is never written, the pushes of the bundle change only the old head and the other lists' nodes are disjoint from it.
In every case that is left out, the sequencer falls back to the read of the new tail, which costs the cycles that it always cost.
Every condition is formed from registers, so the choice between the read-ahead word and the read adds nothing to the bundle stage. Only the selects of the tail word and its state take one more input, whose select is known early in the cycle.

Three cases show the rules at work.

* In the power virus, each ghost hit unlinks the tail ``t`` of T1 or T2, whose predecessor ``u`` has been held since it was read after the previous eviction from that list. The tail becomes ``u`` with that word at edge D+2. The read of ``u.prev`` starts at D+2, its word arrives at D+3 and is held at edge D+4. The next ghost hit is decided at D+3 at the earliest and its bundle runs at D+4, so the word is in time, and a read that waited a cycle for its bank still serves, because it arrives in the bundle's cycle.
* A hit in T1 on ``u`` itself unlinks ``u`` and rewrites ``t.prev``. The tail is read again, as a tail whose word a bundle changes always is, and the read-ahead register follows the new ``prev`` once the tail is held. An evicting decision waits for the tail in any case, so it never meets the stale copy of ``u``.
* A miss that drops B1's LRU entry while its own set's ghost ``g`` is in B1 unlinks two nodes of B1. The drop then reads the new tail, because ``g`` may be the node in front of it.

Forwarding
~~~~~~~~~~

A word read from a bank arrives one cycle after its read, and the sequencer patches it before holding it: first with the bank queue's entry of that node, then with the older and the newer staging buffer.
A node that is a head with a held word is answered from the head word instead.
A tail whose word a bundle changes is read again, also when that word arrives in the bundle's cycle, so that no arrival waits for the bundle stage.
The other held words apply every bundle's updates one cycle late, from the register of the last bundle's updates, and a word that arrives in a bundle's cycle is patched in the same way in the next cycle.
A bundle that waits behind an older one therefore sees its changes.
The bundle that runs in the cycle after another reads its word through a bypass that applies that register, and so does the decision unit when it takes the prefetch slot's word. Both compare register fields only.
A staged update folds into the queued entry of its node, so a queue holds one entry a node.
It waits in its buffer while that entry stands at the queue head and may be written in the same cycle (a whole word, or the write of a read-modify-write).
Only the older buffer drains, so the updates of one node reach the queue in decision order.
The victim walk reads ``prev`` pointers through the same port and forwarding.

Stalls
~~~~~~

A hit waits only for room in the hit queue, the response queue and, for a T1 hit, the directory queue.
A run of random hits on one node bank can hold that bank's queue full for some tens of cycles, and the bundle queue behind it, so such hits wait in the hit queue and the decisions keep one hit every 2 cycles.
Every other decision waits for a free bundle entry and an empty hit queue, so that no decision overtakes a waiting hit.
A miss, ghost hit or set eviction also waits for two cycles after the last decision, until the list counts and the target comparisons have settled, and for the tails of T1 and T2 to be final: no queued bundle touches the list, the tail did not move at the last edge and its word is held.
A tail that takes its read-ahead word is final at D+3, together with the counts, so this wait costs a cycle only when the read-ahead word does not serve or when the bundle starts late.
A miss that drops the LRU ghost waits for that ghost list's tail in the same way, and one that pops FREE for the free top.
A miss or ghost hit also waits for a pending entry, for room for three directory updates and for room in the victim record queue, and a victim walk starts only with an empty sequencer.
A walk is needed only when the named list's tail is pending and some entry of that list is not.
The pending table keeps a count of its entries in T1 and in T2, and a list whose count equals its length is spent, so a decision that names it takes the other list's tail at once, as for an empty list.
The spent flags are registered from the counts and cleared at once by a fill that retires an entry of their list, which is safe because an evicting decision follows the last decision by at least three edges.
In the sequencer, the oldest bundle waits for its word, for the tail word and the free next word it uses, and for the room flag.
A cycle between bundles is lost only when an older staging buffer drains without having been sure to, or when a bundle staged no update.

The decision unit registers each count change at the decision's edge and adds it in the next cycle, and the counts that it, the target unit and the registers read include the registered change.
The counts are therefore current one edge after a decision while the adders stay off the decision path.
The victim's directory update is queued ahead of the request's own, so that the old tag, and with it the victim record, leaves early.

Cycle model
-----------

The cycle model ``model/cycle_model.py`` runs the policy of the interface guide on one slice and schedules every SRAM access cycle by cycle.
It models the lookup pipeline as the RTL builds it (one lookup every other cycle, L2 moving into an empty L3), the decision stalls above, the prefetch slot, the bundle queue, the one-cycle bundle stage, the two staging buffers, the bank queues with their folds and read-modify-writes, and the directory queues.
A directory update is a read and, in the next cycle, the write of the word read, so it holds its SRAM for 2 cycles, and a lookup takes all four directory SRAMs.
When a lookup takes the write cycle, the word is held in a capture register and written in the next free cycle.
The staging buffers move as the RTL moves them.
The prefetch slot reads its word from the cycle after the request enters L3, after the other reads of its bank and ahead of the bank queue's head.
A slot read that starts in the decision cycle serves the bundle, and a bundle whose word the slot has not read reads it from the cycle after its decision, once it is queued.
A fill retires its pending entry a fixed or random number of cycles after the decision.
The model reports the mean cycles a decision over all decisions after the first fifth of the run, with the drain of the queues printed beside it.
It models the read-ahead words with their reads, their use by a leaving tail and the cases in which the new tail is read instead, and ``--no-read-ahead`` gives the earlier wait for that read.
It does not model the second read of a tail whose word a bundle changes as it arrives, which is rare, nor the lost cycle after a bundle that stages no update. After such a change it reads the read-ahead word again 4 cycles after the bundle, where the RTL first reads the tail again.
The late update of the held words costs no cycle, because of the bypass, so the model needs no change for it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pattern
     - Requests
   * - hit
     - Hits to random resident segments after mixed traffic. In the T2 loop, every resident segment is first hit once, and each hit then takes the neighbour of the previous hit in T2.
   * - miss, LRU ghost
     - From reset, 512 misses, hits to half of them, then misses until ``|T1| + |B1|`` reaches 512. Each miss then goes to a set with a free way, evicts T1's tail into B1 and drops B1's tail in another set.
   * - miss, set ghost
     - After mixed traffic and 1,500 misses, every way of the directory is valid. Each miss drops a ghost way of its own set and takes its node back as the victim's ghost. In the workload row the slice is first prepared as the testbench's workload run prepares it (four misses a set in set order, 800 hits), and the misses go to the sets in turn.
   * - ghost hit
     - Hits to random ghost segments, each an evicting ghost hit. In the power-virus row the slice is first prepared as the testbench's ``test=virus`` prepares it (warm, 400 hits, 200 misses).

Random banks and ways come from the policy itself.
In the one-bank row every node is mapped to bank 0, and in the one-SRAM row every way to directory SRAM 0, to bound the worst case.

.. list-table:: Cycles a decision with the read-ahead, ``python3 model/cycle_model.py --depths 2,4,8 --jobs 3`` (seed 1, 1,600 hit requests and 800 of each other kind, 8 pending entries, fills retired 32 cycles after the decision)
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
     - 2.21
     - 4.00
     - 4.01
     - 4.00
   * -
     - 4
     - 2.01
     - 4.00
     - 4.00
     - 4.00
   * -
     - 8
     - 2.00
     - 4.00
     - 4.00
     - 4.00
   * -
     - goal met at
     - 6
     - 1
     - 3
     - 2
   * - T2 loop
     - 2
     - 2.16
     -
     - 4.00
     -
   * -
     - 4
     - 2.00
     -
     - 4.00
     -
   * -
     - 8
     - 2.00
     -
     - 4.00
     -
   * -
     - goal met at
     - 4
     -
     - 2
     -
   * - power virus
     - 8
     -
     -
     -
     - 4.00
   * - workload run's misses
     - 8
     -
     -
     - 4.00
     -
   * - one node bank
     - 8
     - 5.89
     - 4.00
     - 7.85
     - 7.91
   * - one directory SRAM
     - 8
     - 2.00
     - 7.00
     - 4.98
     - 5.00

The depth is that of every node bank queue, with a bundle queue of 4 and one staged update a bank a cycle.
A goal counts as met within 0.005 cycles, and the depths searched are 1, 2, 3, 4, 6, 8, 12 and 16.
At depth 8 a bundle queue of 2 adds at most 0.006 cycles to a hit, and an intake of 2 staged updates a bank a cycle changes no figure by more than 0.02 (``--no-search --depths 8 --jobs 3`` with ``--bundles 2`` or ``--intake 2``).
With depth 8 a hit costs 5.9 node accesses under random banks and 4.9 in the T2 loop, a miss 4.0 with an LRU ghost drop and 7.9 with a set ghost drop, and a ghost hit 8.0.
The slice therefore uses bank queues of 8.
With 8 pending entries and fills back after exactly 32 cycles, the table lets at most 8 misses start in any 32 cycles, so every miss row is at least 4.00 and any other stall adds to it.

.. list-table:: Cycles a decision at bank queue depth 8 without and with the read-ahead, ``python3 model/cycle_model.py --stalls --jobs 3`` for fills at 32, the same with ``--fill-delay 20`` for fills at 20 and with ``--no-search --depths 8 --fill-delay 14-31`` for fills at 14 to 31 cycles, each also with ``--no-read-ahead`` for the wait
   :header-rows: 1
   :widths: 22 16 10 10 10 10 11 11

   * - Pattern
     - Request
     - Fills at 32, wait
     - Fills at 32, read-ahead
     - Fills at 20, wait
     - Fills at 20, read-ahead
     - Fills at 14 to 31, wait
     - Fills at 14 to 31, read-ahead
   * - random banks and ways
     - hit
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.00
   * - random banks and ways
     - miss, LRU ghost
     - 4.00
     - 4.00
     - 3.34
     - 3.14
     - 3.44
     - 3.31
   * - random banks and ways
     - miss, set ghost
     - 4.00
     - 4.00
     - 3.66
     - 3.61
     - 3.67
     - 3.62
   * - random banks and ways
     - ghost hit
     - 4.00
     - 4.00
     - 3.69
     - 3.62
     - 3.70
     - 3.64
   * - T2 loop
     - hit
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.00
   * - T2 loop
     - miss, set ghost
     - 4.00
     - 4.00
     - 3.68
     - 3.61
     - 3.69
     - 3.63
   * - power virus
     - ghost hit
     - 4.00
     - 4.00
     - 3.66
     - 3.61
     - 3.67
     - 3.62
   * - workload run's misses
     - miss, set ghost
     - 4.00
     - 4.00
     - 3.48
     - 3.24
     - 3.55
     - 3.36
   * - one node bank
     - hit
     - 5.89
     - 5.89
     - 5.89
     - 5.89
     - 5.89
     - 5.89
   * - one node bank
     - miss, LRU ghost
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
   * - one node bank
     - miss, set ghost
     - 7.85
     - 7.85
     - 7.85
     - 7.85
     - 7.85
     - 7.85
   * - one node bank
     - ghost hit
     - 7.90
     - 7.91
     - 7.90
     - 7.91
     - 7.90
     - 7.91
   * - one directory SRAM
     - hit
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.00
   * - one directory SRAM
     - miss, LRU ghost
     - 7.00
     - 7.00
     - 7.00
     - 7.00
     - 7.00
     - 7.00
   * - one directory SRAM
     - miss, set ghost
     - 4.98
     - 4.98
     - 4.98
     - 4.98
     - 4.98
     - 4.98
   * - one directory SRAM
     - ghost hit
     - 5.00
     - 5.00
     - 5.00
     - 5.00
     - 5.00
     - 5.00

With fills at 32 cycles the pending table bounds every miss row at 4.00, with or without the read-ahead.
With fills at 20 cycles the sequencer sets the rate. The read-ahead then gains 0.05 to 0.07 cycles on the set-ghost misses and ghost hits and 0.20 and 0.24 cycles on the LRU-ghost misses and the workload run's misses.
Fills back after 24 cycles (``--no-search --depths 8 --jobs 3 --fill-delay 24``, with and without ``--no-read-ahead``) give exactly the figures of fills at 20, so these columns show the sequencer's own rate.
Fills at 14 to 31 cycles are the testbench's fill timing (see Measured rates). They add up to 0.17 cycles to the LRU-ghost misses and 0.12 to the workload run's misses, and at most 0.02 to the others.
In every run of the table a leaving tail takes the read-ahead word, with at most 4 reads of a new tail in a run. With fills at 20 or 14 to 31 cycles the wait for the counts to settle is the first stall of every miss and ghost-hit run outside the one-bank and one-SRAM rows.
The one-bank and one-SRAM rows do not move, because their banks and SRAMs are the bound.
``--no-read-ahead`` gives exactly the figures of the model from before the read-ahead words with the corrections below applied to it, compared row by row to three decimals at depths 4 and 8 with fills at 32, at 20 and at 16 to 46 cycles.

A stall census of the RTL's power-virus run found two differences in the model's prefetch slot, which have been corrected. The earlier model let a decided bundle read its word in the decision cycle itself, where the RTL queues the bundle first and reads from the next cycle, and it lost a slot read started in the decision cycle, which the RTL keeps.
The RTL then moved the slot's read ahead of the bank queue's head, and the model follows it.
The table below gives the power virus and the workload run's misses at depth 8 with the read-ahead (``--no-search --depths 8 --jobs 3 --scenarios virus,workload`` with ``--fill-delay 32``, ``20`` and ``14-31``).
The middle row comes from a copy of the model in which the slot's read comes after the bank queue's head, as in the RTL before the slot was moved.

.. list-table:: Cycles a decision of the power virus and the workload run's misses, before and after the model's corrections
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Model
     - Virus, fills at 32
     - Virus, fills at 20
     - Virus, fills at 14 to 31
     - Workload, fills at 32
     - Workload, fills at 20
     - Workload, fills at 14 to 31
   * - decided bundle reads at once, decision cycle's slot read lost, slot after the queue head
     - 4.034
     - 3.626
     - 3.646
     - 4.005
     - 3.246
     - 3.360
   * - corrected, slot after the queue head
     - 4.189
     - 4.138
     - 4.138
     - 4.016
     - 3.321
     - 3.426
   * - corrected, slot ahead of the queue head (the model as it stands)
     - 4.002
     - 3.606
     - 3.618
     - 4.002
     - 3.243
     - 3.358

The two errors of the earlier model nearly cancelled, so its figures hid the cost of a slot that yields to the queue head, which the corrected model puts at 0.53 cycles of the virus's own rate with fills at 20 cycles.
The RTL's quick bench build gave 4.125 and 3.482 cycles before the slot was moved and 4.002 and 3.416 after (see Measured rates).
The workload run's misses in the model stay about 0.06 cycles under the RTL in both versions.
The power virus in the RTL is now bound by the testbench, which offers each slice a ghost hit every 4.001 cycles, so the model's 3.618 is not seen there.

The registered prefetch request (see Pipeline) costs about 0.35 cycles of the sequencer's rate on set-ghost misses and ghost hits. A copy of the model that starts the slot's read in the cycle in which the request enters L3 gives 3.25 and 3.27 cycles under random banks and ways, 3.27 in the T2 loop, 3.24 in the power virus and 3.16 for the workload run's misses with fills at 24 cycles (``--no-search --depths 8 --jobs 3 --fill-delay 24``). With fills at 32 cycles it gives 4.00 in each of these rows, because the pending table is then the bound.
With fills 16 to 46 cycles after the decision, the spread that the testbench's workload run gave with the 3-cycle directory update (``--no-search --depths 8 --jobs 3 --fill-delay 16-46``), the model gives 4.20, 4.25 and 4.36 under random banks and ways, 4.23 in the T2 loop, 4.22 in the power virus and 4.12 for the workload run's misses, since the pending table is then the bound.
If the request's own directory word were written without a read, since its lookup has read it (``--no-search --depths 8 --jobs 3 --plain-own`` with ``--fill-delay 24`` or ``14-31``), only the rows whose directory queues bind would gain. With fills at 24 cycles the LRU-ghost misses would take 3.04 cycles and the workload run's misses 3.20, and with fills at 14 to 31 cycles 3.23 and 3.34. The one-SRAM row would fall to 6.00, 3.98 and 4.00 cycles.

Two worst cases cannot reach the goals.

* When every node a slice touches is in one bank, a hit costs about 6 accesses of that bank and an evicting miss or ghost hit 4 to 8, so the slice takes about 6 cycles a hit and 4.0 to 7.9 a miss. A host can produce this by touching only frames with equal low two bits, since it sees the frames. Reaching 2 cycles would need node pointers in flops or multi-ported register files (1,024 x 20 bits of prev and next), or a policy whose hit changes one word.
* When a miss's new way, victim way and dropped ghost way all sit in one directory SRAM, the miss needs the lookup and three read-modify-writes of 2 cycles each, and the model gives 7.00 cycles. A directory SRAM with a per-way write mask would turn the read-modify-writes into writes. The ``fakeram7_128x64`` has no write mask.

Measured rates
~~~~~~~~~~~~~~

The testbench measures the rates in the top's workload and power-virus runs (``signoff run signoff/pre_top.toml --only design,bench``, PENDING_FILLS = 8).

.. list-table::
   :header-rows: 1
   :widths: 16 5 9 9 9 9 10 10 11 12

   * - Figure
     - Goal
     - Frozen RTL
     - Bundle sequencer, 3-cycle directory update
     - Bundle sequencer, 2-cycle directory update
     - Bundle sequencer, registered prefetch request
     - Same RTL, fills within the reach
     - Read-ahead of the tails
     - Turned directory mapping, quick build
     - Prefetch slot ahead of the queue head, quick build
   * - ``bench_hit_interval_cycles``
     - 2.0
     - 2.043
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
     - 2.000
   * - ``bench_miss_interval_cycles``
     - 4.0
     - 5.728
     - 5.315
     - 4.535
     - 4.555
     - 4.464
     - 4.451
     - 3.482
     - 3.416
   * - ``bench_virus_miss_interval_cycles``
     - 4.0
     - 5.742
     - 4.411
     - 4.203
     - 4.321
     - 4.230
     - 4.122
     - 4.125
     - 4.002

The frozen RTL's figures were taken at 16 pending entries.
In the frozen RTL every decision stall of the hit run was a full micro-operation queue, because the sequencer ran one micro-operation a cycle and a hit needs two.
With the bundle sequencer no hit waits.
In the workload run's misses every new way is way 4 or 5 of its set, and after the first hundred misses every victim is too.
With the directory mapping of the first six columns, both directory updates of such a miss went to SRAM 2.
Ways w and w+4 of set S now share the word of SRAM (w + S) mod 4, so the SRAM of each update turns with its set, and the two updates of a miss share an SRAM only when their ways and sets line up.
With a read-modify-write of 3 cycles a miss waited for room in that SRAM's queue about 4 cycles after the previous one, and the misses came 3, 6 or 9 cycles apart.
The directory update now writes the word it read in the cycle after the read, so it holds the SRAM for 2 cycles, and the miss interval falls to 4.535 cycles.
The registered prefetch request, a timing measure (see Pipeline), starts the prefetch slot's read a cycle later and raises the two miss intervals to 4.555 and 4.321 cycles.
Both runs also contain the timing changes of the sequencer, which leave the hit interval at 2.000.

The rates hold only while fills come back within the pending table's reach, 8 entries at one miss every 4 cycles, which is 32 cycles.
In the workload and power-virus runs the testbench therefore times each fill so that its entry lives at most 32 cycles, from the decision that allocates it to the edge at which the fill retires it.
The testbench cannot see the decision, so it places it 3 edges before the response is taken, as the lookup latency of the interface guide gives, and one cycle earlier for each other slice that the port answered in the unbroken run just before, since each slice wins the merge once a round.
A fill retires 3 edges after it is taken.
Each fill is offered at a random cycle from 4 cycles after its victim record to 2 cycles before the end of its entry's reach, and the links take the waiting fill whose reach ends first.
A run fails when an entry lives longer than 32 cycles.
The check covers the whole power-virus run and the workload run up to its mixed traffic, because there the testbench holds a fill until every request to its segment is answered.
To see the check fail, add ``+late_fill=N`` to either run, which holds the Nth fill 8 cycles past its entry's reach (``+test=workload +late_fill=900`` fails with an entry of 41 cycles).
The other runs keep their own fill delays, counted from the victim record.

The column of the same RTL with fills within the reach comes from ``signoff run signoff/pre_top.toml --only design,bench -D slice_model=rtl/pre_slice.sv`` with this timing.
The same command with the earlier timing, fills 4 to 20 cycles after their victim records, gave 2.003, 4.589 and 4.226 cycles on the same RTL, not the 4.555 and 4.321 of the column before.
The slice's own run (``signoff run signoff/pre_slice.toml --only design,bench``) uses the same testbench and gives the same figures.
The column of the read-ahead comes from the same two commands on the RTL with the read-ahead of the tails (see Read-ahead of the tails, and the model's figures under Cycle model), which agree, and every bench run passed in both (15 items at the top and 14 in the slice).
The read-ahead takes 0.108 cycles off the power virus, whose misses waited mainly for the tails, and 0.013 off the workload run's misses, whose directory queues bind first (see the stall table below, which was traced before the read-ahead).
The power virus stayed 0.122 cycles over the goal there. The stall census of that run led to the corrections of the cycle model and to the prefetch slot's read ahead of the bank queue's head (see Cycle model).

The last two columns come from a quick Verilator build of the testbench with seed 1, not from the sign-off command, whose figures are to follow.
The first of them is the RTL with the turned directory mapping and the read-ahead of the tails, and the second the same RTL with the prefetch slot's read ahead of the bank queue's head.
In the second, slices 0 to 3 take 4.000 cycles a ghost hit in the power virus and the worst slice 4.002, which is the figure, while the testbench's pattern offers each slice a request every 4.001 cycles.
The virus is therefore bound by the offer, not by the slice.
Both builds give a lookup latency of 8 cycles (``bench_lookup_latency_cycles``).

In the second build every read of a read-ahead word went ahead of the bank queues' heads, and the testbench's hit loop over sixteen T2 nodes of node bank 0 (``test=bist``) ran at 2.911 cycles a hit, because each hit changed the predecessor of T2's tail and its word was read again in that bank.
A read-ahead word that follows a changed predecessor is now read only in a bank with no queued update, and one that follows a taken tail keeps its place ahead of the queue, since the next evicting decision waits for it.
With that change, in the same quick build, every bench run passes, every bank loop takes 2.000 cycles a hit, slice 0 takes 4.000 cycles a ghost hit in the power virus, and the figures stay at 2.000, 3.416 and 4.002.
The cycle model still reads every read-ahead word ahead of the queue heads.

The read-ahead was then taken out, keeping the prefetch slot's read ahead of the bank queue (commit 65b284b).
In the same quick build every bench run passes, with 2.000 cycles a hit, 3.456 a miss in the workload run and 4.001 in the power virus, where slice 0 takes exactly the pattern's interval of 4.0011 cycles.
The cycle model's rows without the read-ahead (``--no-read-ahead``) describe this RTL.

The life of an entry was measured in a trace of the slice's decision unit, pending table and sequencer, recorded by a probe bound into the RTL for this measurement only.
The testbench's own count of the life agrees with it in the workload run and is up to 4 cycles longer in the power-virus run, where it allows for the merge.

.. list-table:: Life of a pending entry in cycles (minimum, median, 90th percentile, maximum, and mean), with the earlier and the new fill timing
   :header-rows: 1
   :widths: 20 12 17 17 10 17 7

   * - Run
     - Fills
     - Decision to victim record
     - Victim record to fill taken
     - Fill to retirement
     - Decision to retirement
     - Over 32
   * - Workload, 800 misses of slice 0
     - earlier
     - 6, 10, 12, 14 (9.4)
     - 5, 13, 20, 21 (13.0)
     - 3
     - 14, 25, 33, 37 (25.4)
     - 87
   * -
     - within the reach
     - 6, 9, 12, 14 (9.5)
     - 5, 11, 17, 22 (11.6)
     - 3
     - 14, 24, 30, 31 (24.0)
     - 0
   * - Power virus, 7,200 ghost hits
     - earlier
     - 6, 7, 9, 15 (7.4)
     - 5, 14, 20, 21 (14.4)
     - 3
     - 14, 25, 30, 37 (24.7)
     - 107
   * -
     - within the reach
     - 6, 7, 9, 15 (7.4)
     - 5, 13, 17, 22 (12.9)
     - 3
     - 14, 23, 28, 32 (23.3)
     - 0

An entry lived about 25 cycles on average with the earlier timing too, so the pending table was seldom the bound, and an earlier estimate of 36.4 cycles, which took the table as the only bound, does not hold.
The earlier count of 569 full tables in the miss phase came from the testbench's model, which allocates an entry when the host port accepts the request, several cycles before the slice decides it, so the model's table is fuller than the slice's.
The table below gives, for each decision, the cycles in which a condition of the decision unit still held it, from the same trace.
A cycle can count for several conditions.
The lookup pipeline leaves its decision stage empty for about a cycle after every decision, and the wait of two cycles for the counts to settle overlaps the other conditions.

.. list-table:: Cycles a decision in which a condition held the decision, from the trace (earlier fill timing, then fills within the reach)
   :header-rows: 1
   :widths: 40 30 30

   * - Condition
     - Workload misses
     - Power virus
   * - Room for three updates in the directory queues
     - 1.91, 1.88
     - 0.02, 0.01
   * - List tails final (sequencer)
     - 1.09, 1.08
     - 2.13, 2.11
   * - Decision stage empty after a decision
     - 1.07, 1.05
     - 1.07, 1.10
   * - Ghost node word of the LRU ghost
     - 0.55, 0.60
     - 0, 0
   * - Free pending entry
     - 0.17, 0.10
     - 0.04, 0.00
   * - Room in the victim record queue
     - 0.01, 0.00
     - 0, 0

In the workload run's misses the directory queues bound, because both updates of a miss went to SRAM 2 with the directory mapping of that trace, and the directory queue was the only open condition in the cycle before 372 of the 699 measured decisions.
In the power virus the list tails bind in the cycle before 7,099 of 7,192 decisions. After each ghost hit the victim's list tail moves, and the next decision waits until no queued bundle touches that list, the tail has not moved at the last edge and its new word has been read.
The victim links took every record at once in both runs and never held a decision.
