Piautos-PRE interface
=====================

Piautos-PRE is the page-replacement engine of a CXL flash-backed memory expander.
The expander caches flash in 8 GB of DRAM as 2 MB segments, and the engine decides which segments are resident, which of the 4,096 DRAM frames each one uses, and which segment must leave when a new one arrives.
The top level ``pre_top`` contains eight identical hardened slices ``pre_slice``.
A fixed hash of the segment number selects the slice, and each slice owns 512 frames and keeps its own replacement state, so every segment is handled by exactly one slice.
This guide gives everything that is seen at the ports and registers of both levels.
You can verify the engine from it without reading the RTL.

In normal operation the host sends a request with a byte address and a transaction tag, and the engine answers with a frame and a hit flag.
When the segment is resident and its data is in DRAM, the answer is a hit.
Otherwise the slice gives the segment a frame, answers with hit 0 and sends a victim record to the flash scheduler, which moves the data and returns a fill for that frame when the data has arrived in DRAM.
A request to a segment whose fill is still in flight gets the same frame with hit 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 900 MHz (1.111 ns) in functional and BIST operation, 100 MHz while scan shifts.
       It is the DDR5-7200 controller clock, which runs at a quarter of the 3.6 GHz DRAM clock.
   * - ``clk_ring``
     - in
     - Register ring clock, 125 MHz (8 ns), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous at the pin and synchronised inside the engine.
   * - ``rst_ring_n``
     - in
     - Ring reset, active low, asynchronous at the pin and synchronised inside the engine.

Every link below is timed on ``clk_core`` except the ring, which is timed on ``clk_ring``.
A transfer takes place at a rising clock edge at which both valid and ready are high.
A sender must hold valid and the payload stable until the transfer.
No ready of the engine depends combinationally on an input.
Your side of a link may make its ready depend on the engine's valid.

Address mapping
---------------

The engine works on segment numbers.
The segment number ``s`` is ``addr[39:21]`` (19 bits), and ``addr[20:0]`` is ignored.
The slice, set and tag follow from ``s`` and the 10-bit mixing function ``tag_mix`` of the package ``pre_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Definition
   * - tag (9 bits)
     - ``s[18:10]``
   * - ``{set[6:0], slice[2:0]}``
     - ``s[9:0] ^ tag_mix(tag)``, so the slice is the low 3 bits and the set the high 7 bits
   * - ``tag_mix(t)``
     - ``{t[8:0], t[8]} ^ {t[3:0], t[8:3]}``
   * - inverse
     - ``s[18:10] = tag`` and ``s[9:0] = {set, slice} ^ tag_mix(tag)``
   * - global frame (12 bits)
     - ``{slice[2:0], local_frame[8:0]}``

For example, the address ``0x12_3456_7890`` is segment ``0x091a2``.
Its tag is ``0x024``, ``tag_mix`` of the tag is ``0x14c``, and the segment goes to set 29 of slice 6.
Local frame ``0x05a`` of that slice is global frame ``0xc5a``.

Host ports
----------

The engine has two identical host ports, ``host0_`` and ``host1_``, on the west edge.
In the names below P is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Direction
     - Width
     - Description
   * - ``hostP_req_valid``
     - in
     - 1
     - Request valid.
   * - ``hostP_req_ready``
     - out
     - 1
     - Low while any slice is in reset, initialisation or BIST, during the top's own reset, and when the port's path to its slices is full.
   * - ``hostP_req_addr``
     - in
     - 40
     - Byte address. Only bits 39:21 are used.
   * - ``hostP_req_tag``
     - in
     - 12
     - Host transaction tag, returned unchanged with the response.
   * - ``hostP_rsp_valid``
     - out
     - 1
     - Response valid.
   * - ``hostP_rsp_ready``
     - in
     - 1
     - Response ready.
   * - ``hostP_rsp_tag``
     - out
     - 12
     - The request's tag.
   * - ``hostP_rsp_frame``
     - out
     - 12
     - Global frame of the segment.
   * - ``hostP_rsp_hit``
     - out
     - 1
     - 1 when the segment is resident and its data is in DRAM, 0 when you must wait for its fill.

