Runs m1, m3, m5 and m7: release 1.3, metal-only ECO, 1.06 GHz grade
====================================================================

Release 1.3 rewires release 1.2's ECO database (run o4) with the spare cells that o4
placed and metal alone: ``flow/spare_eco.tcl``, built by ``make ECO=eco2`` into
``build/dmdn_eco2`` and judged by ``signoff/dmdn_eco2.toml``. Every run here ran in one
checkout whose ``build/`` held o4 and its start r5, made by commit f9f5266, which make found
up to date, so only the stage, the views, the own checks, ``domain-window`` with its floor,
``order-paths`` with the rewired legs and ``signoff run --record`` ran. Record of the
1.2 GHz grade: ``runs/m2_metal_eco_1g2.rst``.

What the stage changed
----------------------

The stage's report (``reports/spare_eco.txt``), the same in m3, m5 and m7 up to the routing
rounds:

.. code-block:: text

    start build/dmdn_eco1/final.odb equals runs/digest_o4.txt
    path net _34465_: 91.08 um at release 1.1, 91.02 um after eco1
    path net net2528: 73.22 um at release 1.1, 73.31 um after eco1
    path net net2522: 47.60 um at release 1.1, 47.82 um after eco1
    eco1 net order_eco_net_7 runs beside _34469_, net2522
    eco1 net order_eco_net_9 runs beside net2522
    eco1 net order_eco_net_48 runs beside net1346
    eco1 net order_eco_net_49 runs beside net1346
    eco1 net order_eco_net_54 runs beside net1346
    eco1 net order_eco_net_56 runs beside net1346
    released reset (active low) _34466_ from _72076_ (AO21x2_ASAP7_75t_L)
    spare spare_8_inv_4 (group 8, INVx1_ASAP7_75t_L) for the core reset inversion, 12.1 um from its target
    reset leaf net2811 driven by place2812, worst setup through it 352.9 ps, 7.9 um from the inverter
    order_eco_net_5 now driven by spare_8_inv_4; order_eco_5 left with its output open
    order_eco_3/A tied to spare_8_low
    _14403_ loads: _72074_/A
    order_eco_24/A tied to spare_8_low
    order_eco_24/B tied to spare_8_low
    s_axi_rdata[2]_reg/D back on _14968_; order_eco_24 tied low with its output open
    merge on _34599_ into _72241_/A1 (AO32x1_ASAP7_75t_L)
    spare spare_8_ao22_7 (group 8, AO22x1_ASAP7_75t_L) for the read merge, 16.0 um from its target
    spare spare_8_inv_5 (group 8, INVx1_ASAP7_75t_L) for the read bit's inversion, 9.2 um from its target

