Runs f13 and o5: release 1.2, 1.2 GHz grade
===========================================

How they ran
------------

In the same checkout of commit f9f5266 and the same empty cache folder as runs r5 and o4
(``runs/o4_eco_1g06.rst``), ``make signoff GRADE=1g2`` started a minute after ``make
signoff``, with the routing stages and sign-off runs of both grades taking turns under the
lock. Make built the released database of the grade (run f13), its views, own checks and
``signoff run signoff/dmdn_1g2.toml --record``, and then the ECO in ``build/dmdn_1g2_eco1``
from f13's database (run o5), its views, own checks and ``signoff run
signoff/dmdn_1g2_eco1.toml --record``. ``make handoff ECO=eco1 GRADE=1g2`` and ``make
picture ECO=eco1 GRADE=1g2`` ran afterwards on the same folder.

Run f13: the released database, rebuilt
---------------------------------------

Every stage stamp of f13 equals f12's (synthesis to finish, compared file by file), and the
figures read equal f12's: placement database byte for byte, the clock tree's last
legalization at 348,649.3 um, 405,850 um of routed wire, WNS +18.4 ps at SS, hold +5.0 ps at
FF. ``signoff run signoff/dmdn_1g2.toml --record``: SIGNOFF PASS dmdn_1g2, 28 passed (frozen,
antenna, rebuilt, levels, faults and record did not apply). The own checks passed:
``check-clock``, ``sim-scan-shift`` (8 chains flushed), ``sim-four-state`` and
``check-floorplan-final``.

Run o5: the ECO
---------------

The ECO stage's own report (``reports/order_eco.txt``), 2,365 s with routing at 12 threads:

.. code-block:: text

    released database build/dmdn_1g2/final.odb: 73721 cells, 67158 fill cells
    scan: reg_order_reg after reg_cfa_phase\[1\]_reg, before u_regs.ar_addr_q\[2\]_reg/SI through copies of HB4xp67_ASAP7_75t_R
    reg_order_reg clocked by clknet_1_1__leaf_u_regs.ctrl_clk beside reg_cfa_phase\[1\]_reg
    scan: u_seq.front_order_reg after ft_cfa_phase\[1\]_reg, before hold10012/A
    u_seq.front_order_reg clocked by clknet_4_1__leaf_u_seq.front_clk beside ft_cfa_phase\[1\]_reg
    scan: back_order_reg after back_noise_read\[0\]_reg, before u_fwd_l2.g_channel\[0\].u_column.row_even_reg/SI through copies of HB4xp67_ASAP7_75t_R
    back_order_reg clocked by clknet_4_3__leaf_u_seq.back_clk beside back_noise_read\[0\]_reg
    component select: 24 beat bits, hold term from u_rgb.rgb_valid_reg 0
    hold at FF 65.2 ps (target 37.9 ps) on u_seq.front_order_reg/D
    hold at FF 15.8 ps (target 15.0 ps) on back_order_reg/D
    hold at FF 16.8 ps (target 15.0 ps) on reg_order_reg/D
    hold at FF 23.7 ps (target 15.0 ps) on s_axi_rdata[2]_reg/D
    hold at FF 17.5 ps (target 15.0 ps) on ob_data[0]_reg/D
    4 hold buffers on the new paths
    spare groups: 27 of 9 cells and a tie cell each
    legalized 332 new cells, released cells unmoved, largest functional move 9.1 um
    fill: 66687 cells back in place, 471 displaced by new cells
    nets to route: 153 changed or new, 54 split on a pin shape
    detailed routing violations after the ECO: 0
    cells added: 332 (62 functional and hold, 270 spare in 27 groups), moved 0, removed 0 apart from fill

Cells by kind, from the final database (released cells untouched):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - masters
   * - functional (three flops, reset taps, CTRL write and read, shadow sets, select)
     - 56
     - SDFHx1 3, AO22x1 25, NOR2x1 8, AO21x1 3, INVx1 3, AND3x1 2, AND4x1 2, AOI21x1 2, BUFx2 2, NOR3x1 2, BUFx4 1, INVx3 1, NAND2x1 1, OR2x2 1
   * - hold buffers on the new paths
     - 4
     - HB4xp67 4
   * - copies of scan-link buffers
     - 2
     - HB4xp67 2
   * - spare, 27 groups
     - 270
     - NAND2x1 54, NOR2x1 54, INVx1 54, AOI21x1 27, AO22x1 27, SDFHx1 27, TIELOx1 27
   * - new fill in gaps (not counted)
     - 307
     - DECAP 106, FILLER 201

