r5: ECO stage on the routed slice, channel clock tap at the top
=================================================================

Run r5 added two flow changes of commit 7724ae0 to run r4.
The slice kept r4's stages up to detailed routing (frozen RTL of commit f52a707) and went through the new ECO stage, finishing and views.
The top was rebuilt on those views with its own registers off the spine on a clock tap of their own.
The slice's ECO ran at 4 threads, the top at 6.

Changes
-------

* ``flow/eco.tcl`` (``make eco``) reads the routed level with its extracted wires at the three corners in the functional mode, repairs slew and capacitance, splits a net that still misses its slew limit, repairs setup, upsizes a clock leaf's driver whose registers see more than 55 ps of clock slew at TT, and repairs hold. Only new and resized cells are legalised, the wires of every net whose pins changed are dropped, and the router routes those again. Its settings are in ``flow/settings/<level>.eco.tcl``.
* Where the router stops on a pin without an access point (DRT-1231), the stage drops that net's wires too and routes again. In r5 the first attempt stopped on ``l3_word[69]_reg/SE``, a scan-enable leaf next to a new buffer, and the second attempt routed clean.
* At the top, the registers more than 20 um from the spine's centre line hang on a tap of their own, fed from the trunk's root and balanced with the column taps. In r5 that tap clocks 25 registers of the ring node, the test block and the ring-to-core crossing in the channel between slice columns 1 and 2.

Slice
-----

The ECO stage took 2,649 s, most of it in two detailed routing attempts.
It added 19 cells, swapped 5 cells to another threshold voltage and routed 39 nets again.

.. code-block:: text

   before: setup WNS -12.0 ps TNS -83.1 ps at SS, 16 endpoints failing
   before: slew misses on 13 pins at SS, 0 at TT, 0 at FF
   after: setup WNS 3.0 ps TNS 0.0 ps at SS, 0 endpoints failing
   after: hold WNS 8.0 ps TNS 0.0 ps at FF, 27.2 ps at SS, 0 endpoints failing
   after: slew misses on 0 pins at SS, 0 at TT, 0 at FF
   after: 0 router markers, 0 nets without wires

.. image:: ../doc/images/pre_slice_route_r5.png
   :width: 360

The slice's stage stamps up to the tree changed in commit 7724ae0 only because the tree stage no longer names the top's trunk script, so the stages before the ECO were taken from r4 with ``make -o build/pre_slice/5_2_cts.odb``.
A clean ``make signoff`` rebuilds them.

The slice's sign-off run (``signoff run signoff/pre_slice.toml --record``, commit a997215 with the new bench cases) gave the first SIGNOFF PASS of the slice:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run on the same layout with the bench of commit 7724ae0 ended SIGNOFF OPEN with only the mutants open (25 of 30, as in r3).
The bench of commit a997215 catches 27 of 30 and 16 of 20 in control.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - setup WNS at SS
     - -12.0 ps (16 endpoints)
     - +3.0 ps
   * - hold WNS at FF
     - +5.7 ps
     - +8.0 ps
   * - slew misses at SS
     - 13 pins, worst 0.331 ns
     - none
   * - clock skew, port-register skew
     - 67.9 ps, 29.4 ps
     - 68.4 ps, 30.0 ps
   * - IR drop, VDD and VSS
     - 0.38%
     - 0.379% and 0.320%
   * - mutants caught
     - 25 of 30
     - 27 of 30

The three survivors are the sequencer's ``slot_reading_next`` term and a bank-2 write enable, which change only the throughput (hit interval 2.060 and 2.062 cycles against 2.011), and a tail-word bit that no input can select, since ``apply_update`` is called with the update's own node.
``make LEVEL=pre_slice check-chains scan-sim area-vt reset-x`` passes on the r5 netlist: 12 chains of 460 or 461 flops, each shifted through, SLVT 0.53% of the logic cells, and no control output unknown after reset.

Top
---

The channel tap was judged first at global routing on run r3's slice views, from r4's placement:

.. list-table::
   :header-rows: 1

   * - Figure (SS, after global-route repair)
     - r4, column taps only
     - r5 trial, with the channel tap
   * - column 1 register leaves
     - 664 to 838 ps
     - 640 to 660 ps
   * - column 2 register leaves
     - 634 to 840 ps
     - 651 to 677 ps
   * - setup WNS
     - -217.7 ps
     - -58.5 ps
   * - hold WNS
     - -93.3 ps
     - +3.4 ps

The top was then rebuilt from synthesis on the slice's r5 views.
Synthesis, floorplan, grid and placement gave the same databases as in r4 and were not run again, since their inputs had not changed.
After the tree the top stood at +0.5 ps of setup and +10.1 ps of hold; after global-route repair and the full reroute at -16.4 ps and -6.6 ps, with no overflow.
Detailed routing took about 27 minutes at 6 threads and left no router markers.
The ECO stage took 1,928 s:

