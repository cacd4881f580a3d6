r7: release 1.0, one make signoff from a clean checkout
========================================================

Run r7 is one ``make signoff`` on a fresh clone of commit a726056, with ``build/`` linked to an empty folder and 6 flow threads.
It rebuilt both levels from synthesis to GDS, signed off the slice beside the top's flow, signed off the top, ran the project's own checks, drew the IR maps and built the hand-off set.
It started at 08:02 UTC, the top's sign-off ended at 12:10 UTC, and the target ended at 12:51 UTC without an error, 4 hours 49 minutes in all.
The design changes nothing from run r6. The commit only adds the IR maps to ``make signoff`` and removes the pending row of the levels check, since the slice's sign-off runs again on the current RTL.

Reproduction
------------

Every stage of the slice gave the same database as run r5, byte for byte (``6_1_groute.odb``, ``6_2_route.odb`` and ``6_3_eco.odb``), and so did its four views.
The top, built on those views, gave the same databases as build r6b up to and including the ECO.
The r5 and r6b figures therefore hold for a rebuild from the committed files at this commit.

.. list-table:: Setup at SS and hold at FF, functional mode
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - after global-route repair (flow constraints)
     - +0.63 ps, +10.0 ps
     - +19.2 ps, +7.9 ps
   * - routed and extracted, before the ECO
     - -12.0 ps (16 endpoints), +5.7 ps
     - -13.9 ps (40 endpoints), -3.5 ps
   * - after the ECO
     - +3.0 ps, +8.0 ps, no slew misses
     - +12.5 ps, +4.7 ps, no slew misses
   * - sign-off
     - +3.0 ps, +8.0 ps
     - +12.5 ps, +7.3 ps

The slice's ECO met one pin without an access point (``l3_word[69]_reg/SE``), dropped the wires of its scan-enable leaf net and routed clean on its second attempt.
The top's ECO routed clean on its first.

.. image:: ../doc/images/pre_top_route_r7.png
   :width: 480

.. image:: ../doc/images/pre_slice_route_r7.png
   :width: 240

Stage times on this machine (seconds): slice place 662, tree 148, global route 441, detailed route 2,889, ECO 1,580; top place 557, tree 296, global route 647, detailed route 1,862, ECO 1,588.
The slice's sign-off and checks took about 35 minutes beside the top's flow, and the top's sign-off 60 minutes, most of it the drc check (3,511 s).

Sign-off
--------

Both runs wrote their figures with ``--record`` into ``runs/signoff.csv``; the slice's are unchanged from r5.

.. code-block:: text

   SIGNOFF PASS pre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  ir           VDD 0.37063 % (at most 0.6), VSS 0.32016 %
   PASS  mutants      27 of 30 caught (90 %), control 16 of 20 (80 %)

   SIGNOFF OPEN pre_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  slack        setup/func/SS 0.012459 ns, g_link[1].u_victim.head_valid_q_reg/QN to g_link[0].u_victim.head_valid_q_reg/D
   PASS  slack        hold/func/FF 0.007343 ns, host1_req_tag[10] to u_host1.skid_q[10]_reg/D
   PASS  clocks       slew/func/TT 43.856 ps (at most 60); port_skew/func/SS/clk_core 0.033565 ns (at most 0.05555)
   PASS  ir           VDD 1.4819 % (at most 1.8) at u_slice3, VSS 1.4275 % at u_slice5
   PASS  drc          ran 258 rules, 0 markers
   PASS  levels       1 of 1 items passed
   PASS  mutants      26 of 30 caught (86.7 %), control 17 of 20 (85 %)
   OPEN  goals        bench_hit_interval_cycles 2.011 (at most 2), bench_miss_interval_cycles 5.629 (at most 4)

The lock check found no locked limits beside the clone and was not applicable there. ``signoff lock`` in the project's workspace, run at the same commit, gave LOCK PASS (0 of 2 locked files missing or changed).
The top's layout now passes every sign-off check on one database, and only the two throughput goals stay open (``signoff/pending``).

Own checks
----------

All ran from ``make signoff`` on run r7's final databases and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - ``scripts/check_chains.tcl``, ``scripts/scan_shift_sim.sh``
     - 12 chains of 460 or 461 flops, all shifted through
     - 104 chains, the top's own 8 of 114 to 370 flops, all shifted through
   * - ``scripts/check_area_vt.tcl``
     - utilisation 55.4%, SLVT 0.53% of logic cells
     - utilisation 82.1% with the slices, SLVT 0.19% of logic cells
   * - ``scripts/check_reset_x.sh`` on the final netlists
     - no control output unknown after reset
     - the same, with the eight slice netlists
   * - ``scripts/clock_skew.tcl``, SS and FF
     - 73.4 ps and 52.5 ps against 80 ps
     - through the hierarchy 90.1 ps and 66.5 ps against 100 ps; the top's own spread 16.1 ps and 14.1 ps
   * - ``scripts/flat_timing.tcl``
     - 
     - every mode: setup +3.0 ps and hold +27.2 ps at SS, hold +7.9 ps at FF; across the slice pins +48.9 ps of setup and +28.7 ps of hold
   * - ``scripts/combined_ir.py``
     - 0.371%, the worse rail
     - 1.482%, the worse rail; the sum is 1.853% against 2.4%

The slice's skew reads 73.4 ps in ``scripts/clock_skew.tcl`` and 68.4 ps in the sign-off, which takes its own reference; both are within 80 ps.
Through the hierarchy the skew is 90.1 ps at SS, against 86.3 ps on build r6a's tree.

IR maps
-------

