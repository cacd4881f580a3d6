r15: the release run of the mended RTL
======================================

Run r15 is a ``make signoff RUN=r15`` of the present RTL on fresh clones, with ``build/`` linked to a folder under ``/var/cache`` that was empty at the start, an empty HOME and 12 flow threads.
It built both levels, and both are signed off: the slice gives **SIGNOFF PASS** with 27 checks and the top **SIGNOFF PASS** with 28 checks, the top's in a second run of its sign-off command on the same databases. The project's own checks pass at both levels and through the hierarchy, and the hand-off set reads back.

The run was stopped four times for a flow fault that the run itself showed, and went on each time from a fresh clone of the commit with the fix, in the same build folder; a fifth stop came during the top's sign-off.
The stage stamps hash the content of each stage's inputs, so each restart ran only the stage whose inputs the fix changed and the stages after it.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Commit
     - Time (UTC)
     - What ran
   * - 80fabbf
     - 15:40 to 17:25
     - synthesis (``make build/pre_slice/1_synth.v``, then ``make signoff``), floorplan, grid, placement, scan, tree and global routing of the slice; stopped 13 minutes into detailed routing, because global routing left -76.5 ps of setup
   * - f1734ba
     - 17:27 to 19:51
     - the slice's global routing again, with a second repair pass, its detailed routing and its ECO; stopped in the ECO's third routing attempt, after the second had ended on 63 markers
   * - 99c8548
     - 19:52 to 21:21
     - the slice's ECO again, with a detailed route of the whole slice after the edits, its final database, GDS and views, and most of its sign-off; the top to its tree; stopped at the end of that session, with the slice's sign-off failed on an unbuffered scan input
   * - 523231b
     - 22:45 to 01:12 (next day)
     - the slice's ECO again, with the scan input buffered, its final database, GDS, views, sign-off and own checks; the top's synthesis, tree, global and detailed routing and first ECO round; stopped in the second round, because the first had left ring clock pins at 218.2 ps of slew
   * - f5ab935
     - 01:18 to 04:34
     - the slice's ECO again (the ECO script changed, the slice's edits did not), the slice's sign-off again, then the top's ECO in four rounds, its final database and GDS, and its sign-off and own checks, which were running when the run was stopped
   * - ceb7846
     - 05:24 to 06:53
     - both sign-offs and all own checks again, the combined drop, the IR maps and the hand-off set; the top's sign-off failed for want of memory and of the slice's report
   * - ceb7846
     - 06:44 to 08:03
     - the top's sign-off command again, alone (``signoff run signoff/pre_top.toml --out build/signoff/pre_top -j 10 --record``), then the combined drop, the IR maps and the hand-off set again

Slice stages
------------

.. list-table:: Slice stage times in seconds, 12 threads
   :header-rows: 1

   * - Stage
     - Run r12 (previous RTL)
     - Run r15
   * - synthesis
     - not in the record
     - 232
   * - place
     - 696
     - 1,268
   * - tree
     - 180
     - 366
   * - global route
     - 1,579
     - 3,614 with one repair pass (80fabbf), 3,392 with two (f1734ba)
   * - detailed route
     - 2,382
     - 2,740
   * - ECO
     - 1,190
     - 2,975 with the whole-slice route, 2,993 with the port buffer too

Synthesis gave 66,893 cells, 60,179 logic cells without buffers and 6,146 flops.
Placement met setup by 4.0 ps and hold by 13.8 ps on its estimate, at 56.0% utilisation against the floorplan check's 54% plus or minus 3; the tree stage left 56.9%.
The scan stage stitched 14 chains of 439 flops (limit 475).

Global routing
--------------

Global routing had no overflow on 635,433 um, with M3 the fullest layer at 64.8%, and read -245.9 ps of setup and -17.8 ps of hold before repair.
The repair found 3,788 failing endpoints against its 35 ps margin and ended at +11.7 ps, and the hold repair added 331 buffers.
Once the incremental router had routed the changed nets, the stage read **-76.5 ps** of setup (TNS -20.8 ns) and +5.8 ps of hold.

The worst paths all ran through one placement buffer's net, ``net15619``, from a staging register of the sequencer at y = 137 um to ten loads at y = 35 to 68 um.
Its 218 route guides lay on M1 to M6, most on M2 and M3, and the net took 145.6 ps of wire with a slew of 436.8 ps at its far load, where the placement estimate gave the same path 150.7 ps of slack.

