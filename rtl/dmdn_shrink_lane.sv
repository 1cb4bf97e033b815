// Shrink lane that soft-thresholds one detail a tick against its local noise sigma.
module dmdn_shrink_lane
  import dmdn_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               advance,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [COEF_W-1:0]  in_coef,
  input  logic [GAIN_W-1:0]  in_gain,
  input  logic [PIX_W-1:0]   in_luma,
  input  logic [NOISE_W-1:0] in_shot,
  input  logic [NOISE_W-1:0] in_read,

  output logic               out_valid,
  output logic [COEF_W-1:0]  out_coef
);

  localparam int DIGIT_W   = 3;                    // luma bits per partial product
  localparam int DIGITS    = PIX_W / DIGIT_W;
  localparam int PART_W    = NOISE_W + DIGIT_W;
  localparam int SUM_W     = NOISE_W + PIX_W + 1;  // shot x luma + (read << 8)
  localparam int VAR_W     = 2 * SIGMA_W - 1;
  localparam int RAD_W     = 2 * SIGMA_W;          // radicand padded to whole digit pairs
  localparam int WORK_W    = SIGMA_W + 2;          // remainder and trial arithmetic
  localparam int PRODUCT_W = SIGMA_W + 4;          // sigma x one gain nibble
  localparam int THR_W     = SIGMA_W + GAIN_W - 4;
  localparam int DIFF_W    = COEF_W + 1;

  logic                    lane_clk;
  logic                    busy;

  // PRODUCT STAGE
  logic                    product_valid;
  logic [COEF_W-1:0]       product_coef;
  logic [GAIN_W-1:0]       product_gain;
  logic [NOISE_W-1:0]      product_read;
  logic [PART_W-1:0]       product_part [DIGITS];

  // VARIANCE STAGE
  logic                    variance_valid;
  logic [COEF_W-1:0]       variance_coef;
  logic [GAIN_W-1:0]       variance_gain;
  logic [VAR_W-1:0]        variance;
  logic [SUM_W-1:0]        variance_sum;

  // GAIN STAGE
  logic                    gain_valid;
  logic [COEF_W-1:0]       gain_coef;
  logic [PRODUCT_W-1:0]    gain_low;
  logic [PRODUCT_W-1:0]    gain_high;

  // THRESHOLD STAGE
  logic                    threshold_valid;
  logic [COEF_W-1:0]       threshold_coef;
  logic [THR_W-1:0]        threshold;
  logic                    threshold_above;   // coefficient above the threshold
  logic                    threshold_below;   // coefficient below minus the threshold
  logic signed [DIFF_W-1:0] coef_wide;
  logic signed [DIFF_W-1:0] threshold_wide;
  logic [COEF_W-1:0]       above;
  logic [COEF_W-1:0]       below;

  logic                    sigma_valid;
  logic [COEF_W-1:0]       sigma_coef;
  logic [GAIN_W-1:0]       sigma_gain;
  logic [SIGMA_W-1:0]      sigma;
  logic [SIGMA_W-1:0]      root_busy;

  // CLOCK GATE
  // The lane idles between bursts and read passes, so its gate opens only
  // while a detail is in flight.
  assign busy = product_valid | variance_valid | (|root_busy) | gain_valid | threshold_valid | out_valid;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      ((advance & (in_valid | busy)) | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // SHOT TIMES LUMA
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    product_coef <= in_coef;
    product_gain <= in_gain;
    product_read <= in_read;
    for (int d = 0; d < DIGITS; d++) begin
      product_part[d] <= PART_W'(in_shot) * PART_W'(in_luma[d*DIGIT_W +: DIGIT_W]);
    end
  end

  // VARIANCE
  // The read term is added above the eight dropped bits, which leaves the
  // floor of the shift unchanged and folds both additions into one.
  always_comb begin
    variance_sum = SUM_W'({product_read, 8'd0});
    for (int d = 0; d < DIGITS; d++) begin
      variance_sum = variance_sum + (SUM_W'(product_part[d]) << (d * DIGIT_W));
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      variance_valid <= 1'b0;
    end else begin
      variance_valid <= product_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    variance_coef <= product_coef;
    variance_gain <= product_gain;
    variance      <= variance_sum[8 +: VAR_W];
  end

  // SQUARE ROOT
  // Stage j takes radicand digit pair SIGMA_W-1-j and sets one bit of sigma.
  for (genvar j = 0; j < SIGMA_W; j++) begin : g_root
    localparam int LOW      = 2 * (SIGMA_W - 1 - j);  // radicand bits below this pair
    localparam int REM_BITS = j + 2;
    localparam int ROOT_BITS = j + 1;

    logic                prev_valid;
    logic [COEF_W-1:0]   prev_coef;
    logic [GAIN_W-1:0]   prev_gain;
    logic [LOW+1:0]      prev_radicand;
    logic [SIGMA_W-1:0]  prev_rem;
    logic [SIGMA_W-1:0]  prev_root;
    logic [WORK_W-1:0]   partial;
    logic [WORK_W-1:0]   trial;
    logic [WORK_W:0]     difference;
    logic                take;

    logic                valid_q;
    logic [COEF_W-1:0]   coef_q;
    logic [GAIN_W-1:0]   gain_q;
    logic [ROOT_BITS-1:0] root_q;

    if (j == 0) begin : g_first
      logic [RAD_W-1:0] radicand;

      assign radicand      = RAD_W'(variance);
      assign prev_valid    = variance_valid;
      assign prev_coef     = variance_coef;
      assign prev_gain     = variance_gain;
      assign prev_radicand = radicand;
      assign prev_rem      = '0;
      assign prev_root     = '0;
    end else begin : g_next
      assign prev_valid    = g_root[j-1].valid_q;
      assign prev_coef     = g_root[j-1].coef_q;
      assign prev_gain     = g_root[j-1].gain_q;
      assign prev_radicand = g_root[j-1].g_rest.radicand_q;
      assign prev_rem      = SIGMA_W'(g_root[j-1].g_rest.rem_q);
      assign prev_root     = SIGMA_W'(g_root[j-1].root_q);
    end

    assign partial    = {prev_rem, prev_radicand[LOW+1:LOW]};
    assign trial      = {prev_root, 2'b01};
    assign difference = {1'b0, partial} - {1'b0, trial};
    assign take       = !difference[WORK_W];

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= prev_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      coef_q <= prev_coef;
      gain_q <= prev_gain;
      root_q <= ROOT_BITS'({prev_root, take});
    end

    // The last stage keeps no remainder, since only sigma leaves it.
    if (LOW > 0) begin : g_rest
      logic [LOW-1:0]      radicand_q;
      logic [REM_BITS-1:0] rem_q;

      always_ff @(posedge lane_clk) begin
        radicand_q <= prev_radicand[LOW-1:0];
        rem_q      <= take ? difference[REM_BITS-1:0] : partial[REM_BITS-1:0];
      end
    end

    assign root_busy[j] = valid_q;
  end

  assign sigma_valid = g_root[SIGMA_W-1].valid_q;
  assign sigma_coef  = g_root[SIGMA_W-1].coef_q;
  assign sigma_gain  = g_root[SIGMA_W-1].gain_q;
  assign sigma       = g_root[SIGMA_W-1].root_q;

  // GAIN TIMES SIGMA
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= sigma_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    gain_coef <= sigma_coef;
    gain_low  <= PRODUCT_W'(sigma) * PRODUCT_W'(sigma_gain[3:0]);
    gain_high <= PRODUCT_W'(sigma) * PRODUCT_W'(sigma_gain[7:4]);
  end

  // THRESHOLD
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      threshold_valid <= 1'b0;
    end else begin
      threshold_valid <= gain_valid;
    end
  end

  // Both comparisons are made here against the two parts of the threshold, so the soft
  // threshold in the next tick selects on flops. The sum fits THR_W bits, so they agree
  // with the signs of the differences formed there.
  always_ff @(posedge lane_clk) begin
    logic signed [DIFF_W:0] coef_sum;
    logic signed [DIFF_W:0] limit_sum;
    coef_sum  = (DIFF_W+1)'($signed(gain_coef));
    limit_sum = (DIFF_W+1)'(gain_high) + (DIFF_W+1)'(gain_low >> 4);
    threshold_coef  <= gain_coef;
    threshold       <= THR_W'(gain_high) + THR_W'(gain_low >> 4);
    threshold_above <= coef_sum > limit_sum;
    threshold_below <= coef_sum + limit_sum < 0;
  end

  // SOFT THRESHOLD
  assign coef_wide      = DIFF_W'($signed(threshold_coef));
  assign threshold_wide = DIFF_W'(threshold);
  assign above          = COEF_W'(coef_wide - threshold_wide);
  assign below          = COEF_W'(coef_wide + threshold_wide);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= threshold_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (threshold_above) begin
      out_coef <= above;
    end else if (threshold_below) begin
      out_coef <= below;
    end else begin
      out_coef <= '0;
    end
  end

endmodule
