Design review
=============

The plan was reviewed against the requirements before design work began, and again when the
second set of cases below was raised. Each row gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. Tests are runs of the
testbench (``tb/dmdn_tb.sv``, named by their ``+test`` plusarg) unless stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Latency window. At a latency of 9,900 cycles the odd LL1' row is read from inverse
       level 2 during the level-2 burst of input row 8m+21, whose port is full, and a
       delay-line read pass meets the level-2 shrink burst (4.5 coefficients a cycle against
       four lanes).
     - serious
     - L = 10,240 + P with P = 320 (L = 10,560), between the bounds 10,240 + P and
       10,752 + P. Bursts fall in even output Haar rows and read passes in odd ones, so the
       shrink peak is 2.25 a cycle.
     - Port schedule in the specification. Every SRAM wrapper asserts that a read and a
       write never meet. ``workload`` checks L on every row pair and prints
       pixels_per_cycle and latency_cycles.
   * - Reset behind clock gates. A gate that opens only on its enable keeps a synchronous
       reset from its flops, and registered readies stay high on the edge at which reset
       asserts, so a beat or a write is accepted and lost.
     - serious
     - Gate enables ORed with the in-reset flag. Handshake outputs ANDed with the
       synchronized reset. Minimum reset length of 4 cycles of the domain's clock.
     - ``reset_core``, ``reset_cfg``, ``reset_both`` (values after reset, no handshake during
       reset). The four-state Icarus run.
   * - One shadow set. A start of frame after a short blanking reloads the parameters under
       the previous frame's last rows, which run about 20 rows behind.
     - moderate
     - Front set at start of frame, back set at the frame's priming pass, loaded from the
       front set.
     - ``frames`` (back-to-back frames at the minimum blanking with changed parameters).
   * - Reset hold-off across domains. Core leaves reset before cfg, and a start of frame in
       the gap loads shadows from registers still in reset. Core in reset alone: a status
       read returns flops held in reset.
     - moderate
     - ``s_pix_ready`` low while either domain is in reset. STATUS and ERROR accesses wait
       while core is in reset.
     - ``reset_both`` (released together and apart, access in the first cycle after),
       ``regs``.
   * - Events at half rate. A one-cycle core pulse is lost between cfg edges, and a cfg strobe
       lasting two core cycles acts twice.
     - moderate
     - Core events held as sticky bits in core flops. Clears cross as a toggle that the core
       acts on once.
     - ``malformed`` (errors injected at both core phases, bits read back and cleared once).
   * - Delay-line read register. Registering ``rd_out`` in the wrappers and again after the
       bank select made a two-cycle read and added 468 flops.
     - moderate
     - Banks feed the 4:1 select unregistered, into one capture register in the cycle after
       the read.
     - Timing of each bank's path to the capture register at SS, listed in the memory map.
   * - Latency definition. With both rows of a pair leaving together, the latency of the
       pixels of one row spans 1,024 cycles.
     - moderate
     - L counted from the first beat of the even input row. The requirement is held at the
       worst pixel, L + 512 = 11,072, against 12,544.
     - ``workload`` prints latency_cycles for the worst pixel and checks L on every row
       pair.
   * - Floorplan. Macros on both edges of a core 119 to 125 um tall leave no straight band.
     - serious
     - All macros in one row flush south, 256x64 in stacked pairs. The band above holds the
       pixel flow, AXI and the clock root.
     - The floorplan check in CI and the layout picture in ``runs/``.
   * - Utilization. The stated core gave 44.7%, not 53%, and signoff's utilisation_pct counts
       the macros.
     - serious
     - Utilization defined as cell area over core less macros. Die 2:1, core = die less a
       uniform margin, sized by the floorplan script from the synthesized area.
     - The utilization script at floorplan.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Bank reuse across frames. With the bank index restarting at each frame, the first
       level-1 rows of a frame that starts right after the flush go to the banks still holding
       the previous frame's last unread rows (height 1,080, level-1 rows 268 and 269).
     - serious
     - The bank base runs on across frames and travels with the frame to the read side.
     - ``frames`` (back-to-back frames at the minimum blanking, heights not divisible by 16).
   * - Asynchronous reset assertion reaches running logic through the handshakes: a reset of
       one domain falls inside the setup window of the other domain's flops.
     - serious
     - Reset synchronizers assert and release on the clock edge. Their outputs are timed as
       ordinary paths, and the minimum reset length covers the two stages.
     - Timing of the synchronizer outputs in both modes. ``reset_core``, ``reset_cfg``.
   * - No common stall rule. Forward engines following input and inverse engines following
       ``m_pix_ready`` drift apart and overwrite unread details or move a level-2 burst.
     - serious
     - One ``advance`` for the whole pipeline. It waits for input only in a real input row,
       and for the output only when a beat is ready and the buffer is full. It runs freely
       in blanking and the flush.
     - ``stalls`` (long and random gaps on both sides), ``workload``.
   * - Level-1 details need 14 bits. An alternating black and white pattern gives HH of
       -8,190, which wraps in 13 bits.
     - serious
     - Luma is centred on zero, and level-1 details and LL1 are 14 bits exact (nine in bits
       125:0 of a delay-line word). The withdrawn 39-bit words map to 42-bit fields.
     - ``extreme``.
   * - The first level-1 row of a frame is shrunk with the previous frame's parameters,
       because the back set loaded at the first output row pair.
     - moderate
     - The back set loads when the priming pass (level-1 row 0) starts. The minimum blanking
       keeps that pass at least 2.5 Haar rows after the previous frame's output.
     - ``frames``.

