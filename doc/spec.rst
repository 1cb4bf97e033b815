Hayward-DMDN specification
==========================

Hayward-DMDN is the wavelet-domain joint demosaic and denoise block of the camera ISP.
One instance sits in each of the three pixel pipes. It takes Bayer samples in stripes of
1,024 columns, two 12-bit samples a cycle, and returns RGB pixels of 36 bits, two a cycle.
Inside, a quad transform turns each 2x2 Bayer quad into luma and two chroma channels, two
levels of LeGall 5/3 lifting split them into subbands, three shrink lanes soft-threshold the
details against a noise model, and inverse lifting rebuilds the image.

The block is one flat level, ``dmdn``, closed in ASAP7 at 1.06 GHz, with a second speed grade
at 1.2 GHz built from the same RTL on the same outline. Its ports and registers are in the
interface notes (:doc:`interface`). This document fixes the arithmetic bit for bit, the
memories and their port schedules, the timing of every row, the frame rules, the clocks and
resets, and the floorplan. The reference model in ``model/`` follows it exactly.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memory
     - rate
   * - row pairing
     - ``dmdn_row_pair``
     - one 256x64
     - one quad a cycle in odd rows
   * - quad transform
     - ``dmdn_haar``
     -
     - one quad a cycle
   * - forward level 1 (Y, C1, C2)
     - ``dmdn_fwd_l1``
     - one 256x64 each
     - one position per two cycles
   * - forward level 2
     - ``dmdn_fwd_l2``
     - one 256x128
     - one column per two cycles
   * - delay lines
     - ``dmdn_delay_lines``
     - four 256x128
     - write one word per two cycles, read one per four
   * - shrink
     - ``dmdn_shrink``, ``dmdn_shrink_lane``
     -
     - nine coefficients per four cycles
   * - inverse level 2
     - ``dmdn_inv_l2``
     - one 256x128
     - one column per two cycles
   * - inverse level 1 (Y, C1, C2)
     - ``dmdn_inv_l1``
     - one 256x64 each
     - one position per four cycles
   * - RGB reconstruction
     - ``dmdn_rgb``
     -
     - two pixels a cycle
   * - control
     - ``dmdn_sequencer``, ``dmdn_axil_regs``
     -
     -

Thirteen macros are used, of the fourteen allowed.

Names used below:

- A *Haar row* h is the row of quads made from input rows 2h and 2h+1. A frame of H input
  rows has R = H/2 Haar rows, J = H/4 level-1 rows and K = H/8 level-2 rows.
- A *position* is one of the 256 level-1 columns (n = 0 to 255) or 128 level-2 columns
  (q = 0 to 127).
- A *tick* is a core_clk cycle in which the pipeline advances (see `Common advance`_). With
  no stall, ticks and cycles are the same.

Arithmetic
----------

Every operation below is on signed integers. ``>>>`` is an arithmetic right shift, that is a
division rounded towards minus infinity. ``sat14(x)`` limits x to -8,192 to 8,191 and
``clamp(x)`` limits it to 0 to 4,095. No other step saturates or wraps, because the ranges
derived in `Widths`_ hold for every input.

Quad transform
~~~~~~~~~~~~~~

Beat b of input row i carries samples (i, 2b) in bits 11:0 and (i, 2b+1) in bits 23:12. Quad
q of Haar row h holds a = (2h, 2q), b = (2h, 2q+1), c = (2h+1, 2q) and d = (2h+1, 2q+1).
The CFA phase (CTRL.CFA_PHASE) names the red sample:

.. list-table::
   :header-rows: 1

   * - phase
     - pattern
     - R
     - G1 (on the red row)
     - G2 (on the blue row)
     - B
   * - 0
     - RGGB
     - a
     - b
     - c
     - d
   * - 1
     - GRBG
     - b
     - a
     - d
     - c
   * - 2
     - GBRG
     - c
     - d
     - a
     - b
   * - 3
     - BGGR
     - d
     - c
     - b
     - a

The three channels are

- Y = ((R + G1 + G2 + B + 2) >>> 2) - 2048
- C1 = (R - B) >>> 1
- C2 = (R + B - G1 - G2) >>> 2

Each lies in -2,048 to 2,047. The diagonal residue G1 - G2 is the green imbalance. Its
correction sets it to zero, so it is not carried further. Luma is centred on zero so that
every level-1 coefficient fits 14 bits.

Lifting
~~~~~~~

Both levels use the reversible LeGall 5/3 lifting steps with whole-sample symmetric
extension. For a sequence x[0] to x[N-1], N even:

- predict: d[n] = x[2n+1] - ((x[2n] + x[2n+2]) >>> 1), with x[N] taken as x[N-2]
- update: s[n] = x[2n] + ((d[n-1] + d[n] + 2) >>> 2), with d[-1] taken as d[0]

and the inverse:

- x[2n] = s[n] - ((d[n-1] + d[n] + 2) >>> 2), with d[-1] taken as d[0]
- x[2n+1] = d[n] + ((x[2n] + x[2n+2]) >>> 1), with x[N] taken as x[N-2]

A level transforms each row horizontally (512 quads give 256 s and 256 d per channel at level
1; 256 LL1 samples give 128 and 128 at level 2), then each of the resulting columns
vertically. The column made of the s values is the L column and the one of d values the H
column. The vertical step on the L column gives LL (its s) and LH (its d); on the H column it
gives HL and HH.

The frame height is a multiple of 8, so every vertical sequence has an even length, and the
last row of a level is always odd.

Vertical lifting in a stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engines see one row at a time. Each keeps two fields, F0 and F1, per column in its macro.
For the forward step, with X the column's value in row h of R rows (R even):

.. list-table::
   :header-rows: 1

   * - row
     - reads
     - computes and emits
     - writes F0, F1
   * - h = 0
     -
     -
     - X, 0
   * - h odd, h < R-1
     - Xe = F0, Dp = F1
     -
     - P = 2X - Xe, A = 4Xe + Dp + 2
   * - h = 2m+2, even
     - P = F0, A = F1
     - D = (P - X + 1) >>> 1, S = (A + D + (m = 0 ? D : 0)) >>> 2, emits row m as (S, D)
     - X, D
   * - h = R-1
     - Xe = F0, Dp = F1
     - D = X - Xe, S = (4Xe + Dp + D + 2) >>> 2
     - S, D
   * - h = R (virtual)
     - S = F0, D = F1
     - emits row R/2 - 1 as (S, D)
     -

