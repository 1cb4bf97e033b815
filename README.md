# Hayward-DMDN

Hayward-DMDN is the wavelet-domain joint demosaic and denoise block of the camera ISP, one
instance in each of the three pixel pipes. Bayer samples arrive in stripes of 1,024 columns,
two 12-bit samples a cycle, and leave as two 36-bit RGB pixels a cycle. A quad transform, two
levels of LeGall 5/3 lifting, three soft-threshold shrink lanes driven by a shot and read
noise model, and the inverse transforms run on thirteen single-port SRAM macros. The block is
one flat level, `dmdn`, in ASAP7, built from one RTL and one flow in two speed grades on the
same outline and pins: core_clk at 1.06 GHz (sign-off configuration `dmdn`, the default) and
at 1.2 GHz (`dmdn_1g2`, `make ... GRADE=1g2`).

![routed layout, 1.06 GHz grade, release 1.5 (run r9)](runs/layout.png)

**Status: release 1.5 is signed off at 1.06 GHz (run r9); at 1.2 GHz release 1.4 (run f15)
stays the signed-off layout.** Release 1.4's databases (runs r7 and f15) gave SIGNOFF PASS
in both grades, but their clock buffer inputs break the SDC's clock slew limit, which the
sign-off command does not show (see Known weaknesses): at 1.06 GHz 35 clock pins are over
60 ps at TT and one is over 85 ps at SS. Release 1.5 holds every clock pin to its limit at
each corner (below). Its 1.06 GHz layout, r9, gave SIGNOFF PASS, and
`check-clock`, which loads each corner alone as sign-off does, reads its worst clock pin at
56.6 ps at TT and 59.5 ps at SS, none over. The first layouts of release 1.5, r8 and f16,
were built before the clock round and failed sign-off (`runs/r8_f16_release.rst`). At
1.2 GHz the clock round's layout, f17, meets the clock slew limits (57.3 ps at TT, 59.3 ps at
SS) but misses setup at SS by 8.8 ps on 2 endpoints, at the clock-gate enable
`u_inv_l2.u_gate.u_icg/ENA` behind a buffer that the repair round added (see Known
weaknesses). `runs/signoff.csv` holds
r9's record for `dmdn` and f15's for `dmdn_1g2`. Record: `runs/r9_f17_release.rst`.

Release 1.4 takes CTRL.ORDER into the RTL, fixes two faults of the earlier releases and lays
both grades out again from an empty build folder. Releases 1.3 (f3ebb30), 1.2 (f9f5266), 1.1
(dd3717d) and 1.0 (c48fcb0) stay the earlier releases, and their figures are quoted below
as they were.

RTL freeze is declared at commit 47bfd0a. From there an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The 1.2 GHz grade brought two, which
serve both grades: the pixel handshake no longer crosses the die in one cycle, and the input
row count steps a cycle after the row's last beat (design review, 1.2 GHz grade). Release 1.4
brings three, each with its row in the design review (Release 1.4): ORDER, OUT_FRAME across
a held last beat, and the AXI response valids in cfg reset. Timing, insertion delay, power
and drop rest on the typical-only SRAM views and are estimates.

## Release 1.5

Release 1.5 lays both grades out again with one change to the flow: every pin on a clock path
is held to the SDC's slew limit at each corner, 60 ps at TT and 85 ps at SS and FF. In
release 1.4 the flow judged clock slews only against 85 ps, the value it takes when it times
all corners at once, and read the TT limit as covered by it. On the upper nets of the tree,
where the slew is the wire's and nearly the same at TT as at SS, that does not hold: release
1.4's routed 1.06 GHz database had 35 clock pins over 60 ps at TT (worst
`clkbuf_sram_7/A`, 81.6 ps) and one over 85 ps at SS (`clkbuf_split_12/A`, 85.3 ps), all of
them clock buffer inputs, which `check-clock` did not judge.

- `flow/clock_slew.tcl` surveys every input pin of the clock network at TT, SS and FF, each
  against its own limit. A net with a pin over gets one more level for all its loads: the
  loads are grouped by the leaf rule, and each group gets a BUFx12 SLVT halfway between the
  driver and the group's centre (specification, Clock pin slew at each corner).
- The tree stage runs it on placement estimates at 85% of the limits, the route stage on
  global-route parasitics, and a clock round after routing (`make clock`, `flow/clock.tcl`)
  on the routed extraction, both at the limits. The clock round routes the changed nets again
  and repairs no timing, so that the repair round times any new clock net on its own
  extracted wires; the repair round runs the survey once more. The route stage and both
  rounds run the detailed placer once before inserting, without which `insert_buffer`
  stopped the first 1.2 GHz route stage. Runs r8 and f16 were built before the clock round
  existed, with the level added in the repair round. In r9 the clock round put 4 buffers on
  `clknet_0_u_haar.engine_clk` (74.4 ps extracted at TT) and the repair round found no pin
  over.
- `check-clock` judges every clock network pin, buffers included, at TT against 60 ps
  (`clock_slew`) and at SS against 85 ps (`clock_slew_slow`), each corner in a session of its
  own, as sign-off times them; before, it judged register, macro and gate clock pins at TT
  only, and then both corners in one session, which read r9's worst TT pin 3.3 ps low
  (`runs/own_checks.rst`, Clock pin slew at each corner).
