Run o1: first CTRL.ORDER ECO, 1.06 GHz grade
============================================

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

Run o2 (790c28b) on the same released database: 329 cells added (59 functional and hold, 270
spare in 27 groups), 0 moved, 148 changed nets and 57 split nets rerouted, 0 routing
violations. Its sign-off was still running at the time of this record. These had reported:
lock, placement, size, grid, structure, macros, bench (15 of 15), crossings, parasitics,
electrical, slack (36 of 36), corners, design, coverage, frozen (4 of 4), equiv (6 of 6),
lvs, mutants, exceptions, clocks, constrained, sdc, power, routing, gatesim (22 of 22), ir
and drc (3 of 3) passed. rtl, goals and record had not reported. The own checks on o2: ``check-floorplan-final`` passed
(8 chains of 1,647 to 1,649 flops, spare flops left out by name) and ``sim-scan-shift``
flushed all 8 chains (lengths 1648 1647 1647 1647 1647 1649 1647 1648). No views, hand-off
reports or four-state run were made on o2.
