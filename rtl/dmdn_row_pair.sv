// Row buffer that pairs each odd input row with the stored even row into Bayer quads.
module dmdn_row_pair
  import dmdn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                advance,
  input  logic                scan_en,

  // FORWARD TIMELINE
  input  logic                ft_run,
  input  logic [12:0]         ft_row,
  input  logic [8:0]          ft_slot,
  input  logic                ft_beat_valid,
  input  logic [23:0]         ft_beat_data,
  input  logic [8:0]          ft_rows_div8,
  input  logic [1:0]          ft_cfa_phase,

  // QUAD STREAM
  output logic                quad_valid,
  output logic                quad_virtual,  // Haar rows R to R+2, timing only
  output logic                quad_first,    // Haar row 0
  output logic                quad_last,     // Haar row R-1
  output logic [10:0]         quad_row,
  output logic [8:0]          quad_pos,
  output logic [4*PIX_W-1:0]  quad_samples,  // {d, c, b, a}
  output logic [1:0]          quad_phase
);

  logic        engine_clk;
  logic [12:0] frame_rows;
  logic        row_is_odd;
  logic        row_is_virtual;

  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;
  logic [23:0] even_beat;        // first beat of the word being filled

  logic        beat_valid;
  logic        beat_virtual;
  logic        beat_first;
  logic        beat_last;
  logic [10:0] beat_row;
  logic [8:0]  beat_pos;
  logic [23:0] beat_data;
  logic [1:0]  beat_phase;
  logic [23:0] even_pair;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  assign frame_rows     = {1'b0, ft_rows_div8, 3'b000};
  assign row_is_odd     = ft_row[0];
  assign row_is_virtual = ft_row >= frame_rows;

  // EVEN ROW WRITE
  // Word w is written in the tick after beat 2w+1, so every write lands on an
  // even slot and every read below on an odd one.
  always_ff @(posedge engine_clk) begin
    if (ft_beat_valid && !row_is_odd && !ft_slot[0]) begin
      even_beat <= ft_beat_data;
    end
    wr_addr <= ft_slot[8:1];
    wr_data <= {16'd0, ft_beat_data, even_beat};
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= ft_beat_valid && !row_is_odd && ft_slot[0];
    end
  end

  // ODD ROW READ
  // Word w is read at slot 2w-1 of the odd row. Word 0 is read at the last
  // slot of the even row before it, and the address wraps to 0 there.
  always_ff @(posedge engine_clk) begin
    rd_addr <= ft_slot[8:1] + 8'd1;
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= ft_beat_valid && !ft_slot[0] && (row_is_odd ^ (ft_slot == 9'd510));
    end
  end

  dmdn_sram_256x64 u_ram (
    .clk     (engine_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (rd_data)
  );

  // ODD BEAT STAGE
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ft_run && row_is_odd;
    end
  end

  always_ff @(posedge engine_clk) begin
    beat_virtual <= row_is_virtual;
    beat_first   <= ft_row[12:1] == 12'd0;
    beat_last    <= ft_row == frame_rows - 13'd1;
    beat_row     <= ft_row[11:1];
    beat_pos     <= ft_slot;
    beat_data    <= ft_beat_data;
    beat_phase   <= ft_cfa_phase;
  end

  // QUAD STAGE
  assign even_pair = beat_pos[0] ? rd_data[47:24] : rd_data[23:0];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= beat_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    quad_virtual <= beat_virtual;
    quad_first   <= beat_first;
    quad_last    <= beat_last;
    quad_row     <= beat_row;
    quad_pos     <= beat_pos;
    quad_samples <= {beat_data, even_pair};
    quad_phase   <= beat_phase;
  end

  // PORT PATTERN
  always_ff @(posedge engine_clk) begin
    assert (!(wr_en && ft_slot[0])) else $error("dmdn_row_pair: write on an odd slot");
    assert (!(rd_en && !ft_slot[0])) else $error("dmdn_row_pair: read on an even slot");
  end

endmodule
