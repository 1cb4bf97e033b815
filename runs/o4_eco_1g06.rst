Runs r5 and o4: release 1.2, 1.06 GHz grade
============================================

How they ran
------------

One checkout of commit f9f5266, with ``build/`` a link to a cache folder that started empty,
ran ``make signoff`` (this grade) and, a minute later, ``make signoff GRADE=1g2`` (run f13
and o5, ``runs/o5_eco_1g2.rst``) side by side. The routing stages took the exclusive lock and
each sign-off run the shared one (Makefile, Memory), so no two routes, and no route and a
sign-off run, overlapped. Make built the kit, then the released database of the grade (run
r5), its views and own checks and ``signoff run signoff/dmdn.toml --record``, and then the
ECO in ``build/dmdn_eco1`` from r5's database (run o4), its views and own checks and
``signoff run signoff/dmdn_eco1.toml --record``. ``make handoff ECO=eco1`` and ``make
picture ECO=eco1`` ran afterwards on the same folder. The lock check compared the lock in
these runs (in r4 it had nothing to compare).

Run r5: the released database, rebuilt
--------------------------------------

Every stage stamp of r5 equals r4's (synthesis to finish and the views, compared file by file), and the
databases are equal up to the clock-tree stage: floorplan, grid, scan and placement
databases are byte for byte r4's. The clock-tree stage's last legalization ended at an HPWL
of 337,948.2 um against r4's 337,948.3 um, and from there the layouts differ slightly
(routed wire 393,089 against 393,116 um, 661,338 against 661,845 vias). The cause was not
found; the 1.2 GHz grade's rebuild (f13) equals f12 in the same figures. r5's figures are
therefore close to r4's but not equal, and r5's database is the one that the ECO starts
from and that ``signoff/dmdn_eco1.toml`` freezes. Stage times at 8 threads (routing at 12),
with the other grade's stages on the same machine: synthesis 43 s, floorplan 6 s, grid 49
s, scan 62 s, placement 411 s, clock tree 272 s, route 3,052 s, repair round (eco) 2,105 s,
finish 70 s.

``signoff run signoff/dmdn.toml --record`` on r5: SIGNOFF PASS dmdn, 28 passed (frozen,
antenna, rebuilt, levels, faults and record did not apply). The own checks passed:
``check-clock``, ``sim-scan-shift`` (8 chains flushed), ``sim-four-state`` and
``check-floorplan-final``.

Run o4: the ECO
---------------

The ECO stage's own report (``reports/order_eco.txt``), 2,217 s with routing at 12 threads:

.. code-block:: text

    released database build/dmdn/final.odb: 72735 cells, 67021 fill cells
    scan: reg_order_reg after reg_cfa_phase\[1\]_reg, before reg_cfa_phase\[0\]_reg/SI
    reg_order_reg clocked by clknet_1_1__leaf_u_regs.ctrl_clk beside reg_cfa_phase\[1\]_reg
    scan: u_seq.front_order_reg after ft_cfa_phase\[1\]_reg, before status_frames_done\[12\]_reg/SI through copies of HB4xp67_ASAP7_75t_R
    u_seq.front_order_reg clocked by clknet_4_4__leaf_u_seq.front_clk beside ft_cfa_phase\[1\]_reg
    scan: back_order_reg after back_noise_read\[0\]_reg, before hold7534/A
    back_order_reg clocked by clknet_4_3__leaf_u_seq.back_clk beside back_noise_read\[0\]_reg
    component select: 24 beat bits, hold term from u_rgb.rgb_valid_reg 0
    hold at FF 44.9 ps (target 38.5 ps) on u_seq.front_order_reg/D
    hold at FF 54.4 ps (target 15.0 ps) on back_order_reg/D
    hold at FF 17.8 ps (target 15.0 ps) on reg_order_reg/D
    hold at FF 27.1 ps (target 15.0 ps) on s_axi_rdata[2]_reg/D
    hold at FF 29.8 ps (target 15.0 ps) on ob_data[0]_reg/D
    4 hold buffers on the new paths
    spare groups: 27 of 9 cells and a tie cell each
    legalized 331 new cells, released cells unmoved, largest functional move 7.5 um
    fill: 66589 cells back in place, 432 displaced by new cells
    nets to route: 150 changed or new, 53 split on a pin shape
    detailed routing violations after the ECO: 0
    cells added: 331 (61 functional and hold, 270 spare in 27 groups), moved 0, removed 0 apart from fill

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
   * - copy of a scan-link buffer
     - 1
     - HB4xp67 1
   * - spare, 27 groups
     - 270
     - NAND2x1 54, NOR2x1 54, INVx1 54, AOI21x1 27, AO22x1 27, SDFHx1 27, TIELOx1 27
   * - new fill in gaps (not counted)
     - 307
     - DECAP 116, FILLER 191

