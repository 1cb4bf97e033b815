Runs o1 to o3: first CTRL.ORDER ECOs
====================================

Run o1 applied the ORDER ECO (``flow/order_eco.tcl``, commit 79963c9) to r4's released
database in ``build/dmdn_eco1``. The stage itself ended clean::

    cells added: 328 (58 functional and hold, 270 spare in 27 groups), moved 0, removed 0 apart from fill
    fill: 66596 cells back in place, 424 displaced by new cells
    nets to route: 146 changed or new, 57 split on a pin shape
    detailed routing violations after the ECO: 0

The stage's own hold estimate (released extraction, new nets at pin load) put the cfg to
front-set leg at +45.5 ps at FF against a target of 38.5 ps (the 23.5 ps window plus 15 ps).

Sign-off of ``dmdn_eco1`` on that database (stopped once the two failures below were read;
drc, rtl, goals and record had not reported):

- passed: lock, placement, size, grid, structure, bench (15 of 15), macros, crossings,
  parasitics, electrical, slack (36 of 36), corners, design, coverage, frozen (4 of 4),
  exceptions, constrained, clocks, sdc, lvs, power, mutants, routing, ir
- failed: equiv, ``1 of 13194 registers' next states differ from the synthesised netlist:
  u_row_pair.beat_phase[1]_reg``, and gatesim on the final netlist, every frame-carrying run
  from every start, at the first pixel (``BENCH FAIL frame 0 row pair 0 column 0``)

Cause. To put ``u_seq.front_order_reg`` into its chain after ``ft_cfa_phase[1]_reg``, the
stage moved the first element on that flop's scan link, ``hold5597``, behind the new flop.
That hold buffer also drives ``ft_cfa_phase[1]``'s functional loads, so the row pairing read
``front_order`` in place of the CFA phase.

Fix (790c28b). A buffer on a scan link moves with the link only where it serves the chain
alone. Otherwise the new flop reaches the next scan input through a copy of the link's
buffers, and the released buffers keep their loads. The back set's link (``hold7534``)
serves the chain alone and moves as before. Run o2 repeats the ECO with this change.

Run o2
------

Run o2 (790c28b) on the same released database: 329 cells added (59 functional and hold, 270
spare in 27 groups), 0 moved, 148 changed nets and 57 split nets rerouted, 0 routing
violations. ``signoff run signoff/dmdn_eco1.toml --record`` on it gave SIGNOFF PASS for
``dmdn_eco1``: 29 checks passed (frozen 4 of 4, equiv 6 of 6, gatesim 22 of 22, slack 36 of
36, drc 3 of 3, lvs, ir, rtl and goals 7 of 7 among them), and antenna, rebuilt, levels,
faults and record did not apply. Sign-off's figures: setup +11.6 ps at SS, hold +6.2 ps at FF
and +15.6 ps at TT, cells added 329, moved 0, removed 0, nets rerouted 421 (sign-off's count,
which includes the nets whose wires the router touched). The own checks on o2:
``check-floorplan-final`` passed (8 chains of 1,647 to 1,649 flops, spare flops left out by
name) and ``sim-scan-shift`` flushed all 8 chains (lengths 1648 1647 1647 1647 1647 1649 1647
1648). The views of o2 were not written; the view folder held o1's, which
``scripts/order_paths.tcl`` refused (``messages while reading build/dmdn_eco1/views/dmdn.spef``,
pins of o1's nets). Run by hand on o2's database with sign-off's SS extraction, it gave:

.. code-block:: text

    from                     to                         setup SS    hold FF
    reg_order_reg            u_seq.front_order_reg/D       502.2       62.5
    u_seq.front_order_reg    back_order_reg/D              643.4       77.6
    back_order_reg           ob_data[*]_reg/D              459.7      124.4
    reg_order_reg            s_axi_rdata[2]_reg/D         1636.8       54.3

and ``scripts/domain_window.tcl``, in the same way, ``cfg_clk may reach its pin from 23.7 ps
before to 115.8 ps after core_clk`` (r4: 23.5 and 115.6 ps).

Setup. Sign-off's worst setup path at SS fell from +29.3 ps on r4 to +11.6 ps on o2. Per
endpoint, from sign-off's ``timing/func/SS/sta.tsv`` of both runs, the paths that lost most
start at ``u_core_rst_sync.stage2_q_reg``: shrink lane 2's clock-gate enable went from +33.4
to +11.6 ps and every front shadow register from about +42 to +17.5 ps (24.5 ps lost). In
o2 the ECO's own reset gate loaded that flop's QN directly: sign-off's report shows the QN's
load rise from 1.65 to 4.39 fF and its delay from 63.8 to 80.5 ps. The output beat bits lost
up to 220 ps, through the new select, and kept at least +264 ps. Fix (f9f5266): the stage
reads each reset synchronizer's last stage through a new BUFx2 placed beside the flop, so
the released net gains one pin within a micrometre. Run alone to its placement checkpoint on
r4's database, the fixed stage put the two buffers 0.9 and 1.2 um from their flops, and
added 331 cells.

Run o3
------

Run o3 (772009b, before the fix) applied the ECO to f12's released database of the 1.2 GHz
grade in ``build/dmdn_1g2_eco1``::

    hold at FF 65.2 ps (target 37.9 ps) on u_seq.front_order_reg/D
    4 hold buffers on the new paths
    legalized 330 new cells, released cells unmoved, largest functional move 9.1 um
    fill: 66691 cells back in place, 467 displaced by new cells
    nets to route: 151 changed or new, 54 split on a pin shape
    detailed routing violations after the ECO: 0
    cells added: 330 (60 functional and hold, 270 spare in 27 groups), moved 0, removed 0 apart from fill

Detailed routing took 28.5 minutes at 12 threads (peak 29.9 GB). The stage then stopped on
``STA-0341 incomplete command at end of file`` before writing its database, because its
script had been changed on disk while it ran (the fix above), and OpenROAD reads a script as
it goes. o3 left no database and was not signed off; it showed that the ECO routes clean on
the 1.2 GHz grade's layout.
