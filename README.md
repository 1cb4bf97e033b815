# Hayward-DMDN

Hayward-DMDN is the wavelet-domain joint demosaic and denoise block of the camera ISP, one
instance in each of the three pixel pipes. Bayer samples arrive in stripes of 1,024 columns,
two 12-bit samples a cycle, and leave as two 36-bit RGB pixels a cycle. A quad transform, two
levels of LeGall 5/3 lifting, three soft-threshold shrink lanes driven by a shot and read
noise model, and the inverse transforms run on thirteen single-port SRAM macros. The block is
one flat level, `dmdn`, in ASAP7 at 1.06 GHz.

![routed layout](runs/layout.png)

**Status: not signed off (SIGNOFF OPEN).** The full design is routed with no router marker,
streamed to GDS and run through the whole sign-off command in both modes at SS, TT and FF (run
r1). 23 checks pass, among them setup, the function, netlist, routing and LVS checks. Hold on scan paths,
clock slew on ten leaves, scan enable slew, port buffers, IR drop and two grid DRC rules
remain open, each with its figure in `signoff/pending`. Figures that rest on the
typical-only SRAM views are estimates.

RTL freeze is declared at commit 47bfd0a, the last RTL change. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

| target | required | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.06 GHz (943.4 ps) | +15.8 ps, sign-off, extracted (estimate) | r1, 5569d37 |
| hold at FF | no negative slack | -31.1 ps on scan paths (estimate); open | r1, 5569d37 |
| pixel rate | at least 1.57 Gpixel/s | 2.12 Gpixel/s (2 pixels a cycle) | sign-off goals, r1 |
| pixels per lane pair | at least 0.99 | 1.33 (3 lanes) | sign-off goals, r1 |
| worst pixel latency | at most 12,544 cycles | 11,072 cycles | bench `workload`, r1 |
| macros | 14 at most | 13 | synthesis, 5569d37 |
| placed cells | about 50,000 | 65,752 routed (59,682 placed before the tree) | r1, 5569d37 |
| utilization | 53% at the start | 52.6% at floorplan, 58.3% routed (cells over the free core) | r1, 5569d37 |
| insertion delay at SS | at most 350 ps | 346.3 ps core_clk, 185.6 ps cfg_clk, extracted (estimate) | r1, `make check-clock` |
| SLVT share | at most 25% | 1.1% | r1, `make check-clock` |
| clock slew at TT | at most 60 ps | 182 ps on 63 pins; open | r1, sign-off |
| power at SS | | 115.1 mW, 90.0 mW of it in the macros (estimate) | r1, sign-off |
| static IR drop | at most 2% per rail | 4.9% VDD, 8.4% VSS at the west macros (estimate); open | r1, sign-off |
| routing, DRC, LVS | clean | 0 router markers, LVS pass; 166 grid DRC markers (M6.W.2, V7.M7.EN.1); open | r1, sign-off |
| scan shift, four-state run | pass | pass on the final netlist, 8 chains; pass | r1, `make sim-scan-shift`, `make sim-four-state` |

The die is 261.36 x 130.68 um and the core 252.72 x 122.04 um. Sign-off counts cells, taps
and macros together over the core (76.8%).

## Documents

- `doc/spec.rst`: the specification, with arithmetic, memories, schedule, frames, clocks,
  resets and floorplan.
- `doc/interface.rst`: ports, registers and the outcome of requests that can meet.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/memory_map.rst`: the withdrawn 2048x39 instances and their replacement banks.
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
sign-off command, each run even if an earlier one fails). Every stage has run to the end on
commit 5569d37 with the ECO stage's repair round off (`ECO_REPAIR=0`), which is the default
until it routes clean. `NUM_THREADS` (default 8) pins the thread count of the stages and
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
- The ECO's repair round, which buffers the ports, splits the slow clock leaves and repairs
  hold, stopped in detailed routing with DRT-1231 on pins of untouched nets. Until it routes,
  the open timing and electrical items stay open.
- The scan enable tree's leaf groups follow the chain order of the first placement, so after
  the final placement some leaves reach pins far apart (up to 730 ps of slew at SS).
- The grid's M5 to M8 via stacks break M6.W.2 and V7.M7.EN.1, which only a new run from the
  grid stage can clear.
