f9: the 1.2 GHz grade from an empty build folder
================================================

Run f9 is ``make signoff GRADE=1g2`` in a clean checkout of commit dd03720, with ``build/`` a
link to an empty cache folder, at the default thread counts (8, and 12 for the detailed
router). It carries the RTL of both grades (16 reset copies, the registered flush stall, the
registered row increment), the grade's synthesis script and the delay chains of BUFx4. The
SRAM views are typical only, so every timing, power and drop figure is an estimate.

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
     - 55 s
     -
     -
     -
     - 58,692 cells, 21,511 um2 with macros; 17 second-stage reset flops kept
   * - placement
     - 439 s
     - -91.2 (TNS -454.5)
     - -13.6 (ideal clocks)
     - 55.1%
     - only ``u_pix_in.row_inc[11:6]`` fail
   * - clock tree and repair
     - 268 s
     - +0.3
     - +15.0
     - 60.4%
     - 14 delay buffers to BUFx4, 3,619 hold buffers, SLVT 1.6% of cells
   * - global route and repair
     - 2,317 s with detailed routing
     - +0.3
     - +15.0
     - 60.7%
     - no overflow, 515,034 um of global route
   * - detailed route, extracted
     -
     - +21.3
     - -0.9 (TT +3.4)
     - 60.7%
     - 0 router violations, 407,424 um
   * - ECO
     -
     -
     -
     -
     - no setup miss, 4 hold endpoints, 3 hold buffers, 6 nets and 85 split nets routed again

Placement and the row count
---------------------------

Synthesis moved the fold of ``s_pix_valid`` from the row count to its new increment
register, so placement missed on ``u_pix_in.row_inc[11:6]`` by up to 91.2 ps. Repair after
the tree met it (+0.3 ps), and the path had 21.3 ps to spare once extracted, so f9 went on.
Run f10 (below) counts the row one cycle after its last beat instead.

Global route against extraction
-------------------------------

Setup came out 21.0 ps better once extracted than at global route, as on the 1.06 GHz grade.
Hold at FF fell from +15.0 to -0.9 ps, on the scan input path ``scan_in[4]`` to
``u_shrink.u_lane[2].u_shrink_lane.g_root[2].g_rest.radicand_q[13]_reg/SI``, whose last
wire, from the port buffer to the flop, reads 28.9 ps with a 97 ps slew once routed. The 15 ps margin of the tree
and global route stages covers all but that one endpoint, and the ECO's hold repair (5 ps
margin) takes the rest, so the margin stays as it is for both grades.

The worst setup path of the extracted database is a shrink multiplier (flow's report,
``reports/route_setup_ss.rpt``)::

    Startpoint: u_shrink.g_group_copy[2].shot_q[2]_reg
    Endpoint: u_shrink.u_lane[2].u_shrink_lane.product_part[1][17]_reg
                            261.97  261.97   clock network delay (propagated)
        12   11.04  142.86  122.99  384.97 ^ u_shrink.g_group_copy[2].shot_q[2]_reg/QN (SDFHx1_ASAP7_75t_L)
         9    9.13   75.48   89.98  474.95 ^ place3462/Y (BUFx2_ASAP7_75t_R)
    ...  (14 more gates, six of them MAJx2)
                     12.22    0.04  992.17 v u_shrink.u_lane[2].u_shrink_lane.product_part[1][17]_reg/D (SDFHx1_ASAP7_75t_L)
                            218.45 1051.75   clock network delay (propagated)
                            -28.00 1023.75   clock uncertainty
                              7.53 1031.28   clock reconvergence pessimism
                            -17.76 1013.51   library setup time
                                     21.34   slack (MET)

Sign-off
--------

