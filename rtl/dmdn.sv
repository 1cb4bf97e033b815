// Wavelet-domain joint demosaic and denoise block of one pixel pipe.
module dmdn
  import dmdn_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // BAYER IN
  input  logic        s_pix_valid,
  output logic        s_pix_ready,
  input  logic [23:0] s_pix_data,
  input  logic        s_pix_sof,
  input  logic        s_pix_eol,

  // RGB OUT
  output logic        m_pix_valid,
  input  logic        m_pix_ready,
  output logic [71:0] m_pix_data,
  output logic        m_pix_sof,
  output logic        m_pix_eol,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // Scan chains are stitched in the layout; the outputs stand tied until then.
  assign scan_out = '0;

endmodule