These rows give the same S and D as the lifting equations. P and A fold the three terms of a
predict and update into two fields, so one 64-bit word holds the state of both columns of a
level-1 position. The virtual row R is not an input row. It is the time slot in which the
regular schedule would have emitted the last row, so the last row leaves on time.

The inverse step at level 1 keeps E (the last even row) and D per column. Output Haar row r
of R:

.. list-table::
   :header-rows: 1

   * - output row
     - reads
     - outputs
     - writes E, D
   * - priming (before r = 0), with level-1 row 0 (S, D0)
     -
     -
     - S - ((D0 + D0 + 2) >>> 2), D0
   * - r even
     - E
     - E
     -
   * - r = 2m+1 < R-1, with level-1 row m+1 (S, D1)
     - E, D
     - Xo = D + ((E + Xn) >>> 1), where Xn = S - ((D + D1 + 2) >>> 2)
     - Xn, D1
   * - r = R-1
     - E, D
     - D + E
     -

Inverse level 2 keeps three fields per column and channel, all through ``sat14`` when
written: E (the even LL1' row), D and O (the odd LL1' row). With level-2 row k giving (S, D1)
for the column:

- k = 0: E = S - ((D1 + D1 + 2) >>> 2), D = D1, O = 0
- k > 0: Xn = S - ((D + D1 + 2) >>> 2), O = D + ((E + Xn) >>> 1), E = Xn, D = D1, using the
  fields as read and Xn at full width (it passes through ``sat14`` only where it is stored)

LL1' row 2k is read from E after level-2 row k, and LL1' row 2k-1 from O after the same row.
The last row, 2K-1, is read as sat14(D + E) after the last level-2 row. The read-out applies
the inverse horizontal step of level 2 to the 256 column values of the row at full width,
and only then passes every sample through ``sat14``, so the odd samples are computed from
unsaturated even ones.

Shrink
~~~~~~

Each detail coefficient x (HL, LH or HH of a channel) is shrunk with a gain g from the
registers, the local coarse luma and the noise model (NOISE.SHOT and NOISE.READ):

- lum = clamp(Yc + 2048), where Yc is LL2 of the luma channel at the same level-2 position
  for level-2 details, and LL1' of the luma channel at the same position for level-1 details
- var = ((SHOT x lum) >> 8) + READ, at most 21 bits
- sigma = floor(sqrt(var)), 11 bits
- T = (g x sigma) >> 4, so g is a gain in steps of 1/16
- x' = x - T when x > T, x + T when x < -T, and 0 otherwise

LL2 and LL1' are not shrunk. A gain of 0 passes every coefficient unchanged.

RGB reconstruction
~~~~~~~~~~~~~~~~~~

Inverse level 1 gives Y', C1' and C2' for quad q (0 to 511) of an output Haar row. Chroma is
interpolated along the row, since no memory holds a previous row. For each chroma channel C:

- left pixel, column 2q: CL = (3C(q) + C(q-1) + 2) >>> 2, with C(-1) taken as C(0)
- right pixel, column 2q+1: CR = (3C(q) + C(q+1) + 2) >>> 2, with C(512) taken as C(511)

With t = Y' + 2048 and the pixel's interpolated C1 and C2:

- G = clamp(t - C2)
- R = clamp(t + C2 + C1)
- B = clamp(t + C2 - C1)

Both pixels of a column of the quad (rows 2h and 2h+1) take the same value.

The RGB stage registers the sums for R, G and B, clamps them and packs each pixel as
{R, G, B}, with R in the top 12 bits, or as {B, G, R} when CTRL.ORDER, taken from the back
shadow set (``back_order``), is 1. The select between the clamped red and blue sums sits in
front of the output beat register, so it adds no cycle.

Widths
~~~~~~

The ranges below follow from the input range by the equations above, taking each operand at
its extreme. They set the field widths.

.. list-table::
   :header-rows: 1

   * - value
     - range
     - width
   * - Y, C1, C2
     - -2,048 to 2,047
     - 12
   * - level-1 horizontal s and d
     - -4,095 to 4,095
     - 13
   * - level-1 details and LL1
     - -8,190 to 8,190
     - 14
   * - level-1 vertical fields P, A
     - -12,285 to 24,572
     - 16
   * - level-2 horizontal s and d
     - -16,380 to 16,380
     - 15
   * - level-2 details and LL2
     - -32,760 to 32,760
     - 16
   * - level-2 vertical fields P, A
     - -131,040 to 131,040
     - 21 (field), 18 used
   * - inverse level-1 fields E, D
     - -12,285 to 12,285
     - 16
   * - inverse level-1 outputs
     - -20,475 to 20,475
     - 16
   * - Y', C1', C2'
     - -51,188 to 51,188
     - 18

The shrink lanes take 18-bit coefficients. Level-1 details (14 bits) fit unchanged, as do
level-2 details (16 bits). The only saturation inside the transform is in inverse level 2,
whose word holds nine fields of 14 bits. Natural images keep far inside it. A synthetic
pattern whose level-2 values pass 8,191 is changed there, identically in the model.

Memories
--------

