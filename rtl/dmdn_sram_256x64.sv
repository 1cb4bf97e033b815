// Line-buffer SRAM, one port, read data registered in the cycle after the read.
module dmdn_sram_256x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] ram_out;
  logic        rd_pending_q;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (ram_out)
  );

  // PORT RULE
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en)) else $error("dmdn_sram_256x64: read and write in one cycle");
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    rd_pending_q <= rd_en;
    if (rd_pending_q) begin
      rd_data <= ram_out;
    end
  end

endmodule
