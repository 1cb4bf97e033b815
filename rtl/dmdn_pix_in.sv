// Two-entry Bayer input buffer that also holds the port closed between frames.
module dmdn_pix_in
  import dmdn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,
  input  logic        scan_en,

  // BAYER IN
  input  logic        s_pix_valid,
  output logic        s_pix_ready,
  input  logic [23:0] s_pix_data,
  input  logic        s_pix_sof,
  input  logic        s_pix_eol,

  // FRAME
  input  logic [8:0]  rows_div8,     // front set, loaded by frame_start
  input  logic        port_open,     // forward flush ends next cycle
  input  logic        flush_stall,   // last flush tick stalls this cycle
  output logic        frame_start,

  // BUFFER HEAD
  input  logic        pop,
  output logic        empty,
  output logic [23:0] head_data,
  output logic        head_sof,
  output logic        head_eol
);

  localparam int ENTRY_W = 26;

  logic               ready_q;
  logic               accept;
  logic               write_slot;
  logic               read_slot;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic [1:0][ENTRY_W-1:0] entry;

  logic               in_frame;      // counting the beats of a frame
  logic               hold;          // all beats taken, waiting for the flush
  logic               hold_next;
  logic [8:0]         beat;
  logic [11:0]        row;
  logic               row_step;      // a row ended in the last cycle
  logic               last_beat;

  // HANDSHAKE
  // Ready falls in the cycle either reset flag rises, because the front set
  // loads from cfg registers on the frame's first beat. It also falls in a last
  // flush tick that stalls, which ready_q does not know about.
  assign s_pix_ready = ready_q & !flush_stall & !rst & !cfg_rst;
  assign accept      = s_pix_valid & s_pix_ready;
  assign frame_start = accept & s_pix_sof & !in_frame;

  // FRAME COUNT
  assign last_beat = (beat == 9'd511) && (row == {rows_div8 - 9'd1, 3'b111});
  assign hold_next = hold ? !port_open : (accept & in_frame & last_beat);

  // The row count steps one cycle after the row's last beat. Counted in the
  // beat's own cycle, synthesis folded s_pix_valid into the incrementer's carry
  // chain, 14 gates deep after the port's input delay. The count is read only
  // with beat 511, which never follows a step directly.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      hold     <= 1'b0;
      beat     <= '0;
      row      <= '0;
      row_step <= 1'b0;
    end else begin
      hold     <= hold_next;
      row_step <= accept && in_frame && beat == 9'd511;
      if (accept && !in_frame) begin
        row <= '0;
      end else if (row_step) begin
        row <= row + 1'b1;
      end
      if (accept) begin
        if (!in_frame) begin
          in_frame <= s_pix_sof;
          beat     <= 9'd1;
        end else begin
          if (last_beat) begin
            in_frame <= 1'b0;
          end
          beat <= beat + 1'b1;
        end
      end
    end
  end

  // OCCUPANCY
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      count   <= count_next;
      ready_q <= (count_next != 2'd2) && !hold_next;
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                entry_clk;
    logic [ENTRY_W-1:0]  entry_q;

    dmdn_clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & (write_slot == 1'(e))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {s_pix_eol, s_pix_sof, s_pix_data};
    end

    assign entry[e] = entry_q;
  end

  assign empty = count == 2'd0;
  assign {head_eol, head_sof, head_data} = entry[read_slot];

  // BUFFER RULES
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && empty)) else $error("dmdn_pix_in: pop from an empty buffer");
      assert (!(accept && count == 2'd2)) else $error("dmdn_pix_in: push into a full buffer");
      assert (!(row_step && beat == 9'd511)) else $error("dmdn_pix_in: row count read in its step cycle");
    end
  end

endmodule
