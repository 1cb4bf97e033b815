Hayward-DMDN integration notes
==============================

The ISP places one instance of ``dmdn`` in each of its three pixel pipes. Each instance is a
hard block of 261.36 x 130.68 um with its Bayer input on the west edge, its RGB output on the
east edge and AXI4-Lite, clocks, resets and test pins on the north edge. The integrator gets
the GDS, the LEF, a Liberty model at SS, TT and FF, the netlist, its SPEF and the functional
SDC, and times the three instances with the abstract rather than the block.

The figures below name the run that gave them. Run r3 is the signed-off database: stages to
detailed routing on commit 573ed46, the ECO and finish on 47fb62f, the views on c48fcb0, and the release
sign-off run recorded in ``runs/r3_release.rst``. Figures of r1 (commit 5569d37, the first
routed database) stay only where r3 has not replaced them, and say so. Every timing, power
and drop figure is an estimate, since the SRAM views are typical only (see `Estimates`_).
Release 1.1 rebuilt the 1.06 GHz grade as run r4 on commit dd3717d (SIGNOFF PASS,
``runs/r4_rebuild.rst``). Its sign-off figures are in that record and the README, and its
hand-off reports in `Release 1.1, 1.06 GHz grade`_; the 1.06 GHz tables below are r3's. The 1.2 GHz grade
has the same outline, pins, supplies and views. Its figures come from run
f12 (``runs/f12_grade_run.rst``), signed off on commit dd3717d, and stand beside r3's where
they differ.

Outline and pins
----------------

The LEF macro is of class BLOCK, 261.36 x 130.68 um, with its origin at the lower left
corner. Signal pins sit on the die edge, on M4 on the west and east edges and on M5 on the
north edge. No pin is on the south edge. The west and east pins lie in the band above the
macro row, so the pixel buses cross no macro inside. Positions in r3 (um), where the floorplan
is the same as in r1:

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - span
   * - ``s_pix_data[23:0]``, ``s_pix_valid``, ``s_pix_sof``, ``s_pix_eol``
     - in
     - west
     - M4
     - y 89.95 to 122.33
   * - ``s_pix_ready``
     - out
     - west
     - M4
     - y 115.58
   * - ``m_pix_data[71:0]``, ``m_pix_valid``, ``m_pix_sof``, ``m_pix_eol``
     - out
     - east
     - M4
     - y 113.28 to 126.36
   * - ``m_pix_ready``
     - in
     - east
     - M4
     - y 113.18
   * - ``core_clk``, ``cfg_clk``
     - in
     - north
     - M5
     - x 133.63 and 127.68
   * - ``s_axi_*``
     - in and out
     - north
     - M5
     - x 6.1 to 101.6 (most within 74.7 to 101.6)
   * - ``core_rst_n``, ``cfg_rst_n``, ``test_mode``
     - in
     - north
     - M5
     - x 79.68 to 79.99
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - north
     - M5
     - x 256.32 to 259.32
   * - ``scan_out[7:0]``
     - out
     - north
     - M5
     - x 5.28 to 83.83
   * - ``VDD``, ``VSS``
     - supply
     - inside
     - M9
     - straps (see `Supply`_)

The pin placer sets the exact positions in each run, so the LEF of the release is the one to
use for the top-level routing.

Halo and keep-outs
------------------

The LEF obstructs every layer from M1 to M9 over the whole outline, so nothing at the top may
be placed or routed over the block. The writer leaves the lowest 0.95 um of the outline out
of the obstruction, and we treat that strip as blocked too. The block's own rows stop 4.32 um
inside the die edge on every side (the core margin), so a neighbour's rows may abut the
outline and the block needs no halo at the top. The west edge abuts the lens-shading stage,
whose outputs must meet the ``s_pix_*`` pins at their positions on M4. The east edge faces
colour correction across a routing channel.

Inside the block, rows are cut 1.08 um around each macro and each macro pin channel carries a
partial placement blockage. These are internal and ask nothing of the integrator.

Supply
------

VDD and VSS are pins on the block's M9 straps, 1.6 um wide, which run north to south across
the core (y = 4.31 to 126.37 um). The LEF gives every strap. The grid below them is derived
in the specification (Power grid). In r3 there are 47 straps of each net, 5.4 um apart, with
VDD centres at x = 8.02 + 5.4k um and VSS centres at x = 5.32 + 5.4k um (k = 0 to 46).

The static drop figure assumes an ideal source on every M9 strap in two rows, where the strap
crosses an M8 strap of its own net: VDD at y = 27 and 87 um, VSS at y = 33 and 93 um. These
points stand in the ``[power]`` table of the sign-off configuration, 94 for each net. The top
grid must land on every strap at or near both rows. The drop that the top's own grid adds
between its pads and those points comes on top of the block's, so the block's limit of 2%
per rail is its own share of the chip budget.

.. list-table::
   :header-rows: 1

   * - rail
     - drop at SS (0.63 V)
     - worst point
     - limit
     - run
   * - VDD
     - 1.85% (11.6 mV)
     - ``delaybuf_16_core_clk`` (38.9, 89.9 um)
     - 2%
     - r3 release sign-off run, estimate
   * - VSS
     - 1.47% (9.3 mV)
     - ``clkbuf_1_0__f_u_delay.engine_clk`` (111.8, 39.4 um)
     - 2%
     - r3 release sign-off run, estimate
   * - VDD, 1.2 GHz grade
     - 1.83% (11.5 mV)
     - ``clkbuf_split_4`` (112.2, 68.9 um)
     - 2%
     - f12 sign-off run, estimate
   * - VSS, 1.2 GHz grade
     - 1.87% (11.8 mV)
     - ``clkbuf_0_u_inv_l1_c1.engine_clk`` (207.1, 65.3 um)
     - 2%
     - f12 sign-off run, estimate