Where: the three flops, the CTRL write and read logic, the reset gates and the four hold
buffers sit in the north rows beside CTRL, the AXI4-Lite read data and the shadow registers
(x 74 to 89 um, y 99 to 124 um); the 24 select gates sit beside the output beat registers in
the north rows (y 114 to 122 um); the two reset taps stand within 1.2 um of their
synchronizer flops. The largest move of a functional cell in legalization was 7.5 um. The
picture ``runs/layout_eco1.png`` marks the ECO's cells in red and the spare groups in violet;
the spare map is in the integration notes (Release 1.2: CTRL.ORDER, Spare cells).

Nets: the stage destroyed and rerouted the wires of 150 changed or new nets and of 53 nets
that a new cell split on a pin shape, with 0 violations after detailed routing.
Sign-off's ``nets_rerouted`` counts 428, since it also counts nets whose wires the router
moved.

``signoff run signoff/dmdn_eco1.toml --record`` on o4: SIGNOFF PASS dmdn_eco1, 29 passed
(antenna, rebuilt, levels, faults and record did not apply), among them frozen (4 of 4:
placement, pins, pin order and outline against r5's database), equiv (6 of 6, against the
patched RTL's netlist), rtl, gatesim, bench (15 of 15 on the patched bench with the order
run), slack (36 of 36), drc, lvs, ir and goals (7 of 7: cells moved 0, removed 0, added 331
against at most 334). The own checks passed: ``check-clock``, ``sim-scan-shift`` (8 chains
flushed), ``sim-four-state`` (on the patched RTL) and ``check-floorplan-final``.

Before and after
----------------

.. Generated by scripts/eco_compare.py from sign-off's report.json of dmdn and dmdn_eco1
   and the own checks in the make signoff logs; do not edit.

.. list-table::
   :header-rows: 1

   * - figure
     - dmdn (r5)
     - dmdn_eco1 (o4)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup WNS at SS (func)
     - +27.9 ps, TNS 0
     - +20.3 ps, TNS 0
   * - setup WNS at SS (shift)
     - +3362.7 ps
     - +3356.6 ps
   * - hold at FF
     - +5.0 ps
     - +4.9 ps
   * - hold at TT
     - +14.9 ps
     - +17.0 ps
   * - clock slew at TT (sign-off)
     - 29.9 ps
     - 29.9 ps
   * - clock slew at TT (check-clock)
     - 29.1 ps
     - 29.1 ps
   * - core_clk insertion at SS, max and skew
     - 303.1 ps, skew 106.0 ps
     - 304.1 ps, skew 107.1 ps
   * - cfg_clk insertion at SS, max and skew
     - 158.8 ps, skew 24.0 ps
     - 158.8 ps, skew 23.9 ps
   * - SLVT share
     - 1.61% of cells
     - 1.60% of cells
   * - IR drop VDD
     - 1.5065 % (at most 2), 9.49 mV
     - 1.5068 % (at most 2), 9.49 mV
   * - IR drop VSS
     - 1.6805 % (at most 2), 10.6 mV
     - 1.6803 % (at most 2), 10.6 mV
   * - power at SS
     - 118.3 mW (clock 12.5, leakage 2.86)
     - 118.3 mW (clock 12.5, leakage 2.86)
   * - placed cells
     - 67,884
     - 68,215
   * - cell area
     - 10,490.5 um2
     - 10,527.5 um2
   * - utilization (check-floorplan-final)
     - 59.9%
     - 60.2%
   * - DRC (judged markers)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - scan chain lengths
     - 1647 1647 1647 1647 1647 1647 1647 1648
     - 1648 1647 1647 1647 1647 1649 1647 1648
   * - cells added, moved, removed
     - (released)
     - 331, 0, 0
   * - nets rerouted (sign-off count)
     - (released)
     - 428

