Runs
====

Each row is one run of the flow on the full design (NUM_BRANCHES = 3, ten SRAMs, die 170.1 x 272.16 um). Timing is at SS for setup and FF for hold, with 5% OCV, 27 ps setup and 8 ps hold uncertainty, with ideal clocks through placement and propagated clocks after the tree. Routed figures are on extracted parasitics. Overflow is the global router's and DRC the detailed router's count. Records of the runs that decided something are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
     - record
   * - R01
     - synthesis, stock abc mapping
     - 
     - 
     - 
     - 
     - 
     - 72,875
     - 10,165
     - 
     - ``r01_r03_stock_mapping.rst``
   * - R02
     - global placement, stock mapping
     - -401.1
     - -51,512
     - -10.0
     - n/a
     - n/a
     - 78,627
     - 11,343
     - 55.8%
     - ``r01_r03_stock_mapping.rst``
   * - R03
     - placement with repair, stock mapping
     - -130.2
     - -1,415
     - +9.1
     - n/a
     - n/a
     - 80,579
     - 11,510
     - 56.2%
     - ``r01_r03_stock_mapping.rst``
   * - R04
     - global placement, delay-oriented mapping
     - -105.1
     - -19,218
     - -10.0
     - n/a
     - n/a
     - 84,437
     - 11,456
     - 56.1%
     - ``r04_r05_delay_mapping.rst``
   * - R05
     - placement with repair, delay-oriented mapping
     - +0.7
     - 0
     - +9.1
     - n/a
     - n/a
     - 85,722
     - 11,600
     - 56.4%
     - ``r04_r05_delay_mapping.rst``
   * - R06
     - placement with repair, clean rebuild from committed files
     - +2.3
     - 0
     - +9.3
     - n/a
     - n/a
     - 85,358
     - 11,573
     - 56.3%
     - ``r04_r05_delay_mapping.rst``
   * - R07
     - clock tree, global and detailed route, on the R03 placement (development), then sign-off checks without the function group
     - -135.0
     - -3,948
     - -46.0
     - 0
     - 0 (router)
     - 89,739
     - 12,642
     - 58.7%
     - ``r07_backend_development.rst``
   * - R08
     - GDS from the R06 placement: tree, routing, three ECO rounds, full sign-off run
     - +0.8
     - 0
     - +5.0
     - 0
     - 0 (router), 0 (deck)
     - 94,118
     - 12,666
     - 58.8%
     - ``r08_first_full_pass.rst``
   * - R09
     - second ECO stage on R08, every clock sink over 57 ps buffered (not kept)
     - -18.4
     - -197
     - -21.6
     - 0
     - 0 (router)
     - 94,185
     - 12,678
     - 58.8%
     - ``r08_first_full_pass.rst``
   * - R10
     - second ECO stage on R08, register clock pins over 59 ps buffered (not kept)
     - -20.4
     - -160
     - -10.3
     - 0
     - 0 (router)
     - 94,178
     - 12,678
     - 58.8%
     - ``r08_first_full_pass.rst``
   * - R11
     - GDS from the R06 placement: tree with slew-bounded leaves, routing, one ECO round, full sign-off run with every check passing
     - +10.1
     - 0
     - +2.9
     - 0
     - 0 (router), 0 (deck)
     - 94,449
     - 12,724
     - 58.9%
     - ``r11_r12_closure.rst``
   * - R12
     - clean rebuild by ``make signoff``, stopped at the ECO stage (RSZ-0074); placement and route equal to R06 and R11
     - +3.3
     - 0
     - -6.5
     - 0
     - 0 (router)
     - 94,262
     - 12,705
     - 58.8%
     - ``r11_r12_closure.rst``
   * - R13
     - ``make signoff`` from a clean checkout of 72522e3, SIGNOFF PASS and every own check passing, 142 minutes; equal to R11 at every stage
     - +10.1
     - 0
     - +2.9
     - 0
     - 0 (router), 0 (deck)
     - 94,449
     - 12,724
     - 58.9%
     - ``r13_release.rst``
   * - R14
     - release run of 1.0: ``make signoff`` from a clean checkout of aa6a23b, SIGNOFF PASS (28 checks passed) and every own check passing, 145 minutes; equal to R13 at every stage
     - +10.1
     - 0
     - +2.9
     - 0
     - 0 (router), 0 (deck)
     - 94,449
     - 12,724
     - 58.9%
     - ``r14_release.rst``
   * - R15
     - development run of release 1.1 from synthesis, stopped in the ECO stage (DPL-0050, no RVT filler); the ECO stage again on its route database with RVT filler
     - +14.8
     - 0
     - +1.0
     - 0
     - 0 (router)
     - 93,520
     - 12,544
     - 58.5%
     - ``r15_power_recovery.rst``
   * - R16
     - ``make signoff`` from a clean checkout of 11e14f9: every level to GDS and the views, SIGNOFF FAIL (27 passed, ``rtl`` failed); four own-check steps failed on RVT cells and the SRAM gates (scripts fixed in 76924aa)
     - +14.8
     - 0
     - +1.0
     - 0
     - 0 (router), 0 (deck)
     - 93,588
     - 12,551
     - 58.5%
     - ``r16_r17_release.rst``
   * - R17
     - ``make signoff`` from a clean checkout of 76924aa (release 1.1 candidate), reusing R16's stages (every stage digest equal), sign-off command and own checks run afresh
     - +14.8
     - 0
     - +1.0
     - 0
     - 0 (router), 0 (deck)
     - 93,588
     - 12,551
     - 58.5%
     - ``r16_r17_release.rst``
   * - R18
     - probes of the sign-off's ``rtl`` check on the R14 and R16 databases, with the SRAM gates held open on either side (no flow run)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_rtl_probes.rst``
   * - R19
     - ``make signoff`` from a clean checkout of 2e50d68 (release 1.1) with an empty build folder: stopped in the ECO stage (DRT-1231, then 74 router violations), after a global route that came out unlike R16's
     - +4.6 (routed)
     - 0
     - -4.8 (routed)
     - 0
     - 74 (ECO)
     - 93,504
     - 12,542
     - 58.5%
     - ``r19_r20_release.rst``
   * - R20
     - ``make signoff`` from a clean checkout of 2e50d68 (release 1.1), reusing R16's stages (every stage digest equal): SIGNOFF OPEN, 27 passed, ``rtl`` open as a limit of the command; 21 of 21 own-check steps
     - +14.8
     - 0
     - +1.0
     - 0
     - 0 (router), 0 (deck)
     - 93,588
     - 12,551
     - 58.5%
     - ``r19_r20_release.rst``
   * - R21
     - ``make signoff`` from a clean checkout of cc4e640 (ECO stage frees the wires beside the pins it routes again), reusing R19's stages and the ECO stage run on them: the rebuild passes the ECO stage, SIGNOFF FAIL on ``electrical`` (four ``scan_en`` pins of the FFT gates at 0.337 ns against 0.32 at SS), ``rtl`` open
     - +15.1
     - 0
     - +1.3
     - 0
     - 0 (router), 0 (deck)
     - 93,583
     - 12,550
     - 58.5%
     - ``r21_eco_fix.rst``
   * - R22
     - probes of 1d19ca3's fixes: the rtl check again (same failure) and with the 232 merged or recoded registers listed as ``[[retimed]]`` (PASS, 7 of 7); the ECO stage on R19's route (0 violations, scan-enable SE pins at 105 ps); the route stage with ``scan_en`` freed for its repair; ``make route`` of 101bbe3 from an empty build folder, which repeated R19's route in every figure
     - +14.9 (ECO probe)
     - 0
     - +1.3 (ECO probe)
     - 0
     - 0 (router)
     - 93,585
     - 12,550
     - 58.5%
     - ``r22_r24_release.rst``
   * - R23
     - ``make signoff`` from a clean checkout of 1d19ca3 with an empty build folder: stopped in the ECO stage on DRT-1231 (an SE pin of the scan-enable tree), its same-session fallback left 3,854 violations; the clock tree's mirroring differed from R19 by two cells
     - +8.5 (routed)
     - 0
     - -9.0 (routed)
     - 0
     - 3,854 (ECO)
     - 93,605 (global route)
     - 12,552
     - 58.5%
     - ``r22_r24_release.rst``
   * - R24
     - ``make signoff`` from a clean checkout of ff6ca5d (release 1.1.1), reusing R19's stages and the ECO probe's stage (every stage digest equal): SIGNOFF PASS, 28 checks passed, all 21 own-check steps passed; power 32.91 mW, logic 10.00 mW
     - +14.9
     - 0
     - +1.3
     - 0
     - 0 (router), 0 (deck)
     - 93,585
     - 12,550
     - 58.5%
     - ``r22_r24_release.rst``
   * - R25
     - probes on R19's and R23's stored stages: the ECO stage with fill replaced only beside changed cells still stopped on DRT-1231 at both pins; with every net whose wire touches a pin in more than one global-routing cell routed again, both routed clean; two clock-tree runs with the mirroring in a session of its own were equal to the byte
     - +15.8 (R23 route, one round)
     - 0
     - +10.0 (R23 route, one round)
     - 0
     - 0 (router)
     - 
     - 
     - 
     - ``r25_r27_rebuild.rst``
   * - R26
     - ``make signoff`` from a clean checkout of ed43017 (release 1.1.2) with an empty build folder, 154 minutes: SIGNOFF PASS, 28 checks passed, all 21 own-check steps passed; power 32.93 mW, logic 10.01 mW
     - +16.9
     - 0
     - +10.2
     - 0
     - 0 (router), 0 (deck)
     - 93,846
     - 12,574
     - 58.5%
     - ``r25_r27_rebuild.rst``
   * - R27
     - ``make eco`` from a clean checkout of ed43017 with an empty build folder, beside R26, 113 minutes: every stage equal to R26's, to the byte through the clock tree and in logs, DEF, guides and parasitics after it
     - +16.9
     - 0
     - +10.2
     - 0
     - 0 (router)
     - 93,846
     - 12,574
     - 58.6% (ECO report)
     - ``r25_r27_rebuild.rst``
   * - R28
     - ``make signoff`` from a clean checkout of 1273988 (registers kept by name) with an empty build folder: failed in the ECO stage, setup -14.9 ps on a lane's accumulate path and 48 slew violations on constant registers tied to one cell (figures after detailed routing)
     - -14.9
     - -26.8
     - -7.9
     - 0
     - 0 (router)
     - 94,085
     - 12,615
     - 58.6%
     - ``r28_r37_release.rst``
   * - R30
     - ``make signoff`` of 1f347d7 (lanes mapped on their own), stopped after the clock tree: setup -14.8 ps on the solver's adder (R29, R31 to R33 and R35 were stopped in the same way)
     - -14.8
     - -39.7
     - +12.1
     - 
     - 
     - 94,550
     - 12,628
     - 58.6%
     - ``r28_r37_release.rst``
   * - R34
     - ``make signoff`` of d5ed018 (arithmetic units mapped on their own, a tie cell per constant pin): failed in the clock-tree stage, clock-pin slew 45.4 ps against the stage's 45 ps bound
     - -0.9
     - -0.9
     - +10.1
     - 
     - 
     - 95,374
     - 12,681
     - 58.8%
     - ``r28_r37_release.rst``
   * - R36
     - ``make signoff`` of 9140b11 (leaf split again after the repair) with an empty build folder: failed in the ECO stage, setup -8.6 ps on the update unit's overflow path (figures after detailed routing; R37, beside it, equal through the first ECO round)
     - -8.7
     - -8.7
     - -8.0
     - 0
     - 0 (router)
     - 95,609
     - 12,705
     - 58.8%
     - ``r28_r37_release.rst``
   * - R38
     - trial of f3d9d0f (synthesis without ``dc2``) through global routing, with three clock-tree probes on its placement (figures after global routing)
     - +4.4
     - 0
     - +2.5
     - 0
     - n/a
     - 94,657
     - 
     - 
     - ``r38_r43_release.rst``
   * - R39
     - ``make signoff`` of b6f6c58 with an empty build folder: failed in the ECO stage's first round on DPL-0036 (figures after detailed routing)
     - -30.1
     - 
     - -0.5
     - 0
     - 0 (router)
     - 
     - 
     - 
     - ``r38_r43_release.rst``
   * - R40
     - ``make signoff`` of e400dc4 (leaves to the 99th percentile) with an empty build folder: stopped in the ECO stage, derated skew 87.8 ps (figures after detailed routing)
     - -11.7
     - 
     - -2.3
     - 0
     - 0 (router)
     - 
     - 
     - 
     - ``r38_r43_release.rst``
   * - R41
     - ``make signoff`` of 21b8678 on R39's stages: stopped in the ECO stage's second round (figures after round 1)
     - -44.3
     - 
     - +10.1
     - 0
     - 0 (router)
     - 
     - 
     - 
     - ``r38_r43_release.rst``
   * - R42
     - ``make signoff`` of 8ea1c57 on R40's stages: stopped in the ECO stage's first round
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r38_r43_release.rst``
   * - R43
     - ``make signoff`` of b40c406 on R39's stages: SIGNOFF PASS, release 1.2
     - +15.1
     - 0
     - +10.3
     - 0
     - 0
     - 95,055
     - 12,698
     - 58.8%
     - ``r38_r43_release.rst``
