Piautos-PRE design review
=========================

The plan was checked against its requirements by working concrete cases through it, and each fault below was shown with the case that fails.
Rows R1 to R12 come from the check of the plan before any design work.
Rows C1 to C6 come from a second check, made once the policy, ordering and reset rules of the interface guide were written.
Rows S1 to S6 come from a check of the bundle sequencer (plan, List-update sequencer), made against the interface guide's policy before its RTL was written.
Rows V1 to V5 come from a check of three later changes before their RTL was merged: the directory mapping that turns each word's SRAM with the set (interface guide, Directory), the read-ahead of the list tails (plan, Read-ahead of the tails) and the credited request distribution at the top (plan, Request distribution).
A later change of the architecture is checked the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The lookup took 10 cycles, not 8, because it had two distribution stages and two merge stages, and the SRAM samples its address one edge after L1.
     - serious
     - One distribution stage and one merge stage, with the latency counted edge by edge to 8 (plan, Lookup pipeline).
     - ``test=workload`` (``FIGURE lookup_latency_cycles``, limit 9)
   * - R2
     - Node words have no write mask, so changing one pointer of a neighbour needs its word first. A move to an MRU head costs 7 accesses, and a loop over T2 in which each hit is the neighbour of the last serialises to about 5 cycles a hit if hazards stall.
     - serious
     - Head and tail words in registers, per-bank queues, forwarding of in-flight node words in place of stalls, and a cycle model of the traffic. The model meets 2 cycles a hit with random banks and in the T2 loop, but not when every node is in one bank (plan, Cycle model).
     - ``model/cycle_model.py``, ``test=workload`` (``FIGURE hit_interval_cycles``), ``test=directed`` (T2 loop)
   * - R3
     - No frame source after reset. With T1 and T2 empty, the first miss names an empty T2 and stalls, and the same happens at p = 512. Reading the frame from the victim's directory word also cost three cycles.
     - serious
     - A resident node's index is its frame, ghost nodes are 512 to 1023, a warm-up counter hands out unused frames, REPLACE falls back to the other list, and a miss waits only when both lists' candidates are pending.
     - ``test=directed`` (first miss after reset, p at 0 and at 512), ``test=random``
   * - R4
     - Directory read-modify-writes overwrite each other. A victim's read of a word that a hit in the partner way is about to rewrite puts the old list field back, and the list counts drift, about once in 250 misses.
     - serious
     - One update path for every directory write, a queue per SRAM, and forwarding of every in-flight word to every directory read.
     - ``test=directed`` (victim in the partner way of a recent hit), ``test=random`` with seeds 1 and 2
   * - R5
     - An evicting ghost hit needed 6 directory cycles of its 4 when a completing fill cleared a pending bit in the directory.
     - serious
     - Pending state lives in the pending-fill table, matched at L3, so a fill writes no directory word.
     - ``model/cycle_model.py`` (ghost hit), ``test=workload`` (``FIGURE miss_interval_cycles``), ``test=virus``
   * - R6
     - One victim link and one fill link carry one transfer a cycle, but eight slices at one miss every 4 cycles need two, so the power virus could not be produced.
     - serious
     - Two victim links and two fill links, one pair per slice row, each with its own arbiter at the east edge.
     - ``test=virus`` (``FIGURE virus_miss_interval_cycles``)
   * - R7
     - After a core reset, a fill issued before it could return for a frame given out again and retire the wrong segment. A fill that matched nothing blocked the shared fill register.
     - serious
     - The flash scheduler returns no fill issued before a core reset. A fill that matches no pending entry is accepted, dropped and counted.
     - ``test=directed`` (stray fill), ``test=reset_core``
   * - R8
     - A reset of one clock domain alone broke the ring handshake. A ring reset made the core see a new request (a spurious write), a core reset repeated the last access, and a packet that arrived during core initialisation was lost.
     - serious
     - Each reset is synchronised into the other domain and returns both halves of the handshake to idle. A packet that finds the core in reset, initialising or busy is sent on not done, and each reset has a minimum length.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both`` (each reset during a ring access and in each cycle of the handshake)
   * - R9
     - BIST started from the ring during traffic overwrote the directory and node words under live lists and pending fills.
     - serious
     - A BIST start drops ready on every port and drains the slice, and the end of the test reruns the initialisation.
     - ``test=bist`` (started in mid-traffic, then traffic checked against a model reset to the initial state)
   * - R10
     - A clock-gated pending-fill table with a synchronous reset keeps its valid bits through a reset when the gate enable leaves the reset out.
     - minor
     - Every clock gate enable includes the synchronous reset.
     - ``test=reset_core`` (core reset with the table full), ``test=table_full``
   * - R11
     - Neither IR check counted the drop along the slice's M6 between the top's M7 straps, about 0.4% of 0.63 V over an SRAM at a 20 um strap pitch, so both levels could pass while their sum failed.
     - serious
     - M7 straps at about 10 um a rail, and the slice's check fed only where those straps land.
     - slice IR run with sources at the M7 landings and the combined drop script (flow and IR scripts to come)
   * - R12
     - A skew split of 80 ps within a slice and 20 ps between slice pins met the hierarchy limit of 100 ps with no margin.
     - minor
     - Aims of 50 ps within a slice and 25 ps between slice pins, 75 ps in all.
     - skew script at both levels and through the hierarchy (to come)
   * - C1
     - A lookup close behind a miss used directory state that the miss had already changed.
     - serious
     - Decisions are taken in order, with forwarding of every decided but unwritten change, queued ones included (interface guide, Order and collisions).
     - ``test=directed`` (request right behind a miss for the victim's segment, two adjacent requests for one absent segment), ``test=random``
   * - C2
     - A set eviction could reuse a frame whose fill was still in flight.
     - serious
     - Set eviction skips pending ways, and a miss into a set whose ways are all pending waits for a fill (interface guide, Miss, step 4).
     - ``test=directed`` (set eviction with a pending way)
   * - C3
     - BIST started with fills outstanding hung, or let a fill from before the test complete a new miss.
     - serious
     - BIST drains the requests and keeps taking fills until the pending table is empty before it starts (interface guide, Memory BIST).
     - ``test=bist`` (started with fills outstanding)
   * - C4
     - A slow fill at the LRU end made victims come from the wrong list.
     - serious
     - REPLACE walks from the LRU end to the first filled entry of the named list before it falls back to the other list (interface guide, REPLACE).
     - ``test=directed`` (slow fill at T1's LRU end), ``model/cycle_model.py`` (walk)
   * - C5
     - The M7 straps of the top landed at different places on the slices of different columns, so one slice's IR check did not hold for the others.
     - serious
     - The slice pitch is a whole multiple of the M7 strap pitch (plan, Top floorplan).
     - floorplan check in CI, IR runs at both levels (to come)
   * - C6
     - A short core reset could end before the ring handshake had cleared, leaving a request that the core then served.
     - serious
     - The acknowledge toggle follows the synchronised request toggle while either reset is seen, the request toggle is reset only by the ring reset, and each reset lasts at least 8 ring cycles (interface guide, Resets).
     - ``test=reset_core``, ``test=reset_both`` (minimum-length resets in each cycle of the handshake)
   * - S1
     - A miss into a full set whose lowest ghost way is B1's tail, while ``|T1| + |B1|`` is 513 after a set eviction of a T2 way. The interface guide frees the set ghost first and then drops B1's new tail, the set ghost's predecessor. The scheme took the old tail for both, so the set ghost was unlinked twice and its predecessor stayed in B1 with a valid way. The decision unit of the frozen RTL has the same fault.
     - serious
     - The decision unit recognises the case and points the prefetch slot at the tail's predecessor, and it decides once that word is held. The bundle drops B1's tail (the set ghost, which goes to FREE) and unlinks the predecessor as the LRU ghost, whose set and way come from the prefetched word.
     - ``test=directed`` (two such misses on slice 0, each after a set eviction of a T2 way, the second right behind it; the run fails unless both are reached)
   * - S2
     - A tail unlink that empties a one-node list, followed by a push onto that list, as in an evicting miss whose victim is the only T1 node or whose LRU drop empties B1. The scheme's rule kept the head, so the push linked the node to itself.
     - serious
     - Unlinking a node that is both head and tail empties the list, and the push then takes the empty-list path.
     - ``test=random`` with seeds 1 and 2, ``test=directed``, ``test=reset_core`` (11 to 179 such bundles a run)
   * - S3
     - A push of the node just unlinked from the head of the same list, with a new location, as in a ghost hit on B1's head whose victim comes from T1. The scheme's "changes nothing" kept the old set and way, so a later drop of that ghost would invalidate a live way.
     - serious
     - Such a push rewrites the held head word with the new location and sets its known flag, with no bank write.
     - ``test=virus`` (23 such bundles), ``test=random``
   * - S4
     - A REPLACE walk that stops off the tail. The bundle named only the victim's list, so the sequencer removed the pending tail, and a walk that stops in the middle needs a word of its own beside the ghost side's fetched word.
     - serious
     - The resident side carries the victim's node and word (the tail word, or the walk's last word, since a walk runs only with an empty sequencer). The ghost side keeps the fetched word, and each side has its own two neighbour slots, seven staging slots in all.
     - ``test=directed`` (walk cases, 8 such bundles)
   * - S5
     - A set-ghost miss with ``|T1| + |B1|`` below 512 pushes the set ghost on FREE and pops it straight back, and the scheme did not say which FREE change the bundle carries.
     - minor
     - The bundle carries neither. The ghost goes from its list straight to the ghost push and FREE is untouched, as the decision unit already did. The cycle model now does the same.
     - ``test=workload`` (102 such decisions), ``test=random``
   * - S6
     - The drain before BIST did not name the sequencer's new state, so a test could start with a bundle, a staged update or a read in flight.
     - minor
     - The sequencer is drained only with an empty bundle queue, empty staging slots and bank queues, no read in flight and valid tail and free copies. Held head words need no write-back, because BIST reruns the initialisation.
     - ``test=bist`` (started in mid-traffic)
   * - V1
     - The read-ahead adds 162 flops, so a slice holds 6,144. Twelve chains would then hold 512 flops each, over the limit of 500, and the stitch of the flow stops. Without the read-ahead a slice still holds 5,982 flops in 12 chains of 498 or 499.
     - serious
     - The slice has 14 chains, which the flow stitches to at most 475 flops each (plan, Test).
     - ``flow/scan_stitch.tcl``, which stops on a chain over 475 flops (run r9's slice of commit 799f371: 14 chains of 423 or 424 flops). ``scripts/check_chains.tcl`` on the final netlists, not yet run on this RTL
   * - V2
     - The interface guide's port tables still gave 12 slice chains and 104 top chains after the change to 14 and 120, so an integrator who wired ``scan_in[103:0]`` would leave 16 chains unconnected.
     - minor
     - Both tables, the chain rule and the integration notes give 14 and 120 chains.
     - ``scripts/check_chains.tcl``, which expects those widths, not yet run on this RTL. The top's early constraint check in ``.ci/run`` found the ring chain's constraint still on chain 103, now 119.
   * - V3
     - The plan still said that both directory updates of a workload miss go to SRAM 2, which the new mapping no longer does, and gave no measured rate for the change.
     - minor
     - The plan's measured rates give the figures of the changed RTL.
     - ``test=workload`` (``FIGURE miss_interval_cycles``)
   * - V4
     - A set eviction whose chosen way is T1's tail carries the tail's prefetched word, so the bundle exposes nothing, and the new tail's word is read after the bundle instead of being taken from the read-ahead. The next evicting decision then comes a cycle later than the plan's pipeline table shows. No outcome changes.
     - minor
     - None. The case is listed among the fall-backs (plan, Read-ahead of the tails), because it costs one cycle only after a set eviction. The read-ahead was later taken out of the RTL.
     - No test forces the case or measures the cycle.
   * - V5
     - A BIST request in the cycle in which a host port accepts a request. The drain trusted the request path's empty flag registered in the cycle before, started the test, and answered the request only after the test.
     - minor
     - The BIST control blocks requests for one cycle before the drain reads the empty flag. The fault was in the top's BIST control before these changes.
     - ``test=bist`` accepts a hit from each host port to slice 1 at the edge at which BIST leaves idle, and checks that both are answered before the test. With the BIST control going straight to the drain, the run fails with a request unanswered at BIST.
