package dmdn_model;

  // STRIPE GEOMETRY
  localparam int COLUMNS      = 1024;
  localparam int QUADS        = 512;
  localparam int L1_POSITIONS = 256;
  localparam int L2_POSITIONS = 128;
  localparam int CHANNELS     = 3;

  // SUBBAND ORDER
  localparam int HL = 0;
  localparam int LH = 1;
  localparam int HH = 2;

  function automatic int sat14(int value);
    if (value > 8191) return 8191;
    if (value < -8192) return -8192;
    return value;
  endfunction

  function automatic int clamp12(int value);
    if (value > 4095) return 4095;
    if (value < 0) return 0;
    return value;
  endfunction

  function automatic int isqrt(int value);
    int root = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      int trial = root | (1 << bit_index);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  // FRAME PARAMETERS
  // One set serves the whole frame. The back set copies the front set at the priming pass,
  // which always comes before the next start of frame can reload the front set.
  class dmdn_params;
    int cfa_phase;
    int order;                  // 1 puts blue in the top field of each pixel
    int height;
    int shot;
    int read;
    int gain [2][CHANNELS][3];  // level - 1, channel, subband

    function new();
      cfa_phase = 0;
      order     = 0;
      height    = 32;
      shot      = 0;
      read      = 0;
      foreach (gain[level, channel, subband]) gain[level][channel][subband] = 0;
    endfunction

    // Register words in address order from CTRL (0x04) to GAIN_L2_C2 (0x24).
    function void load(logic [31:0] ctrl, logic [31:0] height_reg, logic [31:0] noise,
                       logic [31:0] gain_reg [6]);
      int rows_div8 = int'(height_reg[8:0]);
      cfa_phase = int'(ctrl[1:0]);
      order     = int'(ctrl[2]);
      height    = (rows_div8 < 4 ? 4 : rows_div8) * 8;
      read      = int'(noise[15:0]);
      shot      = int'(noise[31:16]);
      for (int index = 0; index < 6; index++) begin
        for (int subband = 0; subband < 3; subband++) begin
          gain[index / 3][index % 3][subband] = int'(gain_reg[index][8*subband +: 8]);
        end
      end
    endfunction

    function dmdn_params copy();
      dmdn_params twin = new();
      twin.cfa_phase = cfa_phase;
      twin.order     = order;
      twin.height    = height;
      twin.shot      = shot;
      twin.read      = read;
      twin.gain      = gain;
      return twin;
    endfunction
  endclass

  // REFERENCE MODEL
  class dmdn_frame_model;
    dmdn_params params;
    int sample [];             // height x 1,024 Bayer samples, row by row
    logic [71:0] beat [];      // height / 2 row pairs x 1,024 output beats

    // Observed extremes, so that a test can prove it reached the saturation.
    int saturations;
    int peak_l1_detail;
    int peak_l2_detail;

    int rows;                  // Haar rows R
    int l1_rows;               // J
    int l2_rows;               // K

    int channel_plane [];      // Y, C1, C2 of each quad
    int l1_low [];
    int l1_high [];
    int ll1 [];
    int lh1 [];
    int hl1 [];
    int hh1 [];
    int l2_low [];
    int l2_high [];
    int ll2 [];
    int lh2 [];
    int hl2 [];
    int hh2 [];
    int l2_column [];          // inverse level-2 column values, 256 a row
    int ll1_rebuilt [];
    int inverse_low [];
    int inverse_high [];
    int rebuilt [];

    int line [];
    int low [];
    int high [];

    function new(dmdn_params params);
      this.params = params.copy();
      sample = new[this.params.height * COLUMNS];
      foreach (sample[index]) sample[index] = 0;
    endfunction

    function void set_sample(int row, int column, int value);
      sample[row * COLUMNS + column] = value;
    endfunction

    function logic [71:0] expected(int row_pair, int beat_index);
      return beat[row_pair * COLUMNS + beat_index];
    endfunction

    // LIFTING ON ONE SEQUENCE
    function void forward_line(int length);
      int half = length / 2;
      for (int n = 0; n < half; n++) begin
        int next_even = (2*n + 2 < length) ? line[2*n + 2] : line[length - 2];
        high[n] = line[2*n + 1] - ((line[2*n] + next_even) >>> 1);
      end
      for (int n = 0; n < half; n++) begin
        int previous_detail = (n > 0) ? high[n - 1] : high[0];
        low[n] = line[2*n] + ((previous_detail + high[n] + 2) >>> 2);
      end
    endfunction

    function void inverse_line(int half);
      int length = 2 * half;
      for (int n = 0; n < half; n++) begin
        int previous_detail = (n > 0) ? high[n - 1] : high[0];
        line[2*n] = low[n] - ((previous_detail + high[n] + 2) >>> 2);
      end
      for (int n = 0; n < half; n++) begin
        int next_even = (2*n + 2 < length) ? line[2*n + 2] : line[length - 2];
        line[2*n + 1] = high[n] + ((line[2*n] + next_even) >>> 1);
      end
    endfunction

    // Planes are stored channel by channel, row by row.
    function void forward_rows(const ref int source [], ref int low_plane [],
                               ref int high_plane [], input int plane_rows, input int width);
      int half = width / 2;
      low_plane  = new[CHANNELS * plane_rows * half];
      high_plane = new[CHANNELS * plane_rows * half];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int row = 0; row < plane_rows; row++) begin
          int base = (channel * plane_rows + row) * width;
          for (int column = 0; column < width; column++) line[column] = source[base + column];
          forward_line(width);
          for (int n = 0; n < half; n++) begin
            low_plane[(channel * plane_rows + row) * half + n]  = low[n];
            high_plane[(channel * plane_rows + row) * half + n] = high[n];
          end
        end
      end
    endfunction

    function void forward_columns(const ref int source [], ref int low_plane [],
                                  ref int high_plane [], input int plane_rows, input int width);
      int half = plane_rows / 2;
      low_plane  = new[CHANNELS * half * width];
      high_plane = new[CHANNELS * half * width];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int column = 0; column < width; column++) begin
          for (int row = 0; row < plane_rows; row++) begin
            line[row] = source[(channel * plane_rows + row) * width + column];
          end
          forward_line(plane_rows);
          for (int n = 0; n < half; n++) begin
            low_plane[(channel * half + n) * width + column]  = low[n];
            high_plane[(channel * half + n) * width + column] = high[n];
          end
        end
      end
    endfunction

    function void inverse_columns(const ref int low_plane [], const ref int high_plane [],
                                  ref int target [], input int half, input int width);
      target = new[CHANNELS * 2 * half * width];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int column = 0; column < width; column++) begin
          for (int n = 0; n < half; n++) begin
            low[n]  = low_plane[(channel * half + n) * width + column];
            high[n] = high_plane[(channel * half + n) * width + column];
          end
          inverse_line(half);
          for (int row = 0; row < 2 * half; row++) begin
            target[(channel * 2 * half + row) * width + column] = line[row];
          end
        end
      end
    endfunction

    // SHRINK
    function int shrink(int coefficient, int gain, int luma);
      int level    = clamp12(luma + 2048);
      int variance = ((params.shot * level) >> 8) + params.read;
      int threshold = (gain * isqrt(variance)) >> 4;
      if (coefficient > threshold) return coefficient - threshold;
      if (coefficient < -threshold) return coefficient + threshold;
      return 0;
    endfunction

    function void shrink_plane(ref int plane [], input int level, input int subband,
                               const ref int luma [], input int plane_rows, input int width);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int row = 0; row < plane_rows; row++) begin
          for (int column = 0; column < width; column++) begin
            int index = (channel * plane_rows + row) * width + column;
            int magnitude = plane[index] < 0 ? -plane[index] : plane[index];
            if (level == 0 && magnitude > peak_l1_detail) peak_l1_detail = magnitude;
            if (level == 1 && magnitude > peak_l2_detail) peak_l2_detail = magnitude;
            plane[index] = shrink(plane[index], params.gain[level][channel][subband],
                                  luma[row * width + column]);
          end
        end
      end
    endfunction

    function int saturate(int value);
      int limited = sat14(value);
      if (limited != value) saturations++;
      return limited;
    endfunction

    // QUAD TRANSFORM
    function void quad_transform();
      channel_plane = new[CHANNELS * rows * QUADS];
      for (int h = 0; h < rows; h++) begin
        for (int q = 0; q < QUADS; q++) begin
          int quad [4];
          int red;
          int green_red_row;
          int green_blue_row;
          int blue;
          quad[0] = sample[(2*h) * COLUMNS + 2*q];
          quad[1] = sample[(2*h) * COLUMNS + 2*q + 1];
          quad[2] = sample[(2*h + 1) * COLUMNS + 2*q];
          quad[3] = sample[(2*h + 1) * COLUMNS + 2*q + 1];
          red            = quad[params.cfa_phase];
          green_red_row  = quad[params.cfa_phase ^ 1];
          green_blue_row = quad[params.cfa_phase ^ 2];
          blue           = quad[params.cfa_phase ^ 3];
          channel_plane[(0 * rows + h) * QUADS + q] =
              ((red + green_red_row + green_blue_row + blue + 2) >>> 2) - 2048;
          channel_plane[(1 * rows + h) * QUADS + q] = (red - blue) >>> 1;
          channel_plane[(2 * rows + h) * QUADS + q] =
              (red + blue - green_red_row - green_blue_row) >>> 2;
        end
      end
    endfunction

    // INVERSE LEVEL 2
    // The vertical step keeps E, D and O as stored 14-bit fields. It is textbook inverse
    // lifting except that each field saturates when written. The new even sample and the
    // incoming detail are used at full width before they are stored.
    function void inverse_level2();
      l2_column = new[CHANNELS * l1_rows * L1_POSITIONS];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int column = 0; column < L1_POSITIONS; column++) begin
          int q = column / 2;
          int even_field = 0;
          int detail_field = 0;
          int odd_field = 0;
          for (int k = 0; k < l2_rows; k++) begin
            int index = (channel * l2_rows + k) * L2_POSITIONS + q;
            int smooth = (column % 2 == 0) ? ll2[index] : hl2[index];
            int detail = (column % 2 == 0) ? lh2[index] : hh2[index];
            if (k == 0) begin
              even_field   = saturate(smooth - ((detail + detail + 2) >>> 2));
              detail_field = saturate(detail);
              odd_field    = 0;
            end else begin
              int next_even = smooth - ((detail_field + detail + 2) >>> 2);
              odd_field    = saturate(detail_field + ((even_field + next_even) >>> 1));
              even_field   = saturate(next_even);
              detail_field = saturate(detail);
              l2_column[(channel * l1_rows + 2*k - 1) * L1_POSITIONS + column] = odd_field;
            end
            l2_column[(channel * l1_rows + 2*k) * L1_POSITIONS + column] = even_field;
          end
          l2_column[(channel * l1_rows + l1_rows - 1) * L1_POSITIONS + column] =
              saturate(detail_field + even_field);
        end
      end

      // Horizontal read-out at full width, each sample limited afterwards
      ll1_rebuilt = new[CHANNELS * l1_rows * L1_POSITIONS];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int row = 0; row < l1_rows; row++) begin
          int base = (channel * l1_rows + row) * L1_POSITIONS;
          for (int q = 0; q < L2_POSITIONS; q++) begin
            low[q]  = l2_column[base + 2*q];
            high[q] = l2_column[base + 2*q + 1];
          end
          inverse_line(L2_POSITIONS);
          for (int n = 0; n < L1_POSITIONS; n++) ll1_rebuilt[base + n] = saturate(line[n]);
        end
      end
    endfunction

    // RGB RECONSTRUCTION
    function int interpolate(int channel, int h, int q, bit right);
      int neighbour = right ? (q == QUADS - 1 ? q : q + 1) : (q == 0 ? q : q - 1);
      int base = (channel * rows + h) * QUADS;
      return (3 * rebuilt[base + q] + rebuilt[base + neighbour] + 2) >>> 2;
    endfunction

    function void reconstruct();
      beat = new[rows * COLUMNS];
      for (int h = 0; h < rows; h++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          int q = k / 2;
          int chroma1 = interpolate(1, h, q, k[0]);
          int chroma2 = interpolate(2, h, q, k[0]);
          int luma = rebuilt[h * QUADS + q] + 2048;
          logic [11:0] red   = 12'(clamp12(luma + chroma2 + chroma1));
          logic [11:0] green = 12'(clamp12(luma - chroma2));
          logic [11:0] blue  = 12'(clamp12(luma + chroma2 - chroma1));
          if (params.order != 0) begin
            beat[h * COLUMNS + k] = {blue, green, red, blue, green, red};
          end else begin
            beat[h * COLUMNS + k] = {red, green, blue, red, green, blue};
          end
        end
      end
    endfunction

    // WHOLE FRAME
    function void run();
      rows    = params.height / 2;
      l1_rows = rows / 2;
      l2_rows = l1_rows / 2;
      saturations    = 0;
      peak_l1_detail = 0;
      peak_l2_detail = 0;
      line = new[COLUMNS];
      low  = new[QUADS];
      high = new[QUADS];

      quad_transform();

      // Forward level 1, horizontal then vertical
      forward_rows(channel_plane, l1_low, l1_high, rows, QUADS);
      forward_columns(l1_low, ll1, lh1, rows, L1_POSITIONS);
      forward_columns(l1_high, hl1, hh1, rows, L1_POSITIONS);

      // Forward level 2
      forward_rows(ll1, l2_low, l2_high, l1_rows, L1_POSITIONS);
      forward_columns(l2_low, ll2, lh2, l1_rows, L2_POSITIONS);
      forward_columns(l2_high, hl2, hh2, l1_rows, L2_POSITIONS);

      // Level-2 shrink against LL2 luma
      shrink_plane(hl2, 1, HL, ll2, l2_rows, L2_POSITIONS);
      shrink_plane(lh2, 1, LH, ll2, l2_rows, L2_POSITIONS);
      shrink_plane(hh2, 1, HH, ll2, l2_rows, L2_POSITIONS);

      inverse_level2();

      // Level-1 shrink against rebuilt LL1 luma
      shrink_plane(hl1, 0, HL, ll1_rebuilt, l1_rows, L1_POSITIONS);
      shrink_plane(lh1, 0, LH, ll1_rebuilt, l1_rows, L1_POSITIONS);
      shrink_plane(hh1, 0, HH, ll1_rebuilt, l1_rows, L1_POSITIONS);

      // Inverse level 1, vertical then horizontal, exact
      inverse_columns(ll1_rebuilt, lh1, inverse_low, l1_rows, L1_POSITIONS);
      inverse_columns(hl1, hh1, inverse_high, l1_rows, L1_POSITIONS);
      rebuilt = new[CHANNELS * rows * QUADS];
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int h = 0; h < rows; h++) begin
          int base = (channel * rows + h) * L1_POSITIONS;
          for (int n = 0; n < L1_POSITIONS; n++) begin
            low[n]  = inverse_low[base + n];
            high[n] = inverse_high[base + n];
          end
          inverse_line(L1_POSITIONS);
          for (int q = 0; q < QUADS; q++) rebuilt[(channel * rows + h) * QUADS + q] = line[q];
        end
      end

      reconstruct();
    endfunction
  endclass

endpackage