- The RTL, bench, floorplan and every other rule are those of release 1.4.

At this commit each grade is built and signed off by one command:

    make signoff            # dmdn, 1.06 GHz (run r9)
    make signoff GRADE=1g2  # dmdn_1g2, 1.2 GHz (run f17: setup misses by 8.8 ps)
    make handoff            # hand-off reports, GRADE=1g2 for the other grade

### Targets, release 1.5

Run r9, built from an empty build folder at 88c80f0 and signed off there: `make signoff
SIGNOFF_FLAGS=` (own checks and sign-off, no record) and then `signoff run signoff/dmdn.toml
--record -j 6` on the same database, with the same figures. At 5b972e5, `make signoff
SIGNOFF_FLAGS="--release -j 6"` on the same database ran the own checks again
(`check-clock` one corner a session) and the release bars against that record: SIGNOFF
PASS, 29 passed (`runs/r9_f17_release.rst`). At 1.2 GHz the signed-off layout is still release 1.4's f15
(table below); f17 failed sign-off on setup (-8.8 ps at SS).

| target | required | `dmdn`, 1.06 GHz, r9 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed (`--record`; 29 with the record check) | sign-off runs |
| core_clk setup at SS | 943.4 ps (1.06 GHz) | WNS +54.1 ps, TNS 0 (shift +3,366.9 ps) | sign-off (slack) |
| hold at TT and FF | no negative slack | +18.8 ps TT, +7.2 ps FF | sign-off (slack) |
| clock slew at TT, every clock pin | at most 60 ps | 56.6 ps at `clkbuf_4_5__f_u_seq.back_clk/A`, 0 of 14,385 over (register pins: 29.8 ps in sign-off) | `check-clock`, sign-off (clocks) |
| clock slew at SS, every clock pin | at most 85 ps | 59.5 ps, 0 of 14,385 over | `check-clock` |
| insertion delay at SS | at most 350 ps | core_clk 324.5 ps, skew 80.2; cfg_clk 157.8 ps, skew 24.4 | `check-clock` (5% derate) |
| SLVT share | at most 25% | 1.61% of cells | `check-clock` |
| static IR drop | at most 2% per rail | VDD 1.52% (9.6 mV), VSS 1.37% (8.6 mV) | sign-off (ir) |
| DRC, LVS | clean | 0 judged markers, LVS pass, 0 of 68,745 signal nets open | sign-off (drc, lvs, routing) |
| power at SS | (reported) | 118.7 mW (macros 90.0, clock 12.9, leakage 2.9) | sign-off (power) |
| cells | at most 100,000 | 67,422 placed (57,505 logic cells), 57,599 synthesized | sign-off (size) |
| utilization, routed | (reported) | 59.7% | `check-floorplan-final` |
| scan | 8 chains within 1% | 1,647 to 1,648 flops, all flushed | `sim-scan-shift` |
| cfg_clk window against core_clk | (handed off) | 19.3 ps before to 112.5 ps after | `domain-window` |
| delay-line read | one cycle | setup +381.0 to +449.3 ps at SS, hold at least +208.7 ps at FF | `memory-map` |
| Liberty views against the block | within 5 ps | within 0.1 ps at SS and FF, 10, 20 and 46.08 fF | `abstract-compare` |
| pixel latency, rate | at most 12,544 cycles; 1.57 Gpixel/s | 11,072 cycles; 2.12 Gpixel/s | sign-off (bench, goals) |

## Release 1.4

- CTRL.ORDER (bit 2, RW, reset 0) is part of the RTL, model and bench. With ORDER = 1 each
  output pixel is {B, G, R} in place of {R, G, B}, and ORDER travels with the frame like
  CFA_PHASE (interface notes, CTRL and Output pixels).
- OUT_FRAME stays 1 from a frame's priming pass to its last output beat also when the next
  frame's priming pass starts while that beat still waits at the port. The sequencer counts
  the frames between the two events (at most two).
- `s_axi_bvalid` and `s_axi_rvalid` fall with `cfg_rst_n` itself, as an AXI slave must in
  reset (AMBA AXI and ACE Protocol Specification, Clock and reset, Reset). The functional
  SDC bounds that path to one core period on the die, with its reason.
- The bench stays as released (`tb/dmdn_tb.sv`), and `tb/dmdn_tb.patch` adds the `order`
  and `status_overlap` runs and the valid rounds of `reset_cfg`; `make bench` applies it to
  `build/bench/tb/dmdn_tb.sv`, which both grades' design files name. Both new tests fail on
  release 1.2's RTL and pass on this one (`runs/bench.rst`, Release 1.4 bench).
- The clock-tree stage keeps clock buffers apart at row ends beside macros, where the rail
  is fed from one side: within 2 um of such an end, a clock buffer keeps 3 um from the other
  clock buffers of the two rows above and below, or moves inward along its row
  (specification, Row ends beside macros). Four buffers stacked at one such end had given
  2.04% of drop on VSS at 1.2 GHz in the first layout of this release (f14).
- Placement marks test_mode's own port net as dont_touch after `insert_buffer`. The loads'
  net was marked before, and at 1.2 GHz timing repair after global route stopped on it.
