Runs
====

Each row is one run of the flow on the full design.
Timing is setup at SS and hold at FF in the functional mode, with the specification's uncertainty and 5% derates: at placement with ideal clocks in r1, with the built trees and extracted parasitics from r2 on.
Overflow is global routing's, and DRC is the detailed router's marker count.
``runs/signoff.csv`` holds the main figures of each level's last full sign-off run, written by ``signoff run --record`` (run r15 for both levels).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r1
     - pre_slice
     - detailed placement
     - 4.2
     - 0.0
     - 8.6
     - not run
     - not run
     - 7,765.8
     - :doc:`r1-first-placement`
   * - r1
     - pre_top
     - detailed placement
     - 3.2
     - 0.0
     - 10.0
     - not run
     - not run
     - 1,697.0 (own cells)
     - :doc:`r1-first-placement`
   * - r2
     - pre_slice
     - GDS, full sign-off
     - -19.5
     - -435.6
     - 3.7
     - 0
     - 0
     - 7,972.8
     - :doc:`r2-first-route`
   * - r2
     - pre_top
     - GDS
     - -192.5
     - -21,716.8
     - -13.2
     - 0
     - 0
     - 2,823.1 (own cells)
     - :doc:`r2-first-route`
   * - r3
     - pre_slice
     - GDS, full sign-off
     - -10.9
     - -31.7
     - 3.2
     - 0
     - 0
     - 7,983.5
     - :doc:`r3-rtl-freeze`
   * - r4
     - pre_slice
     - GDS, sign-off run (partly read)
     - -12.0
     - -83.1
     - 5.7
     - 0
     - 0
     - 8,049.7
     - :doc:`r4-flow-constraints`
   * - r4
     - pre_top
     - global route (first route before repair; the reroute after repair stopped with GRT-0116 in the first attempt and detoured nets by about a millimetre in the second)
     - -217.7
     - -60,035.6
     - -93.3
     - 0 before repair, 5 after
     - not run
     - 2,774.6 (own cells, after the tree)
     - :doc:`r4-flow-constraints`
   * - r5
     - pre_slice
     - GDS, full sign-off (SIGNOFF PASS), recorded
     - +3.0
     - 0.0
     - 8.0
     - 0
     - 0
     - 7,968.1
     - :doc:`r5-eco-channel-tap`
   * - r5
     - pre_top
     - GDS, full sign-off (SIGNOFF FAIL, 23 passed), recorded
     - -12.4
     - -27.5
     - 0.2
     - 0
     - 0
     - 2,391.7 (own logic cells)
     - :doc:`r5-eco-channel-tap`
   * - r6a
     - pre_top
     - GDS without the ECO (its ECO stopped on 56 router markers), full sign-off (SIGNOFF FAIL, 21 passed), not recorded
     - -35.4
     - -1,847.7
     - -3.7
     - 0
     - 0
     - 2,385.7 (own logic cells)
     - :doc:`r6-register-trunk`
   * - r6b
     - pre_top
     - GDS, timing group of the sign-off (passed but for stale pending rows)
     - +12.5
     - 0.0
     - 7.3
     - 0
     - 0
     - not measured
     - :doc:`r6-register-trunk`
   * - r7
     - pre_slice
     - GDS from a clean checkout, full sign-off (SIGNOFF PASS, 27 passed), recorded; release 1.0
     - +3.0
     - 0.0
     - 8.0
     - 0
     - 0
     - 7,968.1
     - :doc:`r7-release`
   * - r7
     - pre_top
     - GDS from a clean checkout, full sign-off (SIGNOFF OPEN, 27 passed, goals open), recorded; release 1.0
     - +12.5
     - 0.0
     - 7.3
     - 0
     - 0
     - 2,392.8 (own logic cells)
     - :doc:`r7-release`
   * - r8
     - pre_slice
     - GDS, full sign-off (SIGNOFF PASS, 27 passed), recorded; bundle sequencer
     - +13.7
     - 0.0
     - 7.9
     - 0
     - 0
     - 7,889.2
     - :doc:`r8-bundle-sequencer`
   * - r8
     - pre_top
     - GDS, full sign-off (SIGNOFF OPEN, 27 passed, goals open), recorded
     - +1.1
     - 0.0
     - 5.5
     - 0
     - 0
     - 2,391.4 (own logic cells)
     - :doc:`r8-bundle-sequencer`
   * - r9
     - pre_slice
     - global routing of commit 42e0514 (turned directory, read-ahead, 14 chains, fitted wire estimate), stopped in repair
     - -436.3 before repair
     - not reached
     - -29.9 before repair
     - 0
     - not run
     - 8,637.3
     - :doc:`r9-turned-directory`
   * - r9
     - pre_slice
     - global routing of commit 799f371 (without the read-ahead), after repair
     - -0.1
     - -0.1
     - 3.4
     - 0
     - not run
     - 8,119.7
     - :doc:`r9-turned-directory`
   * - r9
     - pre_top
     - detailed route of commit 5b2eb12 (credited distribution) on run r8's slice views, no ECO
     - +25.6
     - 0.0
     - 6.4
     - 0
     - 0
     - 2,970.7 (all own cells)
     - :doc:`r9-turned-directory`
   * - r10
     - pre_slice
     - sign-off of commit 43b2007 from a clean clone (SIGNOFF PASS)
     - +18.4
     - 0.0
     - 8.0
     - 0
     - 0
     - 8,037.7
     - :doc:`r10-rebuild`
   * - r10
     - pre_top
     - global routing of commit 8fe5312 on run r10's slice views, stopped in repair (``GRT-0183``)
     - -101.5 before repair
     - not reached
     - 4.7 before repair
     - 0
     - not run
     - not reached
     - :doc:`r10-rebuild`
   * - r12
     - pre_slice
     - sign-off of commit 749dca3 from a clean clone at 12 threads, byte-identical to r10 (SIGNOFF PASS)
     - +18.4
     - 0.0
     - 8.0
     - 0
     - 0
     - 8,037.7
     - :doc:`r12-top-repair`
   * - r12
     - pre_top
     - detailed route of commit 64a0154 on run r12's placement and run r10's slice views, before the ECO
     - +40.3
     - 0.0
     - -0.1
     - 0
     - 0
     - 2,902.6 (all own cells, at global routing)
     - :doc:`r12-top-repair`
   * - r13
     - pre_slice
     - clean ``make signoff`` of commit 87cf534, stopped after the ECO; every database byte-identical to r12
     - +18.5 after the ECO
     - 0.0
     - 8.0
     - 0
     - 0
     - 8,037.7
     - :doc:`r13-top-eco`
   * - r13
     - pre_top
     - ECO trial of commit 3f83254's rounds on run r12's routed top, then final, GDS and a trial sign-off
     - +42.1
     - 0.0
     - 5.2
     - 0
     - 0
     - 34,417.2 (with filler and decap cells)
     - :doc:`r13-top-eco`
   * - r14
     - pre_slice
     - trial of commit 2e55101, stopped in detailed routing
     - +13.3 at global routing
     - 0.0
     - 9.5
     - 0
     - not reached
     - 8,303.1 (at global routing)
     - :doc:`r14-fault-mends`
   * - r15
     - pre_slice
     - release run of commits 80fabbf to f5ab935: final database, GDS and views, SIGNOFF PASS
     - +9.8
     - 0.0
     - 6.6
     - 0
     - 0
     - 8,398.6 (at global routing)
     - :doc:`r15-release-run`
   * - r15
     - pre_top
     - release run, commit 523231b: detailed routing and the first ECO round; stopped in the second round on ring clock slew
     - +46.0 after the first ECO round
     - 0.0
     - -40.7
     - 0
     - 0
     - 2,924.4 (at global routing, own cells)
     - :doc:`r15-release-run`
   * - r15
     - pre_top
     - release run, commit f5ab935: ECO in four rounds, final database and GDS; at commit ceb7846 SIGNOFF PASS (second run of its sign-off command), own checks and flat timing pass
     - +53.6 (sign-off), +54.9 (ECO)
     - 0.0
     - 6.0
     - 0
     - 0
     - 34,417.2 (with filler and decap cells)
     - :doc:`r15-release-run`