Where: as in o4, the flops, CTRL logic, reset gates and hold buffers sit in the north rows
beside CTRL and the shadow registers, the select gates beside the output beat registers, and
the reset taps beside their synchronizer flops; the largest functional move in legalization
was 9.1 um. ``runs/layout_1g2_eco1.png`` marks the ECO's cells in red and the spare groups in
violet.

Nets: the stage rerouted 153 changed or new nets and 54 nets that a new cell split on a pin
shape, with 0 violations after detailed routing; sign-off's ``nets_rerouted`` counts 477.

``signoff run signoff/dmdn_1g2_eco1.toml --record`` on o5: SIGNOFF PASS dmdn_1g2_eco1, 29
passed (antenna, rebuilt, levels, faults and record did not apply), among them frozen (4 of
4, against f13's database), equiv (6 of 6), rtl, gatesim, bench (15 of 15), slack (36 of 36),
drc, lvs, ir and goals (7 of 7: cells moved 0, removed 0, added 332 against at most 334). The
own checks on o5 passed: ``check-clock``, ``sim-scan-shift`` (8 chains flushed, lengths 1648
1647 1647 1647 1648 1648 1647 1648), ``sim-four-state`` (on the patched RTL) and
``check-floorplan-final``.

Before and after
----------------

.. Generated by scripts/eco_compare.py from sign-off's report.json of dmdn_1g2 and dmdn_1g2_eco1
   and the own checks in the make signoff logs; do not edit.

.. list-table::
   :header-rows: 1

   * - figure
     - dmdn_1g2 (f13)
     - dmdn_1g2_eco1 (o5)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup WNS at SS (func)
     - +18.4 ps, TNS 0
     - +4.7 ps, TNS 0
   * - setup WNS at SS (shift)
     - +3392.6 ps
     - +3381.2 ps
   * - hold at FF
     - +5.0 ps
     - +5.0 ps
   * - hold at TT
     - +15.5 ps
     - +15.9 ps
   * - clock slew at TT (sign-off)
     - 27.2 ps
     - 27.2 ps
   * - clock slew at TT (check-clock)
     - 26.5 ps
     - 26.4 ps
   * - core_clk insertion at SS, max and skew
     - 310.5 ps, skew 90.9 ps
     - 310.6 ps, skew 91.3 ps
   * - cfg_clk insertion at SS, max and skew
     - 152.7 ps, skew 12.9 ps
     - 152.6 ps, skew 12.6 ps
   * - SLVT share
     - 1.61% of cells
     - 1.61% of cells
   * - IR drop VDD
     - 1.8256 % (at most 2), 11.5 mV
     - 1.8256 % (at most 2), 11.5 mV
   * - IR drop VSS
     - 1.8727 % (at most 2), 11.8 mV
     - 1.8729 % (at most 2), 11.8 mV
   * - power at SS
     - 126.8 mW (clock 13.9, leakage 2.88)
     - 126.8 mW (clock 13.9, leakage 2.88)
   * - placed cells
     - 68,870
     - 69,202
   * - cell area
     - 10,621.5 um2
     - 10,658.5 um2
   * - utilization (check-floorplan-final)
     - 60.7%
     - 60.9%
   * - DRC (judged markers)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - scan chain lengths
     - 1647 1647 1647 1647 1647 1647 1647 1648
     - 1648 1647 1647 1647 1648 1648 1647 1648
   * - cells added, moved, removed
     - (released)
     - 332, 0, 0
   * - nets rerouted (sign-off count)
     - (released)
     - 477

The ECO costs setup at SS on the paths from the core reset synchronizer, as at 1.06 GHz but
more: its last stage drives three pins where it drove two (QN load 2.70 fF, delay 72.5 ps),
and the block's worst path, to the ``m_pix_valid`` output, falls from +18.4 ps on f13 to
+4.7 ps on o5. The core_clk to cfg_clk path from the same flop into ``s_axi_rdata[2]`` also
crosses the ECO's OR gate (37.2 ps at SS) and falls from +69.5 to +18.0 ps, which narrows
the cfg_clk window (below). Hold at FF is the released block's own path, unchanged.

The ORDER path
--------------

``make handoff ECO=eco1 GRADE=1g2`` (``reports/order_paths.txt``), setup at SS and hold at FF
of each leg, in ps, with the flow's extraction:

.. code-block:: text

    from                     to                         setup SS    hold FF
    reg_order_reg            u_seq.front_order_reg/D       303.8       79.1
    u_seq.front_order_reg    back_order_reg/D              616.4       30.2
    back_order_reg           ob_data[*]_reg/D              358.6      118.4
    reg_order_reg            s_axi_rdata[2]_reg/D         1425.3       50.2

The new cfg_clk to core_clk path from ``ctrl_q[2]`` to the front set holds +79.1 ps at FF,
more than the 22.9 ps early window of cfg_clk that release 1.1 hands off. No multicycle or
false path was added. ``domain-window`` on o5 gives ``cfg_clk may reach its pin from 18.0 ps
before to 114.4 ps after core_clk``: the early side is no longer the cfg_clk to core_clk
hold (+23.4 ps) but the core_clk to cfg_clk setup into ``s_axi_rdata[2]`` (+18.0 ps):

.. code-block:: text

    from       to         check  corner     slack  path
    core_clk   cfg_clk    setup  ss          18.0  u_core_rst_sync.stage2_q_reg/QN -> s_axi_rdata[2]_reg/D
    core_clk   cfg_clk    hold   ff         114.4  status_frames_done[15]_reg/QN -> s_axi_rdata[31]_reg/D
    cfg_clk    core_clk   setup  ss         252.5  reg_rows_div8[4]_reg/QN -> u_seq.next_bank_base[1]_reg/D
    cfg_clk    core_clk   hold   ff          23.4  clear_mask[1]_reg/QN -> status_error[1]_reg/D
    
    cfg_clk may reach its pin from 18.0 ps before to 114.4 ps after core_clk

That path, as ``report_checks`` prints it on o5 with the flow's extraction (the hand-off
session of ``scripts/ss_ff_session.tcl``), ends in the ECO's OR gate:

.. code-block:: text

    u_core_rst_sync.stage2_q_reg/QN (DFFHQNx1)   72.5 ps  -> _73625_ OA21x2, place4334, place4328,
    _73626_ AND4x1, _73629_ AOI21x1, _73632_ NAND2x1, place2659 BUFx5, _73792_ AO21x1,
    _73793_ OAI21x1   ->  order_eco_24/Y (OR2x2_ASAP7_75t_L)  37.2 ps  -> s_axi_rdata[2]_reg/D
    arrival 1722.5 ps, required 1740.5 ps, slack +18.0 ps (SS)

Hand-off on o5
--------------

``make handoff ECO=eco1 GRADE=1g2`` passed every report: ``memory-map`` (four banks, setup
+276.7 to +335.1 ps at SS, hold at least +230.6 ps at FF), ``domain-window`` (above; it
fails only on a path that misses with aligned pins), ``insertion-delay``, ``abstract-compare`` (every Liberty view
within 0.0 ps of the block at SS and FF, late and early, at 10, 20 and 46.08 fF) and
``order-paths``. The LEF of o5 is byte for byte f13's and f12's. Insertion delay without
derate, min / mean / max (skew):

.. code-block:: text

    core_clk  ss     all        12911    208.9    253.0    295.8     86.9  sh_coef[93]_reg/CLK
    cfg_clk   ss     all          287    133.4    140.2    145.4     12.0  reg_gain_l1[48]_reg/CLK
    core_clk  tt     all        12911    161.1    200.0    236.9     75.8  u_inv_l1_c1.pipe_last[1]_reg/CLK
    cfg_clk   tt     all          287    100.4    106.4    111.0     10.6  reg_gain_l1[48]_reg/CLK
    core_clk  ff     all        12911    136.6    173.4    211.5     74.9  u_inv_l1_c1.pipe_last[1]_reg/CLK
    cfg_clk   ff     all          287     83.3     89.2     93.7     10.4  reg_gain_l1[48]_reg/CLK

Release run
-----------