- No ECO configuration stays in the build. The functional ECO of release 1.2 and the
  metal-only ECO of release 1.3 (stage scripts, patches, sign-off configurations and design
  files) are kept in `eco/` and run only from a checkout of f3ebb30, where `make signoff
  ECO=eco1` and `ECO=eco2` build them. The layout of release 1.4 has no spare cells.
- CI runs lock, design, bench, coverage and mutants, and the four-state run, on `rtl/`, which
  is the delivered RTL.

Each grade is built and signed off by one command:

    make signoff            # dmdn, 1.06 GHz (run r7)
    make signoff GRADE=1g2  # dmdn_1g2, 1.2 GHz (run f15)
    make handoff            # hand-off reports, GRADE=1g2 for the other grade

### Targets, release 1.4

Runs r7 and f15, built from an empty build folder at 9916575 and signed off at 18ae961
(`runs/r7_f15_release.rst`). Sign-off figures come from each grade's sign-off run, the rest
from the own checks in the same `make signoff` and from `make handoff`. The first layout of
this release (r6 and f14, `runs/r6_f14_release.rst`) missed the drop limit on VSS at 1.2 GHz.

| target | required | `dmdn`, 1.06 GHz, r7 | `dmdn_1g2`, 1.2 GHz, f15 | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | sign-off runs |
| core_clk setup at SS | 943.4 ps (1.06 GHz), 833.3 ps (1.2 GHz) | WNS +60.9 ps, TNS 0 (shift +3,370.4 ps) | WNS +16.3 ps, TNS 0 (shift +3,423.4 ps) | sign-off (slack) |
| hold at TT and FF | no negative slack | +18.8 ps TT, +5.0 ps FF | +14.9 ps TT, +5.1 ps FF | sign-off (slack) |
| clock slew at TT | at most 60 ps | 29.1 ps (`check-clock` 28.3 ps) | 33.4 ps (`check-clock` 32.5 ps) | sign-off (clocks), `check-clock` |
| insertion delay at SS | at most 350 ps | core_clk 319.3 ps, skew 84.0; cfg_clk 159.6 ps, skew 23.3 | core_clk 312.7 ps, skew 93.5; cfg_clk 154.3 ps, skew 12.9 | `check-clock` (5% derate) |
| SLVT share | at most 25% | 1.64% of cells | 1.62% of cells | `check-clock` |
| static IR drop | at most 2% per rail | VDD 1.60% (10.1 mV), VSS 1.55% (9.8 mV) | VDD 1.77% (11.1 mV), VSS 1.75% (11.0 mV) | sign-off (ir) |
| DRC, LVS | clean | 0 judged markers, LVS pass | 0 judged markers, LVS pass | sign-off (drc, lvs) |
| power at SS | (reported) | 118.3 mW (macros 90.0, clock 12.5, leakage 2.9) | 126.4 mW (macros 95.0, clock 13.5, leakage 2.9) | sign-off (power) |
| cells | at most 100,000 | 67,604 placed (57,505 logic cells), 57,599 synthesized | 68,418 placed (58,575 logic cells), 58,669 synthesized | sign-off (size) |
| utilization, routed | (reported) | 59.8% | 60.5% | `check-floorplan-final` |
| scan | 8 chains within 1% | 1,647 to 1,648 flops, all flushed | 1,647 to 1,648 flops, all flushed | `sim-scan-shift` |
| cfg_clk window against core_clk | (handed off) | 23.0 ps before to 110.9 ps after | 11.2 ps before to 110.2 ps after | `domain-window` |
| delay-line read | one cycle | setup +389.4 to +434.6 ps at SS, hold at least +220.5 ps at FF | setup +317.9 to +383.5 ps at SS, hold at least +217.1 ps at FF | `memory-map` |
| Liberty views against the block | within 5 ps | within 0.1 ps at SS and FF, 10, 20 and 46.08 fF | within 0.1 ps at SS and FF, 10, 20 and 46.08 fF | `abstract-compare` |
| pixel latency, rate | at most 12,544 cycles; 1.57 and 1.78 Gpixel/s | 11,072 cycles; 2.12 Gpixel/s | 11,072 cycles; 2.40 Gpixel/s | sign-off (bench, goals) |

## Release 1.3

Release 1.3 (f3ebb30) repaired release 1.2's ECO with the spare cells that release 1.2
placed and metal only, in both grades from one script: no cell added, moved, resized or
removed, fill included. The core reset synchronizer's last stage drove its release 1.1 pins
again, ORDER joined `s_axi_rdata[2]` through a spare AO22 ahead of the released read logic's
last gates, and two of release 1.2's own nets were routed away from the path to
`m_pix_valid` at 1.2 GHz (design review, Release 1.3). `dmdn_eco2` (run m7) and
`dmdn_1g2_eco2` (m8) gave SIGNOFF PASS from f752b86's stage on release 1.2's eco1 databases,
and `SIGNOFF_FLAGS=--release` passed on the same databases, but the from-empty runs of all
six configurations were never made, so release 1.3 was not signed off. Its stage compared its
start with a digest of o4 or o5 and went on after a difference, so a rebuild that drifted
could have passed with metal that did not fit release 1.2's masks (design review, Release
1.4). Records: `runs/m1_metal_eco_1g06.rst` and `runs/m2_metal_eco_1g2.rst`; its figures are
the eco2 columns of the release 1.2 tables below.

