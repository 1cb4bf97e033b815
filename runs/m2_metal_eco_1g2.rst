Runs m2, m4, m6 and m8: release 1.3, metal-only ECO, 1.2 GHz grade
==================================================================

The 1.2 GHz grade's runs of ``flow/spare_eco.tcl``, built by ``make ECO=eco2 GRADE=1g2``
into ``build/dmdn_1g2_eco2`` from release 1.2's run o5 and judged by
``signoff/dmdn_1g2_eco2.toml``. They ran as the 1.06 GHz grade's
(``runs/m1_metal_eco_1g06.rst``), on o5 and its start f13, made by commit f9f5266.

What the stage changed
----------------------

.. code-block:: text

    start build/dmdn_1g2_eco1/final.odb equals runs/digest_o5.txt
    path net _34977_: 7.34 um at release 1.1, 7.40 um after eco1
    path net net4338: 71.17 um at release 1.1, 71.31 um after eco1
    eco1 net order_eco_net_6 runs beside net4328
    eco1 net order_eco_net_13 runs beside _14968_
    eco1 net order_eco_net_38 runs beside net2858
    eco1 net order_eco_net_46 runs beside net1413
    released reset (active low) _34975_ from _73624_ (OAI21x1_ASAP7_75t_L)
    spare spare_6_inv_4 (group 6, INVx1_ASAP7_75t_L) for the core reset inversion, 13.0 um from its target
    reset leaf net4352 driven by place4352, worst setup through it 288.2 ps, 4.5 um from the inverter
    order_eco_net_5 now driven by spare_6_inv_4; order_eco_5 left with its output open
    order_eco_3/A tied to spare_6_low
    _14403_ loads: _73625_/A1, _73624_/A1
    order_eco_24/A tied to spare_6_low
    order_eco_24/B tied to spare_6_low
    s_axi_rdata[2]_reg/D back on _14968_; order_eco_24 tied low with its output open
    merge on _35108_ into _73792_/A1 (AO21x1_ASAP7_75t_L)
    spare spare_6_ao22_7 (group 6, AO22x1_ASAP7_75t_L) for the read merge, 24.3 um from its target
    spare spare_6_inv_5 (group 6, INVx1_ASAP7_75t_L) for the read bit's inversion, 1.7 um from its target

At 1.2 GHz the synchronizer's last stage drives two released gates: ``_73624_`` (OAI21,
the active-low reset that the stage found by its function) and ``_73625_`` (OA21, its
complement). The nearest spare group to the ECO's reset gates is group 6 here, not 7 or 8.

.. list-table::
   :header-rows: 1

   * - pin or net
     - o5 (release 1.2)
     - eco2
   * - ``_14403_`` drives
     - ``_73624_/A1``, ``_73625_/A1``, ``order_eco_3/A``
     - ``_73624_/A1``, ``_73625_/A1``, as in f13's netlist
   * - reset of the shadow bits (``order_eco_net_5``)
     - ``order_eco_5`` (AOI21)
     - ``spare_6_inv_4`` from leaf ``net4352`` (``place4352`` under ``_73624_``)
   * - ``s_axi_rdata[2]_reg/D``
     - ``order_eco_24`` (OR2)
     - ``_14968_`` (``_73793_``, OAI21 of the released logic)
   * - ``_73792_/A1`` (AO21 of the read logic)
     - ``_35108_`` (OA22 reading GAIN_L1 and GAIN_L2 bit 2)
     - ``spare_6_ao22_7``: ``_35108_`` AND the inverted read bit (``spare_6_inv_5``)

During a read of CTRL the AO21's other term (``net2659``, NAND of the read strobe and the
address decode) is 0, so clearing ``_35108_`` sets the next state to 1. Equivalence with
o5's resynthesized netlist passed in m2, m4 and m6.

The path to ``m_pix_valid``
---------------------------

The plan put 6.8 ps of o5's loss on this path on released nets that eco1's router moved.
Their wires are the same point for point in f13, o5 and m2 (``net1413`` after ``_98882_`` and
``net2858`` after ``place2858``, decoded from each database). Their extra load is coupling to
two nets that eco1 added on the next track, read from the SPEF of f13 and m2:

.. code-block:: text

    net2858 total 10.12 fF (f13) -> 11.49 fF (m2)
       order_eco_net_38    0.00 -> 2.2 fF coupling
    net1413 total 1.04 fF -> 1.34 fF
       order_eco_net_46    0.00 -> 0.2 fF coupling

