Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) in mode ``func``, in ns. Placement figures use estimated
parasitics and ideal clocks. Area is the placed instance area with the
SRAMs, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
   * - r01_place
     - e880c83
     - detailed placement, then a trial repair_timing
     - -6.165 (+0.018 after repair)
     - -540.1 (0.0 after repair)
     - -0.671 (not repaired)
     - 13.9% of tiles (placer's estimate)
     - not run
     - 58,964
     - 1,284,455
   * - r02_place
     - a13d18c
     - detailed placement, then a trial repair_timing
     - -3.30 (+0.01 after repair)
     - -116.4 (0.0 after repair)
     - -0.67 (not repaired)
     - 13.8% of tiles (placer's estimate)
     - not run
     - 51,977
     - 1,233,530
   * - r03_grt
     - 72aae43 (flow scripts as then in the working tree)
     - clock tree and global route
     - +0.001 at global route
     - 0.0
     - +0.050
     - 0 (global route)
     - not run
     - 54,588
     - 1,332,680
   * - r04_route
     - 72aae43
     - GDS and a whole sign-off run
     - -0.027 (sign-off, extracted)
     - -0.027
     - -0.066 (slow corner, 24 endpoints)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 55,309
     - 1,336,855
   * - r05_eco
     - 203480b
     - ECO on r04, GDS and a whole sign-off run
     - -0.122 (sign-off, 2 endpoints)
     - -0.211
     - +0.012
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 55,851
     - 1,344,935
   * - r06_eco
     - 2337e4e
     - ECO on r04 from the extracted layout, GDS and a whole sign-off run
     - -0.103 (sign-off, 2 endpoints)
     - -0.107
     - +0.107 (fast corner)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 56,040
     - 1,348,048
   * - r07_eco
     - 2337e4e plus a trial change (not kept)
     - ECO on r04 with every wire over 500 um split, GDS
     - -1.954 (flow's own report)
     - -40.54
     - +0.037
     - 0 (global route)
     - 0 (router)
     - 56,475
     - not judged by sign-off
   * - r08_eco
     - d6c50af, c329c86
     - flow with the corner-scaled wire estimates, stopped in the ECO
     - -0.64 (ECO's extraction of the route)
     - -0.64
     - -0.11 (ECO's extraction, before repair)
     - 0 (global route)
     - not run
     - not counted
     - not judged by sign-off
   * - r09_signoff
     - cb615fa
     - ``make signoff`` from a clean checkout: GDS, whole sign-off run, own checks
     - +0.599 (sign-off, extracted)
     - 0.0
     - +0.089 (fast corner)
     - 0 (global route)
     - router 0; sign-off 9,789 router markers and 49,802 deck markers from patches lost in the ECO
     - 56,143
     - 1,360,410
   * - r10_signoff
     - 3b9eaa5 (ECO script of 54ab915; earlier stages from the r09 build, inputs unchanged)
     - ECO, GDS, whole sign-off run: SIGNOFF PASS; own checks passed
     - +0.598 (sign-off, extracted)
     - 0.0
     - +0.083 (fast corner)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 56,165
     - 1,360,702
   * - r11_trial
     - 8b15ace to 10275b0
     - clean clone through the ECO, trial of the transition limit, SRAM strips, synthesis without ABC buffers, decaps; not signed off
     - +0.60 (ECO's extraction after its routes)
     - 0.0
     - +0.13 (ECO's extraction after its routes)
     - 0 (global route)
     - router 0
     - not counted
     - not counted
   * - r12_release
     - d39c89b (base stages built at 10275b0, inputs unchanged)
     - ``make signoff`` from a fresh clone beside the lock: GDS, views, whole sign-off run SIGNOFF PASS with lock and rebuilt; own checks passed; ``--release`` run
     - +0.702 (sign-off, extracted)
     - 0.0
     - +0.104 (fast corner, mode shift)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 56,545
     - 1,358,279
   * - r13_release
     - fb4bc09 (route stage built at ed5d3a8, ECO at 68c1a93, inputs unchanged after)
     - ``make signoff`` from a fresh clone beside the lock: decaps before detailed routing, incremental ECO (562 nets routed again), views with the plain SDC; whole sign-off run SIGNOFF PASS with lock and rebuilt; own checks passed; ``--release`` run
     - +0.567 (sign-off, extracted)
     - 0.0
     - +0.117 (fast corner, mode shift)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 56,573
     - 1,358,495
   * - r14_release
     - 0c86a90 (ECO built from the scripts of 036ce83, inputs unchanged after)
     - release 1.2: functional ECO on r13's final database (845 cells added, 0 moved, 2,195 nets routed again); views of release 1.2; ``make signoff`` with both configurations side by side; SIGNOFF PASS for release 1.2 (31 passed, frozen and goals included) and release 1.1 (30 passed); own checks of both passed; ``--release`` run on release 1.2 (32 passed)
     - +0.184 (sign-off, extracted)
     - 0.0
     - +0.115 (fast corner, mode shift)
     - not run (incremental routing)
     - 0 (router and KLayout deck)
     - 57,118
     - 1,367,215
   * - r15_read
     - 1ba8455 (release 1.2's database of r14)
     - release 1.2 timed at 5.714 ns with r14's sign-off parasitics: failing endpoints by class and cause, reset tree, clock gates, SRAM lead windows
     - -1.244 (at 5.714 ns, sign-off parasitics)
     - -65.97
     - not read
     - not read
     - not read
     - 57,118
     - 1,367,215
   * - r16_grade
     - first grade commit to d82b96b, 7 threads
     - the 175 MHz grade to GDS: reset tree, gate copies, SRAM lead 1.0 ns; placed -0.22 (3.9% of the period); sign-off trial on its database: slack passed (+0.297 / +0.111), clock slew 222 ps typical, bench at 5.714 ns failed on the locked bench's schedule
     - +0.30 (ECO's extraction after its routes)
     - 0.0
     - +0.11 (ECO's extraction)
     - 0 (global route)
     - router 0, KLayout deck 0 (trial sign-off)
     - 57,752
     - 1,376,179
   * - r17_proofs
     - ed7f4a0
     - mutant proofs on releases 1.1 and 1.2's RTL, and the proof of the held request words' two-period bound (``formal/handshake.sby``); no flow stage
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
   * - r18_release
     - 3732180 (releases built at 53b3d8d to 643a38d, the grade at 829736a and from its clock tree at 9c853cb, inputs unchanged after)
     - ``make signoff`` of releases 1.1, 1.2 and the 175 MHz grade from a fresh clone with an empty ``build/``: SIGNOFF PASS for 1.1 (30) and 1.2 (31) with r14's figures; the grade meets setup and hold at 5.714 ns but fails clocks (one pin 159.7 ps), power and ir (no workload at 5.714 ns with the locked bench), listed in ``signoff/pending``
     - +0.303 (grade, sign-off, extracted)
     - 0.0
     - +0.139 (grade, fast corner, mode shift)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 57,773
     - 1,376,823
   * - r19_grade
     - e97eaf3 (the grade's clock tree to views at a70a41d, sign-off at 73e6c2a, ``--release`` at e97eaf3; r18's synthesis and placement)
     - the 175 MHz grade from its clock tree (``clock_spread.tcl`` splits leaves with a dummy load) and signed off with the grade's bench at 5.714 ns: SIGNOFF PASS ldv_top_175 (31, and 32 with ``--release``); clock slew 62.8 ps, power 75.30 mW, drop 0.173%
     - +0.301 (sign-off, extracted)
     - 0.0
     - +0.083 (fast corner, mode shift)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 57,801
     - 1,377,294
   * - r20_clean
     - a0e68ea
     - the 175 MHz grade alone from an empty ``build/`` in a fresh clone (61 min at 8 threads): r19's figures and views byte for byte; SIGNOFF PASS ldv_top_175 (31, and 32 with ``--release``), own checks passed, ``runs/signoff.csv`` unchanged
     - +0.301 (sign-off, extracted)
     - 0.0
     - +0.083 (fast corner, mode shift)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 57,801
     - 1,377,294
   * - r21_release (grade)
     - 764cb38 (built from an empty ``build/`` at 396b371, sign-off at c3a5dee)
     - release 2.1: the 175 MHz grade with the mended conditioner, laid out anew to GDS and signed off: SIGNOFF PASS ldv_top_175 (31, and 32 with ``--release``); power 74.98 mW, drop 0.157%, clock slew 82.9 ps
     - +0.268 (sign-off, extracted)
     - 0.0
     - +0.143 (fast corner)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 58,025
     - 1,380,676
   * - r21_release (140 MHz)
     - 396b371
     - release 1.3 laid out anew from synthesis; route stage clean, ECO still in its antenna rounds at landing, so no sign-off
     - +0.49 (ECO, before its repairs)
     - not read
     - -0.06 (ECO, before its repairs)
     - 0 (global route)
     - 0 (route stage)
     - not read
     - not read
   * - r22_release
     - 24d122a (r21's route stage from 396b371; ECO and clock leaf stage at 5b31f19, sign-off at 3fcca29)
     - release 1.3 at 140 MHz: the ECO with its own antenna rounds (48 min where r21's had not ended), a clock buffer in front of two far clock sinks, and signed off: SIGNOFF PASS ldv_top (30); power 59.86 mW, drop 0.141%
     - +0.195 (sign-off, extracted)
     - 0.0
     - +0.095 (fast corner, mode shift)
     - 0 (global route)
     - 0 (router and KLayout deck)
     - 57,115
     - 1,370,354
