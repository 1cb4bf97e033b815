// Inverse level-2 lifting: vertical state per column and the LL1' row read-out.
module dmdn_inv_l2
  import dmdn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  scan_en,

  // INVERSE TIMELINE
  input  logic                  it_run,
  input  logic [11:0]           it_row,
  input  logic [9:0]            it_slot,
  input  logic [8:0]            it_rows_div8,

  // SHRUNK GROUPS
  input  logic                  sh_valid,
  input  logic                  sh_source,
  input  logic [9*COEF_W-1:0]   sh_coef,
  input  logic [TAG_W-1:0]      sh_tag,

  // LL1' STREAM
  output logic                  ll1_valid,
  output logic [7:0]            ll1_pos,
  output logic [3*DET1_W-1:0]   ll1_value,
  output logic [PIX_W-1:0]      ll1_luma
);

  localparam int W  = 20;  // vertical step width
  localparam int RW = 18;  // read-out width

  function automatic logic [INV2_W-1:0] sat14(input logic signed [W-1:0] value);
    if (value > W'(8191)) begin
      return 14'h1FFF;
    end else if (value < -W'(8192)) begin
      return 14'h2000;
    end
    return value[INV2_W-1:0];
  endfunction

  function automatic logic [PIX_W-1:0] clamp12(input logic signed [W-1:0] value);
    if (value > W'(4095)) begin
      return 12'hFFF;
    end else if (value < 0) begin
      return 12'h000;
    end
    return value[PIX_W-1:0];
  endfunction

  logic engine_clk;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // MACRO PORT
  logic         burst_rd;
  logic [7:0]   burst_rd_addr;
  logic         burst_wr;
  logic [7:0]   burst_wr_addr;
  logic [127:0] burst_wr_data;
  logic         readout_rd;
  logic [7:0]   readout_addr;
  logic [127:0] ram_data;

  dmdn_sram_256x128 #(.OUT_REG(1'b1)) u_ram (
    .clk     (engine_clk),
    .rd_en   (burst_rd | readout_rd),
    .rd_addr (burst_rd ? burst_rd_addr : readout_addr),
    .wr_en   (burst_wr),
    .wr_addr (burst_wr_addr),
    .wr_data (burst_wr_data),
    .rd_data (ram_data)
  );

  // BURST INTAKE
  // A level-2 group updates column 2q (S = LL2, D = LH2') in its arrival tick and column
  // 2q+1 (S = HL2', D = HH2') two ticks later. Reads fall on even ticks of the group and
  // writes five ticks after their read, on odd ticks.
  logic                burst_group;
  logic [6:0]          group_pos;
  logic                group_first;
  logic signed [W-1:0] high_s [3];
  logic signed [W-1:0] high_d [3];
  logic signed [W-1:0] high_d_bias [3];    // D1 + 2
  logic signed [W-1:0] high_v_first [3];   // D1 + D1 + 2
  logic signed [W-1:0] burst_s [3];        // S of the column next in stage A
  logic signed [W-1:0] burst_d1 [3];       // D1 of the column next in stage A
  logic signed [W-1:0] burst_d1_bias [3];
  logic signed [W-1:0] burst_v_first [3];
  logic [6:0]          hold_pos;
  logic                hold_first;
  logic [3:0]          burst_history;   // group arrival delayed by 1 to 4 ticks

  assign burst_group = sh_valid && !sh_source;
  assign group_pos   = sh_tag[16:10];
  assign group_first = sh_tag[9:0] == '0;

  always_ff @(posedge engine_clk) begin
    if (burst_group) begin
      hold_pos   <= group_pos;
      hold_first <= group_first;
      for (int c = 0; c < 3; c++) begin
        logic signed [W-1:0] d1;
        d1 = W'($signed(sh_coef[COEF_W*(3*c+2) +: COEF_W]));
        high_s[c]       <= W'($signed(sh_coef[COEF_W*(3*c) +: COEF_W]));
        high_d[c]       <= d1;
        high_d_bias[c]  <= d1 + W'(2);
        high_v_first[c] <= (d1 <<< 1) + W'(2);
      end
    end
  end

  // The operands of stage A are picked a tick ahead of it, the L column as the group
  // arrives and the H column one tick before its stage A. The first row reads nothing and
  // takes D1 for D, so its V is complete here.
  always_ff @(posedge engine_clk) begin
    if (burst_group) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [W-1:0] d1;
        d1 = W'($signed(sh_coef[COEF_W*(3*c+1) +: COEF_W]));
        burst_s[c]       <= W'($signed(sh_tag[17+16*c +: 16]));
        burst_d1[c]      <= d1;
        burst_d1_bias[c] <= d1 + W'(2);
        burst_v_first[c] <= (d1 <<< 1) + W'(2);
      end
    end else if (burst_history[2]) begin
      for (int c = 0; c < 3; c++) begin
        burst_s[c]       <= high_s[c];
        burst_d1[c]      <= high_d[c];
        burst_d1_bias[c] <= high_d_bias[c];
        burst_v_first[c] <= high_v_first[c];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      burst_history <= '0;
    end else begin
      burst_history <= {burst_history[2:0], burst_group};
    end
  end

  // The first level-2 row has no state to read.
  assign burst_rd      = (burst_group && !group_first) || (burst_history[1] && !hold_first);
  assign burst_rd_addr = burst_group ? {group_pos, 1'b0} : {hold_pos, 1'b1};

  // BURST STAGE A
  logic                step_a_go;
  logic                step_a_high;
  logic                step_a_valid;
  logic [7:0]          step_a_addr;
  logic                step_a_first;
  logic signed [W-1:0] step_a_v [3];
  logic signed [W-1:0] step_a_odd_base [3];   // 2D + E + S
  logic signed [W-1:0] step_a_s [3];
  logic signed [W-1:0] step_a_d1 [3];

  assign step_a_go   = burst_history[1] || burst_history[3];
  assign step_a_high = burst_history[3];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      step_a_valid <= 1'b0;
    end else begin
      step_a_valid <= step_a_go;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (step_a_go) begin
      step_a_addr  <= {hold_pos, step_a_high};
      step_a_first <= hold_first;
      for (int c = 0; c < 3; c++) begin
        logic signed [W-1:0] e;
        logic signed [W-1:0] d;
        e = W'($signed(ram_data[42*c +: INV2_W]));
        d = W'($signed(ram_data[42*c+14 +: INV2_W]));

        // The odd row of the first row is zero, so its odd base may use stale read data.
        step_a_v[c]        <= hold_first ? burst_v_first[c] : d + burst_d1_bias[c];
        step_a_odd_base[c] <= (d <<< 1) + e + burst_s[c];
        step_a_s[c]        <= burst_s[c];
        step_a_d1[c]       <= burst_d1[c];
      end
    end
  end

  // BURST STAGE B
  logic                step_b_valid;
  logic [7:0]          step_b_addr;
  logic                step_b_first;
  logic signed [W-1:0] step_b_xn [3];
  logic signed [W-1:0] step_b_odd [3];
  logic signed [W-1:0] step_b_d1 [3];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      step_b_valid <= 1'b0;
    end else begin
      step_b_valid <= step_a_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (step_a_valid) begin
      step_b_addr  <= step_a_addr;
      step_b_first <= step_a_first;
      // O = D + ((E + Xn) >>> 1) is taken as (2D + E + S - (V >>> 2)) >>> 1.
      for (int c = 0; c < 3; c++) begin
        step_b_xn[c]  <= step_a_s[c] - (step_a_v[c] >>> 2);
        step_b_odd[c] <= (step_a_odd_base[c] - (step_a_v[c] >>> 2)) >>> 1;
        step_b_d1[c]  <= step_a_d1[c];
      end
    end
  end

  // BURST WRITE-BACK
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      burst_wr <= 1'b0;
    end else begin
      burst_wr <= step_b_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (step_b_valid) begin
      burst_wr_addr <= step_b_addr;
      burst_wr_data <= '0;
      for (int c = 0; c < 3; c++) begin
        burst_wr_data[42*c +: 14]    <= sat14(step_b_xn[c]);
        burst_wr_data[42*c+14 +: 14] <= sat14(step_b_d1[c]);
        burst_wr_data[42*c+28 +: 14] <= step_b_first ? '0 : sat14(step_b_odd[c]);
      end
    end
  end

  // READ-OUT TIMELINE
  logic        readout_run;
  logic [11:0] readout_row;
  logic [9:0]  readout_slot;
  logic [11:0] frame_rows;
  logic        readout_pass;

  dmdn_inv_timeline #(.LAG(INV_READOUT_LAG)) u_timeline (
    .clk      (engine_clk),
    .rst      (rst),
    .it_run   (it_run),
    .it_row   (it_row),
    .it_slot  (it_slot),
    .lag_run  (readout_run),
    .lag_row  (readout_row),
    .lag_slot (readout_slot)
  );

  // LL1' row j is read in the priming pass (j = 0) and in output Haar row 2j-1 up to j = J-1.
  assign frame_rows   = {1'b0, it_rows_div8, 2'b00};
  assign readout_pass = readout_run && (readout_row == '0 || (!readout_row[0] && readout_row <= frame_rows - 12'd2));
  assign readout_rd   = readout_pass && readout_slot[1:0] == 2'd0;
  assign readout_addr = readout_slot[9:2];

  // READ-OUT FIELD
  // Even rows come from E, odd rows from O, and the last row J-1 is D + E.
  logic readout_from_odd;
  logic readout_from_sum;
  logic field_odd;
  logic field_sum;

  assign readout_from_sum = readout_row == frame_rows - 12'd2;
  assign readout_from_odd = readout_row[1] && !readout_from_sum;

  always_ff @(posedge engine_clk) begin
    if (readout_rd) begin
      field_odd <= readout_from_odd;
      field_sum <= readout_from_sum;
    end
  end

  // READ-OUT PIPELINE FLAGS
  // One entry per column read, delayed by 1 to 15 ticks. The step for the missing
  // column 257 runs eight ticks after column 255.
  logic [15:1] read_valid;
  logic [15:1] read_odd;
  logic [15:1] read_first;
  logic [14:1] read_last;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[14:1], readout_rd};
    end
  end

  always_ff @(posedge engine_clk) begin
    read_odd   <= {read_odd[14:1], readout_addr[0]};
    read_first <= {read_first[14:1], readout_addr[7:1] == '0};
    read_last  <= {read_last[13:1], readout_addr == 8'd255};
  end

  logic column_even;
  logic column_odd;
  logic column_shift;
  logic pair_sum;
  logic even_step;
  logic shift_step;
  logic odd_sum;
  logic odd_step;
  logic output_step;

  assign column_even  = read_valid[2] && !read_odd[2];
  assign column_odd   = read_valid[2] && read_odd[2];
  assign column_shift = column_odd || (read_valid[10] && read_last[10]);
  assign pair_sum    = read_valid[3] && read_odd[3];
  assign even_step   = read_valid[4] && read_odd[4];
  assign shift_step  = even_step || (read_valid[12] && read_last[12]);
  assign odd_sum     = (read_valid[5] && read_odd[5] && !read_first[5]) || (read_valid[13] && read_last[13]);
  assign odd_step    = (read_valid[6] && read_odd[6] && !read_first[6]) || (read_valid[14] && read_last[14]);
  assign output_step = read_valid[15];

  // HORIZONTAL INVERSE
  logic signed [RW-1:0] column_s [3];
  logic signed [RW-1:0] column_d [3];
  logic signed [RW-1:0] column_d_prev [3];
  logic signed [RW-1:0] pair_total [3];
  logic signed [RW-1:0] even_x [3];
  logic signed [RW-1:0] even_x_prev [3];
  logic signed [RW-1:0] odd_total [3];
  logic signed [RW-1:0] odd_x [3];

  always_ff @(posedge engine_clk) begin
    for (int c = 0; c < 3; c++) begin
      logic signed [W-1:0] field_e;
      logic signed [W-1:0] field_d;
      logic signed [RW-1:0] field_o;
      logic signed [RW-1:0] value;
      field_e = W'($signed(ram_data[42*c +: INV2_W]));
      field_d = W'($signed(ram_data[42*c+14 +: INV2_W]));
      field_o = RW'($signed(ram_data[42*c+28 +: INV2_W]));
      if (field_sum) begin
        value = RW'($signed(sat14(field_d + field_e)));
      end else if (field_odd) begin
        value = field_o;
      end else begin
        value = RW'(field_e);
      end

      // columns
      if (column_even) begin
        column_s[c] <= value;
      end
      if (column_odd) begin
        column_d[c] <= value;
      end
      if (column_shift) begin
        column_d_prev[c] <= (column_odd && read_first[2]) ? value : column_d[c];
      end

      // even samples
      if (pair_sum) begin
        pair_total[c] <= column_d_prev[c] + column_d[c] + RW'(2);
      end
      if (even_step) begin
        even_x[c] <= column_s[c] - (pair_total[c] >>> 2);
      end
      if (shift_step) begin
        even_x_prev[c] <= even_x[c];
      end

      // odd samples
      if (odd_sum) begin
        odd_total[c] <= even_x_prev[c] + even_x[c];
      end
      if (odd_step) begin
        odd_x[c] <= column_d_prev[c] + (odd_total[c] >>> 1);
      end
    end
  end

  // LL1' OUTPUT
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      ll1_valid <= 1'b0;
    end else begin
      ll1_valid <= output_step;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (output_step) begin
      ll1_pos <= read_first[15] && !read_odd[15] ? 8'd0 : ll1_pos + 8'd1;
      for (int c = 0; c < 3; c++) begin
        ll1_value[DET1_W*c +: DET1_W] <= sat14(W'(read_odd[15] ? odd_x[c] : even_x[c]));
      end
      ll1_luma <= clamp12(W'(read_odd[15] ? odd_x[0] : even_x[0]) + W'(2048));
    end
  end

  // SCHEDULE CHECKS
  always_ff @(posedge engine_clk) begin
    if (!rst) begin
      assert (!(readout_rd && (burst_rd || burst_wr))) else $error("dmdn_inv_l2: LL1' read-out meets a level-2 burst");
    end
  end

endmodule
