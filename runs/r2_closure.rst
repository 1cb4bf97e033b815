r2: closure run on the locked outline
=====================================

Run r2 took the design from the grid stage to detailed routing on commit 573ed46 (the ECO,
finish and view stages on 6a80a78), with the grid of :doc:`pdn2_grid`, the placement of
:doc:`p4_placement` and the tree of :doc:`c3_clock_tree`. The flow loads SS, TT and FF in
every stage. Stages ran at 8 threads, detailed routing at 12. Macro timing rests on the
typical-only SRAM views, so every slack is an estimate.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS TT / FF (ps)
     - cells
     - note
   * - placement (p4)
     - -10.6
     - +0.5 / -13.7 (ideal clocks)
     - 59,769
     - 527 s
   * - clock tree (c3)
     - -0.0
     - +21.3 / +15.0
     - 66,888
     - 359 s; ``check_clock``: 322.0 ps core_clk, 164.9 ps cfg_clk, skew 74.6 ps, worst TT clock-pin slew 36.8 ps, 0 over 60 ps
   * - global route (g3)
     - +3.8
     - +22.4 / +14.5
     - 67,268
     - overflow 0, 504,589 um
   * - detailed route, extracted (r2)
     - +22.1
     - -2.2 / -5.3
     - 67,268
     - 0 violations, 397,184 um, 659,512 vias, 1 h 23 min at 12 threads, 27.5 GB peak

Hold correlation
----------------

From global route to extraction hold fell by 19.8 ps at FF (+14.5 to -5.3 ps) and 24.6 ps at
TT, against 41 ps in r1, where one slow leaf carried most of it. The 15 ps margin of the tree
and global-route repair therefore left 5.3 ps for the ECO, which found 7 nets to change.

Open at the time of writing
---------------------------

The ECO (``flow/eco.tcl``) had started on the extracted database: 0 ports and 0 clock leaves
to fix, 7 nets to route again and 88 untouched nets whose wire ends on a pin shape. Finish,
views and the whole sign-off run of r2 had not yet run, so r2 has no sign-off figures here.

Sign-off of r2
--------------

Whole ``signoff run signoff/dmdn.toml --record`` on r2's final database and GDS (ECO, finish
and views on 11b3490's scripts), started with an empty pending list: SIGNOFF FAIL, 27 checks
pass, one fails (electrical). The ECO changed 7 nets and rerouted 88 nets whose wire ended on
a pin shape, with 0 router violations, in about 60 min at 12 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - setup WNS at SS (func)
     - +15.8 ps
     - +17.6 ps
   * - hold WNS at FF / TT
     - -31.1 / -16.0 ps
     - +9.6 / +16.0 ps
   * - worst clock slew at TT
     - 182 ps, 63 pins over
     - 31.9 ps, 0 over
   * - clock skew, port skew
     - 75 ps
     - 73.4 ps, 37.3 ps
   * - static IR drop (worst rail)
     - 8.4%
     - 1.85% (11.6 mV)
   * - DRC markers judged
     - 166
     - 0
   * - power at SS
     - 115.1 mW
     - 118.2 mW (macros 90.0, clock 12.4, leakage 2.9)
   * - placed cells
     - 65,752
     - 67,272
   * - electrical
     - 70 SE pins, 41 ports, hold9597
     - 2 pins: hold11097/Y and u_shrink.group_gain[48]_reg/SI at 394 ps (limit 320)

Own checks on the same database: ``check_clock`` PASS (core_clk 313.0 ps max insertion at SS,
skew 79.2 ps, cfg_clk 159.2 ps, SLVT 1.6%), ``check_floorplan`` PASS (6 items, 59.5%
routed). The scan shift and four-state runs were not repeated on r2 before this record.