.. code-block:: text

   50.4   26.0   30.0  432.3 v place15621/Y (BUFx6f_ASAP7_75t_SL)
         436.8  145.6  577.8 v place15619/A (BUFx12f_ASAP7_75t_SL)
   ...
                       -76.5   slack (VIOLATED)

A second repair pass on that database, in a session of its own, took 5 minutes: 622 endpoints below the margin, 5 buffers, 224 cells resized, 8 hold buffers, and +35.1 ps of setup, +10.0 ps of hold with TNS 0 after its reroute.
Commit f1734ba therefore repeats the repair on the rerouted nets wherever the router is incremental, which is both levels.
In the stage itself the second pass met 622 failing endpoints again and ended at **+11.7 ps** of setup and +10.0 ps of hold, TNS 0, at 57.2% utilisation and 3.5% SLVT cells.
Why the pass in the stage ended 23 ps below the pass on the reloaded database was not traced; one difference is that the stage keeps the first pass's routing state in memory, which a reloaded database does not have.

Detailed routing and ECO
------------------------

Detailed routing ended with no markers on 502,372 um of wire (run r12: 482,118 um), after 23,495 violations in its first pass.

The ECO read the routed and extracted slice as follows:

.. code-block:: text

   eco: before: setup WNS 18.2 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: before: hold WNS 0.7 ps TNS 0.0 ps at FF, 25.9 ps at SS, 0 endpoints failing
   eco: before: slew misses on 31 pins at SS, 13 at TT, 14 at FF
   eco: before: 11 register clock pins over 55 ps of slew at TT, worst 61.0 ps

Its clock-gate step ran on a routed slice for the first time:

.. code-block:: text

   eco: clock gate u_pending.u_frame_gate.u_icg branch delayed by 1 BUFx4_ASAP7_75t_L, earliest sink at 299.3 ps against the latest at 353.5 ps
   eco: clock gate u_regs.u_counter_gate.u_icg branch delayed by 2 BUFx4_ASAP7_75t_L, earliest sink at 307.8 ps against the latest at 353.5 ps

So no gated branch starts more than 60 ps before the clock's latest sink on the ECO's own timing.
With the slew fixes, three clock leaf drivers resized and the hold repair, the ECO added 43 cells, resized or moved 8 and rerouted 97 nets.

Routing around those edits failed.
The first attempt stopped on a pin without an access point (``u_decide.vic_entry[160]_reg/D``), the second held 63 markers from its 49th iteration to its last, and the third, after the wires of the nets that they name were dropped, had just begun when the run was stopped. The 63 were 52 of metal spacing, 7 shorts, 3 end-of-line keep-outs and 1 end-of-line spacing, on M1 to M3.
Most lay between clock nets and the rails: ``clk_core`` and its delay nets, the tree's root net, the gated frame clock and its new delay buffer's net against VDD or VSS.
This is the pattern that the top's ECO met in run r12, where four attempts left the same kind of markers, and that the top's flow now avoids by routing the whole top again after its edits.
Commit 99c8548 does the same for the slice.

With it the ECO dropped the wires of all 67,831 routed signal nets and routed the slice again from its global routes, with no markers after 22,959 violations in the first pass, in 2,936 s for the repair session:

.. code-block:: text

   eco: after: setup WNS 4.6 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: after: hold WNS 5.9 ps TNS 0.0 ps at FF, 18.1 ps at SS, 0 endpoints failing
   eco: after: slew misses on 0 pins at SS, 0 at TT, 0 at FF
   eco: after: 0 register clock pins over 55 ps of slew at TT, worst 53.5 ps
   eco: after: 0 router markers, 0 nets without wires

The whole route cost 13.6 ps of setup against the routed slice before the ECO. The worst endpoint, ``u_decide.walk_word[23]_reg/D``, is the only one below 16.7 ps; its path starts at ``u_sequencer.fetch_node[12]_reg``, an SDFHx1 whose QN drives 12 fF at a slew of 194 ps.