.. code-block:: text

   before: setup WNS -23.7 ps TNS -151.4 ps at SS, 11 endpoints failing
   before: hold WNS -6.1 ps TNS -34.5 ps at FF, 24.2 ps at SS, 15 endpoints failing
   before: slew misses on 60 pins at SS, 29 at TT, 33 at FF
   before: 8 register clock pins over 55 ps of slew at TT, worst 174.3 ps
   after: setup WNS -12.4 ps TNS -27.4 ps at SS, 3 endpoints failing
   after: hold WNS 5.6 ps TNS 0.0 ps at FF, 29.8 ps at SS, 0 endpoints failing
   after: slew misses on 9 pins at SS, 6 at TT, 6 at FF
   after: 0 router markers, 0 nets without wires

.. image:: ../doc/images/pre_top_route_r5.png
   :width: 480

The top's sign-off run (``signoff run signoff/pre_top.toml --record``) gave SIGNOFF FAIL with 23 checks passed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
   OPEN  electrical   10 of 19 items passed   worst eco_split7372/A 1.156 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed   -0.012414 ns, g_link[5].u_victim.head_valid_q_reg/QN to u_victim1.entry_q[90]_reg/D
   OPEN  clocks       21 of 24 items passed   slew 169.44 ps (at most 60), u_test.u_bist_sync.stage1_reg/CLK
   PASS  ir           2 of 2 items passed     VDD 1.793% (at most 1.8), VSS 1.5037%
   FAIL  drc          3 of 4 items passed     219 of M7.W.2 (M7 at most 640 nm wide)
   PASS  levels, gatesim (22 of 22), mutants (26 of 30, 17 of 20), bench (15 of 15)
   SIGNOFF FAIL pre_top (not signed off): 23 passed; failed: rtl, drc; open: slack, clocks, electrical, goals

Each miss has a cause that the next run must fix before routing:

* The three setup endpoints run from the victim link of slice 5 through the victim arbiter's selection into ``u_victim1.entry_q``, with a fanout-44 buffer and a 60 ps wire on the way; the launch register is clocked 54.5 ps after the capture register (574.9 against 520.4 ps at SS).
* The slew misses are the ECO's own buffers. The stage splits a net that still misses its slew limit into groups behind new buffers, but the four slice reset nets and two others have a single load each, so the buffer stands at the load and the driver still drives the whole wire. A trial that put such a buffer halfway along the wire gave 12 pins instead of 9, so those nets have to be repaired before routing.
* The clock slew misses lie on the channel tap's tree. Its 25 registers stand in two groups 120 um apart in the channel between slice columns 1 and 2 (the ring and test logic at the south edge and the ring-to-core crossing near the spine), so the tree's last buffer drives a long wire down the channel. Each group needs a tap of its own.
* The M7 supply straps are 1.088 um wide, and the rule allows 0.64 um. The IR drop (1.793% against 1.8%) leaves no room, so the straps must become more and narrower, not only narrower.
* The rtl check cannot match the ring node's state register, which synthesis recoded one-hot, and finds ``victim1_record[11]`` different, because synthesis replaced ``u_victim1.entry_q[11]`` and ``entry_q[59]`` by a tie-high cell. Those registers have no reset and only ever load the arbiter's constant slice bit, so they differ from the constant only before the first load. The equivalence of the final netlist with the synthesised one passes. The top's synthesis must keep the encoding, and those bits need a reset or the constant in the RTL.

The top's r5 IR drop at power-virus power is within its 1.8% share on both rails, for the first time, with the grid of run r3 (M8 and M9 at 10 um a rail, M7 at 5.056 um).
Port-register skew is 26.4 ps at SS against 55.6 ps, and the clock latency of the top's registers 561.4 ps against the slices' 287.9 ps plus the trunk.

Flat timing (``scripts/flat_timing.tcl``) reads both levels' final netlists and parasitics; it now drops the paths into the slices' scan inputs outside shift, as the modes' constraints do at the slice pins, which in the flat netlist are no endpoints (the first r5 run reported -166.3 ps on such a path, scan_in[86] to a scan input inside slice 7).

.. code-block:: text

   flat_timing: SS func  setup WNS    -13.2 ps  TNS  -29.7 ps  worst across slice pins 131.3 ps
   flat_timing: SS func  hold  WNS    -14.4 ps  TNS  -46.4 ps  worst across slice pins  34.5 ps
   flat_timing: FF func  hold  WNS    -12.6 ps  TNS  -66.9 ps  worst across slice pins  16.2 ps
   flat_timing: FF shift hold  WNS    -11.0 ps  TNS  -47.2 ps  worst across slice pins  16.2 ps