In the hand-off session (SS, the views' SPEF), from ``u_core_rst_sync.stage2_q_reg``:

.. list-table::
   :header-rows: 1

   * - stage of the path
     - f13
     - o5 / m2
     - m4 (coupling rule)
   * - ``_98882_/Y`` load, delay
     - 2.15 fF, 66.9 ps
     - 2.46 fF, 69.6 ps
     - 2.34 fF, 68.5 ps
   * - ``place2858/Y`` load, delay
     - 11.24 fF, 49.0 ps
     - 12.61 fF, 50.2 ps
     - 11.25 fF, 49.5 ps
   * - slack at ``m_pix_valid``
     - +19.6 ps
     - +4.2 ps (o5), +12.9 ps (m2)
     - +17.6 ps
   * - ``s_axi_rdata[2]_reg/D`` (core_clk to cfg_clk)
     - +69.5 ps
     - +18.0 ps (o5)
     - +68.6 ps (m4, ``order-paths``)

The trials
----------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - sign-off of ``dmdn_1g2_eco2``
   * - m2
     - as m1
     - SIGNOFF FAIL, routing and drc alone: 4 corner-spacing markers. WNS +13.4 ps at SS,
       hold +5.0 ps; frozen, equiv, rtl and goals passing; nets_rerouted 10
   * - m4
     - as m3
     - SIGNOFF FAIL, routing and drc: 6 corner-spacing markers. WNS +18.1 ps, window
       23.3 ps before to 114.4 ps after core_clk (floor 22.9 ps), every rewired leg at least
       +77.7 ps of hold at FF, nets_rerouted 14
   * - m6
     - as m5
     - two rounds, 6 and 0 markers. SIGNOFF FAIL on routing, lvs and parasitics: 6 opens,
       one on each freed net, whose pin had been taken off and put back; drc passed,
       so the rounds cleared the corner-spacing markers
   * - (stopped)
     - as at 1.06 GHz
     - 6, 4 and 1 markers in three rounds
   * - m8
     - the committed stage (f752b86): the other net of a marker keeps its wire and is left
       unheld in the next round, on a full global route
     - four rounds with 6, 2, 1 and 0 markers; SIGNOFF PASS (below)

Run m8: the committed stage
---------------------------

Commit f752b86's stage (``make signoff ECO=eco2 GRADE=1g2``; the stage ran under a lock file
of its own beside the other grade's, 1,284 s; sign-off under the shared lock). The rounds, from
the stage's report:

.. code-block:: text

    round_1: 13 nets routed and 0 free, 4 keep-clear boxes, 0 router violations
    round_1: 6 checker markers on the routed nets
    round_2: 13 nets routed and 6 free, 4 keep-clear boxes, 0 router violations
    round_2: 2 checker markers on the routed nets
    round_3: 13 nets routed and 8 free, 4 keep-clear boxes, 0 router violations
    round_3: 1 checker markers on the routed nets
    round_4: 13 nets routed and 9 free, 4 keep-clear boxes, 0 router violations
    round_4: 0 checker markers on the routed nets
    cells added 0, removed 0, moved 0; spare cells used: spare_6_inv_4, spare_6_ao22_7, spare_6_inv_5
    nets routed by the stage: 13 in 4 rounds; 9 neighbours of checker markers left free for the router: _40101_, _08320_, clknet_3_3__leaf_core_clk_regs, net3909, _17252_, net4818, _53647_, _04630_, _40116_

``signoff run signoff/dmdn_1g2_eco2.toml --record``: SIGNOFF PASS dmdn_1g2_eco2, 29 passed
(antenna, rebuilt, levels, faults and record did not apply), with frozen (cells_added,
removed, moved and resized 0; base_layers, pins, pin order, outline and M8, V8, M9 kept),
equiv, rtl, routing, drc and goals among them. Sign-off counted 17 rerouted nets against the
stage's 13 routed and 9 left free, and the bound of 29. The own checks passed:
``check-clock``, ``sim-scan-shift`` (8 chains flushed), ``sim-four-state`` on the patched RTL,
``check-floorplan-final``, ``domain-window`` (23.4 ps before to 114.4 ps after core_clk,
floor 22.9 ps) and ``order-paths``:

.. code-block:: text

    from                               through                to                         setup SS    hold FF
    u_core_rst_sync.stage2_q_reg/CLK   spare_6_inv_4/A        u_seq.front_order_reg/D       384.8       90.7
    u_core_rst_sync.stage2_q_reg/CLK   spare_6_inv_4/A        back_order_reg/D              355.7      110.4
    reg_order_reg/CLK                  spare_6_inv_5/A        s_axi_rdata[2]_reg/D         1319.1       88.4
    reg_gain_l2[2]_reg/CLK             spare_6_ao22_7/A1      s_axi_rdata[2]_reg/D         1351.5       77.7
    u_core_rst_sync.stage2_q_reg/CLK   -                      s_axi_rdata[2]_reg/D           68.7      214.2

``make handoff ECO=eco2 GRADE=1g2`` passed on the same database: the LEF is byte for byte
f13's, every Liberty view agrees with the block within 0.0 ps at SS and FF, late and early,
at 10, 20 and 46.08 fF, the delay-line banks and the insertion delay per corner equal o5's
(integration notes). ``make picture ECO=eco2 GRADE=1g2`` drew
``runs/layout_1g2_eco2.png``, with the three spare cells in green.

Before and after, o5 against m8 (the o5 column's "(released)" rows: o5 added 332 cells and
sign-off counted 477 rerouted nets against f13):

.. Generated by scripts/eco_compare.py from sign-off's report.json of dmdn_1g2_eco1 and dmdn_1g2_eco2
   and the own checks in the make signoff logs; do not edit.

.. list-table::
   :header-rows: 1

   * - figure
     - dmdn_1g2_eco1 (o5)
     - dmdn_1g2_eco2 (m8)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup WNS at SS (func)
     - +4.7 ps, TNS 0
     - +18.2 ps, TNS 0
   * - setup WNS at SS (shift)
     - +3381.2 ps
     - +3385.8 ps
   * - hold at FF
     - +5.0 ps
     - +5.0 ps
   * - hold at TT
     - +15.9 ps
     - +15.9 ps
   * - clock slew at TT (sign-off)
     - 27.2 ps
     - 27.2 ps
   * - clock slew at TT (check-clock)
     - 26.4 ps
     - 26.4 ps
   * - core_clk insertion at SS, max and skew
     - 310.6 ps, skew 91.3 ps
     - 310.6 ps, skew 91.3 ps
   * - cfg_clk insertion at SS, max and skew
     - 152.6 ps, skew 12.6 ps
     - 152.6 ps, skew 12.6 ps
   * - SLVT share
     - 1.61% of cells
     - 1.61% of cells
   * - IR drop VDD
     - 1.8256 % (at most 2), 11.5 mV
     - 1.8256 % (at most 2), 11.5 mV
   * - IR drop VSS
     - 1.8729 % (at most 2), 11.8 mV
     - 1.8729 % (at most 2), 11.8 mV
   * - power at SS
     - 126.8 mW (clock 13.9, leakage 2.88)
     - 126.8 mW (clock 13.9, leakage 2.88)
   * - placed cells
     - 69,202
     - 69,202
   * - cell area
     - 10,658.5 um2
     - 10,658.5 um2
   * - utilization (check-floorplan-final)
     - 60.9%
     - 60.9%
   * - DRC (judged markers)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - scan chain lengths
     - 1648 1647 1647 1647 1648 1648 1647 1648
     - 1648 1647 1647 1647 1648 1648 1647 1648
   * - cells added, moved, removed
     - (released)
     - 0, 0, 0
   * - nets rerouted (sign-off count)
     - (released)
     - 17


Sign-off's worst setup path at SS, now back on its release 1.1 loads (``place2858`` at
11.24 fF, as in f13):

