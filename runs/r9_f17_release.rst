Runs r9 and f17: release 1.5 with the clock round
=================================================

Runs r9 (1.06 GHz) and f17 (1.2 GHz) lay both grades out again after r8 and f16 with the
flow of commit 2b514e6: a clock round between routing and the repair round (``make clock``)
adds the clock levels that the routed extraction asks for and routes the changed nets
again, so that the repair round times them on their own wires, and every edit of both
rounds follows the opening of the incremental global route (specification, Clock pin slew
at each corner). The RTL, bench, floorplan, placement, tree and route stages are those of
r8 and f16.

How they ran
------------

A checkout of commit 88c80f0, with ``build/`` a link to a cache folder that started empty,
ran ``make kit``, then ``make views`` (r9) and ``make cts GRADE=1g2`` side by side. The
1.2 GHz route stage started once r9's repair round had ended, so that r9's stages held the
route lock in turn. r9 then ran ``make handoff``, ``make picture`` and ``make signoff
SIGNOFF_FLAGS=`` (own checks and the sign-off command, writing no record) beside f17's route
stage. Every stage stamp was unchanged, so make rebuilt nothing in those runs. A ``make
signoff`` with ``--record`` on the same database then failed one item, ``routing``/``rules``:
the sign-off command's openroad for one routing tile exited with -9 (killed), while f17's
route stage and the sign-off's own processes held about 44 of the machine's 47 GB. Run again
as ``signoff run signoff/dmdn.toml --record -j 6`` beside f17's clock round, it passed with
the same figures as the first run (every figure equal but the RTL simulation's run time) and
wrote ``runs/signoff.csv``.

Stage times at 8 threads (routing at 12), from the make logs:

.. list-table::
   :header-rows: 1

   * - stage
     - r9, 1.06 GHz
   * - synthesis, floorplan, grid, scan
     - 51, 4, 66, 60 s
   * - placement
     - 403 s
   * - clock tree
     - 368 s
   * - route
     - 3,729 s
   * - clock round (``clock``)
     - 2,612 s
   * - repair round (``eco``)
     - 2,703 s
   * - finish
     - 106 s

Up to the route stage r9 repeats r8 in every figure read: the tree stage's survey added the
same level (worst TT slew 49.2 ps after it, placement estimates), the route stage's survey
on global routes read 58.1 ps at ``clkbuf_4_1__f_u_haar.engine_clk/A`` and added nothing,
and detailed routing ended with 0 violations.

Clock round and repair round
----------------------------

The clock round read r9's routed extraction: 7 pins over 60 ps at TT, the worst
``clkbuf_4_1__f_u_haar.engine_clk/A`` at 74.4 ps (SS 75.1 ps, FF 78.7 ps), all on
``clknet_0_u_haar.engine_clk`` (17 BUFx24 loads). It put a level of 4 BUFx12 on that net,
routed 5 changed nets and 84 untouched nets with a wire split on a pin shape again, and
ended with 0 routing violations. It repairs no timing: setup +54.0 ps at SS and hold +3.8 ps
at FF on its own extraction, as on the routed database.

The repair round then read the clock round's extraction: 14,385 clock pins, worst
``clkbuf_4_5__f_u_seq.back_clk/A`` at 59.9 ps at TT, 62.4 ps at SS and 62.1 ps at FF, none
over, so it added no clock buffer. It inserted one hold buffer (hold at FF +3.8 to +6.2 ps
on the flow's figures), routed 2 changed nets and 53 split nets again, and ended with 0
routing violations.

Setup and hold WNS in ps from each stage's own summary (estimated wires up to global route,
then each routed database's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - r9 setup at SS
     - r9 hold at FF
   * - placement
     - +56.2
     - -13.6 (ideal clocks)
   * - clock tree and repair
     - +5.6
     - +13.1
   * - global route and repair
     - +31.8
     - +15.0
   * - detailed route, extracted
     - +54.1
     - +3.8
   * - clock round, extracted
     - +54.0
     - +3.8

Clock pin slew by session
-------------------------

On r9's final database, ``check-clock`` at 88c80f0 loaded SS and TT in one session and read
the worst TT slew as 53.3 ps; loaded alone, TT reads 56.6 ps at the same pin, both on the
flow's own extraction and on the sign-off command's TT extraction
(``parasitics/TT.spef`` of the sign-off run), and SS reads 59.5 ps either way. The repair
round's survey, with all three corners loaded, read 59.9 ps at TT there on the clock
round's extraction. Sign-off times each corner in a session of its own, so ``check-clock``
now does the same (commit 5368d41): SS with every item, then TT for the clock slew alone.
The TT-alone survey of every clock network pin on r9::

    PASS  clock_slew       14385 clock pins (1185 besides registers, macros and gates) at TT: worst 56.6 ps at clkbuf_4_5__f_u_seq.back_clk/A from clkbuf_0_u_seq.back_clk/Y, 0 over 60 ps
    PASS  clock_slew_slow  14385 clock pins (1185 besides registers, macros and gates) at SS: worst 59.5 ps at clkbuf_4_5__f_u_seq.back_clk/A from clkbuf_0_u_seq.back_clk/Y, 0 over 85 ps

The next TT readings are ``clkbuf_4_4__f_u_seq.back_clk/A`` 56.0 ps,
``clkbuf_4_1__f_u_seq.back_clk/A`` 55.5 ps and ``clkbuf_4_0__f_u_seq.back_clk/A`` 54.0 ps:
the loads of the gate root ``clknet_0_u_seq.back_clk`` (16 BUFx24), which no survey gave a
level. The flow's surveys time all three corners in one session, so their readings are not
the sign-off reading: here they read 3.3 ps high at TT, and the shared SS and TT session of
``check-clock`` read 3.3 ps low.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=`` on r9, then ``signoff run signoff/dmdn.toml --record -j 6``::

    SIGNOFF PASS dmdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmdn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At 5b972e5, which changes no stage input, ``make signoff SIGNOFF_FLAGS="--release -j 6"``
on the same database ran the own checks again (``check-clock`` one corner a session, both
sessions passed; ``sim-scan-shift``, ``sim-four-state``, ``check-floorplan-final``) and then
the release bars, which allow nothing open and compare the figures with the record::

    SIGNOFF PASS dmdn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +54.1 ps at SS (shift +3,366.9 ps), hold +7.2 ps at FF and +18.8 ps at TT;
0 of 68,745 signal nets open, 0 routing violations, 0 judged DRC markers, LVS pass; static
drop 1.52% on VDD (9.6 mV) and 1.37% on VSS (8.6 mV); power at SS 118.7 mW (macros 90.0,
clock 12.9, leakage 2.9); 67,422 placed cells, 57,505 logic cells, cell area 10,455.8 um2,
399,016 um of wire; the sign-off clock slew at register pins 29.8 ps at TT. The own checks
in the same run passed: ``check-clock`` (latency 324.5 ps at SS, skew 80.2 ps, SLVT 1.61%),
``sim-scan-shift`` (8 chains of 1,647 to 1,648 flops flushed), ``sim-four-state`` and
``check-floorplan-final`` (59.7% routed). Timing, power and drop rest on the typical-only
SRAM views and are estimates.

Hand-off (``make handoff``) on r9: ``cfg_clk`` may reach its pin from 19.3 ps before to
112.5 ps after ``core_clk`` (r7: 23.0 ps before); the delay-line banks read with setup +381.0
to +449.3 ps at SS and hold at least +208.7 ps at FF; every Liberty view agreed with the
block within 0.1 ps (12 of 12); ``core_clk`` insertion delay 232.7 / 268.1 / 309.1 ps at SS
(min / mean / max over registers and SRAMs, skew 76.4 ps), ``cfg_clk`` 127.1 / 142.0 /
150.3 ps. All are estimates.

Run f17, 1.2 GHz
----------------

f17 ran ``make views GRADE=1g2`` from its tree stage (built beside r9 at 88c80f0) at 5368d41,
which changes no stage input, then ``make handoff``, ``make picture`` and ``make signoff``
(``--record``) with ``GRADE=1g2``. Its route stage ran beside r9's sign-off runs and took
5,334 s; the clock round 3,419 s, the repair round 3,004 s, finish 111 s.

Up to the clock round f17 repeats f16: the tree stage added 60 buffers on 10 nets, the route
stage's survey 4 buffers on ``clknet_0_u_haar.engine_clk`` (75.1 ps on global routes), and
the clock round read 6 pins over 60 ps at TT on the routed extraction (worst
``clkbuf_4_14__f_u_seq.front_clk/A``, 67.7 ps), put 2 buffers on
``clknet_0_u_seq.front_clk`` and routed 3 changed nets and 94 split nets again with 0
violations. On the clock round's extraction the repair round read hold at FF -2.0 ps (f16's
sign-off miss, now seen before repair) and setup +7.0 ps at SS, and no clock pin over (worst
57.3 ps at TT). It then

- mended the one slew miss, the enable net of ``u_fwd_l1_y.u_gate.u_icg`` (320.2 ps in f16's
  sign-off), with 2 buffers (``repair_design``);
- found 2 setup misses at ``u_inv_l2.u_gate.u_icg/ENA`` (-2.6 ps) and resized 2 cells, after
  which it read +14.4 ps;
- inserted 17 hold buffers (hold at FF -2.0 to +5.1 ps on its figures);
- routed 40 changed nets and 54 split nets again, with 0 violations.

The round times nets that it creates without wires (``EST-0027``, wire load models), and the
sign-off reading of the repaired enable path is 23 ps worse than the round's:

``make signoff GRADE=1g2`` on f17::

    SIGNOFF FAIL dmdn_1g2 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.008842 ns (at least 0), u_pix_in.count[0]_reg/QN to u_inv_l2.u_gate.u_icg/ENA; 2 of 27725 endpoints miss, by 0.01722 ns in all

On the failing path the net from ``_97643_`` (which the round sized from AO21x1 to AO21x2)
now passes ``wire10732``, an HB1xp67 that
``repair_design`` took for its buffer, with 228 ps of output slew and 125.8 ps of delay
into 9.9 fF, then ``place2716`` and two BUFx16f to the gate's enable (arrival 895.2 ps
against 886.3 ps required). Hold (both corners), the clock slews and every other check that
ended passed (27 passed): hold +5.0 ps at FF and +11.5 ps at TT, shift setup +3,409.8 ps,
drop 1.40% on VDD and 1.63% on VSS, 126.7 mW at SS, 68,319 placed cells, cell area
10,577.2 um2, 402,127 um of wire (estimates). ``check-clock`` read the worst clock pin at
57.3 ps at TT and 59.3 ps at SS (``clkbuf_leaf_68_u_fwd_l2.engine_clk/A``), none over. f17 is not signed off, and the
1.2 GHz grade's signed-off layout stays release 1.4's f15. The sign-off run rewrote
``runs/signoff.csv``; the committed record keeps f15's figures for ``dmdn_1g2``.

Hand-off on f17 (``make handoff GRADE=1g2``, estimates): ``cfg_clk`` may reach its pin from
5.5 ps before to 112.5 ps after ``core_clk`` (f15: 11.2 ps before); the delay-line banks read
with setup +318.7 to +374.1 ps at SS and hold at least +215.3 ps at FF.

What would close it: a second repair round on the first round's routed extraction, so that
the round's own buffers are timed on their wires, or keeping the delay cells (HB*) out of
``repair_design``'s buffer choice. Neither has been run.
