Runs r7 and f15: release 1.4, both grades
=========================================

Runs r7 (1.06 GHz) and f15 (1.2 GHz) lay both grades out again after r6 and f14, with one
change to the flow: the clock-tree stage keeps clock buffers apart at row ends beside
macros (specification, Row ends beside macros). f14 had missed the static drop limit on VSS
with 2.04% at such a row end. The RTL, bench, constraints and every other stage are those of
r6 and f14.

How they ran
------------

A checkout of commit 9916575, with ``build/`` a link to a cache folder that started empty,
ran ``make kit`` and then ``make views GRADE=1g2`` (f15) and, a minute later, ``make views``
(r7) side by side; the route lock let one route or repair round run at a time, in the order
f15 route, r7 route, f15 repair round, r7 repair round. Before any sign-off run the checkout
moved to 18ae961, which only removes the ``signoff/pending`` row of f14, and each grade then
ran ``make handoff``, ``make picture`` and ``make signoff`` (with ``--record``). Every stage
stamp was unchanged, so make rebuilt nothing in those runs.

After the recording runs, ``make signoff SIGNOFF_FLAGS=--release`` ran for each grade on the
same databases and checkout (its own checks again, then the release bars, which allow
nothing open and compare the figures with ``runs/signoff.csv``)::

    SIGNOFF PASS dmdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmdn_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stage times at 8 threads (routing at 12), from the make logs:

.. list-table::
   :header-rows: 1

   * - stage
     - r7, 1.06 GHz
     - f15, 1.2 GHz
   * - synthesis, floorplan, grid, scan
     - 40, 5, 54, 44 s
     - 58, 5, 53, 41 s
   * - placement
     - 336 s
     - 359 s
   * - clock tree
     - 288 s
     - 284 s
   * - route
     - 2,375 s
     - 2,712 s
   * - repair round (``eco``)
     - 1,818 s
     - 1,689 s
   * - finish
     - 67 s
     - 72 s

Clock buffers at row ends
-------------------------

The clock-tree stage logs each buffer that it moves and each that finds no clear site:

.. list-table::
   :header-rows: 1

   * - run
     - moved inward
     - left at the row end, no clear site in the row
   * - r7
     - 25
     - 15
   * - f15
     - 18
     - 11

Placement is the same as in r6 and f14 (same stamps), so f15's tree before the rule equals
f14's, whose spot at the east end of the channel between delay-line banks 0 and 1 held four
clock buffers within four rows. Setup and hold after the tree stage, from its summary:
r7 +57.1 ps at SS and +15.0 ps at FF (r6: +5.6 and +15.0), f15 0.0 ps and -5.6 ps (f14:
-0.6 and -3.2).

Stage by stage
--------------

Setup and hold WNS in ps from each stage's own summary (estimated wires up to global route,
then the routed database's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - r7 setup at SS
     - r7 hold at FF
     - f15 setup at SS
     - f15 hold at FF
   * - placement
     - +56.2
     - -13.6 (ideal clocks)
     - +11.1
     - -13.3 (ideal clocks)
   * - clock tree and repair
     - +57.1
     - +15.0
     - 0.0
     - -5.6
   * - global route and repair
     - +26.5
     - +15.0
     - +0.1
     - -31.2
   * - detailed route, extracted
     - +60.0
     - +5.5
     - +16.3
     - -39.4
   * - sign-off
     - +60.9
     - +5.0
     - +16.3
     - +5.1

At 1.2 GHz the repair round found five endpoints with hold misses on the routed database and
inserted five hold buffers (``RSZ-0046``, ``RSZ-0032``), with no routing violation after it.

Sign-off
--------