The slice's sign-off then failed electrical/port_buffers on ``scan_in[0]``. Scan stitching ties each chain's first flop to its scan input after the floorplan has buffered the ports, and scan inputs 1 to 13 passed only because the hold repair had put a buffer on each.
Commit 89ae64b therefore buffers, in the ECO's first round, each input port whose net reaches a cell other than a buffer.
With it, at commit 523231b, the ECO made the same edits and one more, and its whole-slice route gave 5.2 ps more setup:

.. code-block:: text

   eco: input port scan_in[0] buffered by a BUFx2_ASAP7_75t_R ahead of its 1 loads
   eco: 44 cells added, 8 resized or moved, 0 swapped in flavour, 0 removed, 99 nets rerouted
   eco: wires of all 67830 routed signal nets dropped for a full detailed route
   eco: after: setup WNS 9.8 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: after: hold WNS 6.6 ps TNS 0.0 ps at FF, 19.9 ps at SS, 0 endpoints failing
   eco: after: slew misses on 0 pins at SS, 0 at TT, 0 at FF
   eco: after: 0 register clock pins over 55 ps of slew at TT, worst 53.4 ps

The worst endpoint is still ``u_decide.walk_word[23]_reg/D`` from ``u_sequencer.fetch_node[12]_reg``, and the next is 18.7 ps.

Final slice
-----------

The final stage's timing of the functional mode:

.. code-block:: text

   func slow: setup WNS 9.8 ps TNS 0.0 ps, hold WNS 19.9 ps TNS 0.0 ps
   func fast: setup WNS 381.6 ps TNS 0.0 ps, hold WNS 5.6 ps TNS 0.0 ps

The final slice has 67,657 cells (60,222 logic cells without buffers, 7,435 buffers, 6,146 flops), 76.9% RVT, 19.6% LVT and 3.5% SLVT.
Hold at FF is met by 5.6 ps in the flow's own timing and by 6.6 ps in the sign-off command's, short of the 8 ps that the ECO keeps because hold inside a block can read 4 to 6 ps worse in flat timing with the top.

The project's clock-skew check on the final slice (``SCOPE=slice``, ``scripts/clock_skew.tcl``, run by hand beside the top's ECO) gives 62.6 ps at SS and 56.6 ps at FF against the limit of 80 ps, where the slice of runs r10 and r12 gave 80.8 ps and 72.0 ps. So the clock-gate step mends that miss. The slice of commit 99c8548, before the port buffer, gave 63.7 ps and 55.6 ps.

.. image:: ../doc/images/pre_slice_route_r15.png
   :width: 480

The picture shows the final slice.

Slice sign-off
--------------

The slice's sign-off of commit 523231b's database gave **SIGNOFF PASS** with 27 checks passed, and its own checks passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 816 s
   PASS  slack        54 of 54 items passed, 819 s
   PASS  bench        14 of 14 items passed, 2041 s
   PASS  ir           2 of 2 items passed, 2654 s
   PASS  mutants      2 of 2 items passed, 3019 s
   SIGNOFF PASS pre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   check_area_vt: PASS slvt_share: 3.46% of the logic cells, limit 25%
   RESET X CHECK PASS: no control output unknown from 8 core cycles after reset to cycle 600

.. list-table:: Slice figures of the sign-off command
   :header-rows: 1

   * - Figure
     - Run r12 (previous RTL)
     - Run r15
   * - setup at SS, functional mode
     - +18.4 ps
     - +9.8 ps
   * - hold at FF
     - +8.0 ps
     - +6.6 ps
   * - clock slew at TT
     - not in the record
     - 53.4 ps (limit 60)
   * - port-register skew at TT
     - not in the record
     - 20.3 ps (limit 55.6)
   * - IR drop at the power virus, VDD and VSS
     - 0.237% and 0.267%
     - 0.359% and 0.260% (limit 0.6%)
   * - power in the power virus at SS
     - not in the record
     - 45.0 mW, of which the SRAMs take 33.3 mW
   * - wire
     - 482,118 um
     - 501,966 um
   * - mutants caught
     - 30 of 30, 18 of 20
     - 28 of 30 (one more proved equivalent), 18 of 20
   * - lines and branches covered
     - not in the record
     - 97.6% and 96.7%

