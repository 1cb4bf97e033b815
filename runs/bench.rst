Bench record: RTL and gate-level runs
=====================================

The self-checking testbench (``tb/dmdn_tb.sv``) compares every output beat with the reference
model (``model/dmdn_model.sv``) and stops with BENCH FAIL at the first mismatch, so a run
that ends in BENCH PASS had no mismatch. It also checks every row pair's latency to the
cycle: each first beat of an output row pair must leave exactly L = 10,560 cycles after the
start of its input row pair, plus the cycles in which the ports held the pipeline. Its ten
runs are listed in ``design.json`` and run through the sign-off command.

All runs below were made on commit 62b4885. Its RTL and model are those of the RTL freeze
(47bfd0a), and its testbench adds the saturation frame of the extreme run (bb6c3ae). The
gate-level runs used the databases of run r1 in ``build/dmdn``, which are replaced when the
database is rebuilt.

- RTL: all ten runs, with Verilator 5.046.
- Synthesized netlist (``build/dmdn/synth.v``, r1): all ten runs, each from three random
  starts and from all ones, with zero-delay cells.
- Final netlist, written by the sign-off command from ``build/dmdn/final.odb`` (r1, identical
  to ``build/dmdn/final.v`` apart from its header): all ten runs, each from three random
  starts and from all ones, with zero-delay cells and ``scan_en`` held at 0.

Every run passed, with identical figures on the RTL and on both netlists from every start.

Commands
--------

From the repository root, one after the other, at three cores each::

    signoff run signoff/dmdn.toml -j 3 --only bench --out build/h_docs/so_bench
    signoff run signoff/dmdn.toml -j 3 --only gatesim --out build/h_docs/so_gatesim

``bench`` took 72 s and ``gatesim`` 608 s::

    PASS  bench        14 of 14 items passed, 72 s
    figures: bench_pixels_per_cycle=2 bench_shrink_lanes=3 bench_latency_cycles=11072
    PASS  gatesim      20 of 20 items passed, 608 s

The same two commands repeat this record on the final database once it stands in
``build/dmdn``, since ``signoff/dmdn.toml`` names ``build/dmdn/synth.v`` and
``build/dmdn/final.odb``. Only the ``--out`` folder changes. The gate-level check always runs
both netlists. The figures are read from the logs with::

    grep -E "frames checked|stall cycles|FIGURE|BENCH" <out>/bench/run.*.log
    grep -E "frames checked|FIGURE|BENCH" <out>/gatesim/final/run.*.log

A single run repeats with the ``.cmd`` file beside its log, for example
``<out>/gatesim/final/run.test=workload.seed1.log.cmd``.

Results
-------

Pixels compared are two per output beat. A core reset loses the frames in flight, whose
beats are counted but not all compared, so for ``reset_core`` the figure counts only the
frame checked whole. Worst latency is that of the last pixel of a row pair, L + 512 cycles,
and is given without the cycles in which the ports held the pipeline. The next column gives
those held cycles.

.. list-table::
   :header-rows: 1

   * - run
     - frames checked
     - output beats
     - pixels compared
     - mismatches
     - worst latency (cycles)
     - held cycles on one beat
     - made on
   * - ``+test=workload``
     - 2
     - 32,768
     - 65,536
     - 0
     - 11,072
     - 0
     - RTL, synthesized, final
   * - ``+test=stalls +seed=1``
     - 2
     - 36,864
     - 73,728
     - 0
     - 11,072
     - up to 5,506
     - RTL, synthesized, final
   * - ``+test=frames``
     - 3
     - 53,248
     - 106,496
     - 0
     - 11,072
     - 0
     - RTL, synthesized, final
   * - ``+test=malformed``
     - 1
     - 16,384
     - 32,768
     - 0
     - 11,072
     - up to 1
     - RTL, synthesized, final
   * - ``+test=reset_core``
     - 1
     - 27,150
     - 32,768 (one frame whole)
     - 0
     - 11,072
     - 0
     - RTL, synthesized, final
   * - ``+test=reset_cfg``
     - 2
     - 32,768
     - 65,536
     - 0
     - 11,072
     - up to 8
     - RTL, synthesized, final
   * - ``+test=reset_both``
     - 1
     - 16,384
     - 32,768
     - 0
     - 11,072
     - 0
     - RTL, synthesized, final
   * - ``+test=regs``
     - 0
     - 0
     - 0
     - 0
     - no pixels
     - 0
     - RTL, synthesized, final
   * - ``+test=cfa``
     - 4
     - 69,632
     - 139,264
     - 0
     - 11,072
     - 0
     - RTL, synthesized, final
   * - ``+test=extreme``
     - 3
     - 49,152
     - 98,304
     - 0
     - 11,072
     - 0
     - RTL, synthesized, final

In every run the measured delay of each row pair equalled L plus its held cycles exactly. The
bench prints it as ``latency A to B``, which is L plus held cycles: 10,560 to 10,560 in the
runs that hold nothing, 10,560 to 10,561 in ``malformed``, 10,560 to 10,568 in ``reset_cfg``
(the cfg reset holds ``s_pix_ready`` low) and 14,051 to 15,723 in ``stalls``, whose random
back-pressure holds the pipeline. The worst latency, 11,072 cycles, is below the bound of
24 input rows plus 256 cycles (12,544).

Throughput and where each figure comes from
-------------------------------------------

