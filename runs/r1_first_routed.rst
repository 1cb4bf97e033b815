r1: first routed database
=========================

The three-lane design was taken from synthesis to a routed database on commit 5569d37, whose
RTL is that of 47bfd0a. Stages up to global routing ran at 8 threads, detailed
routing at 12. This record covers placement (p3), the clock tree (c2), global routing (g2),
detailed routing (r1) and the ECO on the routed database.

Scan enable at placement
------------------------

The first attempt at this run placed with a setup WNS of -100.1 ps and a TNS of -35.6 ns at
SS, where p2 had +13.6 ps. Every violating path started at ``scan_en``::

    283.02  283.02 v input external delay
    ...
     24   28.37   81.55  234.34  929.97 v scan_enable_leaf_158/Y (BUFx4_ASAP7_75t_L)
                                -100.13   slack (VIOLATED)

The flow leaves ``scan_en`` free so that hold repair sees the shift paths, and so it also
timed the enable's setup at the core period. That check is not a real one. Func mode holds
``scan_en`` at 0, and shift mode times it at 10 ns. The leaf groups of the enable tree follow
the chain order of the scan stage, and after the final placement some groups spread wide
enough to make a 234 ps leaf. With a setup false path from ``scan_en`` in the flow's branch
of the SDC only, the same database read +20.0 ps, so the run was stopped at the clock tree
and started again with that change. Sign-off does not read this branch.

Detailed routing
----------------

An earlier detailed route of the same floorplan ended with three M4 spacing violations at
``rd_out[0]`` of the upper macro in each stacked 256x64 pair. The pin lies 48 nm above the
macro's edge, next to the obstruction of the macro below. The pairs now stand 0.48 um apart,
and this run routed with no violation::

    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 10:59:14, elapsed time = 01:02:33, memory = 23025.82 (MB), peak = 26325.64 (MB)
    detailed routing violations: 0

Global routing had no overflow on any layer (18.8% of the resources used, 508,440 um
estimated), and the detailed router drew 403,421 um with 648,660 vias.

Timing through the stages
-------------------------