.. list-table::
   :header-rows: 1

   * - pin or net
     - o4 (release 1.2)
     - eco2
   * - ``u_core_rst_sync.stage2_q_reg/QN`` (``_14403_``) drives
     - ``_72074_/A``, ``order_eco_3/A`` (the tap buffer)
     - ``_72074_/A``, as in r5's netlist
   * - reset of the shadow bits (``order_eco_net_5``, into ``order_eco_25/B`` and the back
       set's NOR2)
     - ``order_eco_5`` (AOI21 of ``test_mode``, raw port, NOR2 of the tap)
     - ``spare_8_inv_4`` from leaf ``net2811`` of the released tree (``_72076_``, then
       ``place2815`` and ``place2812``)
   * - ``s_axi_rdata[2]_reg/D``
     - ``order_eco_24`` (OR2 of ``_14968_`` and the read bit)
     - ``_14968_``, the released logic's output
   * - ``_72241_/A1`` (AO32 of the read logic)
     - ``_34599_`` (OA222 reading GAIN_L1 and GAIN_L2 bit 2)
     - ``spare_8_ao22_7``: ``_34599_`` AND the inverted read bit (``spare_8_inv_5``)
   * - idle ECO cells
     -
     - ``order_eco_3/A`` and ``order_eco_24/A``, ``/B`` on ``spare_8_low``;
       ``order_eco_5/Y`` and ``order_eco_24/Y`` open

The stage found the released reset by its function: ``_72076_`` computes
``test_mode ? core_rst_n : stage2`` in all eight cases, from the Liberty functions of
``_72074_`` and ``_72076_``. Of the buffer tree under it, the leaves with at least 100 ps of
setup slack through their driver qualified; ``net2811`` (352.9 ps) had the pin nearest to
the inverter. Equivalence with eco1's resynthesized netlist passed in every sign-off run of
the stage (m1, m3), with ``test_mode`` a free port.

The trials
----------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - sign-off of ``dmdn_eco2``
   * - m1
     - the rewiring, and one route of the changed nets with every other wire held as special
       wiring (uncommitted, then 8f73864 without the coupling rule)
     - SIGNOFF FAIL, routing and drc alone: corner-to-corner spacing (20 nm on M2 and M3)
       between a new wire and a held one at 6 places. WNS +26.6 ps at SS, hold +4.9 ps at
       FF; frozen (base_layers), equiv, rtl, goals passing; nets_rerouted 10
   * - m3
     - the coupling rule added: six eco1 nets that ran on the next track beside nets of the
       synchronizer's worst paths routed again with those paths kept clear; the router's
       checker run in the stage's own session (8f73864 but for one comment)
     - SIGNOFF FAIL, routing and drc: 12 markers (corner spacing on M2 to M4, end-of-line
       keep-out and spacing on M4 between ``order_eco_net_56`` and ``_04301_``). The checker
       in the stage's session had found none, since the router keeps its first view of the
       nets. WNS +26.6 ps, window 24.1 ps before to 115.7 ps after core_clk, every rewired
       leg at least +83.5 ps of hold at FF, nets_rerouted 16
   * - m5
     - each round and the checker in sessions of their own; the other net of a marker kept
       its wire, with a pin taken off and put back so that the global router gave it guides
     - three rounds, 12, 1 and 0 markers; stopped by hand before sign-off once m6 showed
       that this variant leaves the freed nets open
   * - (stopped)
     - the other net of each marker routed again from scratch on a full global route
     - 12, 12 and 12 markers in three rounds: each rerouted neighbour met other held wires
   * - m7
     - the committed stage (f752b86): the other net of each marker keeps its wire and is
       left unheld in the next round, on a full global route
     - three rounds with 12, 5 and 0 markers; SIGNOFF PASS (below)

Trial m1's and m3's stage report shows the released nets on the synchronizer's worst paths
almost unchanged by eco1 (at most 0.22 um longer), so no net was routed again for length.

Timing of the paths that the change was for, in the hand-off session (SS and FF from the
views' SPEF, the functional SDC, no derate other than the SDC's), for r5, o4 and m3:

.. list-table::
   :header-rows: 1

   * - path at SS
     - r5
     - o4
     - m3
   * - ``u_core_rst_sync.stage2_q_reg`` to shrink lane 2's clock-gate enable (the block's
       worst in o4 and m3)
     - +29.5 ps
     - +20.3 ps
     - +26.6 ps
   * - ``u_core_rst_sync.stage2_q_reg`` to ``s_axi_rdata[2]_reg/D`` (core_clk to cfg_clk)
     - +139.8 ps
     - +92.8 ps (through ``order_eco_24``)
     - +134.9 ps

In o4 the stage's QN carried 2.6 fF and took 70.9 ps; in r5 1.8 fF and 64.8 ps. The rest of
the 2.9 ps that m3 still lacks on the enable path against r5 was not read.

Run m7: the committed stage
---------------------------

Commit f752b86's stage (``make finish ECO=eco2`` under a lock file of its own beside the
other grade's stage, 1,393 s, then ``make signoff ECO=eco2``, which found the stage up to
date). The rounds, from the stage's report:

.. code-block:: text

    round_1: 15 nets routed and 0 free, 4 keep-clear boxes, 0 router violations
    round_1: 12 checker markers on the routed nets
    round_2: 15 nets routed and 9 free, 4 keep-clear boxes, 0 router violations
    round_2: 5 checker markers on the routed nets
    round_3: 15 nets routed and 14 free, 4 keep-clear boxes, 0 router violations
    round_3: 0 checker markers on the routed nets
    cells added 0, removed 0, moved 0; spare cells used: spare_8_inv_4, spare_8_ao22_7, spare_8_inv_5