After both grades' ``make signoff`` had ended, ``make signoff GRADE=1g2 SIGNOFF_FLAGS=--release`` ran in the same
checkout on the same folders. Make rebuilt nothing, the own checks passed again on both
databases, and ``signoff run --release`` compared each configuration with its record in
``runs/signoff.csv`` (written by the runs above): SIGNOFF PASS dmdn_1g2, 29 passed, and
SIGNOFF PASS dmdn_1g2_eco1, 30 passed, record 20 of 20 in each (antenna, rebuilt, levels and
faults did not apply; frozen did not apply to dmdn_1g2).

Worst paths
-----------

``dmdn_1g2`` (f13), worst setup path at SS, from sign-off's ``build/signoff/dmdn_1g2/timing/func/SS/setup.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn_1g2/timing/func/SS/setup.rpt: slack 18.4 ps, least of 14 paths
    Startpoint: u_core_rst_sync.stage2_q_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: m_pix_valid (output port clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    7.5989    0.0403    0.0156    0.0156 ^ core_clk (in)
         1    1.1913    0.0136    0.0295    0.0451 ^ delaybuf_16_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.2865    0.0122    0.0236    0.0687 ^ delaybuf_17_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.3768    0.0124    0.0234    0.0921 ^ delaybuf_18_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.1195    0.0119    0.0231    0.1152 ^ delaybuf_19_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.4334    0.0125    0.0233    0.1385 ^ delaybuf_20_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    1.2948    0.0122    0.0234    0.1619 ^ delaybuf_21_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    3.2771    0.0169    0.0259    0.1878 ^ delaybuf_22_core_clk/Y (BUFx4_ASAP7_75t_SL)
         1    2.5628    0.0115    0.0238    0.2116 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
        10   34.4459    0.0301    0.0271    0.2387 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         8    6.7524    0.0162    0.0426    0.2814 ^ clkbuf_3_0__f_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                        0.0162    0.0007    0.2821 ^ u_core_rst_sync.stage2_q_reg/CLK (DFFHQNx1_ASAP7_75t_L)
         2    1.7766    0.0353    0.0660    0.3481 ^ u_core_rst_sync.stage2_q_reg/QN (DFFHQNx1_ASAP7_75t_L)
         5   20.8815    0.1399    0.0754    0.4235 ^ _73625_/Y (OA21x2_ASAP7_75t_L)
         1    2.1546    0.0593    0.0669    0.4903 v _98882_/Y (NOR2x1_ASAP7_75t_L)
         1   11.2406    0.0314    0.0489    0.5393 v place2858/Y (BUFx6f_ASAP7_75t_R)
         1    0.5598    0.0093    0.0431    0.5824 v place1413/Y (BUFx6f_ASAP7_75t_R)
         1   10.3130    0.0341    0.0426    0.6250 v output4534/Y (BUFx4_ASAP7_75t_L)
                        0.0343    0.0016    0.6266 v m_pix_valid (out)
                                            0.6266   data arrival time
    
                                  0.8333    0.8333   clock core_clk (rise edge)
                                  0.0000    0.8333   clock source latency
         2    7.5989    0.0403    0.0197    0.8530 ^ core_clk (in)
        11   60.5895    0.0463    0.0362    0.8892 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.2672    0.0156    0.0504    0.9396 ^ clkbuf_1_0__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    9.6225    0.0180    0.0253    0.9649 ^ clkbuf_leaf_7_core_clk/Y (BUFx12_ASAP7_75t_SL)
         3   10.3930    0.0156    0.0267    0.9915 ^ delaybuf_10_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.7529    0.0148    0.0211    1.0126 ^ u_row_pair.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         2    9.2901    0.0150    0.0244    1.0370 ^ clkbuf_0_u_row_pair.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         6   16.6699    0.0193    0.0279    1.0649 ^ clkbuf_1_1__f_u_row_pair.engine_clk/Y (BUFx24_ASAP7_75t_SL)
        20   13.4356    0.0211    0.0322    1.0972 ^ clkbuf_leaf_6_u_row_pair.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0212    0.0008    1.0979 ^ u_row_pair.rd_addr[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.0699   clock uncertainty
                                  0.0000    1.0699   clock reconvergence pessimism
                                 -0.4250    0.6449   output external delay
                                            0.6449   data required time
    -------------------------------------------------------------------------------------
                                            0.6449   data required time
                                           -0.6266   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0184   slack (MET)
    

``dmdn_1g2`` (f13), worst hold path at FF, from sign-off's ``build/signoff/dmdn_1g2/timing/func/FF/hold.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn_1g2/timing/func/FF/hold.rpt: slack 5.0 ps, least of 10 paths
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
         2    7.5131    0.0186    0.0093    0.0093 ^ core_clk (in)
        11   60.0917    0.0266    0.0184    0.0277 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.2618    0.0104    0.0283    0.0561 ^ clkbuf_split_7/Y (BUFx24_ASAP7_75t_SL)
         2    4.5834    0.0086    0.0133    0.0694 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_SL)
         1    2.5193    0.0074    0.0104    0.0797 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   31.4790    0.0143    0.0150    0.0947 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         8   19.6284    0.0125    0.0193    0.1140 ^ clkbuf_3_3__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
        20   12.3610    0.0127    0.0260    0.1400 ^ clkbuf_leaf_60_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0130    0.0008    0.1408 ^ u_fwd_l2.g_channel[1].smooth[12]_reg/CLK (SDFHx1_ASAP7_75t_L)
         3   10.0990    0.0577    0.0492    0.1900 v u_fwd_l2.g_channel[1].smooth[12]_reg/QN (SDFHx1_ASAP7_75t_L)
                        0.0578    0.0011    0.1911 v u_fwd_l2.g_channel[2].u_column.rd_f1[8]_reg/SI (SDFHx1_ASAP7_75t_L)
                                            0.1911   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    8.1751    0.0198    0.0111    0.0111 ^ core_clk (in)
        11   66.0155    0.0286    0.0208    0.0319 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.5298    0.0108    0.0330    0.0650 ^ clkbuf_split_7/Y (BUFx24_ASAP7_75t_SL)
         2    6.0327    0.0092    0.0151    0.0801 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_SL)
         1    3.0579    0.0083    0.0123    0.0923 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   35.7872    0.0154    0.0170    0.1094 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         9   36.0269    0.0122    0.0242    0.1336 ^ clkbuf_3_1__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
        20   14.4878    0.0169    0.0543    0.1879 ^ clkbuf_leaf_59_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0173    0.0012    0.1890 ^ u_fwd_l2.g_channel[2].u_column.rd_f1[8]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1970   clock uncertainty
                                 -0.0146    0.1824   clock reconvergence pessimism
                                  0.0037    0.1861   library hold time
                                            0.1861   data required time
    -------------------------------------------------------------------------------------
                                            0.1861   data required time
                                           -0.1911   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0050   slack (MET)
    