Every accepted request gets exactly one response on the port that accepted it.
Responses of one port return in request order among the requests to one slice, but may return out of order across slices, so keep tags unique among the outstanding requests of a port if you need to match them.

Without contention a response is valid 8 core cycles after its request is accepted (the specification's limit is 9).
Counting the accept edge as edge 0, the request reaches its slice's distribution register at edge 1, the slice takes it at edge 2, the slice answers at edge 6, the response buffer at the slice column holds it at edge 7 and the host output register at edge 8.
A slice sustains one hit every 2 cycles and one miss, eviction included, every 4 cycles.
These rates are goals that the testbench measures.
They hold while every pending entry lives at most 32 cycles, from the decision that allocates it (the edge at which the slice answers, edge 6 above) to the edge at which its fill retires it (edge a+3 under Fill links), because 8 pending entries at one miss every 4 cycles last 32 cycles.
In these measurements the testbench takes every victim record at once and times each fill to keep that rule.

Victim links
------------

The two victim links leave on the east edge.
Link 0 carries the records of slices 0 to 3 (the north row) and link 1 those of slices 4 to 7 (the south row).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Direction
     - Width
     - Description
   * - ``victimV_valid``
     - out
     - 1
     - Record valid (V is 0 or 1).
   * - ``victimV_ready``
     - in
     - 1
     - Record ready.
   * - ``victimV_record``
     - out
     - 48
     - Victim record.

A slice sends one record for every miss and every ghost hit, and none for a resident hit.
The records of one slice leave in decision order, and the four slices of a row are merged round-robin.

.. list-table:: Victim record
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - frame
     - Global frame given to the incoming segment.
   * - 30:12
     - segment
     - Incoming segment number (19 bits).
   * - 31
     - displaced
     - 1 when a resident segment leaves the frame.
   * - 40:32
     - old_tag
     - Directory tag of the displaced segment, 0 if none.
   * - 47:41
     - old_set
     - Set of the displaced segment, 0 if none.

The displaced segment number is ``{old_tag, {old_set, frame[11:9]} ^ tag_mix(old_tag)}``.
For example, a record ``0x22a3_891a_2c5a`` gives frame ``0xc5a`` to segment ``0x091a2`` and displaces the segment with tag ``0x0a3`` in set 17 of slice 6, which is segment ``0x28d1c``.

Fill links
----------

The two fill links enter on the east edge.
Either link may carry a fill for any frame.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Direction
     - Width
     - Description
   * - ``fillF_valid``
     - in
     - 1
     - Fill valid (F is 0 or 1).
   * - ``fillF_ready``
     - out
     - 1
     - Fill ready.
   * - ``fillF_frame``
     - in
     - 12
     - Global frame whose data has arrived in DRAM.

The top registers a fill at the east edge at edge a and carries it along the spine to a buffer at the column of the owning slice (``frame[11:9]``) at edge a+1, and the slice takes it at edge a+2 and retires its pending entry at edge a+3.
Each link accepts one fill a cycle.
Both links may carry fills for the same slice in the same cycle, and the slice takes both.
Because ready must not depend on the frame, ``fillF_ready`` is low while any slice is in reset, initialisation, or BIST after its drain, and high otherwise.

A fill retires the pending entry of its frame, and the frame is then filled.
A fill that matches no pending entry is accepted, dropped and counted as a stray fill.

Replacement policy
------------------

Each slice runs the policy below on its own state.
The reference model of the testbench follows exactly these rules, so every response, victim record and counter can be predicted from them.

State
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Definition
   * - T1, T2
     - Resident lists of nodes 0 to 511. A resident node's index is its local frame.
   * - B1, B2
     - Ghost lists of nodes 512 to 1023.
   * - p
     - Target size of T1, 0 to 512.
   * - W
     - Warm-up counter, the next never-used resident node, 0 to 512.
   * - G
     - Ghost counter, the next never-used ghost node, 512 to 1024.
   * - FREE
     - Stack of free ghost nodes. The last node freed is the first reused.
   * - pending table
     - Up to ``PENDING_FILLS`` local frames (8, set in ``pre_pkg``) whose fills are in flight. A resident entry is pending while its frame is in the table.

Every list has a head (the MRU end) and a tail (the LRU end).
``|X|`` is the length of list X, and the lengths include pending entries.
``lg(n)`` is the position of the leading one of n, with ``lg(0) = lg(1) = 0``, ``lg(2) = lg(3) = 1``.

The directory of a slice has 128 sets of 8 ways.
A way holds valid, list (T1 = 0, T2 = 1, B1 = 2, B2 = 3), tag and node.
Ways w and w+4 (w = 0 to 3) of set S share one word at address S, way w in bits 31:0 and way w+4 in bits 63:32, and that word is in directory SRAM ``(w + S) mod 4``.
A way word is ``{10'b0, valid, list[1:0], tag[8:0], node[9:0]}``.
Because the SRAM turns with the set, a miss whose new way and victim have the same way number in two sets usually writes two SRAMs, and ways 4 and 5 of one set are always in two SRAMs.
Way numbers matter to the policy, because several rules take the lowest-numbered way.

A request for set S and tag X matches the way of set S with valid 1 and tag X.
At most one such way exists.

Resident hit
~~~~~~~~~~~~

When the matching way is in T1 or T2 with node f, the response is frame f with hit 1, or hit 0 if f is pending.
Node f moves to the head of T2, and the way's list field becomes T2.
No victim record is sent.

Ghost hit
~~~~~~~~~

When the matching way is in B1 with node g, p becomes ``min(512, p + 2^max(0, lg|B2| - lg|B1|))`` and a victim is chosen by REPLACE with rule B1.
When the matching way is in B2 with node g, p becomes ``max(0, p - 2^max(0, lg|B1| - lg|B2|))`` and a victim is chosen by REPLACE with rule B2.
In both cases p changes before REPLACE reads it.

Ghost g leaves its list.
The victim v goes to a ghost list using node g, so that v's way becomes a ghost way with list B1 if v came from T1 or B2 if v came from T2, and node g goes to the head of that ghost list.
The requested way becomes ``{valid, T2, X, v}``, node v goes to the head of T2, and a pending entry is made for v.
The response is frame v with hit 0.
The victim record has frame v, incoming segment (S, X), displaced 1, and the old set and tag of v.
A ghost hit cannot occur while W is below 512, because no ghost exists before the first eviction.

Miss
~~~~

When no way matches, the slice applies these steps in order.

1. Way for the new entry (4a).
   The new entry takes the lowest-numbered invalid way of set S.
   If the set has no invalid way but has a ghost way, it takes the lowest-numbered ghost way, whose node leaves its ghost list and is pushed on FREE.
   If the set holds 8 resident ways, the request is a set eviction (step 4 below).
2. Warm-up (4b).
   If W is below 512, the new node is n = W, and W increments.
   The way becomes ``{valid, T1, X, n}``, node n goes to the head of T1, and a pending entry is made for n.
   The response is frame n with hit 0, and the victim record has frame n, incoming segment (S, X), displaced 0, and old set and tag 0.
3. Eviction when full (4c).
   When W is 512, the slice first finds a ghost node g for the victim, using the list lengths left after step 1.

   * If ``|T1| + |B1| >= 512`` and B1 is not empty, the tail of B1 is dropped. Its way is invalidated and its node becomes g.
   * If ``|T1| + |B1| >= 512`` and B1 is empty (``|T1|`` is then 512), the victim is the first non-pending entry of T1 walking from its tail. It keeps no ghost, its way is invalidated, and the ghost steps below are skipped.
   * Otherwise, if ``|T1| + |T2| + |B1| + |B2| >= 1024``, the tail of B2 is dropped in the same way and its node becomes g.
   * Otherwise g is popped from FREE, or if FREE is empty, g = G and G increments.

   The victim v is chosen by REPLACE with rule MISS.
   The way of v becomes ``{valid, B1 or B2, v's tag, g}`` (B1 if v was in T1), and g goes to the head of that ghost list.
   The new way becomes ``{valid, T1, X, v}``, node v goes to the head of T1, and a pending entry is made for v.
   The response is frame v with hit 0, and the victim record has frame v, incoming segment (S, X), displaced 1, and the old set and tag of v.
4. Set eviction (4d).
   When set S holds 8 resident ways, the slice takes, among the set's ways that are not pending, the lowest-numbered way in the list that REPLACE with rule MISS names, or else the lowest-numbered non-pending way of the other list.
   If all 8 ways are pending, the request waits until a fill retires one of them.
   The chosen way's node v leaves its list and keeps no ghost.
   The way becomes ``{valid, T1, X, v}``, node v goes to the head of T1, and a pending entry is made for v.
   The response is frame v with hit 0, and the victim record has frame v, incoming segment (S, X), displaced 1, set S and the old tag.
   A full set takes a set eviction during warm-up too, and no warm-up node is used then.

Note that every valid way holds exactly one list entry, so ``|T1| + |T2| + |B1| + |B2| = 1024`` means that every way of the directory is valid.
A miss in that state always finds a full set, and step 1 either frees a ghost way or turns the miss into a set eviction.
The B2 drop of step 3 can therefore not be reached, and coverage of it is not expected.

REPLACE
~~~~~~~

REPLACE names T1 if ``|T1| >= 1`` and either ``|T1| > p``, or ``|T1| = p`` with rule B2.
Otherwise it names T2.
The victim is the first non-pending entry of the named list, walking from its tail towards its head.
If the named list is empty or all its entries are pending, the victim is the first non-pending entry of the other list, walking from its tail.
When W is 512 both lists cannot be all pending, because at most ``PENDING_FILLS`` entries are pending.

Pending table
~~~~~~~~~~~~~

A miss or ghost hit needs a pending entry.
When ``PENDING_FILLS`` entries, or the limit set in the CONFIG register, are in use, the request waits until a fill retires one, and every later request of the slice waits behind it.
Fills are still accepted while a request waits.
A resident hit to a pending frame needs no entry, but it still waits behind an earlier waiting request.

Register ring
-------------

Configuration and counters are reached over a 16-bit daisy-chained register ring on ``clk_ring``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - Flit valid.
   * - ``ring_in_data``
     - in
     - 16
     - Flit.
   * - ``ring_out_valid``
     - out
     - 1
     - Flit valid, from a register.
   * - ``ring_out_data``
     - out
     - 16
     - Flit, from a register.

A packet is two flits on consecutive cycles with valid high, a header followed by a data flit.
The data flit carries the write data of a write, or the read data when a read returns.

.. list-table:: Header flit
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 15:12
     - node id
     - This engine is node 1 (``RING_NODE_ID``).
   * - 11
     - write
     - 1 for a write, 0 for a read.
   * - 10:9
     - status
     - 0 new, 1 done, 2 not done, 3 reserved.
   * - 8
     - 0
     - Always 0.
   * - 7:0
     - address
     - Register address (see the register map).

For example, a new read of the top register ID has header ``0x1000`` and comes back with header ``0x1200``.
A new write of slice 3's CONFIG register has header ``0x18b0``, which comes back as ``0x1ab0`` when done and ``0x1cb0`` when not done.

The ring node registers ``ring_in`` and drives ``ring_out`` from a register.
A flit that the engine does not take leaves ``ring_out`` unchanged 2 ring cycles after it entered, and flits leave in the order they arrived.
While the engine sends a packet of its own, a passing flit can be delayed by up to 2 more cycles, but outside a ring reset flits are never dropped or reordered.

The engine takes off the ring every packet with node id 1 and status new.
Packets with another node id or another status pass through unchanged.
The engine then answers as follows.

* If the core side is in reset, or the node already holds a packet, the packet is sent on with status not done and its data unchanged.
* If the packet addresses a slice register and that slice is initialising or in BIST, the packet is sent on with status not done and its data unchanged, and a write has no effect.
* Otherwise the engine performs the access and sends the packet on with status done. A read returns the register's value in the data flit, and a write returns its data unchanged.
* A write to a read-only register is answered done and has no effect.

The ring master outside the engine keeps at most one packet for the engine outstanding and retries a packet that comes back not done.
No time limit applies to the answer, since it waits for the crossing into the core clock.

The access crosses into the core clock through a toggle handshake.
The ring side flips a request toggle and holds the address and data stable while the request is open.
The core side performs the access on the core register bus and flips an acknowledge toggle, returning the read data and an ok flag.
Both toggles pass through two-stage synchronisers.
An open request whose acknowledge comes back with ok 0 is sent on not done.

Register map
------------

Bit 7 of the register address selects the level.
Addresses ``0x00`` to ``0x7f`` are top registers, and ``0x80 | slice << 4 | register`` addresses register 0 to 15 of slice 0 to 7.
Top addresses ``0x04`` to ``0x7f`` are reserved, and software must not access them.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 14 10 66

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - ro
     - Reads ``0x5052``.
   * - 0x01
     - STATUS
     - ro
     - Bit 0 any slice busy or a BIST start waiting for the slices, bit 1 all slices' BIST done, bit 2 any slice's BIST failed, bit 3 any slice initialising.
   * - 0x02
     - BIST
     - wo
     - Writing 1 to bit 0 starts BIST of all slices. Reads 0.
   * - 0x03
     - SCRATCH
     - rw
     - 16 bits that you can write and read back, with no other effect.

In the tables ro means read-only, rw read and write, and wo write-only with reads returning 0.
Top registers are answered while slices initialise or run BIST, so you can poll STATUS.

.. list-table:: Slice registers
   :header-rows: 1
   :widths: 8 16 8 68

   * - Reg
     - Name
     - Access
     - Content
   * - 0x0
     - CONFIG
     - rw
     - Bits 5:0 PEND_LIMIT, reset to ``PENDING_FILLS``. A value of 0 reads and acts as 1, and a value above ``PENDING_FILLS`` reads as written and acts as ``PENDING_FILLS``. Bits 14:6 read 0. Writing 1 to bit 15 (CLEAR) clears the counters 0x8 to 0xF, and bit 15 reads 0. Every write sets PEND_LIMIT from its bits 5:0, a write with CLEAR too, so a write that clears the counters carries the limit that should stay (a 0 there sets the limit to 1).
   * - 0x1
     - STATUS
     - ro
     - Bit 0 initialising, bit 1 BIST running (drain included), bit 2 BIST done, bit 3 BIST failed.
   * - 0x2
     - TARGET
     - ro
     - p.
   * - 0x3
     - T1_COUNT
     - ro
     - ``|T1|``.
   * - 0x4
     - T2_COUNT
     - ro
     - ``|T2|``.
   * - 0x5
     - B1_COUNT
     - ro
     - ``|B1|``.
   * - 0x6
     - B2_COUNT
     - ro
     - ``|B2|``.
   * - 0x7
     - PENDING
     - ro
     - Pending entries in use.
   * - 0x8
     - HITS
     - ro
     - Resident hits answered with hit 1.
   * - 0x9
     - PENDING_HITS
     - ro
     - Resident hits answered with hit 0 because the fill is in flight.
   * - 0xA
     - MISSES
     - ro
     - Misses, counting warm-up misses, evicting misses and set evictions.
   * - 0xB
     - GHOST_HITS
     - ro
     - B1 and B2 hits.
   * - 0xC
     - EVICTIONS
     - ro
     - Victim records with displaced 1.
   * - 0xD
     - FILLS
     - ro
     - Fills that retired a pending entry.
   * - 0xE
     - STRAY_FILLS
     - ro
     - Fills that matched no pending entry.
   * - 0xF
     - WAITS
     - ro
     - Cycles in which a miss or ghost hit at the decision found the pending table full or at PEND_LIMIT, whatever else it waited for.

The counters are 16 bits wide, wrap, and are cleared by reset and by CLEAR.
Both fill links can count in the same cycle, so FILLS and STRAY_FILLS can step by 2.
WAITS depends on cycle timing, so a testbench can predict it exactly only where it controls the fill timing.

Slice level
-----------

The slice ``pre_slice`` is hardened once and placed eight times.
All its ports are on ``clk_core`` and on its spine edge.
Its ``rst_core_n`` is the top's synchronised core reset, active low.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock.
   * - ``rst_core_n``
     - in
     - 1
     - Synchronous reset, active low. The slice registers it once at the pin, so it enters and leaves reset one cycle after the pin changes.
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - Request from the top's distribution stage.
   * - ``req_set``
     - in
     - 7
     - Set.
   * - ``req_tag``
     - in
     - 9
     - Tag.
   * - ``req_port``
     - in
     - 1
     - Host port, returned in the response.
   * - ``req_host_tag``
     - in
     - 12
     - Host tag, returned in the response.
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - Response.
   * - ``rsp_port``
     - out
     - 1
     - Host port of the request.
   * - ``rsp_host_tag``
     - out
     - 12
     - Host tag of the request.
   * - ``rsp_frame``
     - out
     - 9
     - Local frame.
   * - ``rsp_hit``
     - out
     - 1
     - Hit flag.
   * - ``vic_valid``, ``vic_ready``
     - out, in
     - 1
     - Victim record.
   * - ``vic_frame``
     - out
     - 9
     - Local frame given to the incoming segment.
   * - ``vic_set``, ``vic_tag``
     - out
     - 7, 9
     - Incoming segment.
   * - ``vic_displaced``
     - out
     - 1
     - 1 when a resident segment leaves the frame.
   * - ``vic_old_set``, ``vic_old_tag``
     - out
     - 7, 9
     - Displaced segment, 0 when ``vic_displaced`` is 0.
   * - ``fill0_valid``, ``fill0_ready``, ``fill0_frame``
     - in, out, in
     - 1, 1, 9
     - Fill from link 0's buffer at the slice column.
   * - ``fill1_valid``, ``fill1_ready``, ``fill1_frame``
     - in, out, in
     - 1, 1, 9
     - Fill from link 1's buffer at the slice column.
   * - ``reg_valid``
     - in
     - 1
     - One-cycle access strobe for this slice.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write.
   * - ``reg_addr``
     - in
     - 4
     - Slice register.
   * - ``reg_wdata``
     - in
     - 16
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - High for one cycle, exactly 2 cycles after ``reg_valid``.
   * - ``reg_ok``
     - out
     - 1
     - Valid with ``reg_ack``. 0 means not done because the slice is initialising or in BIST, and a write then has no effect.
   * - ``reg_rdata``
     - out
     - 16
     - Read data, valid with ``reg_ack``.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts BIST.
   * - ``busy``
     - out
     - 1
     - High in reset, initialisation, BIST drain and BIST.
   * - ``bist_done``
     - out
     - 1
     - Set when the memory test ends, 129 cycles before ``busy`` falls after the closing initialisation, and cleared by ``bist_start`` and by reset.
   * - ``bist_fail``
     - out
     - 1
     - BIST result, valid with ``bist_done``.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14
     - Scan chains (``SLICE_CHAINS``). ``scan_out`` is tied low in the RTL and stitched in the flow.

The slice raises ``rsp_valid`` 4 edges after the edge that takes a request (``req_valid`` and ``req_ready`` both high), without contention.
The top converts the slice's fields at its edge.
A response's local frame becomes the global frame ``{slice, frame}``, the victim fields become the 48-bit record, and a fill's global frame goes to slice ``frame[11:9]`` as local frame ``frame[8:0]``.

The core register bus connects the top's register logic to the slices.
It is internal to ``pre_top``, but you need it to use the slice on its own.
Each slice has its own ``reg_valid``, and ``reg_write``, ``reg_addr`` and ``reg_wdata`` are shared.
If ``reg_valid`` is sampled high at edge t, ``reg_ack``, ``reg_ok`` and ``reg_rdata`` are valid in the cycle after edge t+2 and only then.
The top registers answer with the same timing.

Order and collisions
--------------------

Each slice decides its requests one at a time, in the order they reach it.
Requests from one host port reach each slice in the order the port accepted them.
A slice forwards or waits as needed, so a request always sees every change made by the requests decided before it.
The table gives the outcome wherever requests, fills, tests and resets can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both host ports send a request to one slice in the same cycle
     - A round-robin arbiter per slice takes them, and the order between them is free. While both ports wait, neither is taken more than twice in a row. For an exact prediction, a test keeps at most one host port with unanswered requests per slice at a time.
   * - Both host ports send a request for one segment in the same cycle
     - The segment belongs to one slice, so the previous case applies. The second request decided sees the first's result, for example the same frame with hit 0 after the first one's miss.
   * - Two requests for one segment follow each other
     - The second sees every change of the first, including a change that is decided but not yet written.
   * - A request for a segment whose fill is in flight
     - The answer is the same frame with hit 0 or 1, and the list update is the same either way.
   * - A fill accepted while its slice has no unanswered request
     - It takes effect before every request accepted at the same edge or later.
   * - A fill accepted while its slice has unanswered requests
     - Its order against those requests is free. It takes effect before every request accepted at the same edge or later. A request to that segment answers hit 0 or 1, and a victim choice that reaches that pending entry may take either outcome. Exact tests return fills only while the slice has no unanswered request, or keep every outcome independent of them (no requests to pending segments, no pending list tails).
   * - A ghost hit against the eviction of the same entry
     - Both are decided in order, and the later request sees the earlier one's result. A ghost dropped by an earlier miss makes the later request a miss, and a ghost hit decided first keeps the segment from being dropped.
   * - A set whose 8 ways are all pending meets a miss
     - The request waits until a fill retires one of the set's entries, and later requests of the slice wait behind it. WAITS counts these cycles only while the pending table is also full or at PEND_LIMIT.
   * - The pending table is full, or at PEND_LIMIT
     - A miss or ghost hit waits until a fill retires an entry, and every later request of the slice waits behind it. Fills are still accepted, and WAITS counts the waiting cycles.
   * - A fill for a frame that is not pending
     - It is accepted, dropped and counted in STRAY_FILLS. A fill for a frame that was given out again after a core reset would retire the wrong entry, so the flash scheduler must never return a fill issued before a core reset.
   * - A ring packet arrives while the node holds one
     - It is sent on not done.
   * - BIST starts while requests and fills are in flight
     - See Memory BIST below. No request is lost, and every accepted request is answered before the test.
   * - A reset of one domain or of both
     - See Resets below.

Two fills for the same frame in one cycle break the rule that the scheduler returns exactly one fill per victim record, and their outcome is not specified.

Resets
------

Both reset pins are asynchronous and active low.
Each is synchronised into its own clock domain by two stages, and each domain's synchronised reset is also synchronised into the other domain.
Each reset must stay low for at least 8 ring cycles (64 ns), with both clocks running.
This length covers the synchronisers of both domains and the clearing of the ring handshake.
Flits that enter before the fourth rising edge of ``clk_ring`` after ``rst_ring_n`` rises can be lost, foreign ones too, and a data flit whose header was lost then passes as a header.
Send the first flit no earlier.

While the core side is in reset or initialisation, ``hostP_req_ready`` and ``fillF_ready`` are low.
The response and victim links drain normally outside reset, and a core reset empties them.
An access in the first cycle after initialisation ends is served.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Every core register is cleared, and every request, response, victim record and pending fill in the engine is lost. Each slice then initialises. The ring keeps forwarding foreign flits, and packets for the engine are answered not done while the ring side sees the core reset. Top registers are served again after the reset, and slice registers after initialisation.
   * - ``rst_ring_n`` alone
     - The ring node and the ring side of the crossing are cleared, and the packet in flight is lost, so the master retries it. The core keeps working, traffic is not disturbed, and the crossing starts no access of its own, so no register access is lost or repeated by the engine. A lost write that the core had already performed is performed again when the master retries it.
   * - Both
     - The effects of both, and the engine takes no transfer until both resets have ended and the slices have initialised.

After a core reset each slice writes every directory word to zero (128 cycles, all four directory SRAMs at once) and clears its lists, with p = 0, W = 0, G = 512, FREE and the pending table empty and the counters at 0.
The node banks need no initialisation, because every node is written before it is read.
STATUS bit 3 of the top shows that a slice is still initialising.

Inside the crossing, the core's acknowledge toggle follows the synchronised request toggle while either reset is seen in the core domain, and no access starts then.
The ring's request toggle is reset only by the ring reset.
While the ring side sees the core reset, it starts no request.

Memory BIST
-----------

A rising edge of ``bist_en`` (after synchronisation) or a write of 1 to bit 0 of the top register BIST starts memory BIST in every slice.
Start BIST only while STATUS bit 0 is clear.

Each slice first stops taking requests, so ``hostP_req_ready`` goes low.
It finishes every request in its pipeline, so their responses and victim records leave.
It keeps taking fills until its pending table is empty, and then drops fill ready.
It then runs March C- at core speed over its eight SRAMs through the wrappers' test ports and compares every read.
The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and down(r0), with all-zeros and all-ones words.
Finally the slice reruns the initialisation that follows a reset.

``bist_done`` rises when every slice has finished its memory test, about 130 cycles before the closing initialisation ends (STATUS bit 3), and ``bist_fail`` is the OR of the slices' results.
Both are core-domain levels and stay until the next start or reset.
A start clears both in the core cycle after it is taken, and from then on STATUS bit 0 reads 1, also while the top waits for its own request path to empty before the slices begin.
In that wait every access to a slice register is answered not done, as during the slice's own test.
After BIST the lists, directory, pending tables and p are as after a reset, with empty lists.
The counters, CONFIG and the other configuration registers keep their values through BIST, so clear the counters with CLEAR if a test needs them from zero.
Because ``fillF_ready`` is low while any slice is in BIST after its drain, a slice that still has fills in flight finishes its drain only after the slices that drained first have finished their test and initialisation.
With fills in flight at the start, the slices therefore test one after another, and BIST can take several times its idle length (10,747 cycles against 2,573 in the testbench's ``test=bist`` run with 8 pending entries).
The integration rule for fills still holds, because every pending fill was returned before the test.

.. list-table:: Test pins
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Direction
     - Width
     - Description
   * - ``bist_en``
     - in
     - 1
     - Asynchronous. A rising edge starts BIST.
   * - ``bist_done``
     - out
     - 1
     - All slices have finished their memory test.
   * - ``bist_fail``
     - out
     - 1
     - Some slice found a fault, valid with ``bist_done``.
   * - ``test_mode``
     - in
     - 1
     - Static 1 during scan test, 0 otherwise.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 120
     - Scan chain inputs (``SCAN_CHAINS``).
   * - ``scan_out``
     - out
     - 120
     - Scan chain outputs, tied low in the RTL and stitched in the flow.

Scan test
---------

When ``test_mode`` is 1, the outputs of the reset synchronisers are forced inactive and ``scan_en`` drives the test enable of every clock gate.
Every chain holds at most 500 flops, all in one clock domain.
Chain k of slice n is bit ``n*14 + k`` of ``scan_in`` and ``scan_out``, and the top's own chains are bits 112 to 119.
In functional operation hold ``test_mode`` and ``scan_en`` at 0.

Pin edges
---------

Host ports are on the west edge, fill and victim links on the east edge, and the ring, test pins, clocks and resets on the south edge.