Every macro is single-ported. The wrappers (``dmdn_sram_256x64``, ``dmdn_sram_256x128``)
take a read request and a write request on separate pins and assert that the two never meet
in one cycle. Read data is used only in the cycle after the read, because the model returns
an unknown value after a cycle without ``ce_in``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - address
     - word layout
   * - ``u_row_pair.u_ram``
     - fakeram_256x64
     - quad pair, beat / 2
     - samples 4w to 4w+3 of the even row, 12 bits each, bits 47:0
   * - ``u_fwd_l1_{y,c1,c2}.u_ram``
     - fakeram_256x64
     - position n
     - L column F0 15:0, F1 31:16; H column F0 47:32, F1 63:48
   * - ``u_fwd_l2.u_ram``
     - fakeram_256x128
     - column, 2q (L) or 2q+1 (H)
     - channel c in bits 42c+41:42c, F0 in the low 21 bits
   * - ``u_delay.u_bank{0..3}``
     - fakeram_256x128
     - position n
     - detail i = 3c + s in bits 14i+13:14i (s: HL 0, LH 1, HH 2; c: Y 0, C1 1, C2 2)
   * - ``u_inv_l2.u_ram``
     - fakeram_256x128
     - column, 2q (L) or 2q+1 (H)
     - channel c in bits 42c+41:42c: E 13:0, D 27:14, O 41:28
   * - ``u_inv_l1_{y,c1,c2}.u_ram``
     - fakeram_256x64
     - position n
     - L column E 15:0, D 31:16; H column E 47:32, D 63:48

Level-1 row j of a frame goes to bank (B + j) mod 4, where B is the frame's bank base. The
base runs on from frame to frame (B of the next frame is B + J mod 4), so the spacing of four
level-1 rows between a write and the next write of a bank holds across a frame boundary.
Bits 127:126 of a delay-line word are zero. The memory map (:doc:`memory_map`) ties the
withdrawn 2048x39 instances to these banks.

The delay-line banks drive a 4:1 bank select without a register in between. The select,
driven by the bank index registered with the read, feeds one 126-bit capture register that is
loaded in the cycle after the read. That path, from the macro clock to the capture register,
is the delay-line read of one cycle.

Schedule
--------

Frame timeline
~~~~~~~~~~~~~~

Tick 0 of a frame is the tick in which its first beat (with ``s_pix_sof``) enters the
pipeline. Input row i (0 to H-1) takes its beat b in tick 512i + b, and rows follow each
other with no gap. Rows H to H+6 are virtual: the forward engines run their boundary and
flush steps in them and take no beats. The forward side of the frame ends at tick 512(H+7),
and the next frame can start there. That is the minimum vertical blanking, 3,584 idle
cycles between the last beat of one frame and the first beat of the next.

Haar row h is formed during input row 2h+1, one quad per tick, and forward level 1 runs on
it in the same burst. Level-1 row m leaves forward level 1 during Haar row 2m+2 (row R for
the last one), and level-2 row k leaves forward level 2 during Haar row 4k+6 (row R+2 for the
last one).

The output side runs L = 10,560 ticks behind. Output beat k (0 to 1,023) of output Haar row r
leaves the block in tick L - 1 + 1,024r + k, that is L + 1,024r + k cycles after the port
accepted the frame's first beat when nothing stalls. It carries pixels (2r, k) and
(2r+1, k). Inverse level 1 reads level-1 row j in output Haar row 2j-1, and row 0 in a
priming pass during the 1,024 ticks before output Haar row 0.

Latency
~~~~~~~

Output Haar row 4m+1 needs level-1 row 2m+1, whose LL1' needs level-2 row m+1, which leaves
forward level 2 during Haar row 4m+10 (input row 8m+21). Let P be the time from the last beat
of that input row to the first output beat of output Haar row 4m+1, through level 2 and back.
Then L = 10,240 + P. Two rules bound P:

- Inverse level 2 is busy every cycle of a level-2 burst, so the odd LL1' row can only be
  read after it. This needs P > F + Q, where F (at most 160 ticks) is the depth from the input
  pins to the last write of the burst into the inverse level-2 macro, and Q (at most 128) is
  the depth from a read of that macro to the output pins.
- The even LL1' row must be read before the next burst, and a delay-line bank must be read
  before it is written again. Both need P < 512.

We take P = 320, so L = 10,560. Per pixel the latency runs from L - 512 (pixel (2h+1, 0))
to L + 512 (pixel (2h, 1023)). The worst pixel waits 11,072 cycles, below the required 24
input rows plus 256 cycles (12,544). The bank margin is 512 - P = 192 ticks plus the
pipeline depths, which is the least time between the end of a read pass of a bank and the
start of the next write to it.

With this L, each level-2 burst falls in an even output Haar row, and delay-line read passes
fall only in odd output Haar rows and the priming pass. A level-2 burst and a delay-line read
pass never overlap.

Common advance
~~~~~~~~~~~~~~

Both schedules hold only while input and output keep the fixed offset L, so the whole
pipeline advances together. In every cycle one signal, ``advance``, decides whether all of
it moves. It is low when the input row in progress needs a beat and none is buffered, or when
the output has a beat to give and the output buffer is full. Otherwise it is high, and the
pipeline runs freely during blanking, the forward flush and the frame tail.

Small buffers at both edges keep ``advance`` a function of registers: a two-entry input
buffer behind ``s_pix_ready`` and a two-entry output buffer ahead of ``m_pix_valid``. Every
engine sits behind a clock gate whose enable includes ``advance``, and the macros are
clocked from those gated branches.

Port schedules
~~~~~~~~~~~~~~

Each engine gives a macro its reads and writes on a fixed pattern of ticks within a slot, so
that a read and a write never fall in one tick. The offsets of each pattern are set by the
pipeline in the RTL and are listed in the table below.

