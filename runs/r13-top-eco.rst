r13: the top's ECO in rounds
============================

Run r12's top of this RTL routed with no markers and +40.3 ps of setup, but its ECO stopped on 63 router markers, so no final top existed (``runs/r12-top-repair.rst``).
This record covers the ECO trials that changed the flow, a trial sign-off of the top that they built, and run r13, a clean ``make signoff`` that was stopped after the slice's ECO.
Release 1.1 is not declared: no single ``make signoff`` of one commit has yet built both levels of this RTL.

ECO trials
----------

The trials ran the ECO stage alone, in a checkout of their own, on the routed top of run r12's placement (``6_2_route.odb`` of commit 64a0154, with its extracted parasitics) and run r12's slice views, at 12 threads.
A clean run of the same flow builds the same routed top, because the flow before the ECO is unchanged and runs repeat exactly at a fixed thread count. Run r13 (below) confirms this for the slice's stages, not yet for the top's.

Reading the 84 slew pins of the routed top showed three kinds of net:

* a slice's scan output driving a long net to the buffer that the placement-estimate repair had put for it, 53 um away (``u_slice1/scan_out[1]``, 2,849 ps at that buffer);
* chains of ``wire`` buffers that the placement-estimate repair had put on the straight line across a slice, which legalisation then carried into the channels beside it, so that each stage runs round the slice (``wire6434`` to ``wire6433``, 2,173 ps);
* input ports' BUFx2 and BUFx3 driving a net up the whole height of a slice row (``input229`` to ``u_slice6/scan_in[11]``, 522 ps at the driver).

The slices block M1 to M6 and the top routes up to M7, an upright layer, so a routed net crosses a slice only upright, where the Steiner estimate that the repair uses runs straight across it.
The 63 stuck markers of run r12's ECO sat where its router kept the old wires around the edits; the routing stage, which routes the whole top from its global routes, had met none on the same placement.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Trial
     - ECO
     - Result
   * - round 1 (commit 0656417)
     - repair_design, then a BUFx16f for each net that still misses: the new size of a buffer driver, or a new buffer beside a slice's pin; the wires of all 18,312 signal nets dropped and the whole top routed again from its global routes
     - 46 cells added, 55 resized or moved, 200 nets changed; 0 markers on 375,303 um; setup +43.9 ps, hold +4.8 ps; 15 slew pins at SS (the worst 1,271 ps at ``wire6520/A``) and 4 capacitance pins; 1,669 s
   * - round 2, first form
     - on round 1's extracted wires: larger buffer drivers, and a buffer halfway along an L-shaped path for a long wire; routed around the edits
     - 8 cells added, 12 resized or moved, 38 nets; 0 markers; setup +44.5 ps, hold +5.6 ps; 4 slew pins, the worst 498.6 ps at ``wire6556/A``, whose halfway buffer stood across a slice from its load
   * - round 2, stages
     - a long wire's buffers one for each 100 um along the shortest path whose horizontal runs stay off the slices, through a channel where needed
     - 14 cells added, 12 resized or moved, 45 nets; 0 markers; setup +41.7 ps, hold +5.8 ps; 2 slew pins on nets that the round had not changed (``input188/Y`` 329.3 ps, ``wire6449/A`` 321.8 ps)
   * - rounds 2 and 3 of commit 87cf534
     - also every buffer driver of a net above 304 ps (95% of the limit) resized to BUFx16f
     - round 2: 134 resized or moved, 285 nets, 0 markers, 1 slew pin (``wire6449/A`` 322.0 ps); round 3 buffered it, and its reroute put ``output314/A``, which it had not changed, at 386.8 ps
   * - rounds 2 and 3 of commit 3f83254
     - the driver of a net above 288 ps (90% of the limit) takes its SLVT flavour in place, so that its cell and wires stay
     - round 2: 14 cells added, 12 resized or moved, 144 swapped in flavour, 45 nets rerouted; 0 markers on 372,201 um; setup +42.1 ps, hold +5.2 ps; no slew or capacitance pin at any corner; 2,722 s beside other runs. Round 3 found nothing to repair

Round 1 of the trials ran with the script of commit 0656417. The later commits changed the first round's code without meaning to change what it does (one split procedure for both rounds, a driver only ever resized upward, the count of capacitance misses), but the first round of commit 3f83254 was not run again.

.. code-block:: text

   eco: before: setup WNS 42.1 ps TNS 0.0 ps at SS, 0 endpoints failing
   eco: before: hold WNS 5.2 ps TNS 0.0 ps at FF, 35.3 ps at SS, 0 endpoints failing
   eco: before: slew misses on 0 pins at SS, 0 at TT, 0 at FF
   eco: before: 0 register clock pins over 55 ps of slew at TT, worst 46.0 ps
   eco: nothing to repair, the database is left unchanged

The flow of commit 3f83254 therefore routes the whole top after the first round's edits and runs up to five rounds, each in a session of its own on the last round's extracted wires; a round that finds nothing writes nothing and the rest are left out. The slice keeps one round that routes around its edits.

Trial sign-off of the top
-------------------------

The trial top was taken on from the ECO's database in a clone of commit 3f83254, with run r12's slice databases and views: ``make LEVEL=pre_top final gds`` with the earlier stages held as built, then ``signoff run signoff/pre_top.toml`` into a folder of its own, without ``--record``, and beside it the top's own checks, flat timing and skew.
This is not the clean run that release 1.1 needs, and nothing of it is in ``runs/signoff.csv``.

