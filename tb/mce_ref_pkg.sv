// Getxo-MCE reference model, frame level and bit exact
package mce_ref_pkg;
  import mce_pkg::*;

  localparam int WF = STATE_BITS;
  localparam int WL = WEIGHT_BITS;
  localparam int TABLE_ENTRIES = 64;
  localparam int BINS = 16;
  localparam logic [11:0] TEMPLATE_END = ADDR_TEMPLATE + 12'(16 * NUM_CLASSES);
  localparam logic [11:0] TABLE_END = ADDR_TABLE + 12'(256 * NUM_CLASSES);

  typedef int class_values_t [NUM_CLASSES];
  typedef longint bins_t [BINS];

  typedef struct packed {
    logic [59:0] data;
    logic sof;
    logic eol;
    logic chroma_known;
  } ref_beat_t;

  // Defaults after a bus reset
  function automatic mce_cfg_t default_cfg();
    mce_cfg_t cfg;
    cfg = '0;
    cfg.line_beats = 12'd960;
    cfg.frame_lines = 13'd1080;
    cfg.cols_m1 = 6'd59;
    cfg.rows_m1 = 5'd29;
    cfg.block_w = 8'd4;
    cfg.block_h = 8'd36;
    cfg.h_step = 16'h0800;
    cfg.v_step = 16'h071C;
    cfg.filter_shift = 3'd3;
    cfg.min_mass = 32'h0000_1000;
    return cfg;
  endfunction

  function automatic bit same_grid(mce_cfg_t a, mce_cfg_t b);
    return a.line_beats == b.line_beats && a.frame_lines == b.frame_lines &&
           a.cols_m1 == b.cols_m1 && a.rows_m1 == b.rows_m1 &&
           a.block_w == b.block_w && a.block_h == b.block_h;
  endfunction

  // Hue index
  function automatic int hue6(int u, int v);
    int thresholds [7] = '{25, 51, 78, 106, 137, 171, 210};
    int quadrant, x, y, half, sector;

    if (v >= 0) quadrant = (u >= 0) ? 0 : 1;
    else quadrant = (u < 0) ? 2 : 3;

    if (quadrant == 0 || quadrant == 2) begin
      x = (u < 0) ? -u : u;
      y = (v < 0) ? -v : v;
    end else begin
      x = (v < 0) ? -v : v;
      y = (u < 0) ? -u : u;
    end

    half = (y > x) ? 1 : 0;
    sector = 0;
    for (int k = 0; k < 7; k++) begin
      if (half == 0 && 256 * y >= thresholds[k] * x) sector++;
      if (half == 1 && 256 * x >= thresholds[k] * y) sector++;
    end
    if (half == 1) sector = 7 - sector;

    return 16 * quadrant + 8 * half + sector;
  endfunction

  // Saturation weight
  function automatic int saturation(int u, int v);
    int mag_u, mag_v;
    mag_u = (u < 0) ? -u : u;
    mag_v = (v < 0) ? -v : v;
    if (mag_u >= mag_v) return mag_u + (mag_v >> 1);
    return mag_v + (mag_u >> 1);
  endfunction

  function automatic int bit_length(longint value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // Block score
  function automatic void block_score(input bins_t hist, input mce_cfg_t cfg,
                                      output class_values_t scores);
    longint mass, denominator, numerator;
    int shift;

    mass = 0;
    for (int k = 0; k < BINS; k++) mass += hist[k];
    denominator = (mass > longint'(cfg.min_mass)) ? mass : longint'(cfg.min_mass);
    shift = bit_length(denominator) - 16;
    if (shift < 0) shift = 0;

    for (int c = 0; c < NUM_CLASSES; c++) begin
      numerator = 0;
      for (int k = 0; k < BINS; k++)
        numerator += longint'(cfg.templates[c][k]) * hist[k];
      if (denominator == 0) scores[c] = 0;
      else begin
        numerator = (numerator >> shift) / (denominator >> shift);
        scores[c] = (numerator > 255) ? 255 : int'(numerator);
      end
    end
  endfunction

  // Score limit
  function automatic void limit_scores(input class_values_t scores, output class_values_t limited);
    int remainder = 255;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      limited[c] = (scores[c] < remainder) ? scores[c] : remainder;
      remainder -= limited[c];
    end
  endfunction

  // Temporal filter, one class
  function automatic int filter_state(int state, int score, int shift, bit history);
    int target;
    target = score << (WF - 8);
    if (!history) return target;
    return state + ((target - state) >>> shift);
  endfunction

  // Line-buffer weight
  function automatic int quantize(int state);
    return state >> (WF - WL);
  endfunction

  // Block and fraction of a pixel or line
  function automatic void grid_position(input longint index, input int step, input int count,
                                        output int block_index, output int fraction);
    longint position;
    position = index * longint'(step) + (longint'(step) >> 1) - 32768;
    if (position < 0) begin
      block_index = 0;
      fraction = 0;
    end else if ((position >> 16) >= longint'(count) - 1) begin
      block_index = count - 1;
      fraction = 0;
    end else begin
      block_index = int'(position >> 16);
      fraction = int'((position >> 8) & 255);
    end
  endfunction

  // Linear interpolation
  function automatic int interpolate(int near_value, int far_value, int fraction);
    return near_value + (((far_value - near_value) * fraction) >>> 8);
  endfunction

  // Table blend
  function automatic void blend(input class_values_t weights, input class_values_t coef_a,
                                input class_values_t coef_b, output int blend_a, output int blend_b);
    int weight_sum, neutral, sum_a, sum_b;

    weight_sum = 0;
    sum_a = 0;
    sum_b = 0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      weight_sum += weights[c];
      sum_a += weights[c] * coef_a[c];
      sum_b += weights[c] * coef_b[c];
    end
    neutral = (1 << WL) - weight_sum;
    if (neutral < 0) neutral = 0;
    sum_a += neutral * 4096;

    blend_a = (sum_a + (1 << (WL - 1))) >>> WL;
    blend_b = (sum_b + (1 << (WL - 1))) >>> WL;
  endfunction

  function automatic int clamp_chroma(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  // Chroma rotation
  function automatic void rotate(input int blend_a, input int blend_b, input int u, input int v,
                                 output int cb, output int cr);
    cb = clamp_chroma(512 + ((blend_a * u - blend_b * v + 2048) >>> 12));
    cr = clamp_chroma(512 + ((blend_b * u + blend_a * v + 2048) >>> 12));
  endfunction

  class mce_ref;

    // Registers and lane tables
    mce_cfg_t prog;
    mce_cfg_t committed;
    bit update_pending;
    bit bad_frame_sticky;
    logic [27:0] table_words [NUM_CLASSES][TABLE_ENTRIES];

    // Frame memories A (0) and B (1)
    logic [38:0] frame_memory [2][2048];

    // Frame at the input
    bit in_frame;
    mce_cfg_t frame_cfg;
    bit frame_bank;
    bit frame_valid;
    bit frame_error;
    int line;
    int beat;
    int sum_cb;
    int sum_cr;
    longint hist [MAX_ROWS][MAX_COLS][BINS];
    int block_weights [MAX_ROWS][MAX_COLS][NUM_CLASSES];

    ref_beat_t expected [$];
    int unsigned good_count;
    int unsigned bad_count;

    // Frame streamed partly in test mode
    int lost_rows;
    int lost_rows_next;
    bit chroma_unknown;
    bit chroma_unknown_next;

    function new();
      foreach (table_words[c, e]) table_words[c][e] = '0;
      foreach (frame_memory[m, a]) frame_memory[m][a] = '0;
      committed = default_cfg();
      frame_cfg = committed;
      frame_bank = 0;
      bus_reset();
      pixel_reset();
      good_count = 0;
      bad_count = 0;
    endfunction

    function void bus_reset();
      prog = default_cfg();
      update_pending = 1;
      bad_frame_sticky = 0;
    endfunction

    function void pixel_reset();
      in_frame = 0;
      frame_valid = 0;
      frame_error = 0;
      line = 0;
      beat = 0;
      sum_cb = 0;
      sum_cr = 0;
      lost_rows = 0;
      lost_rows_next = 0;
      chroma_unknown = 0;
      chroma_unknown_next = 0;
      expected.delete();
    endfunction

    // The next frame starts in test mode and leaves it after its first 'rows' block rows are filtered,
    // so their filter writes never reach the frame memory. Its chroma comes from tables and line
    // buffers that were off, so only luma and flags are known.
    function void test_mode_frame(int rows);
      lost_rows_next = rows;
      chroma_unknown_next = 1;
    endfunction

    // Register map
    function bit access_ok(int unsigned addr, bit [2:0] size);
      return size == 3'd2 && addr[1:0] == 2'b00 && mapped(addr[11:0]);
    endfunction

    function bit mapped(bit [11:0] addr);
      if (addr <= ADDR_MIN_MASS) return 1;
      if (addr >= ADDR_TEMPLATE && addr < TEMPLATE_END) return 1;
      if (addr >= ADDR_TABLE && addr < TABLE_END) return 1;
      return addr == ADDR_ID;
    endfunction

    function void write_reg(int unsigned addr, bit [31:0] data);
      bit [11:0] offset = addr[11:0];
      int index;

      if (offset == ADDR_CTRL) begin
        if (data[0]) update_pending = 1;
        return;
      end
      if (offset == ADDR_STATUS) begin
        if (data[0]) bad_frame_sticky = 0;
        return;
      end

      if (offset >= ADDR_TABLE && offset < TABLE_END) begin
        index = int'(offset) - int'(ADDR_TABLE);
        table_words[index >> 8][(index >> 2) & 63] = data[27:0];
        return;
      end

      // Programming registers
      if (offset == ADDR_LINE_BEATS) prog.line_beats = data[11:0];
      else if (offset == ADDR_FRAME_LINES) prog.frame_lines = data[12:0];
      else if (offset == ADDR_GRID) begin
        prog.cols_m1 = data[5:0];
        prog.rows_m1 = data[12:8];
      end else if (offset == ADDR_BLOCK) begin
        prog.block_w = data[7:0];
        prog.block_h = data[23:16];
      end else if (offset == ADDR_STEP) begin
        prog.h_step = data[15:0];
        prog.v_step = data[31:16];
      end else if (offset == ADDR_FILTER) prog.filter_shift = data[2:0];
      else if (offset == ADDR_MIN_MASS) prog.min_mass = data;
      else if (offset >= ADDR_TEMPLATE && offset < TEMPLATE_END) begin
        index = (int'(offset) - int'(ADDR_TEMPLATE)) >> 2;
        for (int i = 0; i < 4; i++)
          prog.templates[index >> 2][4 * (index & 3) + i] = data[8 * i +: 8];
      end else return;
      update_pending = 0;
    endfunction

    function bit [31:0] read_reg(int unsigned addr);
      bit [11:0] offset = addr[11:0];
      bit [31:0] data = '0;
      int index;

      if (offset == ADDR_CTRL) data[0] = update_pending;
      else if (offset == ADDR_STATUS) begin
        data[0] = bad_frame_sticky;
        data[2] = states_valid();
      end
      else if (offset == ADDR_LINE_BEATS) data[11:0] = prog.line_beats;
      else if (offset == ADDR_FRAME_LINES) data[12:0] = prog.frame_lines;
      else if (offset == ADDR_GRID) begin
        data[5:0] = prog.cols_m1;
        data[12:8] = prog.rows_m1;
      end else if (offset == ADDR_BLOCK) begin
        data[7:0] = prog.block_w;
        data[23:16] = prog.block_h;
      end else if (offset == ADDR_STEP) data = {prog.v_step, prog.h_step};
      else if (offset == ADDR_FILTER) data[2:0] = prog.filter_shift;
      else if (offset == ADDR_MIN_MASS) data = prog.min_mass;
      else if (offset >= ADDR_TEMPLATE && offset < TEMPLATE_END) begin
        index = (int'(offset) - int'(ADDR_TEMPLATE)) >> 2;
        for (int i = 0; i < 4; i++)
          data[8 * i +: 8] = prog.templates[index >> 2][4 * (index & 3) + i];
      end else if (offset >= ADDR_TABLE && offset < TABLE_END) begin
        index = int'(offset) - int'(ADDR_TABLE);
        data[27:0] = table_words[index >> 8][(index >> 2) & 63];
      end else if (offset == ADDR_ID) data = ID_VALUE;
      return data;
    endfunction

    // Frame boundaries
    function void mark_bad();
      if (frame_error) return;
      frame_error = 1;
      bad_frame_sticky = 1;
      bad_count++;
    endfunction

    function void start_frame();
      bit previous_good = 0;

      if (in_frame) begin
        if (line != int'(frame_cfg.frame_lines)) mark_bad();
        previous_good = !frame_error;
        if (previous_good) begin
          good_count++;
          classify_frame();
        end
      end

      if (update_pending) begin
        committed = prog;
        update_pending = 0;
      end

      // State memory and validity of the new frame
      if (in_frame) begin
        if (previous_good) begin
          frame_bank = !frame_bank;
          frame_valid = same_grid(frame_cfg, committed);
        end else begin
          frame_valid = frame_valid && same_grid(frame_cfg, committed);
        end
      end else begin
        frame_valid = 0;
      end

      frame_cfg = committed;
      lost_rows = lost_rows_next;
      chroma_unknown = chroma_unknown_next;
      lost_rows_next = 0;
      chroma_unknown_next = 0;
      in_frame = 1;
      frame_error = 0;
      line = 0;
      beat = 0;
      foreach (hist[r, c, k]) hist[r][c][k] = 0;
      load_weights();
    endfunction

    // Classify and filter a good frame into the other memory
    function void classify_frame();
      bins_t block_bins;
      class_values_t scores, limited;
      logic [38:0] history, state;

      for (int r = lost_rows; r <= int'(frame_cfg.rows_m1); r++) begin
        for (int c = 0; c <= int'(frame_cfg.cols_m1); c++) begin
          for (int k = 0; k < BINS; k++) block_bins[k] = hist[r][c][k];
          block_score(block_bins, frame_cfg, scores);
          limit_scores(scores, limited);

          history = frame_memory[frame_bank][64 * r + c];
          state = '0;
          for (int k = 0; k < NUM_CLASSES; k++)
            state[k * WF +: WF] = WF'(filter_state(int'(history[k * WF +: WF]), limited[k],
                                                   int'(frame_cfg.filter_shift), frame_valid));
          frame_memory[!frame_bank][64 * r + c] = state;
        end
      end
    endfunction

    // Block weights of the new frame, zero without valid states
    function void load_weights();
      logic [38:0] state;
      foreach (block_weights[r, c, k]) block_weights[r][c][k] = 0;
      if (!frame_valid) return;
      for (int r = 0; r <= int'(frame_cfg.rows_m1); r++) begin
        for (int c = 0; c <= int'(frame_cfg.cols_m1); c++) begin
          state = frame_memory[frame_bank][64 * r + c];
          for (int k = 0; k < NUM_CLASSES; k++)
            block_weights[r][c][k] = quantize(int'(state[k * WF +: WF]));
        end
      end
    endfunction

    // Upsampler
    function void pixel_weights(int x, int y, output class_values_t weights);
      int rows, cols, row, col, next_row, next_col, frac_v, frac_h, left, right;

      if (!in_frame || !frame_valid) begin
        foreach (weights[k]) weights[k] = 0;
        return;
      end

      rows = int'(frame_cfg.rows_m1) + 1;
      cols = int'(frame_cfg.cols_m1) + 1;
      grid_position(longint'(y), int'(frame_cfg.v_step), rows, row, frac_v);
      grid_position(longint'(x), int'(frame_cfg.h_step), cols, col, frac_h);
      next_row = (row + 1 < rows) ? row + 1 : rows - 1;
      next_col = (col + 1 < cols) ? col + 1 : cols - 1;

      for (int k = 0; k < NUM_CLASSES; k++) begin
        left = interpolate(block_weights[row][col][k], block_weights[next_row][col][k], frac_v);
        right = interpolate(block_weights[row][next_col][k], block_weights[next_row][next_col][k],
                            frac_v);
        weights[k] = interpolate(left, right, frac_h);
      end
    endfunction

    // Pixel lane
    function logic [29:0] lane_pixel(logic [29:0] pixel, class_values_t weights);
      class_values_t coef_a, coef_b;
      int u, v, entry, blend_a, blend_b, cb, cr;
      logic [27:0] word;

      u = int'(pixel[19:10]) - 512;
      v = int'(pixel[29:20]) - 512;
      entry = hue6(u, v);
      for (int k = 0; k < NUM_CLASSES; k++) begin
        word = table_words[k][entry];
        coef_a[k] = int'($signed(word[27:14]));
        coef_b[k] = int'($signed(word[13:0]));
      end
      blend(weights, coef_a, coef_b, blend_a, blend_b);
      rotate(blend_a, blend_b, u, v, cb, cr);
      return {10'(cr), 10'(cb), pixel[9:0]};
    endfunction

    // Statistics front end and frame checks
    function void track_beat(logic [59:0] data, bit eol);
      int column, row, mean_u, mean_v;

      if (line >= int'(frame_cfg.frame_lines)) mark_bad();
      if (eol && beat != int'(frame_cfg.line_beats) - 1) mark_bad();
      if (!eol && beat >= int'(frame_cfg.line_beats) - 1) mark_bad();

      if (beat % 4 == 0) begin
        sum_cb = 0;
        sum_cr = 0;
      end
      sum_cb += int'(data[19:10]) + int'(data[49:40]);
      sum_cr += int'(data[29:20]) + int'(data[59:50]);

      // A finished group on an even line is one sample. A zero block size is an illegal
      // grid, and the model then puts the sample in the last block to avoid dividing by zero.
      if (beat % 4 == 3 && line % 2 == 0) begin
        mean_u = (sum_cb >> 3) - 512;
        mean_v = (sum_cr >> 3) - 512;
        column = (frame_cfg.block_w == 0) ? int'(frame_cfg.cols_m1) : (beat / 4) / int'(frame_cfg.block_w);
        row = (frame_cfg.block_h == 0) ? int'(frame_cfg.rows_m1) : line / int'(frame_cfg.block_h);
        if (column > int'(frame_cfg.cols_m1)) column = int'(frame_cfg.cols_m1);
        if (row > int'(frame_cfg.rows_m1)) row = int'(frame_cfg.rows_m1);
        add_sample(row, column, hue6(mean_u, mean_v) >> 2, saturation(mean_u, mean_v));
      end
    endfunction

    function void add_sample(int row, int column, int bin, int weight);
      hist[row][column][bin] += longint'(weight);
      if (hist[row][column][bin] > 64'hFFFF_FFFF) hist[row][column][bin] = 64'hFFFF_FFFF;
    endfunction

    // Stream
    function void push_beat(bit [59:0] data, bit sof, bit eol);
      class_values_t weights;
      ref_beat_t out_beat;

      if (sof) start_frame();
      if (in_frame) track_beat(data, eol);

      out_beat.sof = sof;
      out_beat.eol = eol;
      out_beat.chroma_known = !(in_frame && chroma_unknown);
      pixel_weights(2 * beat, line, weights);
      out_beat.data[29:0] = lane_pixel(data[29:0], weights);
      pixel_weights(2 * beat + 1, line, weights);
      out_beat.data[59:30] = lane_pixel(data[59:30], weights);
      expected.push_back(out_beat);

      if (!in_frame) return;
      if (eol) begin
        line++;
        beat = 0;
      end else begin
        beat++;
      end
    endfunction

    function int unsigned expected_count();
      return expected.size();
    endfunction

    function bit next_chroma_known();
      return expected.size() == 0 || expected[0].chroma_known;
    endfunction

    function void pop_beat(output bit [59:0] data, output bit sof, output bit eol);
      ref_beat_t next;
      if (expected.size() == 0) begin
        $error("mce_ref: output beat with no expected beat left");
        data = '0;
        sof = 0;
        eol = 0;
        return;
      end
      next = expected.pop_front();
      data = next.data;
      sof = next.sof;
      eol = next.eol;
    endfunction

    function bit states_valid();
      return in_frame && frame_valid;
    endfunction

    function int unsigned frames_good();
      return good_count;
    endfunction

    function int unsigned frames_bad();
      return bad_count;
    endfunction

  endclass

endpackage