Chains (14 of 439 flops) and the scan shift simulation passed too.
The power and the drop are estimates, because the SRAMs' power comes only from their Liberty views and the specification's 1.6 mW a macro.
The mutants that survived are 0 (``walk_second`` of the decision unit with ``spent_named`` stuck at 1), 30 (a promoted entry's match in the pending-fill table with ``~retire[i]`` stuck at 0), and in control 92 (the node bank of an exposed tail) and 101 (one bound of the sequencer's issue loop).

Commit 30946f2, after the run's sign-off, extends the pending walk case of ``test=directed``: hits move T1's pending entries to T2 while their fills are held, and the next misses must find T1 spent and then walk T1 past its pending tail.
With mutant 30 applied (the run's mutated netlist, built with the new bench outside the sign-off command), that run fails on every slice (frame 003 expected, 004 seen), and it passes with no mutant.
The slice's sign-off with that bench, at commit ceb7846 on the same database, gave **SIGNOFF PASS** with 27 checks again, and its mutant check caught 30, with 29 of 30 and 18 of 20:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 1868 s
   PASS  gatesim      22 of 22 items passed, 3146 s
   PASS  mutants      2 of 2 items passed, 3394 s
           note: survivor 0 (all): rtl/pre_slice_decide.sv:418: u_decide.spent_named stuck at 1 in '~spent_named', in the logic of u_decide.walk_second
           note: survivor 92 (control): rtl/pre_slice_sequencer.sv:689: 'expose_node[x][1:0] == 2'(b)' stuck at 1, in the logic of u_sequencer.issue_expose
           note: survivor 101 (control): rtl/pre_slice_sequencer.sv:654: bit 0 of a constant inverted in 'j < int'(count)', in the logic of u_sequencer.issue
   SIGNOFF PASS pre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its own checks passed again, and its figures in ``runs/signoff.csv`` are this sign-off's.
The other survivors have no test, for these reasons:

* 101 compares entry 1 of the issue loop with a count above 0 instead of above 1. The sequencer's entry-count proof (``make proof``, which passed on this RTL) shows that an entry waiting for its word lies below the bundle count, so entry 1 in that state already means a count above 1.
* 0 turns off the walk's step to the other list. That step acts only when the named list is not spent while all its entries are pending, and the spent flags follow counts that match the lists whenever a walk may start. This is reasoned, not proved. A probe copy of the RTL saw the step in none of the eleven bench runs.
* 92 issues B2's exposed-tail read on every bank. That read follows a B2 ghost drop, and a probe copy of the RTL counted no B2 drop and no such read in the eleven runs, against 2,001 B1 drops and 1,935 B1 tail reads. That a B2 drop cannot arise is argued from the list counts matching the directory's valid ways, which the bench checks but nothing proves.

The top's draw, in ``.ci/run`` and in the top's sign-off alike, leaves 1, 4, 27 and control 90 in slice logic. For 1 (the free stack's next node written while a push waits), nothing reads the overwritten value before the push writes the same value. For 27 (a B2 tail's arrival matched on bank 2), bank 2's fetch register never holds a B2 tail in the one cycle that the match is looked at. For 4 (bit 58 of a directory SRAM's write data inverted), bit 58 is bit 26 of way slot 1, above the 22 bits of the way that the slot holds: the lookup decodes only bits 21:0 and 53:32, the directory update's capture and write-back carry the bit along, and BIST's March C- writes every word before it reads one. All three are reasoned, not proved. Control mutant 90 (a bundle entry taking an arriving word again) is reasoned equivalent in run r12's record and was not checked.

Top
---

The slice's new views made the top's synthesis run again, with the same netlist as before (15,297 cells), so its floorplan, grid and placement stood. Its tree ran again, because the slice's clock latency had changed (231.9 ps slow, 153.3 ps fast).
Global routing read -59.3 ps before its repair and +36.3 ps of setup and +10.3 ps of hold after the second pass, at 82.1% utilisation with the slices, in 541 s.
Detailed routing ended with no markers on 372,439 um, in 2,131 s.

The ECO's first round found 11 register clock pins of the ring clock over 55 ps of slew, all on two leaf nets of its tree, and could not mend them:

