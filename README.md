# Hayward-DMDN

Hayward-DMDN is the wavelet-domain joint demosaic and denoise block of the camera ISP, one
instance in each of the three pixel pipes. Bayer samples arrive in stripes of 1,024 columns,
two 12-bit samples a cycle, and leave as two 36-bit RGB pixels a cycle. A quad transform, two
levels of LeGall 5/3 lifting, three soft-threshold shrink lanes driven by a shot and read
noise model, and the inverse transforms run on thirteen single-port SRAM macros. The block is
one flat level, `dmdn`, in ASAP7 at 1.06 GHz.

![placed layout](runs/layout.png)

**Status: not signed off.** The design is placed, has a clock tree and is globally routed.
It is not detail-routed,
so no sign-off timing, power, drop, DRC or LVS exists yet. `signoff/pending` lists each open
item. Figures that rest on the typical-only SRAM views are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.06 GHz (943.4 ps) | +1.0 ps at global route, not detail-routed (estimate) | g1, e603239 |
| hold at FF | no negative slack | +10.0 ps after the clock tree (estimate) | c1, e603239 |
| pixel rate | at least 1.57 Gpixel/s | 2.12 Gpixel/s (2 pixels a cycle) | bench `workload`, 47bfd0a |
| pixels per lane pair | at least 0.99 | 1.33 (3 lanes) | bench `workload`, 47bfd0a |
| worst pixel latency | at most 12,544 cycles | 11,072 cycles | bench `workload`, 47bfd0a |
| macros | 14 at most | 13 | synthesis, e603239 |
| placed cells | about 50,000 | 59,737 | p2, e603239 |
| utilization | 53% at the start | 52.6% at floorplan, 54.0% placed | p2, e603239 |
| insertion delay at SS | at most 350 ps | 346.0 ps core_clk, 191.7 ps cfg_clk, before routing (estimate) | c1, e603239, `make check-clock` |
| SLVT share | at most 25% | 1.1% | c1, e603239 |
| static IR drop | at most 2% per rail | not measured | |
| routing, DRC, LVS | clean | not routed | |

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

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make finish` (GDS),
`make views` (LEF, Liberty per corner, netlist, SPEF, SDC) and `make signoff` (everything from
a clean checkout, then the sign-off command and the project's own checks). The stages up to
the clock tree have run on the current commit. Global routing has run, and detailed routing,
finish, views and `make signoff` have not yet run to the end. `NUM_THREADS` (default 8) pins
the thread count, and a placement at 6 threads gave the same figures as at 8.

## Known weaknesses

- Six mutants survive the bench. Each was applied by hand and changes nothing at the ports
  (extra idle reads or write-backs of words that are rewritten before use, a valid flag that
  feeds only a clock-gate enable and an assertion, registers loaded in a tick in which their
  input is unchanged).
- The inverse level-2 saturation of the E and O fields is not reached by any test pattern;
  only the D field saturates in the `extreme` run.
- In the four-state run, RTL assertions print messages in the cycles before the first reset,
  when their operands are still unknown.
- The scan shift simulation has run on the scan-inserted netlist, not on a routed one.
