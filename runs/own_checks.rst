Own checks: floorplan and scan rules on bad inputs
==================================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the
floorplan and scan rules: utilization on the fixed die, keep-outs, pin sides, macro
orientation, scan chains and routing layers. It used to carry its own fault planter
(``CHECK_FAULT``), which ``scripts/check_selftest.sh floorplan`` drove. The planter is gone,
and this record keeps the evidence instead: each item failed once on a bad input, and the
check passed on the good one.

The check ran from the working tree on commit 62b4885, against the r1 databases in
``build/dmdn`` (read only), with::

    CHECK_DB=<database> openroad -no_init -exit -threads 3 scripts/check_floorplan.tcl

``CHECK_FLOW`` points the settings part at another copy of ``flow/``. The bad databases were
written by a short OpenROAD session that read ``place.odb`` (``final.odb`` for the routed
wire), made the one change listed and wrote a copy under ``build/h_docs/bad``.

What changed
------------

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - lines
     - 976
     - 467
   * - items
     - 21 on a placed database, 22 routed
     - 6
   * - fault planter
     - six faults built in
     - none, this record
   * - run time on r1 ``place.odb``
     - 8 s
     - 8 s

The six items keep every rule that CI must hold. The old items fold in as follows:

- utilization: the old ``die_aspect``, ``core_margin`` and ``utilization``. The die must
  be the fixed 261.36 x 130.68 um with a 4.32 um margin on every side. Utilization must lie
  within 53% +/- 3 points on an unrouted database, and a routed one reports its figure.
- macro_orient: the old ``macro_count``, ``pin_channels`` and ``macro_orient``. Thirteen
  macros in R0 or MY, each with its pin edge facing a channel of at least 10 um, and facing
  either a macro across a shared channel or the cells on its own nets.
- keepouts: a placement blockage over every pin channel, and no cell within the flow's macro
  halo (1.08 um) of a macro, which the old check did not look at.
- pin_sides: the old ``pin_sides`` and ``pin_band``.
- routing_layers: the old ``pin_layers``, ``supply_pins``, ``layer_settings`` and
  ``signal_wires``.
- scan_chains: the old ``scan_chains``, ``chain_lengths``, ``full_scan``, ``chain_sync`` and
  ``lockup_latches``.

``macro_masters``, ``macro_order``, ``macro_south`` and ``band_clear`` were dropped. They are
not among the floorplan and scan rules that CI holds, and the floorplan script places each
macro by name. Two macros swapped out of data-flow order still fail ``macro_orient``, since
each pin edge then meets the back of a neighbour (below). A macro moved north in its column
is no longer caught.

Good inputs
-----------

On r1 ``place.odb``::

    PASS  utilization    53.9% (59682 cells, 9438.9 um2 over 17499.4 um2 of core less macros), die 261.36 x 130.68 um, margins 4.32/4.32/4.32/4.32 um; 53.0 +/- 3.0% before the tree
    PASS  macro_orient   13 macros in R0 or MY, each facing its own cells or a facing macro across a channel of at least 10.0 um
    PASS  keepouts       13 macro pin edges face a channel under a blockage, no cell within 1.08 um of a macro
    PASS  pin_sides      224 signal pins, s_pix_* west and m_pix_* east above the macro row at 88.8 um, others north
    PASS  routing_layers 8 flow settings, signal pins on M7 or below, supply pins on M9
    PASS  scan_chains    8 chains of 1646 to 1647 flops, 1 clock changes behind lockup latches, only the reset synchronizers unscanned
    check_floorplan: PASS (6 items)

On r1 ``final.odb`` (routed, 33 s), utilization is reported rather than held::

    PASS  utilization    58.3% (65752 cells, 10208.4 um2 over 17499.4 um2 of core less macros), die 261.36 x 130.68 um, margins 4.32/4.32/4.32/4.32 um; routed, so the figure is reported only
    PASS  routing_layers 8 flow settings, signal pins and 67027 routed nets on M7 or below, supply pins on M9
    check_floorplan: PASS (6 items)