The 14 free neighbours: ``_04301_``, ``clknet_0_u_pix_out.head_clk``, ``clknet_4_1__leaf_u_seq.front_clk``, ``_14988_``, ``net3343``, ``_31161_``, ``net4574``, ``_28743_``, ``net10032``, ``_34479_``, ``group_gain[50]``, ``group_gain[71]``, ``net4479``, ``_15625_``. The
checker's markers on one net alone (end-of-line and spacing on
``clknet_4_1__leaf_u_seq.front_clk`` at 79.81, 110.90 um, which the checker also reported on
m1's database, where that net still had o4's wiring, and on ``net4479``) were left to sign-off, whose routing and DRC checks passed.

``signoff run signoff/dmdn_eco2.toml --record``: SIGNOFF PASS dmdn_eco2, 29 passed
(antenna, rebuilt, levels, faults and record did not apply), with frozen (no cell added,
removed, moved or resized; base_layers, pins, pin order, outline and M8, V8, M9 kept), equiv,
rtl, routing, drc and goals among them. Sign-off counted 23 rerouted nets against the stage's
15 routed and 14 left free, and the bound of 31. The own checks passed: ``check-clock``,
``sim-scan-shift`` (8 chains flushed), ``sim-four-state`` on the patched RTL,
``check-floorplan-final``, ``domain-window`` (24.1 ps before to 115.7 ps after core_clk,
floor 23.5 ps) and ``order-paths``:

.. code-block:: text

    from                               through                to                         setup SS    hold FF
    u_core_rst_sync.stage2_q_reg/CLK   spare_8_inv_4/A        u_seq.front_order_reg/D       334.6      178.9
    u_core_rst_sync.stage2_q_reg/CLK   spare_8_inv_4/A        back_order_reg/D              209.0      230.5
    reg_order_reg/CLK                  spare_8_inv_5/A        s_axi_rdata[2]_reg/D         1527.5       98.3
    reg_gain_l2[2]_reg/CLK             spare_8_ao22_7/A1      s_axi_rdata[2]_reg/D         1567.8       83.0
    u_core_rst_sync.stage2_q_reg/CLK   -                      s_axi_rdata[2]_reg/D          134.9      254.4

``make handoff ECO=eco2`` passed on the same database: the LEF is byte for byte r5's, every
Liberty view agrees with the block within 0.0 ps at SS and FF, late and early, at 10, 20 and
46.08 fF, and the delay-line banks and the insertion delay per corner equal o4's
(integration notes). ``make picture ECO=eco2`` drew ``runs/layout_eco2.png``.

Before and after, o4 against m7 (the o4 column's "(released)" rows: o4 added 331 cells and
sign-off counted 428 rerouted nets against r5):

.. Generated by scripts/eco_compare.py from sign-off's report.json of dmdn_eco1 and dmdn_eco2
   and the own checks in the make signoff logs; do not edit.

.. list-table::
   :header-rows: 1

   * - figure
     - dmdn_eco1 (o4)
     - dmdn_eco2 (m7)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup WNS at SS (func)
     - +20.3 ps, TNS 0
     - +26.5 ps, TNS 0
   * - setup WNS at SS (shift)
     - +3356.6 ps
     - +3361.3 ps
   * - hold at FF
     - +4.9 ps
     - +4.9 ps
   * - hold at TT
     - +17.0 ps
     - +17.0 ps
   * - clock slew at TT (sign-off)
     - 29.9 ps
     - 29.9 ps
   * - clock slew at TT (check-clock)
     - 29.1 ps
     - 29.1 ps
   * - core_clk insertion at SS, max and skew
     - 304.1 ps, skew 107.1 ps
     - 304.1 ps, skew 107.1 ps
   * - cfg_clk insertion at SS, max and skew
     - 158.8 ps, skew 23.9 ps
     - 158.8 ps, skew 23.9 ps
   * - SLVT share
     - 1.60% of cells
     - 1.60% of cells
   * - IR drop VDD
     - 1.5068 % (at most 2), 9.49 mV
     - 1.507 % (at most 2), 9.49 mV
   * - IR drop VSS
     - 1.6803 % (at most 2), 10.6 mV
     - 1.6803 % (at most 2), 10.6 mV
   * - power at SS
     - 118.3 mW (clock 12.5, leakage 2.86)
     - 118.3 mW (clock 12.5, leakage 2.86)
   * - placed cells
     - 68,215
     - 68,215
   * - cell area
     - 10,527.5 um2
     - 10,527.5 um2
   * - utilization (check-floorplan-final)
     - 60.2%
     - 60.2%
   * - DRC (judged markers)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - scan chain lengths
     - 1648 1647 1647 1647 1647 1649 1647 1648
     - 1648 1647 1647 1647 1647 1649 1647 1648
   * - cells added, moved, removed
     - (released)
     - 0, 0, 0
   * - nets rerouted (sign-off count)
     - (released)
     - 23


