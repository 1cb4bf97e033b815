// Reset synchronizer that asserts and releases on the clock edge.
module dmdn_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              raw_rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic stage1_q;

  // Both edges pass through two stages, so assertion is synchronous too and the
  // handshake outputs that depend on it are ordinary timed paths.
  always_ff @(posedge clk) begin
    stage1_q <= raw_rst_n;
  end

  // SECOND STAGE COPIES
  // Every copy samples the one first stage, so all copies change on the same edge. They can
  // disagree only if stage1_q is still unresolved a cycle later, which is the synchronizer's
  // own failure case. The keep attribute stops synthesis from merging the copies.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic stage2_q;

    (* keep *)
    always_ff @(posedge clk) begin
      stage2_q <= stage1_q;
    end

    assign rst_n[i] = test_mode ? raw_rst_n : stage2_q;
  end

endmodule
