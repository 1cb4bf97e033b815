f12: the 1.2 GHz grade on one reset stage and the fixed grid
============================================================

Run f12 is ``make signoff GRADE=1g2`` in a clean checkout, with ``build/`` a link to an empty
cache folder, at the default thread counts (8, and 12 for the detailed router). The database
stages ran from commit 3dcbae4; the checkout moved to commit dd3717d, whose database stages
are the same files, before the view stage, so the views, the own checks and sign-off are
dd3717d's. It carries the three fixes that f9 called for (:doc:`f9_grade_run`): one second
reset stage, the row count stepped a cycle after the row's last beat, and the SRAM grid with
half the halo above and below each macro. The SRAM views are typical only, so every timing,
power and drop figure is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - utilization
     - notes
   * - synthesis
     - 51 s
     -
     -
     -
     - grade's delay script
   * - placement
     - 300 s
     - +12.3
     - -13.9 (ideal clocks)
     - 55.1%
     - no endpoint fails
   * - clock tree and repair
     - 245 s
     - +1.3
     - +15.0
     - 60.4%
     - before repair -238.3 ps on 37 endpoints, all behind the reset (worst
       ``u_inv_l1_c2.u_gate.u_icg/ENA``)
   * - global route and repair
     - 2,740 s with detailed routing
     - +0.8
     - +15.0
     - 60.7%
     - no overflow, 515,326 um of global route
   * - detailed route, extracted
     -
     - +27.7
     - +3.6 (TT +15.6)
     - 60.7%
     - 0 router violations, 406,039 um
   * - ECO
     -
     -
     -
     -
     - no setup miss, 2 slew repairs (3 buffers), 3 hold buffers, 11 nets and 98 split nets
       routed again

The reset reaches the die through the buffers that repair builds after the tree. Before
that repair the clock-gate enables that take ``advance | rst`` missed by up to 238 ps, since
their gated clocks arrive early; after it the worst of them met setup. Global route gave
+0.8 ps and extraction +27.7 ps, again about 27 ps better, and hold at FF fell from +15.0 to
+3.6 ps, within the 15 ps margin.

The worst setup path of the extracted database is again a shrink multiplier, from the
flow's report (``reports/route_setup_ss.rpt``)::

    Startpoint: u_shrink.g_group_copy[0].luma_q[11]_reg
    Endpoint: u_shrink.u_lane[0].u_shrink_lane.product_part[3][17]_reg
                            233.45  233.45   clock network delay (propagated)
         8    7.45  100.74  103.84  337.29 ^ u_shrink.g_group_copy[0].luma_q[11]_reg/QN (SDFHx1_ASAP7_75t_L)
        17   16.31  131.62  101.12  438.40 ^ place3592/Y (BUFx2_ASAP7_75t_R)
    ...  (12 more gates, seven of them MAJx2)
                     12.72    0.12  963.62 ^ u_shrink.u_lane[0].u_shrink_lane.product_part[3][17]_reg/D (SDFHx1_ASAP7_75t_L)
                            201.70 1035.00   clock network delay (propagated)
                            -28.00 1007.00   clock uncertainty
                              7.71 1014.71   clock reconvergence pessimism
                            -23.38  991.32   library setup time
                                     27.71   slack (MET)

Sign-off
--------

The whole ``signoff run signoff/dmdn_1g2.toml --record`` gave **SIGNOFF PASS** for
``dmdn_1g2``, 27 checks passed, seven not applicable (lock, since the run's checkout had no
lock folder beside it, and frozen, antenna, rebuilt, levels, faults, record). The lock check
passes for both configurations in the project's own checkout. The project's own checks
passed on the same database::

    PASS  crossings    4 of 4 items passed, 130 s
    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 244 s
    PASS  ir           2 of 2 items passed, 564 s
    PASS  rtl          6 of 6 items passed, 848 s
    SIGNOFF PASS dmdn_1g2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    check_clock: PASS (4 items)
    sim_scan_shift: PASS (8 chains flushed)
    sim_four_state: PASS (696 core cycles with every control output known)
    check_floorplan: PASS (6 items)

.. list-table::
   :header-rows: 1

   * - figure
     - f9
     - f12
   * - verdict
     - SIGNOFF FAIL (crossings, electrical, ir, rtl)
     - SIGNOFF PASS
   * - setup WNS at SS, TNS
     - +22.0 ps, 0
     - +18.4 ps, 0 (TT +131.3, FF +185.3; shift +3,392.6)
   * - hold WNS
     - +3.3 ps FF, +7.6 ps TT
     - +5.0 ps FF, +15.5 ps TT
   * - worst clock-pin slew at TT
     - 38.1 ps
     - 27.2 ps (``check-clock``: 26.5 ps, 0 pins over 60)
   * - clock skew, port skew
     - 95.9 ps, 31.5 ps
     - 83.2 ps, 36.1 ps
   * - insertion delay at SS, 5% derate (``check-clock``)
     - core_clk 306.8 ps max, skew 104.1; cfg_clk 155.2, skew 16.3
     - core_clk 310.5 ps max (mean 265.5), skew 90.9; cfg_clk 152.7 (mean 147.3), skew 12.9
   * - SLVT share
     - 1.64% of cells
     - 1.61% of cells (leakage 2.71 mW at SS after route, 0.35 mW of it in SLVT cells)
   * - utilization
     - 55.1% placed, 60.7% routed
     - 55.1% placed, 60.7% routed
   * - static drop
     - VDD 3.08% (19.4 mV), VSS 1.97%
     - VDD 1.83% (11.5 mV at ``clkbuf_split_4``, 112.2, 68.9 um), VSS 1.87% (11.8 mV at
       ``clkbuf_0_u_inv_l1_c1.engine_clk``, 207.1, 65.3 um)
   * - power at SS
     - 126.7 mW
     - 126.8 mW (macros 94.9, clock 13.9, leakage 2.9)
   * - DRC, LVS
     - 0 judged markers, LVS pass
     - 0 judged markers, LVS pass
   * - cells
     - 68,747 placed, 58,679 synthesized
     - 68,870 placed, 58,857 synthesized (58,763 logic, 13,181 registers)
   * - mutants
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20 (five survivors, one equivalent in each group)

The worst drop no longer sits on one rail: both rails peak at a clock buffer in the middle of
the die, 1.83 and 1.87%, against the 2% limit. The scaling that the plan expected (about 2.0%
from r3's 11.6 mV) did not occur, since the 1.06 GHz grade's worst point was the rail that
the grid now reaches.

Hand-off reports on the same database (``scripts/memory_map.tcl``, ``domain_window.tcl``,
``insertion_delay.tcl`` and ``abstract_compare.tcl``, run by hand with the environment of the
make targets, since ``make`` was still running sign-off in that folder): the four delay-line
banks read in one cycle with setup +276.7 to +335.1 ps at SS and hold at least +230.6 ps at
FF; ``cfg_clk`` may reach its pin from 22.9 ps before to 114.7 ps after ``core_clk``; every
view agreed with the block at SS and FF, late and early, at 10, 20 and 46.08 fF, within
0.1 ps. Figures are in the integration notes and the memory map.