.. code-block:: text

   eco: before: setup WNS 45.9 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: before: hold WNS 2.6 ps TNS 0.0 ps at FF, 34.6 ps at SS, 0 endpoints failing
   eco: before: 11 register clock pins over 55 ps of slew at TT, worst 116.5 ps
   eco: clock driver clkbuf_4_6_0_clk_ring resized from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   eco: clock driver clkbuf_4_6_0_clk_ring (BUFx24_ASAP7_75t_L, PLACED) is fixed or has no larger size in the list
   eco: after: hold WNS -40.7 ps TNS -96.1 ps at FF, -16.0 ps at SS, 5 endpoints failing
   eco: after: 11 register clock pins over 55 ps of slew at TT, worst 218.2 ps

The tree's leaf buffers ``clkbuf_4_6_0_clk_ring`` and ``clkbuf_4_7_0_clk_ring`` stood at y = 32.7 um, beside the ring pins, and their five and six registers of the ring node at y = 156 to 164 um, 125.6 and 129.0 um away, at the end of a wire up the centre channel.
No driver size makes that wire fast, and the five failing hold endpoints were registers on those two nets.
The round also skipped its whole-level reroute, because the clock sizing loop counted with the variable that holds the ECO round and left it at 5.
The run was stopped in the second round.

Commit f5ab935 gives the loop its own counter and puts a leaf buffer (BUFx8) at the centre of the registers of any clock net over the slew target whose registers lie more than 50 um from its driver.
On the routed top, on the placement estimate of the new nets, that left no register clock pin over 55 ps, with 21.3 ps of hold to repair at FF.
On the routed slice the slow clock leaves lie within 1.1 um of their registers, so the step leaves the slice alone.

The slice's ECO, run again because its script had changed, wrote a byte-identical database, so the slice's final database, GDS and views and the top's stages before its ECO stood.

The top's first round with commit f5ab935 put the two leaf buffers in, routed the whole top again and took 2,908 s:

.. code-block:: text

   eco: clock net clknet_4_6_0_clk_ring gets a BUFx8_ASAP7_75t_L at the centre of its 5 registers, 125.6 um from its driver
   eco: clock net clknet_4_7_0_clk_ring gets a BUFx8_ASAP7_75t_L at the centre of its 6 registers, 129.0 um from its driver
   eco: 65 cells added, 46 resized or moved, 0 swapped in flavour, 0 removed, 222 nets rerouted
   eco: wires of all 18639 routed signal nets dropped for a full detailed route
   eco: after: setup WNS 55.5 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: after: hold WNS 1.1 ps TNS 0.0 ps at FF, 30.5 ps at SS, 0 endpoints failing
   eco: after: slew misses on 19 pins at SS, 18 at TT, 18 at FF
   eco: after: 0 register clock pins over 55 ps of slew at TT, worst 43.0 ps

The second round (1,976 s) put chains of BUFx16f stages on 18 loads of 17 long nets up the channels between the slice columns, the scan enable among them, and gave 154 drivers near the slew limit their SLVT flavour, which left one pin, ``wire7790/A``, at 342.8 ps against 320. The third (1,571 s) put one more stage on that net, and the fourth found nothing to repair:

.. list-table:: The top's ECO rounds, commit f5ab935
   :header-rows: 1

   * - After round
     - Setup at SS
     - Hold at FF
     - Slew pins at SS
     - Worst clock slew at TT
     - Edits
   * - 1
     - +55.5 ps
     - +1.1 ps
     - 19
     - 43.0 ps
     - 65 cells added, 46 resized or moved, 222 nets rerouted, the whole top routed again
   * - 2
     - +54.9 ps
     - +6.2 ps
     - 1
     - 43.1 ps
     - 52 cells added, 1 resized, 154 flavour swaps, 76 nets rerouted
   * - 3
     - +54.9 ps
     - +6.2 ps
     - 0
     - 43.1 ps
     - 1 cell added, 1 flavour swap, 2 nets rerouted
   * - 4
     - no repair
     -
     -
     -
     -

Every round ended with no router marker and no net without wires.

The final top has 17,960 cells of its own (14,179 logic cells without buffers, 3,781 buffers, 2,951 flops), 1.24% SLVT:

.. code-block:: text

   func slow: setup WNS 54.9 ps TNS 0.0 ps, hold WNS 36.3 ps TNS 0.0 ps
   func fast: setup WNS 281.3 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps

.. image:: ../doc/images/pre_top_route_r15.png
   :width: 480