.. code-block:: text

    # build/signoff/dmdn_1g2_eco2/timing/func/SS/setup.rpt: slack 18.2 ps, least of 15 paths
    Startpoint: u_core_rst_sync.stage2_q_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: m_pix_valid (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    7.6237    0.0404    0.0156    0.0156 ^ core_clk (in)
         1    1.1632    0.0136    0.0295    0.0451 ^ delaybuf_16_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.2759    0.0122    0.0236    0.0686 ^ delaybuf_17_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.3783    0.0124    0.0234    0.0921 ^ delaybuf_18_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.1156    0.0119    0.0231    0.1152 ^ delaybuf_19_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.4241    0.0125    0.0233    0.1385 ^ delaybuf_20_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.2940    0.0122    0.0234    0.1619 ^ delaybuf_21_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    3.2364    0.0167    0.0259    0.1877 ^ delaybuf_22_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    2.5626    0.0115    0.0236    0.2113 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
        10   34.4679    0.0302    0.0271    0.2385 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         8    6.7729    0.0162    0.0426    0.2811 ^ clkbuf_3_0__f_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                        0.0162    0.0008    0.2819 ^ u_core_rst_sync.stage2_q_reg/CLK (DFFHQNx1_ASAP7_75t_L)
         2    1.7733    0.0352    0.0660    0.3479 ^ u_core_rst_sync.stage2_q_reg/QN (DFFHQNx1_ASAP7_75t_L)
         5   20.8845    0.1400    0.0754    0.4233 ^ _73625_/Y (OA21x2_ASAP7_75t_L)
         1    2.3339    0.0610    0.0685    0.4917 v _98882_/Y (NOR2x1_ASAP7_75t_L)
         1   11.2417    0.0315    0.0495    0.5412 v place2858/Y (BUFx6f_ASAP7_75t_R)
         1    0.5598    0.0093    0.0432    0.5844 v place1413/Y (BUFx6f_ASAP7_75t_R)
         1   10.3130    0.0341    0.0426    0.6270 v output4534/Y (BUFx4_ASAP7_75t_L)
                        0.0343    0.0016    0.6286 v m_pix_valid (out)
                                            0.6286   data arrival time

                                  0.8333    0.8333   clock core_clk (rise edge)
                                  0.0000    0.8333   clock source latency
         2    7.6237    0.0404    0.0197    0.8530 ^ core_clk (in)
        11   60.6391    0.0463    0.0363    0.8893 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.2841    0.0145    0.0434    0.9327 ^ clkbuf_split_7/Y (BUFx24_ASAP7_75t_SL)
         2    5.2705    0.0139    0.0232    0.9559 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_SL)
         1    2.5646    0.0140    0.0194    0.9753 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   31.8433    0.0270    0.0267    1.0020 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
        11   32.1612    0.0253    0.0352    1.0372 ^ clkbuf_3_0__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
        20   12.7545    0.0238    0.0609    1.0981 ^ clkbuf_leaf_82_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0242    0.0016    1.0997 ^ u_fwd_l2.g_channel[0].u_column.accumulate[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.0717   clock uncertainty
                                  0.0000    1.0717   clock reconvergence pessimism
                                 -0.4250    0.6467   output external delay
                                            0.6467   data required time
    -------------------------------------------------------------------------------------
                                            0.6467   data required time
                                           -0.6286   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0182   slack (MET)


Sign-off's worst hold path at FF:

.. code-block:: text

    # build/signoff/dmdn_1g2_eco2/timing/func/FF/hold.rpt: slack 5.0 ps, least of 10 paths
    Startpoint: u_fwd_l2.g_channel[1].smooth[12]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_fwd_l2.g_channel[2].u_column.rd_f1[8]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    7.5380    0.0186    0.0093    0.0093 ^ core_clk (in)
        11   60.1412    0.0267    0.0184    0.0278 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.2618    0.0104    0.0283    0.0561 ^ clkbuf_split_7/Y (BUFx24_ASAP7_75t_SL)
         2    4.5834    0.0086    0.0133    0.0694 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_SL)
         1    2.5193    0.0074    0.0104    0.0798 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   31.4813    0.0143    0.0150    0.0947 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         8   19.6322    0.0125    0.0193    0.1140 ^ clkbuf_3_3__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
        20   12.4326    0.0128    0.0260    0.1400 ^ clkbuf_leaf_60_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0130    0.0008    0.1408 ^ u_fwd_l2.g_channel[1].smooth[12]_reg/CLK (SDFHx1_ASAP7_75t_L)
         3   10.0987    0.0577    0.0492    0.1900 v u_fwd_l2.g_channel[1].smooth[12]_reg/QN (SDFHx1_ASAP7_75t_L)
                        0.0578    0.0011    0.1911 v u_fwd_l2.g_channel[2].u_column.rd_f1[8]_reg/SI (SDFHx1_ASAP7_75t_L)
                                            0.1911   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.2000    0.0199    0.0111    0.0111 ^ core_clk (in)
        11   66.0650    0.0286    0.0209    0.0320 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.5298    0.0108    0.0330    0.0650 ^ clkbuf_split_7/Y (BUFx24_ASAP7_75t_SL)
         2    6.0327    0.0092    0.0151    0.0801 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_SL)
         1    3.0579    0.0083    0.0123    0.0924 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   35.7895    0.0154    0.0170    0.1094 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         9   36.0534    0.0122    0.0242    0.1336 ^ clkbuf_3_1__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
        20   14.4913    0.0169    0.0543    0.1879 ^ clkbuf_leaf_59_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0173    0.0012    0.1891 ^ u_fwd_l2.g_channel[2].u_column.rd_f1[8]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1971   clock uncertainty
                                 -0.0146    0.1824   clock reconvergence pessimism
                                  0.0037    0.1861   library hold time
                                            0.1861   data required time
    -------------------------------------------------------------------------------------
                                            0.1861   data required time
                                           -0.1911   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0050   slack (MET)


Release check
-------------

Then, in the same checkout and on the same database, ``make signoff ECO=eco2 GRADE=1g2
SIGNOFF_FLAGS=--release`` rebuilt nothing (no stage, view or GDS ran), passed every own check
again and gave SIGNOFF PASS dmdn_1g2_eco2, 30 passed, with the record check at 20 of 20 figures
within 2% of ``runs/signoff.csv``.

Still open
----------

- The from-empty run of every configuration and the release runs, from one commit.