In r1 the drop was 4.9% on VDD and 8.4% on VSS, at the west macros, whose M4 rails that grid
reached through thin M5 straps only; the specification (Power grid) gives the causes and the
rebuilt grid. The drop rests on the workload's power at SS, 118.2 mW in r3 with 90.0 mW in
the macros, of which the stated 3 mW per 256x64 and 5 mW per 256x128 are part. In the
1.2 GHz grade the workload draws 126.8 mW at SS (macros 94.9, clock 13.9, leakage 2.9 mW,
f12). r3's worst VDD point lay on the rail of the first row above the three SRAMs that end at
88.8 um, which the grid reached only beside them. The SRAM grid now keeps half the halo above
and below each macro, so that rail has its via stacks (specification, Power grid, and
``runs/f9_grade_run.rst``).

Clocks
------

``core_clk`` runs at 1.06 GHz (943.4 ps), or at 1.2 GHz (833.3 ps) in the faster grade.
``cfg_clk`` runs at half that rate (530 or 600 MHz) and is ``core_clk`` divided by 2
upstream, with each rising edge of ``cfg_clk`` on a rising edge of ``core_clk``.
The divider may start on either ``core_clk`` edge. The SDC times every path between the
domains over one ``core_clk`` period whichever edge ``cfg_clk`` follows, and the core acts
once on each strobe from a cfg flop, which lasts two core cycles. Both pins sit 6 um apart
at the centre of the north edge, and each drives its own tree from there.

No synchronizer sits between the two domains. The functional SDC sets no clock group, so
paths between them are timed inside the block as synchronous, with both clocks starting from
their pins at the same instant. The phase at the boundary must therefore be zero: the rising
edges of the two clocks must reach the ``core_clk`` and ``cfg_clk`` pins together, within
the window below. An offset between the pins adds to one direction of the paths between the
domains and takes from the other. The Liberty model does not contain those internal paths,
so top-level timing will not see such an offset, and the divider's output must be balanced
against ``core_clk`` at the pins by construction. The worst register-to-register paths
between the domains set the window, measured by ``make domain-window``
(``scripts/domain_window.tcl``) on r3's final database with the functional SDC and the view
stage's extracted parasitics, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - slack (ps)
     - limits ``cfg_clk`` at its pin
   * - ``clear_mask[0]_reg`` to ``status_error[0]_reg``
     - hold at FF, cfg_clk to core_clk
     - +16.4
     - at most 16.4 ps early
   * - ``u_core_rst_sync.stage2_q_reg`` to ``s_axi_rdata[8]_reg``
     - setup at SS, core_clk to cfg_clk
     - +167.5
     - at most 167.5 ps early
   * - ``u_cfg_rst_sync.stage2_q_reg`` to ``u_pix_in.row[11]_reg``
     - setup at SS, cfg_clk to core_clk
     - +111.6
     - at most 111.6 ps late
   * - ``status_frames_done[1]_reg`` to ``s_axi_rdata[17]_reg``
     - hold at FF, core_clk to cfg_clk
     - +124.7
     - at most 124.7 ps late

So in r3 the rising edge of ``cfg_clk`` may reach its pin from 16.4 ps before to 111.6 ps
after that of ``core_clk``, beyond the uncertainty already in the SDC (r1: 23.5 ps before to
115.6 ps after). In the 1.2 GHz grade (f12) the window is 22.9 ps before to 114.7 ps after,
set by ``clear_mask[1]_reg`` to ``status_error[1]_reg`` (hold at FF) and by
``u_core_rst_sync.stage2_q_reg`` to ``s_axi_rdata[1]_reg`` (setup at SS, 29.6 ps).
These slacks are estimates.

In scan shift the tester drives both pins at 100 MHz with aligned edges.

Insertion delay
---------------

The insertion delay runs from the clock pin to every register and macro clock pin, with
extracted parasitics, and must stay at most 350 ps at SS so that the block balances with its
pixel neighbours on the same root. ``make insertion-delay`` (``scripts/insertion_delay.tcl``)
measures it per clock and corner on the final database, each corner in a session of its own
and without the SDC's OCV derates, so that the figures are the tree's own delay. The table is
r3's. Of the 12,906 ``core_clk`` pins, 13 are SRAM clock pins, which arrive from 248.5 to
297.0 ps at SS (195.4 to 233.5 at TT, 168.1 to 200.6 at FF), inside the registers' spread.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 12,906
     - 222.6
     - 260.4
     - 298.1
     - 75.4
   * - ``core_clk``
     - TT
     - 12,906
     - 171.7
     - 205.4
     - 237.7
     - 66.0
   * - ``core_clk``
     - FF
     - 12,906
     - 145.5
     - 177.5
     - 207.3
     - 61.7
   * - ``cfg_clk``
     - SS
     - 286
     - 129.9
     - 143.2
     - 151.7
     - 21.7
   * - ``cfg_clk``
     - TT
     - 286
     - 98.6
     - 109.0
     - 115.7
     - 17.1
   * - ``cfg_clk``
     - FF
     - 286
     - 82.7
     - 91.4
     - 97.3
     - 14.6

In the 1.2 GHz grade (f12, ``make insertion-delay GRADE=1g2`` in a session for each
corner, without derate):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - pins
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - ``core_clk``
     - SS
     - 12,909
     - 209.1
     - 252.9
     - 295.7
     - 86.6
   * - ``core_clk``
     - TT
     - 12,909
     - 161.3
     - 199.9
     - 236.8
     - 75.5
   * - ``core_clk``
     - FF
     - 12,909
     - 136.9
     - 173.3
     - 211.5
     - 74.6
   * - ``cfg_clk``
     - SS
     - 286
     - 133.2
     - 140.3
     - 145.5
     - 12.3
   * - ``cfg_clk``
     - TT
     - 286
     - 100.2
     - 106.5
     - 111.1
     - 10.8
   * - ``cfg_clk``
     - FF
     - 286
     - 83.1
     - 89.3
     - 93.8
     - 10.6