The picture shows the final top, with the eight slices beside the spine.

Top sign-off and own checks
---------------------------

The run went on at commit ceb7846 (only documents and the bench changed after f5ab935), from a fresh clone on the same build folder.
Every stage stamp held; only the final reports, which then hung on the files' dates, ran again.
Both sign-offs then started together, and the top's first sign-off ended **SIGNOFF FAIL** with 26 checks passed:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 460 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 153 STEP 2428 ;; see .../signoff/pre_top/routing/tile17-1.log
   FAIL  levels       0 of 1 items passed, 0 s
           fail pre_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL pre_top (not signed off): 26 passed; failed: routing, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The kernel had ended one of the routing check's OpenROAD sessions for want of memory (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:8011412kB``), while the slice's sign-off, the top's own checks and timing sessions of the top's final database, run by hand, ran beside it.
The levels check and the power check had found no finished slice run: the slice's sign-off, started less than a minute earlier, had emptied ``build/signoff/pre_slice`` and wrote its report 17 minutes before the top's ended. So the top's power counted each slice at 0 mW (7.67 mW in all), and its IR drop (0.413% VDD, 0.428% VSS) left out the slices' current.
Commit d6f9cfe makes ``make signoff`` start the top's sign-off only once the slice's has ended.

The top's sign-off command was then run again alone, on the same databases and with the slice's report of this run in place, and gave **SIGNOFF PASS**:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 96 s
   PASS  slack        45 of 45 items passed, 97 s
   PASS  bench        15 of 15 items passed, 561 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  lvs          7 of 7 items passed, 942 s
   PASS  power        4 of 4 items passed, 1480 s
   PASS  gatesim      22 of 22 items passed, 1627 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  mutants      2 of 2 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 3790 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The power check now counts each slice with the 45.04 mW of its own run, 368.0 mW for the engine.
The top's figures: setup +53.6 ps at SS in the functional and BIST modes, hold +5.4 ps at FF in shift mode and +6.0 ps in the functional mode, clock slew 43.1 ps at TT, port-register skew 47.2 ps, 17,962 placed cells of its own, lines 97.7% and branches 96.9% covered, and mutants 27 of 30 and 19 of 20, with survivors 1, 4, 27 and control 90 as in ``.ci/run``'s draw.
The top's own checks passed: the chains (120, the top's own 8 from chain 112 on), the shift simulation through all 120 chains, the SLVT share (1.24% against 25%) and the reset check of both levels' final netlists.
Flat timing of both levels' final netlists, one corner a session, passed in every mode:

.. code-block:: text

   flat_timing: SS func  setup WNS      9.8 ps  TNS         0.0 ps  worst across slice pins 102.8 ps
   flat_timing: SS func  hold  WNS     26.9 ps  TNS         0.0 ps  worst across slice pins 82.0 ps
   flat_timing: SS shift setup WNS    487.5 ps  TNS         0.0 ps  worst across slice pins 6111.8 ps
   flat_timing: SS bist  setup WNS      9.8 ps  TNS         0.0 ps  worst across slice pins 102.8 ps
   flat_timing: FF func  hold  WNS      6.3 ps  TNS         0.0 ps  worst across slice pins 38.3 ps
   flat_timing: FF shift hold  WNS      5.6 ps  TNS         0.0 ps  worst across slice pins 38.3 ps
   flat_timing: FF bist  hold  WNS      6.3 ps  TNS         0.0 ps  worst across slice pins 38.3 ps
   flat_timing: PASS

So flat hold at FF (+5.6 ps) comes within 1 ps of the slice's own (+6.6 ps) and the top's (+5.4 ps).
The clock skew check:

.. code-block:: text

   clock_skew: scope  corner    skew ps    limit      aim  verdict
   clock_skew: slice  SS           62.6       80       50  PASS
   clock_skew: top    SS            7.4     none       25  info
   clock_skew: flat   SS           81.8      100       75  PASS
   clock_skew: slice  FF           56.6       80       50  PASS
   clock_skew: top    FF            6.0     none       25  info
   clock_skew: flat   FF           63.0      100       75  PASS