.. image:: ../doc/images/pre_top_route_eco_trial.png
   :width: 480

The picture shows the final top of the ECO trial, with each slice column's scan pins at the foot of a channel.

.. code-block:: text

   SIGNOFF FAIL pre_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3283 s
   FAIL  levels       0 of 1 items passed
           fail pre_slice: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.042132 hold_slack_ns=0.002537 ... power_mw=7.7344 ...

All 27 other checks passed, the goals among them (2.000 cycles a hit, 3.456 a miss, 8 cycles of latency). Setup is met by 42.1 ps at SS and hold by 2.5 ps at FF. The worst setup path runs from ``g_link[4].u_victim.head_valid_q_reg/QN`` to ``u_victim1.entry_q[16]_reg/D``, and the worst hold path from the port ``fill1_frame[9]`` to ``u_fill1.skid_q[9]_reg/D``.
The two failures come from how the trial was run, not from the layout:

* ``levels`` wants the slice's own sign-off of the same GDS under ``build/signoff``, which the trial folder did not hold. For the same reason the power check counted the slices at 0 mW (7.7 mW in all, against 361 mW in run r8, where each slice counted with its own run's 44.26 mW), so this run's IR drop of 0.362% and 0.379% leaves out the slices' current through the top's grid.
* ``record`` compares the figures with run r8's rows of ``runs/signoff.csv``, since the trial ran without ``--record``.

A second run of only power, IR and levels (``--only power,ir,levels``, in a folder of its own) with a copy of run r12's slice sign-off under ``build/signoff/pre_slice`` did not change this: the command did not take that copy as a run of its own on this GDS, so levels failed again and the slices still counted at 0 mW. The top's IR drop with the slices' current, the combined IR and the IR maps were therefore not measured. In ``make signoff`` both levels are signed off into ``build/signoff``, where run r8's top counted each slice with its own run's power.

The top's mutants caught 27 of 30 and 18 of 20 in control; the survivors are run r12's (1, 4 and 27, argued equivalent in run r9's record; control 90, reasoned equivalent; control 97, the listed miss).
The own checks passed: chains and the shift simulation, 1.21% SLVT of the top's logic cells and the four-state reset check. Flat timing passed in every mode, with setup +18.4 ps and hold +29.3 ps at SS and hold +2.6 ps at FF.
The clock skew check failed:

.. code-block:: text

   clock_skew: scope  corner    skew ps    limit      aim  verdict
   clock_skew: slice  SS           80.8       80       50  FAIL
   clock_skew: top    SS           19.2     none       25  info
   clock_skew: flat   SS          103.9      100       75  FAIL
   clock_skew: slice  FF           72.0       80       50  PASS
   clock_skew: top    FF           17.1     none       25  info
   clock_skew: flat   FF           90.6      100       75  PASS

The slice of runs r10 and r12 had not met this check before, since neither run reached the top's sign-off, where ``make signoff`` runs it. Its sinks' late clock arrivals at SS spread from 274.4 ps (``u_regs.count_misses[10]_reg``) to 355.2 ps (the node bank SRAM ``g_node[0].u_node.u_ram``), with registers of the sequencer's staging buffer at 350 to 352 ps.
A reading of the same slice's final database with its parasitics at SS (one ``openroad`` session) found the 128 earliest sinks all behind the statistics counters' clock gate (``u_regs.counter_clk``), at 274.4 to 277.0 ps; the next earliest, behind the pending table's gate (``u_pending.frame_clk``), arrive at 289.3 ps, so without the counters' branch the spread would be 65.9 ps.
The fix therefore lies in the slice's clock tree, where the tree builder leaves that gated branch about 15 ps early, and it rebuilds both levels.

Run r13
-------

``make signoff RUN=r13`` was started on fresh clones with ``build/`` linked to an empty folder and an empty HOME four times, at 19:12, 19:55, 20:56 and 21:12 UTC, on commits 0656417, 57d6ab1, e11d8c8 and 87cf534, and each was stopped when a trial changed the top's ECO again.
The last was stopped at 23:05 UTC after the slice's ECO, because the trials had shown that its top's third round leaves a slew pin.
Its slice databases ``4_place.odb``, ``5_2_cts.odb``, ``6_1_groute.odb``, ``6_2_route.odb`` and ``6_3_eco.odb`` are byte-identical to run r12's, so the restructured ECO script leaves the slice as it was. The slice was not signed off again in run r13; run r12's SIGNOFF PASS stands for these databases.

``.ci/run`` on a clean clone of commit 3f83254, with an empty HOME, ran to its end without an error in about 21 minutes, beside the trial's second IR run.

Not run
-------

* One clean ``make signoff`` of commit 3f83254 or later, which release 1.1 needs. At 12 threads the slice takes about 1 hour 50 minutes to its views, the top's stages before the ECO about 1 hour 15 minutes, the ECO's rounds about 1 hour and the top's sign-off about 1 hour, so the run needs a session's first five and a half hours.
* The first round of commit 3f83254's ECO on the top (its trial ran with the script of commit 0656417).
* The top's IR maps, combined IR and hand-off set for this RTL, and a slice clock tree that meets the skew limit.
