r8: the bundle sequencer in the RTL
===================================

Run r7 left the hit and miss intervals open (2.011 and 5.629 cycles against 2.0 and 4.0), because the frozen sequencer issues one micro-operation a cycle and a hit needs two.
Run r8 builds the slice with the bundle sequencer of the plan (one bundle a decision over the four node banks), the directory update that writes in the cycle after its read, and ``PENDING_FILLS`` = 8, and the top on the new slice's views.
The RTL change comes from commits ecf8561, 6ea579d and e5253aa, merged in 27797a0 with the bench of e13c2a5 (3865b44).
The design review's rows S1 to S6 cover the new sequencer.

The run went stage by stage with ``make`` in a checkout of its own, at 6 flow threads: the slice from synthesis to its views (commit 57c2d90), the top from its grid to GDS, then the targets that ``make signoff`` runs after them (``signoff-slice``, ``signoff-top``, ``flat-timing``, ``clock-skew``, ``combined-ir``, ``ir-maps`` and ``handoff`` with ``RUN=r8``).
It was not one ``make signoff`` from a clean clone.
Later commits change the bench, the documents, the pending list and the final timing report, but no input of a database stage, so every database is the one that the landing commit builds.

Slice timing
------------

The first build of this RTL (beside run r7, without a setup margin) met setup by 0.14 ps after the repair at global routing and missed it by 23.9 ps on 98 endpoints once routed and extracted.
The worst of them ran from the sequencer's count and read node registers through the bundle logic into the held words' states (``u_sequencer.entry_state``) and the victim walk's word, 17 to 19 cells and about 1.05 ns, on paths that had met at global routing with nothing to spare.
The ECO recovered half of it (-11.7 ps on 13 endpoints) and left 403 router markers, since that build's ECO stage did not yet route again where markers were left.
The flow now repairs the slice to a setup margin of 30 ps at global routing, as it already did for the top (``groute_setup_margin_ps``).

.. list-table:: Slice, setup at SS and hold at FF, functional mode
   :header-rows: 1

   * - Stage
     - First build, no margin
     - Run r8, 30 ps margin
   * - global route, after repair
     - +0.14 ps, +10.0 ps
     - +28.6 ps, +10.0 ps
   * - routed and extracted
     - -23.9 ps (98 endpoints), +6.8 ps
     - +4.7 ps, +5.9 ps
   * - after the ECO
     - -11.7 ps (13 endpoints), +7.9 ps, 403 markers
     - +13.8 ps, +7.9 ps, no slew misses, 0 markers
   * - sign-off
     - not run
     - +13.7 ps, +7.9 ps

Before the ECO the routed slice had 32 slew pins at SS and three register clock pins at 60.9 ps of slew at TT. The ECO resized one clock leaf driver and added 31 cells, and left the clock slew at 51.9 ps.
The slice has 63,389 cells after the ECO (56,887 logic cells without buffers, 6,502 buffers, 5,982 flops), against 65,765 in run r7 with 16 pending entries.
Detailed routing peaked at 21.1 GB.

.. image:: ../doc/images/pre_slice_route_r8.png
   :width: 240

Stage times (seconds): slice place 695, tree 195, global route 1,151, detailed route 3,532, ECO 1,767; top place 530, tree 241, global route 591, detailed route 2,514, ECO 1,512.

Top timing
----------

The top's RTL and flow are those of run r7, and only the slice's views changed.
Its global route met setup by 3.0 ps after repair (+19.2 ps in r7), and once routed it missed by 29.9 ps on 101 endpoints (-13.9 ps on 40 in r7).
The worst paths are the class of runs r6 and r7, from each host port's head register through the hash and the distribution select into the skid registers of both ports (59 of the 101 endpoints) and the distribution registers of the slice columns.
The ECO brought setup to +1.1 ps and hold to +6.5 ps at FF, with no slew misses and no markers, so the top meets timing with almost nothing to spare.

.. image:: ../doc/images/pre_top_route_r8.png
   :width: 480

Throughput
----------