Slack at SS (setup) and FF (hold), from the flow's own summaries. Placement and the tree use
estimated parasitics, global routing the router's, and the routed database its own extraction
(OpenRCX with the platform's rules), read for both corners. All are estimates, since the SRAM
views are typical only.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (ps)
     - hold WNS at FF (ps)
   * - p3, placement
     - 59,682
     - +22.4
     - -13.6 (before repair)
   * - c2, clock tree and repair
     - 65,194
     - +0.1
     - +10.0
   * - g2, global route and repair
     - 65,752
     - +11.8
     - +10.0
   * - r1, detailed route, extracted
     - 65,752
     - +15.8
     - -31.1

Sign-off timing on the routed database
--------------------------------------

Before the ECO, the sign-off command's timing, layout and netlist checks were run on the
routed database (``--only timing,placement,macros,grid,routing,structure,crossings,equiv``).
Setup passed in both modes at all three corners (+15.8 ps func at SS), and routing found no
marker, open or short. It found five faults:

- The scan stage gave each scan enable buffer and its output net one name
  (``scan_enable_leaf_0``), so Verilog readers stopped on the netlist, and the 584 enable
  nets lost their parasitics::

      ERROR: Cannot add cell `\scan_enable_leaf_0' because a signal with the same name was already created

- 63 clock pins had slews over the 60 ps limit at TT, up to 182 ps at
  ``u_inv_l2.burst_d1_bias[0][38]_reg/CLK``. Its leaf net (30 sinks, BUFx12 SLVT) carries
  24 fF of wire and reached some sinks with 51 ps of wire delay. The same pins set the largest
  insertion delay (346.3 ps) and the worst hold path.
- Hold in func mode missed by 31.1 ps at FF on scan paths (``burst_d1_bias`` to
  ``high_d_bias``, SI pin), where launch and capture lie 84 ps apart on the tree.
- Hold in shift mode missed by 86.4 ps at SS from ``core_rst_n`` to the first synchronizer
  stage, because the shift SDC timed the reset ports as ordinary inputs.
- 41 ports met logic with no buffer, and one hold buffer (``hold9597``) drove 23.9 fF with a
  567 ps slew at SS.

The ECO stage (``flow/eco.tcl``) now renames every net that shares its name with an
instance, puts a BUFx4 on each port that does not yet meet a buffer alone (151), and gives
the slow sinks of each leaf a BUFx12 of their own at their centre. The flow loads only SS and
FF, and the mean of their slews matched the sign-off TT count exactly (63 pins over 60 ps), so
sinks whose mean is over 50 ps are split (98 sinks on ten leaves). It then runs electrical
repair, setup and hold repair on the extracted parasitics, legalizes only the new and resized
cells, and routes again the 821 nets whose pins changed. The shift SDC now has a hold false
path from the two reset ports, with its reason.

The repair round did not finish. Before routing it had inserted 151 port buffers, split 98
sinks off ten leaves and added 247 hold buffers, and the flow's estimate showed no setup or
hold miss. Detailed routing then stopped in its third pass, 45 minutes in::

    [ERROR DRT-1231] Pin u_fwd_l1_c1.kind_pipe\[66\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_inv_l2.read_first\[3\]_reg/SI does not have access point

Both pins belong to nets that the ECO did not touch, next to cells that it placed. The repair
round is kept in ``flow/eco.tcl`` behind ``ECO_REPAIR=1`` and is off by default, so the
database below comes from the ECO stage with renamed nets only. The ECO, finish and view
stages ran on commit 599a59d, whose scripts up to routing equal those of 5569d37.

Sign-off of the routed database
-------------------------------

The whole sign-off run on this database and its GDS ran in both modes at SS, TT and FF. Its
main figures (estimates, since the SRAM views are typical only)::

    figures: die_area_um2=34155 core_area_um2=30842 cell_area_um2=10208 wire_length_um=4.0342e+05
             power_mw=115.12 period_ns=0.9434 setup_slack_ns=0.01576 hold_slack_ns=-0.031143

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, size, design
     - pass (equivalence and the RTL match compared with ``scan_en`` at 0)
   * - placement, macros, grid, antenna, routing, lvs, parasitics, corners
     - pass (0 router markers, 403,421 um of wire, 648,660 vias)
   * - sdc, exceptions, goals
     - pass
   * - slack
     - setup met in both modes at every corner (+15.8 ps func at SS); hold misses by 31.1 ps
       at FF and 16.0 ps at TT on the scan paths named above
   * - clocks
     - 63 clock pins over 60 ps at TT, worst 182 ps; latency 273 ps mean at SS, skew 75 ps,
       port skew 42 ps
   * - electrical
     - 70 SE pins of the scan enable leaves over 320 ps of slew at SS (up to 730 ps, their
       parasitics were missing before the nets were renamed), one hold buffer over its
       capacitance, 41 ports without a buffer
   * - structure
     - the OKAY response fields flagged as constant outputs, now listed with their reason
   * - constrained
     - the reset ports timed for setup with hold cut in shift mode, now bounded
   * - power
     - 115.1 mW at SS (macros 90.0, clock 9.3, leakage 2.7)
   * - ir
     - 6.8% on VDD and 12.0% on VSS at ``u_inv_l1_c2.u_ram`` (x = 248 um), east of the last
       feed point then listed (x = 209.7 um); with feed points on all twelve strap pairs,
       4.9% and 8.4% at the west macros
   * - drc
     - 129 M6.W.2 and 37 V7.M7.EN.1 markers at the grid's M5 to M8 via stacks

The first whole run ended in SIGNOFF FAIL, partly because ``signoff/pending`` still held rows
of checks that now pass. After the pending list, the allow entry for the response fields, the
shift SDC's reset bound and the feed points were brought up to date, the second run had only
two stale rows left (structure and constrained) and a third run was made with the list as it
stands. Their main figures agree, since the database is the same. The third run's verdict::

    SIGNOFF OPEN dmdn (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (``--record``). The project's own checks on the same database
passed: the clock check (346.3 ps core_clk and 185.6 ps cfg_clk at SS on the extracted
parasitics, 1.1% SLVT), the scan shift through all eight chains of the final netlist (400 bits
each, no mismatch), the four-state run (696 cycles) and the floorplan check (21 items).

What limits the open items
--------------------------

- Hold and clock slew come from the same ten leaf nets. Routed, each reaches some sinks over
  low-metal wire of high resistance (51 ps of wire delay on one sink). The repair round
  splits those sinks off, and it must route before these close.
- Scan enable slew comes from the leaf groups of the enable tree, which the scan stage forms
  along the chain order of the first placement. Grouping them again by location after global
  placement, or electrical repair on the leaf nets, should clear it.
- The drop is largest at the west macros, which carry 3 and 5 mW each and meet the grid on
  their M4 rails through the 0.12 um M5 straps only. The macro grid needs wider straps.
- The grid DRC markers sit where the M5 to M8 stacks land 1.6 um tall pads on M6 and M7 under
  the M8 straps.
