// Sizes, field layouts and register addresses shared by the units.
package dmdn_pkg;

  // SIZING
  parameter int SHRINK_LANES = 3;

  // STRIPE GEOMETRY
  localparam int ROW_SAMPLES   = 1024;
  localparam int ROW_BEATS     = 512;
  localparam int L1_POSITIONS  = 256;
  localparam int L2_POSITIONS  = 128;

  // SAMPLE AND COEFFICIENT WIDTHS
  localparam int PIX_W    = 12;   // Bayer sample and RGB component
  localparam int CH_W     = 12;   // Y, C1, C2 after the quad transform, signed
  localparam int DET1_W   = 14;   // level-1 detail and LL1, signed
  localparam int L1ST_W   = 16;   // level-1 vertical state field
  localparam int L2ST_W   = 21;   // forward level-2 vertical state field
  localparam int INV2_W   = 14;   // inverse level-2 word field, saturated
  localparam int COEF_W   = 18;   // shrink lane coefficient, signed
  localparam int GAIN_W   = 8;
  localparam int NOISE_W  = 16;
  localparam int SIGMA_W  = 11;

  // LATENCY
  localparam int LATENCY_TICKS = 10560;
  localparam int SHRINK_LATENCY = 19;     // group in to group out, set by dmdn_shrink
  localparam int INV_LEAD = 64;           // inverse timeline to output stream, set by the inverse path
  localparam int TAG_W = 72;

  // INVERSE PATH
  // Ticks from the LL1' column read to the output beat without the shrink, and the lags
  // of the three inverse timelines that follow from it and INV_LEAD.
  localparam int INV_DEPTH       = 32;
  localparam int INV_READOUT_LAG = INV_LEAD - INV_DEPTH - SHRINK_LATENCY;
  localparam int INV_DELAY_LAG   = INV_READOUT_LAG + 14;
  localparam int INV_L1_LAG      = INV_LEAD - 17;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h04;
  localparam logic [7:0] REG_HEIGHT    = 8'h08;
  localparam logic [7:0] REG_NOISE     = 8'h0C;
  localparam logic [7:0] REG_GAIN_L1_Y = 8'h10;
  localparam logic [7:0] REG_GAIN_L1_C1 = 8'h14;
  localparam logic [7:0] REG_GAIN_L1_C2 = 8'h18;
  localparam logic [7:0] REG_GAIN_L2_Y = 8'h1C;
  localparam logic [7:0] REG_GAIN_L2_C1 = 8'h20;
  localparam logic [7:0] REG_GAIN_L2_C2 = 8'h24;
  localparam logic [7:0] REG_STATUS    = 8'h28;
  localparam logic [7:0] REG_ERROR     = 8'h2C;

  localparam logic [31:0] ID_VALUE     = {24'h444D01, 8'(SHRINK_LANES)};

endpackage
