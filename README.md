# Hayward-DMDN

Hayward-DMDN is the wavelet-domain joint demosaic and denoise block of the camera ISP, one
instance in each of the three pixel pipes. Bayer samples arrive in stripes of 1,024 columns,
two 12-bit samples a cycle, and leave as two 36-bit RGB pixels a cycle. A quad transform, two
levels of LeGall 5/3 lifting, three soft-threshold shrink lanes driven by a shot and read
noise model, and the inverse transforms run on thirteen single-port SRAM macros. The block is
one flat level, `dmdn`, in ASAP7 at 1.06 GHz.

![routed layout](runs/layout.png)

**Status: signed off, release 1.0.** `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit c48fcb0 gave SIGNOFF PASS for `dmdn`: 29 checks passed, five not
applicable, nothing pending (`signoff/pending` is empty), and the project's own checks passed
on the same database. Still open, outside the sign-off (see Known weaknesses): the Liberty
views' clock-to-output slope over load is the drafted one and was not compared with the
block, and five mutants survive the bench.

RTL freeze is declared at commit 47bfd0a, the last RTL change. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Measured on run r3, the released database: stages to detailed routing on 573ed46, ECO and
finish on 47fb62f, views on c48fcb0, all reproduced without change by `make` at c48fcb0.
Timing, insertion delay, power and drop rest on the typical-only SRAM views and are
estimates.

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | release run, c48fcb0 |
| core_clk setup at SS | 1.06 GHz (943.4 ps) | WNS +17.6 ps, TNS 0 (func; shift +3,343 ps) | release run |
| hold at TT and FF | no negative slack | +16.0 ps TT, +9.6 ps FF | release run |
| pixel rate | at least 1.57 Gpixel/s | 2.12 Gpixel/s (2 pixels a cycle) | release run (goals) |
| pixels per lane pair | at least 0.99 | 1.33 (3 lanes) | release run (goals) |
| worst pixel latency | at most 12,544 cycles | 11,072 cycles | release run (bench), runs/bench.rst |
| macros | 14 at most | 13 | release run (macros) |
| placed cells | about 50,000 | 67,273 placed (57,134 logic cells); see the specification, Cell count | release run |
| die area | at most 34,155 um2 | 34,155 um2 (261.36 x 130.68 um) | release run |
| utilization | 53% at the start | 52.6% at the floorplan, 59.5% routed (cells over the core less macros) | r2 floorplan report; `check-floorplan-final` in the release run |
| insertion delay at SS | at most 350 ps | core_clk 313.0 ps max, skew 79.2 ps; cfg_clk 159.2 ps, skew 22.8 ps (with 5% derate) | `check-clock` in the release run |
| SLVT share | at most 25% | 1.6% of cells | `check-clock` in the release run |
| clock slew at TT | at most 60 ps | 31.9 ps worst, 0 pins over | release run (clocks) |
| static IR drop | at most 2% per rail | 1.85% VDD (11.6 mV), 1.47% VSS (9.3 mV) | release run (ir) |
| DRC, LVS | clean | 0 judged markers, LVS pass | release run |
| power at SS | (reported) | 118.2 mW (macros 90.0, clock 12.4, leakage 2.9) | release run (power) |
| scan | eight chains, full scan | 8 chains of 1,646 to 1,647 flops flushed, 0 mismatches | `sim-scan-shift` in the release run |

The die is 261.36 x 130.68 um and the core 252.72 x 122.04 um.

## Release 1.0

Release 1.0 is commit c48fcb0. Its figures come from one run of

    make signoff SIGNOFF_FLAGS=--release

in a clean checkout on 2026-12-23, with `build/` a link to a cache folder that held the
stages of run r3 (an empty folder rebuilds every stage from the committed files). Every stage
is stamped by the content of its inputs: make rebuilt only the shift-mode SDC view, whose
script had changed, and reused every database stage, so the database is the one that
c48fcb0's flow files produce. In that run `check-clock`, `sim-scan-shift`, `sim-four-state`
and `check-floorplan-final` passed, and `signoff run --release` gave SIGNOFF PASS (record
check within 2% of `runs/signoff.csv`, written by the `--record` run on the same database at
fc8aa6f). An earlier release run at c201e01, before the Liberty views took the block's own
port figures, gave the same verdict and figures. runs/r3_release.rst holds the run record;
the integration notes and the memory map quote `make handoff` on the same database.

## Documents

- `doc/spec.rst`: the specification, with arithmetic, memories, schedule, frames, clocks,
  resets and floorplan.
- `doc/interface.rst`: ports, registers and the outcome of requests that can meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/memory_map.rst`: the withdrawn 2048x39 instances, their replacement banks and the
  read-path slack of each bank.
- `doc/integration.rst`: what the integrator needs: outline, pins, supplies, clocks, resets,
  scan, port budgets and views.
- `runs/bench.rst`: the testbench runs on RTL and netlists; `runs/own_checks.rst`: each own
  check seen to fail on a bad input.
- `runs/`: the run table and a record of each run that decided something;
  `runs/r3_release.rst` is the released run.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Use

Test command (CI runs exactly this):

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutants, takes the flow through
global placement, runs `signoff --early` on the placed database and holds the placed design
to the floorplan and scan rules. The 1.2 GHz grade is synthesized and its constraints are
held by `signoff --early` on that netlist.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish`
(GDS), `make views` (LEF, Liberty per corner in a session each, netlist, SPEF, SDC) and `make
signoff` (everything from a clean checkout to GDS, then the project's own checks and the
sign-off command, each run even if an earlier one fails). `make check-grid-drc` judges the
grid's DRC at the grid stage; `make handoff` writes the hand-off reports (`memory-map`,
`domain-window`, `insertion-delay`, `abstract-compare`). `make signoff` records its figures in
`runs/signoff.csv`; `SIGNOFF_FLAGS=--release` runs the release bars instead, which compare
with that record. `make picture` redraws `runs/layout.png`. The ECO stage's repair round is on by default
(`ECO_REPAIR=0` turns it off). `NUM_THREADS` (default 8) pins the thread count of the stages and
`ROUTE_THREADS` (default 12) that of the detailed router, and a placement at 6 threads gave the
same figures as at 8.

## Known weaknesses

- Five mutants survive the bench (27 of 30 and 18 of 20 caught, one in each group proved
  equivalent). Each was applied by hand and changes nothing at the ports: extra reads in rows
  whose read data is ignored, write-backs of words that the next priming pass rewrites, a
  valid flag that feeds only a clock-gate enable and an assertion, and registers loaded in a
  tick in which their input is unchanged. The bench may not look inside the design, and the
  mutant runs drop assertions, so no test can see them. With two of them the design's own
  assertions fire in the RTL runs.
- In the four-state run, RTL assertions print messages in the cycles before the first reset,
  when their operands are still unknown.
- `write_timing_model` drafts a Liberty model without the SDC's OCV derates and with the
  latest clock-to-output at every corner (on r3 up to 35.6 ps short at SS and up to 209.6 ps
  late for hold at FF). The view stage sets each pixel and AXI4-Lite port arc to the block's
  own figure at 10 fF and writes an early (`_min`) view per corner, so `make
  abstract-compare` now checks the writing against a second timing session rather than an
  independent model; the tables' slope over load is the draft's and was not compared.
- The floorplan check no longer holds the macros' order within a column or their distance
  from the south edge; it holds utilization, keep-outs, pin sides, macro orientation, chains
  and routing layers.