The hold misses are on the host ports' input registers (``host1_req_tag[10]`` to ``u_host1.skid_q[10]_reg``), which the top's sign-off with the slice's views passes by 0.2 ps, so the port budgets' clock reference is about 13 ps later in the flat netlist.
The skew through the hierarchy (``scripts/clock_skew.tcl``) is 139.0 ps at SS against 100 ps, from a register of slice 2 at 488.4 ps to a victim-link register of the top at 627.4 ps; the slice's own spread is 73.4 ps and that of the slice pins 21.7 ps.
``scripts/combined_ir.py`` gives 2.172% on both rails against 2.4%, taking each level's worse rail.

``make LEVEL=pre_top check-chains`` passes: 96 chains through the slices, 7 of the top's own of 369 or 370 flops, and the ring chain of 117. The shift simulation (``scripts/scan_shift_sim.sh pre_top``) loads and unloads all 104 chains of the final netlists and passes, and the four-state reset check passes on them too (``scripts/check_reset_x.sh``). A first shift simulation timed out at its 900 s limit while the machine ran the sign-off and the ECO trial beside it, and passed when run again.
``scripts/check_area_vt.tcl`` gives 0.21% SLVT among the top's 16,906 logic cells and 0.52% over the engine.

IR maps
-------

``make ir-maps`` drew each rail of each level from the sign-off runs' voltage files at power-virus power (``test=virus`` activity of commit a997215), with the worst point marked.
In the top's run each slice draws its current at one point, the centre of its outline, so the top's worst points are those centres.

.. image:: ../doc/images/pre_top_VDD_r5.png
   :width: 480

.. list-table:: Worst points and what was done about them
   :header-rows: 1

   * - Level and rail
     - Worst point in r5
     - Before
     - What was done
   * - slice VDD
     - 2.39 mV, 0.379%, clock leaf buffer ``clkbuf_leaf_16_clk_core_regs`` at (21.0, 71.0) um
     - 0.81% in the r2 grid trial, 0.31% in r3
     - SRAM M5 straps of 0.216 um a rail every 1.08 um (r3); nothing since, being within the 0.6% share
   * - slice VSS
     - 2.02 mV, 0.320%, clock leaf buffer ``clkbuf_leaf_173_clk_core_regs`` at (95.0, 146.3) um
     - 0.85% in the r2 grid trial, 0.30% in r3
     - as for VDD
   * - top VDD
     - 11.30 mV, 1.793%, centre of ``u_slice3`` at (483.4, 277.1) um
     - 4.35% in r2
     - M8 and M9 meshes of 2 um straps at 10 um a rail, M7 straps of 1.088 um at 5.056 um, fed at 88 bumps of 16 um (r3 grid, first signed off in r5)
   * - top VSS
     - 9.47 mV, 1.504%, centre of ``u_slice5`` at (210.4, 94.5) um
     - 4.53% in r2
     - as for VDD, fed at 77 bumps

The slice's worst points are clock leaf buffers among filler cells, and neither rail needs more straps.
At the top, the east column's slices see the most drop on VDD. The VDD bump columns end 11 um from the west edge and 46 um from the east edge, which would explain it, but no trial has checked that.
The top's M7 straps break M7.W.2 and must be narrowed, so the top's grid and these figures will change in the next run.

Trials beside r5
----------------

* A redesigned list-update sequencer (one bundle a decision applied to the four node banks in parallel, PENDING_FILLS = 8, a 2-cycle directory read-modify-write) reaches 2.003 cycles a hit, 4.589 a miss and 4.226 in the power virus in the bench of commit a997215. Its synthesised slice has +223 to +231 ps of setup slack at SS without wires, against +259 ps for the frozen RTL. Built through the flow in a build of its own, it stood at -28.1 ps of setup (TNS -1.94 ns) and +7.6 ps of hold after global-route repair, against +0.6 ps for the frozen RTL in r4, so it is not in the RTL. Its detailed routing was stopped by the machine running out of memory.
* The ECO stage with a lone group's buffer placed halfway along the wire, run again on r5's routed top, ended at -7.8 ps of setup, +3.6 ps of hold and 12 slew pins (r5: -12.4 ps, +5.6 ps, 9 pins), so that change was not kept.

Not run in r5
-------------

The equivalence of the top's netlist with the RTL after a synthesis that keeps the state encoding, and a clean rebuild of the slice's stages before the ECO from commit 7724ae0 on (its stamps changed only in the file list). No release run was made.