.. list-table::
   :header-rows: 1

   * - macro
     - when
     - reads
     - writes
   * - row buffer
     - even input row
     -
     - word w after beat 2w+1, one per two ticks
   * -
     - odd input row
     - word w ahead of beat 2w, one per two ticks
     -
   * - forward level 1
     - odd input row (Haar row burst)
     - position n, even tick of its two-tick slot
     - position n, odd tick, five ticks after its read
   * -
     - virtual Haar row R
     - position n, one per two ticks
     -
   * - forward level 2
     - burst of an emitting Haar row
     - column a, even tick of its two-tick slot
     - column a, odd tick, five ticks after its read
   * - delay-line bank being written
     - burst of Haar row 2j+2
     -
     - position n, one per two ticks
   * - delay-line bank being read
     - output Haar row 2j-1 (or priming)
     - position n, first tick of its four-tick slot
     -
   * - inverse level 2
     - level-2 burst (even output Haar row)
     - column a, even tick of its two-tick slot
     - column a, odd tick, five ticks after its read
   * -
     - odd output Haar row (LL1' read-out)
     - column a, one per four ticks
     -
   * - inverse level 1
     - priming pass
     -
     - position n, third tick of its four-tick slot
   * -
     - even output Haar row
     - position n, first tick of its four-tick slot
     -
   * -
     - odd output Haar row
     - position n, first tick (second reading of the state)
     - position n, third tick

Inverse level 2 answers two readers at different times: the level-2 burst (read and
write-back of every column, so its port is full for the 512 ticks of the burst) and the LL1'
read-outs of inverse level 1 (one column per four ticks). The burst comes in an even output
Haar row and the read-outs in odd ones, so the two never meet.

Shrink capacity
~~~~~~~~~~~~~~~

Each position brings nine details (three channels by HL, LH and HH) in a slot of four
ticks: a delay-line word during a read pass, or a level-2 position during a burst. Detail
i = 3c + s goes to lane i mod N in tick i div N of the slot, for N lanes. Four lanes use
three ticks of the slot and three lanes use three ticks too, so both keep two pixels a cycle.
The demand averages 1.41 coefficients a cycle (1.125 for level 1 and 0.28 for level 2) and
peaks at 2.25, since the two kinds of pass never overlap.

.. list-table::
   :header-rows: 1

   * - lanes
     - slots used per position
     - capacity (coefficients a cycle)
     - pixels a cycle
   * - 4
     - 3 of 4 ticks
     - 4
     - 2
   * - 3
     - 3 of 4 ticks
     - 3
     - 2

``SHRINK_LANES`` in ``dmdn_pkg`` sets the lane count, and ID[7:0] reads it. Both counts were
synthesized with the rest of the RTL unchanged (run p2 in ``runs/``): 60,781 cells with four
lanes and 57,785 with three. Three lanes carry two pixels a cycle as four do and come nearer
the requirements' estimate, so the block is built with ``SHRINK_LANES`` = 3.

.. list-table::
   :header-rows: 1

   * - cell count (taps and fill excluded)
     - cells
     - source
   * - requirements' estimate
     - about 50,000 placed
     -
   * - synthesized, three lanes
     - 57,228
     - r1, synthesis (RTL at freeze)
   * - placed, before the clock tree
     - 59,682
     - r1, placement summary
   * - routed
     - 65,752
     - r1, sign-off placement check
   * - placed, before the clock tree
     - 59,769
     - r2 (p4), placement summary
   * - routed, released
     - 67,273
     - r3, release sign-off run (placement check)

The released block places about 35% more cells than estimated, of which about 7,500 are the
clock tree, hold buffers and electrical repair that came after placement (59,769 to 67,273);
the synthesized netlist alone is 14% over. The first netlist came near the
estimate (p1: 50,256 cells with three lanes), but it predates both the pipelining of the long
paths that p1 found and the flow's own synthesis script, which together gave 57,785 cells in
p2. Of the 13,178 flops, 13,174 are scanned. In r1 the scan stage added 577 cells net (the scan
enable tree, the scan-out buffers and one lockup latch), and placement with its electrical
repair added 1,877 more. No logic was added or removed to meet the estimate. The lane count is the
only size choice, and the figure above is what three lanes need at 1.06 GHz.

Frames
------

Parameters travel with the frame in two shadow sets, held in core flops:

- The front set loads from the registers in the cycle in which the port accepts the first
  beat of a frame, one cycle ahead of tick 0. It serves the quad transform (CFA phase), the
  forward schedule (frame height), the level-2 shrink (noise model and level-2 gains) and the
  bank base, and carries ORDER (``front_order``) to the back set.
- The back set loads from the front set when the frame's priming pass starts. It serves the
  level-1 shrink (noise model and level-1 gains), the inverse schedule, the bank base, the
  output framing and the RGB stage (``back_order``).

A register written during a frame therefore acts from the next start of frame. The priming
pass of a frame starts only after the previous frame's last output beat has entered the output
buffer, because the minimum blanking holds the two frames apart, and long before the next
start of frame can reload the front set. That beat may still wait at the port (``m_pix_ready``
low), but it was packed before the back set changed. Every beat of an output frame therefore
leaves with the ORDER that its start of frame took. The exact outcome of a write that meets
the first beat of a frame is given in the interface notes (Parameters and frames).

Start of frame and malformed input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- While the forward side is idle, the block accepts beats. A beat with ``s_pix_sof`` starts a
  frame. A beat without it is dropped and sets ERROR.SOF_MISSING.
- From the last beat of a frame to the end of its forward flush, ``s_pix_ready`` is low. A
  start of frame offered then waits at the port, so every frame keeps the same latency.
- Rows are counted, not delimited. Each row takes exactly 512 beats. A beat whose
  ``s_pix_eol`` disagrees with that count (set before beat 511, or clear on beat 511) sets
  ERROR.ROW_LENGTH and is used as data in its counted place.
- A beat with ``s_pix_sof`` inside a frame sets ERROR.SOF_EARLY and is used as data.
- A frame height below 32 rows is taken as 32. The height counts in steps of 8.

The output frame starts with ``m_pix_sof`` on beat 0 of output Haar row 0, and each row pair
ends with ``m_pix_eol`` on its beat 1,023.

Clocks, resets and modes
------------------------

core_clk runs at 1.06 GHz (943.4 ps), or at 1.2 GHz (833.3 ps) in the faster speed grade.
cfg_clk is core_clk divided by 2 upstream, with rising edges aligned, so the two are timed
together and no synchronizer sits between them. The constraints derive cfg_clk's period as
twice core_clk's, because two separately rounded periods (833.3 and 1,666.7 ps) would leave
the timer no common period for the paths between them. The port budgets are the same in
picoseconds in both grades, since the neighbours' delays do not shrink with the clock, and
every latency in cycles is the same.

Configuration enters core_clk only through the front shadow set. Status returns to cfg_clk
as plain timed paths from core flops. Core events (errors, frame counts) are held in core
flops and read as status. A write that clears ERROR bits toggles a cfg flop, and the core
acts on the toggle once, so a strobe that lasts two core cycles acts once.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are active low. Each passes through a two-stage
synchronizer in its own domain that is not cleared asynchronously, so both assertion and
release reach the logic on a clock edge and every path from the synchronizer is an ordinary
timed one. Only ``s_axi_bvalid`` and ``s_axi_rvalid`` also take ``cfg_rst_n`` from the pin
(see the interface notes, Resets). The synchronizer flops are the only unscanned flops, and
``test_mode`` bypasses them. All other flops take a synchronous reset or none. Every clock
gate's enable is ORed with its domain's in-reset flag, so the reset reaches flops behind a
closed gate.

Each reset must stay asserted for at least 4 cycles of its own clock (core_clk for
``core_rst_n``, cfg_clk for ``cfg_rst_n``). Two cycles pass through the synchronizer, the
gate latch takes one more edge, and the flops take the reset on the next.

- Core reset alone clears the pipeline, the buffers, the sequencer, the shadow sets and the
  status. A frame in flight is lost. ``s_pix_ready`` and ``m_pix_valid`` are low from the
  edge at which the synchronized reset asserts until it is released. An AXI access to
  STATUS or ERROR waits until the core leaves reset. The registers keep their values.
- Cfg reset alone returns the cfg registers to their reset values and holds the AXI ready
  and valid outputs low. STATUS and ERROR are core flops and keep their values. The core
  keeps its frame and its shadow sets. ``s_pix_ready`` is low while cfg is in reset, so an
  input row in progress stalls, and the output runs on as far as the schedule allows without
  input. The next frame takes the reset values.
- With both asserted, both sides reset. After release, ``s_pix_ready`` rises only when both
  domains are out of reset.

Modes
~~~~~

- ``func``: ``scan_en`` = 0 and ``test_mode`` = 0.
- ``shift``: ``scan_en`` = 1 and ``test_mode`` = 1, both clock ports at 100 MHz.

Full scan uses eight chains of equal length within 1%, stitched by location, with a lockup
latch wherever a chain changes clock tree. The clock gates' test enables take ``scan_en``.

Clock gates
~~~~~~~~~~~

There is one gate per engine (row buffer, each forward and inverse engine, the delay lines,
each shrink lane, RGB) and one per register bank with a common enable, all from
``dmdn_clock_gate``. The SRAM clock pins hang on the gated branches of their engines, which
belong to the register tree. Insertion delay must stay at most 350 ps at SS to every register
and macro clock pin, so that the block balances with its neighbours on the same root.

Clock tree
~~~~~~~~~~

Both clock ports enter at the middle of the north edge (core_clk at x = 133.6 um). Every clock
gate is placed in the band, within about 70 um of the ports, and each gated branch spreads over
its engine's region down to the macro row. The farthest clock pins are registers in the south
corners and the clock pins of the outer macros, about 250 um from the root along the wires.

The tree has three parts:

- The trunk runs from the root buffer (BUFx24 SLVT) at the port to the clock gates and to the
  few registers on the free clock. The gates are ICGx3 SLVT, which take half the delay of the
  ICGx1 RVT that synthesis puts in.
- Each gate drives an H-tree of SLVT buffers at most 100 um apart. The global router keeps
  every clock net that drives only buffers and gates on M5 to M7, so trunk and branches are
  estimated with the resistance and capacitance of M5 and M6 (about 16 ohm and 0.17 fF per um).
- The leaves are BUFx12 SLVT buffers, each driving at most 20 sinks whose box measures at most
  30 um in width plus height. They are routed on M2 and M3 like any short net.

Leaf size
^^^^^^^^^

Every register and macro clock pin must see at most 60 ps at TT. At a clock pin the transition
is about the leaf buffer's own transition plus 2.9 times the Elmore delay of the leaf wire to
that pin. That fits the worst leaf of r1, whose buffer gave 33 ps, whose wire added 51 ps of
delay and whose far pin saw 182 ps. A BUFx12 driving 20 fF gives 20 ps at TT, so the leaf
wire may add at most (60 - 20) / 2.9 = 14 ps, and we size the leaves for 10 ps.

For n sinks of 0.5 fF in a box of width plus height d, the leaf wire is about
0.375 d sqrt(n) + d / 4 long, and the far pin lies about 0.65 d from the buffer along it. The
routed M2 and M3 leaves of r1 had 40 ohm and 0.165 fF per um. The Elmore delay to the far pin
is then about 40 x 0.65 d x C / 2, with C the sinks and the wire together.

.. list-table::
   :header-rows: 1

   * - sinks
     - d (um)
     - wire (um)
     - load (fF)
     - Elmore (ps)
     - transition at TT (ps)
   * - 30
     - 80
     - 184
     - 45
     - 47
     - 157
   * - 30
     - 40
     - 92
     - 30
     - 16
     - 66
   * - 30
     - 30
     - 69
     - 26
     - 10
     - 50
   * - 20
     - 40
     - 77
     - 23
     - 12
     - 54
   * - 20
     - 30
     - 58
     - 20
     - 8
     - 42

The first row is r1's cluster limit. We take 20 sinks within 30 um, which leaves room for
wires that route 30% longer than the estimate. The tree builder clusters only branches of
about 200 sinks or more, so the bottom nets of smaller branches are split after the build into
parts that meet the same rule, each part with a copy of its buffer at the same level.

Clock pin slew at each corner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SDC holds every pin on a clock path, the tree's own buffer inputs included, to 60 ps at TT
and to 85 ps at SS and FF. The flow times all three corners in one session under one SDC,
which then takes 85 ps, so neither the tree builder nor timing repair sees the TT limit. Nor
does the SS limit cover it: on the tree's upper nets, which span up to 170 um, the slew at a
buffer input is set by the wire and is nearly the same at TT as at SS. On release 1.4's routed
database 35 clock pins were over 60 ps at TT (worst clkbuf_sram_7/A, 81.6 ps) and one over
85 ps at SS (clkbuf_split_12/A, 85.3 ps).

Two kinds of load made those nets long. The copies of a split leaf buffer hang on the net that
fed the leaf, up to 100 um from its driver; where a gate-level net is split, the copies are
BUFx24 spread over the die on the root net. The SRAM clock buffers stand at the macros' clock
pins and are fed from the net above their nearest leaf, up to 95 um away.

The flow's survey (flow/clock_slew.tcl) judges every input pin of the clock network, found
from the clock ports through buffers and gates, at TT, SS and FF against its own corner's
limit. A net with a pin over gets one more level for all its loads: the loads are grouped by
the leaf rule (at most 20 within 30 um, width plus height), and each group gets a BUFx12 SLVT
halfway between the net's driver and the group's centre. Both wires are then about half as
long, and every load of the net passes one buffer more, so the net's loads stay balanced among
themselves. The survey runs three times:

- in the tree stage, on placement estimates with the trunk's wire, at 85% of the limits, up
  to three rounds, before the row-end rule and legalization. Against release 1.4's
  extraction, these estimates read buffer inputs from 7 ps high to 5 ps low;
- in the route stage, on global-route parasitics at the limits, before timing repair. These
  read up to 20 ps high against the same extraction;
- in the clock round after routing, on the routed extraction at the limits. The round routes
  the changed nets again and repairs no timing, so that the repair round after it times the
  new clock nets on their own extracted wires;
- in the repair round, on the clock round's extraction at the limits, as a last check.

``check-clock`` judges the same pins, at TT against 60 ps and at SS against 85 ps, each
corner in a session of its own, as sign-off times them. The flow's surveys load all three
corners in one session, whose readings are not those of a session with one corner: on r9's
database the repair round read the worst TT pin 3.3 ps above the TT-only reading, and a
session with SS and TT loaded read it 3.3 ps below (``runs/r9_f17_release.rst``).

In runs r8 and f16 the tree stage put a level on 12 and 10 nets (72 and 60 buffers) and took
the worst estimated TT slew from 87.1 ps to 49.2 and 50.9 ps. Two gate roots with 16 and 17
BUFx24 loads, ``clknet_0_u_haar.engine_clk`` and ``clknet_0_u_seq.front_clk``, read under
the margin there and over 60 ps later: at 1.06 GHz ``clknet_0_u_haar.engine_clk`` read
49.2 ps on placement estimates, 58.1 ps on global routes and 74.4 ps extracted. On such nets
the estimates read about 25 ps low, so the later surveys added their levels: in f16 the
route stage on ``clknet_0_u_haar.engine_clk`` and the repair round on
``clknet_0_u_seq.front_clk``, in r8 the repair round on ``clknet_0_u_haar.engine_clk``. A
level added in the repair round is timed there without wires and routed in the round's
incremental pass: in f16 hold at FF then missed by 2.0 ps on six scan-input endpoints in
sign-off, and in r8 one of the new nets stayed open (``runs/r8_f16_release.rst``). The
clock round (above) now adds such levels ahead of the repair round; runs r8 and f16 were built
before it existed.

In run r9 (1.06 GHz, with the clock round) the tree and route stages repeated r8's, the clock
round put 4 buffers on ``clknet_0_u_haar.engine_clk`` (74.4 ps extracted at TT) and routed
its 5 changed nets again, and the repair round found no clock pin over. On the final
database the worst clock pin reads 56.6 ps at TT and 59.5 ps at SS, both at
``clkbuf_4_5__f_u_seq.back_clk/A``, a load of the gate root ``clknet_0_u_seq.back_clk``
(16 BUFx24), and r9 gave SIGNOFF PASS.

Insertion delay
^^^^^^^^^^^^^^^

The farthest register lies in a south corner, about 70 um of trunk and 170 um of branch from
the root. Its budget at SS, with stage delays as the flow estimates them:

.. list-table::
   :header-rows: 1

   * - part
     - stages
     - delay (ps)
   * - port and root buffer
     - input driver, BUFx24
     - 70
   * - trunk to the gate, 70 um on M5 and M6
     - BUFx24, BUFx12
     - 75
   * - clock gate
     - ICGx3 SLVT
     - 20
   * - branch, 170 um on M5 and M6
     - two levels, BUFx24
     - 85
   * - leaf
     - BUFx12 with 20 fF, 8 ps of wire
     - 40
   * - total
     -
     - 290

The tree builder then delays the shallower branches ahead of their gates to meet the deepest
one, so the latest pins come later than this path. The macro clock pins hang on a buffer of
their own beside the pin, fed from the net that feeds the nearest leaf, so they see a leaf's
delay without its wire. The cap of
350 ps must hold on the routed wires, and the tree is built for at most 330 ps in the flow's
estimate.

Row ends beside macros
^^^^^^^^^^^^^^^^^^^^^^

A row that a macro cuts ends in the macro's halo, and the core M5 strap that would fall in the
halo is left out, so the rails at that end are fed from one side, up to one strap pitch
(5.4 um) away. Legalization moves a clock buffer whose tree location falls inside a macro to
the nearest row end, where several can stack. Clock buffers switch every cycle and draw the
most current of any cells; in f14, four of them within four rows at the east end of the
channel between delay-line banks 0 and 1 gave the worst static drop on VSS, 2.04%.

After the tree is legalized, a clock buffer within 2 um of a row end beside a macro keeps
3 um, centre to centre, from every other clock buffer in the two rows above and below it. If it
does not, it moves inward along its row to the first site that is 2 um clear of both ends and
3 um clear of the others, and the cells are legalized again ahead of timing repair. A buffer
with no such site in its row stays, and the stage log names it. On a copy of f14's signed-off
database the rule moved 18 buffers, and sign-off's VSS solver read 1.77% (wires left as they
were). Built with the rule, run f15 moved 18 and left 11, and its drop on VSS is 1.75%; run
r7, at 1.06 GHz, moved 25 and left 15, with 1.55% (estimates, as every drop figure).

