// Frame sequencer: common advance, forward and inverse timelines, shadow sets and status.
module dmdn_sequencer
  import dmdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  output logic                   advance,

  // REGISTERS
  input  logic [1:0]             reg_cfa_phase,
  input  logic                   reg_order,
  input  logic [8:0]             reg_rows_div8,
  input  logic [NOISE_W-1:0]     reg_noise_read,
  input  logic [NOISE_W-1:0]     reg_noise_shot,
  input  logic [8:0][GAIN_W-1:0] reg_gain_l1,
  input  logic [8:0][GAIN_W-1:0] reg_gain_l2,
  input  logic                   clear_toggle,
  input  logic [2:0]             clear_mask,

  // INPUT BUFFER
  input  logic                   frame_start,
  input  logic                   in_empty,
  input  logic [23:0]            in_data,
  input  logic                   in_sof,
  input  logic                   in_eol,
  output logic                   in_pop,
  output logic                   port_open,
  output logic                   flush_stall,      // last flush tick stalls this cycle

  // OUTPUT BUFFER
  input  logic                   ob_valid,
  input  logic                   ob_sof,
  input  logic                   ob_eol,
  input  logic                   out_full,
  input  logic                   out_full_next,
  input  logic                   frame_done,
  output logic                   out_push,
  output logic                   out_last,

  // FORWARD TIMELINE
  output logic                   ft_run,
  output logic [12:0]            ft_row,
  output logic [8:0]             ft_slot,
  output logic                   ft_beat_valid,
  output logic [23:0]            ft_beat_data,
  output logic [8:0]             ft_rows_div8,
  output logic [1:0]             ft_cfa_phase,
  output logic [1:0]             ft_bank_base,

  // INVERSE TIMELINE
  output logic                   it_run,
  output logic [11:0]            it_row,
  output logic [9:0]             it_slot,
  output logic [8:0]             it_rows_div8,
  output logic [1:0]             it_bank_base,

  // SHRINK PARAMETERS
  output logic [NOISE_W-1:0]     front_noise_read,
  output logic [NOISE_W-1:0]     front_noise_shot,
  output logic [8:0][GAIN_W-1:0] front_gain_l2,
  output logic [NOISE_W-1:0]     back_noise_read,
  output logic [NOISE_W-1:0]     back_noise_shot,
  output logic [8:0][GAIN_W-1:0] back_gain_l1,
  output logic                   back_order,

  // STATUS
  output logic                   in_frame,
  output logic                   out_frame,
  output logic [15:0]            frames_done,
  output logic [2:0]             error
);

  // The priming pass starts so that output beat (0, 0) leaves L cycles after
  // input beat (0, 0) is taken. Each port buffer adds one cycle to INV_LEAD.
  localparam int PORT_CYCLES = 2;
  localparam int PRIME_START = LATENCY_TICKS - PORT_CYCLES - INV_LEAD - 1024;
  localparam int COUNT_W     = $clog2(PRIME_START);

  logic              timeline_clk;
  logic              front_clk;
  logic              back_clk;

  // FORWARD STATE
  logic              ft_active;
  logic              ft_real;          // ft_row is below the frame height
  logic              ft_start;
  logic [12:0]       ft_last_row;
  logic              ft_row_end;
  logic              flush_at_510;     // last tick of the flush but one
  logic              flush_at_511;
  logic              ft_idle_next;
  logic              ft_final_next;

  // PRIMING COUNT
  logic              count_active;
  logic [COUNT_W-1:0] count;
  logic              prime_start;

  // INVERSE AND OUTPUT STATE
  logic              it_active;
  logic [11:0]       it_last_row;
  logic              ot_active;
  logic              ot_active_next;
  logic [10:0]       ot_row;
  logic [9:0]        ot_slot;
  logic [10:0]       ot_last_row;
  logic              ot_start;
  logic              ot_end;

  // FRONT SET
  logic [8:0]             front_rows_div8;
  logic [1:0]             front_cfa_phase;
  logic                   front_order;
  logic [1:0]             front_bank_base;
  logic [1:0]             next_bank_base;
  logic [8:0][GAIN_W-1:0] front_gain_l1;
  logic [8:0]             load_rows_div8;

  // BACK SET
  logic [8:0]        back_rows_div8;
  logic [1:0]        back_bank_base;

  // EVENTS
  logic              clear_seen;
  logic              clear_now;
  logic [2:0]        events;
  logic              prime_seen;       // priming pass started, one cycle late
  logic              done_seen;        // last output beat taken, one cycle late
  logic [1:0]        out_count;        // frames from priming start to last output beat
  logic [1:0]        out_count_next;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (timeline_clk)
  );

  // ADVANCE
  assign advance = !(ft_active && ft_real && in_empty) && !(ot_active && out_full);

  // FORWARD TIMELINE
  // Tick 0 of a frame is the tick that pops its first beat.
  assign ft_start      = !ft_active && !in_empty && in_sof;
  assign ft_run        = ft_active || ft_start;
  assign ft_beat_valid = ft_run && ft_real;
  assign ft_beat_data  = in_data;
  assign in_pop        = advance && !in_empty && (ft_active ? ft_real : 1'b1);
  assign ft_last_row   = {1'b0, front_rows_div8, 3'b110};
  assign ft_row_end    = ft_slot == 9'd511;

  always_ff @(posedge timeline_clk) begin
    if (rst) begin
      ft_active <= 1'b0;
      ft_real   <= 1'b1;
      ft_slot   <= '0;
    end else if (ft_run) begin
      ft_slot <= ft_slot + 1'b1;
      if (ft_row_end && ft_row == ft_last_row) begin
        ft_active <= 1'b0;
        ft_real   <= 1'b1;
      end else begin
        ft_active <= 1'b1;
        if (ft_row_end) begin
          if (ft_row[12:3] == {1'b0, front_rows_div8 - 9'd1} && ft_row[2:0] == 3'd7) begin
            ft_real <= 1'b0;
          end
        end
      end
    end
  end

  // The slot stands at 0 while the timeline is idle, so the end of a row only comes while
  // it runs and the row count needs no run term. This keeps the input buffer head, which
  // starts the timeline, out of the row incrementer.
  always_ff @(posedge timeline_clk) begin
    if (rst) begin
      ft_row <= '0;
    end else if (ft_row_end) begin
      ft_row <= (ft_row == ft_last_row) ? '0 : ft_row + 1'b1;
    end
  end

  // PORT OPEN
  // The next frame's first beat may be taken in the last tick of the flush,
  // but only if that tick does not stall, because the front set loads with it.
  // Whether it stalls follows from m_pix_ready a cycle earlier, which cannot reach the
  // input buffer at the west edge within one cycle. So port_open leaves the stall out,
  // and flush_stall, registered here, holds s_pix_ready low in a last tick that stalls.
  assign flush_at_510  = ft_active && ft_row == ft_last_row && ft_slot == 9'd510;
  assign flush_at_511  = ft_active && ft_row == ft_last_row && ft_slot == 9'd511;
  assign ft_idle_next  = (!ft_active && !(ft_start && advance)) || (flush_at_511 && advance);
  assign ft_final_next = (flush_at_510 && advance) || (flush_at_511 && !advance);
  assign port_open     = ft_idle_next || ft_final_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_stall <= 1'b0;
    end else begin
      flush_stall <= ft_final_next && ot_active_next && out_full_next;
    end
  end

  // PRIMING COUNT
  assign prime_start = count_active && count == COUNT_W'(PRIME_START - 1);

  always_ff @(posedge timeline_clk) begin
    if (rst) begin
      count_active <= 1'b0;
      count        <= '0;
    end else if (ft_start) begin
      count_active <= 1'b1;
      count        <= COUNT_W'(1);
    end else if (prime_start) begin
      count_active <= 1'b0;
      count        <= '0;
    end else if (count_active) begin
      count <= count + 1'b1;
    end
  end

  // INVERSE TIMELINE
  assign it_run       = it_active;
  assign it_last_row  = {1'b0, back_rows_div8, 2'b00};

  always_ff @(posedge timeline_clk) begin
    if (rst) begin
      it_active <= 1'b0;
      it_row    <= '0;
      it_slot   <= '0;
    end else if (prime_start) begin
      it_active <= 1'b1;
    end else if (it_active) begin
      it_slot <= it_slot + 1'b1;
      if (it_slot == 10'd1023) begin
        if (it_row == it_last_row) begin
          it_active <= 1'b0;
          it_row    <= '0;
        end else begin
          it_row <= it_row + 1'b1;
        end
      end
    end
  end

  // OUTPUT TIMELINE
  // A copy of the inverse timeline INV_LEAD ticks late that marks the ticks
  // in which the output stream brings a beat.
  assign ot_start       = it_active && it_row == 12'd1 && it_slot == 10'(INV_LEAD - 1);
  assign ot_last_row    = {back_rows_div8, 2'b00} - 11'd1;
  assign ot_end         = ot_active && ot_row == ot_last_row && ot_slot == 10'd1023;
  assign ot_active_next = advance ? (ot_start || (ot_active && !ot_end)) : ot_active;
  assign out_push       = advance && ob_valid;
  assign out_last       = ot_end;

  always_ff @(posedge timeline_clk) begin
    if (rst) begin
      ot_active <= 1'b0;
      ot_row    <= '0;
      ot_slot   <= '0;
    end else if (ot_start) begin
      ot_active <= 1'b1;
    end else if (ot_active) begin
      ot_slot <= ot_slot + 1'b1;
      if (ot_slot == 10'd1023) begin
        if (ot_end) begin
          ot_active <= 1'b0;
          ot_row    <= '0;
        end else begin
          ot_row <= ot_row + 1'b1;
        end
      end
    end
  end

  // FRONT SET
  // Loaded with the frame's first beat at the port. The bank base runs on by
  // J mod 4 from frame to frame.
  assign load_rows_div8 = (reg_rows_div8 < 9'd4) ? 9'd4 : reg_rows_div8;

  dmdn_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (frame_start | rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (rst) begin
      front_rows_div8  <= '0;
      front_cfa_phase  <= '0;
      front_order      <= 1'b0;
      front_bank_base  <= '0;
      next_bank_base   <= '0;
      front_noise_read <= '0;
      front_noise_shot <= '0;
      front_gain_l1    <= '0;
      front_gain_l2    <= '0;
    end else begin
      front_rows_div8  <= load_rows_div8;
      front_cfa_phase  <= reg_cfa_phase;
      front_order      <= reg_order;
      front_bank_base  <= next_bank_base;
      next_bank_base   <= next_bank_base + {load_rows_div8[0], 1'b0};
      front_noise_read <= reg_noise_read;
      front_noise_shot <= reg_noise_shot;
      front_gain_l1    <= reg_gain_l1;
      front_gain_l2    <= reg_gain_l2;
    end
  end

  assign ft_rows_div8 = front_rows_div8;
  assign ft_cfa_phase = front_cfa_phase;
  assign ft_bank_base = front_bank_base;

  // BACK SET
  dmdn_clock_gate u_back_gate (
    .clk         (clk),
    .enable      ((advance & prime_start) | rst),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    if (rst) begin
      back_rows_div8  <= '0;
      back_bank_base  <= '0;
      back_noise_read <= '0;
      back_noise_shot <= '0;
      back_gain_l1    <= '0;
      back_order      <= 1'b0;
    end else begin
      back_rows_div8  <= front_rows_div8;
      back_bank_base  <= front_bank_base;
      back_noise_read <= front_noise_read;
      back_noise_shot <= front_noise_shot;
      back_gain_l1    <= front_gain_l1;
      back_order      <= front_order;
    end
  end

  assign it_rows_div8 = back_rows_div8;
  assign it_bank_base = back_bank_base;

  // ERRORS
  // The clear arrives as a toggle of a cfg flop, so it acts once however many
  // core cycles the cfg cycle spans. An event in the same cycle wins.
  assign clear_now = clear_toggle != clear_seen;
  assign events[0] = in_pop && ft_beat_valid && (in_eol != ft_row_end);
  assign events[1] = in_pop && ft_active && in_sof;
  assign events[2] = in_pop && !ft_active && !in_sof;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else begin
      error <= (error & ~(clear_mask & {3{clear_now}})) | events;
    end
  end

  // STATUS
  // frame_done comes from m_pix_ready through the output handshake, so it is registered
  // before the counter. The start of the priming pass takes the same cycle of delay, so
  // the two events keep their order.
  assign in_frame = ft_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      prime_seen <= 1'b0;
      done_seen  <= 1'b0;
    end else begin
      prime_seen <= advance && prime_start;
      done_seen  <= frame_done;
    end
  end

  // A frame's priming pass can start while the previous frame's last beat still
  // waits at the port, so two frames can overlap and OUT_FRAME follows a count.
  assign out_count_next = out_count + {1'b0, prime_seen} - {1'b0, done_seen};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count   <= '0;
      out_frame   <= 1'b0;
      frames_done <= '0;
    end else begin
      out_count <= out_count_next;
      out_frame <= out_count_next != 2'd0;
      if (done_seen) begin
        frames_done <= frames_done + 1'b1;
      end
    end
  end

  // SCHEDULE RULES
  always_ff @(posedge timeline_clk) begin
    if (!rst) begin
      assert (ob_valid == ot_active) else $error("dmdn_sequencer: output beat off the output timeline");
      if (ob_valid) begin
        assert (ob_sof == (ot_row == '0 && ot_slot == '0)) else $error("dmdn_sequencer: output start of frame misplaced");
        assert (ob_eol == (ot_slot == 10'd1023)) else $error("dmdn_sequencer: output end of row misplaced");
      end
      assert (!(prime_start && (it_active || ot_active))) else $error("dmdn_sequencer: priming pass meets the previous frame");
      assert (ft_active || ft_slot == '0) else $error("dmdn_sequencer: forward slot away from 0 while idle");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(done_seen && !prime_seen && out_count == 2'd0)) else $error("dmdn_sequencer: last output beat with no frame out");
      assert (!(prime_seen && !done_seen && out_count == 2'd2)) else $error("dmdn_sequencer: a third frame in the output");
    end
  end

endmodule
