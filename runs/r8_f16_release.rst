Runs r8 and f16: release 1.5, both grades
=========================================

Runs r8 (1.06 GHz) and f16 (1.2 GHz) lay both grades out again after r7 and f15, with one
change to the flow: every pin on a clock path is held to the SDC's slew limit at each corner,
60 ps at TT and 85 ps at SS and FF (specification, Clock pin slew at each corner). The RTL,
bench, floorplan, placement and every other rule are those of release 1.4.

Why
---

Release 1.4's flow timed all corners in one session under one SDC, which then takes 85 ps,
and no stage judged the TT limit. On release 1.4's routed 1.06 GHz database (r7), 35 clock
pins were over 60 ps at TT, the worst ``clkbuf_sram_7/A`` at 81.6 ps and
``clkbuf_split_12/A`` at 80.5 ps, and ``clkbuf_split_12/A`` was 85.3 ps at SS, over 85 ps,
in both modes. All are clock buffer inputs. ``check-clock`` judged register, macro and gate
clock pins only, at TT only, and passed.

The tree stage of release 1.4's flow, rebuilt from an empty folder in this session (the
placement and tree of r7), read on placement estimates: 34 clock pins over 60 ps at TT
(worst ``clkbuf_split_12/A``, 87.8 ps) and 5 over 85 ps at SS (94.2 ps). The nets over were
of three kinds:

- the root net of ``core_clk``, ``clknet_0_core_clk``: its driver at (118.5, 92.9) fed nine
  BUFx24, seven of them copies of a split gate-level buffer, from x = 32 to 206 um;
- the nets above a leaf that feed SRAM clock buffers, which stand at the macros' clock pins:
  ``clknet_1_0__leaf_u_delay.engine_clk`` drove four of them at y = 88 um from (111.0, 43.2);
- gate-level branch nets with 10 to 20 BUFx12 loads spread over 60 to 100 um.

How they ran
------------

The cache folder started empty and first built release 1.4's flow up to the tree stage
(5cb1ec6), for the figures under Why; synthesis, floorplan, grid and scan kept those stamps.
Placement and the tree stage of both runs ran at e863257 (two earlier starts, at 6b5a4d0 and
87d8d35, were stopped before their tree stage ended, since comments of the SDC and the tree
stage had to change). The first route stage of f16 stopped (below); at f509c03 both
grades ran ``make views`` again, which rebuilt route and repair round in both, under the
route lock in the order f16 route, r8 route, f16 repair round, r8 repair round. Each grade
then ran ``make handoff``, ``make picture`` and ``make signoff`` (with ``--record``) at
f509c03 and later commits that change no stage input.

Stage times at 8 threads (routing at 12), from the make logs:

.. list-table::
   :header-rows: 1

   * - stage
     - r8, 1.06 GHz
     - f16, 1.2 GHz
   * - placement
     - 364 s
     - 392 s
   * - clock tree
     - 335 s
     - 322 s
   * - route
     - 3,381 s
     - 3,680 s
   * - repair round (``eco``)
     - about 2,000 s (the log of the stage's own timer is not kept)
     - 2,261 s
   * - finish
     - not read
     - 78 s

The first route stage of f16 stopped with a floating-point exception inside
``insert_buffer`` (``Opendp::pointOffMacro``), on the first buffer of the level that its
survey put on ``clknet_0_u_haar.engine_clk``: the detailed placer legalizes a new buffer but
had not yet run in that session. The route and repair-round stages now run it once before
they insert (f509c03).

Clock slew, stage by stage
--------------------------

Worst clock pin slew over every input pin of the clock network, as each stage's survey read
it (estimates before routing, then the routed extraction; ``check-clock`` on the final
database with its SPEF):

.. list-table::
   :header-rows: 1

   * - stage
     - r8, 1.06 GHz
     - f16, 1.2 GHz
   * - tree, before the level (placement estimates)
     - TT 87.1 ps, SS 93.6 ps; 69 pins over 51 ps at TT
     - TT 87.1 ps, SS 92.4 ps; 87 pins over 51 ps at TT
   * - level added in the tree stage
     - 72 buffers on 12 nets
     - 60 buffers on 10 nets
   * - tree, after (placement estimates)
     - TT 49.2 ps, SS 67.7 ps
     - TT 50.9 ps, SS 63.2 ps
   * - global routes, before repair
     - TT 58.1 ps, SS 69.0 ps; none added
     - TT 75.1 ps (8 pins over 60 ps), SS 77.6 ps; 4 buffers on
       ``clknet_0_u_haar.engine_clk``
   * - routed extraction, repair round
     - TT 74.4 ps (7 pins over 60 ps), SS 75.1 ps; 4 buffers on
       ``clknet_0_u_haar.engine_clk``
     - TT 67.7 ps (6 pins over 60 ps), SS 69.1 ps; 2 buffers on
       ``clknet_0_u_seq.front_clk``
   * - final, ``check-clock``
     - TT 56.4 ps at ``clkbuf_4_5__f_u_seq.back_clk/A``, SS 62.4 ps; 0 of 14,385 pins over
     - TT 55.5 ps at ``clkbuf_leaf_68_u_fwd_l2.engine_clk/A``, SS 59.2 ps; 0 of 14,365 pins
       over

The nets that the tree stage passed and the later stages caught are gate roots with 16 or 17
BUFx24 loads, ``clknet_0_u_haar.engine_clk`` and ``clknet_0_u_seq.front_clk``. On them the
placement estimate reads about 25 ps low against extraction (r8: 49.2 ps estimated, 58.1 ps
on global routes, 74.4 ps extracted), while on the long wire-bound nets it read up to 7 ps
high. The tree stage's margin of 15% does not cover such nets.

Stage by stage
--------------

Setup and hold WNS in ps from each stage's own summary (estimated wires up to global route,
then the routed database's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - r8 setup at SS
     - r8 hold at FF
     - f16 setup at SS
     - f16 hold at FF
   * - placement
     - +56.2
     - -13.6 (ideal clocks)
     - +11.1
     - -13.3 (ideal clocks)
   * - clock tree and repair
     - +5.6
     - +13.1
     - +1.2
     - +14.2
   * - global route and repair
     - +31.8
     - +15.0
     - +0.6
     - +15.0
   * - detailed route, extracted
     - +54.1
     - +3.8
     - +6.4
     - -0.3

Sign-off
--------

``make signoff GRADE=1g2`` on f16::

    SIGNOFF FAIL dmdn_1g2 (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_fwd_l1_y.u_gate.u_icg/ENA 0.3202 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_fwd_l1_y.u_gate.u_icg/ENA 0.3202 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001965 ns (at least 0), back_gain_l1[56]_reg/QN to front_gain_l2[8]_reg/SI; 6 of 27721 endpoints miss, by 0.006655 ns in all
            fail hold/shift/FF: -0.001965 ns (at least 0), back_gain_l1[56]_reg/QN to front_gain_l2[8]_reg/SI; 6 of 27721 endpoints miss, by 0.006655 ns in all

Both follow the level of two clock buffers that f16's repair round put on
``clknet_0_u_seq.front_clk`` ahead of its hold repair: the round times the two new nets
without wires, so the later clock at ``front_gain_l2`` and its neighbours read earlier there
than in sign-off, and the round found no hold miss.

``make signoff`` on r8 failed three checks; setup and hold (``slack``, 36 of 36) and every
other check that had ended passed::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 1 of 68697 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_eco_slew_net_110844
    FAIL  lvs          6 of 7 items passed
            fail opens: 1 of 68747 nets open: clkbuf_eco_slew_net_110844 (clkbuf_4_1__f_u_haar.engine_clk/A on M1 at 12.565 99.594 um does not reach clkbuf_4_0__f_u_haar.engine_clk/A)
    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 68745 signal nets open: clkbuf_eco_slew_net_110844 (...)

The open net is one of the four that r8's repair round made for its level on
``clknet_0_u_haar.engine_clk``; the round reported no routing violation. The level was
created before the round opened its incremental global route, which is one suspect; the
cause was not found in this session.

Sign-off figures: r8 setup +54.0 ps at SS (shift +3,367.2 ps), hold +6.5 ps at FF and
+18.9 ps at TT, cell area 10,455.8 um2, 398,989 um of wire; f16 setup +7.0 ps at SS (shift
+3,411.4 ps), hold -2.0 ps at FF and +4.9 ps at TT, cell area 10,575.3 um2, 401,904 um of
wire (estimates).

The sign-off runs rewrote ``runs/signoff.csv`` with these figures; the committed record stays
release 1.4's, since neither run passed.

Estimates against extraction
----------------------------

On r8's and f16's routed databases (before their repair rounds), the worst TT slew of each
clock net over 40 ps, extracted against the tree stage's placement estimate (clock wires on
M5 and M6) on the same placement:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - extracted (ps)
     - placement estimate (ps)
   * - ``clknet_0_u_seq.front_clk`` (f16)
     - 16 buffers
     - 67.7
     - 36.4
   * - ``clknet_0_u_haar.engine_clk`` (r8)
     - 17 buffers
     - 74.4
     - 49.2
   * - ``clknet_0_u_seq.back_clk`` (r8)
     - 16 buffers
     - 56.0
     - 41.7
   * - ``clknet_3_6__leaf_u_fwd_l2.engine_clk`` (f16)
     - 12 buffers
     - 57.3
     - 45.8
   * - every other net over 40 ps (r8: 75 nets, f16: 49)
     - 2 to 19
     - 40.0 to 50.7
     - within 13 ps of the extraction

The three gate roots that read 14 to 31 ps low drive 16 or 17 BUFx24 each. On
``clknet_0_u_haar.engine_clk`` the extraction holds 9.4 fF of wire (15.4 fF estimated) but
about 2.9 kOhm of resistance for 86 um of wire, 80 of it on M5 and M6, whose layer values
give about 1.2 kOhm: the rest is in vias and pin access, which the estimate leaves out. A
global route with the route stage's settings read the same pin at 58.1 ps on r8's tree-stage
database and at 76.4 ps on its routed database (the extraction: 74.4 ps), where the
estimate follows the detailed wires.


Run on the routed databases of r8 and f16 before their repair rounds, a global route in a
session of its own read every clock pin within 30% of the extraction (largest ratio of
extracted to global-route slew 1.29 over pins above 40 ps), and the gate roots high, not low:
``clkbuf_split_72/A`` 76.2 ps against 72.8 ps extracted, ``clkbuf_4_14__f_u_seq.front_clk/A``
71.7 against 67.7 ps. On a routed database that estimate follows the detailed wires (above),
so it does not stand for the route stage's survey, which read 58.1 ps on r8's tree-stage
database.

Hand-off on f16 (``make handoff GRADE=1g2``): ``cfg_clk`` may reach its pin from 6.2 ps before
to 112.4 ps after ``core_clk`` (f15: 11.2 ps before); the delay-line banks read with setup
+318.7 to +374.1 ps at SS and hold at least +215.3 ps at FF; every Liberty view agreed with the
block within 0.1 ps (12 of 12); ``core_clk`` insertion delay 222.9 / 260.4 / 301.4 ps at SS
(min / mean / max, skew 78.6). All are estimates.

After these runs
----------------

Commit 2b514e6 adds a clock round between routing and the repair round (``make clock``,
``flow/clock.tcl``, which runs the repair round's script without its timing repair): it gives
the nets that the routed extraction reads over a limit their level and routes them again, and
the repair round then reads the clock round's extraction. Both rounds now make every edit after
the incremental global route opens. On f16's routed database the clock round put the same two
buffers on ``clknet_0_u_seq.front_clk`` and routed three nets again, with 0 routing violations,
in 2,479 s. Its extraction annotates every driver fully, but the flow's extraction of r8's
final database did the same despite the open net, so that says nothing about opens. No run
has yet gone from the clock round to sign-off.