Floorplan
---------

The die is a 2:1 rectangle and the core is the die less a margin m = 4.32 um on every side,
two steps of the 2.16 um grid that rows and M4 share. Utilization is standard-cell area
after scan insertion, taps excluded, over core area less macro area, and starts at 53%. The
macros take 13,342.6 um2: seven 256x64 at 16.72 x 42 um and six 256x128 at 16.72 x 84 um.

The die was sized once, at RTL freeze, and is fixed from then on. With h the core height the
core is (2h + 2m) by h, so a start at 53% needs::

    2h^2 + 2mh = macro area + cell area after scan / 0.53

The netlist at freeze has 8,246.2 um2 of cells, and scan swaps its 13,174 flops for scan
flops 0.0729 um2 larger, which gives 9,206.6 um2. Then h = 121.78 um, rounded up to 452 rows of
0.27 um:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 261.36 x 130.68 um (34,154.5 um2)
   * - core
     - 252.72 x 122.04 um (30,841.9 um2)
   * - core less macros
     - 17,499.4 um2
   * - cell area after scan
     - 9,206.6 um2
   * - utilization at the floorplan
     - 52.6%

These figures come from the floorplan report of run r1 (commit 5569d37). The floorplan script
now takes the die as given and reports the utilization measured on it. Repair at placement
and the clock tree add cells, so the same ratio reads 53.9% after placement and 58.3% routed
in r1. The project's floorplan check holds a placed database to 53% within 3 points and
reports the routed figure.

