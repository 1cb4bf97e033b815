Hayward-DMDN interface
======================

The block has a Bayer input stream on the west edge, an RGB output stream on the east edge,
an AXI4-Lite register slave and the clock, reset and test pins on the north edge. Both
streams are on core_clk and the registers on cfg_clk. This page gives what is seen at the
ports and registers. The arithmetic and the timing behind it are in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - pipeline clock, 1.06 GHz (1.2 GHz in the faster grade)
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, core_clk divided by 2, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - pipeline reset, active low, at least 4 core_clk cycles
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - register reset, active low, at least 4 cfg_clk cycles
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens every clock gate; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - eight scan chains
   * - ``s_pix_valid``, ``s_pix_ready``
     - in, out
     - 1, 1
     - core_clk
     - input handshake
   * - ``s_pix_data``
     - in
     - 24
     - core_clk
     - two Bayer samples, column 2b in bits 11:0 and 2b+1 in bits 23:12
   * - ``s_pix_sof``
     - in
     - 1
     - core_clk
     - first beat of a frame
   * - ``s_pix_eol``
     - in
     - 1
     - core_clk
     - last beat of a row (beat 511)
   * - ``m_pix_valid``, ``m_pix_ready``
     - out, in
     - 1, 1
     - core_clk
     - output handshake
   * - ``m_pix_data``
     - out
     - 72
     - core_clk
     - pixel (2h, k) in bits 35:0 and (2h+1, k) in bits 71:36, 12 bits per component (see
       `Output pixels`_)
   * - ``m_pix_sof``
     - out
     - 1
     - core_clk
     - first beat of an output frame
   * - ``m_pix_eol``
     - out
     - 1
     - core_clk
     - last beat of a row pair (beat 1,023)
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - cfg_clk
     - AXI4-Lite write: 8-bit address, 32-bit data, 4-bit strobe, no protection bits
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - cfg_clk
     - AXI4-Lite read: 8-bit address, 32-bit data

A transfer takes place in a cycle in which valid and ready are both high. Every ready and
valid output comes from a register, and none depends on an input in the same cycle, except
that ``s_axi_bvalid`` and ``s_axi_rvalid`` are also gated by ``cfg_rst_n`` at its pin (see
`Resets`_).

Pixel streams
-------------

The input is a stripe 1,024 samples wide, two samples a beat, 512 beats a row. A frame is
HEIGHT rows sent row after row. The block may hold ``s_pix_ready`` low at any time, and the
sender may pause at any time. The sender may also withdraw a beat that has not been taken,
since only a transfer counts. The output carries the two rows of a row pair together, column
by column, 1,024 beats a row pair, in raster order of the row pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - output pixels a cycle, sustained
     - 2
   * - latency L, from the port's handshake of the first beat of input row 2h to the
       handshake of the first output beat of row pair h
     - 10,560 cycles, with no stall
   * - worst pixel latency, pixel (2h, 1023)
     - 11,072 cycles
   * - minimum vertical blanking, idle cycles between the last beat of a frame and the next
       start of frame
     - 3,584 cycles

A stall at either side holds the whole pipeline. With stalls, the latency of a beat is L plus
the cycles in which the pipeline did not advance while the beat was inside it, plus any cycles
beyond one that it waited in each of the two-entry port buffers. Between frames the pipeline runs
on, so the tail of a frame leaves without further input.

Output pixels
~~~~~~~~~~~~~

Each pixel of ``m_pix_data`` holds three components of 12 bits, in the order that CTRL.ORDER
selects.

.. list-table::
   :header-rows: 1

   * - bits
     - pixel
     - ORDER = 0 (reset)
     - ORDER = 1
   * - 71:60
     - (2h+1, k)
     - R
     - B
   * - 59:48
     - (2h+1, k)
     - G
     - G
   * - 47:36
     - (2h+1, k)
     - B
     - R
   * - 35:24
     - (2h, k)
     - R
     - B
   * - 23:12
     - (2h, k)
     - G
     - G
   * - 11:0
     - (2h, k)
     - B
     - R

ORDER moves the components and nothing else. Latency, throughput and every handshake are the
same for both values. Every beat of an output frame, from ``m_pix_sof`` to its last
beat, has the ORDER that the frame took at its start (see `Parameters and frames`_).