1.2 GHz grade
-------------

These cases were raised when the block was planned for core_clk at 1.2 GHz (833.3 ps) beside
the released 1.06 GHz grade. The fixes serve both grades and leave every latency in cycles as
it was.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Reset fan-out. At 833.3 ps, 95 setup endpoints fail on the last stage of the core reset
       synchronizer, which drives loads across the whole 261 x 131 um die. Nine of them are
       clock-gate enables (``advance | rst``) whose gated clock arrives 126 ps early.
     - serious
     - The synchronizer keeps one second stage, and the reset reaches the die through the
       buffer tree that timing repair builds for the grade's period. Sixteen second-stage
       copies on one first stage were built and routed (run f9) and met setup, but a
       synchronizer's first stage must feed one flop and nothing else, so that a late
       resolution cannot split the regions across two cycles, and the copies' test-mode
       bypass muxes put 20 loads on the ``test_mode`` net, over its slew limit.
     - ``reset_core`` and ``reset_both`` (handshakes low on the edge at which reset asserts,
       a transfer in the first cycle after release). The grade's crossings check and setup
       timing at SS.
   * - Pixel handshake across the die. ``m_pix_ready`` at the east pins decides, within one
       cycle, whether the next frame's first beat may be taken in the last flush tick, and so
       reaches ``s_pix_ready``'s register at x = 71.4 um. ``m_pix_valid`` comes from a flop at
       x = 139.0 um. At 833.3 ps both miss by 3 to 71 ps.
     - serious
     - The port opens for the last flush tick without regard to the output, and a register
       loaded from the output buffer's next state holds ``s_pix_ready`` low in a last flush
       tick that stalls. ``m_pix_ready`` then reaches only that register within the cycle.
       A bound on the output buffer from registered state alone was rejected, because the
       output is busy at the end of every flush and each start of frame would come one cycle
       late. ``m_pix_valid`` comes from its own copy of the head entry's valid flop. The ports
       behave as before, cycle for cycle.
     - ``workload``, ``frames`` and ``cfa`` (next start of frame taken at exactly the minimum
       blanking), ``stalls`` (random gaps on both sides). The grade's sign-off timing.
   * - Row count of the Bayer input. Synthesis folded ``s_pix_valid`` into the carry chain of
       the row incrementer, 14 gates after the port's 380 ps input delay, and the grade's first
       placements missed by 32 to 112 ps on ``u_pix_in.row[11:5]``. A register holding the
       row plus one moved the fold to that register (-91.2 ps).
     - moderate
     - The row count steps one cycle after the row's last beat, from a registered flag, so
       the accept condition only clears the count at a frame start. The count is read only
       together with beat 511, which never directly follows a step. Every port stays cycle for
       cycle as before.
     - An assertion in the input buffer that the count is never read in its step cycle, every
       bench run (each frame ends on its row count; a count stepped by two fails
       ``workload``, ``frames`` and ``stalls``), the grade's placement.

Output order ECO (release 1.2)
------------------------------