``dmdn_1g2_eco1`` (o5), worst setup path at SS, from sign-off's ``build/signoff/dmdn_1g2_eco1/timing/func/SS/setup.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn_1g2_eco1/timing/func/SS/setup.rpt: slack 4.7 ps, least of 15 paths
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
        10   34.4620    0.0302    0.0271    0.2385 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         8    6.7676    0.0162    0.0426    0.2811 ^ clkbuf_3_0__f_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                        0.0162    0.0008    0.2819 ^ u_core_rst_sync.stage2_q_reg/CLK (DFFHQNx1_ASAP7_75t_L)
         3    2.6966    0.0459    0.0725    0.3543 ^ u_core_rst_sync.stage2_q_reg/QN (DFFHQNx1_ASAP7_75t_L)
         5   20.8815    0.1400    0.0776    0.4319 ^ _73625_/Y (OA21x2_ASAP7_75t_L)
         1    2.4590    0.0622    0.0696    0.5015 v _98882_/Y (NOR2x1_ASAP7_75t_L)
         1   12.6083    0.0341    0.0502    0.5518 v place2858/Y (BUFx6f_ASAP7_75t_R)
         1    0.5598    0.0096    0.0460    0.5978 v place1413/Y (BUFx6f_ASAP7_75t_R)
         1   10.3130    0.0341    0.0427    0.6404 v output4534/Y (BUFx4_ASAP7_75t_L)
                        0.0343    0.0016    0.6420 v m_pix_valid (out)
                                            0.6420   data arrival time
    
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
                                           -0.6420   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0047   slack (MET)
    

``dmdn_1g2_eco1`` (o5), worst hold path at FF, from sign-off's ``build/signoff/dmdn_1g2_eco1/timing/func/FF/hold.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn_1g2_eco1/timing/func/FF/hold.rpt: slack 5.0 ps, least of 10 paths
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
    