The ECO costs setup at SS on the paths from the core reset synchronizer: its last stage
carries one more pin (the tap buffer), its QN load rises from 1.80 to 2.64 fF and its delay
from 64.8 to 70.9 ps, and shrink lane 2's clock-gate enable falls from +29.5 to +20.3 ps,
the block's worst path after the ECO. With the load on the flop itself (run o2) the same
endpoint lost 21.8 ps. The output beat bits, through the new select, keep at least +266.9 ps.
Hold at FF is the released block's own path, 0.1 ps less.

The ORDER path
--------------

``make handoff ECO=eco1`` (``reports/order_paths.txt``), setup at SS and hold at FF of each
leg, in ps, with the flow's extraction:

.. code-block:: text

    from                     to                         setup SS    hold FF
    reg_order_reg            u_seq.front_order_reg/D       496.3       64.6
    u_seq.front_order_reg    back_order_reg/D              638.9       79.5
    back_order_reg           ob_data[*]_reg/D              460.8      121.0
    reg_order_reg            s_axi_rdata[2]_reg/D         1634.8       55.3

The new cfg_clk to core_clk path from ``ctrl_q[2]`` to the front set holds +64.6 ps at FF,
more than the 23.5 ps early window of cfg_clk that release 1.1 hands off; the window itself,
rerun on o4 (``domain-window``), is ``cfg_clk may reach its pin from 24.1 ps before to 115.6
ps after core_clk``. No multicycle or false path was added: every leg is timed in one cycle.

Hand-off on o4
--------------

``make handoff ECO=eco1`` passed every report: ``memory-map`` (four banks, setup +394.9 to
+431.8 ps at SS, hold at least +224.6 ps at FF), ``domain-window`` (above),
``insertion-delay`` (below) and ``abstract-compare`` (every Liberty view within 0.0 ps of the
block at SS and FF, late and early, at 10, 20 and 46.08 fF; 568 arcs each), and
``order-paths``. The LEF of o4 is byte for byte r5's and r4's. Insertion delay without
derate, min / mean / max (skew), over 12,911 core_clk and 287 cfg_clk pins:

.. code-block:: text

    core_clk  ss     all        12911    187.6    252.0    289.7    102.0  u_shrink.u_lane[2].u_shrink_lane.g_root[0].coef_q[15]_reg/CLK
    cfg_clk   ss     all          287    128.5    142.2    151.3     22.7  reg_gain_l2[8]_reg/CLK
    core_clk  tt     all        12911    144.1    198.8    233.4     89.3  u_inv_l1_c1.u_ram.u_ram/clk
    cfg_clk   tt     all          287     97.5    108.3    115.6     18.1  reg_gain_l2[8]_reg/CLK
    core_clk  ff     all        12911    121.8    172.0    206.2     84.4  u_inv_l1_c1.u_ram.u_ram/clk
    cfg_clk   ff     all          287     81.7     91.0     97.5     15.8  reg_gain_l2[8]_reg/CLK

Release run
-----------

After both grades' ``make signoff`` had ended, ``make signoff SIGNOFF_FLAGS=--release`` ran in the same
checkout on the same folders. Make rebuilt nothing, the own checks passed again on both
databases, and ``signoff run --release`` compared each configuration with its record in
``runs/signoff.csv`` (written by the runs above): SIGNOFF PASS dmdn, 29 passed, and
SIGNOFF PASS dmdn_eco1, 30 passed, record 20 of 20 in each (antenna, rebuilt, levels and
faults did not apply; frozen did not apply to dmdn).

Worst paths
-----------

