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
  input  logic                  order,       // back set: 1 puts blue in the top field

  // OUTPUT STREAM
  output logic                  ob_valid,
  output logic [71:0]           ob_data,
  output logic                  ob_sof,
  output logic                  ob_eol
);

  localparam int W = 20;   // working width, enough for every sum of 18-bit inputs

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
  // The left pixel's sum goes to sum_now and the right one's waits a tick in sum_next, so
  // the colour stage always reads sum_now. The last quad of a row mirrors itself, and its
  // right sum 4C + 2 is C shifted by two with bit 1 set.
  logic signed [W-1:0] sum_now [2];
  logic signed [W-1:0] sum_next [2];
  logic signed [W-1:0] pixel_base;
  logic                pixel_sof;
  logic                pixel_last;

  always_ff @(posedge engine_clk) begin
    if (quad_history[2]) begin
      for (int ch = 0; ch < 2; ch++) begin
        sum_now[ch]  <= chroma_triple[ch] + chroma_left[ch];
        sum_next[ch] <= quad_last ? {chroma_now[ch][W-3:0], 2'b10} : chroma_triple[ch] + chroma_in[ch];
      end
      pixel_base <= luma_base;
      pixel_sof  <= quad_sof;
      pixel_last <= quad_last;
    end else if (quad_history[3]) begin
      for (int ch = 0; ch < 2; ch++) begin
        sum_now[ch] <= sum_next[ch];
      end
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
      color_red_blue <= pixel_base + (sum_now[1] >>> 2);
      color_green    <= pixel_base - (sum_now[1] >>> 2);
      color_c1       <= sum_now[0] >>> 2;
      color_sof      <= quad_history[3] && pixel_sof;
      color_eol      <= quad_history[4] && pixel_last;
    end
  end

  // COMPONENTS
  logic                rgb_valid;
  logic                rgb_sof;
  logic                rgb_eol;
  logic signed [W-1:0] rgb_red;
  logic signed [W-1:0] rgb_green;
  logic signed [W-1:0] rgb_blue;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      rgb_valid <= 1'b0;
    end else begin
      rgb_valid <= color_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (color_valid) begin
      rgb_red   <= color_red_blue + color_c1;
      rgb_green <= color_green;
      rgb_blue  <= color_red_blue - color_c1;
      rgb_sof   <= color_sof;
      rgb_eol   <= color_eol;
    end
  end

  // OUTPUT BEAT
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      ob_valid <= 1'b0;
    end else begin
      ob_valid <= rgb_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rgb_valid) begin
      logic [35:0] pixel;
      if (order) begin
        pixel = {clamp12(rgb_blue), clamp12(rgb_green), clamp12(rgb_red)};
      end else begin
        pixel = {clamp12(rgb_red), clamp12(rgb_green), clamp12(rgb_blue)};
      end
      ob_data <= {pixel, pixel};
      ob_sof  <= rgb_sof;
      ob_eol  <= rgb_eol;
    end
  end

endmodule