## Release 1.2

Release 1.2 (f9f5266) added CTRL.ORDER to both grades as a functional ECO on each grade's
release 1.1 database (r5 and f13, rebuilt), with the RTL, model and bench changes as patches
applied to a copy and one stage, `flow/order_eco.tcl`, that added three flops, the red and
blue select, two reset taps, the hold buffers of the new paths and 27 groups of spare cells
by name, moved no released cell and rerouted only the changed nets. Each ECO had its own
configuration with the grade's limits, a `[frozen]` table on the released database and goals
of its own (no cell moved or removed, at most 334 added). In a checkout of f9f5266, `make
signoff` built and signed off `dmdn` (r5) and then `dmdn_eco1` (o4), and `make signoff
GRADE=1g2` did the same for `dmdn_1g2` (f13) and `dmdn_1g2_eco1` (o5). Records:
`runs/o4_eco_1g06.rst`, `runs/o5_eco_1g2.rst` and `runs/o1_order_eco.rst` (the first ECO
runs o1 to o3).

### 1.06 GHz grade, release 1.2

Runs r5 (the released database, rebuilt) and o4 (its ECO), both from `make signoff` on
commit f9f5266 (`runs/o4_eco_1g06.rst`). Sign-off figures come from each configuration's own
sign-off run, the rest from the own checks in the same `make signoff`.

| target | required | `dmdn`, r5 | `dmdn_eco1`, o4 | `dmdn_eco2`, m7 (f752b86) | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed (frozen, equiv and rtl among them) | SIGNOFF PASS, 29 passed (frozen with base_layers, equiv, rtl, goals) | sign-off runs |
| core_clk setup at SS | 1.06 GHz (943.4 ps) | WNS +27.9 ps, TNS 0 (shift +3,362.7 ps) | WNS +20.3 ps, TNS 0 (shift +3,356.6 ps) | WNS +26.5 ps (target +24.9), TNS 0 (shift +3,361.3 ps) | sign-off (slack) |
| hold at TT and FF | no negative slack | +14.9 ps TT, +5.0 ps FF | +17.0 ps TT, +4.9 ps FF | +17.0 ps TT, +4.9 ps FF | sign-off (slack) |
| clock slew at TT | at most 60 ps | 29.9 ps (`check-clock` 29.1 ps) | 29.9 ps (`check-clock` 29.1 ps) | 29.9 ps (`check-clock` 29.1 ps) | sign-off (clocks), `check-clock` |
| insertion delay at SS | at most 350 ps | core_clk 303.1 ps, skew 106.0; cfg_clk 158.8 ps, skew 24.0 | core_clk 304.1 ps, skew 107.1; cfg_clk 158.8 ps, skew 23.9 | core_clk 304.1 ps, skew 107.1; cfg_clk 158.8 ps, skew 23.9 | `check-clock` (5% derate) |
| SLVT share | at most 25% | 1.61% of cells | 1.60% of cells | 1.60% of cells | `check-clock` |
| static IR drop | at most 2% per rail | VDD 1.51% (9.5 mV), VSS 1.68% (10.6 mV) | VDD 1.51% (9.5 mV), VSS 1.68% (10.6 mV) | VDD 1.51% (9.5 mV), VSS 1.68% (10.6 mV) | sign-off (ir) |
| DRC, LVS | clean | 0 judged markers, LVS pass | 0 judged markers, LVS pass | 0 judged markers, LVS pass | sign-off (drc, lvs) |
| power at SS | (reported) | 118.3 mW (clock 12.5) | 118.3 mW (clock 12.5) | 118.3 mW (clock 12.5) | sign-off (power) |
| cells | at most 100,000 | 67,884 placed | 68,215 placed | 68,215 placed | sign-off (size) |
| ECO: cells moved, removed, added | 0, 0, at most 334 | | 0, 0, 331 (61 functional and hold, 270 spare) | 0, 0, 0 against o4, none resized; spare cells spare_8_inv_4, spare_8_ao22_7, spare_8_inv_5 used | sign-off (frozen, goals) |
| ECO: nets rerouted | (reported) | | 150 changed and 53 split nets routed again; sign-off counts 428 | 15 routed and 14 neighbours left free by the stage; sign-off counts 23 (bound 31) | ECO stage, sign-off |
| ORDER path: ctrl_q[2] to the front set, hold at FF | at least 23.5 ps (cfg_clk window) | | +64.6 ps (setup +496.3 ps at SS) | +64.7 ps (setup +495.1 ps); every rewired leg at least +83.0 ps | `order-paths` |
| cfg_clk window against core_clk | (handed off) | 23.5 ps before to 115.6 ps after (r4; not rerun on r5) | 24.1 ps before to 115.6 ps after | 24.1 ps before to 115.7 ps after (floor 23.5) | `domain-window` |
| scan | 8 chains within 1% | 1,647 to 1,648 flops | 1,647 to 1,649 flops, all flushed | 1,647 to 1,649 flops, all flushed | `sim-scan-shift` |
| utilization, routed | (reported) | 59.9% | 60.2% | 60.2% | `check-floorplan-final` |
| pixel latency, rate | at most 12,544 cycles; at least 1.57 Gpixel/s | 11,072 cycles; 2.12 Gpixel/s | 11,072 cycles; 2.12 Gpixel/s | 11,072 cycles; 2.12 Gpixel/s | sign-off (bench, goals) |

