`timescale 1ns/1ps

package dmdn_tb_pkg;
  import dmdn_model::*;

  typedef struct {
    logic [23:0] data;
    bit          sof;
    bit          eol;
    int          beat;          // beat number within its frame
    longint      not_before;    // first cycle in which it may be offered
  } source_item_t;

  class frame_record;
    int               number;
    int               height;
    dmdn_frame_model  model;
    int               beats_in;
    longint           sof_cycle;
    longint           last_beat_cycle;
    longint           row_pair_start [];
    longint           row_pair_pop [];         // cycle in which the pipeline took the beat
    longint           row_pair_pop_stalls [];  // stall cycles before that
    bit               complete;
    bit               exact_latency;
    logic [71:0]      received [$];
    int               beats_out;
    int               checked;

    function new(int number, dmdn_params params, longint sof_cycle, bit exact_latency);
      this.number        = number;
      this.height        = params.height;
      this.model         = new(params);
      this.sof_cycle     = sof_cycle;
      this.exact_latency = exact_latency;
      row_pair_start     = new[params.height / 2];
      row_pair_pop       = new[params.height / 2];
      row_pair_pop_stalls = new[params.height / 2];
      beats_in           = 0;
      beats_out          = 0;
      checked            = 0;
      complete           = 0;
    endfunction
  endclass

  // One beat in a port buffer of the advance model
  typedef struct {
    frame_record record;      // null for a beat dropped before any frame
    bit          sof;
    longint      cycle;       // cycle of the push, output side only
    longint      stalls;      // stall cycles before the push
    longint      left;        // cycle of the output handshake
  } buffered_t;

  typedef struct {
    frame_record record;
    longint      start_tick;
  } timeline_t;
endpackage

module dmdn_tb;
  import dmdn_model::*;
  import dmdn_tb_pkg::*;

  // TIMING
  localparam int LATENCY     = 10560;
  localparam int PUSH_OFFSET = LATENCY - 2;   // tick 0 to the push of output beat 0
  localparam int BLANK_ROWS  = 7;
  localparam int ROW_BEATS   = 512;
  localparam int PAIR_BEATS  = 1024;

  // REGISTER MAP
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CTRL       = 8'h04;
  localparam logic [7:0] REG_HEIGHT     = 8'h08;
  localparam logic [7:0] REG_NOISE      = 8'h0C;
  localparam logic [7:0] REG_GAIN_L1_Y  = 8'h10;
  localparam logic [7:0] REG_GAIN_L2_Y  = 8'h1C;
  localparam logic [7:0] REG_STATUS     = 8'h28;
  localparam logic [7:0] REG_ERROR      = 8'h2C;
  localparam logic [23:0] ID_BLOCK      = 24'h444D01;

  localparam logic [31:0] ROW_LENGTH  = 32'h1;
  localparam logic [31:0] SOF_EARLY   = 32'h2;
  localparam logic [31:0] SOF_MISSING = 32'h4;

  // CLOCKS AND PINS
  logic        core_clk      = 1'b0;
  logic        cfg_clk       = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        cfg_rst_n     = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  logic        s_pix_valid   = 1'b0;
  logic        s_pix_ready;
  logic [23:0] s_pix_data    = '0;
  logic        s_pix_sof     = 1'b0;
  logic        s_pix_eol     = 1'b0;

  logic        m_pix_valid;
  logic        m_pix_ready   = 1'b0;
  logic [71:0] m_pix_data;
  logic        m_pix_sof;
  logic        m_pix_eol;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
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

  // BENCH STATE
  string        test_name      = "workload";
  logic [31:0]  ID_VALUE       = {ID_BLOCK, 8'd0};  // lane count taken from ID after reset
  int unsigned  seed           = 1;
  real          period_ns      = 0.9434;
  longint       watchdog_limit = 400000;
  longint       core_cycle     = 0;       // index of the next core_clk rising edge
  int unsigned  random_state   = 32'h1234_5678;

  bit [1:0]     core_sync      = 2'b00;   // expected synchronizer, never the dut's own
  bit [1:0]     cfg_sync       = 2'b00;
  bit           both_up_before = 1'b0;
  bit           cfg_up_before  = 1'b0;
  bit           checking       = 1'b0;
  bit           expect_ready_on_release = 1'b0;
  bit           no_stall_mode  = 1'b1;

  int           source_gap_percent = 0;
  int           sink_gap_percent   = 0;
  source_item_t source_queue [$];
  bit           input_taken    = 1'b0;
  bit           source_abort   = 1'b0;

  frame_record  frame_queue [$];
  frame_record  input_frame    = null;
  int           frames_started = 0;
  int           frames_checked = 0;
  longint       last_frame_end = -100000;
  longint       sof_cycles [$];
  longint       last_beat_cycles [$];
  int           frame_saturations [$];
  int           frame_peak_l1 [$];
  int           frame_peak_l2 [$];
  int           frame_even_peak [$][2];   // largest and smallest unsaturated E of inverse level 2
  int           frame_odd_peak [$][2];    // the same for O
  int           dropped_beats  = 0;
  longint       drop_cycles [$];
  longint       early_sof_cycles [$];
  longint       row_length_cycles [$];
  longint       input_beats    = 0;
  longint       output_beats   = 0;
  int           latency_min    = 0;
  int           latency_max    = 0;
  bit           s_ready_before = 1'b0;
  bit           s_valid_before = 1'b0;
  bit           m_valid_before = 1'b0;
  bit           m_ready_before = 1'b0;
  int           fall_checks    = 0;
  longint       held_max       = 0;

  logic [31:0]  register_mirror [12];
  bit           aw_pending     = 1'b0;
  bit           w_pending      = 1'b0;
  logic [7:0]   aw_address     = '0;
  logic [31:0]  w_value        = '0;
  logic [3:0]   w_strobe       = '0;
  longint       last_write_cycle = -1;
  bit           write_busy     = 1'b0;

  // CLOCK GENERATION
  initial begin
    realtime half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(half);
      core_clk = 1'b0;
    end
  end

  // FAILURE
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, test %s)", reason, core_cycle, test_name);
    $error("%s", reason);
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // REGISTER MIRROR
  function automatic logic [31:0] writable_mask(logic [7:0] address);
    case (address)
      REG_CTRL:   return 32'h0000_0003;
      REG_HEIGHT: return 32'h0000_01FF;
      REG_NOISE:  return 32'hFFFF_FFFF;
      8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24: return 32'h00FF_FFFF;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic void reset_mirror();
    foreach (register_mirror[index]) register_mirror[index] = '0;
    register_mirror[0] = ID_VALUE;
    register_mirror[2] = 32'd135;
  endfunction

  function automatic logic [31:0] merge_write(logic [31:0] old_value, logic [31:0] data,
                                              logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] byte_mask;
    for (int lane = 0; lane < 4; lane++) byte_mask[8*lane +: 8] = {8{strobe[lane]}};
    byte_mask &= mask;
    return (old_value & ~byte_mask) | (data & byte_mask);
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask = writable_mask(address);
    if (mask != 0) begin
      register_mirror[address[5:2]] = merge_write(register_mirror[address[5:2]], data, strobe, mask);
    end
  endfunction

  function automatic dmdn_params mirror_params();
    dmdn_params params = new();
    logic [31:0] gains [6];
    for (int index = 0; index < 6; index++) gains[index] = register_mirror[4 + index];
    params.load(register_mirror[1], register_mirror[2], register_mirror[3], gains);
    return params;
  endfunction

  // SCOREBOARD
  function automatic void compare_pending(frame_record record);
    if (!record.complete) return;
    while (record.checked < record.beats_out) begin
      int row_pair = record.checked / PAIR_BEATS;
      int column   = record.checked % PAIR_BEATS;
      logic [71:0] expected = record.model.expected(row_pair, column);
      logic [71:0] got      = record.received[record.checked];
      if (got !== expected) begin
        fail($sformatf("frame %0d row pair %0d column %0d expected %018h got %018h",
                       record.number, row_pair, column, expected, got));
      end
      record.checked++;
    end
  endfunction

  function automatic void mark_stalled();
    foreach (frame_queue[index]) frame_queue[index].exact_latency = 0;
  endfunction

  // ADVANCE MODEL
  // The bench predicts the common advance from the port traffic and the frame timelines, so
  // that under stalls every output handshake still has an exact expected cycle.
  longint       model_tick     = 0;
  longint       model_stalls   = 0;       // cycles without advance
  buffered_t    model_in [$];
  buffered_t    model_out [$];
  buffered_t    model_left [$];           // beats whose output handshake the model predicts
  timeline_t    model_frames [$];

  function automatic void model_reset();
    model_in.delete();
    model_out.delete();
    model_left.delete();
    model_frames.delete();
  endfunction

  function automatic void model_cycle();
    bit          need_beat    = 0;
    bit          forward_busy = 0;
    bit          output_due   = 0;
    bit          advance;
    frame_record owner;
    longint      position;
    buffered_t   beat;

    // Timelines of the frames in flight
    foreach (model_frames[index]) begin
      longint offset = model_tick - model_frames[index].start_tick;
      int     height = model_frames[index].record.height;
      if (offset >= 1 && offset < ROW_BEATS * height) begin
        need_beat = 1;
        owner     = model_frames[index].record;
        position  = offset;
      end
      if (offset >= 1 && offset < ROW_BEATS * (height + BLANK_ROWS)) forward_busy = 1;
      if (offset >= PUSH_OFFSET && offset < PUSH_OFFSET + ROW_BEATS * height) output_due = 1;
    end
    advance = !(need_beat && model_in.size() == 0) && !(output_due && model_out.size() == 2);

    // Output handshake
    if (model_out.size() > 0 && m_pix_ready) begin
      beat = model_out.pop_front();
      beat.left = core_cycle;
      model_left.push_back(beat);
    end

    if (!advance) begin
      model_stalls++;
      return;
    end

    // Input buffer head, taken by a frame row or by an idle forward side
    if (need_beat || (!forward_busy && model_in.size() > 0)) begin
      beat = model_in.pop_front();
      if (!need_beat && beat.sof) begin
        model_frames.push_back('{record: beat.record, start_tick: model_tick});
        owner    = beat.record;
        position = 0;
      end
      if (owner != null && beat.record != owner) fail("beat taken outside its frame by the advance model");
      if (owner != null && position % PAIR_BEATS == 0) begin
        owner.row_pair_pop[position / PAIR_BEATS]        = core_cycle;
        owner.row_pair_pop_stalls[position / PAIR_BEATS] = model_stalls;
      end
    end

    if (output_due) model_out.push_back('{record: null, sof: 0, cycle: core_cycle, stalls: model_stalls, left: 0});
    model_tick++;
    while (model_frames.size() > 0 &&
           model_tick - model_frames[0].start_tick >= PUSH_OFFSET + ROW_BEATS * model_frames[0].record.height) begin
      void'(model_frames.pop_front());
    end
  endfunction

  // INVERSE LEVEL-2 FIELD PEAKS
  // The model counts every saturation together, so E and O are rebuilt here from its shrunk
  // level-2 planes, before sat14, to show which field a pattern drives past 14 bits.
  function automatic void record_field_peaks(dmdn_frame_model model);
    int even_peak [2] = '{0, 0};
    int odd_peak [2]  = '{0, 0};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int column = 0; column < L1_POSITIONS; column++) begin
        int even_field   = 0;
        int detail_field = 0;
        for (int k = 0; k < model.l2_rows; k++) begin
          int index  = (channel * model.l2_rows + k) * L2_POSITIONS + column / 2;
          int smooth = (column % 2 == 0) ? model.ll2[index] : model.hl2[index];
          int detail = (column % 2 == 0) ? model.lh2[index] : model.hh2[index];
          int even_value;
          if (k == 0) begin
            even_value = smooth - ((detail + detail + 2) >>> 2);
          end else begin
            int odd_value;
            even_value = smooth - ((detail_field + detail + 2) >>> 2);
            odd_value  = detail_field + ((even_field + even_value) >>> 1);
            if (odd_value > odd_peak[0]) odd_peak[0] = odd_value;
            if (odd_value < odd_peak[1]) odd_peak[1] = odd_value;
          end
          if (even_value > even_peak[0]) even_peak[0] = even_value;
          if (even_value < even_peak[1]) even_peak[1] = even_value;
          even_field   = sat14(even_value);
          detail_field = sat14(detail);
        end
      end
    end
    frame_even_peak.push_back(even_peak);
    frame_odd_peak.push_back(odd_peak);
  endfunction

  function automatic void accept_input_beat();
    bit         sof = s_pix_sof;
    bit         eol = s_pix_eol;
    dmdn_params params;
    input_beats++;
    if (input_frame == null) begin
      if (!sof) begin
        dropped_beats++;
        drop_cycles.push_back(core_cycle);
        model_in.push_back('{record: null, sof: 0, cycle: 0, stalls: 0, left: 0});
        return;
      end
      if (frames_started > 0 && core_cycle - last_frame_end < ROW_BEATS * BLANK_ROWS + 1) begin
        fail($sformatf("start of frame taken %0d cycles after the last beat, inside the flush",
                       core_cycle - last_frame_end));
      end
      params = mirror_params();
      input_frame = new(frames_started, params, core_cycle, no_stall_mode);
      frames_started++;
      frame_queue.push_back(input_frame);
      sof_cycles.push_back(core_cycle);
    end else if (sof) begin
      early_sof_cycles.push_back(core_cycle);
    end
    model_in.push_back('{record: input_frame, sof: sof, cycle: 0, stalls: 0, left: 0});
    begin
      int row  = input_frame.beats_in / ROW_BEATS;
      int beat = input_frame.beats_in % ROW_BEATS;
      if (eol != (beat == ROW_BEATS - 1)) row_length_cycles.push_back(core_cycle);
      if (beat == 0 && row % 2 == 0) input_frame.row_pair_start[row / 2] = core_cycle;
      input_frame.model.set_sample(row, 2*beat, int'(s_pix_data[11:0]));
      input_frame.model.set_sample(row, 2*beat + 1, int'(s_pix_data[23:12]));
      input_frame.beats_in++;
      if (input_frame.beats_in == input_frame.height * ROW_BEATS) begin
        input_frame.last_beat_cycle = core_cycle;
        last_frame_end = core_cycle;
        input_frame.model.run();
        last_beat_cycles.push_back(core_cycle);
        frame_saturations.push_back(input_frame.model.saturations);
        frame_peak_l1.push_back(input_frame.model.peak_l1_detail);
        frame_peak_l2.push_back(input_frame.model.peak_l2_detail);
        record_field_peaks(input_frame.model);
        input_frame.complete = 1;
        compare_pending(input_frame);
        input_frame = null;
      end
    end
  endfunction

  function automatic void accept_output_beat();
    frame_record record;
    int row_pair;
    int column;
    output_beats++;
    if (frame_queue.size() == 0) fail("output beat with no frame in flight");
    record   = frame_queue[0];
    row_pair = record.beats_out / PAIR_BEATS;
    column   = record.beats_out % PAIR_BEATS;
    if (m_pix_sof !== (row_pair == 0 && column == 0)) begin
      fail($sformatf("m_pix_sof %0b on frame %0d row pair %0d column %0d",
                     m_pix_sof, record.number, row_pair, column));
    end
    if (m_pix_eol !== (column == PAIR_BEATS - 1)) begin
      fail($sformatf("m_pix_eol %0b on frame %0d row pair %0d column %0d",
                     m_pix_eol, record.number, row_pair, column));
    end
    if (record.beats_in < (2*row_pair + 1) * ROW_BEATS && !record.complete) begin
      fail($sformatf("row pair %0d of frame %0d left before its input rows", row_pair, record.number));
    end
    begin
      longint    delay = core_cycle - record.row_pair_start[row_pair] - column;
      longint    held;
      buffered_t beat;
      if (column == 0) begin
        if (latency_max == 0 || delay > latency_max) latency_max = int'(delay);
        if (latency_min == 0 || delay < latency_min) latency_min = int'(delay);
      end

      // Stalls while the beat was inside and its waits in both port buffers
      if (model_left.size() == 0) fail("output beat that the advance model does not expect");
      beat = model_left.pop_front();
      held = (beat.stalls - record.row_pair_pop_stalls[row_pair])
             + (record.row_pair_pop[row_pair] - record.row_pair_start[row_pair] - 1)
             + (beat.left - beat.cycle - 1);
      if (held > held_max) held_max = held;
      if (delay != LATENCY + held) begin
        fail($sformatf("frame %0d row pair %0d column %0d left %0d cycles after its row start, not %0d + %0d held",
                       record.number, row_pair, column, delay, LATENCY, held));
      end
      if (record.exact_latency && delay != LATENCY) begin
        fail($sformatf("latency of frame %0d row pair %0d column %0d is %0d, not %0d",
                       record.number, row_pair, column, delay, LATENCY));
      end
    end
    record.received.push_back(m_pix_data);
    record.beats_out++;
    compare_pending(record);
    if (record.beats_out == record.height / 2 * PAIR_BEATS) begin
      if (!record.complete) fail("frame output ended before its input");
      frames_checked++;
      void'(frame_queue.pop_front());
    end
  endfunction

  function automatic void observe_axi();
    if (s_axi_awvalid && s_axi_awready) begin
      aw_pending = 1;
      aw_address = s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_pending = 1;
      w_value   = s_axi_wdata;
      w_strobe  = s_axi_wstrb;
    end
    if (aw_pending && w_pending) begin
      apply_write(aw_address, w_value, w_strobe);
      last_write_cycle = core_cycle;
      aw_pending = 0;
      w_pending  = 0;
    end
    if (s_axi_bvalid && s_axi_bready && s_axi_bresp !== 2'b00) fail("write response not OKAY");
    if (s_axi_rvalid && s_axi_rready && s_axi_rresp !== 2'b00) fail("read response not OKAY");
  endfunction

  // Every bench drive happens on the core negedge and the monitor samples 10 ps later, so the
  // values seen are those that the dut registers on the next rising edge. Verilator may resume
  // a process waiting on a rising edge after the dut's clocked logic has run.
  localparam realtime SAMPLE_DELAY = 0.010;

  // EXPECTED SYNCHRONIZERS AND CYCLE COUNT
  always @(posedge core_clk) begin
    if (core_cycle % 2 == 0) cfg_sync <= {cfg_sync[0], cfg_rst_n};
    core_sync  <= {core_sync[0], core_rst_n};
    core_cycle <= core_cycle + 1;
  end

  // PORT MONITOR
  always @(negedge core_clk) begin : monitor
    bit cfg_edge;
    bit core_up;
    bit cfg_up;
    bit both_up;
    #(SAMPLE_DELAY);
    cfg_edge = (core_cycle % 2 == 0);
    core_up  = core_sync[1];
    cfg_up   = cfg_sync[1];
    both_up  = core_up && cfg_up;

    if (checking) begin
      if (!both_up && s_pix_ready !== 1'b0) fail("s_pix_ready high while a domain is in reset");
      if (!core_up && m_pix_valid !== 1'b0) fail("m_pix_valid high while core is in reset");
      if (cfg_edge && !cfg_up &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
           s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        fail("AXI ready or valid high while cfg is in reset");
      end

      // Last cycle before the synchronized reset: nothing may fall early
      if (core_up && !core_sync[0] && no_stall_mode) begin
        if (m_valid_before && m_ready_before && frame_queue.size() > 0 &&
            frame_queue[0].beats_out % PAIR_BEATS != 0) begin
          fall_checks++;
          if (m_pix_valid !== 1'b1) fail("m_pix_valid fell before the synchronized core reset");
        end
        if (s_ready_before && s_valid_before && input_frame != null &&
            input_frame.beats_in % ROW_BEATS != 0) begin
          fall_checks++;
          if (s_pix_ready !== 1'b1) fail("s_pix_ready fell before the synchronized core reset");
        end
      end

      // First cycle after release
      if (both_up && !both_up_before && expect_ready_on_release && s_pix_ready !== 1'b1) begin
        fail("s_pix_ready low in the first cycle after reset release");
      end
      if (cfg_edge && cfg_up && !cfg_up_before &&
          (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1)) begin
        fail("AXI readies low in the first cycle after cfg reset release");
      end
    end

    // Advance model, on the state at the start of the cycle
    if (checking && core_up) begin
      if (m_pix_valid !== (model_out.size() != 0)) begin
        fail($sformatf("m_pix_valid %0b with %0d beats in the modelled output buffer", m_pix_valid, model_out.size()));
      end
      if (both_up && input_frame != null && s_pix_ready !== (model_in.size() != 2)) begin
        fail($sformatf("s_pix_ready %0b with %0d beats in the modelled input buffer", s_pix_ready, model_in.size()));
      end
      model_cycle();
    end

    input_taken = checking && s_pix_valid && s_pix_ready;
    if (input_taken) accept_input_beat();
    if (checking && m_pix_valid && m_pix_ready) accept_output_beat();

    // A core reset loses every frame in flight
    if (!core_up) begin
      model_reset();
      frame_queue.delete();
      input_frame    = null;
      last_frame_end = -100000;
    end

    if (cfg_edge) begin
      if (checking) observe_axi();
      if (!cfg_up) begin
        reset_mirror();
        aw_pending = 0;
        w_pending  = 0;
      end
      cfg_up_before = cfg_up;
    end

    both_up_before = both_up;
    s_ready_before = s_pix_ready;
    s_valid_before = s_pix_valid;
    m_valid_before = m_pix_valid;
    m_ready_before = m_pix_ready;
    if (core_cycle > watchdog_limit) fail("watchdog");
  end

  // PIXEL SOURCE
  always @(negedge core_clk) begin : source
    source_item_t item;
    if (input_taken || source_abort) s_pix_valid = 1'b0;
    source_abort = 1'b0;
    if (!s_pix_valid && source_queue.size() > 0 && core_cycle >= source_queue[0].not_before &&
        random_range(0, 99) >= source_gap_percent) begin
      item = source_queue.pop_front();
      s_pix_valid = 1'b1;
      s_pix_data  = item.data;
      s_pix_sof   = item.sof;
      s_pix_eol   = item.eol;
    end
  end

  // PIXEL SINK
  always @(negedge core_clk) begin : sink
    m_pix_ready = random_range(0, 99) >= sink_gap_percent;
  end

  // AXI4-LITE MASTER
  longint aw_cycle_seen = 0;
  longint w_cycle_seen  = 0;
  longint b_cycle_seen  = 0;
  longint ar_cycle_seen = 0;
  longint r_cycle_seen  = 0;

  // A cfg slot is a core negedge followed by a cfg_clk rising edge.
  task automatic cfg_slot();
    while (core_cycle % 2 != 0) @(negedge core_clk);
  endtask

  task automatic next_cfg_slot();
    do @(negedge core_clk); while (core_cycle % 2 != 0);
  endtask

  task automatic axi_write_split(input logic [7:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, input int address_delay,
                                 input int data_delay);
    cfg_slot();
    fork
      begin
        repeat (address_delay) next_cfg_slot();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        while (s_axi_awready !== 1'b1) next_cfg_slot();
        aw_cycle_seen = core_cycle;
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        repeat (data_delay) next_cfg_slot();
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        while (s_axi_wready !== 1'b1) next_cfg_slot();
        w_cycle_seen = core_cycle;
        @(negedge core_clk);
        s_axi_wvalid = 1'b0;
      end
    join
    do next_cfg_slot(); while (s_axi_bvalid !== 1'b1);
    b_cycle_seen = core_cycle;
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    axi_write_split(address, data, strobe, 0, 0);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    cfg_slot();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    while (s_axi_arready !== 1'b1) next_cfg_slot();
    ar_cycle_seen = core_cycle;
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    do next_cfg_slot(); while (s_axi_rvalid !== 1'b1);
    r_cycle_seen = core_cycle;
    data = s_axi_rdata;
    @(negedge core_clk);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h read %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic expect_mirror(input string what);
    for (int index = 0; index < 10; index++) begin
      expect_register(8'(4 * index), register_mirror[index], what);
    end
  endtask

  // TEST HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(input longint cycle);
    while (core_cycle < cycle) @(negedge core_clk);
  endtask

  task automatic write_parameters(input int cfa_phase, input int rows_div8, input int shot,
                                  input int read, input logic [23:0] gains [6]);
    axi_write(REG_CTRL, 32'(cfa_phase));
    axi_write(REG_HEIGHT, 32'(rows_div8));
    axi_write(REG_NOISE, {16'(shot), 16'(read)});
    for (int index = 0; index < 6; index++) axi_write(8'(REG_GAIN_L1_Y + 4*index), {8'h00, gains[index]});
  endtask

  task automatic write_random_parameters(input int rows_div8);
    logic [23:0] gains [6];
    foreach (gains[index]) begin
      gains[index] = {8'(random_range(0, 48)), 8'(random_range(0, 48)), 8'(random_range(0, 48))};
    end
    write_parameters(random_range(0, 3), rows_div8, random_range(0, 6000), random_range(0, 3000), gains);
  endtask

  // Test images are Bayer mosaics of smooth colour fields with edges and sensor noise.
  function automatic void natural_image(ref int image [], input int height, input int noise);
    int red_base   = random_range(300, 3200);
    int green_base = random_range(300, 3200);
    int blue_base  = random_range(300, 3200);
    int slope      = random_range(-3, 3);
    int edge_row   = random_range(4, height - 4);
    int edge_step  = random_range(-900, 900);
    image = new[height * COLUMNS];
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        int colour = (row % 2) * 2 + (column % 2);
        int value;
        int ramp = (slope * column) / 2 + (column / 64 % 2) * 250 + row * 7;
        case (colour)
          0:       value = red_base + ramp;
          3:       value = blue_base - ramp;
          default: value = green_base + ramp / 2;
        endcase
        if (row >= edge_row) value += edge_step;
        if (column >= 600 && column < 700 && row % 8 < 4) value += 600;
        if (noise > 0) value += random_range(-noise, noise);
        image[row * COLUMNS + column] = value < 0 ? 0 : (value > 4095 ? 4095 : value);
      end
    end
  endfunction

  // Quad checkerboard, 2x2-quad checkerboard, pixel checkerboard and full-scale ramps.
  function automatic void extreme_image(ref int image [], input int height);
    image = new[height * COLUMNS];
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        int h = row / 2;
        int q = column / 2;
        int value;
        case (q / 128)
          0:       value = ((h + q) % 2 == 0) ? 4095 : 0;
          1:       value = ((h / 2 + q / 2) % 2 == 0) ? 4095 : 0;
          2:       value = ((row + column) % 2 == 0) ? 4095 : 0;
          default: value = (h % 4 < 2) ? ((column - 768) * 16) % 4096 : 4095 - ((column - 768) * 16) % 4096;
        endcase
        image[row * COLUMNS + column] = value;
      end
    end
  endfunction

  function automatic void random_image(ref int image [], input int height);
    image = new[height * COLUMNS];
    foreach (image[index]) image[index] = random_range(0, 4095);
  endfunction

  // Samples of an RGGB quad with the given C1 and luma, greens split evenly.
  function automatic void chroma_quad(input int chroma, input int luma, output int quad [4]);
    int total    = 4 * (luma + 2048);
    int swing    = 2 * (chroma < 0 ? -chroma : chroma);
    int red_blue = total - 8190 > swing ? total - 8190 : swing;
    int green;
    if (red_blue > 8190 - swing) red_blue = 8190 - swing;
    if (red_blue > total) red_blue = total;
    quad[0] = (red_blue + 2 * chroma) / 2;
    quad[3] = red_blue - quad[0];
    green   = total - red_blue;
    quad[1] = green / 2 > 4095 ? 4095 : green / 2;
    quad[2] = green - quad[1] > 4095 ? 4095 : green - quad[1];
  endfunction

  // Blocks of 64 quads that take the inverse level-2 E field (luma blocks) and O field (C1
  // blocks) past 14 bits at level-2 position 8, up and then down. Quads 30 to 38 carry the signs
  // of the level-2 horizontal detail filter. The O blocks are dark around level-2 row 1, so that
  // its threshold is zero and keeps a large HH2, while level-2 rows 0 and 2 are bright and lose
  // theirs. The frame needs 32 rows, CFA phase 0, NOISE.SHOT 65535, NOISE.READ 0 and level-2 HH
  // gains of 255.
  function automatic void saturation_image(ref int image [], input int height);
    int detail_sign [9]  = '{1, -1, -1, 1, 1, 1, -1, -1, 1};
    int smooth_sign [16] = '{0, 0, 1, -1, -1, 1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 0};
    int row_chroma [16]  = '{-2047, 0, 2047, 2047, 0, 2047, 2047, 2047,
                             -2047, 2047, 2047, 2047, -2047, -2047, 2047, 0};
    int row_luma [16]    = '{1024, 1024, -1024, -1024, -2048, -1024, -1024, -1024,
                             1024, 1024, 1024, 1024, -1024, -1024, 1024, 1024};
    image = new[height * COLUMNS];
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        int h        = row / 2 % 16;
        int offset   = column / 2 % 64 - 30;
        int block    = column / 128 % 4;
        int polarity = (block % 2 == 0) ? 1 : -1;
        int tap      = (offset >= 0 && offset < 9) ? polarity * detail_sign[offset] : 0;
        int quad [4];
        if (block < 2) begin
          int weight = tap * smooth_sign[h];
          int level  = weight > 0 ? 4095 : (weight < 0 ? 0 : 2048);
          quad = '{level, level, level, level};
        end else begin
          chroma_quad(tap * row_chroma[h], row_luma[h], quad);
        end
        image[row * COLUMNS + column] = quad[(row % 2) * 2 + column % 2];
      end
    end
  endfunction

  function automatic void build_items(ref source_item_t items [$], const ref int image [],
                                      input int height, input longint not_before);
    items.delete();
    for (int row = 0; row < height; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        source_item_t item;
        item.data       = {12'(image[row * COLUMNS + 2*beat + 1]), 12'(image[row * COLUMNS + 2*beat])};
        item.sof        = (row == 0 && beat == 0);
        item.eol        = (beat == ROW_BEATS - 1);
        item.beat       = row * ROW_BEATS + beat;
        item.not_before = (row == 0 && beat == 0) ? not_before : 0;
        items.push_back(item);
      end
    end
  endfunction

  function automatic void push_items(const ref source_item_t items [$]);
    foreach (items[index]) source_queue.push_back(items[index]);
  endfunction

  task automatic send_image(input int kind, input int height, input longint not_before = 0);
    int image [];
    source_item_t items [$];
    case (kind)
      0: natural_image(image, height, 40);
      1: extreme_image(image, height);
      3: saturation_image(image, height);
      default: random_image(image, height);
    endcase
    build_items(items, image, height, not_before);
    push_items(items);
  endtask

  task automatic wait_drain(input longint limit = 200000);
    longint start = core_cycle;
    while (source_queue.size() > 0 || s_pix_valid || input_frame != null || frame_queue.size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) fail("frames did not drain");
    end
  endtask

  task automatic wait_frame_started(input int number);
    while (frames_started <= number) @(negedge core_clk);
  endtask

  function automatic longint cfg_release_edge(longint released);
    return released + (released % 2) + 2;
  endfunction

  task automatic align_phase(input int parity);
    while (core_cycle % 2 != parity) @(negedge core_clk);
  endtask

  task automatic finish_pass();
    wait_cycles(300);
    if (frame_queue.size() != 0 || input_frame != null) fail("frames left in flight");
    $display("frames checked %0d, input beats %0d, output beats %0d, latency %0d to %0d, reset edges checked %0d",
             frames_checked, input_beats, output_beats, latency_min, latency_max, fall_checks);
    $display("stall cycles %0d, at most %0d held cycles on one beat", model_stalls, held_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS
  task automatic run_workload();
    logic [23:0] gains [6] = '{24'h181410, 24'h201C18, 24'h201C18, 24'h100C0C, 24'h141010, 24'h141010};
    logic [31:0] status;
    real pixels_per_cycle;
    write_parameters(0, 4, 2400, 900, gains);
    send_image(0, 32);
    send_image(0, 32);
    wait_frame_started(0);

    // Status while frame 0 is only in, then in and out
    wait_until(sof_cycles[0] + 5000);
    axi_read(REG_STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS %08h early in frame 0", status));
    wait_until(sof_cycles[0] + 14000);
    axi_read(REG_STATUS, status);
    if (status !== 32'h3) fail($sformatf("STATUS %08h with frame 0 in and out", status));

    wait_drain();
    if (sof_cycles[1] - sof_cycles[0] != ROW_BEATS * (32 + BLANK_ROWS)) begin
      fail($sformatf("second start of frame taken %0d cycles after the first, not %0d",
                     sof_cycles[1] - sof_cycles[0], ROW_BEATS * (32 + BLANK_ROWS)));
    end
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h0002_0000, "after two frames");

    pixels_per_cycle = real'(32 * COLUMNS) / real'(last_beat_cycles[0] - sof_cycles[0] + 1);
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE shrink_lanes %0d", ID_VALUE[7:0]);
    $display("FIGURE latency_cycles %0d", latency_max + ROW_BEATS);
    if (latency_min != LATENCY || latency_max != LATENCY) fail("latency not constant");
  endtask

  task automatic run_stalls();
    source_gap_percent = 25;
    sink_gap_percent   = 25;
    no_stall_mode      = 0;
    write_random_parameters(4);
    send_image(0, 32);
    wait_frame_started(0);
    wait_until(sof_cycles[0] + 3000);
    write_random_parameters(5);
    send_image(2, 40);
    wait_drain(300000);
  endtask

  task automatic run_frames(input bit cfa_sweep);
    logic [23:0] gains [6];
    int heights [4] = '{4, 5, 1, 4};
    int count = cfa_sweep ? 4 : 3;
    foreach (gains[index]) gains[index] = 24'h0C0A08 + 24'(index);
    write_parameters(cfa_sweep ? 0 : 3, heights[0], 1500, 400, gains);

    // A write that completes with the first beat must not reach that frame
    wait_cycles(8);
    align_phase(1);
    send_image(0, 32, core_cycle + 1);
    axi_write(REG_GAIN_L1_Y, 32'h00302820);
    wait_frame_started(0);
    if (last_write_cycle != sof_cycles[0]) begin
      fail($sformatf("write at cycle %0d did not meet the start of frame at %0d",
                     last_write_cycle, sof_cycles[0]));
    end

    // Each frame's parameters are written while the previous frame is in
    for (int frame = 1; frame < count; frame++) begin
      int height = (heights[frame] < 4 ? 4 : heights[frame]) * 8;
      wait_until(sof_cycles[frame - 1] + 4000);
      foreach (gains[index]) gains[index] = frame[0] ? 24'h281E14 - 24'(index) : 24'h0;
      write_parameters(cfa_sweep ? frame : (frame + 3) % 4, heights[frame],
                       1000 * frame, 200 * frame, gains);
      send_image(frame == 2 ? 2 : 0, height);
      wait_frame_started(frame);
    end
    wait_drain();

    for (int frame = 1; frame < count; frame++) begin
      int previous = (heights[frame - 1] < 4 ? 4 : heights[frame - 1]) * 8;
      if (sof_cycles[frame] - sof_cycles[frame - 1] != ROW_BEATS * (previous + BLANK_ROWS)) begin
        fail($sformatf("start of frame %0d taken %0d cycles after the previous one, not %0d", frame,
                       sof_cycles[frame] - sof_cycles[frame - 1], ROW_BEATS * (previous + BLANK_ROWS)));
      end
    end
    wait_cycles(20);
    expect_register(REG_STATUS, 32'(count) << 16, "after the frames");
  endtask

  task automatic check_error_event(ref longint log [$], input int count_before, input logic [31:0] bit_mask,
                                   input string what);
    while (log.size() <= count_before) @(negedge core_clk);
    wait_cycles(40);
    expect_register(REG_ERROR, bit_mask, what);
    axi_write(REG_ERROR, ~bit_mask);
    expect_register(REG_ERROR, bit_mask, {what, ", other bits cleared"});
    axi_write(REG_ERROR, bit_mask);
    expect_register(REG_ERROR, 32'h0, {what, ", cleared"});
  endtask

  function automatic void set_queued_sof(int beat);
    foreach (source_queue[index]) begin
      if (source_queue[index].beat == beat) begin
        source_queue[index].sof = 1;
        return;
      end
    end
    fail($sformatf("beat %0d no longer queued", beat));
  endfunction

  task automatic run_malformed();
    logic [23:0] gains [6] = '{24'h100C08, 24'h0C0C0C, 24'h0C0C0C, 24'h080808, 24'h0, 24'h0};
    int image [];
    source_item_t items [$];
    longint drop_phase [2];
    int sweep_offsets [$];
    bit sweep_results [$];
    write_parameters(1, 4, 800, 300, gains);
    expect_register(REG_ERROR, 32'h0, "before malformed input");

    // Beats without a start of frame while idle, at both phases
    for (int parity = 0; parity < 2; parity++) begin
      source_item_t item = '{data: 24'hABC123, sof: 0, eol: 0, beat: 0, not_before: 0};
      align_phase(parity);
      item.not_before = core_cycle + 2;
      source_queue.push_back(item);
      check_error_event(drop_cycles, parity, SOF_MISSING, "beat without start of frame");
      drop_phase[parity] = drop_cycles[parity] % 2;
    end
    if (drop_phase[0] == drop_phase[1]) fail("dropped beats did not cover both phases");
    expect_register(REG_STATUS, 32'h0, "after dropped beats");

    // One frame with every kind of malformed row
    natural_image(image, 32, 40);
    build_items(items, image, 32, 0);
    items[2 * ROW_BEATS + 100].eol = 1;
    items[5 * ROW_BEATS + 201].eol = 1;
    items[8 * ROW_BEATS + 511].eol = 0;
    items[14 * ROW_BEATS + 6].sof = 1;
    items[17 * ROW_BEATS + 7].sof = 1;
    items[20 * ROW_BEATS + 511].eol = 0;
    no_stall_mode = 0;
    push_items(items);
    wait_frame_started(0);

    // A one-cycle gap before row 12 moves the later rows to the other phase
    foreach (source_queue[index]) begin
      if (source_queue[index].beat == 12 * ROW_BEATS) source_queue[index].not_before = sof_cycles[0] + 12 * ROW_BEATS + 1;
    end

    check_error_event(row_length_cycles, 0, ROW_LENGTH, "short row, first phase");
    check_error_event(row_length_cycles, 1, ROW_LENGTH, "short row, second phase");
    check_error_event(row_length_cycles, 2, ROW_LENGTH, "long row before the gap");
    check_error_event(early_sof_cycles, 0, SOF_EARLY, "start of frame inside the frame, first phase");
    check_error_event(early_sof_cycles, 1, SOF_EARLY, "start of frame inside the frame, second phase");
    check_error_event(row_length_cycles, 3, ROW_LENGTH, "long row after the gap");
    if (row_length_cycles[0] % 2 == row_length_cycles[1] % 2) fail("short rows on one phase only");
    if (row_length_cycles[2] % 2 == row_length_cycles[3] % 2) fail("long rows on one phase only");
    if (early_sof_cycles[0] % 2 == early_sof_cycles[1] % 2) fail("early starts on one phase only");

    // A clear swept across an event must leave the bit set from one offset on
    for (int offset = -8; offset <= 8; offset++) begin
      longint write_edge = core_cycle + 24 + (core_cycle % 2);
      logic [31:0] value;
      int count_before = early_sof_cycles.size();
      set_queued_sof(int'(write_edge + offset - sof_cycles[0] - 1));
      wait_until(write_edge);
      axi_write(REG_ERROR, SOF_EARLY);
      while (early_sof_cycles.size() == count_before) @(negedge core_clk);
      wait_cycles(30);
      axi_read(REG_ERROR, value);
      sweep_offsets.push_back(int'(early_sof_cycles[count_before] - last_write_cycle));
      sweep_results.push_back(value[1]);
      if (value[1]) axi_write(REG_ERROR, SOF_EARLY);
    end
    begin
      int last_clear = -1000;
      int first_set = 1000;
      foreach (sweep_offsets[index]) begin
        if (sweep_results[index] && sweep_offsets[index] < first_set) first_set = sweep_offsets[index];
        if (!sweep_results[index] && sweep_offsets[index] > last_clear) last_clear = sweep_offsets[index];
      end
      $display("clear sweep: cleared up to offset %0d, set from offset %0d", last_clear, first_set);
      if (last_clear == -1000 || first_set == 1000 || last_clear > first_set) begin
        fail("ERROR clear against an event is not ordered by time");
      end
    end
    wait_drain();
    if (dropped_beats != 2) fail($sformatf("%0d beats dropped, expected 2", dropped_beats));
    expect_register(REG_ERROR, 32'h0, "after the malformed frame");
  endtask

  // Hold core reset for length cycles; the next frame is queued for the first cycle after release.
  task automatic core_reset_with_frame(input int length, input int kind, output longint released);
    longint asserted = core_cycle;
    core_rst_n = 1'b0;
    wait_cycles(3);
    source_abort = 1;
    source_queue.delete();
    if (kind >= 0) send_image(kind, 32, asserted + length + 2);
    expect_ready_on_release = (kind >= 0);
    wait_cycles(length - 3);
    core_rst_n = 1'b1;
    released = core_cycle;
  endtask

  task automatic run_reset_core();
    longint released;
    logic [31:0] value;
    longint ctrl_done;
    longint noise_done;
    write_random_parameters(4);

    // An error bit that the reset must clear
    begin
      source_item_t item = '{data: 24'h0, sof: 0, eol: 0, beat: 0, not_before: 0};
      source_queue.push_back(item);
      while (drop_cycles.size() == 0) @(negedge core_clk);
    end
    send_image(0, 32);
    wait_frame_started(0);

    for (int round = 0; round < 4; round++) begin
      int length = round % 2 == 0 ? 4 : (round == 1 ? 40 : 30);
      wait_until(sof_cycles[round] + random_range(200, 24000));
      align_phase(round / 2);

      // A register write in flight across the reset
      write_busy = 1;
      fork
        begin
          axi_write(REG_GAIN_L2_Y, 32'(random_range(0, 32'h00FFFFFF)));
          write_busy = 0;
        end
      join_none

      if (round == 1) begin
        // CTRL and NOISE answer during core reset, STATUS waits for it
        fork
          core_reset_with_frame(length, 2, released);
          begin
            wait_cycles(16);
            axi_write(REG_CTRL, 32'(random_range(0, 3)));
            ctrl_done = b_cycle_seen;
            axi_read(REG_NOISE, value);
            noise_done = r_cycle_seen;
            axi_read(REG_STATUS, value);
          end
        join
        if (ctrl_done >= released || noise_done >= released) fail("CTRL or NOISE access waited for core reset");
        if (r_cycle_seen <= released + 1) fail("STATUS read completed while core was in reset");
        if (value[31:16] !== 16'h0) fail($sformatf("STATUS %08h after core reset", value));
      end else if (round == 3) begin
        fork
          core_reset_with_frame(length, 0, released);
          begin
            wait_cycles(16);
            axi_write(REG_ERROR, 32'h7);
          end
        join
        while (b_cycle_seen < released) @(negedge core_clk);
        if (b_cycle_seen <= released + 1) fail("ERROR write completed while core was in reset");
      end else begin
        core_reset_with_frame(length, 2, released);
      end

      wait_frame_started(round + 1);
      expect_ready_on_release = 0;
      if (sof_cycles[round + 1] != released + 2) begin
        fail($sformatf("start of frame offered after core reset taken at %0d, expected %0d",
                       sof_cycles[round + 1], released + 2));
      end
      while (write_busy) @(negedge core_clk);
      expect_mirror("registers kept over core reset");
      expect_register(REG_ERROR, 32'h0, "ERROR after core reset");
    end
    wait_drain();
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h0001_0000, "after the last frame");

    // An idle core reset clears the frame count and keeps the registers
    core_reset_with_frame(4, -1, released);
    wait_cycles(4);
    expect_register(REG_STATUS, 32'h0, "STATUS after idle core reset");
    expect_mirror("registers kept over idle core reset");
  endtask

  task automatic run_reset_cfg();
    longint released;
    longint release_edge;
    logic [31:0] value;
    write_random_parameters(4);
    expect_register(REG_ERROR, 32'h0, "before cfg reset");
    send_image(0, 32);
    wait_frame_started(0);

    for (int round = 0; round < 2; round++) begin
      int length = round == 0 ? 8 : 2 * random_range(5, 12);
      wait_until(sof_cycles[0] + (round == 0 ? random_range(1200, 12000) : 32 * ROW_BEATS + random_range(300, 3000)));
      align_phase(round);

      // A register write in flight across the reset, abandoned at release
      fork : in_flight
        begin
          wait_cycles(random_range(0, 3));
          axi_write(REG_GAIN_L1_Y + 8'(4 * random_range(0, 5)), 32'h00FFFFFF);
        end
      join_none
      wait_cycles(2);
      mark_stalled();
      no_stall_mode = 0;
      cfg_rst_n = 1'b0;
      wait_cycles(length);
      cfg_rst_n = 1'b1;
      released = core_cycle;
      release_edge = cfg_release_edge(released);
      expect_ready_on_release = (round == 0);
      disable in_flight;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;

      // The first cfg cycle after release takes a write
      wait_until(release_edge + 1);
      axi_write(REG_HEIGHT, 32'd4);
      if (aw_cycle_seen != release_edge + 2 || w_cycle_seen != release_edge + 2) begin
        fail($sformatf("write offered after cfg reset taken at %0d and %0d, expected %0d",
                       aw_cycle_seen, w_cycle_seen, release_edge + 2));
      end
      expect_ready_on_release = 0;
      expect_register(REG_ID, ID_VALUE, "ID after cfg reset");
      expect_mirror("registers after cfg reset");
      expect_register(REG_ERROR, 32'h0, "ERROR after cfg reset");
      if (round == 0) begin
        axi_read(REG_STATUS, value);
        if (value[0] !== 1'b1) fail($sformatf("STATUS %08h: frame lost over cfg reset", value));
      end
    end

    // The next frame runs with the reset values
    no_stall_mode = 1;
    send_image(0, 32);
    wait_drain();
    wait_cycles(20);
    expect_register(REG_STATUS, 32'h0002_0000, "after cfg resets");
  endtask

  task automatic run_reset_both();
    longint released;
    longint release_edge;
    logic [23:0] gains [6] = '{24'h0A0B0C, 24'h0D0E0F, 24'h101112, 24'h131415, 24'h161718, 24'h191A1B};
    write_random_parameters(4);
    begin
      source_item_t item = '{data: 24'h0, sof: 0, eol: 0, beat: 0, not_before: 0};
      source_queue.push_back(item);
      while (drop_cycles.size() == 0) @(negedge core_clk);
    end
    send_image(0, 32);
    wait_frame_started(0);

    // Round 0 releases core first, round 1 both together, round 2 takes no frame
    for (int round = 0; round < 3; round++) begin
      int core_length = round == 0 ? 4 : (round == 1 ? 18 : 8);
      int cfg_length  = round == 0 ? 8 : core_length;
      wait_until(sof_cycles[round] + (round == 0 ? random_range(2000, 24000) : random_range(600, 2000)));
      align_phase(round % 2);
      core_rst_n = 1'b0;
      cfg_rst_n  = 1'b0;
      wait_cycles(3);
      source_abort = 1;
      source_queue.delete();
      if (round < 2) send_image(2, 32, core_cycle + core_length - 1);
      expect_ready_on_release = (round < 2);
      wait_cycles(core_length - 3);
      core_rst_n = 1'b1;
      released = core_cycle;
      wait_cycles(cfg_length - core_length);
      cfg_rst_n = 1'b1;
      release_edge = cfg_release_edge(core_cycle);

      wait_until(release_edge + 1);
      axi_write(REG_HEIGHT, 32'd4);
      if (aw_cycle_seen != release_edge + 2 || w_cycle_seen != release_edge + 2) begin
        fail($sformatf("write offered after reset taken at %0d and %0d, expected %0d",
                       aw_cycle_seen, w_cycle_seen, release_edge + 2));
      end
      if (round < 2) begin
        wait_frame_started(round + 1);
        expect_ready_on_release = 0;
        if (sof_cycles[round + 1] != release_edge + 1) begin
          fail($sformatf("start of frame after both resets taken at %0d, expected %0d",
                         sof_cycles[round + 1], release_edge + 1));
        end
        // That frame started before the write, so it has the reset height
        if (frame_queue[0].height != 1080) fail("frame after both resets did not take the reset height");
      end
      expect_register(REG_ID, ID_VALUE, "ID after both resets");
      expect_mirror("registers after both resets");
      expect_register(REG_STATUS, round < 2 ? 32'h1 : 32'h0, "STATUS after both resets");
      expect_register(REG_ERROR, 32'h0, "ERROR after both resets");
    end

    // A frame with new parameters after the last reset
    write_parameters(2, 4, 3000, 700, gains);
    send_image(0, 32);
    wait_drain();
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] old_value;
    longint released;
    longint ctrl_done;
    logic [7:0] unmapped [4] = '{8'h30, 8'h34, 8'h80, 8'hFC};

    // Reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_mirror("reset values");
    expect_register(REG_STATUS, 32'h0, "reset value");
    expect_register(REG_ERROR, 32'h0, "reset value");
    foreach (unmapped[index]) expect_register(unmapped[index], 32'h0, "unmapped address");

    // Every register, all ones and two patterns
    for (int index = 1; index < 10; index++) begin
      logic [7:0] address = 8'(4 * index);
      axi_write(address, 32'hFFFF_FFFF);
      expect_register(address, writable_mask(address), "all ones");
      axi_write(address, 32'hA5A5_A5A5);
      expect_register(address, 32'hA5A5_A5A5 & writable_mask(address), "pattern A5");
      axi_write(address, 32'h5A5A_5A5A);
      expect_register(address, 32'h5A5A_5A5A & writable_mask(address), "pattern 5A");
    end

    // Read-only, clear-only and unmapped writes change nothing
    axi_write(REG_ID, 32'h1234_5678);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_write(REG_ERROR, 32'hFFFF_FFFF);
    foreach (unmapped[index]) axi_write(unmapped[index], 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after write");
    expect_register(REG_STATUS, 32'h0, "STATUS after write");
    expect_register(REG_ERROR, 32'h0, "ERROR after write of ones");
    expect_mirror("after writes to other addresses");
    foreach (unmapped[index]) expect_register(unmapped[index], 32'h0, "unmapped after write");

    // Byte strobes
    axi_write(REG_NOISE, 32'h1122_3344);
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(REG_NOISE, 32'hA0B0_C0D0 + 32'(strobe), 4'(strobe));
      expect_register(REG_NOISE, register_mirror[3], $sformatf("NOISE with strobe %04b", strobe));
    end
    axi_write(REG_HEIGHT, 32'h0000_0100, 4'b0010);
    expect_register(REG_HEIGHT, register_mirror[2], "HEIGHT bit 8 by strobe");
    axi_write(8'h14, 32'hFF00_0000, 4'b1000);
    expect_mirror("gain with only the unused byte strobed");

    // Write and read of one register in the same cycle
    for (int index = 1; index < 10; index++) begin
      logic [7:0] address = 8'(4 * index);
      old_value = register_mirror[index];
      fork
        axi_write(address, ~old_value);
        axi_read(address, value);
      join
      if (ar_cycle_seen != aw_cycle_seen || ar_cycle_seen != w_cycle_seen) begin
        fail($sformatf("read and write of 0x%02h did not meet in one cycle", address));
      end
      if (value !== old_value) begin
        fail($sformatf("read racing a write to 0x%02h returned %08h, not %08h", address, value, old_value));
      end
      expect_register(address, ~old_value & writable_mask(address), "after racing write");
    end

    // Address and data apart: the write acts at the later handshake
    for (int order = 0; order < 2; order++) begin
      old_value = register_mirror[1];
      fork
        axi_write_split(REG_CTRL, ~old_value, 4'hF, order == 0 ? 0 : 3, order == 0 ? 3 : 0);
        begin
          cfg_slot();
          repeat (3) next_cfg_slot();
          axi_read(REG_CTRL, value);
        end
      join
      if (ar_cycle_seen != (order == 0 ? w_cycle_seen : aw_cycle_seen)) begin
        fail("read did not meet the later write handshake");
      end
      if (value !== old_value) fail($sformatf("write acted before its later handshake (order %0d)", order));
      expect_register(REG_CTRL, ~old_value & 32'h3, "after split write");
    end

    // STATUS and ERROR wait for core reset, the other registers do not
    core_rst_n = 1'b0;
    fork
      begin
        wait_cycles(60);
        core_rst_n = 1'b1;
        released = core_cycle;
      end
      begin
        wait_cycles(6);
        axi_write(REG_CTRL, 32'h2);
        ctrl_done = b_cycle_seen;
        axi_read(REG_STATUS, value);
      end
    join
    if (ctrl_done >= released) fail("CTRL write waited for core reset");
    if (r_cycle_seen <= released + 1) fail("STATUS read completed while core was in reset");
    core_rst_n = 1'b0;
    fork
      begin
        wait_cycles(40);
        core_rst_n = 1'b1;
        released = core_cycle;
      end
      begin
        wait_cycles(6);
        axi_read(REG_CTRL, value);
        ctrl_done = r_cycle_seen;
        axi_write(REG_ERROR, 32'h7);
      end
    join
    if (ctrl_done >= released) fail("CTRL read waited for core reset");
    if (b_cycle_seen <= released + 1) fail("ERROR write completed while core was in reset");
    expect_mirror("after core resets");
  endtask

  task automatic run_extreme();
    logic [23:0] gains [6] = '{24'h181818, 24'h101010, 24'h101010, 24'h0, 24'h0, 24'h0};
    write_parameters(0, 4, 1200, 300, gains);
    send_image(1, 32);
    wait_frame_started(0);
    wait_until(sof_cycles[0] + 4000);
    write_random_parameters(4);
    send_image(2, 32);

    // Inverse level-2 E and O past 14 bits, both signs
    wait_frame_started(1);
    wait_until(sof_cycles[1] + 4000);
    write_parameters(0, 4, 65535, 0, '{24'h0, 24'h0, 24'h0, 24'hFF0000, 24'hFF0000, 24'h0});
    send_image(3, 32);
    wait_drain();
    $display("extreme frame: %0d saturations, level-1 detail peak %0d, level-2 detail peak %0d",
             frame_saturations[0], frame_peak_l1[0], frame_peak_l2[0]);
    if (frame_saturations[0] == 0 || frame_peak_l1[0] < 8000 || frame_peak_l2[0] < 8192) begin
      fail("extreme pattern did not reach the saturation");
    end
    $display("saturation frame: %0d saturations, E %0d to %0d, O %0d to %0d", frame_saturations[2],
             frame_even_peak[2][1], frame_even_peak[2][0], frame_odd_peak[2][1], frame_odd_peak[2][0]);
    if (frame_even_peak[2][0] <= 8191 || frame_even_peak[2][1] >= -8192 ||
        frame_odd_peak[2][0] <= 8191 || frame_odd_peak[2][1] >= -8192) begin
      fail("saturation pattern did not take E and O past 14 bits both ways");
    end
  endtask

  // IDENTIFIER
  task automatic read_identifier();
    logic [31:0] identifier;
    axi_read(REG_ID, identifier);
    if (identifier[31:8] !== ID_BLOCK) fail($sformatf("ID %08h", identifier));
    if (identifier[7:0] != 8'd3 && identifier[7:0] != 8'd4) fail($sformatf("ID gives %0d shrink lanes", identifier[7:0]));
    ID_VALUE = identifier;
    register_mirror[0] = identifier;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    reset_mirror();
    case (test_name)
      "stalls":     watchdog_limit = 250000;
      "cfa":        watchdog_limit = 150000;
      "reset_core": watchdog_limit = 160000;
      "regs":       watchdog_limit = 20000;
      default:      watchdog_limit = 120000;
    endcase

    // Both domains start in reset
    wait_cycles(3);
    checking = 1;
    wait_cycles(5);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    wait_cycles(6);

    // ID carries the shrink lane count in its low byte
    read_identifier();

    case (test_name)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "frames":     run_frames(0);
      "cfa":        run_frames(1);
      "malformed":  run_malformed();
      "reset_core": run_reset_core();
      "reset_cfg":  run_reset_cfg();
      "reset_both": run_reset_both();
      "regs":       run_regs();
      "extreme":    run_extreme();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_pass();
  end

endmodule
