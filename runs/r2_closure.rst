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