These cases were raised on the plan to add CTRL.ORDER to both grades as a functional ECO on
their released layouts, with the released RTL, testbench, flow scripts and hand-off tables in
view.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Released bench. ``regs`` writes all ones and patterns to CTRL and expects the value read
       back under a mask of 0x3. With ORDER in bit 2 the read returns 0x7 and the run fails, so
       the released runs cannot pass unchanged, and ``tb/`` is locked.
     - serious
     - The bench change is a patch in ``eco/`` that ``make`` applies to a copy in the ECO's
       build folder. It sets CTRL's writable mask to 0x7, passes ORDER from the register
       mirror to the model and adds a run for ORDER. The released runs must pass on the patched
       bench, and their figures go in the bench record. ``tb/`` stays as locked.
     - Bench and mutants of the ECO configurations on the patched copy. The locked bench,
       unchanged, on the released design.
   * - Scan. A spare flop left out of the chains fails the project's scan checks, which flag
       every scan flop outside a chain. ``ctrl_q[2]`` (cfg_clk) stitched into the nearest chain
       by location can land among core_clk flops with no lockup latch. Longer chains also
       change shift-mode timing at ``scan_out``.
     - serious
     - ``ctrl_q[2]`` joins the cfg_clk segment of chain 0 beside ``ctrl_q[1:0]``, and the two
       shadow flops join core_clk segments. Spare flops stay out of the chains and out of the
       checks by name (``spare_*``), and the released database still passes. The claim of equal
       behaviour with ORDER = 0 holds in functional mode only, and the integration notes give
       the new chain lengths.
     - ``sim-scan-shift`` and the floorplan check on the ECO database. Shift-mode sign-off.
   * - Configurations. The verdict and the project's own checks pointed at the released
       configurations. ``dmdn`` judged on a netlist with the ORDER logic fails its RTL check,
       and the views, the hand-off reports and the four-state run read the base build folder
       and the released RTL.
     - serious
     - ``dmdn`` and ``dmdn_1g2`` are judged on the released databases, ``dmdn_eco1`` and
       ``dmdn_1g2_eco1`` on the ECO databases, and each ECO has its own build folder. Views,
       hand-off reports, own checks and the four-state run (on the patched RTL) use the ECO's
       folder.
     - Four sign-off verdicts in every release run. Hand-off reports from the ECO folders.
   * - New cfg-to-core path. ``ctrl_q[2]`` (cfg_clk, about 90 ps insertion delay at FF) to
       ``front_order`` (core_clk, at least 137 ps at FF) fails hold on a short wire unless it
       is repaired. Repaired only to the ECO's 5 ps margin, it becomes the worst cfg-to-core
       hold path and narrows the handed-off ``cfg_clk`` window, which allows about 23 ps
       early.
     - serious
     - The ECO stage repairs hold on its new nets until the new path's hold slack at FF is at
       least the grade's window figure, and the domain window is measured again on the ECO
       database. The path from ``back_order`` to the output beat register stays a single-cycle
       path unless a proof or a bench assertion supports a multicycle exception.
     - Sign-off hold at FF and TT. ``domain-window`` on the ECO database.
   * - Memory. Each grade now has two whole-block detailed routes (released and ECO) of about
       25 to 27 GB each, on a 47 GB machine. r4's first route was killed when it ran beside the
       other grade's sign-off.
     - moderate
     - The routes of the two grades run one after the other, or behind one lock file. Each
       grade is given about twice r4's wall time.
     - Run records of the release runs with their stage times.

Found on the ECO runs
---------------------

