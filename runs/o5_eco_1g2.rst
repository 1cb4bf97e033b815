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

Nets: the stage rerouted 153 changed or new nets and 54 nets that a new cell split on a pin
shape, with 0 violations after detailed routing. The own checks on o5 passed:
``check-clock``, ``sim-scan-shift`` (8 chains flushed, lengths 1648 1647 1647 1647 1648 1648
1647 1648), ``sim-four-state`` (on the patched RTL) and ``check-floorplan-final``.

The sign-off run of ``dmdn_1g2_eco1`` on o5 was still running at the time of this record.