The 13 SRAM clock pins of that grade arrive from 246.6 to 280.8 ps at SS. With the 5% derate
``make check-clock GRADE=1g2`` reads 310.5 ps for ``core_clk`` and 152.7 ps for ``cfg_clk``
at SS, and a worst clock-pin slew of 26.5 ps at TT. The grade's mean arrival for the port
budgets was 246.6 ps for ``core_clk`` and 137.3 ps for ``cfg_clk`` at SS, 195.2 and 104.3 ps
at TT, and 169.3 and 87.6 ps at FF (f12 sign-off run).

With the late derate of 5% that sign-off applies, ``make check-clock`` reads 313.0 ps for
``core_clk`` and 159.2 ps for ``cfg_clk`` at SS on the same database (limit 350 ps), with a
worst clock-pin slew of 31.0 ps at TT (limit 60 ps). The latest pin of ``core_clk`` is
``u_pix_in.entry[18]_reg/CLK`` in every corner. In r1 the maximum was 346.3 ps with derate.

The port budgets below count from the mean clock arrival at the block's registers, as the
sign-off command measures it (midway between early and late arrival, with derates). In the
r3 release run that mean was 254.0 ps for ``core_clk`` and 139.9 ps for ``cfg_clk`` at SS,
200.7 and 106.5 ps at TT, and 173.6 and 89.6 ps at FF. The root should therefore reach the
neighbours' port registers at the same mean arrival.

Port budgets
------------

The functional SDC (``constraints/dmdn_func.sdc``) gives each port the time outside the
block, from the mean clock arrival. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF. The setup uncertainty is 28 ps and the hold uncertainty 8 ps, with
5% on-chip variation on cells and wires.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max (ps)
     - min (ps)
   * - ``s_pix_valid``, ``s_pix_data``, ``s_pix_sof``, ``s_pix_eol`` (in)
     - core_clk
     - 380
     - 0
   * - ``s_pix_ready`` (out)
     - core_clk
     - 380
     - 0
   * - ``m_pix_valid``, ``m_pix_data``, ``m_pix_sof``, ``m_pix_eol`` (out)
     - core_clk
     - 425
     - 0
   * - ``m_pix_ready`` (in)
     - core_clk
     - 425
     - 0
   * - ``s_axi_*`` (in and out)
     - cfg_clk
     - 940
     - 0
   * - ``scan_in``, ``scan_out``
     - core_clk
     - 283 (30% of the period; 250 in the 1.2 GHz grade)
     - 0
   * - ``core_rst_n``, ``cfg_rst_n``
     - own clock
     - one core period from the pin to the first synchronizer stage, no hold check
     -

``test_mode`` and ``scan_en`` are held at 0 in this mode.

The SDC view (``dmdn.sdc``) is this SDC as OpenSTA writes it for the final database, with
every port delay referred to a register clock pin at the mean arrival. The Liberty views are
timing models of the routed block at SS, TT and FF, each written in a session of its own from
the final database with its extracted parasitics and the functional SDC. They hold, for every
port, its capacitance, the setup and hold of each input against its clock pin and the
clock-to-output of each output, with the insertion delay inside them. Each clock pin also
carries its shortest and longest tree path (min and max clock tree path), and each reset pin
a setup arc from its one-period bound with no hold arc. Inputs switch ideally while the model
is written, so the integrator's own driver applies. The model holds no internal path, so the
paths between ``core_clk`` and ``cfg_clk`` are not in it.

Each corner has two views. ``dmdn_<corner>.lib`` holds the latest clock-to-output, for setup
at the top; ``dmdn_<corner>_min.lib`` the earliest, for hold (``read_liberty -min``). Both
hold the same input setup and hold. The figures on the pixel and AXI4-Lite ports include the
block's OCV derates (5% on cells and wires, 10% on the SRAMs), so a top that derates every
cell arc derates them a second time; the scan, reset and test pins keep the drafted figures.