Bad inputs
----------

Every run below exited with status 1. Lines are cut after the first names.

.. list-table::
   :header-rows: 1

   * - item
     - bad input
     - FAIL line
   * - utilization
     - every ``SDFHx1_ASAP7_75t_L`` (13,059) swapped for ``SDFHx4_ASAP7_75t_L``
     - ``FAIL  utilization    60.5% (59682 cells, 10581.3 um2 over 17499.4 um2 of core less
       macros) ...; 53.0 +/- 3.0% before the tree``
   * - utilization
     - die widened by 2.16 um on the east
     - ``FAIL  utilization    53.9% ... die 263.52 x 130.68 um, margins 4.32/4.32/6.48/4.32 um``
   * - keepouts
     - every placement blockage removed
     - ``FAIL  keepouts       channels without a blockage: {u_fwd_l1_y.u_ram.u_ram E}
       {u_row_pair.u_ram.u_ram E} ...``
   * - keepouts
     - ``scan_out_buffer_0`` moved 0.27 um east of ``u_fwd_l2.u_ram.u_ram``
     - ``FAIL  keepouts       channels without a blockage: ; cells in a halo:
       {scan_out_buffer_0 at u_fwd_l2.u_ram.u_ram} ...``
   * - pin_sides
     - ``s_pix_valid`` moved to the centre of the north edge
     - ``FAIL  pin_sides      expected s_pix_* west and m_pix_* east above the macros, others
       north: {s_pix_valid N at y 130.656}``
   * - macro_orient
     - ``u_fwd_l2.u_ram.u_ram`` mirrored in place (R0 to MY)
     - ``FAIL  macro_orient   u_fwd_l2.u_ram.u_ram pins E into 0.00 um``
   * - macro_orient
     - delay-line banks 1 and 2 swapped in place
     - ``FAIL  macro_orient   u_delay.u_bank2.u_ram pins E into 0.00 um; u_delay.u_bank1.u_ram
       pins W into 0.00 um``
   * - scan_chains
     - SI of the 100th scan flop disconnected
     - ``FAIL  scan_chains    chain 5 stops after 839 flops at 0 sinks; 808 scan flops outside
       the chains ...``
   * - scan_chains
     - lockup latch ``scan_lockup_0_0`` taken out of chain 0, its sink moved to its input net
     - ``FAIL  scan_chains    chain 0 passes from cfg_clk to core_clk without a lockup latch at
       u_inv_l2.pair_total\[0\]\[20\]_reg``
   * - routing_layers
     - ``m_pix_valid`` pin moved from M4 to M8
     - ``FAIL  routing_layers above M7 or unread (8 settings): {pin m_pix_valid on M8}``
   * - routing_layers
     - ``final.odb`` with the wire of ``m_pix_valid`` replaced by one M8 segment
     - ``FAIL  routing_layers above M7 or unread (8 settings): {net m_pix_valid on M8}``
   * - routing_layers
     - ``CHECK_FLOW`` on a copy of ``flow/`` with ``signal_layers M2-M8``
     - ``FAIL  routing_layers above M7 or unread (8 settings): {'-signal $signal_layers' =
       M2-M8 in route.tcl} {'-signal $::signal_layers' = M2-M8 in settings.tcl}``
   * - routing_layers
     - ``CHECK_FLOW`` on a copy with ``-signal $route_layers``, a variable that settings do
       not set
     - ``FAIL  routing_layers above M7 or unread (8 settings): {unread '-signal $route_layers'
       in route.tcl}``
   * - crash
     - ``CHECK_DB`` naming a missing file
     - ``FAIL  crash          no database at build/h_docs/bad/none.odb``

Some inputs also tripped a second item, as they should: the larger flops reach into macro
halos (keepouts), the wider die leaves the east pins off the die edge (pin_sides), and the
mirrored or swapped macros leave their new pin edges without a blockage (keepouts).