All thirteen macros stand in one row flush with the south core edge, in data-flow order from
west to east: row buffer over forward level 1 Y, forward level 1 C1 over C2, forward level 2,
delay-line banks 0 to 3, inverse level 2, inverse level 1 Y over C1, inverse level 1 C2.
Each 256x64 pair makes a column 84.48 um tall, about as tall as a 256x128. The two macros of a
pair stand 0.48 um apart, since the upper macro's lowest pin (``rd_out[0]``, 48 nm above its
edge) broke M4 spacing to the lower macro's obstruction when they abutted. Every macro is mirrored so
that its pin edge faces its own engine, and columns that face each other share a channel of at
least 10 um.

A channel opens wherever a pin edge faces a gap, and the backs of two columns abut. The ten
columns give six channels, which share the width that the columns leave, (252.72 - 10 x
16.72) / 6 = 14.25 um, rounded down to the 0.054 um site grid. Each channel is then
14.202 um wide, and 0.31 um stays free at the east core edge. Lower macros stand at
y = 4.32 um and upper ones at 46.80 um, so the row ends at 88.80 um and leaves a band of
37.56 um (at least 30 um) below the north core edge. Positions in r1, lower left corner of
each column:

.. list-table::
   :header-rows: 1

   * - column
     - macros
     - x (um)
     - orientation
     - pins face
   * - 1
     - row buffer over forward level 1 Y
     - 4.320
     - MY
     - east, channel shared with 2
   * - 2
     - forward level 1 C1 over C2
     - 35.242
     - R0
     - west, channel shared with 1
   * - 3
     - forward level 2
     - 66.164
     - R0
     - west, own channel
   * - 4
     - delay-line bank 0
     - 82.884
     - MY
     - east, channel shared with 5
   * - 5
     - delay-line bank 1
     - 113.806
     - R0
     - west, channel shared with 4
   * - 6
     - delay-line bank 2
     - 130.526
     - MY
     - east, channel shared with 7
   * - 7
     - delay-line bank 3
     - 161.448
     - R0
     - west, channel shared with 6
   * - 8
     - inverse level 2
     - 178.168
     - MY
     - east, own channel
   * - 9
     - inverse level 1 Y over C1
     - 209.090
     - MY
     - east, channel shared with 10
   * - 10
     - inverse level 1 C2
     - 240.012
     - R0
     - west, channel shared with 9

