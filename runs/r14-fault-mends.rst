r14: three RTL faults mended, and the slice's layout trial
==========================================================

Three faults of the RTL were found by running the engine at its ports against the interface guide and the requirements.
Each has a test in the bench that failed before its mend and passes after it, and the README's freeze table lists each change with its reason.
Run r14 then took the slice of commit 2e55101 from synthesis into detailed routing as a trial.
That commit has the BIST and hit-queue mends and the first commit of the spent-list mend (e859bad), but not its second (113b20d), in which a retiring fill clears a spent flag at once: the trial's netlist equals a synthesis of commit 2e55101 (66,573 cells), while commit c3a100e synthesises to 66,893 cells.
Neither level of this RTL has been signed off, and release 1.1 is not declared.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 25 25

   * - Fault
     - Test
     - Before (commit dbaaa81)
     - After (commit c3a100e)
   * - A new BIST start left the last run's ``bist_done``, ``bist_fail`` and STATUS bits visible while the top emptied its request path, which a host holding its responses delays at will.
     - ``test=bist``: a start by the pin and one by the ring, each while host 0 holds 40 requests' responses, with ``bist_done``, ``bist_fail``, the top STATUS and each slice's STATUS watched for 2,000 cycles
     - ``bist_done`` high for 2,115 cycles after the pin start and 2,067 after the ring start; top STATUS 0x0002, slice STATUS answered done with 0x0004
     - low from the start, top STATUS bit 0 set, slice accesses answered not done; both second runs pass
   * - An evicting decision whose named list was wholly pending waited for the counts to settle and walked past it.
     - ``test=directed``: T1 cut to one entry whose fill is held, then 400 ghost hits to B2's tail, every other fill back 1 to 2 cycles after its record (``FIGURE pinned_decision_interval_cycles``)
     - 6.000 cycles a decision
     - 4.0
   * - Random hits waited for room in the sequencer's bundle queue when a run of hits fell on one node bank.
     - ``test=workload``: 3,000 random hits to resident segments of slice 0 on host 0, timed from the 100th acceptance (``FIGURE random_hit_interval_cycles``)
     - 2.0028 cycles a hit
     - 2.000

The mends:

* The top's BIST control masks the slices' done and fail and sets STATUS bit 0 from the edge that takes a start until the slices report busy, and the ring core strobes no slice register in that window, so each access is answered not done, as during a slice's own test (commit 6038384).
* The pending table keeps a count of its entries in T1 and in T2, and the decision unit registers a spent flag for a list whose length equals its count, cleared at once by a fill that retires one of its entries (commits e859bad, 113b20d). A decision that names a spent list takes the other list's tail on the fast path, and a walk that is still needed starts on the other list. The victim is the one that the interface guide's rule gives, so only the timing changes.
* The sequencer keeps an 8-entry hit queue of 21 bits an entry (list, node and way location) for hits that find the bundle queue full. The oldest waiting hit takes the next free bundle entry and reads its word there, and every other decision waits until no hit waits (commit 4c0701e). In 200 random streams of 3,000 hits, at ``PENDING_FILLS`` of 8 and of 32, the largest number waiting was 7.

The sequencer's entry-count proof (``make proof``) passes with the hit queue, and its case without the room rule still fails.

Bench and CI
------------

The sign-off command's bench on commit c3a100e passed all 15 items:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 841 s
   figures: bench_hit_interval_cycles=2 bench_random_hit_interval_cycles=2 bench_miss_interval_cycles=3.456
     bench_lookup_latency_cycles=8 bench_virus_miss_interval_cycles=4.001 bench_pinned_decision_interval_cycles=4