Malformed input
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - beat without ``s_pix_sof`` while no frame is in progress
     - dropped, ERROR.SOF_MISSING set
   * - beat with ``s_pix_sof`` inside a frame
     - used as data in its counted place, ERROR.SOF_EARLY set
   * - ``s_pix_eol`` on a beat other than 511 (short row)
     - used as data, the row still takes 512 beats, ERROR.ROW_LENGTH set
   * - ``s_pix_eol`` clear on beat 511 (long row)
     - used as data, the next beat starts the next row, ERROR.ROW_LENGTH set
   * - start of frame offered during the forward flush
     - waits at the port (``s_pix_ready`` low) until the flush ends
   * - HEIGHT below 32 rows
     - the frame has 32 rows

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide, and bits not listed read 0
and ignore writes. A write honours ``s_axi_wstrb`` byte by byte. An address outside the
table reads 0 and ignores writes, and an address whose bits 1:0 are not 0 (0x05, for
example) is outside the table. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ID
     - RO
     - 31:8 block identifier, 7:0 number of shrink lanes
     - 0x444D0104 (four lanes), 0x444D0103 (three)
   * - 0x04
     - CTRL
     - RW
     - 1:0 CFA_PHASE (0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR), 2 ORDER (0 {R, G, B}, 1 {B, G, R})
     - 0
   * - 0x08
     - HEIGHT
     - RW
     - 8:0 ROWS_DIV8, the frame height in units of 8 rows; values below 4 act as 4
     - 135 (1,080 rows)
   * - 0x0C
     - NOISE
     - RW
     - 15:0 READ, 31:16 SHOT
     - 0
   * - 0x10
     - GAIN_L1_Y
     - RW
     - 7:0 HL, 15:8 LH, 23:16 HH, in steps of 1/16
     - 0
   * - 0x14
     - GAIN_L1_C1
     - RW
     - as GAIN_L1_Y
     - 0
   * - 0x18
     - GAIN_L1_C2
     - RW
     - as GAIN_L1_Y
     - 0
   * - 0x1C
     - GAIN_L2_Y
     - RW
     - as GAIN_L1_Y
     - 0
   * - 0x20
     - GAIN_L2_C1
     - RW
     - as GAIN_L1_Y
     - 0
   * - 0x24
     - GAIN_L2_C2
     - RW
     - as GAIN_L1_Y
     - 0
   * - 0x28
     - STATUS
     - RO
     - 0 IN_FRAME, 1 OUT_FRAME, 31:16 FRAMES_DONE
     - 0
   * - 0x2C
     - ERROR
     - RW1C
     - 0 ROW_LENGTH, 1 SOF_EARLY, 2 SOF_MISSING
     - 0

- IN_FRAME is 1 from the cycle after the frame's first beat leaves the input buffer (tick 0)
  to the end of its forward flush. A first beat that waits in the input buffer while the
  output stalls does not count yet.
- OUT_FRAME is 1 from the start of a frame's priming pass to its last output beat, and rises
  1,088 cycles before the frame's first output beat when nothing stalls. A priming pass can
  start while the previous frame's last beat still waits at the port (``m_pix_ready`` low),
  and OUT_FRAME then stays 1 from the earlier frame's priming pass to the later frame's last
  beat.
- FRAMES_DONE counts output frames whose last beat has left, and wraps at 65,536.

STATUS and ERROR are held in core flops, and the other registers are cfg flops. FRAMES_DONE
counts a frame, and OUT_FRAME falls, from the second ``core_clk`` cycle after the handshake of
the frame's last beat. A read returns STATUS and ERROR as they stand in the second
``core_clk`` cycle of the ``cfg_clk`` cycle of its address handshake.

ID does not show whether CTRL has ORDER. Release 1.1 ignores writes to bit 2 and reads it as
0, so software can find ORDER by writing CTRL with bit 2 set and reading CTRL back. The test
write acts on the next start of frame like any other write, so ORDER must be written back,
with the intended CFA_PHASE, before the next frame's first beat is offered.

Parameters and frames
~~~~~~~~~~~~~~~~~~~~~

CTRL, HEIGHT, NOISE and the gains are copied into the frame's front shadow set at the
``core_clk`` edge that ends the cycle in which the port accepts the frame's first beat. A
write therefore never changes a frame in progress. It acts from the next start of frame.

