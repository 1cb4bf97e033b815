# Hayward-DMDN

Hayward-DMDN is the wavelet-domain joint demosaic and denoise block of the camera ISP, one
instance in each of the three pixel pipes. Bayer samples arrive in stripes of 1,024 columns,
two 12-bit samples a cycle, and leave as two 36-bit RGB pixels a cycle. A quad transform, two
levels of LeGall 5/3 lifting, three soft-threshold shrink lanes driven by a shot and read
noise model, and the inverse transforms run on thirteen single-port SRAM macros. The block is
one flat level, `dmdn`, in ASAP7 at 1.06 GHz.

![routed layout](runs/layout.png)

**Status: not signed off.** Run r2 (573ed46, ECO and views on 11b3490) went through the whole
sign-off run: 27 checks pass, among them slack (setup +17.6 ps SS, hold +9.6 ps FF, +16.0 ps
TT), clocks (31.9 ps worst TT slew), IR (1.85%), DRC (0 markers), LVS and power (118.2 mW,
estimate). One check fails: electrical, on one ECO hold buffer (hold11097) whose SI net has
394 ps of slew at SS against 320 ps; it is in `signoff/pending`. See runs/r2_closure.rst.

RTL freeze is declared at commit 47bfd0a, the last RTL change. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

| target | required | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.06 GHz (943.4 ps) | +22.1 ps, flow's extraction (estimate) | r2, 573ed46 |
| hold at TT and FF | no negative slack | -2.2 ps TT, -5.3 ps FF before the ECO (estimate) | r2, 573ed46 |
| pixel rate | at least 1.57 Gpixel/s | 2.12 Gpixel/s (2 pixels a cycle) | sign-off goals, r1 |
| pixels per lane pair | at least 0.99 | 1.33 (3 lanes) | sign-off goals, r1 |
| worst pixel latency | at most 12,544 cycles | 11,072 cycles | bench `workload`, runs/bench.rst |
| macros | 14 at most | 13 | synthesis |
| placed cells | about 50,000 | 59,769 placed, 67,268 after the tree and repair | r2, 573ed46 |
| die area | at most 34,155 um2 | 34,155 um2 (261.36 x 130.68 um) | floorplan |
| utilization | 53% at the start | 52.6% at floorplan, 59.5% after routing (cells over the free core) | r2, 573ed46 |
| insertion delay at SS | at most 350 ps | 322.0 ps core_clk, 164.9 ps cfg_clk at the tree stage (estimate) | r2, `make check-clock-cts` |
| SLVT share | at most 25% | 1.6% | r2, `make check-clock-cts` |
| clock slew at TT | at most 60 ps | 36.8 ps worst at the tree stage, 0 pins over | r2, `make check-clock-cts` |
| static IR drop | at most 2% per rail | 1.40% VDD, 1.56% VSS, own estimate on r1's cells (sign-off not yet run on r2) | runs/pdn2_grid.rst |
| routing, DRC | clean | 0 router markers; grid-stage DRC pass | r2, `make check-grid-drc` |

The die is 261.36 x 130.68 um and the core 252.72 x 122.04 um.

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
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Use

Test command (CI runs exactly this):

    make ci

It runs `signoff` on the lock, design, bench, coverage and mutants, takes the flow through
global placement, runs `signoff --early` on the placed database and holds the placed design
to the floorplan and scan rules.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish`
(GDS), `make views` (LEF, Liberty per corner in a session each, netlist, SPEF, SDC) and `make
signoff` (everything from a clean checkout to GDS, then the project's own checks and the
sign-off command, each run even if an earlier one fails). `make check-grid-drc` judges the
grid's DRC at the grid stage; `make memory-map`, `make insertion-delay` and `make
abstract-compare` write the hand-off reports. The ECO stage's repair round is on by default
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
- The Liberty abstract does not agree with the block's own timing: on r1 it differs by up to
  39.9 ps at SS and 98.3 ps at FF (`make abstract-compare` fails at its 5 ps tolerance).
  `write_timing_model` leaves out the OCV derates, and its clock-to-output tables at FF hold
  the late arrival. The integration notes give the margins to add.
- The floorplan check no longer holds the macros' order within a column or their distance
  from the south edge; it holds utilization, keep-outs, pin sides, macro orientation, chains
  and routing layers.
