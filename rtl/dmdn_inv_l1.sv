// Inverse level-1 lifting of one channel, vertical then horizontal.
module dmdn_inv_l1
  import dmdn_pkg::*;
#(
  parameter int CHANNEL = 0
) (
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

  // QUAD STREAM
  output logic                  iq_valid,
  output logic [COEF_W-1:0]     iq_value,
  output logic                  iq_sof,    // quad 0 of output Haar row 0
  output logic                  iq_first,  // quad 0 of a row
  output logic                  iq_last    // quad 511 of a row
);

  localparam int VW = 18;  // vertical step width
  localparam int W  = 20;  // horizontal step width

  logic engine_clk;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // TIMELINE
  logic        step_run;
  logic [11:0] step_row;
  logic [9:0]  step_slot;
  logic [11:0] frame_rows;
  logic        step_go;
  logic        row_prime;
  logic        row_even;
  logic        row_odd;
  logic        row_last;

  dmdn_inv_timeline #(.LAG(INV_L1_LAG)) u_timeline (
    .clk      (engine_clk),
    .rst      (rst),
    .it_run   (it_run),
    .it_row   (it_row),
    .it_slot  (it_slot),
    .lag_run  (step_run),
    .lag_row  (step_row),
    .lag_slot (step_slot)
  );

  // The timeline row is r + 1, so an odd output Haar row has an even timeline row.
  assign frame_rows = {1'b0, it_rows_div8, 2'b00};
  assign step_go    = step_run && step_slot[1:0] == 2'd0 && step_row <= frame_rows;
  assign row_prime  = step_row == '0;
  assign row_even   = step_row[0];
  assign row_last   = step_row == frame_rows;
  assign row_odd    = !step_row[0] && !row_prime && !row_last;

  // PIPELINE FLAGS
  // One entry per position, each flag kept as long as a stage uses it.
  logic [12:1] pipe_valid;
  logic [5:1] pipe_update;   // priming or odd row: takes a shrunk group and writes back
  logic [2:1] pipe_prime;
  logic [4:1] pipe_even;
  logic [4:1] pipe_last_row;
  logic [12:1] pipe_emit;
  logic [10:1] pipe_sof;
  logic [10:1] pipe_first;
  logic [12:1] pipe_last;
  logic [7:0]  group_pos;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[11:1], step_go};
    end
  end

  always_ff @(posedge engine_clk) begin
    pipe_update   <= {pipe_update[4:1], row_prime || row_odd};
    pipe_prime    <= {pipe_prime[1:1], row_prime};
    pipe_even     <= {pipe_even[3:1], row_even};
    pipe_last_row <= {pipe_last_row[3:1], row_last};
    pipe_emit     <= {pipe_emit[11:1], !row_prime};
    pipe_sof      <= {pipe_sof[9:1], step_row == 12'd1};
    pipe_first    <= {pipe_first[9:1], step_slot[9:2] == 8'd0};
    pipe_last     <= {pipe_last[11:1], step_slot[9:2] == 8'd255};
    if (step_go) begin
      group_pos <= step_slot[9:2];
    end
  end

  // MACRO PORT
  // Reads fall on the first tick of a position's four-tick slot and write-backs six ticks
  // later, on its third tick.
  logic        ram_rd;
  logic        ram_wr;
  logic [7:0]  ram_wr_addr;
  logic [63:0] ram_wr_data;
  logic [63:0] ram_data;

  assign ram_rd = step_go && !row_prime;

  dmdn_sram_256x64 u_ram (
    .clk     (engine_clk),
    .rd_en   (ram_rd),
    .rd_addr (step_slot[9:2]),
    .wr_en   (ram_wr),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_data (ram_data)
  );

  // GROUP INTAKE
  // Column 0 is the L column (S = LL1', D = LH') and column 1 the H column (S = HL', D = HH').
  logic                group_take;
  logic signed [VW-1:0] group_s [2];
  logic signed [VW-1:0] group_d [2];
  logic signed [VW-1:0] group_d_bias [2];   // D1 + 2
  logic signed [VW-1:0] group_v_prime [2];  // D1 + D1 + 2, the V of the priming pass

  assign group_take = pipe_valid[1] && pipe_update[1];

  always_ff @(posedge engine_clk) begin
    if (group_take) begin
      group_s[0] <= VW'($signed(sh_tag[DET1_W*CHANNEL +: DET1_W]));
      group_d[0] <= VW'($signed(sh_coef[COEF_W*(3*CHANNEL+1) +: COEF_W]));
      group_s[1] <= VW'($signed(sh_coef[COEF_W*(3*CHANNEL) +: COEF_W]));
      group_d[1] <= VW'($signed(sh_coef[COEF_W*(3*CHANNEL+2) +: COEF_W]));
      for (int col = 0; col < 2; col++) begin
        logic signed [VW-1:0] d1;
        d1 = VW'($signed(sh_coef[COEF_W*(3*CHANNEL+1+col) +: COEF_W]));
        group_d_bias[col]  <= d1 + VW'(2);
        group_v_prime[col] <= (d1 <<< 1) + VW'(2);
      end
    end
  end

  // VERTICAL STAGE A
  // The priming pass reads nothing and takes D1 for D.
  logic signed [VW-1:0] step_a_v [2];
  logic signed [VW-1:0] step_a_u [2];
  logic signed [VW-1:0] step_a_keep [2];   // E of an even row, D + E of the last row
  logic signed [VW-1:0] step_a_d [2];
  logic [7:0]          step_a_pos;

  always_ff @(posedge engine_clk) begin
    if (pipe_valid[2]) begin
      step_a_pos <= group_pos;
      for (int col = 0; col < 2; col++) begin
        logic signed [VW-1:0] e;
        logic signed [VW-1:0] d;
        e = VW'($signed(ram_data[32*col +: L1ST_W]));
        d = VW'($signed(ram_data[32*col+16 +: L1ST_W]));
        step_a_v[col]    <= pipe_prime[2] ? group_v_prime[col] : d + group_d_bias[col];
        step_a_u[col]    <= e + group_s[col];
        step_a_keep[col] <= pipe_last_row[2] ? d + e : e;
        step_a_d[col]    <= pipe_prime[2] ? group_d[col] : d;
      end
    end
  end

  // VERTICAL STAGE B
  // The group registers still hold this position here, so S and D1 are taken from them.
  logic signed [VW-1:0] step_b_xn [2];
  logic signed [VW-1:0] step_b_w [2];
  logic signed [VW-1:0] step_b_keep [2];
  logic signed [VW-1:0] step_b_d [2];
  logic signed [VW-1:0] step_b_d1 [2];

  always_ff @(posedge engine_clk) begin
    if (pipe_valid[3]) begin
      for (int col = 0; col < 2; col++) begin
        step_b_xn[col]  <= group_s[col] - (step_a_v[col] >>> 2);
        step_b_w[col]   <= step_a_u[col] - (step_a_v[col] >>> 2);
        step_b_keep[col] <= step_a_keep[col];
        step_b_d[col]   <= step_a_d[col];
        step_b_d1[col]  <= group_d[col];
      end
    end
  end

  // WRITE-BACK
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      ram_wr <= 1'b0;
    end else begin
      ram_wr <= pipe_valid[5] && pipe_update[5];
    end
  end

  // Stage B and the position still hold this element in the write tick.
  assign ram_wr_addr = step_a_pos;
  assign ram_wr_data = {step_b_d1[1][L1ST_W-1:0], step_b_xn[1][L1ST_W-1:0],
                        step_b_d1[0][L1ST_W-1:0], step_b_xn[0][L1ST_W-1:0]};

  // COLUMN VALUES
  // Odd rows give D + ((E + Xn) >>> 1), even rows E and the last row D + E. The left
  // neighbour of the H column is chosen here, so the pair sum in the next tick has no
  // select in front. Position 0 mirrors its own value.
  logic signed [W-1:0] column_value [2];
  logic signed [W-1:0] column [2];
  logic signed [W-1:0] pair_left;
  logic signed [W-1:0] high_last;

  always_comb begin
    for (int col = 0; col < 2; col++) begin
      if (pipe_even[4] || pipe_last_row[4]) begin
        column_value[col] = W'(step_b_keep[col]);
      end else begin
        column_value[col] = W'(step_b_d[col]) + (W'(step_b_w[col]) >>> 1);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (pipe_valid[4]) begin
      column[0] <= column_value[0];
      column[1] <= column_value[1];
      pair_left <= pipe_first[4] ? column_value[1] : high_last;
    end
  end

  // HORIZONTAL STROBES
  // Quad 2n is loaded for output ten ticks after the read of position n and quad 2n+1 twelve.
  // After position 255 a step without new data shifts d[255] and x[510] into place for
  // quad 511; it lands on the same ticks as position 0 of the next row, which shifts the
  // same registers.
  logic first_step;
  logic even_step;
  logic tail_first_step;
  logic tail_even_step;
  logic odd_sum_step;
  logic even_out;
  logic odd_out;

  assign first_step      = pipe_valid[5];
  assign even_step       = pipe_valid[6];
  assign tail_first_step = pipe_valid[9] && pipe_last[9];
  assign tail_even_step  = pipe_valid[10] && pipe_last[10];
  assign odd_sum_step    = pipe_valid[11];
  assign even_out        = pipe_valid[10] && pipe_emit[10];
  assign odd_out         = pipe_valid[12] && pipe_emit[12];

  // HORIZONTAL INVERSE
  logic signed [W-1:0] pair_total;
  logic signed [W-1:0] low_hold;
  logic signed [W-1:0] high_left;
  logic signed [W-1:0] even_x;
  logic signed [W-1:0] even_x_prev;
  logic signed [W-1:0] odd_total;

  always_ff @(posedge engine_clk) begin
    if (first_step) begin
      pair_total <= pair_left + column[1] + W'(2);
      low_hold   <= column[0];
      high_last  <= column[1];
    end
    if (first_step || tail_first_step) begin
      high_left <= high_last;
    end
    if (even_step) begin
      even_x <= low_hold - (pair_total >>> 2);
    end
    if (even_step || tail_even_step) begin
      even_x_prev <= even_x;
    end
    if (odd_sum_step) begin
      odd_total <= pipe_last[11] ? even_x_prev <<< 1 : even_x_prev + even_x;
    end
  end

  // QUAD OUTPUT
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      iq_valid <= 1'b0;
    end else begin
      iq_valid <= even_out || odd_out;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (even_out) begin
      iq_value <= COEF_W'(even_x);
      iq_sof   <= pipe_sof[10] && pipe_first[10];
      iq_first <= pipe_first[10];
      iq_last  <= 1'b0;
    end else if (odd_out) begin
      iq_value <= COEF_W'(high_left + (odd_total >>> 1));
      iq_sof   <= 1'b0;
      iq_first <= 1'b0;
      iq_last  <= pipe_last[12];
    end
  end

  // SCHEDULE CHECKS
  always_ff @(posedge engine_clk) begin
    if (!rst) begin
      assert ((sh_valid && sh_source) == group_take) else $error("dmdn_inv_l1: shrunk group off its slot");
      if (group_take) begin
        assert (sh_tag[3*DET1_W +: 8] == group_pos) else $error("dmdn_inv_l1: shrunk group of another position");
      end
      assert (!(ram_rd && ram_wr)) else $error("dmdn_inv_l1: read and write-back in one tick");
    end
  end

endmodule