Its 11 runs took 130 s together, against 71 s for the bench of run r12, partly from the new cases and partly from the layout runs beside it.
``.ci/run`` on a clean clone of commit c3a100e with an empty HOME passed in 64 minutes 50 seconds, beside the layout trials and bench builds of this record.
The top's mutants gave 26 of 30 and 18 of 20, at the bars.
The survivors were 1, 4 and 27 (argued equivalent in earlier records), control 90 (reasoned only), and two new ones, 19 (the victim walk's state inverted) and control 108 (``settled`` stuck at 0, so no walk starts).
With the fast path for a spent list no test reached a victim walk any more, which needs a named list whose tail is pending while another of its entries is not.
A directed case was added to ``test=directed`` (commit c1a901e): on every slice, with fills held, both lists get two pending entries at their tails, and misses must walk T2 while T1 is wholly pending, T1 past its two pending entries, and T2 past its two.
Each walk has 2,000 cycles to finish before the bench fails.
Applied by hand in a copy of the RTL, in the instance that the draw names, the case fails for mutant 108 (two requests unanswered after 2,000 cycles) and for mutant 19 (the walk stopped on the second pending entry, frame dfe where the model expects c01), and it passes on the unchanged RTL.
It adds about 6,650 core cycles (1.8 s) to the directed run, and the whole bench passed 15 of 15 items with it.
In a second CI trial, on a clean clone of commit 6f21aaa with the case, both benches, coverage, the proofs and the RTL reset check passed, and the top's mutants gave 27 of 30 and 19 of 20, with survivors 1, 4, 27 and control 90 (2,345 s). The trial's last step, the reset check's bad case, was still running when this record was written.
Its first walk on each slice is the one that both mutants break, so the T1-named and T2-named walks are checked only on correct RTL.

Slice trial
-----------

The trial ran ``make eco`` for the slice of commit 2e55101 in a build folder of its own at 12 threads, beside the bench runs, the CI trials and a second layout run of the previous RTL that was stopped in its detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r12 (previous RTL)
     - Run r14
   * - Synthesis, chip area
     - 10,182.2 um2
     - 10,354.6 um2
   * - Placement, utilisation and setup after repair
     - 55.5%
     - 55.7%, +1.03 ps
   * - Scan chains
     - 14 of 423 or 424 flops
     - 14 of 439 flops
   * - Global routing, setup before and after repair
     - -179.6 ps, -0.09 ps
     - -166.5 ps, +13.26 ps (hold +9.45 ps, utilisation 56.7%)
   * - Detailed routing
     - 0 markers
     - stopped in its third optimisation pass (22,399 violations after the first pass, 3,924 and 2,900 after the next two), so that the CI trial could finish

Clock skew of the slice
-----------------------

The slice of runs r10 and r12 had 80.8 ps of clock skew at SS against 80 ps in the project's own check, on a trial top of run r13.
Its 128 earliest sinks were the statistics counters behind the clock gate ``u_regs.u_counter_gate`` (274.4 to 277.0 ps), 15 ps ahead of the next, and the latest was a node bank's clock at 355.2 ps.
The placement estimate after the tree stage put the same slice's spread at only 44.6 ps (counters at 297.1 ps, latest 341.7 ps), read again here on a rebuild of that RTL, so the tree stage cannot see the miss.
The first ECO round, which reads the routed and extracted slice, therefore delays each clock gate's branch whose earliest sink comes more than 60 ps before the clock's latest sink, with up to three BUFx4 buffers at the gate, ahead of the timing repair, so hold is repaired with the buffers in place.
The step ran without error on run r14's globally routed slice with its placement estimate and a target of 30 ps, where it gave the pending table's frame gate one buffer and the counter gate two, and left no branch early. It has not run on a routed slice, so the skew that it leaves is not measured.

Not run or not shown
--------------------

* The pinned-decision case holds one fill back on purpose, against the rule that an entry lives at most 32 cycles, because the bench's model holds any fill that an unanswered decision has read as pending. The alternating case of evicting misses and B2 ghost hits at p = 0 with one T1 entry and every fill back within 2 cycles was not reproduced at the ports. In a harness outside the repository, with the model's fill hold in place, that mix settled at about 8 pending T1 entries and gave 4.66 cycles a decision after the mend (11.70 before), bound by the pending table, and a random mix did not reach p = 0 with one or two T1 entries, so the 4.0 goal is shown only for the pinned case.
* The random-hit figure depends on the seed: the same case before the misses gave 2.0003 on the unmended RTL.
* The slice's own mutants (its sign-off draw) were not run on this RTL.
* The slice's routing, ECO and sign-off, the top of this RTL and the project's own checks were not run, and neither level was signed off.