``signoff run signoff/dmdn_1g2.toml --record`` on f9's final database gave SIGNOFF FAIL, 23
checks passed and four failed; the project's own checks passed (``check-clock``,
``sim-scan-shift``, ``sim-four-state``, ``check-floorplan-final``)::

    PASS  slack        36 of 36 items passed, 200 s
    FAIL  crossings    3 of 4 items passed, 113 s
            fail synchroniser/core_rst_n: core_rst_n to u_core_rst_sync.stage1_q_reg: stage 1 of 2
            (u_core_rst_sync.stage1_q_reg) must feed one flip-flop of its own clock and nothing else,
            and feeds u_core_rst_sync.g_copy[0].stage2_q_reg, ... and 13 more
    FAIL  electrical   9 of 13 items passed, 197 s
            fail slew/func/SS: 37 pins over; worst _76403_/A1 0.5283 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 786 s
            fail drop/VDD: 3.0751 % (at most 2), 19.4 mV at clkbuf_0_u_inv_l1_c2.engine_clk (217.89, 89.91)
            pass drop/VSS: 1.9729 % (at most 2), 12.4 mV at clkbuf_1_0__f_u_delay.engine_clk (111.78, 41.58)
    FAIL  rtl          3 of 6 items passed, 905 s
            fail registers: 1070 of 13452 registers' next states differ from the RTL: u_delay.l1_valid, ...
    SIGNOFF FAIL dmdn_1g2 (not signed off): 23 passed; failed: rtl, crossings, ir, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - f9
   * - setup WNS at SS
     - +22.0 ps (TT +133.1, FF +180.5; shift +3,206)
   * - hold WNS
     - +3.3 ps FF, +7.6 ps TT, +12.3 ps SS
   * - clock skew, port skew
     - 95.9 ps, 31.5 ps
   * - worst clock-pin slew at TT
     - 38.1 ps
   * - insertion delay at SS (``check-clock``, 5% derate)
     - core_clk 306.8 ps max, 267.3 mean, skew 104.1; cfg_clk 155.2 ps, skew 16.3
   * - SLVT share
     - 1.64% of cells
   * - utilization
     - 55.1% placed, 60.7% routed
   * - power at SS
     - 126.7 mW (macros 94.9, clock 13.9, leakage 2.9)
   * - static drop
     - VDD 3.08% (19.4 mV), VSS 1.97% (12.4 mV)
   * - DRC, LVS
     - 0 judged markers, LVS pass
   * - cells
     - 68,747 placed, 58,679 synthesized

Causes and fixes
----------------

- Crossings. A synchronizer's first stage must feed one flop and nothing else, so that a late
  resolution cannot reach two copies with different values. With 16 second stages on one
  first stage, the regions could leave reset a cycle apart in exactly that case, and the
  first stage drove a net across the die. The RTL went back to one second stage (commit
  3da459d). A third stage for the copies would have moved the reset timing at the ports,
  which the locked bench checks to the cycle.
- Electrical. The 37 pins over the slew limit sit on ``_24744_``, an INVx1 of the
  ``test_mode`` port buffer driving the 17 bypass muxes of the copies and three other loads.
  Both modes hold ``test_mode`` constant, so the flow's repair never saw the net. One second
  stage leaves two bypass muxes on it again.
- Drop. 31 of the 33 pins over 2% lie on one rail, VDD at y = 89.91 um, between x = 213 and
  221 um, at 17.4 mV on average against 2.2 mV on the rail above. That is the first row above
  the three SRAMs that end at 88.8 um. The SRAM grid's halo (1.08 um) trimmed the core M5
  straps to begin at 90.43 um, so the rail had no via stack over any of the three macros
  (36 stacks from 4.3 to 257 um, gaps of 27 um), and its current ran along the 18 nm M2
  rail. r3's worst point (38.9, 89.9) was on the same rail. The SRAM grid now keeps half the
  halo above and below each macro (commit 3dcbae4): the rail has 47 stacks and no gap, every
  rail's largest gap between stacks is 10.6 um at most (counting a rail end twice), and the
  grid stage's DRC passes (``signoff run --only drc`` on the grid, taps and macros).
- rtl. The check also fails on f9's placed database, which holds the synthesized netlist
  with scan, and passes on the placed databases of f8 (the same synthesis script on the RTL
  of commit ffe0bde) and f10 (the row count stepped a cycle late). The registers it flags
  lie across the engines (``u_fwd_l1_*`` write registers, ``u_shrink``, ``u_inv_l2``,
  ``u_delay``), none in ``u_pix_in``, and the only RTL difference from f8 is the registered
  row increment. The cause was not found. That RTL was replaced before the next run, whose
  sign-off runs the check again.

The 1.2 GHz grade's next run (f12) carries all three fixes.