### 1.2 GHz grade, release 1.2

Runs f13 (the released database, rebuilt) and o5 (its ECO), both from `make signoff
GRADE=1g2` on commit f9f5266 (`runs/o5_eco_1g2.rst`).

| target | required | `dmdn_1g2`, f13 | `dmdn_1g2_eco1`, o5 | `dmdn_1g2_eco2`, m8 (f752b86) | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed (frozen, equiv and rtl among them) | SIGNOFF PASS, 29 passed (frozen with base_layers, equiv, rtl, goals) | sign-off runs |
| core_clk setup at SS | 1.2 GHz (833.3 ps), cfg_clk 600 MHz | WNS +18.4 ps, TNS 0 (shift +3,392.6 ps) | WNS +4.7 ps, TNS 0 (shift +3,381.2 ps) | WNS +18.2 ps (target +13.0), TNS 0 (shift +3,385.8 ps) | sign-off (slack) |
| hold at TT and FF | no negative slack | +15.5 ps TT, +5.0 ps FF | +15.9 ps TT, +5.0 ps FF | +15.9 ps TT, +5.0 ps FF | sign-off (slack) |
| clock slew at TT | at most 60 ps | 27.2 ps (`check-clock` 26.5 ps) | 27.2 ps (`check-clock` 26.4 ps) | 27.2 ps (`check-clock` 26.4 ps) | sign-off (clocks), `check-clock` |
| insertion delay at SS | at most 350 ps | core_clk 310.5 ps, skew 90.9; cfg_clk 152.7 ps, skew 12.9 | core_clk 310.6 ps, skew 91.3; cfg_clk 152.6 ps, skew 12.6 | core_clk 310.6 ps, skew 91.3; cfg_clk 152.6 ps, skew 12.6 | `check-clock` (5% derate) |
| SLVT share | at most 25% | 1.61% of cells | 1.61% of cells | 1.61% of cells | `check-clock` |
| static IR drop | at most 2% per rail | VDD 1.83% (11.5 mV), VSS 1.87% (11.8 mV) | VDD 1.83% (11.5 mV), VSS 1.87% (11.8 mV) | VDD 1.83% (11.5 mV), VSS 1.87% (11.8 mV) | sign-off (ir) |
| DRC, LVS | clean | 0 judged markers, LVS pass | 0 judged markers, LVS pass | 0 judged markers, LVS pass | sign-off (drc, lvs) |
| power at SS | (reported) | 126.8 mW (clock 13.9) | 126.8 mW (clock 13.9) | 126.8 mW (clock 13.9) | sign-off (power) |
| cells | at most 100,000 | 68,870 placed | 69,202 placed | 69,202 placed | sign-off (size) |
| ECO: cells moved, removed, added | 0, 0, at most 334 | | 0, 0, 332 (62 functional and hold, 270 spare) | 0, 0, 0 against o5, none resized; spare cells spare_6_inv_4, spare_6_ao22_7, spare_6_inv_5 used | sign-off (frozen, goals) |
| ECO: nets rerouted | (reported) | | 153 changed and 54 split nets routed again; sign-off counts 477 | 13 routed and 9 neighbours left free by the stage; sign-off counts 17 (bound 29) | ECO stage, sign-off |
| ORDER path: ctrl_q[2] to the front set, hold at FF | at least 22.9 ps (cfg_clk window) | | +79.1 ps (setup +303.8 ps at SS) | +78.3 ps (setup +304.2 ps); every rewired leg at least +77.7 ps | `order-paths` |
| cfg_clk window against core_clk | (handed off) | 22.9 ps before to 114.7 ps after | **18.0 ps before** to 114.4 ps after | 23.4 ps before to 114.4 ps after (floor 22.9) | `domain-window` |
| scan | 8 chains within 1% | 1,647 to 1,648 flops | 1,647 to 1,648 flops, all flushed | 1,647 to 1,648 flops, all flushed | `sim-scan-shift` |
| utilization, routed | (reported) | 60.7% | 60.9% | 60.9% | `check-floorplan-final` |
| pixel latency, rate | at most 12,544 cycles; at least 1.78 Gpixel/s | 11,072 cycles; 2.40 Gpixel/s | 11,072 cycles; 2.40 Gpixel/s | 11,072 cycles; 2.40 Gpixel/s | sign-off (bench, goals) |

At 1.2 GHz release 1.2's ECO leaves 4.7 ps of setup at SS and narrows the cfg_clk window's
early side from 22.9 to 18.0 ps (the ECO's read-data merge on a core reset path into
`s_axi_rdata[2]`); release 1.3's eco2 gives back +18.2 ps and 23.4 ps.

## 1.2 GHz grade (release 1.1)

