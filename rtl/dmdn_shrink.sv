// Shrink unit that spreads each group of nine details over the lanes and gathers it back.
module dmdn_shrink
  import dmdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  logic                   scan_en,

  // GROUP IN
  input  logic                   in_valid,
  input  logic                   in_source,
  input  logic [8:0][COEF_W-1:0] in_coef,
  input  logic [8:0][GAIN_W-1:0] in_gain,
  input  logic [PIX_W-1:0]       in_luma,
  input  logic [NOISE_W-1:0]     in_shot,
  input  logic [NOISE_W-1:0]     in_read,
  input  logic [TAG_W-1:0]       in_tag,

  // GROUP OUT
  output logic                   out_valid,
  output logic                   out_source,
  output logic [8:0][COEF_W-1:0] out_coef,
  output logic [TAG_W-1:0]       out_tag
);

  localparam int DETAILS    = 9;
  localparam int LANES      = SHRINK_LANES;
  localparam int PHASES     = (DETAILS + LANES - 1) / LANES;
  localparam int GATHERED   = (PHASES - 1) * LANES;      // details held until the last phase
  localparam int LANE_DEPTH = SHRINK_LATENCY - PHASES;   // one tick is the group register
  localparam int TAG_SLOTS  = (SHRINK_LATENCY - 1) / 4 + 1;
  localparam int SLOT_W     = $clog2(TAG_SLOTS);

  logic                         control_clk;
  logic                         group_clk;
  logic [SHRINK_LATENCY:1]      pending;     // pending[k]: a group arrived k ticks ago
  logic [PHASES-1:0]            feed;

  // GROUP REGISTER
  logic [8:0][COEF_W-1:0]       group_coef;
  logic [8:0][GAIN_W-1:0]       group_gain;
  logic [LANES-1:0][PIX_W-1:0]  group_luma;    // one copy per lane
  logic [LANES-1:0][NOISE_W-1:0] group_shot;   // one copy per lane
  logic [NOISE_W-1:0]           group_read;

  // LANES
  logic [LANES-1:0]             lane_in_valid;
  logic [LANES-1:0][COEF_W-1:0] lane_in_coef;
  logic [LANES-1:0][GAIN_W-1:0] lane_in_gain;
  logic [LANES-1:0]             lane_out_valid;
  logic [LANES-1:0][COEF_W-1:0] lane_out_coef;

  // GATHER AND TAGS
  logic [GATHERED-1:0][COEF_W-1:0] gathered;
  logic [TAG_SLOTS-1:0][TAG_W:0] tag_slot;
  logic [LANES-1:0]             lane_expected;
  logic [SLOT_W-1:0]            write_slot;
  logic [SLOT_W-1:0]            read_slot;
  logic                         tag_clk;
  logic                         tag_load;    // the group leaves in the next tick

  // CONTROL
  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      ((advance & (in_valid | (|pending))) | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      pending    <= '0;
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      pending <= {pending[SHRINK_LATENCY-1:1], in_valid};
      if (in_valid) begin
        write_slot <= (write_slot == SLOT_W'(TAG_SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      if (tag_load) begin
        read_slot <= (read_slot == SLOT_W'(TAG_SLOTS - 1)) ? '0 : read_slot + 1'b1;
      end
    end
  end

  // GROUP REGISTER
  dmdn_clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((advance & in_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_coef <= in_coef;
    group_gain <= in_gain;
    group_read <= in_read;
  end

  // Each lane multiplies luma by the shot term in its first stage, so both are held once
  // per lane to keep their fanout low. The keep stops synthesis from merging the copies.
  for (genvar k = 0; k < LANES; k++) begin : g_group_copy
    logic [PIX_W-1:0]   luma_q;
    logic [NOISE_W-1:0] shot_q;

    (* keep *)
    always_ff @(posedge group_clk) begin
      luma_q <= in_luma;
      shot_q <= in_shot;
    end

    assign group_luma[k] = luma_q;
    assign group_shot[k] = shot_q;
  end

  // LANE FEED
  // Detail i enters lane i mod LANES in phase i div LANES, one phase a tick.
  assign feed = pending[PHASES:1];

  always_comb begin
    lane_in_valid = '0;
    lane_in_coef  = '0;
    lane_in_gain  = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < PHASES; p++) begin
        if (p * LANES + k < DETAILS) begin
          lane_in_valid[k] = lane_in_valid[k] | feed[p];
          lane_in_coef[k]  = lane_in_coef[k] | ({COEF_W{feed[p]}} & group_coef[p * LANES + k]);
          lane_in_gain[k]  = lane_in_gain[k] | ({GAIN_W{feed[p]}} & group_gain[p * LANES + k]);
        end
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    dmdn_shrink_lane u_shrink_lane (
      .clk       (clk),
      .rst       (rst),
      .advance   (advance),
      .scan_en   (scan_en),
      .in_valid  (lane_in_valid[k]),
      .in_coef   (lane_in_coef[k]),
      .in_gain   (lane_in_gain[k]),
      .in_luma   (group_luma[k]),
      .in_shot   (group_shot[k]),
      .in_read   (group_read),
      .out_valid (lane_out_valid[k]),
      .out_coef  (lane_out_coef[k])
    );
  end

  // GATHER
  // Results of the early phases wait here, so the whole group leaves with
  // the last phase.
  for (genvar p = 0; p < PHASES - 1; p++) begin : g_gather
    logic phase_clk;

    dmdn_clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance & pending[1 + p + LANE_DEPTH]) | rst),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    logic [LANES-1:0][COEF_W-1:0] phase_q;

    always_ff @(posedge phase_clk) begin
      phase_q <= lane_out_coef;
    end

    assign gathered[p * LANES +: LANES] = phase_q;
  end

  assign out_valid = pending[SHRINK_LATENCY];

  always_comb begin
    for (int i = 0; i < DETAILS; i++) begin
      if (i < GATHERED) begin
        out_coef[i] = gathered[i];
      end else begin
        out_coef[i] = lane_out_coef[i - GATHERED];
      end
    end
  end

  // TAGS
  // At most one group every four ticks, so TAG_SLOTS entries cover every
  // group in flight, and a slot is still unchanged in the tick before its
  // group leaves.
  for (genvar e = 0; e < TAG_SLOTS; e++) begin : g_tag
    logic slot_clk;

    dmdn_clock_gate u_gate (
      .clk         (clk),
      .enable      ((advance & in_valid & (write_slot == SLOT_W'(e))) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [TAG_W:0] entry_q;

    always_ff @(posedge slot_clk) begin
      entry_q <= {in_source, in_tag};
    end

    assign tag_slot[e] = entry_q;
  end

  // The tag leaves from a register, because the inverse level-2 read request
  // is decoded from it in the same tick.
  assign tag_load = pending[SHRINK_LATENCY-1];

  dmdn_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      ((advance & tag_load) | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    {out_source, out_tag} <= tag_slot[read_slot];
  end

  // GROUP RULES
  always_comb begin
    lane_expected = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < PHASES; p++) begin
        if (p * LANES + k < DETAILS) begin
          lane_expected[k] = lane_expected[k] | pending[1 + p + LANE_DEPTH];
        end
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst) begin
      assert (!(in_valid && (|pending[3:1])))
        else $error("dmdn_shrink: groups closer than four ticks");
      assert (lane_out_valid == lane_expected)
        else $error("dmdn_shrink: lane depth differs from SHRINK_LATENCY");
    end
  end

endmodule
