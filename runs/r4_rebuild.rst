r4: the 1.06 GHz grade on the RTL and grid of the 1.2 GHz grade
================================================================

Run r4 is ``make signoff`` (the 1.06 GHz grade) in a clean checkout of commit dd3717d, with
``build/`` a link to an empty cache folder, at the default thread counts (8, and 12 for the
detailed router). Synthesis to the clock tree ran from commit 3dcbae4, whose files for those
stages are the same. It is the first run of the 1.06 GHz grade on the RTL changed for the
1.2 GHz grade (flush stall, own ``m_pix_valid`` flop, row count stepped a cycle late) and on
the SRAM grid with half the halo above and below each macro. Its flow keeps ABC's default
script and the root-sized delay buffers. A first attempt at the routing stage was killed by
the kernel's out-of-memory handler at 25 GB while the other grade's sign-off ran beside it;
the stage was run again alone. The SRAM views are typical only, so every timing, power and
drop figure is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - utilization
     - notes
   * - synthesis
     - 40 s
     -
     -
     -
     - ABC's default script
   * - placement
     - 285 s
     - -31.7 (one endpoint, ``m_pix_valid``)
     - -13.5 (ideal clocks)
     - 54.3%
     -
   * - clock tree and repair
     - 237 s
     - +4.8
     - +15.0
     - 59.7%
     - 3,056 hold buffers
   * - global route and repair
     - 2,725 s with detailed routing
     - +0.8
     - +15.0
     - 59.9%
     - no overflow
   * - detailed route, extracted
     -
     - +28.3
     - +2.1 (TT +14.2)
     - 59.9%
     - 393,116 um
   * - ECO
     -
     -
     -
     -
     - see below

The worst setup path of the extracted database is a shrink multiplier, as in the other grade
(``u_shrink.g_group_copy[2].shot_q[1]_reg`` to
``u_shrink.u_lane[2].u_shrink_lane.product_part[3][17]_reg``, +28.3 ps at SS).

The ECO found no setup miss, one slew violation (one buffer) and three hold endpoints (three
hold buffers), and routed them with no router violation.

Sign-off
--------

The whole ``signoff run signoff/dmdn.toml --record`` gave **SIGNOFF PASS** for ``dmdn``, 27
checks passed, seven not applicable (lock, since the run's checkout had no lock folder beside
it, and frozen, antenna, rebuilt, levels, faults, record), and the project's own checks
passed on the same database::

    SIGNOFF PASS dmdn: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check_clock: PASS (4 items)
    sim_scan_shift: PASS (8 chains flushed)
    sim_four_state: PASS (696 core cycles with every control output known)
    check_floorplan: PASS (6 items)

.. list-table::
   :header-rows: 1

   * - figure
     - r3 (release 1.0)
     - r4
   * - setup WNS at SS, TNS
     - +17.6 ps, 0
     - +29.3 ps, 0 (TT +186.1, FF +258.9; shift +3,363.5)
   * - hold WNS
     - +9.6 ps FF, +16.0 ps TT
     - +6.4 ps FF, +17.0 ps TT
   * - worst clock-pin slew at TT
     - 31.9 ps
     - 29.3 ps (``check-clock``: 28.5 ps, 0 pins over 60)
   * - clock skew, port skew
     - 73.4 ps, 37.3 ps
     - 99.9 ps, 30.5 ps
   * - insertion delay at SS, 5% derate (``check-clock``)
     - core_clk 313.0 ps max, skew 79.2; cfg_clk 159.2, skew 22.8
     - core_clk 305.4 ps max (mean 264.7), skew 108.1; cfg_clk 158.6 (mean 149.2), skew 23.6
   * - SLVT share
     - 1.6% of cells
     - 1.61% of cells
   * - utilization
     - 52.6% at the floorplan, 59.5% routed
     - 54.3% placed, 59.9% routed
   * - static drop
     - VDD 1.85% (11.6 mV), VSS 1.47% (9.3 mV)
     - VDD 1.51% (9.5 mV at ``clkbuf_1_0__f_u_delay.engine_clk``), VSS 1.68% (10.6 mV at
       ``delaybuf_0_core_clk``)
   * - power at SS
     - 118.2 mW
     - 118.3 mW (macros 90.0, clock 12.4, leakage 2.9)
   * - DRC, LVS
     - 0 judged markers, LVS pass
     - 0 judged markers, LVS pass
   * - cells
     - 67,273 placed, 57,134 logic
     - 67,885 placed, 57,723 logic, 57,817 synthesized
   * - mutants
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The skew between the earliest and latest register rose from 79.2 to 108.1 ps with the new
RTL's placement; setup and hold both met with it, and the port registers stay within 30.5 ps
of the mean. ``runs/signoff.csv`` now holds r4's record for ``dmdn`` beside f12's for
``dmdn_1g2``.