Measured on run f12 (`runs/f12_grade_run.rst`), sign-off on commit dd3717d.

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | f12 sign-off run |
| core_clk setup at SS | 1.2 GHz (833.3 ps), cfg_clk 600 MHz | WNS +18.4 ps, TNS 0 (func; shift +3,392.6 ps) | f12 |
| hold at TT and FF | no negative slack | +15.5 ps TT, +5.0 ps FF | f12 |
| pixel rate | at least 1.78 Gpixel/s | 2.40 Gpixel/s (2 pixels a cycle) | f12 (goals) |
| pixels per lane pair | at least 0.99 | 1.33 (3 lanes) | f12 (goals) |
| worst pixel latency | at most 12,544 cycles | 11,072 cycles | f12 (bench) |
| cells | at most 100,000 | 68,870 placed (58,763 logic cells), 58,857 synthesized | f12 |
| die area | at most 34,155 um2 | 34,155 um2 (261.36 x 130.68 um, the same die) | f12 |
| utilization | 53% within 3 points, placed | 55.1% placed, 60.7% routed | f12 place summary; `check-floorplan-final` |
| insertion delay at SS | at most 350 ps per clock | core_clk 310.5 ps max, skew 90.9 ps; cfg_clk 152.7 ps, skew 12.9 ps (with 5% derate) | `check-clock` in f12 |
| SLVT share | at most 25% | 1.6% of cells | `check-clock` in f12 |
| clock slew at TT | at most 60 ps | 27.2 ps worst (`check-clock`: 26.5 ps, 0 pins over) | f12 (clocks) |
| static IR drop | at most 2% per rail | 1.83% VDD (11.5 mV), 1.87% VSS (11.8 mV) | f12 (ir) |
| DRC, LVS | clean | 0 judged markers, LVS pass | f12 |
| power at SS | (reported) | 126.8 mW (macros 94.9, clock 13.9, leakage 2.9) | f12 (power) |
| scan | eight chains, full scan | 8 chains of 1,647 to 1,648 flops flushed, 0 mismatches | `sim-scan-shift` in f12 |
| delay-line read | one cycle with bank select | setup +276.7 to +335.1 ps at SS, hold at least +230.6 ps at FF | `memory-map` on f12 |
| Liberty views against the block | within 5 ps at SS and FF | within 0.1 ps at 10, 20 and 46.08 fF | `abstract-compare` on f12 |

## 1.06 GHz grade (release 1.1)

Measured on run r4 (`runs/r4_rebuild.rst`), sign-off on commit dd3717d.

| target | required | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | r4 sign-off run |
| core_clk setup at SS | 1.06 GHz (943.4 ps) | WNS +29.3 ps, TNS 0 (func; shift +3,363.5 ps) | r4 |
| hold at TT and FF | no negative slack | +17.0 ps TT, +6.4 ps FF | r4 |
| pixel rate | at least 1.57 Gpixel/s | 2.12 Gpixel/s (2 pixels a cycle) | r4 (goals) |
| pixels per lane pair | at least 0.99 | 1.33 (3 lanes) | r4 (goals) |
| worst pixel latency | at most 12,544 cycles | 11,072 cycles | r4 (bench) |
| macros | 14 at most | 13 | r4 (macros) |
| placed cells | about 50,000 | 67,885 placed (57,723 logic cells); see the specification, Cell count | r4 |
| die area | at most 34,155 um2 | 34,155 um2 (261.36 x 130.68 um) | r4 |
| utilization | 53% at the start | 54.3% placed, 59.9% routed | r4 place summary; `check-floorplan-final` |
| insertion delay at SS | at most 350 ps | core_clk 305.4 ps max, skew 108.1 ps; cfg_clk 158.6 ps, skew 23.6 ps (with 5% derate) | `check-clock` in r4 |
| SLVT share | at most 25% | 1.6% of cells | `check-clock` in r4 |
| clock slew at TT | at most 60 ps | 29.3 ps worst (`check-clock`: 28.5 ps, 0 pins over) | r4 (clocks) |
| static IR drop | at most 2% per rail | 1.51% VDD (9.5 mV), 1.68% VSS (10.6 mV) | r4 (ir) |
| DRC, LVS | clean | 0 judged markers, LVS pass | r4 |
| power at SS | (reported) | 118.3 mW (macros 90.0, clock 12.4, leakage 2.9) | r4 (power) |
| scan | eight chains, full scan | 8 chains of 1,647 to 1,648 flops flushed, 0 mismatches | `sim-scan-shift` in r4 |

The die is 261.36 x 130.68 um and the core 252.72 x 122.04 um.

## Release 1.1

Release 1.1 is commit dd3717d. Its figures come from two runs in checkouts of that commit,
each with `build/` a link to a cache folder that started empty:

    make signoff            # run r4, dmdn, 1.06 GHz
    make signoff GRADE=1g2  # run f12, dmdn_1g2, 1.2 GHz

