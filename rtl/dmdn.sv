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

  localparam int DET2_W = 16;

  // RESETS
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;
  logic core_rst;              // core in reset, synchronous to core_clk
  logic cfg_rst;               // cfg in reset, synchronous to cfg_clk

  dmdn_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  dmdn_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign cfg_rst  = !cfg_rst_n_sync;

  // Scan chains are stitched in the layout; the outputs stand tied until then.
  assign scan_out = '0;

  // REGISTERS
  logic [1:0]             reg_cfa_phase;
  logic                   reg_order;
  logic [8:0]             reg_rows_div8;
  logic [NOISE_W-1:0]     reg_noise_read;
  logic [NOISE_W-1:0]     reg_noise_shot;
  logic [8:0][GAIN_W-1:0] reg_gain_l1;
  logic [8:0][GAIN_W-1:0] reg_gain_l2;
  logic                   clear_toggle;
  logic [2:0]             clear_mask;
  logic                   status_in_frame;
  logic                   status_out_frame;
  logic [15:0]            status_frames_done;
  logic [2:0]             status_error;

  dmdn_axil_regs u_regs (
    .clk           (cfg_clk),
    .rst           (cfg_rst),
    .raw_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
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
    .s_axi_rresp   (s_axi_rresp),
    .cfa_phase     (reg_cfa_phase),
    .order         (reg_order),
    .rows_div8     (reg_rows_div8),
    .noise_read    (reg_noise_read),
    .noise_shot    (reg_noise_shot),
    .gain_l1       (reg_gain_l1),
    .gain_l2       (reg_gain_l2),
    .clear_toggle  (clear_toggle),
    .clear_mask    (clear_mask),
    .in_frame      (status_in_frame),
    .out_frame     (status_out_frame),
    .frames_done   (status_frames_done),
    .error         (status_error)
  );

  // INPUT BUFFER
  logic        advance;
  logic        frame_start;
  logic        port_open;
  logic        flush_stall;
  logic        in_pop;
  logic        in_empty;
  logic [23:0] in_data;
  logic        in_sof;
  logic        in_eol;

  logic        ft_run;
  logic [12:0] ft_row;
  logic [8:0]  ft_slot;
  logic        ft_beat_valid;
  logic [23:0] ft_beat_data;
  logic [8:0]  ft_rows_div8;
  logic [1:0]  ft_cfa_phase;
  logic [1:0]  ft_bank_base;

  dmdn_pix_in u_pix_in (
    .clk         (core_clk),
    .rst         (core_rst),
    .cfg_rst     (cfg_rst),
    .scan_en     (scan_en),
    .s_pix_valid (s_pix_valid),
    .s_pix_ready (s_pix_ready),
    .s_pix_data  (s_pix_data),
    .s_pix_sof   (s_pix_sof),
    .s_pix_eol   (s_pix_eol),
    .rows_div8   (ft_rows_div8),
    .port_open   (port_open),
    .flush_stall (flush_stall),
    .frame_start (frame_start),
    .pop         (in_pop),
    .empty       (in_empty),
    .head_data   (in_data),
    .head_sof    (in_sof),
    .head_eol    (in_eol)
  );

  // SEQUENCER
  logic                   it_run;
  logic [11:0]            it_row;
  logic [9:0]             it_slot;
  logic [8:0]             it_rows_div8;
  logic [1:0]             it_bank_base;
  logic [NOISE_W-1:0]     front_noise_read;
  logic [NOISE_W-1:0]     front_noise_shot;
  logic [8:0][GAIN_W-1:0] front_gain_l2;
  logic [NOISE_W-1:0]     back_noise_read;
  logic [NOISE_W-1:0]     back_noise_shot;
  logic [8:0][GAIN_W-1:0] back_gain_l1;
  logic                   back_order;

  logic        ob_valid;
  logic [71:0] ob_data;
  logic        ob_sof;
  logic        ob_eol;
  logic        out_push;
  logic        out_last;
  logic        out_full;
  logic        out_full_next;
  logic        frame_done;

  dmdn_sequencer u_seq (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .reg_cfa_phase    (reg_cfa_phase),
    .reg_order        (reg_order),
    .reg_rows_div8    (reg_rows_div8),
    .reg_noise_read   (reg_noise_read),
    .reg_noise_shot   (reg_noise_shot),
    .reg_gain_l1      (reg_gain_l1),
    .reg_gain_l2      (reg_gain_l2),
    .clear_toggle     (clear_toggle),
    .clear_mask       (clear_mask),
    .frame_start      (frame_start),
    .in_empty         (in_empty),
    .in_data          (in_data),
    .in_sof           (in_sof),
    .in_eol           (in_eol),
    .in_pop           (in_pop),
    .port_open        (port_open),
    .flush_stall      (flush_stall),
    .ob_valid         (ob_valid),
    .ob_sof           (ob_sof),
    .ob_eol           (ob_eol),
    .out_full         (out_full),
    .out_full_next    (out_full_next),
    .frame_done       (frame_done),
    .out_push         (out_push),
    .out_last         (out_last),
    .ft_run           (ft_run),
    .ft_row           (ft_row),
    .ft_slot          (ft_slot),
    .ft_beat_valid    (ft_beat_valid),
    .ft_beat_data     (ft_beat_data),
    .ft_rows_div8     (ft_rows_div8),
    .ft_cfa_phase     (ft_cfa_phase),
    .ft_bank_base     (ft_bank_base),
    .it_run           (it_run),
    .it_row           (it_row),
    .it_slot          (it_slot),
    .it_rows_div8     (it_rows_div8),
    .it_bank_base     (it_bank_base),
    .front_noise_read (front_noise_read),
    .front_noise_shot (front_noise_shot),
    .front_gain_l2    (front_gain_l2),
    .back_noise_read  (back_noise_read),
    .back_noise_shot  (back_noise_shot),
    .back_gain_l1     (back_gain_l1),
    .back_order       (back_order),
    .in_frame         (status_in_frame),
    .out_frame        (status_out_frame),
    .frames_done      (status_frames_done),
    .error            (status_error)
  );

  // ROW PAIRING
  logic               quad_valid;
  logic               quad_virtual;
  logic               quad_first;
  logic               quad_last;
  logic [10:0]        quad_row;
  logic [8:0]         quad_pos;
  logic [4*PIX_W-1:0] quad_samples;
  logic [1:0]         quad_phase;

  dmdn_row_pair u_row_pair (
    .clk           (core_clk),
    .rst           (core_rst),
    .advance       (advance),
    .scan_en       (scan_en),
    .ft_run        (ft_run),
    .ft_row        (ft_row),
    .ft_slot       (ft_slot),
    .ft_beat_valid (ft_beat_valid),
    .ft_beat_data  (ft_beat_data),
    .ft_rows_div8  (ft_rows_div8),
    .ft_cfa_phase  (ft_cfa_phase),
    .quad_valid    (quad_valid),
    .quad_virtual  (quad_virtual),
    .quad_first    (quad_first),
    .quad_last     (quad_last),
    .quad_row      (quad_row),
    .quad_pos      (quad_pos),
    .quad_samples  (quad_samples),
    .quad_phase    (quad_phase)
  );

  // QUAD TRANSFORM
  logic            chan_valid;
  logic            chan_virtual;
  logic            chan_first;
  logic            chan_last;
  logic [10:0]     chan_row;
  logic [8:0]      chan_pos;
  logic [CH_W-1:0] chan_y;
  logic [CH_W-1:0] chan_c1;
  logic [CH_W-1:0] chan_c2;

  dmdn_haar u_haar (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .quad_valid   (quad_valid),
    .quad_virtual (quad_virtual),
    .quad_first   (quad_first),
    .quad_last    (quad_last),
    .quad_row     (quad_row),
    .quad_pos     (quad_pos),
    .quad_samples (quad_samples),
    .quad_phase   (quad_phase),
    .chan_valid   (chan_valid),
    .chan_virtual (chan_virtual),
    .chan_first   (chan_first),
    .chan_last    (chan_last),
    .chan_row     (chan_row),
    .chan_pos     (chan_pos),
    .chan_y       (chan_y),
    .chan_c1      (chan_c1),
    .chan_c2      (chan_c2)
  );

  // FORWARD LEVEL 1
  // The three channel engines run in step, so the level-1 stream takes its
  // control from the luma engine.
  logic [2:0]              l1_valid;
  logic [2:0]              l1_virtual;
  logic [2:0][10:0]        l1_row;
  logic [2:0][7:0]         l1_pos;
  logic [2:0][DET1_W-1:0]  l1_ll;
  logic [2:0][3*DET1_W-1:0] l1_detail;
  logic [CH_W-1:0]         chan_sample [3];

  assign chan_sample[0] = chan_y;
  assign chan_sample[1] = chan_c1;
  assign chan_sample[2] = chan_c2;

  dmdn_fwd_l1 u_fwd_l1_y (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .chan_valid   (chan_valid),
    .chan_virtual (chan_virtual),
    .chan_first   (chan_first),
    .chan_last    (chan_last),
    .chan_row     (chan_row),
    .chan_pos     (chan_pos),
    .chan_sample  (chan_sample[0]),
    .l1_valid     (l1_valid[0]),
    .l1_virtual   (l1_virtual[0]),
    .l1_row       (l1_row[0]),
    .l1_pos       (l1_pos[0]),
    .l1_ll        (l1_ll[0]),
    .l1_detail    (l1_detail[0])
  );

  dmdn_fwd_l1 u_fwd_l1_c1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .chan_valid   (chan_valid),
    .chan_virtual (chan_virtual),
    .chan_first   (chan_first),
    .chan_last    (chan_last),
    .chan_row     (chan_row),
    .chan_pos     (chan_pos),
    .chan_sample  (chan_sample[1]),
    .l1_valid     (l1_valid[1]),
    .l1_virtual   (l1_virtual[1]),
    .l1_row       (l1_row[1]),
    .l1_pos       (l1_pos[1]),
    .l1_ll        (l1_ll[1]),
    .l1_detail    (l1_detail[1])
  );

  dmdn_fwd_l1 u_fwd_l1_c2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .chan_valid   (chan_valid),
    .chan_virtual (chan_virtual),
    .chan_first   (chan_first),
    .chan_last    (chan_last),
    .chan_row     (chan_row),
    .chan_pos     (chan_pos),
    .chan_sample  (chan_sample[2]),
    .l1_valid     (l1_valid[2]),
    .l1_virtual   (l1_virtual[2]),
    .l1_row       (l1_row[2]),
    .l1_pos       (l1_pos[2]),
    .l1_ll        (l1_ll[2]),
    .l1_detail    (l1_detail[2])
  );

  // FORWARD LEVEL 2
  logic                  l2_valid;
  logic [9:0]            l2_row;
  logic [6:0]            l2_pos;
  logic [3*DET2_W-1:0]   l2_ll;
  logic [9*DET2_W-1:0]   l2_detail;

  dmdn_fwd_l2 u_fwd_l2 (
    .clk        (core_clk),
    .rst        (core_rst),
    .advance    (advance),
    .scan_en    (scan_en),
    .rows_div8  (ft_rows_div8),
    .l1_valid   (l1_valid[0]),
    .l1_virtual (l1_virtual[0]),
    .l1_row     (l1_row[0]),
    .l1_pos     (l1_pos[0]),
    .l1_ll      (l1_ll),
    .l2_valid   (l2_valid),
    .l2_row     (l2_row),
    .l2_pos     (l2_pos),
    .l2_ll      (l2_ll),
    .l2_detail  (l2_detail)
  );

  // DELAY LINES
  logic                ll1_valid;
  logic [7:0]          ll1_pos;
  logic [3*DET1_W-1:0] ll1_value;
  logic [PIX_W-1:0]    ll1_luma;
  logic                ig_valid;
  logic [9*DET1_W-1:0] ig_coef;
  logic [PIX_W-1:0]    ig_luma;
  logic [TAG_W-1:0]    ig_tag;

  dmdn_delay_lines u_delay (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .l1_valid     (l1_valid[0]),
    .l1_virtual   (l1_virtual[0]),
    .l1_row       (l1_row[0]),
    .l1_pos       (l1_pos[0]),
    .l1_detail    (l1_detail),
    .ft_bank_base (ft_bank_base),
    .it_run       (it_run),
    .it_row       (it_row),
    .it_slot      (it_slot),
    .it_rows_div8 (it_rows_div8),
    .it_bank_base (it_bank_base),
    .ll1_valid    (ll1_valid),
    .ll1_pos      (ll1_pos),
    .ll1_value    (ll1_value),
    .ll1_luma     (ll1_luma),
    .ig_valid     (ig_valid),
    .ig_coef      (ig_coef),
    .ig_luma      (ig_luma),
    .ig_tag       (ig_tag)
  );

  // SHRINK GROUP SOURCES
  // Level-2 groups carry the front set and level-1 groups the back set. The
  // source bit is 1 for level 1.
  logic signed [DET2_W:0]     ll2_luma_sum;
  logic [PIX_W-1:0]           ll2_luma;
  logic [TAG_W-1:0]           l2_tag;
  logic                       group_valid;
  logic                       group_source;
  logic [8:0][COEF_W-1:0]     group_coef;
  logic [8:0][GAIN_W-1:0]     group_gain;
  logic [PIX_W-1:0]           group_luma;
  logic [NOISE_W-1:0]         group_shot;
  logic [NOISE_W-1:0]         group_read;
  logic [TAG_W-1:0]           group_tag;

  assign ll2_luma_sum = $signed(l2_ll[DET2_W-1:0]) + (DET2_W + 1)'(2048);
  assign ll2_luma     = ll2_luma_sum < 0 ? '0 : (ll2_luma_sum > 4095 ? 12'hFFF : ll2_luma_sum[PIX_W-1:0]);
  assign l2_tag       = {7'd0, l2_ll, l2_pos, l2_row};

  assign group_valid  = l2_valid | ig_valid;
  assign group_source = ig_valid;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      if (ig_valid) begin
        group_coef[i] = COEF_W'($signed(ig_coef[i*DET1_W +: DET1_W]));
      end else begin
        group_coef[i] = COEF_W'($signed(l2_detail[i*DET2_W +: DET2_W]));
      end
    end
  end

  assign group_gain = ig_valid ? back_gain_l1 : front_gain_l2;
  assign group_luma = ig_valid ? ig_luma : ll2_luma;
  assign group_shot = ig_valid ? back_noise_shot : front_noise_shot;
  assign group_read = ig_valid ? back_noise_read : front_noise_read;
  assign group_tag  = ig_valid ? ig_tag : l2_tag;

  // SHRINK
  logic                   sh_valid;
  logic                   sh_source;
  logic [8:0][COEF_W-1:0] sh_coef;
  logic [TAG_W-1:0]       sh_tag;

  dmdn_shrink u_shrink (
    .clk        (core_clk),
    .rst        (core_rst),
    .advance    (advance),
    .scan_en    (scan_en),
    .in_valid   (group_valid),
    .in_source  (group_source),
    .in_coef    (group_coef),
    .in_gain    (group_gain),
    .in_luma    (group_luma),
    .in_shot    (group_shot),
    .in_read    (group_read),
    .in_tag     (group_tag),
    .out_valid  (sh_valid),
    .out_source (sh_source),
    .out_coef   (sh_coef),
    .out_tag    (sh_tag)
  );

  // INVERSE LEVEL 2
  dmdn_inv_l2 u_inv_l2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .it_run       (it_run),
    .it_row       (it_row),
    .it_slot      (it_slot),
    .it_rows_div8 (it_rows_div8),
    .sh_valid     (sh_valid),
    .sh_source    (sh_source),
    .sh_coef      (sh_coef),
    .sh_tag       (sh_tag),
    .ll1_valid    (ll1_valid),
    .ll1_pos      (ll1_pos),
    .ll1_value    (ll1_value),
    .ll1_luma     (ll1_luma)
  );

  // INVERSE LEVEL 1
  // As on the forward side, the quad stream takes its control from luma.
  logic [2:0]             iq_valid;
  logic [2:0][COEF_W-1:0] iq_value;
  logic [2:0]             iq_sof;
  logic [2:0]             iq_first;
  logic [2:0]             iq_last;

  dmdn_inv_l1 #(.CHANNEL(0)) u_inv_l1_y (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .it_run       (it_run),
    .it_row       (it_row),
    .it_slot      (it_slot),
    .it_rows_div8 (it_rows_div8),
    .sh_valid     (sh_valid),
    .sh_source    (sh_source),
    .sh_coef      (sh_coef),
    .sh_tag       (sh_tag),
    .iq_valid     (iq_valid[0]),
    .iq_value     (iq_value[0]),
    .iq_sof       (iq_sof[0]),
    .iq_first     (iq_first[0]),
    .iq_last      (iq_last[0])
  );

  dmdn_inv_l1 #(.CHANNEL(1)) u_inv_l1_c1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .it_run       (it_run),
    .it_row       (it_row),
    .it_slot      (it_slot),
    .it_rows_div8 (it_rows_div8),
    .sh_valid     (sh_valid),
    .sh_source    (sh_source),
    .sh_coef      (sh_coef),
    .sh_tag       (sh_tag),
    .iq_valid     (iq_valid[1]),
    .iq_value     (iq_value[1]),
    .iq_sof       (iq_sof[1]),
    .iq_first     (iq_first[1]),
    .iq_last      (iq_last[1])
  );

  dmdn_inv_l1 #(.CHANNEL(2)) u_inv_l1_c2 (
    .clk          (core_clk),
    .rst          (core_rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .it_run       (it_run),
    .it_row       (it_row),
    .it_slot      (it_slot),
    .it_rows_div8 (it_rows_div8),
    .sh_valid     (sh_valid),
    .sh_source    (sh_source),
    .sh_coef      (sh_coef),
    .sh_tag       (sh_tag),
    .iq_valid     (iq_valid[2]),
    .iq_value     (iq_value[2]),
    .iq_sof       (iq_sof[2]),
    .iq_first     (iq_first[2]),
    .iq_last      (iq_last[2])
  );

  // RGB RECONSTRUCTION
  dmdn_rgb u_rgb (
    .clk      (core_clk),
    .rst      (core_rst),
    .advance  (advance),
    .scan_en  (scan_en),
    .iq_valid (iq_valid[0]),
    .iq_sof   (iq_sof[0]),
    .iq_first (iq_first[0]),
    .iq_last  (iq_last[0]),
    .iq_y     (iq_value[0]),
    .iq_c1    (iq_value[1]),
    .iq_c2    (iq_value[2]),
    .order    (back_order),
    .ob_valid (ob_valid),
    .ob_data  (ob_data),
    .ob_sof   (ob_sof),
    .ob_eol   (ob_eol)
  );

  // OUTPUT BUFFER
  dmdn_pix_out u_pix_out (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .push        (out_push),
    .push_data   (ob_data),
    .push_sof    (ob_sof),
    .push_eol    (ob_eol),
    .push_last   (out_last),
    .full        (out_full),
    .full_next   (out_full_next),
    .m_pix_valid (m_pix_valid),
    .m_pix_ready (m_pix_ready),
    .m_pix_data  (m_pix_data),
    .m_pix_sof   (m_pix_sof),
    .m_pix_eol   (m_pix_eol),
    .frame_done  (frame_done)
  );

  // STREAM RULES
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(l2_valid && ig_valid)) else $error("dmdn: both shrink sources offer a group in one tick");
      assert (l1_valid[1] == l1_valid[0] && l1_valid[2] == l1_valid[0] && l1_virtual[1] == l1_virtual[0]
              && l1_virtual[2] == l1_virtual[0] && l1_row[1] == l1_row[0] && l1_row[2] == l1_row[0]
              && l1_pos[1] == l1_pos[0] && l1_pos[2] == l1_pos[0])
        else $error("dmdn: forward level-1 engines out of step");
      assert (iq_valid[1] == iq_valid[0] && iq_valid[2] == iq_valid[0])
        else $error("dmdn: inverse level-1 engines out of step");
      // The flags carry no reset and are unknown until the first quad, so they
      // are compared only with a valid quad.
      assert (!iq_valid[0] || (iq_sof[1] == iq_sof[0] && iq_sof[2] == iq_sof[0]
              && iq_first[1] == iq_first[0] && iq_first[2] == iq_first[0] && iq_last[1] == iq_last[0]
              && iq_last[2] == iq_last[0]))
        else $error("dmdn: inverse level-1 engines out of step");
    end
  end

endmodule
