Runs
====

One line per run of the flow that decided something, with the speed grade it was built for.
Slack figures are at SS with 5% OCV and 28 ps setup uncertainty, hold at FF, from the
functional SDC with ``scan_en`` and ``test_mode`` held at 0. Macro timing rests on typical-only SRAM views derated by 10%, so
every slack is an estimate. Records of each run are in the files named in the last column.

RTL freeze: commit 47bfd0a. Runs p3 to r3 use this RTL, and an RTL change after it names the
report, review or failing test that calls for it. The 1.2 GHz grade brought two such
changes, which serve both grades, each with its row in the design review: the registered
flush stall with its own ``m_pix_valid`` flop, and the input row count stepped a cycle after
the row's last beat. A duplicated reset stage was built for run f9 and withdrawn, since it
breaks the synchronizer rule.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - grade
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - p1, four lanes
     - 8a61a08
     - 1.06 GHz
     - global and detailed placement, no timing repair
     - -140
     - -15.2
     - -13 (estimate, free test inputs)
     - not routed
     - not routed
     - 8,911
     - :doc:`p1_first_placement`
   * - p2, three lanes
     - e603239
     - 1.06 GHz
     - placement, no timing repair
     - +13.6
     - 0.0
     - -13.6
     - not routed
     - not routed
     - 9,445
     - :doc:`p2_three_lanes`
   * - c1, three lanes
     - e603239
     - 1.06 GHz
     - clock tree, repair after the tree
     - +5.1
     - 0.0
     - +10.0
     - not routed
     - not routed
     - 10,166
     - :doc:`p2_three_lanes`
   * - g1, three lanes
     - e603239
     - 1.06 GHz
     - global route and repair on its parasitics; detailed route stopped on a deprecated option
     - +1.0
     - 0.0
     - +10.0
     - not recorded
     - not routed
     - 10,207
     - :doc:`p2_three_lanes`
   * - p3, three lanes
     - 5569d37
     - 1.06 GHz
     - placement, no timing repair
     - +22.4
     - 0.0
     - -13.6
     - not routed
     - not routed
     - 9,439
     - :doc:`r1_first_routed`
   * - c2, three lanes
     - 5569d37
     - 1.06 GHz
     - clock tree, repair after the tree
     - +0.1
     - 0.0
     - +10.0
     - not routed
     - not routed
     - 10,150
     - :doc:`r1_first_routed`
   * - g2, three lanes
     - 5569d37
     - 1.06 GHz
     - global route and repair on its parasitics
     - +11.8
     - 0.0
     - +10.0
     - 0
     - not routed
     - 10,208
     - :doc:`r1_first_routed`
   * - r1, three lanes
     - 5569d37
     - 1.06 GHz
     - detailed route, extracted (flow's own OpenRCX)
     - +15.8
     - 0.0
     - -31.1
     - 0
     - 0 router markers
     - 10,208
     - :doc:`r1_first_routed`

   * - p4, locked outline, new grid
     - 573ed46
     - 1.06 GHz
     - placement with port buffers and the scan enable tree by location, no timing repair
     - -10.6
     - 0.0
     - -13.7 (ideal clocks)
     - not routed
     - grid stage: drc pass (``make check-grid-drc``)
     - 9,447
     - :doc:`p4_placement`, :doc:`pdn2_grid`
   * - c3
     - 573ed46
     - 1.06 GHz
     - clock tree with leaves of 20 sinks within 30 um, repair after the tree
     - -0.0
     - 0.0
     - +15.0
     - not routed
     - not routed
     - 10,381
     - :doc:`c3_clock_tree`
   * - g3
     - 573ed46
     - 1.06 GHz
     - global route and repair on its parasitics
     - +3.8
     - 0.0
     - +14.5
     - 0
     - not routed
     - 10,420
     - :doc:`r2_closure`
   * - r2
     - 573ed46
     - 1.06 GHz
     - detailed route, extracted (flow's own OpenRCX); ECO, finish and sign-off not yet run
     - +22.1
     - 0.0
     - -5.3 (TT -2.2)
     - 0
     - 0 router markers
     - 10,420
     - :doc:`r2_closure`
   * - r2 signed
     - 11b3490 (ECO, finish, views)
     - 1.06 GHz
     - ECO (7 nets, 88 split nets rerouted), finish, whole sign-off run: SIGNOFF FAIL on
       electrical (one ECO hold buffer at 394 ps slew)
     - +17.6
     - 0.0
     - +9.6 (TT +16.0)
     - 0
     - 0 judged
     - 10,420
     - :doc:`r2_closure`
   * - r3
     - 47fb62f (ECO, finish), views c48fcb0, sign-off from fc8aa6f, c201e01 and c48fcb0
     - 1.06 GHz
     - ECO with electrical repair on estimated wires, finish, views; whole sign-off run:
       SIGNOFF PASS, 28 checks
     - +17.6
     - 0.0
     - +9.6 (TT +16.0)
     - 0
     - 0 judged
     - 10,421
     - :doc:`r3_release`
   * - f1 to f8
     - 7148111, ffe0bde
     - 1.2 GHz
     - placement of eight synthesis variants (f5 on through global route)
     - -114.8 to +9.2
     - -0.64 to 0.0
     - -13.6 (ideal clocks)
     - 0 (f5)
     - not routed
     - 9,470 to 9,961
     - :doc:`f1_grade_synthesis`
   * - f9
     - dd03720
     - 1.2 GHz
     - whole flow from an empty folder, ECO, finish, views; sign-off: SIGNOFF FAIL on crossings,
       electrical, ir and rtl
     - +22.0
     - 0.0
     - +3.3 (TT +7.6)
     - 0
     - 0 judged
     - 10,619
     - :doc:`f9_grade_run`
   * - f10
     - e1683bd with the row count stepped a cycle late
     - 1.2 GHz
     - placement, clock tree and repair
     - +2.2 (placement +19.9)
     - 0.0
     - +15.0
     - not routed
     - not routed
     - 10,600 (after the tree)
     - :doc:`f1_grade_synthesis`
   * - f12
     - 3dcbae4 (database), dd3717d (views, sign-off)
     - 1.2 GHz
     - whole flow from an empty folder, ECO, finish, views; sign-off: SIGNOFF PASS, 27 checks
     - +18.4
     - 0.0
     - +5.0 (TT +15.5)
     - 0
     - 0 judged
     - 10,622
     - :doc:`f12_grade_run`
   * - r4
     - 3dcbae4 (to the tree), dd3717d
     - 1.06 GHz
     - whole flow from an empty folder, ECO, finish, views; sign-off: SIGNOFF PASS, 27 checks
     - +29.3
     - 0.0
     - +6.4 (TT +17.0)
     - 0
     - 0 judged
     - 10,491
     - :doc:`r4_rebuild`
   * - o1
     - 79963c9
     - 1.06 GHz
     - CTRL.ORDER ECO on r4's database: 328 cells added, 0 moved, 0 routing violations; sign-off stopped on equiv and gatesim failures (a moved scan-link hold buffer)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - :doc:`o1_order_eco`
   * - o2
     - 790c28b
     - 1.06 GHz
     - CTRL.ORDER ECO on r4's database with the scan-link fix: 329 cells added, 0 moved, 0 routing violations; ``signoff run signoff/dmdn_eco1.toml --record``: SIGNOFF PASS, 29 checks; the new reset gate on the core reset synchronizer cost released paths up to 24.5 ps
     - +11.6
     - 0.0
     - +6.2 (TT +15.6)
     - 0
     - 0 judged
     - 10,527
     - :doc:`o1_order_eco`
   * - o3
     - 772009b
     - 1.2 GHz
     - CTRL.ORDER ECO on f12's database: 330 cells added, 0 moved, 0 routing violations; stopped before writing its database (script changed on disk mid-run), not signed off
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - :doc:`o1_order_eco`
   * - r5
     - f9f5266
     - 1.06 GHz
     - release 1.1's database rebuilt from an empty folder (stage stamps equal to r4's, layout equal up to the clock tree's last legalization); sign-off: SIGNOFF PASS, 28 checks; release run (``--release``): SIGNOFF PASS, 29 checks
     - +27.9
     - 0.0
     - +5.0 (TT +14.9)
     - 0
     - 0 judged
     - 10,491
     - :doc:`o4_eco_1g06`
   * - o4
     - f9f5266
     - 1.06 GHz
     - CTRL.ORDER ECO on r5's database, from the same ``make signoff``: 331 cells added, 0 moved, 0 routing violations; sign-off of ``dmdn_eco1``: SIGNOFF PASS, 29 checks; release run: SIGNOFF PASS, 30 checks
     - +20.3
     - 0.0
     - +4.9 (TT +17.0)
     - 0
     - 0 judged
     - 10,528
     - :doc:`o4_eco_1g06`
   * - f13
     - f9f5266
     - 1.2 GHz
     - release 1.1's database rebuilt from an empty folder beside r5 (equal to f12 in every figure read); sign-off: SIGNOFF PASS, 28 checks; release run: SIGNOFF PASS, 29 checks
     - +18.4
     - 0.0
     - +5.0 (TT +15.5)
     - 0
     - 0 judged
     - 10,622
     - :doc:`o5_eco_1g2`
   * - o5
     - f9f5266
     - 1.2 GHz
     - CTRL.ORDER ECO on f13's database, from the same ``make signoff GRADE=1g2``: 332 cells added, 0 moved, 0 routing violations; sign-off of ``dmdn_1g2_eco1``: SIGNOFF PASS, 29 checks; release run: SIGNOFF PASS, 30 checks; cfg_clk window's early side 18.0 ps (22.9 ps in release 1.1)
     - +4.7
     - 0.0
     - +5.0 (TT +15.9)
     - 0
     - 0 judged
     - 10,659
     - :doc:`o5_eco_1g2`
   * - m1
     - 8f73864
     - 1.06 GHz
     - metal-only ECO on o4's database, one held route: sign-off FAIL on routing and drc (6 corner-spacing markers), every other check passing; 0 cells added, 10 nets rerouted
     - +26.6
     - 0.0
     - +4.9
     - 0
     - 2 judged
     - 10,528
     - :doc:`m1_metal_eco_1g06`
   * - m2
     - 8f73864
     - 1.2 GHz
     - as m1 on o5's database: sign-off FAIL on routing and drc (4 markers)
     - +13.4
     - 0.0
     - +5.0
     - 0
     - 1 judged
     - 10,659
     - :doc:`m2_metal_eco_1g2`
   * - m3
     - 8f73864
     - 1.06 GHz
     - coupling rule added: sign-off FAIL on routing and drc (12 markers); window 24.1 ps early
     - +26.6
     - 0.0
     - +4.9
     - 0
     - 3 judged
     - 10,528
     - :doc:`m1_metal_eco_1g06`
   * - m4
     - 8f73864
     - 1.2 GHz
     - coupling rule added: sign-off FAIL on routing and drc (6 markers); window 23.3 ps early
     - +18.1
     - 0.0
     - +5.0
     - 0
     - 3 judged
     - 10,659
     - :doc:`m2_metal_eco_1g2`
   * - m6
     - 1e0f2ae
     - 1.2 GHz
     - rounds with the router's checker: drc clean, sign-off FAIL on routing, lvs and parasitics (6 opens on freed nets, so its slack rests on partial parasitics)
     - +17.0
     - 0.0
     - +5.0
     - 0
     - 0 judged
     - 10,659
     - :doc:`m2_metal_eco_1g2`
   * - m7
     - f752b86
     - 1.06 GHz
     - metal-only ECO on o4's database, three routing rounds: SIGNOFF PASS, 29 checks (frozen with base_layers, equiv, rtl, routing, drc, goals); 0 cells added, moved, removed or resized; sign-off counts 23 rerouted nets; window 24.1 ps early
     - +26.5
     - 0.0
     - +4.9 (TT +17.0)
     - 0
     - 0 judged
     - 10,528
     - :doc:`m1_metal_eco_1g06`
   * - m8
     - f752b86
     - 1.2 GHz
     - metal-only ECO on o5's database, four routing rounds: SIGNOFF PASS, 29 checks; 0 cells added, moved, removed or resized; 17 rerouted nets; window 23.4 ps early
     - +18.2
     - 0.0
     - +5.0 (TT +15.9)
     - 0
     - 0 judged
     - 10,659
     - :doc:`m2_metal_eco_1g2`
   * - r6a
     - 8142147
     - 1.06 GHz
     - stopped after the clock tree: cfg_rst_n reached the AXI ready outputs through shared reset logic
     - -263.4
     - -0.8
     - +15.0 (tree)
     - not routed
     - not routed
     - 10,478
     - :doc:`r6_f14_release`
   * - r6b
     - cc16ead
     - 1.06 GHz
     - routed, stopped in the repair round to rebuild both grades after the placement fix
     - +58.1
     - 0.0
     - +1.7
     - 0
     - 0
     - 10,464
     - :doc:`r6_f14_release`
   * - f14b
     - cc16ead
     - 1.2 GHz
     - route stage stopped: ODB-0373 in timing repair after global route (dont_touch on test_mode's load net)
     - -42.5 (global route, before repair)
     - 
     - 
     - 
     - not routed
     - 10,587
     - :doc:`r6_f14_release`
   * - r6
     - 7a4db0a
     - 1.06 GHz
     - first layout of release 1.4: SIGNOFF PASS, 28 checks, at cdef8f8
     - +57.0
     - 0.0
     - +3.2 (TT +19.2)
     - 0
     - 0 judged
     - 10,464
     - :doc:`r6_f14_release`
   * - f14
     - 7a4db0a
     - 1.2 GHz
     - first layout of release 1.4: SIGNOFF OPEN, 27 checks passed, ir on VSS 2.04% in pending
     - +11.9
     - 0.0
     - +5.5 (TT +17.1)
     - 0
     - 0 judged
     - 10,581
     - :doc:`r6_f14_release`
   * - r7
     - 9916575
     - 1.06 GHz
     - release 1.4, clock buffers kept apart at row ends beside macros: SIGNOFF PASS, 28 checks, at 18ae961; drop 1.60% VDD, 1.55% VSS
     - +60.9
     - 0.0
     - +5.0 (TT +18.8)
     - 0
     - 0 judged
     - 10,462
     - :doc:`r7_f15_release`
   * - f15
     - 9916575
     - 1.2 GHz
     - release 1.4, clock buffers kept apart at row ends beside macros: SIGNOFF PASS, 28 checks, at 18ae961; drop 1.77% VDD, 1.75% VSS
     - +16.3
     - 0.0
     - +5.1 (TT +14.9)
     - 0
     - 0 judged
     - 10,579
     - :doc:`r7_f15_release`
   * - r8
     - f509c03
     - 1.06 GHz
     - release 1.5, clock pins held to each corner's slew limit (every pin under it): SIGNOFF FAIL, 25 passed; one clock net of the repair round open (routing, lvs, parasitics)
     - +54.0
     - 0.0
     - +6.5 (TT +18.9)
     - 0
     - 0 judged
     - 10,456
     - :doc:`r8_f16_release`
   * - f16
     - f509c03
     - 1.2 GHz
     - release 1.5, clock pins held to each corner's slew limit (every pin under it): SIGNOFF FAIL, 26 passed; hold and one enable slew after the repair round's clock level
     - +7.0
     - 0.0
     - -2.0 (TT +4.9; 6 scan-input endpoints at FF)
     - 0
     - 0 judged
     - 10,575
     - :doc:`r8_f16_release`
   * - r9
     - 88c80f0
     - 1.06 GHz
     - release 1.5 with the clock round (4 buffers on ``clknet_0_u_haar.engine_clk`` routed before the repair round): SIGNOFF PASS, 29 checks; every clock pin under its limit (56.6 ps at TT, 59.5 ps at SS); drop 1.52% VDD, 1.37% VSS
     - +54.1
     - 0.0
     - +7.2 (TT +18.8)
     - 0
     - 0 judged
     - 10,456
     - :doc:`r9_f17_release`
   * - f17
     - 88c80f0
     - 1.2 GHz
     - release 1.5 with the clock round (2 buffers on ``clknet_0_u_seq.front_clk``): SIGNOFF FAIL, setup at SS -8.8 ps at ``u_inv_l2.u_gate.u_icg/ENA`` behind a repair-round buffer timed without wires; every clock pin under its limit (57.3 ps at TT)
     - -8.8
     - -0.017
     - +5.0 (TT +11.5)
     - 0
     - 0 judged
     - 10,577
     - :doc:`r9_f17_release`
