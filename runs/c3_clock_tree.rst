c3: clock tree sized for the slew bar
=====================================

The clock tree was rebuilt on r1's placement (p3) to meet the 60 ps clock-pin bar at TT, with
the leaves, the transition target and the gates derived in the specification (clock tree
section). The stage ran with 4 threads on uncommitted scripts over commit 62b4885, in a scratch
build folder, and was judged at the tree stage and after global routing. Detailed routing and
extraction were not run, so every figure below is an estimate.

Cause
-----

r1's tree (c2) came from clusters of up to 30 sinks within 80 um. Sign-off on the routed
database found 63 clock pins over 60 ps at TT, up to 182 ps at
``u_inv_l2.burst_d1_bias[0][38]_reg/CLK``. Its leaf, ``clknet_leaf_35_u_inv_l2.engine_clk``,
had 30 sinks in a 31 x 25 um box but 146 um of wire, 90 um of it on M3, with 24 fF and
5.9 kohm in the extracted parasitics. The buffer gave 33 ps and the wire added 51 ps of delay.
The trunk itself was fine. Of r1's routed clock wire, 3.5 mm lay on M5 and 3.1 mm on M6 for
the nets that drive buffers and gates, while the leaves ran 7.4 mm on M2 and 10.7 mm on M3.

The tree-stage estimate hid this. It timed every clock wire as M5, so the same tree read
78.5 ps worst and 9 pins over at TT, and 350.0 ps of insertion delay.

Fix
---

- Leaves of at most 20 sinks within 30 um (width plus height), with a BUFx12 SLVT leaf buffer
  set explicitly. The tree builder clusters only branches of about 200 sinks or more, and the
  bottom nets of smaller ones spanned up to 96 um (``u_pix_out.spare_clk``, 11 sinks). The
  stage now splits every leaf that breaks the rule by halves, with a copy of its buffer at the
  same level: 69 leaves, 100 buffers. ::

      cts: 69 leaves wider than 30 um or over 20 sinks split with 100 more buffers

- Clock wires estimated as M5 and M6 for the tree, since the router keeps the trunk there.
  The clock check judges clock-pin slew with clock wires as M2 and M3, where leaves route.
- The 42 clock gates swapped from ICGx1 RVT (44 ps at SS into their first buffer) to ICGx3
  SLVT (20 ps) before the tree is built.
- ``set_max_transition -clock_path`` in both SDCs: 60 ps at TT, 85 ps at SS and FF and in the
  flow. ``signoff run --only sdc`` on r1's routed database passed (21 of 21 items), and its
  effective SDCs hold 0.060 ns at TT and 0.085 ns at SS in both modes.
- Hold margin of the tree and global-route repair raised from 10 to 15 ps, with its reason
  in settings. With the margin and the higher skew below, the tree stage left 5,972 hold
  buffers in the database against c2's 4,813.
- Electrical repair after hold repair. The stage's report
  (``cts_electrical.rpt``) lists 41 slew misses, all on scan enable pins and the inputs of
  ``scan_enable_leaf_*`` buffers. No hold buffer and no clock net is among them.

Results
-------

Tree-stage figures are from ``scripts/check_clock.tcl`` on ``cts.odb`` (latency at SS with clock
wires as M5 and M6, slew at TT with clock wires as M2 and M3) and from the stage summary.
Global-route figures are from the same check on the global-route parasitics before repair.
The r1 sign-off column is from the routed, extracted database.

.. list-table::
   :header-rows: 1

   * - figure
     - c2 (r1's tree), sign-off
     - c2, tree stage
     - c3, tree stage
     - c3, global route
   * - core_clk insertion delay, max (ps)
     - 346.3
     - 340.1
     - 324.9
     - 345.4
   * - core_clk min / mean (ps)
     - 273 mean
     - 277.1 / 304.5
     - 244.1 / 280.3
     - 251.6 / 292.2
   * - core_clk skew (ps)
     - 75
     - 63.0
     - 80.9
     - 93.9
   * - cfg_clk max / skew (ps)
     - 185.6
     - 189.4 / 10.2
     - 165.1 / 20.4
     - 169.7 / 21.9
   * - worst clock-pin slew at TT (ps)
     - 182 (63 over 60)
     - 78.5 (9 over)
     - 27.8 (0 over)
     - 115.4 (1 over)
   * - setup WNS at SS (ps)
     - +15.8
     - +0.1
     - +6.0
     - -68.4 before repair, +3.2 after
   * - hold WNS at FF / TT (ps)
     - -31.1 / -16.0
     - +10.0 / +11.0
     - +15.0 / +17.8
     - -30.5 / -19.5 before repair, +13.9 / +19.7 after
   * - clock buffers
     - 666
     - 666
     - 1,004
     - 1,004
   * - hold buffers in the database
     -
     - 4,813
     - 5,972
     - 6,558 after repair
   * - cells / utilization
     - 65,752 (routed)
     - 65,194 / 58.0%
     - 66,690 / 59.2%
     - 67,331 / 59.6% after repair

The c2 tree-stage column is r1's own settings run again with TT loaded and judged by the new
check. Two trial runs came before c3. The first (leaves of 20 within 30 um, hold margin 20 ps)
gave 338.8 ps and 54.9 ps at ``u_pix_out.spare[74]_reg/CLK``, one of the wide bottom nets, and
4,840 hold buffer insertions at the tree, against 2,013 in c2. The second added the leaf split and read 350.3 ps, since the copies load
the branch above them. The gate swap took c3 back to 324.9 ps.

The clock check now also reports the worst clock-pin slew at TT. With its new ``slew`` fault
(every ``clkbuf_leaf_*`` swapped to a BUFx2) planted together with ``latency`` and ``slvt`` on
c3's database, it failed as it must::

      FAIL  clock_slew       13192 clock pins at TT: worst 65.3 ps at u_fwd_l1_y.valid_pipe[1]_reg/CLK from clkbuf_leaf_15_u_fwd_l1_y.engine_clk/Y, 449 over 60 ps
    check_clock: FAIL (4 failed: slvt_share, latency_core_clk, latency_cfg_clk, clock_slew; 0 passed)

Still open
----------

- Skew rose from 63 to 81 ps at the tree stage. The tree builder pads the shallower gated
  branches with delay buffers ahead of their gates, and the split leaves are not balanced
  again. The latest pins are ``u_pix_out.spare[*]``, registers on the RGB port paths, 45 ps
  after the mean: sign-off's port skew check must be watched.
- At global route the latest pin reads 345.4 ps, 5 ps under the cap. r1 read 6 ps more on its
  extracted parasitics than on the tree estimate, and 14 ps more on global-route ones.
- One clock pin is over 60 ps with global-route parasitics: ``sh_coef[59]_reg/CLK`` at
  115.4 ps. Its split net ``clknet_split_34`` has five sinks within 23 um, but the global
  router gave it 19.7 fF of wire.
- Hold fell by 45 ps at FF from the tree estimate to global route (+15.0 to -30.5 ps). The
  worst pair, ``u_inv_l2.burst_d1_bias[0][34]_reg`` to ``u_inv_l2.step_a_v[0][35]_reg``, has
  77 ps of clock skew at FF on global-route parasitics: the branch net
  ``clknet_3_2__leaf_u_inv_l2.engine_clk`` carries 27 fF and 3.8 kohm there, partly on M4.
  Global-route repair restored +13.9 ps with 586 more hold buffers. How much of the 15 ps
  margin survives extraction is not measured, since nothing was routed in detail.
- Electrical repair leaves the scan enable slews, which belong to the scan stage.