Rows are cut 1.08 um around every macro (the halo), with taps at the row ends. Each channel
carries a partial placement blockage over the height of the row, which holds its density to
70% and keeps it for the macro's own engine, the hold buffers at the macro inputs and the pin
escapes rather than logic passing by.

The band above the row is free of macros from the west pins to the east pins, so the pixel
flow and the 72-bit output bus cross no macro. It also holds the AXI logic, the registers and
the clock root. Bayer pins sit on the west edge and RGB pins on the east edge, both in the
band. AXI, clocks, resets and test pins are on the north edge.

Signals use M1 to M7. The grid has M1 and M2 rails and straps on M5 to M9, with the block's
supply pins on the M9 straps, and a grid of its own over every SRAM (see Power grid). The static drop must stay below 2% on each
rail at SS with the workload's activity and the macros' stated power (3 mW per 256x64, 5 mW
per 256x128).

Power grid
----------

The grid is sized for the sign-off power of r1's workload at SS (0.63 V), so 2% leaves
12.6 mV for each rail. Sign-off adds the stated SRAM figures to each macro's Liberty power
(3.0 mW at the workload), which gives the following loads.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - current per rail (mA)
   * - one 256x64
     - 6.0
     - 9.5
   * - one 256x128
     - 8.0
     - 12.7
   * - thirteen SRAMs
     - 90.0
     - 143
   * - block
     - 115.1
     - 183

Every layer from M5 up carries straps of its own, and each via array joins two straps that
cross. No via stack skips a layer, because the pad that a skipped layer gets takes the size
of the strap above it (a 1.6 um pad on M6, where the deck allows 0.64 um).

.. list-table::
   :header-rows: 1

   * - layer
     - grid
     - width (um)
     - pitch per net (um)
     - joined to
   * - M1, M2
     - core
     - 0.018
     - row rails
     - M5 by stacked vias
   * - M5
     - core
     - 0.12
     - 5.4
     - M6
   * - M5
     - SRAM
     - 0.408
     - 2.7
     - every M4 rail of the SRAM, and M6
   * - M6
     - core
     - 0.288
     - 5.4
     - M7 (cut pitch 0.078)
   * - M7
     - core
     - 0.544
     - 10.8
     - M8 (cut pitch 0.078)
   * - M8
     - core
     - 1.6
     - 12.0
     - M9 (cut pitch 0.114)
   * - M9
     - core, supply pins
     - 1.6
     - 5.4
     - feed points

