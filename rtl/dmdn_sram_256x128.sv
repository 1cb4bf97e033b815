// Wide SRAM, one port; OUT_REG = 0 hands the raw macro output to the caller.
module dmdn_sram_256x128 #(
  parameter bit OUT_REG = 1'b1
) (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic [127:0] ram_out;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (ram_out)
  );

  // PORT RULE
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en)) else $error("dmdn_sram_256x128: read and write in one cycle");
  end

  // READ REGISTER
  if (OUT_REG) begin : g_out_reg
    logic         rd_pending_q;
    logic [127:0] rd_data_q;

    always_ff @(posedge clk) begin
      rd_pending_q <= rd_en;
      if (rd_pending_q) begin
        rd_data_q <= ram_out;
      end
    end

    assign rd_data = rd_data_q;
  end else begin : g_raw
    assign rd_data = ram_out;
  end

endmodule
