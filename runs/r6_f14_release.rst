Runs r6 and f14: release 1.4, both grades
=========================================

How they ran
------------

A checkout of commit 7a4db0a, with ``build/`` a link to a cache folder that started empty,
ran ``make views GRADE=1g2`` (run f14) and ``make views`` (run r6) side by side. r6's make was
stopped while it waited for the route lock after its clock tree and started again once f14's
repair round held the lock, so that f14 was routed and repaired first. f14's ``make handoff``,
``make picture`` and first ``make signoff GRADE=1g2`` ran at 7a4db0a. The checkout then moved
to cdef8f8, which adds only the pending row, and ``make signoff GRADE=1g2`` ran again, as did
r6's ``make signoff``, ``make handoff`` and ``make picture``. Every stage stamp was unchanged,
so make rebuilt nothing in those runs.
Stage times at 8 threads (routing at 12):

.. list-table::
   :header-rows: 1

   * - stage
     - r6, 1.06 GHz
     - f14, 1.2 GHz
   * - synthesis, floorplan, grid, scan
     - 47, 4, 79, 68 s
     - 72, 5, 76, 57 s
   * - placement
     - 415 s
     - 438 s
   * - clock tree
     - 369 s
     - 345 s
   * - route
     - 2,395 s
     - 3,751 s
   * - repair round (``eco``)
     - 1,804 s
     - 2,395 s
   * - finish
     - 70 s
     - 85 s

Stage by stage
--------------

Setup and hold WNS from each stage's own summary (estimated wires up to global route, then
the routed database's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - r6 setup at SS
     - r6 hold at FF
     - f14 setup at SS
     - f14 hold at FF
   * - placement
     - +56.2
     - -13.6 (ideal clocks)
     - +11.1
     - -13.3 (ideal clocks)
   * - clock tree and repair
     - +5.6
     - +15.0
     - -0.6
     - -3.2
   * - global route and repair
     - +34.1
     - +15.0
     - +3.2
     - -32.3
   * - detailed route, extracted
     - +58.1
     - +1.7
     - +12.2
     - -42.4
   * - sign-off
     - +57.0
     - +3.2
     - +11.9
     - +5.5

At 1.2 GHz the hold repair after global route left one scan link at -32.3 ps at FF:
``u_shrink.g_group_copy[1].shot_q[2]_reg`` (SLVT, fanout 11, the start of a shrink
multiplier path) straight into ``back_noise_shot[12]_reg/SI``, whose clock arrives 71 ps
later. The repair stopped with ``RSZ-0064 Unable to repair all hold checks within margin``. As we
read it, a hold buffer's load on that driver would have cost the multiplier paths behind it
more than the +3.2 ps that they had at that stage. After detailed routing they had about 25
ps more, and the repair round fixed the link with two hold buffers (hold +5.0 ps at FF).

Sign-off
--------

``make signoff`` (with ``--record``) on r6::

    SIGNOFF PASS dmdn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is ``u_core_rst_sync.stage2_q_reg`` to shrink tag 4's clock-gate
enable (+57.0 ps), and the worst hold at FF +3.2 ps. Drop is 1.59% on VDD and 1.47% on VSS.

On f14 the first ``make signoff GRADE=1g2``, at 7a4db0a with an empty pending list, gave::

    SIGNOFF FAIL dmdn_1g2 (not signed off): 27 passed; failed: ir
    fail drop/VSS: 2.0379 % (at most 2), 12.8 mV at clkbuf_leaf_6_core_clk (112.158, 65.88)