Not checked here: a reset synchronizer stage turned into a scan flop. The scan_chains item
tests for it by name, but no bad input was made for it.

Reset synchronizer copies
-------------------------

In runs f9 and f10 the core reset's second stage was built as 16 copies
(``u_core_rst_sync.g_copy[i].stage2_q_reg``), and the cfg synchronizer's stage took the same
form, so the scan_chains item knows a synchronizer flop by a pattern that allows a copy
index. The RTL has since gone back to one second stage, which the pattern also matches. On the 1.2 GHz grade's placement
of that RTL (run f10, ``make place GRADE=1g2``), the check passes: 8 chains of 1,647 to 1,648 flops, only the reset synchronizers unscanned.
The check as it stood at commit 7a69c7d, run on the same database, fails on exactly the new
names::

    FAIL  scan_chains    0 scan flops outside the chains, 17 flops unscanned or synchronizers
                         scanned: {u_cfg_rst_sync.g_copy\[0\].stage2_q_reg} ...

Self-test script
----------------

``scripts/check_selftest.sh`` no longer has a ``floorplan`` case, since the planter it drove
is gone. Its clock, scan shift and four-state cases are unchanged.

Hand-off reports
----------------

``scripts/domain_window.tcl`` (``make domain-window``) writes the window for the phase of
``cfg_clk`` at the pins and fails when a path between the domains already misses with aligned
pins, or when an input is missing. The script of commit 689c748, run with ``CHECK_SPEF`` naming a file
that does not exist, it printed ``domain_window: FAIL no file /nonexistent.spef`` and exited
with 1. The negative-slack branch has not been driven by a bad input.

``scripts/abstract_compare.tcl`` failed on the model that ``write_timing_model`` drafts for
r3 at FF (``CHECK_SIDE=min``): ``abstract_compare: FAIL 568 fault(s)``, exit 1, with
``m_pix_data[53] rising_edge rise: model 268.3 ps, block 236.3 ps`` among them. On the views
that the view stage writes from that draft it passed at SS (max) and FF (min), largest
difference 0.0 ps.

The comparison at a second load ran on the 1.2 GHz grade's database of run f9 (commit
dd03720), with the views that f9's own view stage wrote (the draft shifted to the block at
10 fF) and with the views of the new stage (the block timed at each table load). The old
views pass at 10 and 20 fF (largest difference -1.8 ps) and fail at 46.08 fF on their own,
with 65 faults at SS late, worst ``m_pix_data[21]`` rise, 460.0 ps in the model against
466.4 ps in the block. A copy of the new SS view with every pixel and AXI4-Lite
clock-to-output slope made 1.5 times steeper about 10 fF passed at 10 fF and failed at 20 fF
(``abstract_compare: FAIL 228 fault(s)``, worst ``m_pix_valid`` rise, 558.1 ps against
550.5 ps), and make exited with an error.

Metal-only ECO checks
---------------------

``scripts/domain_window.tcl`` with the floor that ``make`` passes for eco2, run by hand on
release 1.2's o5 database (``make domain-window GRADE=1g2 ECO=eco1 WINDOW_FLOOR=22.9``):
``domain_window: FAIL the early side is 18.0 ps, below the floor of 22.9 ps``, make exited
with an error. On m7 and m8 it passed (24.1 and 23.4 ps).

``scripts/order_paths.tcl`` on m8's database with a legs file whose line names two pins
instead of three: ``order_paths: FAIL unread leg: reg_order_reg/CLK spare_6_inv_5/A``,
exit 1. With the stage's own legs file and ``CHECK_HOLD_FLOOR=100``: ``order_paths: FAIL hold
on a rewired leg is 77.7 ps, below the floor of 100.0 ps``, exit 1.

``scripts/db_digest.tcl`` compared o5's final database with ``runs/digest_o4.txt``: every
category's hash and all 452 row bands differed, the report listed the first rows and live
records of them, and the script ended ``db_digest: FAIL, no match``, exit 1. It also exited 1
on a missing variable, a missing database or digest, a digest line it could not parse (``row
12 x 7 zz``) and a digest without a header line. Two digests of o4 written in turn were byte
for byte equal.