Sign-off's worst setup path at SS, 26.5 ps (the target is +24.9 ps):

.. code-block:: text

    # build/signoff/dmdn_eco2/timing/func/SS/setup.rpt: slack 26.5 ps, least of 15 paths
    Startpoint: u_core_rst_sync.stage2_q_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_shrink.u_lane[2].u_shrink_lane.u_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    9.2265    0.0458    0.0188    0.0188 ^ core_clk (in)
         1    2.5657    0.0139    0.0289    0.0477 ^ delaybuf_19_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.6360    0.0115    0.0226    0.0703 ^ delaybuf_20_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.7332    0.0115    0.0222    0.0925 ^ delaybuf_21_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.6848    0.0115    0.0221    0.1146 ^ delaybuf_22_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.7684    0.0115    0.0221    0.1367 ^ delaybuf_23_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.7547    0.0115    0.0221    0.1588 ^ delaybuf_24_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.7781    0.0115    0.0222    0.1810 ^ delaybuf_25_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.4147    0.0113    0.0221    0.2031 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
        10   36.0121    0.0285    0.0253    0.2284 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         5    5.0728    0.0163    0.0474    0.2758 ^ clkbuf_3_1__f_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                        0.0164    0.0011    0.2769 ^ u_core_rst_sync.stage2_q_reg/CLK (DFFHQNx1_ASAP7_75t_L)
         1    1.8999    0.0364    0.0655    0.3424 v u_core_rst_sync.stage2_q_reg/QN (DFFHQNx1_ASAP7_75t_L)
         2    2.7298    0.0465    0.0285    0.3710 ^ _72074_/Y (NOR2x1_ASAP7_75t_L)
         9   20.6781    0.1362    0.0739    0.4449 ^ _72076_/Y (AO21x2_ASAP7_75t_L)
        28   28.0941    0.1543    0.1124    0.5573 ^ place2815/Y (BUFx3_ASAP7_75t_R)
        20   21.5838    0.1792    0.1440    0.7013 ^ place2814/Y (BUFx2_ASAP7_75t_R)
        14   21.6613    0.0822    0.1239    0.8252 ^ place2813/Y (BUFx5_ASAP7_75t_R)
         4    4.4548    0.0350    0.0550    0.8802 ^ _96169_/Y (AND2x2_ASAP7_75t_L)
         1    1.0542    0.0229    0.0406    0.9208 ^ _96669_/Y (AND4x1_ASAP7_75t_L)
         1    8.7280    0.1053    0.0425    0.9633 v _96670_/Y (NOR2x1_ASAP7_75t_L)
                        0.1079    0.0095    0.9727 v u_shrink.u_lane[2].u_shrink_lane.u_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)
                                            0.9727   data arrival time

                                  0.9434    0.9434   clock core_clk (rise edge)
                                  0.0000    0.9434   clock source latency
         2    8.1311    0.0414    0.0179    0.9613 ^ core_clk (in)
         9   48.3098    0.0385    0.0311    0.9925 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    0.9943    0.0150    0.0448    1.0373 ^ clkbuf_1_1__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.1076    0.0115    0.0198    1.0570 ^ clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_SL)
         2    3.7311    0.0120    0.0201    1.0771 ^ delaybuf_2_core_clk/Y (BUFx24_ASAP7_75t_SL)
                        0.0120    0.0004    1.0775 ^ u_shrink.u_lane[2].u_shrink_lane.u_gate.u_icg/CLK (ICGx3_ASAP7_75t_SL)
                                 -0.0280    1.0495   clock uncertainty
                                  0.0000    1.0495   clock reconvergence pessimism
                                 -0.0503    0.9992   library setup time
                                            0.9992   data required time
    -------------------------------------------------------------------------------------
                                            0.9992   data required time
                                           -0.9727   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0265   slack (MET)