``dmdn`` (r5), worst setup path at SS, from sign-off's ``build/signoff/dmdn/timing/func/SS/setup.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn/timing/func/SS/setup.rpt: slack 27.9 ps, least of 15 paths
    Startpoint: u_shrink.g_group_copy[2].shot_q[2]_reg
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_shrink.u_lane[2].u_shrink_lane.product_part[0][17]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    9.2457    0.0458    0.0223    0.0223 ^ core_clk (in)
         9   53.2388    0.0417    0.0355    0.0578 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    4.1894    0.0153    0.0410    0.0988 ^ clkbuf_split_8/Y (BUFx24_ASAP7_75t_SL)
         2    4.4886    0.0133    0.0235    0.1223 ^ clkbuf_leaf_6_core_clk/Y (BUFx12_ASAP7_75t_SL)
         1    3.1243    0.0160    0.0197    0.1420 ^ u_shrink.u_group_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         2    9.9372    0.0153    0.0251    0.1671 ^ clkbuf_0_u_shrink.group_clk/Y (BUFx24_ASAP7_75t_SL)
        12   29.5451    0.0267    0.0302    0.1973 ^ clkbuf_1_1__f_u_shrink.group_clk/Y (BUFx24_ASAP7_75t_SL)
        20   14.9870    0.0229    0.0333    0.2306 ^ clkbuf_leaf_9_u_shrink.group_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0232    0.0015    0.2320 ^ u_shrink.g_group_copy[2].shot_q[2]_reg/CLK (SDFHx1_ASAP7_75t_SL)
        15   14.9232    0.1636    0.1174    0.3494 ^ u_shrink.g_group_copy[2].shot_q[2]_reg/QN (SDFHx1_ASAP7_75t_SL)
         1    1.0314    0.0431    0.1451    0.4945 ^ hold8772/Y (HB4xp67_ASAP7_75t_R)
         5    4.4155    0.0385    0.0504    0.5449 ^ place3381/Y (BUFx2_ASAP7_75t_R)
         2    2.3799    0.0407    0.0274    0.5723 v _59833_/Y (NOR2x1_ASAP7_75t_L)
         1    0.9190    0.0148    0.0423    0.6146 v _59836_/Y (MAJx2_ASAP7_75t_L)
         2    1.7589    0.0514    0.1194    0.7339 v hold10793/Y (HB4xp67_ASAP7_75t_R)
         2    2.3194    0.0207    0.0450    0.7790 v _59862_/Y (MAJx2_ASAP7_75t_L)
         2    2.1024    0.0185    0.0383    0.8173 v _59863_/Y (MAJx2_ASAP7_75t_L)
         3    2.4558    0.0200    0.0386    0.8559 v _59865_/Y (MAJx2_ASAP7_75t_L)
         2    2.1966    0.0249    0.0347    0.8907 v _59872_/Y (AO21x1_ASAP7_75t_L)
         1    1.2828    0.0277    0.0197    0.9104 ^ _59873_/Y (NAND2x1_ASAP7_75t_L)
         2    1.9627    0.0233    0.0174    0.9278 v _59875_/Y (NAND2x1_ASAP7_75t_L)
         2    2.2367    0.0191    0.0389    0.9667 v _59878_/Y (MAJx2_ASAP7_75t_L)
         3    3.2462    0.0464    0.0277    0.9944 ^ _59880_/Y (AOI21x1_ASAP7_75t_L)
         2    1.3247    0.0267    0.0238    1.0182 v _59883_/Y (NOR2x1_ASAP7_75t_L)
         1    0.6130    0.0177    0.0404    1.0586 v _59886_/Y (OA211x2_ASAP7_75t_L)
         1    1.0286    0.0128    0.0293    1.0879 v _59890_/Y (OA21x2_ASAP7_75t_L)
         1    0.5727    0.0114    0.0330    1.1209 ^ _59891_/Y (XNOR2x2_ASAP7_75t_L)
                        0.0114    0.0000    1.1209 ^ u_shrink.u_lane[2].u_shrink_lane.product_part[0][17]_reg/D (SDFHx1_ASAP7_75t_L)
                                            1.1209   data arrival time
    
                                  0.9434    0.9434   clock core_clk (rise edge)
                                  0.0000    0.9434   clock source latency
         2    8.1503    0.0414    0.0180    0.9614 ^ core_clk (in)
         9   48.3094    0.0385    0.0311    0.9925 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    0.9943    0.0150    0.0448    1.0373 ^ clkbuf_1_1__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.1076    0.0115    0.0198    1.0571 ^ clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_SL)
         2    3.7333    0.0120    0.0201    1.0772 ^ delaybuf_2_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.4302    0.0136    0.0167    1.0939 ^ u_shrink.u_lane[2].u_shrink_lane.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         9   35.6862    0.0300    0.0245    1.1184 ^ clkbuf_0_u_shrink.u_lane[2].u_shrink_lane.lane_clk/Y (BUFx24_ASAP7_75t_SL)
        15   24.5201    0.0262    0.0413    1.1597 ^ clkbuf_2_1__f_u_shrink.u_lane[2].u_shrink_lane.lane_clk/Y (BUFx24_ASAP7_75t_SL)
        20   10.8528    0.0193    0.0304    1.1901 ^ clkbuf_leaf_8_u_shrink.u_lane[2].u_shrink_lane.lane_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0195    0.0008    1.1909 ^ u_shrink.u_lane[2].u_shrink_lane.product_part[0][17]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0280    1.1629   clock uncertainty
                                  0.0087    1.1716   clock reconvergence pessimism
                                 -0.0228    1.1487   library setup time
                                            1.1487   data required time
    -------------------------------------------------------------------------------------
                                            1.1487   data required time
                                           -1.1209   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0279   slack (MET)
    

