pdn2: power grid with SRAM straps and a via array on every layer
=================================================================

Sign-off of r1 found a static drop of 4.9% on VDD and 8.4% on VSS against the 2% limit, worst
at the west macros ``u_row_pair.u_ram`` and ``u_fwd_l1_y.u_ram``, and 166 DRC markers in the
grid. This run rebuilds the grid stage (``flow/pdn.tcl``) from r1's floorplan, which is
unchanged, and judges the new grid at that stage. The derivation of the grid is in the
specification, under Power grid.

Why VSS dropped nearly twice as much as VDD
-------------------------------------------

The r1 grid has the same straps and via stacks for both nets. The difference
lies in where the feed points met the grid. The lower feed row (y = 30 um, boxes 1.6 um
square) lies on the VDD M8 strap (y = 29.52 to 31.12 um) but 0.08 um above the VSS M8 strap
(27.52 to 29.12 um). Sign-off's solver joins a feed box to the M9 nodes inside it, and its mesh
of the M9 strap has no segment across the edge of the M8 to M9 via array below. So VSS current
entered M9 at y = 30 um and ran up the strap to the next VSS crossing at y = 49 um. The r1
current file shows it on the west strap::

    M9,13.3200,30.0000,M9,13.3200,31.1110,6.446e-03
    ...
    M9,13.3200,47.9110,M9,13.3200,48.7110,6.446e-03

That is 19 um of 1.6 um M9 (4.7 ohm) at 6.4 mA, about 30 mV, on every strap of the row.
Summed over all M9 segments of the current files, VSS reads 2.5 A against 0.6 A for VDD. The
upper row (y = 90 um) lies 2.3 um below the nearest VSS M8 strap and 4.3 um below the nearest
VDD one, which cost both nets less. With the r1 grid and the feed points moved onto the same
net's M8 crossings, the estimate below reads 3.31% on VDD and 3.93% on VSS. The IR map below
shows the extra VSS drop over the whole macro row, not at one macro.

The rest of the drop was in the grid itself. The SRAMs' M4 rails reached the grid only through
the core's 0.12 um M5 straps, three or four of each net over a macro with two V4 cuts at each
rail, and the M9 straps, 21.6 um apart for each net, carried the macro row's current up to
30 um from the feed rows.

The DRC markers come from the M5 to M8 via stacks. A stack lands a pad the size of its
crossing on each layer that it passes, so M6 got 0.12 x 1.6 um pads, taller than the deck's
0.64 um (M6.W.2), and the V7 cuts on M7 pads of the same size missed their enclosure
(V7.M7.EN.1).

Fix
---

- Every layer from M5 to M9 has straps of its own, and each via array joins two straps that
  cross: M6 to M7 and M7 to M8 at a cut pitch of 0.078 um, M8 to M9 at 0.114 um. M7 gets
  0.544 um straps, 10.8 um apart for each net.
- Each SRAM has a grid of its own: 0.408 um M5 straps, 2.7 um apart for each net, land on
  every M4 rail with seven V4 cuts and join the core M6 straps. They replace the core M5
  straps over the macro and stay 0.67 um from the pin edge.
- M9 straps stand 5.4 um apart for each net (21.6 before), and M8 straps 12 um (21.6 before),
  so each net has an M8 strap 3 um from each feed row.
- The feed points in ``[power]`` lie on the M9 straps at the same net's M8 strap nearest
  y = 30 and 90 um: two rows on every strap, 94 points for each net.

A first version had M8 at 10.8 um, which put the VSS rows 64.8 um apart and the VDD rows 54 um.
On r1's placed cells (no clock tree, 106 mW) it read 0.81% on VDD and 1.33% on VSS, and with
the 12 um pitch 0.77% and 1.03%.

Checks
------

