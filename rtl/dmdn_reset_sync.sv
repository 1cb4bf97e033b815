// Reset synchronizer that asserts and releases on the clock edge.
module dmdn_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Both edges pass through two stages, so assertion is synchronous too and the
  // handshake outputs that depend on it are ordinary timed paths.
  always_ff @(posedge clk) begin
    stage1_q <= raw_rst_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = test_mode ? raw_rst_n : stage2_q;

endmodule