Sign-off's worst hold path at FF:

.. code-block:: text

    # build/signoff/dmdn_eco2/timing/func/FF/hold.rpt: slack 4.9 ps, least of 10 paths
    Startpoint: l2_ll[45]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_shrink.g_tag[3].entry_q[62]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    9.1360    0.0210    0.0102    0.0102 ^ core_clk (in)
         9   52.8319    0.0231    0.0179    0.0281 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    4.1449    0.0108    0.0263    0.0545 ^ clkbuf_split_8/Y (BUFx24_ASAP7_75t_SL)
         1    1.8277    0.0076    0.0135    0.0680 ^ clkbuf_split_5/Y (BUFx12_ASAP7_75t_SL)
         1    2.4680    0.0073    0.0097    0.0776 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   30.0027    0.0138    0.0150    0.0926 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         9   24.2695    0.0148    0.0299    0.1225 ^ clkbuf_3_6__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         7    5.9243    0.0109    0.0274    0.1499 ^ clkbuf_leaf_69_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0110    0.0007    0.1506 ^ l2_ll[45]_reg/CLK (SDFHx1_ASAP7_75t_L)
         3    3.7438    0.0279    0.0375    0.1882 ^ l2_ll[45]_reg/QN (SDFHx1_ASAP7_75t_L)
         5    8.0779    0.0442    0.0237    0.2119 v _67689_/Y (NOR2x1_ASAP7_75t_L)
                        0.0450    0.0032    0.2151 v u_shrink.g_tag[3].entry_q[62]_reg/D (SDFHx1_ASAP7_75t_L)
                                            0.2151   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   10.2130    0.0230    0.0125    0.0125 ^ core_clk (in)
         9   57.6786    0.0247    0.0203    0.0327 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.5237    0.0122    0.0423    0.0750 ^ clkbuf_1_1__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    3.1486    0.0082    0.0147    0.0897 ^ clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_SL)
         2    5.8223    0.0091    0.0153    0.1051 ^ delaybuf_2_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    3.0707    0.0082    0.0153    0.1204 ^ delaybuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    5.7066    0.0091    0.0154    0.1358 ^ delaybuf_1_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    3.2170    0.0087    0.0117    0.1474 ^ u_shrink.g_tag[3].u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
        10   38.9144    0.0189    0.0172    0.1646 ^ clkbuf_0_u_shrink.g_tag[3].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        13   12.1112    0.0139    0.0360    0.2006 ^ clkbuf_3_7__f_u_shrink.g_tag[3].slot_clk/Y (BUFx24_ASAP7_75t_SL)
                        0.0161    0.0032    0.2038 ^ u_shrink.g_tag[3].entry_q[62]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2118   clock uncertainty
                                 -0.0046    0.2072   clock reconvergence pessimism
                                  0.0030    0.2102   library hold time
                                            0.2102   data required time
    -------------------------------------------------------------------------------------
                                            0.2102   data required time
                                           -0.2151   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0049   slack (MET)


Release check
-------------

Then, in the same checkout and on the same database, ``make signoff ECO=eco2
SIGNOFF_FLAGS=--release`` rebuilt nothing (no stage, view or GDS ran), passed every own check
again and gave SIGNOFF PASS dmdn_eco2, 30 passed, with the record check at 20 of 20 figures
within 2% of ``runs/signoff.csv``.

Still open
----------

- The from-empty run of every configuration and the release runs, from one commit.
- The block's worst path at 1.06 GHz is now shrink lane 2's clock-gate enable at +26.5 ps;
  in r5 the same path had +29.5 ps and r5's worst was another endpoint at +27.9 ps. Read
  from the two sign-off reports, the 3.0 ps go to the rerouted QN net of the last stage
  (1.80 to 1.90 fF, QN 64.8 to 65.5 ps, and the NOR2 after it 28.0 to 28.5 ps on the slower
  slew), 0.6 ps of later clock arrival at the stage, and tenths of a picosecond of coupling
  on ``_72076_``'s and ``place2815``'s nets. Restoring r5's own wire of ``_14403_`` in place
  of a fresh route would give back part of it; it was not tried.