The drop was estimated with OpenROAD's ``analyze_power_grid`` in a scratch session of our
own: each instance gets its power from r1's sign-off power report (``power/instances.tsv``)
plus the configured 3 and 5 mW for each SRAM, the layers get the sheet and cut resistances
that sign-off's ir script sets, and the block's pins are replaced by the feed points. On r1's
routed database it gives sign-off's own figures to the last digit, so it was then run on the
new grid, built on r1's routed cells (the grid section of ``flow/pdn.tcl`` applied after
removing r1's grid)::

    r1 grid, r1 feed points:         Worstcase IR drop: 3.09e-02 V  Percentage drop  : 4.90 %  (VDD)
                                     Worstcase IR drop: 5.27e-02 V  Percentage drop  : 8.37 %  (VSS)
    new grid, new feed points:       Worstcase IR drop: 8.84e-03 V  Percentage drop  : 1.40 %  (VDD)
                                     Worstcase IR drop: 9.81e-03 V  Percentage drop  : 1.56 %  (VSS)

The grid stage ran on r1's floorplan in ``build/h_grid/b`` at 4 threads::

    [INFO PSM-0040] All shapes on net VSS are connected.
    FLOW CHECK: every supply pin connected, VDD and VSS grids pass

For DRC, the grid stage's database was written as a DEF without the cells that placement has
yet to place (taps, macros and grid remain), streamed with ``flow/gds.py``, and given to
``signoff run --only drc`` through a copy of the configuration whose ``[files]`` point at it.
The same steps on r1's ``pdn.odb`` are the bad input.

On r1's grid the probe fails with the same two rules that the whole sign-off run found on the
routed and filled layout (129 and 37 there)::

    FAIL  drc          3 of 5 items passed, 818 s
            fail rule/M6.W.2: 128 of 'Max. vertical width of M6 : 640nm' at (226.02, 6.72) in dmdn, ...
            fail rule/V7.M7.EN.1: 38 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

On the new grid it passes, and again on a second draw of windows (``--seed 2``, 46,187
markers not judged)::

    PASS  drc          3 of 3 items passed, 822 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 48243 markers lie in 5 rules that stock blocks break too, and are not judged

The markers that are not judged are all of the kind ``V(n).M(n+1).AUX.2`` (a cut narrower
than the strap above it), which every via array under a wide strap gives. There are more of
them now (48,243 against 14,065 on r1's grid, most under the SRAM straps and on the new M6 to
M7 and M7 to M8 arrays), and M8.S.8 and M9.S.8 are gone, since the straps of a pair now stand
more than 1 um apart.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - pdn2
   * - drop on VDD, worst
     - 4.90% (sign-off)
     - 1.40% (estimate on r1's cells and power)
   * - drop on VSS, worst
     - 8.37% (sign-off)
     - 1.56% (estimate on r1's cells and power)
   * - drop with the r1 grid and the feed points on the M8 crossings
     - 3.31% VDD, 3.93% VSS (estimate)
     -
   * - grid DRC beyond stock blocks, grid stage
     - 128 M6.W.2, 38 V7.M7.EN.1
     - none
   * - V4 cuts for each net under a 256x64
     - 330 to 440
     - 2,268
   * - feed points for each net
     - 24
     - 94
   * - grid stage runtime
     - 57 to 90 s
     - 144 s (loaded machine)

The map (``ir_map.png``) shows the drop from 0 (dark blue) to 9% (dark red) with a mark at
every 1% and a white mark at 2%. The top row is r1's sign-off map (VDD left, VSS right), the
bottom row the estimate for the new grid on r1's cells. White boxes are the SRAMs, each
drawn in the drop at its own node.

.. image:: ir_map.png

Not checked
-----------

- Sign-off's ir on a database routed with this grid. The estimates above use r1's cells and
  power, and the SRAM views are typical only.
- Routing with the M7 straps. The committed scan and placement scripts ran after this grid
  (placement 543 s at 4 threads, setup WNS +25.0 ps at SS before the tree, 13 macros legal,
  supplies connected), and the drop on that placed database read 0.77% on VDD and 1.03% on
  VSS (106 mW, no clock tree). Global and detailed routing did not run.
- The drc check samples 76 of the die's 378 windows a draw, and two draws were run. The grid
  repeats every 5.4 to 12 um, so they hold every kind of crossing, but not every SRAM edge.