Clock pin slew at each corner
-----------------------------

``scripts/check_clock.tcl`` judges every input pin of the clock network, found from each
clock port through every cell whose output carries a clock, at TT against 60 ps
(``clock_slew``) and at SS against 85 ps (``clock_slew_slow``). Before routing, registers,
macros and gates are estimated with the clock wires on M2 and M3 and the other pins with them
on M5 and M6. Before commit 6b5a4d0 the check judged register, macro and gate clock pins at
TT only. Since commit 5368d41 each corner is loaded in a session of its own, as sign-off
times them: ``make check-clock`` runs SS with every item and then TT with the clock slew alone
(``CHECK_CORNER=TT CHECK_ITEMS=slew``), and fails if either fails. With SS and TT in one
session, OpenSTA read r9's worst TT pin, ``clkbuf_4_5__f_u_seq.back_clk/A``, at 53.3 ps; alone,
TT reads 56.6 ps there, on the flow's extraction and on the sign-off command's TT extraction
alike. SS and the latency items read the same either way.

On the tree-stage database of commit 5cb1ec6 (release 1.4's flow, rebuilt from an empty
folder at 1.06 GHz), exit 1::

    FAIL  clock_slew       14309 clock pins (1109 besides registers, macros and gates) at TT: worst 87.8 ps at clkbuf_split_12/A from clkbuf_0_core_clk/Y, 34 over 60 ps
    FAIL  clock_slew_slow  14309 clock pins (1109 besides registers, macros and gates) at SS: worst 94.2 ps at clkbuf_split_12/A from clkbuf_0_core_clk/Y, 5 over 85 ps

On the tree-stage database of the current flow (run r8), exit 0::

    PASS  clock_slew       14381 clock pins (1181 besides registers, macros and gates) at TT: worst 49.3 ps at clkbuf_4_1__f_u_haar.engine_clk/A from clkbuf_0_u_haar.engine_clk/Y, 0 over 60 ps
    PASS  clock_slew_slow  14381 clock pins (1181 besides registers, macros and gates) at SS: worst 66.4 ps at clkbuf_0_cfg_clk/A from port cfg_clk, 0 over 85 ps

``make check-selftest`` does not run the clock case; ``scripts/check_selftest.sh clock``
plants six delay cells ahead of each clock root, SLVT on every third cell and BUFx2 leaves,
and now expects ``clock_slew_slow`` to fail as well. Since 5368d41 it runs the two sessions
of ``make check-clock``: the SS session with all three faults must fail on
``latency_core_clk``, ``latency_cfg_clk``, ``slvt_share`` and ``clock_slew_slow``, the TT
session with the BUFx2 leaves on ``clock_slew``. On r9's tree-stage database both did (SS:
worst 272.0 ps at ``clkbuf_0_cfg_clk/A`` behind the planted cells, SLVT 32.18%; TT: worst
66.5 ps at a register pin behind a BUFx2 leaf), in 118 s. On r8's tree-stage database it passed
(every expected item failed; worst TT slew 182.3 ps at ``clkbuf_0_cfg_clk/A`` behind the
planted cells, 14,393 clock pins). A first version of the pin search followed only buffers,
inverters and clock gates, and behind the planted delay cells it found 4 pins; the search now
follows every cell whose output carries a clock.

On r9's final database (``make check-clock`` at 5368d41), exit 0::

    PASS  clock_slew_slow  14385 clock pins (1185 besides registers, macros and gates) at SS: worst 59.5 ps at clkbuf_4_5__f_u_seq.back_clk/A from clkbuf_0_u_seq.back_clk/Y, 0 over 85 ps
    PASS  clock_slew       14385 clock pins (1185 besides registers, macros and gates) at TT: worst 56.6 ps at clkbuf_4_5__f_u_seq.back_clk/A from clkbuf_0_u_seq.back_clk/Y, 0 over 60 ps