Cases that the routed ECOs showed (runs o2, o4 and o5; records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Reset load. The ECO's reset gates loaded the core reset synchronizer's last stage,
       whose released paths to the front set, the clock-gate enables and ``m_pix_valid`` are
       among the block's worst: on o2 (1.06 GHz) a shrink lane's enable fell from +33.4 to
       +11.6 ps at SS.
     - moderate
     - A BUFx2 beside each synchronizer's last stage takes the ECO's loads (f9f5266). The pin
       that remains still costs 9.2 ps at 1.06 GHz (o4: +20.3 ps worst) and 13.7 ps at
       1.2 GHz (o5: +4.7 ps worst). Open: at 1.06 GHz the released gate after the
       synchronizer, ``_72076_`` (AO21 of ``test_mode`` and the raw port, or the last stage
       where ``test_mode`` is 0, as read from r5's netlist), already gives the block's
       active-low reset, the complement of the ECO's own reset term, so the shadow bits can
       take AND2(ORDER, a leaf of that reset tree off the binding paths) and the synchronizer
       keeps its released loads. The 1.2 GHz netlist's gate there (``_73625_``, an OA21) is
       not yet read. Release 1.3 (eco2) takes the reset from a leaf of each grade's tree, found
       by its function, so the last stage drives its release 1.1 pins again (next table).
     - Sign-off slack of ``dmdn_eco1`` and ``dmdn_1g2_eco1``; per-endpoint comparison of
       sign-off's ``sta.tsv`` against the released database.
   * - Read merge. ORDER reaches ``s_axi_rdata[2]`` through an OR gate after the released
       read logic, which also carries a core_clk to cfg_clk path from the core reset
       synchronizer. At 1.2 GHz that path falls from +69.5 to +18.0 ps at SS, and the
       cfg_clk window's early side from 22.9 to 18.0 ps.
     - serious for a chip that uses more than 18.0 ps of the window
     - Open. Of the 51.5 ps lost, 37.2 ps is the OR gate and the rest mostly the tap's load
       on the synchronizer (at 1.06 GHz that load added 6.1 ps on the QN alone). Merging the
       read bit ahead of the released logic's last gates, with the reset fix above, should
       bring the path back above the 22.9 ps window. Until then the integration notes give
       the ECO's window. Release 1.3 (eco2) merges the read bit through a spare AO22 ahead
       of the released logic's last gates (next table).
     - ``domain-window`` on o5.

Release 1.3: the metal-only ECO
-------------------------------

The plan for release 1.3 repairs the costs of release 1.2's ECO with the spare cells that
release 1.2 placed and metal alone. Its review and the trial runs m1 to m4 (records in
``runs/``) found these cases.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Base. A stage that stops when its start differs from a digest of the recorded eco1
       database leaves no eco2 database after a rebuild that drifts, as r5 drifted from r4.
       Two flops in adjacent rows (``even_hold[13]_reg`` and ``odd_hold[13]_reg`` of
       ``u_fwd_l2``'s third lane) came out mirrored the other way at the clock tree's last
       legalization (HPWL 337,948.3 against 337,948.2 um), with every stage input, the
       placement database and every figure before the mirroring step equal. Run alone on the
       same database, that step gave r5's result in a fresh session and r4's after the
       session had read and freed a database, so its outcome follows the process's memory.
     - serious
     - ``flow/spare_eco.tcl`` compares its start with ``runs/digest_o4.txt`` or
       ``runs/digest_o5.txt`` (``scripts/db_digest.tcl``), writes the result to its report
       and goes on. ``make ... ECO_FIXED_BASE=1`` stops it on a difference instead. The
       released stage scripts stay as they are, so a rebuild may again differ by a few
       mirrored cells.
     - The stage report and the run records.
   * - Targets without a check. o5 passed sign-off with +4.7 ps and an 18.0 ps window, since
       the slack check needs only 0 and ``domain-window`` failed only below 0.
     - serious
     - A goal on ``setup_slack_ns`` in each eco2 configuration (0.0249 ns at 1.06 GHz, 0.013 ns
       at 1.2 GHz). ``domain-window`` takes a floor, release 1.1's early side (23.5 and
       22.9 ps), and failed with it on o5's database (18.0 ps). ``order-paths`` times every
       leg that the stage lists as rewired, with 15 ps of hold at FF. ``make signoff`` runs
       both for eco2.
     - Sign-off goals; the own checks in ``make signoff``.
   * - The 1.2 GHz path to ``m_pix_valid``. The plan put 6.8 ps of o5's loss on released nets
       that eco1's router moved. Their wires (``net1413`` after ``_98882_``, ``net2858``
       after ``place2858``) are the same in f13 and o5, point for point. The load they gained
       (2.15 to 2.46 fF, 11.24 to 12.61 fF) is coupling to two of eco1's own nets beside them:
       ``order_eco_net_38`` adds 2.2 fF to ``net2858`` and ``order_eco_net_46`` 0.2 fF to
       ``net1413``. Freeing the synchronizer's pin alone gave +13.4 ps (m2).
     - serious
     - The stage finds eco1's nets that run on the next track beside a net of the 20 worst
       paths from the synchronizer for a micron or more, routes them again, and keeps the
       path net's segments clear by one track while the router runs. Released path nets that
       eco1 lengthened by more than a micron are routed again as well (none at either grade).
     - The eco2 setup goal; the path before and after in the record.
   * - Held wiring. With every other net lent to the detailed router as special wiring, so
       that it moves nothing else, the router held its new wires to spacing but not to
       corner or end-of-line spacing against that wiring: m1 and m2 failed sign-off's
       routing and DRC checks on 6 and 4 corner-to-corner markers (20 nm on M2 and M3)
       between a new wire and a held one, and m3 and m4 on 12 and 6. The router's checker, run in
       the stage's own session, still saw the nets as the router had and found none.
     - serious
     - Each round routes in a session of its own and the router's checker then reads the
       tiles that the new wires cross in another, with every net in place. The other net of
       each marker is left free in the next round: it keeps its wire, is not held, and the
       router sees it under every rule and may move it. Up to four rounds.
     - Sign-off routing and DRC on eco2; the stage report lists every round.
   * - Router crash. With the held nets special, the detailed router crashed while writing
       pin access points back to the database.
     - moderate
     - The stage routes with ``-no_pin_access``, on the access points that eco1's route
       stored in its database.
     - The stage log.
   * - Scan mode. The plan said the shadow bits would follow the reset tree's ``test_mode``
       bypass after the change. The ECO's own reset term already is
       ``!(test_mode ? raw : stage2)``, which is the complement of the released tree, so no
       mode changes. The spare groups hold no buffer.
     - minor
     - No scan-mode claim. The stage proves the leaf's function from the Liberty functions of
       the released gates over all eight values of ``test_mode``, the raw port and the last
       stage, and an inverter of the nearest spare group gives the active-high term. Hold on
       the rewired legs comes from the tree's own buffers.
     - Equiv and rtl on eco2, with ``test_mode`` a free port; ``order-paths``.
   * - Nets rerouted. A bound on ``nets_rerouted`` at the count of nets the stage changes
       fails, since sign-off counts every net whose wires moved.
     - moderate
     - The bound is sign-off's count on the trial runs with a margin for a rebuild, named as
       sign-off's count, and the record gives the stage's own count beside it.
     - The eco2 goals; the records.

Release 1.4
-----------

Release 1.4 takes CTRL.ORDER into the RTL and lays both grades out again, so these cases are
fixed in the RTL, the constraints and the bench rather than by an ECO.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - OUT_FRAME across a held last beat. With ``m_pix_ready`` low at frame 0's last beat, the
       pipeline runs on and frame 1's priming pass starts. OUT_FRAME was one flag, set by the
       priming start and cleared by a last beat, so frame 0's beat, leaving later, cleared it
       while all of frame 1 left (80 of 80 reads at 0 in the case that found it).
     - moderate
     - A count of the frames between priming start and last output beat, at most two, with
       OUT_FRAME registered as the count being above 0. The sequencer asserts that the count
       neither wraps nor goes below 0.
     - ``status_overlap``: HEIGHT 4, frame 1 at the minimum blanking, a 7,000-cycle hold from
       frame 0's last beat and STATUS read every 40 to 200 cycles against the interface
       notes. It fails on the release 1.2 RTL ("OUT_FRAME 0, expected 1").
   * - Response valids in reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` fell at the edge at
       which the synchronized cfg reset asserts, two cfg_clk edges after ``cfg_rst_n``, where
       AMBA AXI and ACE Protocol Specification (Clock and reset, Reset) wants them low for all
       of reset.
     - moderate
     - Both are their flop gated by the pin. The master shares the reset, so the fall reaches
       only logic that is in reset too. A bound of one core period from pin to pin in the
       functional SDC, with its reason. The synchronized reset stays out of these two gates:
       merged with it, synthesis folded the pin into the ready outputs' reset logic, where
       case analysis on ``test_mode`` no longer blocks it (-263 ps from ``cfg_rst_n`` to
       ``s_axi_awready`` after the clock tree, in a run stopped there).
     - ``reset_cfg``: four rounds with a write and a read waiting, the pin falling in either
       core cycle of a cfg cycle, and both valids sampled after every core edge and after
       the fall. It fails on the release 1.2 RTL. Sign-off's timing of the bound.
   * - ECO start. The metal-only ECO compared its start with the recorded eco1 database and
       went on after a difference, and its sign-off froze against a database that make
       rebuilds, so a drifted rebuild could pass sign-off with metal that does not fit
       release 1.2's masks.
     - serious
     - No ECO configuration stays in the build. Release 1.4 is a new layout of the RTL with
       ORDER, and the ECO stages and configurations are kept in ``eco/`` and run only from a
       checkout of f3ebb30.
     - ``make signoff`` signs off ``dmdn`` and ``dmdn_1g2`` only.
   * - CI on the delivered RTL. CI ran the bench on the released RTL, while the delivered
       function was that RTL with the ECO's patches, whose bench ran only under ``make
       signoff ECO=...``.
     - moderate
     - The delivered RTL is ``rtl/`` itself, so ``make ci`` runs lock, design, bench,
       coverage and mutants, and the four-state run, on it. The ``order`` run joins the bench
       lists of both grades.
     - ``make ci``.
   * - Port net after ``insert_buffer``. Placement marked the net object that it had read
       before ``insert_buffer`` as dont_touch, and ``insert_buffer`` hands that object to the
       loads, so test_mode's load net was marked and its port net was not. At 1.2 GHz the
       timing repair after global route stopped on it (``ODB-0373``).
     - moderate
     - Placement reads the port's net again after ``insert_buffer`` and marks that one.
     - The route stage of run f14.