``dmdn`` (r5), worst hold path at FF, from sign-off's ``build/signoff/dmdn/timing/func/FF/hold.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn/timing/func/FF/hold.rpt: slack 5.0 ps, least of 10 paths
    Startpoint: l2_ll[45]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_shrink.g_tag[3].entry_q[62]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2    9.1552    0.0210    0.0103    0.0103 ^ core_clk (in)
         9   52.8314    0.0230    0.0179    0.0282 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    4.1449    0.0108    0.0263    0.0545 ^ clkbuf_split_8/Y (BUFx24_ASAP7_75t_SL)
         1    1.8277    0.0076    0.0135    0.0680 ^ clkbuf_split_5/Y (BUFx12_ASAP7_75t_SL)
         1    2.4622    0.0073    0.0097    0.0777 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   29.9623    0.0138    0.0150    0.0926 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         9   24.2554    0.0148    0.0300    0.1226 ^ clkbuf_3_6__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         7    5.9243    0.0109    0.0274    0.1500 ^ clkbuf_leaf_69_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0110    0.0007    0.1508 ^ l2_ll[45]_reg/CLK (SDFHx1_ASAP7_75t_L)
         3    3.7438    0.0279    0.0375    0.1883 ^ l2_ll[45]_reg/QN (SDFHx1_ASAP7_75t_L)
         5    8.0779    0.0442    0.0237    0.2120 v _67689_/Y (NOR2x1_ASAP7_75t_L)
                        0.0450    0.0032    0.2152 v u_shrink.g_tag[3].entry_q[62]_reg/D (SDFHx1_ASAP7_75t_L)
                                            0.2152   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   10.2323    0.0230    0.0125    0.0125 ^ core_clk (in)
         9   57.6782    0.0246    0.0203    0.0328 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    1.5237    0.0122    0.0423    0.0751 ^ clkbuf_1_1__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    3.1486    0.0082    0.0147    0.0898 ^ clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_SL)
         2    5.8244    0.0091    0.0153    0.1051 ^ delaybuf_2_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    3.0707    0.0082    0.0153    0.1205 ^ delaybuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    5.6839    0.0091    0.0154    0.1359 ^ delaybuf_1_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    3.2047    0.0087    0.0116    0.1475 ^ u_shrink.g_tag[3].u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
        10   38.9012    0.0189    0.0172    0.1647 ^ clkbuf_0_u_shrink.g_tag[3].slot_clk/Y (BUFx24_ASAP7_75t_SL)
        13   12.1112    0.0139    0.0360    0.2006 ^ clkbuf_3_7__f_u_shrink.g_tag[3].slot_clk/Y (BUFx24_ASAP7_75t_SL)
                        0.0161    0.0032    0.2039 ^ u_shrink.g_tag[3].entry_q[62]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2119   clock uncertainty
                                 -0.0046    0.2072   clock reconvergence pessimism
                                  0.0030    0.2102   library hold time
                                            0.2102   data required time
    -------------------------------------------------------------------------------------
                                            0.2102   data required time
                                           -0.2152   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0050   slack (MET)
    

