r3: ECO with electrical repair on estimated wires, and the release sign-off
=============================================================================

Run r3 takes r2's routed and extracted database (stages to detailed routing on commit
573ed46, see :doc:`r2_closure`) through one more ECO round, finish, views and sign-off. The
ECO, finish and view stages ran on commit 47fb62f at 8 threads, detailed routing at 12.
Macro timing rests on the typical-only SRAM views, so every slack, insertion delay, power and
drop figure is an estimate.

Cause
-----

r2's whole sign-off run failed one check, electrical, on one net::

    hold11097/Y and u_shrink.group_gain[48]_reg/SI: 394 ps of slew at SS (limit 320)

``hold11097`` is an ``HB4xp67`` that the ECO's hold repair put at the driver's end of an
86 um scan connection (driver cell at x = 169.6 um, the flop's SI pin at x = 83.1 um). The
ECO reads the routed database's SPEF, and a net that repair creates has no parasitics in it,
so OpenSTA saw the new net as its pin capacitance only::

    Net net11096   Wire capacitance: 0.00   Total capacitance: 0.45-0.57

and the electrical repair after hold repair found nothing. On the same database with
``estimate_parasitics -placement`` the net read 16.2 fF of wire and 398.7 ps at the pin, the
only violation in the design (sign-off: 394 ps).

Fix
---

``flow/eco.tcl`` now calls ``estimate_parasitics -placement`` after hold repair, so that the
last ``repair_design`` judges every net, old and new, on estimated wires. In r3's round:

.. list-table::
   :header-rows: 1

   * - step
     - result (``logs/eco.log``)
   * - extracted timing in
     - setup +22.1 ps SS, hold -1.2 ps SS, -2.2 ps TT, -5.3 ps FF
   * - first electrical repair (SPEF)
     - 2 slew violations, 3 buffers in 2 nets
   * - setup repair
     - no violation
   * - hold repair, 5 ps margin
     - 1 endpoint (``u_shrink.group_gain[48]_reg/SI``), 1 hold buffer, -5.3 to +7.6 ps
   * - electrical repair on placement estimates
     - 1 slew violation, 1 cell resized, 1 buffer inserted
   * - legalization
     - 5 cells moved, 67,268 unchanged cells held in place
   * - detailed routing
     - 8 changed nets and 88 nets with a wire split on a pin shape routed again, 0
       violations, 50 min 43 s at 12 threads, 27.9 GB peak

Sign-off
--------

The whole ``signoff run signoff/dmdn.toml --record`` on r3's final database and GDS (from a
clean checkout of commit fc8aa6f, with an empty pending list) gave **SIGNOFF PASS**, 28
checks passed and six not applicable (frozen, antenna, rebuilt, levels, faults, record). The
figures went to ``runs/signoff.csv``. The release run of ``make signoff`` is recorded below.

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r3
   * - verdict
     - FAIL (electrical)
     - PASS
   * - setup WNS at SS (func), TNS
     - +17.6 ps, 0
     - +17.6 ps, 0
   * - hold WNS at FF / TT
     - +9.6 / +16.0 ps
     - +9.6 / +16.0 ps
   * - worst clock slew at TT
     - 31.9 ps
     - 31.9 ps
   * - clock skew, port skew
     - 73.4 ps, 37.3 ps
     - 73.4 ps, 37.3 ps
   * - static IR drop VDD / VSS
     - 1.85% / 1.47%
     - 1.85% (11.6 mV) / 1.47% (9.3 mV)
   * - DRC markers judged
     - 0
     - 0 (50,388 stock markers, none judged)
   * - power at SS
     - 118.2 mW
     - 118.2 mW (macros 90.0, clock 12.4, leakage 2.9)
   * - placed cells, cell area
     - 67,272, 10,420.4 um2
     - 67,273, 10,420.5 um2
   * - wire length, vias
     - 397,192 um, 659,688
     - 397,193 um, 659,705
   * - electrical
     - 2 pins over slew
     - pass

Own checks on the same database (``make signoff`` on commit fc8aa6f, before its sign-off
step): ``check_clock`` PASS (core_clk 313.0 ps max insertion at SS with derate, skew 79.2 ps;
cfg_clk 159.2 ps, skew 22.8 ps; worst TT clock-pin slew 31.0 ps; SLVT 1.6% of cells),
``sim_scan_shift`` PASS (eight chains of 1,646 to 1,647 flops flushed, 0 mismatches),
``sim_four_state`` PASS (696 core cycles with every control output known),
``check_floorplan`` PASS on ``final.odb`` (six items, 59.5% routed utilization).

Release runs
------------

Release 1.0 is commit c48fcb0, whose view stage writes the block's own port figures into the
Liberty views and an early (``_min``) view per corner (see the integration notes, Abstract
against the block). ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
c48fcb0, with ``build/`` linked to the same cache, rebuilt only the shift-mode SDC view
(whose script had changed) and gave **SIGNOFF PASS**, 29 passed and five not applicable,
with the same checks passing and the same ``figures:`` line as the run at c201e01 below; the
own checks passed with the same results (``check_clock``, ``sim_scan_shift``,
``sim_four_state``, ``check_floorplan``). The sign-off command does not read the Liberty
views.

The first release run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit c201e01, with
``build/`` linked to the cache that held r3's stages, on 2026-12-23. Make rebuilt no stage
(every stamp matched the content of c201e01's inputs). The own checks ran first, then
``signoff run signoff/dmdn.toml --release``, which gave **SIGNOFF PASS**, 29 checks passed
(the record check among them, within 2% of ``runs/signoff.csv``) and five not applicable.
Its figures equal those of the record run above. The lines below are the run's own, cut at
100 characters::

    check_clock: build/dmdn/final.odb (latency at SS, clock slew at TT)
    check_clock: PASS (4 items)
    sim_scan_shift: build/dmdn/final.v
    sim_scan_shift: PASS (8 chains flushed)
    sim_four_state: 27 files
    sim_four_state: PASS (696 core cycles with every control output known)
    check_floorplan: build/dmdn/final.odb
    check_floorplan: PASS (6 items)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        14 of 14 items passed, 106 s
    PASS  macros       11 of 11 items passed, 111 s
    PASS  crossings    4 of 4 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  corners      11 of 11 items passed, 215 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  power        4 of 4 items passed, 446 s
    PASS  exceptions   3 of 3 items passed, 466 s
    PASS  constrained  19 of 19 items passed, 466 s
    PASS  clocks       16 of 16 items passed, 467 s
    PASS  sdc          21 of 21 items passed, 467 s
    PASS  gatesim      20 of 20 items passed, 539 s
    PASS  routing      6 of 6 items passed, 603 s
    PASS  ir           2 of 2 items passed, 621 s
    PASS  drc          3 of 3 items passed, 747 s
    PASS  mutants      2 of 2 items passed, 757 s
    PASS  rtl          6 of 6 items passed, 1048 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dmdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