The solver's node voltages put the four worst nodes at one spot: ``clkbuf_leaf_6_core_clk``
and ``clkbuf_split_9`` side by side at the east end of a row that stops at a macro, midway
between the two rows of M9 feed points, at 12.6 to 12.8 mV; the next spot reads 10.9 mV
(1.74%). VDD reads 1.75%. Release 1.2's layouts (f12, f13) read 1.87% on VSS with the same
grid, flow and limits, so the new placement of two leaf buffers tipped a rail that had 0.13
points of margin. The item went into ``signoff/pending`` (cdef8f8), and ``make signoff
GRADE=1g2`` again on the same database gave::

    SIGNOFF OPEN dmdn_1g2 (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +11.9 ps (``it_rows_div8[0]_reg`` to bank 0's ``ce_in``), hold +5.5 ps at
FF.

To find the cause, sign-off's own solver script for VSS was run again on a copy of f14's
database, once as it was (2.04%, the same figure) and once with ``clkbuf_split_9`` (25.1 uW,
beside ``clkbuf_leaf_6_core_clk`` at 11.3 uW) moved 6 um west, its wires and the legality of
the spot left aside. The worst node then fell to 10.9 mV (1.74%), at the next spot. The
drop is therefore the two buffers' current entering the rail at a row end that the macro
cuts off, and the fix is for the clock-tree stage to keep large clock buffers apart at such
row ends. It changes the clock tree, so both grades must be built again (about 3.5 hours
with the route lock), and it was not made in this run. Runs r7 and f15 carry it
(:doc:`r7_f15_release`).

Own checks and hand-off
-----------------------

Both grades, in ``make signoff`` and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - check
     - r6
     - f14
   * - ``check-clock``
     - PASS: core_clk max 317.3 ps, skew 85.9; cfg_clk 159.9, skew 22.5; slew 28.3 ps; SLVT
       1.64%
     - PASS: core_clk max 318.1 ps, skew 99.3; cfg_clk 154.8, skew 13.8; slew 32.3 ps; SLVT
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
     - 21.1 ps before to 112.5 ps after (``clear_mask[2]_reg`` to ``status_error[2]_reg``)
     - 13.3 ps before to 112.0 ps after (``reg_noise_read[10]_reg`` to
       ``front_noise_read[10]_reg``)
   * - ``memory-map``
     - setup +382.5 to +435.9 ps, hold at least +221.3 ps
     - setup +302.4 to +374.8 ps, hold at least +216.4 ps
   * - ``abstract-compare``
     - PASS, 12 of 12, within 0.1 ps
     - PASS, 12 of 12, within 0.1 ps
   * - ``insertion-delay``
     - written
     - written

Not run: the release run (``SIGNOFF_FLAGS=--release``), and timing with SDF in the gate-level
runs.


Stopped runs
------------

Each stopped run ran in the same kind of checkout, with ``make views`` for each grade side by
side, and was stopped where it showed a fault. The faults were fixed in the RTL, the bench
files or the placement script, and the build folder was emptied before the next attempt.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - grade
     - reached
     - what it showed
     - fix
   * - r6a
     - 8142147
     - 1.06 GHz
     - clock tree (route started)
     - setup WNS -263.4 ps at SS after the tree, on ``cfg_rst_n`` to ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready``. With ``bvalid_q & !rst & raw_rst_n``,
       synthesis shared the pin with the synchronized reset's ``test_mode`` mux
       (``OAI21(test_mode, _24058_, cfg_rst_n)`` into an ``OA21``), where case analysis on
       ``test_mode`` no longer blocks the pin, so the pin reached the ready outputs against
       a 3.4 ps budget.
     - cc16ead: the two valids are their flop gated by the pin alone. A check on the new
       synthesized netlists of both grades (``find_timing_paths -from cfg_rst_n``) found
       paths to ``s_axi_bvalid`` and ``s_axi_rvalid`` only.
   * - f14a
     - 8142147
     - 1.2 GHz
     - route (stopped with r6a)
     - +0.4 ps at SS after the tree
     - the same RTL fix
   * - r6b
     - cc16ead
     - 1.06 GHz
     - routed, repair round started
     - placement +56.2 ps, tree +5.6 ps, global route +34.1 ps, detailed route 0
       violations in 3,290 s, routed and extracted +58.1 ps at SS and +1.7 ps at FF
     - stopped to rebuild both grades from one commit after the fix below
   * - f14b
     - cc16ead
     - 1.2 GHz
     - route stage, timing repair after global route
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net port_buffer_net_4524``
       at WNS -42.5 ps. That net is test_mode's load net: ``insert_buffer`` hands the loads
       the port's old net object, and placement marked that object, not the port's net, as
       dont_touch, so a repair move that joined a pin to it stopped the run.
     - 7a4db0a: placement reads the port's net again after ``insert_buffer`` before marking
       it.