A write changes its register at the ``cfg_clk`` edge that ends the ``cfg_clk`` cycle of its
later handshake (see `Order of requests`_). ``s_axi_bvalid`` rises at the same edge. Each
``cfg_clk`` cycle spans two ``core_clk`` cycles, and a frame takes the new value only if the
register changes at an edge before the one that loads the front set:

.. list-table::
   :header-rows: 1

   * - first beat accepted in
     - the frame takes
   * - the first ``core_clk`` cycle of the write's ``cfg_clk`` cycle, or earlier
     - the old value
   * - the second ``core_clk`` cycle of the write's ``cfg_clk`` cycle (register and front set
       load on the same edge)
     - the old value
   * - the first ``core_clk`` cycle in which ``s_axi_bvalid`` is high, or later
     - the new value

The testbench's model follows this table. It copies its register mirror when it sees a first
beat accepted, and it applies a write to the mirror in the second ``core_clk`` cycle of the
write's ``cfg_clk`` cycle, after any first beat of that cycle.

The clocks are synchronous, so the outcome is fixed in every case. The second row holds
because the path from each cfg register to the front set meets hold at that edge. Sign-off
times the path with aligned clocks, and the integration notes (Clocks) give the window within
which ``cfg_clk`` may reach its pin early or late. Outside that window the second row is not
guaranteed.

The following is not guaranteed:

- A write that is offered before the first beat may still reach its register later, because
  ``s_axi_awready`` and ``s_axi_wready`` stay low while an earlier response waits for
  ``s_axi_bready``. The block may also hold a first beat at the port (``s_pix_ready`` low), so
  a write made after the beat was offered can still reach that frame. Only a write whose
  response has arrived before the first beat is offered is sure to reach that frame.
- No set of writes is taken as a whole. Writes to several registers reach one frame only if
  all of them change their registers before its front set loads, or all after. The fields
  written together in one write, such as CFA_PHASE and ORDER, always reach the same frame.
- A read of CTRL returns the register, not the shadow sets. No register shows which ORDER the
  frame in flight uses.

Order of requests
~~~~~~~~~~~~~~~~~

- The slave accepts the write address and the write data independently, one write at a
  time. The write takes effect in the cycle of the later of the two handshakes, and the
  response follows in the next cycle.
- A read samples the register in the cycle of its address handshake, and its data is valid
  in the next cycle. A read and a write to one register whose handshakes fall in one cycle:
  the read returns the value from before the write.
- A read of STATUS or ERROR, or a write to them, whose handshake falls while the core is in
  reset waits. The read samples, and a write to ERROR acts, at the first ``cfg_clk`` edge at
  which the core is out of reset, and the response follows in the next cycle.
- ERROR: a clear acts in the first ``core_clk`` cycle in which ``s_axi_bvalid`` is high. An
  error event belongs to the cycle in which its beat leaves the input buffer, which is the
  cycle after the port accepts it when nothing stalls. A core event and a clear of the same
  bit in one core cycle leave the bit set. Only the bits written as 1 are cleared.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - pixel ports
     - AXI
     - state
   * - ``core_rst_n`` alone
     - ``s_pix_ready`` and ``m_pix_valid`` low
     - reads and writes of STATUS and ERROR wait, others complete
     - pipeline, shadow sets, STATUS and ERROR cleared, frame in flight lost, registers kept
   * - ``cfg_rst_n`` alone
     - ``s_pix_ready`` low, the output runs on as far as it can without input
     - every ready and valid low
     - cfg registers to reset values, STATUS and ERROR kept, frame in flight kept
   * - both
     - as core reset
     - as cfg reset
     - everything cleared

Every ready and valid output falls on the clock edge at which the synchronized reset
asserts, two cycles of the domain's clock after the pin falls, except ``s_axi_bvalid`` and
``s_axi_rvalid``. Each of those two is a flop gated by the ``cfg_rst_n`` pin, so it falls with
the pin itself, because a slave must drive both low during reset (AMBA AXI and ACE Protocol
Specification, Clock and reset, Reset). The ready outputs rise in the first cycle after the
synchronized reset is released, which is two cycles after the pin rises. A transfer offered
in that first cycle is taken. After a core reset, the first beat taken must carry
``s_pix_sof``.