- Pixels per cycle: 2.000, printed only by the workload run as ``FIGURE pixels_per_cycle``,
  as the pixels of a 32-row frame over the cycles from its first to its last input beat. The
  sign-off command takes it as ``bench_pixels_per_cycle``.
- Worst latency: 11,072, printed by the workload run as ``FIGURE latency_cycles`` (the
  largest row-pair latency plus 512) and taken as ``bench_latency_cycles``. For the other
  runs it is read from the ``latency A to B`` line as above.
- Pixels compared and frames: the ``frames checked ..., output beats ...`` line of each run.
- Mismatches: none, since every run ended in BENCH PASS with no BENCH FAIL.
- Pixel rate: the goals check of the sign-off command turns the bench figures into 2.12
  Gpixel/s at 943.4 ps (at least 1.57) and 1.33 pixels a cycle per lane pair (at least 0.99),
  and holds the latency to 12,544. Those goals were last judged in the whole sign-off run of
  r1 (``build/signoff/dmdn/report.json``). The runs above give the same bench figures, and
  since the output keeps a constant latency it leaves at the input's rate.

Not run
-------

- The gate-level runs use zero-delay cells, so they check the netlists' function and not
  their timing. Timing is the sign-off command's slack check.
- Timing-annotated (SDF) gate-level runs were not made.

Release run (r3)
----------------

The release run of ``make signoff SIGNOFF_FLAGS=--release`` on commit c201e01 (see
:doc:`r3_release`) ran the bench and the gate-level check again, on the RTL and on r3's
netlists (``build/dmdn/synth.v``, unchanged since r2's synthesis, and the netlist that the
sign-off command writes from r3's ``final.odb``)::

    PASS  bench        14 of 14 items passed, 106 s
    PASS  gatesim      20 of 20 items passed, 539 s

Each of the ten tests ran on each netlist from three random starts and from all ones, 80
gate-level runs, none with BENCH FAIL. Read with the ``grep`` lines above from
``build/signoff/dmdn``, every test printed one and the same ``frames checked`` line from
every start on both netlists, equal to that test's RTL line; so the pixels compared, frames,
latencies and mismatches (none) of the table above hold for r3's final netlist too. The
workload run gave 2 pixels a cycle and a worst latency of 11,072 cycles (figures of the
release run).

Release 1.4 bench
-----------------

Release 1.4 runs the bench as released (``tb/dmdn_tb.sv``, which stays as it is) with
``tb/dmdn_tb.patch`` applied by ``make bench`` to ``build/bench/tb/dmdn_tb.sv``, the file
that ``design.json`` and ``design_1g2.json`` name. The patch brings release 1.2's ORDER
changes (``regs`` reads CTRL under a mask of 0x7, the ``order`` run) and two tests:

- ``status_overlap``: HEIGHT 4, gains and noise 0, frame 1 taken at the minimum blanking,
  ``m_pix_ready`` low for 7,000 cycles from the offer of frame 0's last beat. STATUS is read
  every 40 to 200 cycles (407 reads) and judged against the interface notes (Registers):
  IN_FRAME, OUT_FRAME from the priming pass to the last beat, FRAMES_DONE. Reads within 8
  cycles of an event are not judged on that field, and the priming window opens 128 cycles
  early, the inverse path depth that the specification bounds (Latency).
- ``reset_cfg`` gains four rounds in which a write to NOISE and a read of CTRL wait with
  ``s_axi_bready`` and ``s_axi_rready`` low, and ``cfg_rst_n`` falls in either core cycle of
  a cfg cycle, held 4 cfg cycles or 10 to 20 core cycles. A watch in every run samples both
  valids 10 ps after every core_clk edge and after the pin's fall, and fails if either is
  high while the pin is low.

The bench list holds 12 runs, the most that sign-off takes, so the valid rounds join
``reset_cfg`` and the list adds ``status_overlap`` and ``order``.

Old and new RTL, with the patched bench built by Verilator 5.046 as sign-off builds it (one
run each, seed 1). The old RTL is release 1.2's patched RTL (f3ebb30's ``rtl/`` with
``eco/order_rtl.patch``); the new is ``rtl/`` at 73abb09::

    old status_overlap: BENCH FAIL STATUS 00010001 read at cycle 34030: OUT_FRAME 0, expected 1
    old reset_cfg:      BENCH FAIL s_axi_bvalid 1 and s_axi_rvalid 0 with cfg_rst_n low at 1376.834 ns
    old order, regs:    BENCH PASS
    new status_overlap: BENCH PASS
    new reset_cfg:      BENCH PASS
    new order, regs:    BENCH PASS

On the old RTL the valid rounds alone, run as a test of their own before they joined
``reset_cfg``, failed in all four rounds (5 to 8 samples high, up to the second cfg edge
after the fall). On the new RTL ``status_overlap`` printed::

    status frame 0: first beat 53, priming 9590, flush end 20022, last output beat 33996
    status frame 1: first beat 20021, priming 29558, flush end 43406, last output beat 50380
    status reads 407, 137 of them while frame 1 left after frame 0; judged IN_FRAME 407, OUT_FRAME 404, FRAMES_DONE 407

``make ci`` on 73abb09's tree (``signoff run --only lock,design,bench,coverage,mutants``)
passed all five groups: bench 16 of 16 items in 38 s, coverage 3 of 3, mutants 2 of 2 with
the five survivors listed in the README.
