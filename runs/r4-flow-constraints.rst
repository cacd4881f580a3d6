r4: functional flow constraints, fixed outlines and scan-enable trees
=====================================================================

Run r4 rebuilt both levels from synthesis with the flow changes of commit e6346bc, on the frozen RTL of commit f52a707.
The top was built against the slice views of run r3, whose outline and pins are unchanged, while the slice was rebuilt.
The top ran at 8 threads, the slice at 6.

Changes
-------

* Both outlines now come from the settings: the slice is 125.28 x 164.16 um and the top 557.28 x 371.52 um, as fixed at RTL freeze. The slice's floorplan reports 53.7% utilisation in that outline.
* The flow constraints of both levels are the functional mode's, with ``test_mode`` and ``scan_en`` held low. Within a level every scan flop keeps its SI setup and hold arcs with scan_en low, so functional hold repair also serves the chains. At the top, the scan ports and the slices' scan pins are timed at the shift period in the flow (a multicycle of nine core periods, hold at the launch edge), and are false paths in the functional and BIST modes, with the proof in the SDC. Up to r3 the flow timed them at the core period, which sign-off never checks, and repair spent buffers on them (-180 ps in r3).
* Scan enable is built as a buffered tree from its pin, with the chains: at most 24 flops a leaf and 8 buffers a branch. In the slice it drives 5,526 loads through 256 leaves and two branch levels, and the placement estimate shows no slew violation on it.
* The slice's clock leaves take at most 16 sinks within 24 um, for margin on the clock slew at TT.
* The top's clock routes on M4 to M7 (second top attempt only).

Slice
-----

The slice passed placement, the tree and global routing with no overflow.
After the tree it stood at +0.3 ps of setup and +10.1 ps of hold, and after global-route repair at +0.6 ps and +10.0 ps.
Repair after global routing found 3 slew violations (5 buffers) and added 230 hold buffers.

.. code-block:: text

   core 19679.5 um2, cell area 8049.7 um2, macros 2849.1 um2, utilisation 55.4%
   cells 65746 (logic without buffers 58530, buffers 7216, flops 5525), RVT 83.6%, LVT 15.9%, SLVT 0.5%

Detailed routing took 3,253 s and left no router markers and no antenna violations.
The image shows the routed slice.

.. image:: ../doc/images/pre_slice_route_r4.png
   :width: 360

The sign-off run of the routed slice (``signoff run signoff/pre_slice.toml``, without ``--record``) gave SIGNOFF FAIL with 25 checks passed.
Its only failed check was clocks, whose items all passed but which named the pending row for r3's clock slew, now removed; the open items were mutants, slack and electrical:

.. code-block:: text

   SIGNOFF FAIL pre_slice (not signed off): 25 passed; failed: clocks; open: mutants, slack, electrical
   OPEN  slack        fail setup/func/SS: -0.01196 ns, u_sequencer.staged[82]_reg/QN to u_sequencer.slot[190]_reg/D;
                      16 of 11435 endpoints miss, by 0.08314 ns in all
   OPEN  electrical   fail slew/func/SS: 13 pins over; worst place15477/A 0.3314 ns (at most 0.32)
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - setup WNS at SS
     - -10.9 ps (8 endpoints)
     - -12.0 ps (16 endpoints)
   * - hold WNS at FF
     - +3.2 ps
     - +5.7 ps
   * - slew misses at SS
     - 64 scan-enable pins, worst 0.471 ns
     - 13 functional pins, worst 0.331 ns
   * - clock slew at TT
     - 61.66 ps on 6 pins (limit 60)
     - met
   * - clock skew, port-register skew
     - 60.6 ps, 23.8 ps
     - 67.9 ps, 29.4 ps
   * - IR drop, worst rail
     - 0.31%
     - 0.38%
   * - power-virus miss interval
     - 5.742 cycles
     - 5.742 cycles (same RTL)

The scan-enable pins are no longer among the slew misses (r3: 64 pins, worst 0.471 ns); the 13 pins left are on functional nets, at most 11.4 ps over.
Hold at FF is +5.7 ps. Setup at SS is where r3 left it (-12.0 ps against -10.9 ps), on the sequencer's staging paths that its redesign will replace.
``scripts/check_area_vt.tcl`` passes (55.4% utilisation, SLVT 0.52% of logic cells), and so does ``scripts/check_chains.tcl``.

Top
---

With the functional flow constraints the top's placement passed its constraint check, and the tree stage ended at +1.0 ps of setup and +9.9 ps of hold (r3: -49.6 ps and +9.8 ps), with 1,483 hold buffers.
The first global route had no overflow (10.9% of the resources used), but the timing on its parasitics fell to -217.7 ps of setup and -93.3 ps of hold (the second attempt, with the clock on M4 to M7: -235.0 ps and -134.6 ps).

