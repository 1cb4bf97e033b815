// Copy of the inverse timeline that runs a fixed number of ticks late.
module dmdn_inv_timeline #(
  parameter int LAG = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        it_run,
  input  logic [11:0] it_row,
  input  logic [9:0]  it_slot,
  output logic        lag_run,
  output logic [11:0] lag_row,
  output logic [9:0]  lag_slot
);

  if (LAG == 0) begin : g_direct

    assign lag_run  = it_run;
    assign lag_row  = it_row;
    assign lag_slot = it_slot;

  end else begin : g_delayed

    logic [LAG:0] run_chain;   // it_run delayed by 0 to LAG ticks

    assign run_chain[0] = it_run;
    assign lag_run      = run_chain[LAG];

    // RUN HISTORY
    always_ff @(posedge clk) begin
      if (rst) begin
        run_chain[LAG:1] <= '0;
      end else begin
        run_chain[LAG:1] <= run_chain[LAG-1:0];
      end
    end

    // ROW AND SLOT COUNT
    // The counters restart from row 0, slot 0 whenever the delayed run rises, so the
    // timeline must start there and run without a gap until it stops.
    always_ff @(posedge clk) begin
      if (rst || !run_chain[LAG-1]) begin
        lag_row  <= '0;
        lag_slot <= '0;
      end else if (lag_run) begin
        lag_slot <= lag_slot + 10'd1;
        if (lag_slot == 10'd1023) begin
          lag_row <= lag_row + 12'd1;
        end
      end
    end

    // TIMELINE START
    always_ff @(posedge clk) begin
      assert (LAG > 0) else $error("dmdn_inv_timeline: negative lag, INV_LEAD too small for the inverse path");
      if (!rst && it_run && !run_chain[1]) begin
        assert (it_row == '0 && it_slot == '0) else $error("dmdn_inv_timeline: inverse timeline starts away from row 0, slot 0");
      end
    end

  end

endmodule
