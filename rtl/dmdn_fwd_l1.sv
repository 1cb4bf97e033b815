// Forward level-1 5/3 lifting of one channel, horizontal then streamed vertical.
module dmdn_fwd_l1
  import dmdn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,
  input  logic                 scan_en,

  // CHANNEL STREAM
  input  logic                 chan_valid,
  input  logic                 chan_virtual,
  input  logic                 chan_first,
  input  logic                 chan_last,
  input  logic [10:0]          chan_row,
  input  logic [8:0]           chan_pos,
  input  logic [CH_W-1:0]      chan_sample,

  // LEVEL-1 STREAM, THIS CHANNEL
  output logic                 l1_valid,
  output logic                 l1_virtual,
  output logic [10:0]          l1_row,
  output logic [7:0]           l1_pos,
  output logic [DET1_W-1:0]    l1_ll,
  output logic [3*DET1_W-1:0]  l1_detail   // {HH, LH, HL}
);

  localparam int COL_W = CH_W + 1;

  // row kinds carried with each pair
  typedef struct packed {
    logic [9:0] emit_row;
    logic       first;
    logic       odd;
    logic       even;
    logic       last;
    logic       drain;    // Haar row R, emits the stored last row
    logic       pace;     // Haar row R+2, emits the virtual row J
  } kind_t;

  logic          engine_clk;
  kind_t         in_kind;
  logic          row_virtual_read;
  logic          row_virtual_pace;

  logic          step_valid;
  logic [7:0]    step_index;
  kind_t         step_kind;
  logic [COL_W-1:0] low_coef;
  logic [COL_W-1:0] high_coef;

  logic [4:0]    valid_pipe;
  logic [7:0]    pos_pipe  [5];
  kind_t [4:0]   kind_pipe;

  logic          rd_en;
  logic [7:0]    rd_addr;
  logic          wr_en;
  logic [7:0]    wr_addr;
  logic          wr_first;
  logic [63:0]   wr_data;
  logic [63:0]   rd_data;

  logic [L1ST_W-1:0] low_wr_f0;
  logic [L1ST_W-1:0] low_wr_f1;
  logic [L1ST_W-1:0] high_wr_f0;
  logic [L1ST_W-1:0] high_wr_f1;
  logic [DET1_W-1:0] low_s;
  logic [DET1_W-1:0] low_d;
  logic [DET1_W-1:0] high_s;
  logic [DET1_W-1:0] high_d;

  logic          rd_en_1;
  logic          rd_en_2;
  logic          rd_en_3;
  logic          rd_en_4;
  logic          rd_en_5;
  logic [7:0]    rd_addr_5;
  logic [7:0]    rd_addr_4;
  logic [7:0]    rd_addr_3;
  logic [7:0]    rd_addr_2;
  logic [7:0]    rd_addr_1;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ROW KIND
  // R is a multiple of 4, so the two low row bits tell R and R+2 apart.
  assign row_virtual_read = chan_virtual && chan_row[1:0] == 2'b00;
  assign row_virtual_pace = chan_virtual && chan_row[1:0] == 2'b10;

  assign in_kind.emit_row = chan_row[10:1] - 10'd1;
  assign in_kind.first    = !chan_virtual && chan_first;
  assign in_kind.odd      = !chan_virtual && chan_row[0] && !chan_last;
  assign in_kind.even     = !chan_virtual && !chan_row[0] && !chan_first;
  assign in_kind.last     = !chan_virtual && chan_last;
  assign in_kind.drain    = row_virtual_read;
  assign in_kind.pace     = row_virtual_pace;

  // HORIZONTAL LIFTING
  dmdn_lift_forward #(
    .LANES        (1),
    .SAMPLE_W     (CH_W),
    .INDEX_W      (9),
    .SAMPLE_TICKS (1),
    .TAG_W        ($bits(kind_t))
  ) u_lift (
    .clk        (engine_clk),
    .rst        (rst),
    .in_valid   (chan_valid),
    .in_index   (chan_pos),
    .in_sample  (chan_sample),
    .in_tag     (in_kind),
    .step_valid (step_valid),
    .step_index (step_index),
    .step_tag   (step_kind),
    .out_low    (low_coef),
    .out_high   (high_coef)
  );

  // POSITION PIPELINE
  // Stage 0 is the tick of the read. The write-back falls five ticks after it.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], step_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    pos_pipe[0]  <= step_index;
    kind_pipe[0] <= step_kind;
    for (int stage = 1; stage < 5; stage++) begin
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
      rd_en <= step_valid && (step_kind.odd || step_kind.even || step_kind.last || step_kind.drain);
      wr_en <= valid_pipe[4] && (kind_pipe[4].first || kind_pipe[4].odd || kind_pipe[4].even
                                 || kind_pipe[4].last);
    end
  end

  always_ff @(posedge engine_clk) begin
    rd_addr  <= step_index;
    wr_addr  <= pos_pipe[4];
    wr_first <= kind_pipe[4].first;
  end

  assign wr_data = {high_wr_f1, high_wr_f0, low_wr_f1, low_wr_f0};

  dmdn_sram_256x64 u_ram (
    .clk     (engine_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (rd_data)
  );

  // VERTICAL LIFTING
  dmdn_lift_vertical #(
    .X_W     (COL_W),
    .FIELD_W (L1ST_W),
    .SUM_W   (L1ST_W + 1),
    .COEF_W  (DET1_W)
  ) u_low (
    .clk         (engine_clk),
    .x           (low_coef),
    .row_first   (kind_pipe[1].first),
    .row_odd     (kind_pipe[1].odd),
    .row_even    (kind_pipe[1].even),
    .row_last    (kind_pipe[1].last),
    .row_virtual (kind_pipe[1].drain),
    .pair_zero   (kind_pipe[1].emit_row == 10'd0),
    .rd_f0       (rd_data[15:0]),
    .rd_f1       (rd_data[31:16]),
    .wr_capture  (valid_pipe[3]),
    .wr_f0       (low_wr_f0),
    .wr_f1       (low_wr_f1),
    .out_s       (low_s),
    .out_d       (low_d)
  );

  dmdn_lift_vertical #(
    .X_W     (COL_W),
    .FIELD_W (L1ST_W),
    .SUM_W   (L1ST_W + 1),
    .COEF_W  (DET1_W)
  ) u_high (
    .clk         (engine_clk),
    .x           (high_coef),
    .row_first   (kind_pipe[1].first),
    .row_odd     (kind_pipe[1].odd),
    .row_even    (kind_pipe[1].even),
    .row_last    (kind_pipe[1].last),
    .row_virtual (kind_pipe[1].drain),
    .pair_zero   (kind_pipe[1].emit_row == 10'd0),
    .rd_f0       (rd_data[47:32]),
    .rd_f1       (rd_data[63:48]),
    .wr_capture  (valid_pipe[3]),
    .wr_f0       (high_wr_f0),
    .wr_f1       (high_wr_f1),
    .out_s       (high_s),
    .out_d       (high_d)
  );

  // LEVEL-1 ELEMENT
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= valid_pipe[3] && (kind_pipe[3].even || kind_pipe[3].drain || kind_pipe[3].pace);
    end
  end

  always_ff @(posedge engine_clk) begin
    l1_virtual <= kind_pipe[3].pace;
    l1_row     <= {1'b0, kind_pipe[3].emit_row};
    l1_pos     <= pos_pipe[3];
  end

  assign l1_ll     = low_s;
  assign l1_detail = {high_d, low_d, high_s};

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
      assert (!(rd_en && rd_en_1)) else $error("dmdn_fwd_l1: reads in adjacent ticks");
      assert (!(wr_en && rd_en_2)) else $error("dmdn_fwd_l1: write on the read parity");
      assert (!wr_en || wr_first || (rd_en_5 && rd_addr_5 == wr_addr))
        else $error("dmdn_fwd_l1: write-back not five ticks after its read");
    end
  end

endmodule