``make signoff`` on r7::

    SIGNOFF PASS dmdn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff GRADE=1g2`` on f15::

    SIGNOFF PASS dmdn_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r7, 1.06 GHz
     - f15, 1.2 GHz
   * - setup at SS, functional
     - +60.9 ps, ``u_core_rst_sync.stage2_q_reg`` to shrink tag 4's clock-gate enable
     - +16.3 ps, ``it_rows_div8[0]_reg`` to bank 0's ``ce_in``
   * - setup at SS, shift (output)
     - +3,370.4 ps
     - +3,423.4 ps
   * - hold at FF / TT
     - +5.0 / +18.8 ps
     - +5.1 / +14.9 ps
   * - clock slew at TT
     - 29.1 ps
     - 33.4 ps
   * - static drop, VDD / VSS
     - 1.60% (10.1 mV) / 1.55% (9.8 mV)
     - 1.77% (11.1 mV) / 1.75% (11.0 mV)
   * - worst drop node
     - ``clkbuf_1_0__f_u_delay.engine_clk`` (111.78, 43.47)
     - ``clkbuf_1_0__f_u_delay.engine_clk`` (111.78, 39.15)
   * - power at SS (macros, clock, leakage)
     - 118.3 mW (90.0, 12.5, 2.9)
     - 126.4 mW (95.0, 13.5, 2.9)
   * - cells placed / logic / synthesized
     - 67,604 / 57,505 / 57,599
     - 68,418 / 58,575 / 58,669
   * - wire
     - 399,718 um
     - 401,724 um
   * - DRC, LVS
     - 0 judged markers, LVS pass
     - 0 judged markers, LVS pass
   * - bench
     - 12 runs pass; 11,072 cycles; 2.12 Gpixel/s
     - 12 runs pass; 11,072 cycles; 2.40 Gpixel/s

In both grades the worst drop node is now ``clkbuf_1_0__f_u_delay.engine_clk``, a BUFx24 of
the delay line's tree, at the east end of a row in the same channel, 4.6 um east of the
nearest VSS strap. In f15 the rule found it clear (the nearest clock buffer, another BUFx24,
is three rows below at the same x). In r7 the stage left it at the row end with no clear site
in its row, and a BUFx12 leaf stands 2.6 um west of it, two rows up. f15's VSS drop fell
from f14's 2.04% to 1.75%, and r7's rose from r6's 1.47% to 1.55%. Power, drop and every path that touches an SRAM rest on
the typical-only SRAM views and are estimates.

Own checks and hand-off
-----------------------

Both grades, in ``make signoff`` and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - check
     - r7
     - f15
   * - ``check-clock``
     - PASS: core_clk max 319.3 ps, skew 84.0; cfg_clk 159.6, skew 23.3; slew 28.3 ps; SLVT
       1.64%
     - PASS: core_clk max 312.7 ps, skew 93.5; cfg_clk 154.3, skew 12.9; slew 32.5 ps; SLVT
       1.62%
   * - ``sim-scan-shift``
     - PASS, 8 chains of 1,647 to 1,648 flops flushed
     - PASS, 8 chains of 1,647 to 1,648 flops flushed
   * - ``sim-four-state``
     - PASS, 696 core cycles
     - PASS, 696 core cycles
   * - ``check-floorplan-final``
     - PASS, 59.8% routed
     - PASS, 60.5% routed
   * - ``domain-window``
     - 23.0 ps before to 110.9 ps after (``u_cfg_rst_sync.stage2_q_reg`` to
       ``u_pix_in.write_slot_reg``)
     - 11.2 ps before to 110.2 ps after (``reg_noise_read[10]_reg`` to
       ``front_noise_read[10]_reg``)
   * - ``memory-map``
     - setup +389.4 to +434.6 ps, hold at least +220.5 ps
     - setup +317.9 to +383.5 ps, hold at least +217.1 ps
   * - ``abstract-compare``
     - PASS, 12 of 12, within 0.1 ps
     - PASS, 12 of 12, within 0.1 ps
   * - ``insertion-delay``
     - core_clk 224.1 / 257.8 / 304.1 ps at SS (skew 80.0)
     - core_clk 208.8 / 250.4 / 297.8 ps at SS (skew 89.0)

The ``check-clock`` figures carry the 5% derate, the ``insertion-delay`` figures (min / mean /
max) none.
