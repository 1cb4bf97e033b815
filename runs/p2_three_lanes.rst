p2 and c1: three lanes, pipelined paths, clock tree
===================================================

The RTL after the fixes of p1 was synthesized with both lane counts, and the block is now
built with three lanes. Placement and the clock tree ran on commit e603239 with 8 threads.

Lane count
----------

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized cells
     - cell and macro area (um2)
   * - 4
     - 60,781
     - 21,839
   * - 3
     - 57,785
     - 21,374

Three lanes come nearer the planned 50,000 placed cells and carry two pixels a cycle as four
do, so ``SHRINK_LANES`` is 3. The three-lane design placed with 59,737 cells (taps and fill
excluded), so it stays above the plan. The four-lane build was not placed after the fixes.

Placement (p2)
--------------

From the flow's summary::

    cells, taps and fill excluded       59737
    utilization                          54.0 %
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss            13.6 ps       0.0 ps      -1.9 ps     -25.6 ps
    ff           209.3 ps       0.0 ps     -13.6 ps   -4844.7 ps

Against p1 the worst setup path went from -140 ps to +13.6 ps with no timing repair, which
meets the bar of -47 ps. ``signoff --early`` on this database passed lock, placement (taps),
sdc, constrained and exceptions, and the project's floorplan check passed all 21 items
(chains of 1,646 and 1,647 flops, one lockup latch).

Clock tree (c1)
---------------

The tree was built from the north-centre root with clock wires on M5 and above and the SRAM
clock pins on the register tree, then the SDC was read again and setup and hold repaired::

    cells, taps and fill excluded       65345
    utilization                          58.1 %
    SLVT share of cells                   1.1 %
    ss             5.1 ps       0.0 ps      16.2 ps       0.0 ps
    ff           182.3 ps       0.0 ps      10.0 ps       0.0 ps

The worst setup path runs from ``s_pix_valid`` (380 ps outside) into the input buffer's row
counter. The project's clock check (``make check-clock``, placement parasitics, clock wires on
M5) measured the insertion delay at SS to every register and macro clock pin::

    PASS  latency_core_clk 12906 pins: max 346.0 ps, min 276.6 ps, mean 313.3 ps, skew 69.4 ps
    PASS  latency_cfg_clk  286 pins: max 191.7 ps, min 181.0 ps, mean 187.9 ps, skew 10.7 ps

The flow's own latency report, which counts the clock-gate pins too, reads 352 ps. Both are
estimates before routing, with 4 ps of margin on the cap.

Global route (g1)
-----------------

Global routing with M2 to M7 adjusted by 0.25, then repair on its parasitics::

    cells, taps and fill excluded       65751
    utilization                          58.3 %
    ss             1.0 ps       0.0 ps      12.1 ps       0.0 ps
    ff           232.4 ps       0.0 ps      10.0 ps       0.0 ps

The routing script then stopped before detailed routing::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers are now given only through ``set_routing_layers`` (commit c4139c6). The overflow
of this global route was not written to the log, so it is not recorded here. Not run yet:
detailed routing, extraction, sign-off timing, power and drop.