``make ir-maps`` drew each rail of each level from the sign-off runs' voltage files at power-virus power (``test=virus``), with the worst point marked.
In the top's run each slice draws its current at the centre of its outline, so the top's worst points are those centres.

.. image:: ../doc/images/pre_top_VDD_r7.png
   :width: 480

.. list-table:: Worst points and what was done about them
   :header-rows: 1

   * - Level and rail
     - Worst point in r7
     - Before
     - What was done
   * - slice VDD
     - 2.34 mV, 0.371%, clock leaf buffer ``clkbuf_leaf_16_clk_core_regs`` at (21.0, 71.0) um
     - 0.379% in r5, 0.81% in the r2 grid trial
     - SRAM M5 straps (r3); the top's new M7 landings of r6 doubled the slice's feed points
   * - slice VSS
     - 2.02 mV, 0.320%, clock leaf buffer ``clkbuf_leaf_173_clk_core_regs`` at (95.0, 146.3) um
     - 0.320% in r5, 0.85% in the r2 grid trial
     - as for VDD
   * - top VDD
     - 9.34 mV, 1.482%, centre of ``u_slice3`` at (483.4, 277.1) um
     - 1.793% in r5, 4.35% in r2
     - M7 straps of 0.64 um in two pairs a pitch, four cut columns at each slice landing (r6)
   * - top VSS
     - 8.99 mV, 1.427%, centre of ``u_slice5`` at (210.4, 94.5) um
     - 1.504% in r5, 4.53% in r2
     - as for VDD

The east column's slices still see the most drop on VDD, as in r5, and no trial has moved the bump columns to check the cause.

Hand-off set
------------

``make handoff`` at the end of the target wrote the set into ``build/handoff/`` and read every view back (``handoff: PASS``).
The manifest names commit a726056 with one changed file, ``runs/signoff.csv``, which the recorded sign-off runs had just written, and the databases by their SHA-256.
It named no run, because ``make signoff`` passed no run name to it. ``make handoff RUN_pre_slice=r7 RUN_pre_top=r7`` in the same checkout then wrote the set again from the same databases, with the run named, and every view read back again (``handoff: PASS``). Since commit 4852aaf, ``make signoff RUN=<name>`` passes the name.

.. code-block:: text

   handoff:   21 s  pre_slice.sta_SS_func: PASS sta pre_slice SS func: pre_slice.logic.v with pre_slice.func.sdc, pre_slice.spef on every loaded driver (188 drivers without loads); setup WNS 3.0 ps, hold WNS 27.2 ps
   handoff:  164 s  pre_top.gds: PASS slice pre_top.gds: pre_slice in pre_top.gds is 125.280 x 164.160 um with 939259 instances; in pre_slice.gds 125.280 x 164.160 um with 939259 instances
   handoff: PASS

Trials beside r7
----------------

Beside the release run, the redesigned list-update sequencer (one bundle a decision over the four node banks, ``PENDING_FILLS`` = 8, a 2-cycle directory update) was taken further in builds of its own. None of it is in the RTL.

* Its worst paths after global routing ran from the queued bundles' entries through the list edit into the held and tail words (``u_sequencer.entry[301]_reg`` to ``u_sequencer.entry_word[76]_reg``, 17 cells, 1.1 ns), with 229 of the 400 worst endpoints in the bank queues. Commits 6ea579d and e5253aa keep each held word's node in a register of its own, apply the fields without a second node compare, make the tail and head word selects one-hot, split the read node's fanout in three copies and take an arriving word from the bank its own node names. The synthesised slice then has +277.7 to +279.1 ps of setup slack at SS without wires (+225.1 ps before, +259 ps for the frozen RTL), with the same bench figures.
* Through the flow it met setup after global routing by +0.14 ps with TNS 0 (-28.1 ps and -1.94 ns before), with 63,332 cells. Detailed routing left no markers, and before its ECO it stood at -23.9 ps of setup on 98 endpoints, +6.8 ps of hold, 16 slew pins and three register clock pins at 61.3 ps of slew at TT (the frozen RTL in r7: -12.0 ps on 16 endpoints). The ECO stage cleared the slew and clock-slew misses and left -11.7 ps of setup on 13 endpoints (``u_decide.walk_word[26]_reg`` and ``u_sequencer.entry_state[]``) and +7.9 ps of hold, against +3.0 ps for the frozen RTL, so the redesign still misses timing.
* The bench (commit e13c2a5) times each fill so that its pending entry retires within the 32-cycle reach of its decision, and fails a run where an entry lives longer (shown with ``+late_fill``). The check covers the whole virus run, but the workload run only up to its mixed traffic, where the bench holds a fill on purpose until the requests to its segment are answered. Entries lived 25.4 cycles on average before and 24.0 after, not the 36.4 that the plan had inferred. The figures became 2.000 cycles a hit, 4.464 a miss and 4.230 in the power virus (4.589 and 4.226 before).

.. list-table:: What held the redesigned sequencer's decisions, in cycles a decision (probe bound into the RTL, after the fill change)
   :header-rows: 1

   * - Condition
     - Workload misses
     - Power virus
   * - room for three updates in the directory queues
     - 1.88
     - 0.01
   * - list tails not yet final
     - 1.08
     - 2.11
   * - decision stage empty after each decision
     - 1.05
     - 1.10
   * - LRU ghost's node word not ready
     - 0.60
     - 0
   * - pending table full
     - 0.10
     - 0.00

In the workload run both directory updates of every miss go to SRAM 2, so its queue binds; in the virus each ghost hit waits for the list tail to settle. The pending table is no longer the bound.

Not run in r7
-------------

The equivalence, mutants and gatesim checks on the redesigned sequencer, and a whole sign-off of its layout.
