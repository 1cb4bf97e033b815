// Quad transform from a Bayer quad to luma and two modulated chroma channels.
module dmdn_haar
  import dmdn_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                advance,
  input  logic                scan_en,

  // QUAD STREAM
  input  logic                quad_valid,
  input  logic                quad_virtual,
  input  logic                quad_first,
  input  logic                quad_last,
  input  logic [10:0]         quad_row,
  input  logic [8:0]          quad_pos,
  input  logic [4*PIX_W-1:0]  quad_samples,
  input  logic [1:0]          quad_phase,

  // CHANNEL STREAM
  output logic                chan_valid,
  output logic                chan_virtual,
  output logic                chan_first,
  output logic                chan_last,
  output logic [10:0]         chan_row,
  output logic [8:0]          chan_pos,
  output logic [CH_W-1:0]     chan_y,
  output logic [CH_W-1:0]     chan_c1,
  output logic [CH_W-1:0]     chan_c2
);

  localparam int DEPTH = 3;

  logic              engine_clk;
  logic [PIX_W-1:0]  sample_a;
  logic [PIX_W-1:0]  sample_b;
  logic [PIX_W-1:0]  sample_c;
  logic [PIX_W-1:0]  sample_d;

  logic [PIX_W-1:0]  red;
  logic [PIX_W-1:0]  green_red_row;
  logic [PIX_W-1:0]  green_blue_row;
  logic [PIX_W-1:0]  blue;

  logic [PIX_W:0]    red_blue_sum;    // unsigned
  logic [PIX_W:0]    green_sum;       // unsigned
  logic [CH_W-1:0]   chroma1;

  logic [PIX_W+2:0]  luma_sum;
  logic [PIX_W+1:0]  chroma2_diff;

  logic [DEPTH-1:0]  valid_pipe;
  logic [DEPTH-1:0]  virtual_pipe;
  logic [DEPTH-1:0]  first_pipe;
  logic [DEPTH-1:0]  last_pipe;
  logic [10:0]       row_pipe [DEPTH];
  logic [8:0]        pos_pipe [DEPTH];

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  assign sample_a = quad_samples[PIX_W-1:0];
  assign sample_b = quad_samples[2*PIX_W-1:PIX_W];
  assign sample_c = quad_samples[3*PIX_W-1:2*PIX_W];
  assign sample_d = quad_samples[4*PIX_W-1:3*PIX_W];

  // CFA PHASE SELECT
  always_ff @(posedge engine_clk) begin
    case (quad_phase)
      2'd0: begin
        red            <= sample_a;
        green_red_row  <= sample_b;
        green_blue_row <= sample_c;
        blue           <= sample_d;
      end
      2'd1: begin
        red            <= sample_b;
        green_red_row  <= sample_a;
        green_blue_row <= sample_d;
        blue           <= sample_c;
      end
      2'd2: begin
        red            <= sample_c;
        green_red_row  <= sample_d;
        green_blue_row <= sample_a;
        blue           <= sample_b;
      end
      default: begin
        red            <= sample_d;
        green_red_row  <= sample_c;
        green_blue_row <= sample_b;
        blue           <= sample_a;
      end
    endcase
  end

  // PAIR SUMS
  // The 13-bit difference shifted right and cut to 12 bits is (R - B) >>> 1.
  always_ff @(posedge engine_clk) begin
    red_blue_sum  <= {1'b0, red} + {1'b0, blue};
    green_sum     <= {1'b0, green_red_row} + {1'b0, green_blue_row};
    chroma1       <= 12'(({1'b0, red} - {1'b0, blue}) >> 1);
  end

  // CHANNELS
  // Subtracting 2048 from the 12-bit luma quotient only inverts its top bit.
  assign luma_sum     = {2'b00, red_blue_sum} + {2'b00, green_sum} + 15'd2;
  assign chroma2_diff = {1'b0, red_blue_sum} - {1'b0, green_sum};

  always_ff @(posedge engine_clk) begin
    chan_y  <= {~luma_sum[PIX_W+1], luma_sum[PIX_W:2]};
    chan_c1 <= chroma1;
    chan_c2 <= chroma2_diff[PIX_W+1:2];
  end

  // STREAM TAGS
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], quad_valid};
    end
  end

  always_ff @(posedge engine_clk) begin
    virtual_pipe <= {virtual_pipe[DEPTH-2:0], quad_virtual};
    first_pipe   <= {first_pipe[DEPTH-2:0], quad_first};
    last_pipe    <= {last_pipe[DEPTH-2:0], quad_last};
    row_pipe[0]  <= quad_row;
    pos_pipe[0]  <= quad_pos;
    for (int stage = 1; stage < DEPTH; stage++) begin
      row_pipe[stage] <= row_pipe[stage-1];
      pos_pipe[stage] <= pos_pipe[stage-1];
    end
  end

  assign chan_valid   = valid_pipe[DEPTH-1];
  assign chan_virtual = virtual_pipe[DEPTH-1];
  assign chan_first   = first_pipe[DEPTH-1];
  assign chan_last    = last_pipe[DEPTH-1];
  assign chan_row     = row_pipe[DEPTH-1];
  assign chan_pos     = pos_pipe[DEPTH-1];

endmodule
