// Horizontal forward 5/3 lifting of a row of samples into pairs of low and high coefficients.
module dmdn_lift_forward #(
  parameter int LANES        = 1,
  parameter int SAMPLE_W     = 12,
  parameter int INDEX_W      = 9,   // the row has 2**INDEX_W samples
  parameter int SAMPLE_TICKS = 1,   // ticks between samples of a row
  parameter int TAG_W        = 1
) (
  input  logic                           clk,
  input  logic                           rst,

  // SAMPLES
  input  logic                           in_valid,
  input  logic [INDEX_W-1:0]             in_index,
  input  logic [LANES*SAMPLE_W-1:0]      in_sample,
  input  logic [TAG_W-1:0]               in_tag,

  // PAIR CONTROL, TWO TICKS AFTER THE STEP
  output logic                           step_valid,
  output logic [INDEX_W-2:0]             step_index,
  output logic [TAG_W-1:0]               step_tag,

  // COEFFICIENTS, FOUR TICKS AFTER THE STEP
  output logic [LANES*(SAMPLE_W+1)-1:0]  out_low,
  output logic [LANES*(SAMPLE_W+1)-1:0]  out_high
);

  localparam int COEF_W = SAMPLE_W + 1;

  logic                      last_sample;
  logic [SAMPLE_TICKS-1:0]   flush_pipe;
  logic                      flush;
  logic                      sample_step;
  logic                      step;
  logic [INDEX_W-2:0]        pair_index;
  logic [TAG_W-1:0]          tag_hold;

  logic                      valid_1;
  logic                      valid_2;
  logic                      valid_3;
  logic                      first_1;
  logic                      first_2;
  logic [INDEX_W-2:0]        index_1;
  logic [TAG_W-1:0]          tag_1;

  // STEP TIMING
  // The last pair has no following even sample. Its step comes one sample
  // period after the last sample, with the mirrored even sample in its place.
  assign last_sample = in_valid && (&in_index);
  assign flush       = flush_pipe[SAMPLE_TICKS-1];
  assign sample_step = in_valid && !in_index[0] && (in_index != '0);
  assign step        = sample_step || flush;
  assign pair_index  = flush ? '1 : in_index[INDEX_W-1:1] - 1'b1;

  if (SAMPLE_TICKS > 1) begin : g_flush_long
    always_ff @(posedge clk) begin
      if (rst) begin
        flush_pipe <= '0;
      end else begin
        flush_pipe <= {flush_pipe[SAMPLE_TICKS-2:0], last_sample};
      end
    end
  end else begin : g_flush_short
    always_ff @(posedge clk) begin
      if (rst) begin
        flush_pipe <= '0;
      end else begin
        flush_pipe <= last_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_hold <= in_tag;
    end
  end

  // STEP CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= step;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    first_1    <= pair_index == '0;
    first_2    <= first_1;
    index_1    <= pair_index;
    tag_1      <= flush ? tag_hold : in_tag;
    step_index <= index_1;
    step_tag   <= tag_1;
  end

  assign step_valid = valid_2;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [SAMPLE_W-1:0] sample;
    logic signed [SAMPLE_W-1:0] even_hold;
    logic signed [SAMPLE_W-1:0] odd_hold;
    logic signed [SAMPLE_W:0]   even_sum;
    logic signed [SAMPLE_W-1:0] odd_1;
    logic signed [SAMPLE_W-1:0] even_1;
    logic signed [SAMPLE_W-1:0] even_2;
    logic signed [SAMPLE_W-1:0] even_3;
    logic signed [COEF_W-1:0]   high_2;
    logic signed [COEF_W-1:0]   high_3;
    logic signed [COEF_W+1:0]   high_previous_bias;   // previous high coefficient plus 2
    logic signed [COEF_W+1:0]   update_sum;

    assign sample = in_sample[lane*SAMPLE_W +: SAMPLE_W];

    // held samples
    always_ff @(posedge clk) begin
      if (in_valid && !in_index[0]) begin
        even_hold <= sample;
      end
      if (in_valid && in_index[0]) begin
        odd_hold <= sample;
      end
    end

    // predict
    // The flush step mirrors the held even sample, so its sum is that sample doubled.
    always_ff @(posedge clk) begin
      even_sum <= flush ? (SAMPLE_W+1)'(even_hold) <<< 1
                        : (SAMPLE_W+1)'(even_hold) + (SAMPLE_W+1)'(sample);
      odd_1    <= odd_hold;
      even_1   <= even_hold;
    end

    always_ff @(posedge clk) begin
      high_2 <= COEF_W'(odd_1) - COEF_W'(even_sum >>> 1);
      even_2 <= even_1;
    end

    // update
    // The first pair mirrors its own high coefficient.
    always_ff @(posedge clk) begin
      if (valid_2) begin
        high_previous_bias <= (COEF_W+2)'(high_2) + (COEF_W+2)'(2);
      end
      update_sum <= first_2 ? ((COEF_W+2)'(high_2) <<< 1) + (COEF_W+2)'(2)
                            : high_previous_bias + (COEF_W+2)'(high_2);
      high_3 <= high_2;
      even_3 <= even_2;
    end

    always_ff @(posedge clk) begin
      if (valid_3) begin
        out_low[lane*COEF_W +: COEF_W]  <= COEF_W'(even_3) + COEF_W'(update_sum >>> 2);
        out_high[lane*COEF_W +: COEF_W] <= high_3;
      end
    end
  end

  // STEP RULE
  always_ff @(posedge clk) begin
    assert (!(sample_step && flush)) else $error("dmdn_lift_forward: sample during the flush step");
  end

endmodule
