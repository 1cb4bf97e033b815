// Four-state run of the RTL that flags any unknown control output after reset.
`timescale 1ns/100fs
module sim_four_state_tb;

  localparam real CORE_HALF = 0.4717;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int BURST_BEATS = 96;
  localparam int TAIL_CYCLES = 300;
  localparam int HANDSHAKE_LIMIT = 200;

  // PORTS
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        s_pix_valid = 1'b0;
  logic        s_pix_ready;
  logic [23:0] s_pix_data = '0;
  logic        s_pix_sof = 1'b0;
  logic        s_pix_eol = 1'b0;
  logic        m_pix_valid;
  logic        m_pix_ready = 1'b1;
  logic [71:0] m_pix_data;
  logic        m_pix_sof;
  logic        m_pix_eol;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  dmdn dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_pix_valid   (s_pix_valid),
    .s_pix_ready   (s_pix_ready),
    .s_pix_data    (s_pix_data),
    .s_pix_sof     (s_pix_sof),
    .s_pix_eol     (s_pix_eol),
    .m_pix_valid   (m_pix_valid),
    .m_pix_ready   (m_pix_ready),
    .m_pix_data    (m_pix_data),
    .m_pix_sof     (m_pix_sof),
    .m_pix_eol     (m_pix_eol),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // CLOCKS
  // Both clocks toggle from their own loops, so a cfg edge never trails its core edge by a delta cycle.
  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(CORE_HALF) cfg_clk = 1'b1;
    forever #(2.0 * CORE_HALF) cfg_clk = ~cfg_clk;
  end

  // CONTROL OUTPUT MONITOR
  logic checking = 1'b0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   problems = 0;
  bit   reported [0:10];
  bit   cycle_unknown;

  task automatic watch(input int index, input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      cycle_unknown = 1'b1;
    end
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      problems++;
      $display("  FAIL  %-13s unknown (%b) first at %.3f ns, core cycle %0d after reset", name, value, $realtime, checked_cycles);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      cycle_unknown = 1'b0;
      watch(0, "s_pix_ready", {2{s_pix_ready}});
      watch(1, "m_pix_valid", {2{m_pix_valid}});
      watch(2, "m_pix_sof", {2{m_pix_sof}});
      watch(3, "m_pix_eol", {2{m_pix_eol}});
      watch(4, "s_axi_awready", {2{s_axi_awready}});
      watch(5, "s_axi_wready", {2{s_axi_wready}});
      watch(6, "s_axi_bvalid", {2{s_axi_bvalid}});
      watch(7, "s_axi_bresp", s_axi_bresp);
      watch(8, "s_axi_arready", {2{s_axi_arready}});
      watch(9, "s_axi_rvalid", {2{s_axi_rvalid}});
      watch(10, "s_axi_rresp", s_axi_rresp);
      if (cycle_unknown) begin
        unknown_cycles++;
      end
    end
  end

  // AXI MASTER
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    logic address_done;
    logic data_done;
    @(negedge cfg_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < HANDSHAKE_LIMIT) begin
      @(posedge cfg_clk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge cfg_clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!(address_done && data_done)) begin
      $display("  FAIL  traffic       write to 0x%02h not accepted in %0d cfg cycles", address, HANDSHAKE_LIMIT);
      problems++;
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) begin
      $display("  FAIL  traffic       no write response for 0x%02h in %0d cfg cycles", address, HANDSHAKE_LIMIT);
      problems++;
    end
  endtask

  task automatic axi_read(input logic [7:0] address);
    int waited;
    @(negedge cfg_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("  FAIL  traffic       read of 0x%02h not accepted in %0d cfg cycles", address, HANDSHAKE_LIMIT);
      problems++;
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      $display("  FAIL  traffic       no read data for 0x%02h in %0d cfg cycles", address, HANDSHAKE_LIMIT);
      problems++;
    end
  endtask

  // PIXEL SENDER
  task automatic send_beats(input int count);
    int beat;
    int waited;
    for (beat = 0; beat < count; beat++) begin
      @(negedge core_clk);
      s_pix_valid = 1'b1;
      s_pix_data = {12'(beat * 2 + 1), 12'(beat * 2)};
      s_pix_sof = beat == 0;
      s_pix_eol = beat % 512 == 511;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (s_pix_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
      if (waited >= HANDSHAKE_LIMIT) begin
        $display("  FAIL  traffic       beat %0d not accepted in %0d core cycles", beat, HANDSHAKE_LIMIT);
        problems++;
        break;
      end
    end
    @(negedge core_clk);
    s_pix_valid = 1'b0;
    s_pix_sof = 1'b0;
    s_pix_eol = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    if ($test$plusargs("fault_no_reset")) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      $display("  planted fault no_reset: both resets held inactive");
    end else begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
    end

    // Each reset is held for exactly its minimum length in cycles of its own clock.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    @(posedge core_clk);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    fork
      begin
        axi_write(8'h04, 32'h0000_0001);
        axi_write(8'h08, 32'h0000_0004);
        axi_read(8'h00);
        axi_read(8'h28);
        axi_read(8'h2C);
      end
      send_beats(BURST_BEATS);
    join

    repeat (TAIL_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("  note  cycles        %0d core cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (problems == 0) begin
      $display("FOUR_STATE_RESULT PASS %0d", checked_cycles);
    end else begin
      $display("FOUR_STATE_RESULT FAIL %0d", problems);
    end
    $finish;
  end

endmodule
