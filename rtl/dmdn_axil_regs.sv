// AXI4-Lite register slave on cfg_clk.
module dmdn_axil_regs
  import dmdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   raw_rst_n,   // cfg_rst_n at the pin, asynchronous
  input  logic                   scan_en,
  input  logic                   core_rst,

  // AXI4-LITE
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [7:0]             s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // REGISTERS
  output logic [1:0]             cfa_phase,
  output logic                   order,
  output logic [8:0]             rows_div8,
  output logic [NOISE_W-1:0]     noise_read,
  output logic [NOISE_W-1:0]     noise_shot,
  output logic [8:0][GAIN_W-1:0] gain_l1,
  output logic [8:0][GAIN_W-1:0] gain_l2,
  output logic                   clear_toggle,
  output logic [2:0]             clear_mask,

  // CORE STATUS
  input  logic                   in_frame,
  input  logic                   out_frame,
  input  logic [15:0]            frames_done,
  input  logic [2:0]             error
);

  localparam logic [8:0] HEIGHT_RESET = 9'd135;

  // WRITE CHANNELS
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_fire;
  logic        w_fire;
  logic        aw_held;
  logic        w_held;
  logic [7:0]  aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_core;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  // READ CHANNELS
  logic        arready_q;
  logic        rvalid_q;
  logic        ar_fire;
  logic        ar_held;
  logic [7:0]  ar_addr_q;
  logic [7:0]  read_addr;
  logic        read_core;
  logic        read_go;
  logic        ar_held_next;
  logic        rvalid_next;
  logic [31:0] read_value;

  // REGISTER FILE
  logic [23:0] gain_q [6];
  logic [2:0]  ctrl_q;
  logic [8:0]  height_q;
  logic [31:0] noise_q;
  logic [31:0] write_bits;     // write data merged under the byte strobes
  logic [31:0] old_bits;
  logic        write_ctrl;
  logic        write_height;
  logic        write_noise;
  logic        write_error;
  logic [5:0]  write_gain;

  // HANDSHAKE
  // The ready outputs fall in the cycle the synchronized reset rises. The two
  // response valids fall with the reset pin itself, since an AXI slave drives
  // BVALID and RVALID low for all of reset, and the master shares the reset.
  // The synchronized reset clears their flops long before the pin can rise
  // again, so it is left out of these two gates. Merged there, synthesis
  // folded the pin into the ready outputs' reset logic, where case analysis
  // on test_mode no longer blocks it.
  assign s_axi_awready = awready_q & !rst;
  assign s_axi_wready  = wready_q & !rst;
  assign s_axi_bvalid  = bvalid_q & raw_rst_n;
  assign s_axi_arready = arready_q & !rst;
  assign s_axi_rvalid  = rvalid_q & raw_rst_n;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // WRITE
  // Address and data are taken independently. STATUS and ERROR live in core
  // flops, so a write to them waits while the core is in reset.
  assign aw_fire    = s_axi_awvalid & s_axi_awready;
  assign w_fire     = s_axi_wvalid & s_axi_wready;
  assign write_addr = aw_held ? aw_addr_q : s_axi_awaddr;
  assign write_data = w_held ? w_data_q : s_axi_wdata;
  assign write_strb = w_held ? w_strb_q : s_axi_wstrb;
  assign write_core = (write_addr == REG_STATUS) || (write_addr == REG_ERROR);
  assign write_go   = (aw_held | aw_fire) & (w_held | w_fire) & !(write_core & core_rst);

  assign aw_held_next = (aw_held | aw_fire) & !write_go;
  assign w_held_next  = (w_held | w_fire) & !write_go;
  assign bvalid_next  = write_go | (bvalid_q & !s_axi_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      bvalid_q  <= 1'b0;
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      bvalid_q  <= bvalid_next;
      awready_q <= !aw_held_next & !bvalid_next;
      wready_q  <= !w_held_next & !bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_addr_q <= s_axi_awaddr;
    end
    if (w_fire) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // READ
  assign ar_fire   = s_axi_arvalid & s_axi_arready;
  assign read_addr = ar_held ? ar_addr_q : s_axi_araddr;
  assign read_core = (read_addr == REG_STATUS) || (read_addr == REG_ERROR);
  assign read_go   = (ar_held | ar_fire) & !(read_core & core_rst);

  assign ar_held_next = (ar_held | ar_fire) & !read_go;
  assign rvalid_next  = read_go | (rvalid_q & !s_axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_held   <= 1'b0;
      rvalid_q  <= 1'b0;
      arready_q <= 1'b1;
    end else begin
      ar_held   <= ar_held_next;
      rvalid_q  <= rvalid_next;
      arready_q <= !ar_held_next & !rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_fire) begin
      ar_addr_q <= s_axi_araddr;
    end
    if (read_go) begin
      s_axi_rdata <= read_value;
    end
  end

  always_comb begin
    case (read_addr)
      REG_ID:         read_value = ID_VALUE;
      REG_CTRL:       read_value = {29'd0, ctrl_q};
      REG_HEIGHT:     read_value = {23'd0, height_q};
      REG_NOISE:      read_value = noise_q;
      REG_GAIN_L1_Y:  read_value = {8'd0, gain_q[0]};
      REG_GAIN_L1_C1: read_value = {8'd0, gain_q[1]};
      REG_GAIN_L1_C2: read_value = {8'd0, gain_q[2]};
      REG_GAIN_L2_Y:  read_value = {8'd0, gain_q[3]};
      REG_GAIN_L2_C1: read_value = {8'd0, gain_q[4]};
      REG_GAIN_L2_C2: read_value = {8'd0, gain_q[5]};
      REG_STATUS:     read_value = {frames_done, 14'd0, out_frame, in_frame};
      REG_ERROR:      read_value = {29'd0, error};
      default:        read_value = '0;
    endcase
  end

  // BYTE STROBES
  always_comb begin
    case (write_addr)
      REG_CTRL:       old_bits = {29'd0, ctrl_q};
      REG_HEIGHT:     old_bits = {23'd0, height_q};
      REG_NOISE:      old_bits = noise_q;
      REG_GAIN_L1_Y:  old_bits = {8'd0, gain_q[0]};
      REG_GAIN_L1_C1: old_bits = {8'd0, gain_q[1]};
      REG_GAIN_L1_C2: old_bits = {8'd0, gain_q[2]};
      REG_GAIN_L2_Y:  old_bits = {8'd0, gain_q[3]};
      REG_GAIN_L2_C1: old_bits = {8'd0, gain_q[4]};
      REG_GAIN_L2_C2: old_bits = {8'd0, gain_q[5]};
      default:        old_bits = '0;
    endcase
    for (int b = 0; b < 4; b++) begin
      write_bits[8*b +: 8] = write_strb[b] ? write_data[8*b +: 8] : old_bits[8*b +: 8];
    end
  end

  assign write_ctrl   = write_go && write_addr == REG_CTRL;
  assign write_height = write_go && write_addr == REG_HEIGHT;
  assign write_noise  = write_go && write_addr == REG_NOISE;
  assign write_error  = write_go && write_addr == REG_ERROR;
  assign write_gain[0] = write_go && write_addr == REG_GAIN_L1_Y;
  assign write_gain[1] = write_go && write_addr == REG_GAIN_L1_C1;
  assign write_gain[2] = write_go && write_addr == REG_GAIN_L1_C2;
  assign write_gain[3] = write_go && write_addr == REG_GAIN_L2_Y;
  assign write_gain[4] = write_go && write_addr == REG_GAIN_L2_C1;
  assign write_gain[5] = write_go && write_addr == REG_GAIN_L2_C2;

  // CTRL
  logic ctrl_clk;

  dmdn_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl | rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_q <= '0;
    end else begin
      ctrl_q <= write_bits[2:0];
    end
  end

  // HEIGHT
  logic height_clk;

  dmdn_clock_gate u_height_gate (
    .clk         (clk),
    .enable      (write_height | rst),
    .test_enable (scan_en),
    .gated_clk   (height_clk)
  );

  always_ff @(posedge height_clk) begin
    if (rst) begin
      height_q <= HEIGHT_RESET;
    end else begin
      height_q <= write_bits[8:0];
    end
  end

  // NOISE
  logic noise_clk;

  dmdn_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (write_noise | rst),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (rst) begin
      noise_q <= '0;
    end else begin
      noise_q <= write_bits;
    end
  end

  // GAINS
  for (genvar g = 0; g < 6; g++) begin : g_gain
    logic gain_clk;
    logic [23:0] value_q;

    dmdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_gain[g] | rst),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (rst) begin
        value_q <= '0;
      end else begin
        value_q <= write_bits[23:0];
      end
    end

    assign gain_q[g] = value_q;
  end

  // ERROR CLEAR
  // Clearing toggles a flop that the core compares with its own copy, so the
  // clear acts once in the core whatever the ratio of the clocks.
  logic clear_clk;

  dmdn_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (write_error | rst),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      clear_toggle <= 1'b0;
      clear_mask   <= '0;
    end else begin
      clear_toggle <= !clear_toggle;
      clear_mask   <= write_strb[0] ? write_data[2:0] : 3'd0;
    end
  end

  // REGISTER OUTPUTS
  assign cfa_phase  = ctrl_q[1:0];
  assign order      = ctrl_q[2];
  assign rows_div8  = height_q;
  assign noise_read = noise_q[15:0];
  assign noise_shot = noise_q[31:16];
  assign gain_l1    = {gain_q[2], gain_q[1], gain_q[0]};
  assign gain_l2    = {gain_q[5], gain_q[4], gain_q[3]};

endmodule