The SRAM straps replace the core M5 straps over each macro and its halo, and stop 0.67 um
short of its pin edge. Over a 256x64 there are six straps of each net, 1.6 mA each, and they
meet its 54 rails of each net in 324 arrays of seven V4 cuts (2,268 cuts, against 330 to 440
in r1). A 256x128 has five or six straps of each net (2.1 to 2.5 mA each) and 545 to 660
arrays. The M8 pitch of 12 um puts one strap of each net 3 um from each feed row, so both
rails see feed rows 60 um apart. Signals keep M2 to M7. The M7 straps take 10% of its
tracks, and the SRAM straps 30% of M5 over the macros.

The feed points are two rows on every M9 strap, at the same net's M8 strap nearest
y = 30 um and 90 um (``[power]`` in the sign-off configuration), which gives 94 points for
each net and 1.9 mA each on average.

The expected drop is worked out for the densest column, the west 256x64 pair (19 mA over
16.72 x 84.5 um, 13.4 uA/um2), with sheet resistance per square from the kit's figures
(M4 0.487, M5 0.463, M6 0.380, M7 to M9 0.401) and per cut (V4 and V5 11.8, V6 and V7 8.2,
V8 6.3 ohm). Each strap is loaded evenly along its length and fed at the straps that it
crosses.

.. list-table::
   :header-rows: 1

   * - path
     - span (um)
     - drop (mV)
   * - M9 and M7 in parallel (1.16 ohm/sq), between the feed rows
     - 60
     - 7.0
   * - M4 rail between SRAM straps
     - 2.7
     - 0.05
   * - SRAM M5 strap between M6 straps
     - 5.4
     - 0.15
   * - M6 strap between M7 straps
     - 10.8
     - 1.4
   * - M7 strap between M8 straps
     - 12.0
     - 1.9
   * - V4 to V8 arrays
     -
     - 0.7
   * - total
     -
     - 11.2 (1.8%)

The figure is an upper bound, since M8 also spreads the column's current into the lighter
channels on either side. Below the lower feed row (23 to 29 um to the core edge) the M9
term is 6.4 mV in place of 7.0. The grid, built on r1's routed cells and analysed with r1's
sign-off power and these feed points, drops 1.40% on VDD and 1.56% on VSS (an estimate, since
the SRAM views are typical only).

Internal streams
----------------

The units talk over timed streams. Every engine takes the ungated core clock, the core
in-reset flag ``rst`` (synchronous, active high), ``advance`` and ``scan_en``, and clocks
itself from its own ``dmdn_clock_gate`` whose enable is ``advance | rst``. All timing below
is in ticks of those gated clocks. Each element carries its own row and position, so the
depth of a unit is its own affair, except where the latency budget below limits it.

Forward timeline (``ft_``, from the sequencer, one value per tick):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ft_run``
     - 1
     - the forward timeline runs in this tick
   * - ``ft_row``
     - 13
     - input row i, 0 to H+6 (rows from H on are virtual)
   * - ``ft_slot``
     - 9
     - tick within the row, 0 to 511
   * - ``ft_beat_valid``
     - 1
     - a beat is taken in this tick (``ft_run`` and i < H)
   * - ``ft_beat_data``
     - 24
     - the beat
   * - ``ft_rows_div8``
     - 9
     - frame height / 8 from the front set, at least 4
   * - ``ft_cfa_phase``
     - 2
     - CFA phase from the front set
   * - ``ft_bank_base``
     - 2
     - bank base from the front set

Level-1 stream (``l1_``, from forward level 1 to forward level 2 and the delay lines), one
element per position, at most one per two ticks:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``l1_valid``
     - 1
     - an element in this tick
   * - ``l1_virtual``
     - 1
     - element of the virtual LL1 row J, which carries no data and only paces level 2
   * - ``l1_row``
     - 11
     - level-1 row j, 0 to J
   * - ``l1_pos``
     - 8
     - position n
   * - ``l1_ll``
     - 3 x 14
     - LL1 of Y, C1, C2
   * - ``l1_detail``
     - 9 x 14
     - detail 3c + s

Level-2 stream (``l2_``, from forward level 2 to the shrink), one element per level-2
position, at most one per four ticks: ``l2_valid``, ``l2_row`` (k, 10 bits), ``l2_pos`` (q, 7
bits), ``l2_ll`` (3 x 16, LL2 of Y, C1, C2) and ``l2_detail`` (9 x 16).

Shrink groups (``dmdn_shrink``) take nine coefficients (18 bits each), nine gains, one luma
value, the noise model and a tag of 72 bits from one of two sources: level 2 (``l2_`` with
the front set) or level 1 (the delay-line read with the back set). At most one group arrives
in four ticks, and the two sources never offer one in the same tick. The shrunk group leaves
``SHRINK_LATENCY`` ticks later with its source bit and its tag.

Inverse timeline (``it_``, from the sequencer):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``it_run``
     - 1
     - the inverse timeline runs in this tick
   * - ``it_row``
     - 12
     - output Haar row r + 1 (0 is the priming pass, 1 to R the rows 0 to R-1)
   * - ``it_slot``
     - 10
     - tick within the row, 0 to 1,023
   * - ``it_rows_div8``
     - 9
     - frame height / 8 from the back set
   * - ``it_bank_base``
     - 2
     - bank base from the back set

The output stream (``ob_valid``, ``ob_data``, ``ob_sof``, ``ob_eol``) reaches the output
buffer exactly ``INV_LEAD`` ticks after the inverse timeline tick of the same row and slot.
The sequencer starts the inverse timeline so that beat 0 of output Haar row 0 leaves the
block in tick L - 1, L cycles after the port accepted the frame's first beat when nothing
stalls.

Releases 1.2 and 1.3
--------------------

Releases 1.2 and 1.3 delivered ORDER on release 1.1's layouts (r4 at 1.06 GHz, f12 at
1.2 GHz), first as a functional ECO and then as a metal-only repair of it with spare cells.
Their RTL, model and bench patches, stage scripts and sign-off configurations are kept in
``eco/``, outside the build. They apply to the RTL without ORDER and to the paths of
that time, so they run from a checkout of commit f3ebb30. The integration notes give their
figures.