Abstract against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` drafts the model, and on r3 its draft did not match the block:

- It leaves out the SDC's OCV derates, so every setup, hold and late clock-to-output figure
  was smaller than the block's, by up to 35.6 ps on an input and 19.8 ps on an output at SS.
- A Liberty timing arc has one table, and the draft fills it with the latest arrival at every
  corner. At FF that was up to 209.6 ps later than the earliest arrival, which hold at the top
  needs. On ``s_axi_wready`` (356.4 ps in the draft, 146.8 ps early) the late path starts at
  the ``cfg_clk`` reset synchronizer, which gates the ready and valid outputs, and the early
  one at the output's own register.

The view stage (``flow/views.tcl`` with ``flow/port_timing.tcl``) therefore times the block's
ports in the same session and sets each of the 568 pixel and AXI4-Lite port arcs of the draft
to the block's own figures, the late arrival in the main view and the early one in the
``_min`` view. An input arc holds one setup or hold figure. A clock-to-output table holds the
block's arrival at each of the table's seven loads, from 2.88 to 184.32 fF, so the top
interpolates between the block's own figures anywhere in that range. The stage sets each load
on every output and reads the SPEF again before timing it, because a load set after timing is
otherwise timed wrongly (by up to 4.1 ps at 20 fF). The seven loads add about two minutes to
each corner.

``make abstract-compare`` (``scripts/abstract_compare.tcl``) then times the block again and
holds each view against it within 5 ps at SS and FF, at the SDC's 10 fF, at 20 fF and at
46.08 fF (a table point), the
main view for setup and late clock to output and the ``_min`` view for the early one. Each
corner, side and load has a session of its own, whose copy of the SDC sets the load before
anything is timed. Since the views take the block's figures, the comparison at 10 fF checks
the writing (every arc present, the value at the load, the corner) and not an independent
model. At the other loads it also checks the interpolation between table points, a table
point itself and the way the view stage sets the load. It failed on the draft (568 arcs outside 5 ps at FF, early) and passes
on the views. The drafted figures on r3 at 10 fF, model minus block, over the ports of each
group:

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS, late (ps)
     - FF, early (ps)
   * - ``s_pix_*`` (in)
     - setup / hold
     - -35.6 to -20.3 / -26.3 to -19.8
     - -21.1 to -11.4 / -15.7 to -13.0
   * - ``m_pix_ready`` (in)
     - setup / hold
     - -22.9 to -19.8 / -19.3 to -18.4
     - -12.7 to -11.5 / -12.7 to -12.2
   * - ``s_axi_*`` (in)
     - setup / hold
     - -35.4 to -11.5 / -16.2 to -9.9
     - -19.0 to -6.9 / -9.0 to -6.3
   * - ``s_pix_ready`` (out)
     - clock to output
     - -19.1 to -14.2
     - +44.4 to +65.0
   * - ``m_pix_*`` (out)
     - clock to output
     - -19.8 to -4.0
     - +28.8 to +50.5
   * - ``s_axi_*`` (out)
     - clock to output
     - -19.6 to +3.3
     - +18.1 to +209.6

At FF the early clock-to-output of the views lies from 220.8 to 360.7 ps on ``m_pix_*``,
289.1 to 305.6 ps on ``s_pix_ready`` and 125.6 to 146.8 ps on ``s_axi_*`` at 10 fF (r3).
Earlier views kept the draft's slope over load and shifted each table to the block's figure
at 10 fF. On the 1.2 GHz grade's database built at commit dd03720 the draft's slope was close
to the block's near 10 fF but too shallow at larger loads, so those views were early by up to
1.8 ps at 20 fF, 6.3 ps at 46.08 fF and 54.5 ps at 184.32 fF (SS, late). The largest
difference over all arcs on that database, view minus block:

.. list-table::
   :header-rows: 1

   * - clock-to-output tables
     - load
     - SS, late (ps)
     - SS, early (ps)
     - FF, late (ps)
     - FF, early (ps)
   * - draft, shifted
     - 10 fF
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - draft, shifted
     - 20 fF
     - -1.8
     - -0.4
     - -1.2
     - -0.5
   * - block at each load
     - 10 fF
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - block at each load
     - 20 fF
     - -0.1
     - 0.0
     - -0.1
     - -0.1

The per-arc tables are written to ``reports/abstract_compare_<corner>_<side>_<load>ff.txt``
under the build folder.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-stage
synchronizer in its own domain, so assertion and release both reach the logic on a clock
edge, two cycles of that domain's clock after the pin changes. The wire from each pin to its
first synchronizer stage is bounded to one core period (943.4 or 833.3 ps) in the SDC.
``s_axi_bvalid`` and ``s_axi_rvalid`` are the exception: each is its flop gated by the
``cfg_rst_n`` pin, so both fall with the pin, as an AXI slave must in reset. The SDC bounds
that path to one core period on the die, from pin to pin, with no clock relation, since the
master shares the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``core_rst_n``
     - core_clk
     - 4 core_clk cycles (3.77 ns)
     - pipeline, buffers, sequencer, shadow sets, STATUS and ERROR, and the frame in flight
   * - ``cfg_rst_n``
     - cfg_clk
     - 4 cfg_clk cycles (7.55 ns)
     - the cfg registers, with AXI ready and valid held low (both valids from the pin's fall)

The two resets need no order. Either may be asserted alone or with the other, and released
in either order. ``s_pix_ready`` stays low while either domain is in reset and rises only
when both are out. The behaviour at the ports around a reset, and in its first cycle after
release, is in the interface notes (:doc:`interface`).

In scan shift, ``test_mode`` takes both resets past their synchronizers to the flops' reset
logic, and the tester holds them static while it shifts.

Scan
----

Full scan uses eight chains stitched by location, from ``scan_in[k]`` to ``scan_out[k]``. The
four synchronizer flops of the two resets are the only flops outside them. A lockup latch
sits wherever a chain passes from one clock tree to the other.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - SDC
   * - functional
     - 0
     - 0
     - 1.06 GHz and 530 MHz, or 1.2 GHz and 600 MHz
     - ``constraints/dmdn_func.sdc``
   * - shift
     - 1
     - 1
     - both 100 MHz, edges aligned
     - ``constraints/dmdn_shift.sdc``

In shift mode every port has 3 ns (30% of the 10 ns period) outside the block each way.
``scan_en`` also opens every clock gate.

.. list-table::
   :header-rows: 1

   * - chain
     - scan flops
     - lockup latches
   * - 0
     - 1,646
     - 1
   * - 1, 2, 3, 5, 6, 7
     - 1,647 each
     - 0
   * - 4
     - 1,646
     - 0

The lengths are those of r3's final netlist (13,174 scan flops, the same as r1). In the r3
release run ``make sim-scan-shift`` shifted 400 or 401 bits through each of the eight chains
of the final netlist in Icarus, with no mismatch and no unknown bit.

Release 1.5
-----------

Release 1.5 lays both grades out again with every clock pin held to its slew limit at each
corner. The outline, pins, supplies, port budgets, registers and every latency in cycles stay
as in release 1.4; the views and hand-off reports come from the new databases (``make
handoff`` with and without ``GRADE=1g2``). The layout holds no spare cells. All figures are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz (r9)
   * - ``core_clk`` insertion delay, min / mean / max (skew), SS
     - 232.7 / 268.1 / 309.1 (76.4) ps
   * - the same at TT
     - 179.5 / 209.1 / 243.3 (63.8) ps
   * - the same at FF
     - 151.8 / 178.5 / 211.1 (59.3) ps
   * - ``cfg_clk`` insertion delay at SS, TT, FF (skew)
     - 150.3 (23.2), 114.8 (18.9), 96.8 (16.7) ps
   * - ``cfg_clk`` at its pin against ``core_clk``
     - 19.3 ps before to 112.5 ps after
   * - path setting the early side (hold at FF, cfg_clk to core_clk)
     - ``u_cfg_rst_sync.stage2_q_reg`` to ``u_pix_in.write_slot_reg``
   * - delay-line read, setup at SS / worst hold at FF
     - +381.0 to +449.3 / +208.7 ps
   * - Liberty views against the block, SS and FF, late and early
     - within 0.1 ps at 10, 20 and 46.08 fF
   * - mean ``core_clk`` arrival for the port budgets, SS (sign-off)
     - 262.2 ps

The insertion delays above are without derate, from ``make insertion-delay``; with the 5%
derate ``check-clock`` reads 324.5 ps (skew 80.2) for ``core_clk`` at 1.06 GHz. The early
side of the window at 1.06 GHz is 3.7 ps narrower than release 1.4's (23.0 ps), so a chip
that uses more than 19.3 ps of it must take the figure from here. Record:
``runs/r9_f17_release.rst``.

Release 1.4
-----------

Release 1.4 lays both grades out again with CTRL.ORDER in the RTL. The outline, pins,
supplies, port budgets and every latency in cycles stay as in release 1.1, and the views and
hand-off reports come from the new databases (runs r7 and f15, ``make
handoff`` with and without ``GRADE=1g2``). ``s_axi_bvalid`` and ``s_axi_rvalid`` now fall
with ``cfg_rst_n`` (see Resets).
The layout holds no spare cells. All figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz (r7)
     - 1.2 GHz (f15)
   * - ``core_clk`` insertion delay, min / mean / max (skew), SS
     - 224.1 / 257.8 / 304.1 (80.0) ps
     - 208.8 / 250.4 / 297.8 (89.0) ps
   * - the same at TT
     - 172.9 / 203.3 / 242.4 (69.5) ps
     - 165.0 / 197.0 / 238.2 (73.2) ps
   * - the same at FF
     - 146.7 / 175.6 / 211.7 (65.1) ps
     - 140.4 / 169.9 / 208.8 (68.4) ps
   * - ``cfg_clk`` insertion delay at SS, TT, FF (skew)
     - 152.0 (22.2), 116.0 (17.7), 97.8 (15.6) ps
     - 146.9 (12.3), 112.2 (10.7), 94.6 (10.3) ps
   * - ``cfg_clk`` at its pin against ``core_clk``
     - 23.0 ps before to 110.9 ps after
     - 11.2 ps before to 110.2 ps after
   * - path setting the early side (hold at FF, cfg_clk to core_clk)
     - ``u_cfg_rst_sync.stage2_q_reg`` to ``u_pix_in.write_slot_reg``
     - ``reg_noise_read[10]_reg`` to ``front_noise_read[10]_reg``
   * - delay-line read, setup at SS / worst hold at FF
     - +389.4 to +434.6 / +220.5 ps
     - +317.9 to +383.5 / +217.1 ps
   * - Liberty views against the block, SS and FF, late and early
     - within 0.1 ps at 10, 20 and 46.08 fF
     - within 0.1 ps at 10, 20 and 46.08 fF
   * - mean ``core_clk`` arrival for the port budgets, SS (sign-off)
     - 251.5 ps
     - 244.6 ps

The insertion delays above are without derate, from ``make insertion-delay``; with the 5%
derate ``check-clock`` reads 319.3 ps (skew 84.0) at 1.06 GHz and 312.7 ps (skew 93.5) at 1.2 GHz for
``core_clk``. The early side of the window at 1.2 GHz is 11.7 ps narrower than release 1.1's
(22.9 ps), so a chip that uses more than 11.2 ps of it must take the figure from here.

Release 1.1, 1.06 GHz grade
---------------------------

The hand-off reports on r4's final database (commit dd3717d, the scripts of the make targets
run by hand with their environment) give, without derate, a ``core_clk`` insertion delay of
187.8 / 252.1 / 290.8 ps (min, mean, max; skew 103.0) at SS, 144.3 / 199.0 / 234.1 (89.8) at
TT and 121.9 / 172.1 / 206.8 (84.9) at FF over 12,909 pins, and for ``cfg_clk`` 128.5 /
142.1 / 151.0 (22.5), 97.4 / 108.2 / 115.3 (17.8) and 81.6 / 90.8 / 97.0 (15.4) over 286
pins. ``cfg_clk`` may reach its pin from 23.5 ps before to 115.6 ps after ``core_clk``. The
delay-line banks read in one cycle with setup +395.6 to +439.2 ps at SS and hold at least
+224.5 ps at FF. Every Liberty view agreed with the block within 0.1 ps at SS and FF, late
and early, at 10, 20 and 46.08 fF. The mean arrival for the port budgets in r4's sign-off run
was 245.7 ps for ``core_clk`` at SS. All are estimates.

Release 1.2: CTRL.ORDER
-----------------------

This section records an earlier release. Its ``make`` targets with ``ECO=`` run in a
checkout of f3ebb30, where the ECO stages still belong to the build.

Release 1.2 adds ORDER to CTRL (bit 2, RW, reset 0) for a colour-correction stage that takes
its pixels as {B, G, R}. With ORDER = 1 the block swaps the red and blue fields of every
output pixel. A write to ORDER acts from the next start of frame, as CFA_PHASE does. ID is
unchanged, and software finds the bit by writing it and reading it back. The pixel layout and
the exact frame rule are in the interface notes (Output pixels, Parameters and frames).

The outline, pins, supplies, port budgets and every latency in cycles stay as in release 1.1.
With ORDER = 0 the block behaves at its ports in functional mode as release 1.1, cycle for
cycle. Shift mode differs, because the chains are longer.

The change is a functional ECO on each grade's released routed database, r4 for 1.06 GHz and
f12 for 1.2 GHz. One stage, ``flow/order_eco.tcl``, adds three flops, the red and blue
select and the hold buffers of the new paths by name beside their loads, without moving any
released cell, places the spare cells, checkpoints the placed edit (``order_edit.odb``) and
reroutes only the nets that changed and those that a new cell split. ``make ECO=eco1`` (with
``GRADE=1g2`` for the faster grade) builds the ECO in ``build/dmdn_eco1`` or
``build/dmdn_1g2_eco1`` from RTL, model and bench patched from ``eco/``. The views, the
hand-off reports and the project's own checks of release 1.2 come from those folders, and
``signoff/dmdn_eco1.toml`` and ``signoff/dmdn_1g2_eco1.toml`` judge the two databases.

Figures after the ECO
~~~~~~~~~~~~~~~~~~~~~

From ``make handoff ECO=eco1`` (with ``GRADE=1g2`` for the faster grade) and each ECO's
sign-off run, on the databases of runs o4 (1.06 GHz) and o5 (1.2 GHz), commit f9f5266. All
are estimates (see Estimates).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz, o4
     - 1.2 GHz, o5
   * - ``core_clk`` insertion without derate, min / mean / max (skew), SS
     - 187.6 / 252.0 / 289.7 (102.0) ps over 12,911 pins
     - 208.9 / 253.0 / 295.8 (86.9) ps over 12,911 pins
   * - same at TT
     - 144.1 / 198.8 / 233.4 (89.3) ps
     - 161.1 / 200.0 / 236.9 (75.8) ps
   * - same at FF
     - 121.8 / 172.0 / 206.2 (84.4) ps
     - 136.6 / 173.4 / 211.5 (74.9) ps
   * - ``cfg_clk`` insertion, SS / TT / FF, max (skew)
     - 151.3 (22.7) / 115.6 (18.1) / 97.5 (15.8) ps over 287 pins
     - 145.4 (12.0) / 111.0 (10.6) / 93.7 (10.4) ps over 287 pins
   * - mean arrival for the port budgets at SS (sign-off), ``core_clk`` / ``cfg_clk``
     - 245.6 / 138.8 ps (release 1.1, r4: 245.7 ps for ``core_clk``)
     - 246.8 / 137.2 ps (f13, the released database: 246.6 / 137.3 ps)
   * - ``cfg_clk`` window against ``core_clk`` at the pins (``domain-window``)
     - 24.1 ps before to 115.6 ps after
     - 18.0 ps before to 114.4 ps after (f12 and f13: 22.9 ps before, 114.7 ps after)
   * - Liberty views against the block, SS and FF, late and early, 10, 20 and 46.08 fF
     - within 0.0 ps on 568 arcs
     - within 0.0 ps on 568 arcs
   * - delay-line read (``memory-map``)
     - setup +394.9 to +431.8 ps at SS, hold at least +224.6 ps at FF
     - setup +276.7 to +335.1 ps at SS, hold at least +230.6 ps at FF
   * - power at SS (sign-off), of which macros / clock / leakage
     - 118.3 mW: 90.0 / 12.5 / 2.86 mW
     - 126.8 mW: 94.9 / 13.9 / 2.88 mW

The port budgets, the pins and the LEF are those of release 1.1 (each ECO's LEF is byte for
byte its grade's released one). The ECO's new cfg_clk to core_clk path, from ``ctrl_q[2]`` to
the front set, holds +64.6 ps at FF at 1.06 GHz and +79.1 ps at 1.2 GHz, more than the early
window of either grade.

At 1.06 GHz the window of release 1.1 (23.5 ps before core_clk) still holds; o4 allows 24.1
ps. **At 1.2 GHz the ECO narrows the window's early side from 22.9 to 18.0 ps**: the limit is
now a core_clk to cfg_clk setup path at SS, from the core reset synchronizer through the
released read-data logic and the ECO's OR gate that merges ORDER into ``s_axi_rdata[2]``'s
next state (+69.5 ps on f13, +18.0 ps on o5). A chip that lets cfg_clk reach the block more
than 18.0 ps before core_clk must take release 1.1 of the 1.2 GHz grade, or wait for an ECO
that merges the read bit ahead of the released logic's last gates.

Scan chains
~~~~~~~~~~~

The three new flops join the existing chains, each in a segment on its own clock, so no
lockup latch is added:

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - chain
   * - ``ctrl_q[2]`` (CTRL.ORDER)
     - cfg_clk
     - chain 0, in its cfg_clk segment beside ``ctrl_q[1:0]``
   * - ``front_order`` (front shadow set)
     - core_clk
     - a core_clk segment
   * - ``back_order`` (back shadow set)
     - core_clk
     - a core_clk segment

The chains of release 1.2 are longer than those in the table above (Scan), so the tester needs
the new lengths and patterns made on the ECO's netlist. Lengths in flops, from
``sim-scan-shift`` on each ECO's final netlist (every chain flushed with no mismatch), and the
place of each new flop counted from the chain's ``scan_out`` end (a walk of the final
database):

.. list-table::
   :header-rows: 1

   * - chain
     - 1.06 GHz, run o4
     - 1.2 GHz, run o5
   * - 0
     - 1,648 (``ctrl_q[2]`` 1,476th)
     - 1,648 (``ctrl_q[2]`` 1,483rd)
   * - 1 to 3
     - 1,647 each
     - 1,647 each
   * - 4
     - 1,647
     - 1,648 (``back_order`` 806th)
   * - 5
     - 1,649 (``front_order`` 10th, ``back_order`` 802nd)
     - 1,648 (``front_order`` 144th)
   * - 6
     - 1,647
     - 1,647
   * - 7
     - 1,648
     - 1,648

The longest chain holds 1,649 flops at 1.06 GHz (one more than in release 1.1) and 1,648 at
1.2 GHz (as in release 1.1); no chain grew by more than two flops (0.12%). Every new flop sits in a segment of its own clock, so no lockup latch was added.

Spare cells
~~~~~~~~~~~

The ECO also places groups of spare cells for later metal-only changes, about one group per
25 x 25 um of standard-cell rows, spread over the logic area and the macro channels. Every
group holds the same cells:

- two NAND2, two NOR2 and two inverters
- one AOI21
- one AO22, which serves with one of the inverters as a 2:1 multiplexer, since the ASAP7
  library has no MUX2 cell
- one scan flop
- one tie-low cell

The name of every spare cell begins with ``spare_``. Each input and clock pin of a group is
tied low, and every output is left open. The spare flops are not stitched into the chains,
and the scan shift simulation and the floorplan check leave them out of their count of scan
flops by name.

Each group's place is the mean of its ten cells' origins (um from the die's lower-left
corner), as ``flow/order_eco.tcl`` writes it to ``reports/spare_cells.txt`` of the ECO's
folder. The cells of group ``g`` are named ``spare_<g>_*``: ``spare_<g>_tie``,
``spare_<g>_nand2_0`` and ``_1``, ``spare_<g>_nor2_2`` and ``_3``, ``spare_<g>_inv_4`` and
``_5``, ``spare_<g>_aoi21_6``, ``spare_<g>_ao22_7`` and ``spare_<g>_sdfh_8``.

.. list-table::
   :header-rows: 1

   * - group
     - 1.06 GHz, o4: x, y (um)
     - 1.2 GHz, o5: x, y (um)
   * - 0
     - 14.71, 112.81
     - 14.60, 113.08
   * - 1
     - 33.83, 90.77
     - 33.93, 90.80
   * - 2
     - 37.34, 112.51
     - 37.23, 112.62
   * - 3
     - 58.85, 37.45
     - 58.61, 37.15
   * - 4
     - 58.95, 62.64
     - 58.83, 62.72
   * - 5
     - 61.38, 89.61
     - 60.98, 89.50
   * - 6
     - 62.87, 112.48
     - 62.64, 112.83
   * - 7
     - 87.31, 94.88
     - 87.38, 94.61
   * - 8
     - 90.83, 109.57
     - 90.45, 109.59
   * - 9
     - 106.62, 37.56
     - 106.64, 37.26
   * - 10
     - 106.27, 62.26
     - 107.03, 63.07
   * - 11
     - 110.01, 89.37
     - 110.34, 89.42
   * - 12
     - 112.07, 112.75
     - 112.00, 112.59
   * - 13
     - 138.10, 93.77
     - 138.61, 93.96
   * - 14
     - 136.56, 113.62
     - 137.34, 112.51
   * - 15
     - 154.94, 37.61
     - 155.47, 37.72
   * - 16
     - 155.08, 62.32
     - 154.80, 62.51
   * - 17
     - 159.74, 89.99
     - 159.90, 90.83
   * - 18
     - 162.27, 112.51
     - 163.16, 112.27
   * - 19
     - 189.50, 92.72
     - 189.46, 92.91
   * - 20
     - 187.37, 112.70
     - 187.61, 112.83
   * - 21
     - 209.39, 91.23
     - 209.31, 90.58
   * - 22
     - 212.18, 113.16
     - 212.59, 112.75
   * - 23
     - 233.67, 38.50
     - 233.65, 38.58
   * - 24
     - 238.46, 62.72
     - 238.14, 62.37
   * - 25
     - 237.96, 87.70
     - 237.79, 87.72
   * - 26
     - 237.43, 112.86
     - 237.14, 112.70

Release 1.3: the metal-only ECO
-------------------------------

This section records an earlier release. Its ``make`` targets with ``ECO=`` run in a
checkout of f3ebb30, where the ECO stages still belong to the build.

Release 1.3 repairs the two costs of release 1.2's ECO with the spare cells that release 1.2
placed and with metal alone. No cell is added, moved, resized or removed, fill included, and
the function, the pins, the LEF and the chains are release 1.2's. ``make ECO=eco2`` (with
``GRADE=1g2`` for the faster grade) builds it in ``build/dmdn_eco2`` or
``build/dmdn_1g2_eco2`` from the grade's eco1 database, and ``signoff/dmdn_eco2.toml`` and
``signoff/dmdn_1g2_eco2.toml`` judge it.

- The core reset synchronizer's last stage drives exactly its release 1.1 pins again. The
  ECO's shadow bits take the block's reset from a leaf of the released reset tree, which the
  stage finds by its function, through an inverter of the nearest spare group. The leaf
  already carries the ``test_mode`` bypass, so no mode changes.
- ORDER joins ``s_axi_rdata[2]`` through a spare AO22 on the term of the released read logic
  that reads GAIN_L2 bit 2, ahead of the logic's last gates, so the core_clk to cfg_clk paths
  into ``s_axi_rdata[2]`` end in released gates as in release 1.1. The ECO's OR gate and the
  reset tap buffer stay in place with their inputs tied low.
- Nets that release 1.2 added beside the synchronizer's worst paths were routed again away
  from them, and so were a few neighbours of the new wires.

Figures after the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make handoff ECO=eco2`` (with ``GRADE=1g2`` for the faster grade) and each eco2
sign-off run, on the databases of runs m7 (1.06 GHz) and m8 (1.2 GHz), commit f752b86's stage
on release 1.2's eco1 databases. Release 1.3 is not signed off from an empty folder yet. All
are estimates (see Estimates).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.06 GHz, m7
     - 1.2 GHz, m8
   * - ``cfg_clk`` window against ``core_clk`` at the pins (``domain-window``)
     - 24.1 ps before to 115.7 ps after (release 1.1: 23.5 ps before)
     - 23.4 ps before to 114.4 ps after (release 1.1: 22.9 ps before)
   * - what bounds the early side
     - cfg_clk to core_clk hold, ``reg_gain_l1[24]`` to ``u_seq.front_gain_l1[24]``
     - cfg_clk to core_clk hold, ``clear_mask[1]`` to ``status_error[1]``; the core_clk to
       cfg_clk setup path into the read data is +28.6 ps
   * - ``core_clk`` insertion without derate, min / mean / max (skew), SS
     - 187.6 / 252.0 / 289.7 (102.0) ps over 12,911 pins
     - 208.9 / 253.0 / 295.8 (86.9) ps over 12,911 pins
   * - same at TT
     - 144.1 / 198.9 / 233.4 (89.3) ps
     - 161.1 / 200.0 / 236.9 (75.8) ps
   * - same at FF
     - 121.8 / 172.0 / 206.2 (84.4) ps
     - 136.6 / 173.4 / 211.5 (74.9) ps
   * - ``cfg_clk`` insertion, SS / TT / FF, max (skew)
     - 151.3 (22.7) / 115.6 (18.1) / 97.5 (15.8) ps over 287 pins
     - 145.4 (12.0) / 111.0 (10.6) / 93.7 (10.4) ps over 287 pins
   * - Liberty views against the block, SS and FF, late and early, 10, 20 and 46.08 fF
     - within 0.0 ps
     - within 0.0 ps
   * - delay-line read (``memory-map``)
     - setup +394.9 to +431.8 ps at SS, hold at least +224.6 ps at FF
     - as o5
   * - power at SS (sign-off)
     - 118.3 mW, clock 12.5 mW, leakage 2.86 mW
     - 126.8 mW, clock 13.9 mW, leakage 2.88 mW

The pins, the port budgets and the LEF are release 1.1's (each eco2 LEF is byte for byte its
grade's released one), and so are the insertion figures up to 0.1 ps: the ECO moved no clock
buffer, and the clock leaf nets that its router was free to move (two at 1.06 GHz, one at
1.2 GHz) changed none of these figures. A chip balanced on release 1.1's window can take release 1.3 in either grade.

Spare cells used
~~~~~~~~~~~~~~~~

Each grade used three cells of one group. Every other spare cell of the table above is left,
267 in each grade. The ECO's idle cells can serve a later change as well: the reset tap
buffer (``order_eco_3``), its NOR2 and AOI21 (``order_eco_4`` and ``order_eco_5``, the
AOI21's output open) and the OR2 (``order_eco_24``, inputs tied low and output open).

.. list-table::
   :header-rows: 1

   * - cell
     - 1.06 GHz
     - 1.2 GHz
   * - inverter of the core reset leaf
     - ``spare_8_inv_4`` (leaf ``net2811``)
     - ``spare_6_inv_4`` (leaf ``net4352``)
   * - AO22 of the read merge
     - ``spare_8_ao22_7``
     - ``spare_6_ao22_7``
   * - inverter of the read bit
     - ``spare_8_inv_5``
     - ``spare_6_inv_5``

Views and make targets
----------------------

Every view is built from the final database by ``make`` in a checkout of the release, with
``BUILD`` naming the build folder (``build/dmdn`` by default).

.. list-table::
   :header-rows: 1

   * - target
     - file under ``$BUILD``
     - contents
   * - ``make lef``
     - ``views/dmdn.lef``
     - outline, pins and obstructions (abstract)
   * - ``make liberty``
     - ``views/dmdn_ss.lib``, ``views/dmdn_tt.lib``, ``views/dmdn_ff.lib`` and the
       ``_min`` view of each
     - timing model per corner, late and early clock to output
   * - ``make netlist``
     - ``views/dmdn.v``
     - gate-level netlist with scan
   * - ``make spef``
     - ``views/dmdn.spef``
     - parasitics extracted from the final layout
   * - ``make sdc``
     - ``views/dmdn.sdc``
     - functional constraints as written for the final database
   * - ``make gds``
     - ``final.gds``
     - layout
   * - ``make sdc``
     - ``views/dmdn_shift.sdc``
     - shift-mode constraints as written for the final database
   * - ``make handoff``
     - ``reports/memory_map.txt``, ``domain_window.txt``, ``insertion_delay.txt``,
       ``abstract_compare_<corner>_<side>_<load>ff.txt``
     - the hand-off reports quoted here and in the memory map
   * - ``make views``
     - all of the above
     -

Release 1.2's and 1.3's views come from the same targets with ``ECO=eco1`` and ``ECO=eco2``
in a checkout of f3ebb30, each in the ECO's folder.

``make lef``, ``make netlist``, ``make spef`` and ``make sdc`` come from one session and are
built together.

Estimates
---------

The SRAM views are typical only. The flow and sign-off derate them by 10% each way, and every
figure that rests on them is an estimate:

- setup and hold slack, port timing and the Liberty models, wherever a path meets a macro
- insertion delay and skew, since the macro clock pins load the tree
- power and static drop, since the macros' power is their stated figure and not a model