``dmdn_eco1`` (o4), worst setup path at SS, from sign-off's ``build/signoff/dmdn_eco1/timing/func/SS/setup.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn_eco1/timing/func/SS/setup.rpt: slack 20.3 ps, least of 15 paths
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
        10   35.8891    0.0284    0.0253    0.2284 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
         5    5.0719    0.0163    0.0473    0.2757 ^ clkbuf_3_1__f_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
                        0.0163    0.0011    0.2768 ^ u_core_rst_sync.stage2_q_reg/CLK (DFFHQNx1_ASAP7_75t_L)
         2    2.6355    0.0424    0.0709    0.3477 v u_core_rst_sync.stage2_q_reg/QN (DFFHQNx1_ASAP7_75t_L)
         2    2.7298    0.0465    0.0295    0.3772 ^ _72074_/Y (NOR2x1_ASAP7_75t_L)
         9   20.6836    0.1363    0.0739    0.4511 ^ _72076_/Y (AO21x2_ASAP7_75t_L)
        28   28.1150    0.1544    0.1125    0.5636 ^ place2815/Y (BUFx3_ASAP7_75t_R)
        20   21.5838    0.1792    0.1440    0.7076 ^ place2814/Y (BUFx2_ASAP7_75t_R)
        14   21.6613    0.0822    0.1239    0.8314 ^ place2813/Y (BUFx5_ASAP7_75t_R)
         4    4.4548    0.0350    0.0550    0.8865 ^ _96169_/Y (AND2x2_ASAP7_75t_L)
         1    1.0542    0.0229    0.0406    0.9270 ^ _96669_/Y (AND4x1_ASAP7_75t_L)
         1    8.7280    0.1049    0.0425    0.9696 v _96670_/Y (NOR2x1_ASAP7_75t_L)
                        0.1075    0.0095    0.9790 v u_shrink.u_lane[2].u_shrink_lane.u_gate.u_icg/ENA (ICGx3_ASAP7_75t_SL)
                                            0.9790   data arrival time
    
                                  0.9434    0.9434   clock core_clk (rise edge)
                                  0.0000    0.9434   clock source latency
         2    8.1311    0.0414    0.0179    0.9613 ^ core_clk (in)
         9   48.3086    0.0385    0.0311    0.9925 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    0.9943    0.0150    0.0448    1.0373 ^ clkbuf_1_1__f_core_clk/Y (BUFx24_ASAP7_75t_SL)
         1    2.1076    0.0115    0.0198    1.0570 ^ clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_SL)
         2    3.7311    0.0120    0.0201    1.0771 ^ delaybuf_2_core_clk/Y (BUFx24_ASAP7_75t_SL)
                        0.0120    0.0004    1.0775 ^ u_shrink.u_lane[2].u_shrink_lane.u_gate.u_icg/CLK (ICGx3_ASAP7_75t_SL)
                                 -0.0280    1.0495   clock uncertainty
                                  0.0000    1.0495   clock reconvergence pessimism
                                 -0.0502    0.9993   library setup time
                                            0.9993   data required time
    -------------------------------------------------------------------------------------
                                            0.9993   data required time
                                           -0.9790   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0203   slack (MET)
    

``dmdn_eco1`` (o4), worst hold path at FF, from sign-off's ``build/signoff/dmdn_eco1/timing/func/FF/hold.rpt`` (the path with the least slack, cut out by ``scripts/worst_path.py``):

.. code-block:: text

    # build/signoff/dmdn_eco1/timing/func/FF/hold.rpt: slack 4.9 ps, least of 10 paths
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
         9   52.8306    0.0231    0.0179    0.0281 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
         2    4.1449    0.0108    0.0263    0.0545 ^ clkbuf_split_8/Y (BUFx24_ASAP7_75t_SL)
         1    1.8277    0.0076    0.0135    0.0680 ^ clkbuf_split_5/Y (BUFx12_ASAP7_75t_SL)
         1    2.4680    0.0073    0.0097    0.0776 ^ u_fwd_l2.u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
         8   30.0027    0.0138    0.0150    0.0926 ^ clkbuf_0_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         9   24.2683    0.0148    0.0299    0.1225 ^ clkbuf_3_6__f_u_fwd_l2.engine_clk/Y (BUFx24_ASAP7_75t_SL)
         7    5.9243    0.0109    0.0274    0.1499 ^ clkbuf_leaf_69_u_fwd_l2.engine_clk/Y (BUFx12_ASAP7_75t_SL)
                        0.0110    0.0007    0.1506 ^ l2_ll[45]_reg/CLK (SDFHx1_ASAP7_75t_L)
         3    3.7438    0.0279    0.0375    0.1882 ^ l2_ll[45]_reg/QN (SDFHx1_ASAP7_75t_L)
         5    8.0779    0.0442    0.0237    0.2119 v _67689_/Y (NOR2x1_ASAP7_75t_L)
                        0.0450    0.0032    0.2151 v u_shrink.g_tag[3].entry_q[62]_reg/D (SDFHx1_ASAP7_75t_L)
                                            0.2151   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   10.2130    0.0230    0.0125    0.0125 ^ core_clk (in)
         9   57.6774    0.0247    0.0203    0.0327 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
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
    
