// RGB reconstruction with chroma interpolation along the row, one pixel column a tick.
module dmdn_rgb
  import dmdn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  scan_en,

  // QUAD STREAM
  input  logic                  iq_valid,
  input  logic                  iq_sof,
  input  logic                  iq_first,
  input  logic                  iq_last,
  input  logic [COEF_W-1:0]     iq_y,
  input  logic [COEF_W-1:0]     iq_c1,
  input  logic [COEF_W-1:0]     iq_c2,

  // OUTPUT STREAM
  output logic                  ob_valid,
  output logic [71:0]           ob_data,
  output logic                  ob_sof,
  output logic                  ob_eol
);

  localparam int W = 22;   // working width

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

  // STROBES
  logic [4:1] quad_history;   // quad arrival delayed by 1 to 4 ticks

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      quad_history <= '0;
    end else begin
      quad_history <= {quad_history[3:1], iq_valid};
    end
  end

  // QUAD INTAKE
  // Chroma index 0 is C1 and 1 is C2. The next quad arrives two ticks later, in time for
  // the right pixel of this one.
  logic signed [W-1:0] chroma_in [2];
  logic signed [W-1:0] chroma_triple [2];
  logic signed [W-1:0] chroma_now [2];
  logic signed [W-1:0] chroma_left [2];
  logic signed [W-1:0] luma_base;
  logic                quad_sof;
  logic                quad_last;

  assign chroma_in[0] = W'($signed(iq_c1));
  assign chroma_in[1] = W'($signed(iq_c2));

  always_ff @(posedge engine_clk) begin
    if (iq_valid) begin
      for (int ch = 0; ch < 2; ch++) begin
        chroma_triple[ch] <= chroma_in[ch] + (chroma_in[ch] <<< 1) + W'(2);
        chroma_now[ch]    <= chroma_in[ch];
        chroma_left[ch]   <= iq_first ? chroma_in[ch] : chroma_now[ch];
      end
      luma_base <= W'($signed(iq_y)) + W'(2048);
      quad_sof  <= iq_sof;
      quad_last <= iq_last;
    end
  end

  // INTERPOLATION
  logic signed [W-1:0] sum_left [2];
  logic signed [W-1:0] sum_right [2];
  logic signed [W-1:0] pixel_base;
  logic                pixel_sof;
  logic                pixel_last;

  always_ff @(posedge engine_clk) begin
    if (quad_history[2]) begin
      for (int ch = 0; ch < 2; ch++) begin
        sum_left[ch]  <= chroma_triple[ch] + chroma_left[ch];
        sum_right[ch] <= chroma_triple[ch] + (quad_last ? chroma_now[ch] : chroma_in[ch]);
      end
      pixel_base <= luma_base;
      pixel_sof  <= quad_sof;
      pixel_last <= quad_last;
    end
  end

  // COLOUR SUMS
  logic                color_valid;
  logic                color_sof;
  logic                color_eol;
  logic signed [W-1:0] color_red_blue;
  logic signed [W-1:0] color_green;
  logic signed [W-1:0] color_c1;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= quad_history[3] || quad_history[4];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (quad_history[3] || quad_history[4]) begin
      logic signed [W-1:0] c1;
      logic signed [W-1:0] c2;
      c1 = (quad_history[4] ? sum_right[0] : sum_left[0]) >>> 2;
      c2 = (quad_history[4] ? sum_right[1] : sum_left[1]) >>> 2;
      color_red_blue <= pixel_base + c2;
      color_green    <= pixel_base - c2;
      color_c1       <= c1;
      color_sof      <= quad_history[3] && pixel_sof;
      color_eol      <= quad_history[4] && pixel_last;
    end
  end

  // OUTPUT BEAT
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      ob_valid <= 1'b0;
    end else begin
      ob_valid <= color_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (color_valid) begin
      logic [35:0] pixel;
      pixel = {clamp12(color_red_blue + color_c1), clamp12(color_green), clamp12(color_red_blue - color_c1)};
      ob_data <= {pixel, pixel};
      ob_sof  <= color_sof;
      ob_eol  <= color_eol;
    end
  end

endmodule