Synthesis to the clock tree of r4, and every database stage of f12, ran from commit 3dcbae4,
whose files for those stages are the same as dd3717d's; the later stages, the views, the own
checks and sign-off ran from dd3717d. Both gave SIGNOFF PASS with the `--record` default,
which wrote `runs/signoff.csv` (one record per configuration). No release run
(`SIGNOFF_FLAGS=--release`) against that record has been made yet. The commits after dd3717d
change only documents and records. The hand-off reports of both grades (insertion delay per
clock and corner, domain window, delay-line read paths, the Liberty views against the block at
10, 20 and 46.08 fF) are in the integration notes, and passed on r4 and f12.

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
  `runs/r3_release.rst` is release 1.0's run, `runs/f1_grade_synthesis.rst`,
  `runs/f9_grade_run.rst` and `runs/f12_grade_run.rst` the 1.2 GHz grade's, and
  `runs/r4_rebuild.rst` the 1.06 GHz grade's run for release 1.1. Release 1.2: `runs/o4_eco_1g06.rst` (r5 and o4),
  `runs/o5_eco_1g2.rst` (f13 and o5), `runs/o1_order_eco.rst` (the first ECO runs o1 to o3);
  `runs/layout_eco1.png` marks o4's ECO cells and spare groups. Release 1.3:
  `runs/m1_metal_eco_1g06.rst` and `runs/m2_metal_eco_1g2.rst`, the digests
  `runs/digest_o4.txt` and `runs/digest_o5.txt`. Release 1.4: `runs/r7_f15_release.rst`
  (runs r7 and f15, the release) and `runs/r6_f14_release.rst` (its first layout, r6 and
  f14, and the attempts stopped before them); `runs/layout_1g2.png` is f15's layout, and
  `runs/layout.png` was r7's. Release 1.5: `runs/r9_f17_release.rst` (run r9, with the clock
  round) and `runs/r8_f16_release.rst` (runs r8 and f16, before it); `runs/layout.png` is r9's
  layout.
