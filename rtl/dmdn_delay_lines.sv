// Level-1 detail delay lines in four row banks, and the level-1 shrink group.
module dmdn_delay_lines
  import dmdn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  scan_en,

  // LEVEL-1 STREAM
  input  logic                  l1_valid,
  input  logic                  l1_virtual,
  input  logic [10:0]           l1_row,
  input  logic [7:0]            l1_pos,
  input  logic [9*DET1_W-1:0]   l1_detail,
  input  logic [1:0]            ft_bank_base,

  // INVERSE TIMELINE
  input  logic                  it_run,
  input  logic [11:0]           it_row,
  input  logic [9:0]            it_slot,
  input  logic [8:0]            it_rows_div8,
  input  logic [1:0]            it_bank_base,

  // LL1' STREAM
  input  logic                  ll1_valid,
  input  logic [7:0]            ll1_pos,
  input  logic [3*DET1_W-1:0]   ll1_value,
  input  logic [PIX_W-1:0]      ll1_luma,

  // SHRINK GROUP
  output logic                  ig_valid,
  output logic [9*DET1_W-1:0]   ig_coef,
  output logic [PIX_W-1:0]      ig_luma,
  output logic [TAG_W-1:0]      ig_tag
);

  logic engine_clk;

  dmdn_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // WRITE REGISTER
  logic                wr_valid;
  logic [1:0]          wr_bank;
  logic [7:0]          wr_addr;
  logic [127:0]        wr_data;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= l1_valid && !l1_virtual;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (l1_valid && !l1_virtual) begin
      wr_bank <= ft_bank_base + l1_row[1:0];
      wr_addr <= l1_pos;
      wr_data <= {2'b00, l1_detail};
    end
  end

  // READ TIMELINE
  logic        read_run;
  logic [11:0] read_row;
  logic [9:0]  read_slot;
  logic [11:0] frame_rows;
  logic        read_pass;
  logic        rd_en;
  logic [1:0]  rd_bank;

  dmdn_inv_timeline #(.LAG(INV_DELAY_LAG)) u_timeline (
    .clk      (engine_clk),
    .rst      (rst),
    .it_run   (it_run),
    .it_row   (it_row),
    .it_slot  (it_slot),
    .lag_run  (read_run),
    .lag_row  (read_row),
    .lag_slot (read_slot)
  );

  // Level-1 row j is read in the priming pass (j = 0) and in output Haar row 2j-1 up to j = J-1.
  assign frame_rows = {1'b0, it_rows_div8, 2'b00};
  assign read_pass  = read_run && (read_row == '0 || (!read_row[0] && read_row <= frame_rows - 12'd2));
  assign rd_en      = read_pass && read_slot[1:0] == 2'd0;
  assign rd_bank    = it_bank_base + read_row[2:1];

  // BANKS
  logic [3:0]   bank_rd;
  logic [3:0]   bank_wr;
  logic [127:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank_enable
    assign bank_rd[b] = rd_en && rd_bank == 2'(b);
    assign bank_wr[b] = wr_valid && wr_bank == 2'(b);
  end

  dmdn_sram_256x128 #(.OUT_REG(1'b0)) u_bank0 (
    .clk     (engine_clk),
    .rd_en   (bank_rd[0]),
    .rd_addr (read_slot[9:2]),
    .wr_en   (bank_wr[0]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (bank_data[0])
  );

  dmdn_sram_256x128 #(.OUT_REG(1'b0)) u_bank1 (
    .clk     (engine_clk),
    .rd_en   (bank_rd[1]),
    .rd_addr (read_slot[9:2]),
    .wr_en   (bank_wr[1]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (bank_data[1])
  );

  dmdn_sram_256x128 #(.OUT_REG(1'b0)) u_bank2 (
    .clk     (engine_clk),
    .rd_en   (bank_rd[2]),
    .rd_addr (read_slot[9:2]),
    .wr_en   (bank_wr[2]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (bank_data[2])
  );

  dmdn_sram_256x128 #(.OUT_REG(1'b0)) u_bank3 (
    .clk     (engine_clk),
    .rd_en   (bank_rd[3]),
    .rd_addr (read_slot[9:2]),
    .wr_en   (bank_wr[3]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_data (bank_data[3])
  );

  // BANK SELECT AND CAPTURE
  // The raw macro outputs reach the capture register through the select alone. This
  // path is the one-cycle delay-line read and takes no further logic.
  logic                 read_pending;
  logic [1:0]           read_bank;
  logic [7:0]           read_pos;
  logic                 capture_valid;
  logic [7:0]           capture_pos;
  logic [9*DET1_W-1:0]  capture_data;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending  <= rd_en;
      capture_valid <= read_pending;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rd_en) begin
      read_bank <= rd_bank;
      read_pos  <= read_slot[9:2];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (read_pending) begin
      capture_pos  <= read_pos;
      capture_data <= bank_data[read_bank][9*DET1_W-1:0];
    end
  end

  // SHRINK GROUP
  assign ig_valid = capture_valid;
  assign ig_coef  = capture_data;
  assign ig_luma  = ll1_luma;
  assign ig_tag   = {{(TAG_W-8-3*DET1_W){1'b0}}, ll1_pos, ll1_value};

  // SCHEDULE CHECKS
  always_ff @(posedge engine_clk) begin
    if (!rst) begin
      assert ((bank_rd & bank_wr) == '0) else $error("dmdn_delay_lines: bank read and written in one tick");
      assert (capture_valid == ll1_valid) else $error("dmdn_delay_lines: details and LL1' out of step");
      if (capture_valid) begin
        assert (capture_pos == ll1_pos) else $error("dmdn_delay_lines: details and LL1' of different positions");
      end
    end
  end

endmodule