.. list-table:: Bench figures, both levels' sign-off runs
   :header-rows: 1

   * - Figure
     - Goal
     - Run r7
     - Run r8
   * - ``bench_hit_interval_cycles``
     - 2.0
     - 2.011
     - 2.000
   * - ``bench_miss_interval_cycles``
     - 4.0
     - 5.629
     - 4.464
   * - ``bench_virus_miss_interval_cycles``
     - 4.0
     - 5.693
     - 4.230
   * - ``bench_lookup_latency_cycles``
     - 9
     - 8
     - 8

The hit goal is met. The miss goal stays open (``signoff/pending``): in the workload both directory updates of a miss go to SRAM 2, and in the power virus each decision waits for the victim's list tail to settle (plan, Measured rates).
Because the power virus now runs at 4.230 cycles an evicting ghost hit, the IR runs of both levels see about 95% of the activity that the specification asks for, against 70% in run r7.

Bench and mutants
-----------------

The bench gained three cases for this RTL.
``test=directed`` works review row S1 on slice 0 (two misses into a full set whose only ghost way is B1's tail, after a set eviction of a T2 way has brought ``|T1| + |B1|`` to 513) and fails unless both are reached, and ``+skip_set_eviction`` shows that check failing.
It also reads WAITS of slice 0 after four isolated misses and expects 0, and walks a victim past two pending entries on slice 1 as well as slice 3.
``test=workload`` fails when slice 0's hits come more than 2 cycles apart.

The mutant draws changed with the RTL.
The top's control draw first caught 13 of 20, below the bar of 70%, and the WAITS and slice-1 walk cases caught mutants 106 (``ev_wait`` counting every miss) and 109 (``settled`` stuck at 0), which gives 15 of 20.
These survivors stand. Each of the slice's was run alone in the workload and virus runs, and the top's were not analysed.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Level, mutants
     - Change
     - What was seen
   * - slice 15, 106
     - the read of a list tail that a bundle exposes is issued on no bank, or with its condition inverted
     - only the rates move (worst virus interval 4.237 and 4.411 cycles against 4.230), and the miss goal, not met, gives no bar to check them against
   * - slice 16
     - one bit of the bank queue head's write condition stuck at 0
     - as above (4.315 cycles)
   * - slice 92, 100
     - the exposed tail's read issued on every bank, a bundle count compare off by one
     - no figure and no check moved
   * - slice 101
     - one bit of a list's pending mask stuck at 0
     - survived in the sign-off draw only, not analysed
   * - top 90, 91, 95, 98, 103 (control)
     - a held word taken again after it is valid, the drain flag's default inverted, a bank take lost, a slot issue lost, one bit of the bank queue head's write condition stuck at 0
     - not analysed
   * - top 1, 5, 22, 27
     - the FREE head taken on every bundle, one write data bit of a directory SRAM inverted, the BIST drain not waiting for fills, a tail arrival taken on every bank
     - not analysed

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - ``scripts/check_chains.tcl``, ``scripts/scan_shift_sim.sh``
     - 12 chains of 498 or 499 flops, all shifted through
     - 104 chains, the top's own 8 of 114 to 370 flops, all shifted through
   * - ``scripts/check_area_vt.tcl``
     - utilisation 55.0%, SLVT 1.66% of logic cells
     - utilisation 82.1% with the slices, SLVT 0.12% of logic cells
   * - ``scripts/check_reset_x.sh`` on the final netlists
     - no control output unknown after reset
     - the same, with the eight slice netlists
   * - ``scripts/clock_skew.tcl``, SS and FF
     - 66.9 ps and 58.9 ps against 80 ps
     - through the hierarchy 84.5 ps and 82.0 ps against 100 ps; the top's own spread 10.4 ps and 9.2 ps
   * - ``scripts/flat_timing.tcl``
     -
     - every mode: setup +1.1 ps and hold +28.3 ps at SS, hold +5.5 ps at FF; across the slice pins +10.4 ps of setup and +16.4 ps of hold
   * - ``scripts/combined_ir.py``
     - 0.358%, the worse rail
     - 1.484%, the worse rail; the sum is 1.842% against 2.4%

The slice's chains now hold 498 or 499 flops, against the limit of 500, because the sequencer has 457 more flops than in run r7 and the chain count stayed at 12.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        setup/func/SS 0.013747 ns, u_sequencer.count[2]_reg/QN to u_sequencer.fetch_node_queue[9]_reg/D
   PASS  ir           VDD 0.23222 % (at most 0.6), VSS 0.3581 %
   PASS  mutants      28 of 30 caught (93.3 %, 1 proved equivalent), control 16 of 20 (80 %)
   PASS  clocks       slew/func/TT 51.915 ps (at most 60); port_skew/func/SS/clk_core 0.023528 ns

   SIGNOFF OPEN pre_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  slack        setup/func/SS 0.001139 ns, u_host0.head_valid_reg/QN to u_host0.skid_q[13]_reg/D
   PASS  slack        hold/func/SS 0.03532 ns, fill0_frame[11] to u_fill0.skid_q[11]_reg/D
   PASS  clocks       slew/func/TT 46.392 ps (at most 60); port_skew/func/SS/clk_core 0.0235 ns (at most 0.05555)
   PASS  ir           VDD 1.4838 % (at most 1.8) at u_slice3, VSS 1.4295 % at u_slice5
   PASS  drc          ran 258 rules, 3 of 3 items passed (3,076 s)
   PASS  mutants      26 of 30 caught (86.7 %), control 15 of 20 (75 %)
   OPEN  goals        bench_hit_interval_cycles 2 (at most 2), bench_miss_interval_cycles 4.464 (at most 4)

Both runs wrote their figures with ``--record`` into ``runs/signoff.csv``.
The top's hold at FF is +5.5 ps (``hold_slack_ns`` in its figures), and flat timing gives the same.
The slice's sign-off took about 48 minutes and the top's 60 minutes, beside other work on the machine.

IR maps
-------

``make ir-maps`` drew each rail of each level from the sign-off runs at power-virus power.

.. image:: ../doc/images/pre_slice_VSS_r8.png
   :width: 240

.. list-table:: Worst points
   :header-rows: 1

   * - Level and rail
     - Run r8
     - Run r7
   * - slice VDD
     - 1.46 mV, 0.232%, ``g_dir[3].u_dir.u_ram`` at (9.4, 84.2) um
     - 0.371%, clock leaf buffer at (21.0, 71.0) um
   * - slice VSS
     - 2.26 mV, 0.358%, clock buffer ``clkbuf_5_26_0_clk_core_regs`` at (94.9, 109.6) um
     - 0.320%, clock leaf buffer at (95.0, 146.3) um
   * - top VDD
     - 9.35 mV, 1.484%, centre of ``u_slice3``
     - 1.482%
   * - top VSS
     - 9.01 mV, 1.430%, centre of ``u_slice5``
     - 1.427%

The slice's VSS drop rose from 0.320% to 0.358% with the power virus at 4.230 cycles a ghost hit (5.693 in r7), and its worst point is a clock buffer beside the node banks.
The grid did not change.

Hand-off set
------------

``make handoff RUN=r8`` wrote the set into ``build/handoff/`` from run r8's final databases and read every view back (``handoff: PASS``).
The manifest names run r8 for both levels and commit b29a045, with ten files not yet committed (the documents, the pending list and ``runs/signoff.csv`` of this record), and the databases by their SHA-256.

.. code-block:: text

   handoff:   20 s  pre_slice.sta_SS_func: PASS sta pre_slice SS func: ... setup WNS 13.7 ps, hold WNS 28.3 ps
   handoff:  113 s  pre_top.sta_SS_func: PASS sta pre_top SS func: ... setup WNS 1.1 ps, hold WNS 35.3 ps
   handoff: PASS

CI
--

``.ci/run`` on a fresh clone of commit 58056ab, with an empty HOME, passed in about 26 minutes beside the top's sign-off (top mutants 26 of 30 and 15 of 20, 1,082 s of it).
The commits after it change only documents, the pending list and ``runs/signoff.csv``.

Not run in r8
-------------

The lock check is not applicable in a checkout outside the project's workspace.
The top's control mutants were drawn again only through the CI target and the sign-off run, not one by one.