- `eco/`: release 1.2's and 1.3's ECO patches, stage scripts, sign-off configurations and
  design files, outside the build; they run from a checkout of f3ebb30.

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

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make clock`, `make eco`, `make finish`
(GDS), `make views` (LEF, Liberty per corner in a session each, netlist, SPEF, SDC) and `make
signoff` (everything from a clean checkout to GDS, then the project's own checks and the
sign-off command, each run even if an earlier one fails). `make check-grid-drc` judges the
grid's DRC at the grid stage; `make handoff` writes the hand-off reports (`memory-map`,
`domain-window`, `insertion-delay`, `abstract-compare`). `make signoff` records its figures in
`runs/signoff.csv`; `SIGNOFF_FLAGS=--release` runs the release bars instead, which compare
with that record. `make picture` redraws `runs/layout.png`. The ECO stage's repair round is on by default
(`ECO_REPAIR=0` turns it off). `NUM_THREADS` (default 8) pins the thread count of the stages and
`ROUTE_THREADS` (default 12) that of the detailed router, and a placement at 6 threads gave the
same figures as at 8. `GRADE=1g2` runs any of these targets for the 1.2 GHz grade in
`build/dmdn_1g2` against `signoff/dmdn_1g2.toml`; `make picture GRADE=1g2` draws
`runs/layout_1g2.png`. Two detailed routes at 12 threads need about 27 GB each, so the two
grades' routing and repair stages do not fit side by side in 48 GB: the stages that route hold an
exclusive lock (`ROUTE_LOCK`, by default `/tmp/dmdn-route.lock`) and sign-off runs a shared
one, so `make signoff` and `make signoff GRADE=1g2` can run side by side in one checkout (build
the kit first, or start one a minute before the other, since both build `build/kit`).
`make bench` writes the patched bench that the design files name; `make ci` and `make
signoff` build it first.

## Known weaknesses

- Release 1.4's layouts break the SDC's clock slew limits on clock buffer inputs, which the
  sign-off command does not report. On r7 (1.06 GHz), by check name (f15 was not judged
  this way):
  - `dmdn:electrical:slew/func/SS` and `dmdn:electrical:slew/shift/SS`: 1 pin over,
    `clkbuf_split_12/A` 85.26 ps (at most 85 ps);
  - `dmdn:electrical:slew/func/TT` and `dmdn:electrical:slew/shift/TT`: 35 pins over, worst
    `clkbuf_sram_7/A` 81.61 ps and `clkbuf_split_12/A` 80.54 ps (at most 60 ps).

  Release 1.5's 1.06 GHz layout, r9, meets both limits on every clock pin (worst 56.6 ps at
  TT and 59.5 ps at SS, `clkbuf_4_5__f_u_seq.back_clk/A`) and is signed off. At 1.2 GHz the
  signed-off layout is still f15, which was not judged this way; f16 met both limits (55.5
  and 59.2 ps) but failed sign-off (below).
- In release 1.5's first layouts the repair round added the clock level after routing,
  timed it without wires and routed it in the round's incremental pass. In f16 it went on
  `clknet_0_u_seq.front_clk` (extracted 67.7 ps at TT): hold at FF then missed by 2.0 ps on
  6 scan-input endpoints (worst `back_gain_l1[56]_reg` to `front_gain_l2[8]_reg/SI`) and
  `u_fwd_l1_y.u_gate.u_icg/ENA` had 320.2 ps of slew (at most 320 ps at SS). In r8 it went on
  `clknet_0_u_haar.engine_clk` (74.4 ps), and the new net `clkbuf_eco_slew_net_110844` stayed
  open, with no routing violation reported. The clock round now adds such levels and routes
  them before the repair round, with every edit after the incremental global route opens; in
  r9 its 4 buffers on `clknet_0_u_haar.engine_clk` were routed and connected (0 of 68,745
  signal nets open in sign-off). The gate roots with 16 or 17 BUFx24 loads still read about
  25 ps low on placement estimates and up to 16 ps low on the route stage's global routes,
  so each layout relies on the clock round for them.
- At 1.2 GHz release 1.5's layout with the clock round, f17, fails sign-off on one item:
  `dmdn_1g2:slack:setup/func/SS`, -8.8 ps, `u_pix_in.count[0]_reg/QN` to
  `u_inv_l2.u_gate.u_icg/ENA`, 2 of 27,725 endpoints (17.2 ps in all). The repair round
  mended the slew of the enable net of `u_fwd_l1_y.u_gate.u_icg` (f16's miss) with two
  buffers, one an HB1xp67 (`wire10732`, 228 ps of output slew), timed them without wires
  (`EST-0027`) and read the path at +14.4 ps after resizing two cells; sign-off reads it
  23 ps worse. Hold, clock slews and every other check passed. A second repair round on the
  first one's routed extraction, or keeping the HB delay cells out of `repair_design`, has
  not been run. The 1.2 GHz grade's signed-off layout stays release 1.4's f15.
- The flow's clock slew surveys load all three corners in one session, and OpenSTA's readings
  there are not those of a session with one corner, which sign-off and `check-clock` use: on
  r9 the repair round read the worst TT pin 3.3 ps high (59.9 against 56.6 ps). The surveys
  work at the limits themselves, so a net that a survey reads just under 60 ps at TT could be
  over it in sign-off's reading; `check-clock` judges the final database.

- Rebuilt from an empty folder with every stage stamp equal, the 1.06 GHz grade's database
  (r5) equals r4's up to the clock-tree stage, whose last step mirrored two adjacent flops of
  `u_fwd_l2` the other way (HPWL 337,948.2 against 337,948.3 um); the routed layouts then
  differ slightly (393,089 against 393,116 um of wire) and so do their figures (WNS +27.9
  against +29.3 ps, hold at FF +5.0 against +6.4 ps). Run alone on the same database, the
  mirroring step gave r5's result in a fresh session and r4's after the session had read and
  freed another database, so its outcome follows the process's memory. The released scripts
  stay as they are, so a rebuild may again differ by a few mirrored cells. The 1.2 GHz
  grade's rebuild (f13) equals f12 in every figure read.
- Release 1.4's layout holds no spare cells, so a later change needs placement, not metal
  alone.
- The bench takes at most 12 runs, so the response-valid rounds run inside `reset_cfg`.
  `status_overlap` leaves reads within 8 cycles of an event unjudged on that field, and opens
  its priming window 128 cycles early, the inverse path depth that the specification bounds;
  OUT_FRAME rose 64 cycles before the tick the specification names (`INV_LEAD`).
- Releases 1.1 to 1.3 marked test_mode's load net, not its port net, as dont_touch. Timing
  repair never needed to join it there, so their databases are not affected.

- Five mutants survive the bench in f12's sign-off run (27 of 30 and 18 of 20 caught, one in
  each group proved equivalent). The survivors of release 1.0 were each applied by hand and
  change nothing at the ports: extra reads in rows whose read data is ignored, write-backs of
  words that the next priming pass rewrites, a valid flag that feeds only a clock-gate enable
  and an assertion, and registers loaded in a tick in which their input is unchanged. The
  draw on the current RTL holds one not seen before, a shrink lane's `variance_valid`
  inverted where a root stage's `valid_q` clears in reset (`rtl/dmdn_shrink_lane.sv`, line
  175). Applied by hand to every root stage and built without assertions, it left every bench
  run passing with the same figures, and a log of every output port over five runs
  (382,595 cycles) matched the unmutated design. Built with assertions, as Verilator does by
  default, the design's own lane-depth assertion in `dmdn_shrink` fires in every run that
  carries a frame. The bench may not look inside the design, and the mutant runs drop
  assertions, so the mutant survives.
- In the four-state run, RTL assertions print messages in the cycles before the first reset,
  when their operands are still unknown.
- `write_timing_model` drafts a Liberty model without the SDC's OCV derates, with the latest
  clock-to-output at every corner and with a slope over load that was 54.5 ps early at
  184.32 fF on f9. The view stage writes the block's own figures into every pixel and
  AXI4-Lite arc, clock-to-output at each of the table's seven loads, and an early (`_min`)
  view per corner, so `make abstract-compare` checks the writing and the interpolation at 10,
  20 and 46.08 fF against a second timing session rather than an independent model.
- The floorplan check no longer holds the macros' order within a column or their distance
  from the south edge; it holds utilization, keep-outs, pin sides, macro orientation, chains
  and routing layers.
- The grade's plan asked for the core reset's last stage to be duplicated on one first stage.
  That structure (run f9) fails sign-off's synchronizer rule, a first stage feeding one flop
  only, so the reset keeps one second stage and reaches the die through the buffers of timing
  repair; the reset-gated clock-gate enables missed by up to 238 ps before that repair at the
  1.2 GHz grade's tree and met after it.
- On f9's netlist, with a registered row increment in place of the current row count, the
  `rtl` check failed on 1,070 registers across the engines while `equiv` and the gate-level
  bench passed. The cause was not found; the current RTL passes the check.
- At 1.2 GHz, `cfg_clk` may lead `core_clk` at the pins by 11.2 ps in f15 (hold at FF from
  `reg_noise_read[10]_reg` to the front shadow set), against 22.9 ps in release 1.1; at
  1.06 GHz by 23.0 ps (23.5 ps in release 1.1). The flow's hold margin does not single out the
  paths between the domains.