The worst paths both end at registers clocked by column 1's register tap, whose 1,003 registers came out between 664 and 838 ps at SS (placement estimate at the platform's clock wire resistance), against the 560 ps that the trunk balances each column's mean to.
The tree that the tree builder made for that tap spans the spine from x = 144 to 275 um and the registers of the test and ring logic in the centre channel down to y = 22 um.
Its first branch point stands at (275, 73) um, in the centre channel, so the spine's registers west of the tap are clocked through a branch that runs 110 um south and back:

.. code-block:: text

   clkbuf_0_clk_core_registers1/Y      (212, 183)   tap beside the spine
   clkbuf_1_1_0_clk_core_registers1/Y  (275, 73)    branch point in the centre channel
   clkbuf_leaf_23_clk_core_registers1  (196, 192)   leaf in the spine, 834 ps
   clkbuf_leaf_38_clk_core_registers1  (241, 183)   leaf in the spine, 670 ps

The input and output budgets count from the mean arrival at the port registers, so a column whose tree spreads by 170 ps fails both setup (victim0_ready to ``u_victim0.read_q_reg``, -229.7 ps) and hold (``u_slice0`` to ``g_link[0].u_response``, -116.1 ps).
The route on M4 to M7 did not help, which rules out the layer assignment as the cause.
The fix is to give the registers outside the spine, in the centre channel and at the south edge, a tap and tree of their own, so that each column's tree covers only its part of the spine; it was not made in this session.

The first attempt's reroute after repair stopped with GRT-0116 on 5 cells of the spine at x = 270 um, each over by one track (r3: 14 tracks over at x = 190 um, after repair had also served the slices' scan inputs).

The second attempt passed its reroute after repair, which added 487 buffers for slew and 1,468 hold buffers (hold from -143.1 to +10.0 ps on the first route's parasitics), and wrote its database.
The reroute itself reports no overflow, but timing on its parasitics fell to -2,158.8 ps (TNS -371,889.5 ps), against -95.9 ps on the placement estimate of the same database.
The worst path shows why: two nets between the victim link of slice 6 and victim arbiter 1, both changed by repair, take 1,101 and 1,182 ps, which only a detour of about a millimetre explains.
The router met the spine's capacity by sending such nets far around it, so the spine is still short of tracks once repair has placed its buffers:

.. code-block:: text

     94.2 1098.2 v wire6370/Y (BUFx16f_ASAP7_75t_R)
   1101.3 2199.5 v place5187/Y (BUFx3_ASAP7_75t_SL)
    102.5 2302.0 v _15236_/Y (OR2x2_ASAP7_75t_L)
   1182.0 3483.9 v _15237_/Y (OA21x2_ASAP7_75t_R)
          -2158.8   slack (VIOLATED)

Detailed routing was not started on it.

Checks on the existing final netlists
-------------------------------------

The new hand-off and netlist checks were run on the last routed databases, run r3's slice and run r2's top (routed on an earlier slice, so the pairing is mixed):

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - netlist simulation of every bench run, the top with the eight slice netlists and the SRAM models
     - ``signoff run signoff/pre_top.toml --only gatesim``
     - pass, 22 of 22 (``+test=bist`` included), 677 s at 4 jobs
   * - the same for the slice
     - ``signoff run signoff/pre_slice.toml --only gatesim``
     - pass, 22 of 22, 377 s
   * - shift simulation through every chain
     - ``make LEVEL=pre_slice scan-sim``, ``make LEVEL=pre_top scan-sim``
     - pass, 12 of 12 and 104 of 104 chains; the slice's chains hold 460 or 461 flops, the top's own 369 or 370 and the ring chain 117
   * - four-state reset check on the netlists
     - ``make LEVEL=pre_slice reset-x``, ``make LEVEL=pre_top reset-x``
     - pass at both levels; the case with two registers that lose their reset fails as it must
   * - hand-off set and read-back
     - ``make handoff MIXED_RUNS=1``
     - every view read back; timing of the top's netlist at SS -74.5 ps setup, at FF -30.1 ps hold, on the mixed pair

The maps of run r3's slice IR run put the worst VDD point at a clock buffer next to the node banks (1.95 mV, 0.31%) and the worst VSS point at the directory SRAMs (1.90 mV, 0.30%):

.. image:: ../doc/images/pre_slice_VDD_r3.png
   :width: 300

Not run in r4: the ECO stage, the slice's sign-off with ``--record``, the top's detailed routing and sign-off, flat timing, the skew through the hierarchy, the combined IR drop, and the shift simulation of the top.
