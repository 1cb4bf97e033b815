// Forward level-2 5/3 lifting of the three channels' LL1 rows in one engine.
module dmdn_fwd_l2
  import dmdn_pkg::*;
#(
  localparam int DET2_W = 16   // level-2 details and LL2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  logic                   scan_en,
  input  logic [8:0]             rows_div8,

  // LEVEL-1 STREAM
  input  logic                   l1_valid,
  input  logic                   l1_virtual,
  input  logic [10:0]            l1_row,
  input  logic [7:0]             l1_pos,
  input  logic [3*DET1_W-1:0]    l1_ll,

  // LEVEL-2 STREAM
  output logic                   l2_valid,
  output logic [9:0]             l2_row,
  output logic [6:0]             l2_pos,
  output logic [3*DET2_W-1:0]    l2_ll,
  output logic [9*DET2_W-1:0]    l2_detail
);

  localparam int COL_W  = DET1_W + 1;

  typedef struct packed {
    logic [9:0] emit_row;
    logic       first;
    logic       odd;
    logic       even;
    logic       last;
    logic       drain;    // virtual LL1 row J, emits the stored last row
  } kind_t;

  logic              engine_clk;
  logic [10:0]       last_row;
  kind_t             in_kind;

  logic              step_valid;
  logic [6:0]        step_index;
  kind_t             step_kind;
  logic [3*COL_W-1:0] low_coef;
  logic [3*COL_W-1:0] high_coef;

  logic [1:0]        held_valid;
  logic [6:0]        held_index [2];
  kind_t [1:0]       held_kind;

  logic [4:0]        valid_pipe;
  logic [4:0]        high_pipe;
  logic [6:0]        pos_pipe  [5];
  kind_t [4:0]       kind_pipe;

  logic              rd_en;
  logic [7:0]        rd_addr;
  logic              wr_en;
  logic [7:0]        wr_addr;
  logic              wr_first;
  logic [127:0]      wr_data;
  logic [127:0]      rd_data;

  logic              rd_en_1;
  logic              rd_en_2;
  logic              rd_en_3;
  logic              rd_en_4;
  logic              rd_en_5;
  logic [7:0]        rd_addr_1;
  logic [7:0]        rd_addr_2;
  logic [7:0]        rd_addr_3;
  logic [7:0]        rd_addr_4;
  logic [7:0]        rd_addr_5;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ROW KIND
  always_ff @(posedge engine_clk) begin
    last_row <= {1'b0, rows_div8, 1'b0} - 11'd1;
  end

  assign in_kind.emit_row = l1_row[10:1] - 10'd1;
  assign in_kind.first    = !l1_virtual && l1_row == 11'd0;
  assign in_kind.odd      = !l1_virtual && l1_row[0] && l1_row != last_row;
  assign in_kind.even     = !l1_virtual && !l1_row[0] && l1_row != 11'd0;
  assign in_kind.last     = !l1_virtual && l1_row == last_row;
  assign in_kind.drain    = l1_virtual;

  // HORIZONTAL LIFTING
  dmdn_lift_forward #(
    .LANES        (3),
    .SAMPLE_W     (DET1_W),
    .INDEX_W      (8),
    .SAMPLE_TICKS (2),
    .TAG_W        ($bits(kind_t))
  ) u_lift (
    .clk        (engine_clk),
    .rst        (rst),
    .in_valid   (l1_valid),
    .in_index   (l1_pos),
    .in_sample  (l1_ll),
    .in_tag     (in_kind),
    .step_valid (step_valid),
    .step_index (step_index),
    .step_tag   (step_kind),
    .out_low    (low_coef),
    .out_high   (high_coef)
  );

  // COLUMN PASSES
  // A position makes two column passes, L in the tick after its step and H
  // two ticks later, so reads stay on one parity and write-backs on the other.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= {held_valid[0], step_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    held_index[0] <= step_index;
    held_kind[0]  <= step_kind;
    held_index[1] <= held_index[0];
    held_kind[1]  <= held_kind[0];
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], step_valid || held_valid[1]};
    end
  end

  always_ff @(posedge engine_clk) begin
    high_pipe[0] <= !step_valid;
    pos_pipe[0]  <= step_valid ? step_index : held_index[1];
    kind_pipe[0] <= step_valid ? step_kind : held_kind[1];
    for (int stage = 1; stage < 5; stage++) begin
      high_pipe[stage] <= high_pipe[stage-1];
      pos_pipe[stage]  <= pos_pipe[stage-1];
      kind_pipe[stage] <= kind_pipe[stage-1];
    end
  end

  // PORT REQUESTS
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      rd_en <= (step_valid && !step_kind.first) || (held_valid[1] && !held_kind[1].first);
      wr_en <= valid_pipe[4] && !kind_pipe[4].drain;
    end
  end

  always_ff @(posedge engine_clk) begin
    rd_addr  <= step_valid ? {step_index, 1'b0} : {held_index[1], 1'b1};
    wr_addr  <= {pos_pipe[4], high_pipe[4]};
    wr_first <= kind_pipe[4].first;
  end

  dmdn_sram_256x128 u_ram (
    .clk     (engine_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (rd_data)
  );

  assign wr_data[127:126] = 2'b00;

  // VERTICAL LIFTING, ONE ENGINE PER CHANNEL
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [COL_W-1:0]  column_value;
    logic [DET2_W-1:0] smooth;
    logic [DET2_W-1:0] detail;

    assign column_value = high_pipe[1] ? high_coef[channel*COL_W +: COL_W]
                                       : low_coef[channel*COL_W +: COL_W];

    dmdn_lift_vertical #(
      .X_W     (COL_W),
      .FIELD_W (L2ST_W),
      .SUM_W   (19),
      .COEF_W  (DET2_W)
    ) u_column (
      .clk         (engine_clk),
      .x           (column_value),
      .row_first   (kind_pipe[1].first),
      .row_odd     (kind_pipe[1].odd),
      .row_even    (kind_pipe[1].even),
      .row_last    (kind_pipe[1].last),
      .row_virtual (kind_pipe[1].drain),
      .pair_zero   (kind_pipe[1].emit_row == 10'd0),
      .rd_f0       (rd_data[42*channel +: L2ST_W]),
      .rd_f1       (rd_data[42*channel + L2ST_W +: L2ST_W]),
      .wr_capture  (valid_pipe[3]),
      .wr_f0       (wr_data[42*channel +: L2ST_W]),
      .wr_f1       (wr_data[42*channel + L2ST_W +: L2ST_W]),
      .out_s       (smooth),
      .out_d       (detail)
    );

    logic [DET2_W-1:0] low_low;
    logic [DET2_W-1:0] low_high;
    logic [DET2_W-1:0] high_low;
    logic [DET2_W-1:0] high_high;

    // L column gives LL and LH, H column gives HL and HH
    always_ff @(posedge engine_clk) begin
      if (valid_pipe[4] && !high_pipe[4]) begin
        low_low  <= smooth;
        low_high <= detail;
      end
      if (valid_pipe[4] && high_pipe[4]) begin
        high_low  <= smooth;
        high_high <= detail;
      end
    end

    assign l2_ll[channel*DET2_W +: DET2_W]     = low_low;
    assign l2_detail[3*channel*DET2_W +: 3*DET2_W] = {high_high, low_high, high_low};
  end

  // LEVEL-2 ELEMENT
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= valid_pipe[4] && high_pipe[4] && (kind_pipe[4].even || kind_pipe[4].drain);
    end
  end

  always_ff @(posedge engine_clk) begin
    l2_row <= kind_pipe[4].emit_row;
    l2_pos <= pos_pipe[4];
  end

  // PORT PATTERN
  always_ff @(posedge engine_clk) begin
    rd_en_1   <= rd_en;
    rd_en_2   <= rd_en_1;
    rd_en_3   <= rd_en_2;
    rd_en_4   <= rd_en_3;
    rd_en_5   <= rd_en_4;
    rd_addr_1 <= rd_addr;
    rd_addr_2 <= rd_addr_1;
    rd_addr_3 <= rd_addr_2;
    rd_addr_4 <= rd_addr_3;
    rd_addr_5 <= rd_addr_4;
  end

  always_ff @(posedge engine_clk) begin
    if (!rst) begin
      assert (!(rd_en && rd_en_1)) else $error("dmdn_fwd_l2: reads in adjacent ticks");
      assert (!(wr_en && rd_en_2)) else $error("dmdn_fwd_l2: write on the read parity");
      assert (!wr_en || wr_first || (rd_en_5 && rd_addr_5 == wr_addr))
        else $error("dmdn_fwd_l2: write-back not five ticks after its read");
    end
  end

endmodule