The script does not measure the ring clock, which only the top carries. OpenSTA's ``report_clock_skew`` on the final top, in the functional mode with the SPEF, reads 81.4 ps between launching and capturing ring registers at SS (``u_ring_node.forward[3]_reg`` at 238.0 ps against ``u_ring_node.queue_tail_q[3]_reg`` at 156.6 ps) and 53.1 ps at FF, latencies alone, below the 100 ps allowed through the hierarchy; no limit of its own covers the ring clock.
Through the hierarchy the latest sinks at SS are slice 4's and slice 0's directory SRAM 2 (566.6 ps) and the earliest the top's BIST synchroniser (484.9 ps).

The top's IR drop at the power virus, with each slice's 45.04 mW, is 1.507% on VDD and 1.454% on VSS against 1.8%, worst over slices 3 and 5, and the sum with the slice's worse rail is 1.866% against 2.4% (``scripts/combined_ir.py``):

.. code-block:: text

   rail     slice %     top %     sum %   limit %   x1.25 %   limit %  result
   VDD        0.359     1.507     1.866      2.40     2.332      3.00  pass
   VSS        0.359     1.507     1.866      2.40     2.332      3.00  pass
   combined_ir: PASS

The script takes each level's worst rail for both rails. The worst points (``make ir-maps``):

.. code-block:: text

   level      rail   points  mean mV  worst mV  worst %      x um      y um  instance
   pre_slice  VDD    154219    0.213     2.260    0.359    94.878   109.350  clkbuf_5_27_0_clk_core_regs
   pre_slice  VSS    154219    0.213     1.635    0.260    21.654    95.580  clkbuf_leaf_65_clk_core_regs
   pre_top    VDD    157150    0.979     9.495    1.507   483.408   277.107  u_slice3
   pre_top    VSS    157150    0.970     9.162    1.454   210.384    94.527  u_slice5

The top's check draws each slice's current at its centre, so its worst points are slice centres; the eastern column (slices 3 and 7) lies farthest from the feed points on VDD.
No fix was made for them: both levels and their sum are within their limits.

.. image:: ../doc/images/pre_top_VDD_r15.png
   :width: 480

.. image:: ../doc/images/pre_slice_VDD_r15.png
   :width: 320

The maps show the drop of the top's and the slice's VDD; ``doc/images/*_VSS_r15.png`` hold the VSS maps.

The hand-off set was built from the final databases and every view read back (``handoff: PASS``); the top's views time the top at SS with +53.3 ps of setup and at FF with +6.0 ps of hold in the functional mode.

The final stage's own report of the top had read -22.86 ps as its worst hold slack.
That stage extracted the routed wires and wrote them out but never read them into the timer, so it timed the top with wires of no load; a session on the final database that leaves out the SPEF gives the same -22.86 ps, and with the SPEF read into each corner it gives +6.0 ps at FF and +36.3 ps at SS, as the sign-off's slack check has it.
Commit d6f9cfe reads the SPEF into both corners in the final stage.
Its final stage, run by hand on this run's ECO databases of both levels, wrote byte-identical final databases, netlists and DEF, and SPEF that differ only in their date line; its report reads +9.84 ps of setup and +6.63 ps of hold for the slice and +53.31 ps and +6.58 ps for the top, in the flow's constraints.

Checks on the way
-----------------

``.ci/run`` on a clean clone of commit f50a2fa, with an empty HOME and the sign-off command at version 1.6d, passed in 2,295 s at low priority beside this run.
On a clean clone of commit aeeaf7f, with an empty HOME and the machine otherwise idle, it passed in 1,503 s, with the same top survivors.
The top's mutants gave 27 of 30 and 19 of 20, with survivors 1, 4, 27 and control 90, and its last step, the reset check's bad case, failed as it must.

Not run or not shown
--------------------

* The first attempt's markers of the slice ECO at commit f1734ba were not classified one by one, and whether routing around the edits could pass with the clock nets left alone was not tried.
* The tree stage's placement of the ring clock's leaf buffers was not changed; the ECO mends their nets after routing.
* The slice's hold at FF (+6.6 ps) stays short of the 8 ps that the ECO keeps for flat timing; flat timing passed with +5.6 ps.
* The survivors above have no test; 0, 92, and the top's 1, 4, 27 and 90 are reasoned, not proved.
* The run is not one run of one commit from an empty folder, so release 1.1 is not declared.
