// Getxo-MCE testbench: weight upsampler cases at the block's ports, checked pixel by pixel against the
// reference model. Cases (+case=NAME, all by default):
//   reset       the second frame after a pixel reset in mid-frame, for start delays D of 0 to 12 cycles,
//               with one beat of the cut frame left over before the first frame
//   vstep       V_STEP of half a block and more
//   shortlines  a bad frame of short lines after a good frame, and the good frames after it
//   hstep       H_STEP above 32768
//   outside     grids outside the rules (ROWS x BLOCK_H over FRAME_LINES, BLOCK_H 0), then a legal grid
`timescale 1ns/1ps

module mce_upsample_cases_tb;
  import mce_pkg::*;
  import mce_ref_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Run options
  int unsigned seed = 1;
  real pix_period = 1.176;
  int hclk_phase_ps = 371;
  real watchdog_us = 2000.0;
  string case_arg = "all";
  int out_gap_pct = 0;
  int stuck_cycles = 20000;
  int max_reports = 8;

  // Clocks and resets
  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Pixel streams
  logic in_valid = 1'b0;
  logic in_ready;
  logic [59:0] in_data = '0;
  logic in_sof = 1'b0;
  logic in_eol = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [59:0] out_data;
  logic out_sof;
  logic out_eol;

  // AHB-Lite, single slave
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // Test port
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign hready = hreadyout;

  mce dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mce_ref model;
  string case_name = "none";
  string phase = "start";

  // Result of the case that runs
  bit case_abort = 1'b0;
  int case_mismatches = 0;
  string case_problem = "";
  int cases_run = 0;
  int cases_failed = 0;
  string failed_names = "";

  // A failure that stops the run: the bus, the watchdog or the set-up
  function automatic void fatal(string message);
    $display("[%0.3f ns] MISMATCH in %s: %s", $realtime, phase, message);
    $display("CASE %s FAIL: %s", case_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // A failure that ends the case: the stream stopped or did not drain
  function automatic void abort_case(string message);
    if (case_abort) return;
    $display("[%0.3f ns] MISMATCH in %s: %s", $realtime, phase, message);
    case_problem = message;
    case_abort = 1'b1;
  endfunction

  function automatic void note(string text);
    phase = text;
    $display("[%0.3f ns] %s: %s", $realtime, case_name, text);
  endfunction

  // Clock generation
  // The pixel clock toggles on even picoseconds and hclk on odd ones, so that their edges never meet.
  initial begin
    int half_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("case=%s", case_arg));
    void'($value$plusargs("out_gap_pct=%d", out_gap_pct));
    void'($value$plusargs("stuck_cycles=%d", stuck_cycles));
    void'($value$plusargs("max_reports=%d", max_reports));
    void'($urandom(seed));
    hclk_phase_ps = hclk_phase_ps | 1;
    half_ps = 2 * $rtoi(pix_period * 250.0 + 0.5);
    $display("run seed=%0d case=%s pix_clk %0d ps hclk phase %0d ps out_gap_pct %0d", seed, case_arg, 2 * half_ps,
             hclk_phase_ps, out_gap_pct);
    fork
      forever #(half_ps * 1ps) pix_clk = ~pix_clk;
      begin
        #(hclk_phase_ps * 1ps);
        forever #(1250ps) hclk = ~hclk;
      end
      begin
        #(watchdog_us * 1us);
        fatal($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
      end
    join_none
  end

  typedef struct packed {
    logic [59:0] data;
    logic sof;
    logic eol;
  } beat_t;

  // Where a beat stands in the input stream
  typedef struct packed {
    int frame;
    int line;
    int beat;
  } tag_t;

  // Pixel side state
  beat_t source[$];
  tag_t source_tag[$];
  tag_t expect_tag[$];
  bit running = 1'b0;
  longint cycle = 0;
  longint offer_after = 0;
  bit next_valid = 1'b0;
  beat_t next_beat = '0;

  // Start delay after in_ready rises. D ('rise_delay') counts the rising edges after the first edge at
  // which in_ready is seen high again, with in_valid still low; the first beat is offered at the next one.
  bit rise_armed = 1'b0;
  bit rise_seen_low = 1'b0;
  int rise_delay = 0;

  // Idle cycles between the next beat accepted and the beat after it
  int idle_after_beat = 0;

  // First beat that the pixel reset kept from the input
  bit cut_kept = 1'b0;
  beat_t cut_beat = '0;
  tag_t cut_tag = '0;

  // Counts of the case
  longint unsigned accepted_beats = 0;
  longint unsigned delivered_beats = 0;
  int accept_frame = -1;
  int accept_frame_beats = 0;
  int quiet_cycles = 0;
  int out_quiet_cycles = 0;

  // The pixel reset may drop an output beat that waits
  bit reset_window = 1'b0;
  bit last_out_valid = 1'b0;
  bit last_out_taken = 1'b0;
  beat_t last_out_beat = '0;

  // Frames of the case, by number: label, beats, and what went wrong
  string frame_label[$];
  int frame_beats[$];
  int bad_beats[int];
  bit [63:0] bad_lines[int];
  int first_bad_line[int];
  int first_bad_beat[int];
  int stray_beats = 0;

  // Frames of a grid outside the rules have no specified weights, so only Y and the flags are checked
  bit grid_outside = 1'b0;
  bit frame_luma_only[$];

  // Sensitivity: each frame's block weights must differ between neighbouring columns
  bit check_columns = 1'b0;

  function automatic string pixel_text(logic [29:0] pixel);
    return $sformatf("Y %0d Cb %0d Cr %0d", pixel[9:0], pixel[19:10], pixel[29:20]);
  endfunction

  function automatic string beat_text(logic [59:0] data, logic sof, logic eol);
    return $sformatf("{%s | %s} sof %b eol %b", pixel_text(data[29:0]), pixel_text(data[59:30]), sof, eol);
  endfunction

  function automatic string luma_text(logic [59:0] data, logic sof, logic eol);
    return $sformatf("{Y %0d | Y %0d} sof %b eol %b", data[9:0], data[39:30], sof, eol);
  endfunction

  function automatic void columns_differ(int frame);
    int rows = int'(model.frame_cfg.rows_m1) + 1;
    int cols = int'(model.frame_cfg.cols_m1) + 1;
    bit differ;
    if (!model.states_valid()) return;
    for (int r = 0; r < rows; r++)
      for (int c = 0; c + 1 < cols; c++) begin
        differ = 1'b0;
        for (int k = 0; k < NUM_CLASSES; k++)
          if (model.block_weights[r][c][k] != model.block_weights[r][c + 1][k]) differ = 1'b1;
        if (!differ)
          fatal($sformatf("set-up: frame %0d (%s) has equal weights in blocks (%0d, %0d) and (%0d, %0d), so it tests no column step",
                          frame, frame_label[frame], r, c, r, c + 1));
      end
  endfunction

  function automatic void accept_beat(beat_t beat, tag_t tag);
    model.push_beat(beat.data, beat.sof, beat.eol);
    expect_tag.push_back(tag);
    accepted_beats++;
    if (beat.sof) begin
      accept_frame = tag.frame;
      accept_frame_beats = 0;
      if (check_columns) columns_differ(tag.frame);
    end
    accept_frame_beats++;
  endfunction

  function automatic void record_mismatch(tag_t tag, string message);
    case_mismatches++;
    if (!bad_beats.exists(tag.frame)) begin
      bad_beats[tag.frame] = 0;
      bad_lines[tag.frame] = '0;
      first_bad_line[tag.frame] = tag.line;
      first_bad_beat[tag.frame] = tag.beat;
    end
    bad_beats[tag.frame]++;
    bad_lines[tag.frame][tag.line < 63 ? tag.line : 63] = 1'b1;
    if (case_mismatches <= max_reports) $display("[%0.3f ns] MISMATCH %s", $realtime, message);
  endfunction

  function automatic void check_beat(beat_t got);
    bit [59:0] exp_data;
    bit exp_sof;
    bit exp_eol;
    tag_t tag;
    if (model.expected_count() == 0 || expect_tag.size() == 0) begin
      stray_beats++;
      case_mismatches++;
      if (case_mismatches <= max_reports)
        $display("[%0.3f ns] MISMATCH case %s: output beat %s with no input beat behind it", $realtime, case_name,
                 beat_text(got.data, got.sof, got.eol));
      return;
    end
    model.pop_beat(exp_data, exp_sof, exp_eol);
    tag = expect_tag.pop_front();
    if (frame_luma_only[tag.frame]) begin
      if ({got.data[39:30], got.data[9:0], got.sof, got.eol} !== {exp_data[39:30], exp_data[9:0], exp_sof, exp_eol})
        record_mismatch(tag, $sformatf("case %s: frame %0d (%s) line %0d beat %0d: expected %s, seen %s", case_name,
                                       tag.frame, frame_label[tag.frame], tag.line, tag.beat,
                                       luma_text(exp_data, exp_sof, exp_eol), luma_text(got.data, got.sof, got.eol)));
    end else if (got.data !== exp_data || got.sof !== exp_sof || got.eol !== exp_eol)
      record_mismatch(tag, $sformatf("case %s: frame %0d (%s) line %0d beat %0d: expected %s, seen %s", case_name,
                                     tag.frame, frame_label[tag.frame], tag.line, tag.beat,
                                     beat_text(exp_data, exp_sof, exp_eol), beat_text(got.data, got.sof, got.eol)));
  endfunction

  // The stream stopped: name the oldest beat not out
  function automatic void report_stuck(string reason);
    tag_t oldest = '{-1, -1, -1};
    string label = "no frame";
    string message;
    if (case_abort) return;
    if (expect_tag.size() > 0) oldest = expect_tag[0];
    else if (source_tag.size() > 0) oldest = source_tag[0];
    if (oldest.frame >= 0 && oldest.frame < frame_label.size()) label = frame_label[oldest.frame];
    message = $sformatf("oldest beat not out is frame %0d (%s) line %0d beat %0d, %s, %0d beats in the block, %0d waiting at the input",
                        oldest.frame, label, oldest.line, oldest.beat, reason, expect_tag.size(), source.size());
    $display("STUCK case %s: %s (%0.3f ns)", case_name, message, $realtime);
    case_problem = message;
    case_abort = 1'b1;
  endfunction

  always @(posedge pix_clk) begin
    beat_t beat;
    bit moved;
    bit left;
    string reason;
    cycle++;
    moved = 1'b0;
    left = 1'b0;
    if (running) begin
      // Input handshake
      if (in_ready !== 1'b0 && in_ready !== 1'b1) fatal("in_ready unknown after reset");
      if (in_valid && in_ready) begin
        accept_beat(source.pop_front(), source_tag.pop_front());
        next_valid = 1'b0;
        moved = 1'b1;
        if (idle_after_beat > 0) begin
          offer_after = cycle + idle_after_beat;
          idle_after_beat = 0;
        end
      end

      // Output handshake and stability
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fatal("out_valid unknown after reset");
      if (last_out_valid && !last_out_taken && !reset_window) begin
        if (!out_valid) abort_case("out_valid dropped before its beat was taken");
        if ({out_data, out_sof, out_eol} !== last_out_beat) abort_case("output beat changed while out_ready was low");
      end
      last_out_valid = out_valid;
      last_out_taken = out_valid && out_ready;
      last_out_beat = '{out_data, out_sof, out_eol};
      if (out_valid && out_ready) begin
        beat = '{out_data, out_sof, out_eol};
        check_beat(beat);
        delivered_beats++;
        moved = 1'b1;
        left = 1'b1;
      end

      // No beat out for too long while out_ready is high, or none moved at all, while some are waiting
      if (left || (source.size() == 0 && expect_tag.size() == 0)) out_quiet_cycles = 0;
      else if (out_ready) begin
        out_quiet_cycles++;
        if (out_quiet_cycles == stuck_cycles)
          report_stuck($sformatf("no beat out in %0d cycles of out_ready high", stuck_cycles));
      end
      if (moved || (source.size() == 0 && model.expected_count() == 0)) quiet_cycles = 0;
      else if (++quiet_cycles == stuck_cycles) begin
        reason = $sformatf("no beat moved for %0d cycles", stuck_cycles);
        if (rise_armed) reason = {reason, ", in_ready not risen since the pixel reset"};
        report_stuck(reason);
      end
    end

    // Start delay after in_ready rises
    if (rise_armed) begin
      if (in_ready === 1'b0) rise_seen_low = 1'b1;
      else if (in_ready === 1'b1 && rise_seen_low) begin
        rise_armed = 1'b0;
        offer_after = cycle + rise_delay;
      end
    end

    // Next offer
    if (!next_valid && source.size() > 0 && !rise_armed && cycle >= offer_after) begin
      next_valid = 1'b1;
      next_beat = source[0];
    end
  end

  // Inputs change on the falling edge, half a cycle clear of the sampling edge
  always @(negedge pix_clk) begin
    in_valid = next_valid;
    in_data = next_beat.data;
    in_sof = next_beat.sof;
    in_eol = next_beat.eol;
    out_ready = running && (out_gap_pct == 0 || int'($urandom_range(99)) >= out_gap_pct);
  end

  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  // Every beat in, every beat out
  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 4 && !case_abort) begin
      @(posedge pix_clk);
      quiet = source.size() == 0 && !next_valid && !in_valid && model.expected_count() == 0 ? quiet + 1 : 0;
    end
  endtask

  // Until 'beats' beats of frame 'frame' are accepted
  task automatic wait_frame_beats(int frame, int beats);
    while (!case_abort && !(accept_frame == frame && accept_frame_beats >= beats)) @(posedge pix_clk);
  endtask

  // AHB-Lite master, one transfer at a time
  // Bus inputs change on the falling edge of hclk and outputs are sampled on the rising edge.
  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits = 0;
    bit first_error = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = addr;
    hwrite = write;
    hsize = 3'd2;
    do @(posedge hclk); while (hready !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? wdata : 32'hFFFF_FFFF;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0) fatal($sformatf("hreadyout unknown, address %h", addr));
      first_error = hresp === 1'b1;
      if (++waits > 200) fatal($sformatf("bus transfer to %h hangs", addr));
    end
    if (hresp !== 1'b0 && hresp !== 1'b1) fatal($sformatf("hresp unknown, address %h", addr));
    error = hresp === 1'b1;
    if (error && !first_error) fatal($sformatf("one-cycle ERROR response, address %h", addr));
    rdata = hrdata;
    if (!error && !write && $isunknown(rdata)) fatal($sformatf("read data unknown at %h", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bus_transfer(1'b1, addr, data, rdata, error);
    if (error) fatal($sformatf("write %h to %h ended with ERROR", data, addr));
    model.write_reg(addr, data);
  endtask

  // Read of STATUS bit 0 (BAD_FRAME) against the model
  task automatic check_bad_frame();
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    bus_transfer(1'b0, ADDR_STATUS, 32'h0, rdata, error);
    if (error) fatal("read of STATUS ended with ERROR");
    expected = model.read_reg(ADDR_STATUS);
    if (rdata[0] !== expected[0]) begin
      case_mismatches++;
      $display("[%0.3f ns] MISMATCH case %s: STATUS.BAD_FRAME expected %b, seen %b", $realtime, case_name, expected[0],
               rdata[0]);
    end
  endtask

  // Frame content
  // Each block of a frame has a hue bin of its own, drawn anew for every frame, and a chroma point in
  // it. Each group of 8 pixels takes either that point or a random one, so that a block's histogram
  // mixes bins and every sample moves its scores. The pixels of a group lie within 8 codes of its
  // point. Blocks differ within a frame, and the states change from frame to frame.
  int geom_line_beats;
  int geom_frame_lines;
  int geom_cols;
  int geom_rows;
  int geom_block_w;
  int geom_block_h;
  int base_u [MAX_ROWS][MAX_COLS];
  int base_v [MAX_ROWS][MAX_COLS];
  int group_u;
  int group_v;

  function automatic int bin_of(int u, int v);
    return hue6(u, v) >> 2;
  endfunction

  // A point whose 8-code neighbourhood lies in one bin
  function automatic void chroma_point(int bin, output int u, output int v);
    for (int attempt = 0; attempt < 20000; attempt++) begin
      u = int'($urandom_range(500)) - 250;
      v = int'($urandom_range(500)) - 250;
      if ((u < 0 ? -u : u) < 110 && (v < 0 ? -v : v) < 110) continue;
      if (bin_of(u, v) != bin) continue;
      if (bin_of(u - 9, v - 9) != bin || bin_of(u - 9, v + 9) != bin || bin_of(u + 9, v - 9) != bin ||
          bin_of(u + 9, v + 9) != bin)
        continue;
      return;
    end
    fatal($sformatf("set-up: no chroma point found for bin %0d", bin));
  endfunction

  function automatic void draw_blocks();
    int order [BINS];
    int pick;
    int keep;
    for (int k = 0; k < BINS; k++) order[k] = k;
    for (int k = BINS - 1; k > 0; k--) begin
      pick = $urandom_range(k);
      keep = order[k];
      order[k] = order[pick];
      order[pick] = keep;
    end
    for (int r = 0; r < geom_rows; r++)
      for (int c = 0; c < geom_cols; c++) chroma_point(order[(r * geom_cols + c) % BINS], base_u[r][c], base_v[r][c]);
  endfunction

  // Point of the group that starts at beat 'index' of line 'line'
  function automatic void draw_group(int line, int index);
    int col = (index / 4) / geom_block_w;
    int row = geom_block_h == 0 ? geom_rows - 1 : line / geom_block_h;
    if (col > geom_cols - 1) col = geom_cols - 1;
    if (row > geom_rows - 1) row = geom_rows - 1;
    if ($urandom_range(1)) begin
      group_u = base_u[row][col];
      group_v = base_v[row][col];
    end else begin
      do begin
        group_u = int'($urandom_range(500)) - 250;
        group_v = int'($urandom_range(500)) - 250;
      end while ((group_u < 0 ? -group_u : group_u) < 40 && (group_v < 0 ? -group_v : group_v) < 40);
    end
  endfunction

  function automatic logic [29:0] group_pixel();
    int u = 512 + group_u + int'($urandom_range(16)) - 8;
    int v = 512 + group_v + int'($urandom_range(16)) - 8;
    return {10'(v), 10'(u), 10'($urandom_range(940, 64))};
  endfunction

  // One frame; 'lengths' gives each line's beats, or every line has LINE_BEATS
  function automatic void add_frame(string label, int lengths[$] = {});
    beat_t beat;
    tag_t tag;
    int frame = frame_label.size();
    int lines = lengths.size() > 0 ? lengths.size() : geom_frame_lines;
    int length;
    int total = 0;
    draw_blocks();
    for (int line = 0; line < lines; line++) begin
      length = lengths.size() > 0 ? lengths[line] : geom_line_beats;
      for (int index = 0; index < length; index++) begin
        if (index % 4 == 0) draw_group(line, index);
        beat.data[29:0] = group_pixel();
        beat.data[59:30] = group_pixel();
        beat.sof = line == 0 && index == 0;
        beat.eol = index == length - 1;
        tag.frame = frame;
        tag.line = line;
        tag.beat = index;
        source.push_back(beat);
        source_tag.push_back(tag);
        total++;
      end
    end
    frame_label.push_back(label);
    frame_beats.push_back(total);
    frame_luma_only.push_back(grid_outside);
  endfunction

  // Set-up
  function automatic logic [27:0] table_word();
    int a = int'($urandom_range(7000)) + 600;
    int b = int'($urandom_range(7000)) - 3500;
    return {a[13:0], b[13:0]};
  endfunction

  function automatic logic [11:0] table_addr(int cls, int entry);
    return ADDR_TABLE + 12'(256 * cls + 4 * entry);
  endfunction

  // Nonzero templates whose values per bin differ for every pair of bins, so that blocks in different
  // bins score differently
  task automatic write_templates();
    logic [7:0] level [NUM_CLASSES][BINS];
    bit distinct;
    bit same;
    do begin
      foreach (level[c, k]) level[c][k] = 8'($urandom_range(120, 8));
      distinct = 1'b1;
      for (int k = 0; k < BINS; k++)
        for (int j = 0; j < k; j++) begin
          same = 1'b1;
          for (int c = 0; c < NUM_CLASSES; c++) if (level[c][k] != level[c][j]) same = 1'b0;
          if (same) distinct = 1'b0;
        end
    end while (!distinct);
    for (int cls = 0; cls < NUM_CLASSES; cls++)
      for (int word = 0; word < 4; word++)
        reg_write(ADDR_TEMPLATE + 12'(4 * (4 * cls + word)),
                  {level[cls][4 * word + 3], level[cls][4 * word + 2], level[cls][4 * word + 1], level[cls][4 * word]});
  endtask

  task automatic program_block(int line_beats, int frame_lines, int cols, int rows, int block_w, int block_h,
                               int h_step, int v_step, int filter_shift, int min_mass);
    geom_line_beats = line_beats;
    geom_frame_lines = frame_lines;
    geom_cols = cols;
    geom_rows = rows;
    geom_block_w = block_w;
    geom_block_h = block_h;
    note($sformatf("LINE_BEATS %0d FRAME_LINES %0d COLS %0d ROWS %0d BLOCK_W %0d BLOCK_H %0d H_STEP %0d V_STEP %0d FILTER_SHIFT %0d MIN_MASS %0d",
                   line_beats, frame_lines, cols, rows, block_w, block_h, h_step, v_step, filter_shift, min_mass));
    for (int cls = 0; cls < NUM_CLASSES; cls++)
      for (int entry = 0; entry < 64; entry++) reg_write(table_addr(cls, entry), {4'h0, table_word()});
    write_templates();
    reg_write(ADDR_LINE_BEATS, line_beats);
    reg_write(ADDR_FRAME_LINES, frame_lines);
    reg_write(ADDR_GRID, ((rows - 1) << 8) | (cols - 1));
    reg_write(ADDR_BLOCK, (block_h << 16) | block_w);
    reg_write(ADDR_STEP, {16'(v_step), 16'(h_step)});
    reg_write(ADDR_FILTER, filter_shift);
    reg_write(ADDR_MIN_MASS, min_mass);
    reg_write(ADDR_CTRL, 1);
  endtask

  // New steps, committed at the next start of frame (the grid stays, so the states stay valid)
  task automatic commit_steps(int h_step, int v_step);
    reg_write(ADDR_STEP, {16'(v_step), 16'(h_step)});
    reg_write(ADDR_CTRL, 1);
  endtask

  // Both resets, then a new model
  task automatic full_reset();
    running = 1'b0;
    source.delete();
    source_tag.delete();
    expect_tag.delete();
    next_valid = 1'b0;
    rise_armed = 1'b0;
    offer_after = 0;
    idle_after_beat = 0;
    hsel = 1'b0;
    htrans = IDLE;
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    wait_pix(300);
    model = new();
    accept_frame = -1;
    accept_frame_beats = 0;
    last_out_valid = 1'b0;
    last_out_taken = 1'b0;
    quiet_cycles = 0;
    out_quiet_cycles = 0;
    running = 1'b1;
  endtask

  // Pixel reset of 10 ns in mid-frame. The input stops at the same time, the beats that leave before
  // the reset takes effect are checked, and the rest of the frame is dropped from the model. The first
  // beat not taken is kept, so that it can be sent after the reset.
  task automatic pixel_reset_pulse();
    @(posedge pix_clk);
    #1ps;
    cut_kept = source.size() > 0;
    if (cut_kept) begin
      cut_beat = source[0];
      cut_tag = source_tag[0];
    end
    source.delete();
    source_tag.delete();
    next_valid = 1'b0;
    @(negedge pix_clk);
    #1ps;
    reset_window = 1'b1;
    pix_rst_n = 1'b0;
    #10ns;
    pix_rst_n = 1'b1;
    model.pixel_reset();
    expect_tag.delete();
    accept_frame = -1;
    accept_frame_beats = 0;
    last_out_valid = 1'b0;
    last_out_taken = 1'b0;
    reset_window = 1'b0;
  endtask

  // Case bookkeeping
  task automatic begin_case(string name);
    case_name = name;
    case_abort = 1'b0;
    case_mismatches = 0;
    case_problem = "";
    stray_beats = 0;
    frame_label.delete();
    frame_beats.delete();
    frame_luma_only.delete();
    grid_outside = 1'b0;
    bad_beats.delete();
    bad_lines.delete();
    first_bad_line.delete();
    first_bad_beat.delete();
    accepted_beats = 0;
    delivered_beats = 0;
    check_columns = 1'b0;
    cases_run++;
    note("start");
    full_reset();
  endtask

  function automatic string line_list(bit [63:0] lines);
    string text = "";
    int first = -1;
    for (int line = 0; line <= 64; line++) begin
      if (line < 64 && lines[line]) begin
        if (first < 0) first = line;
      end else if (first >= 0) begin
        if (text != "") text = {text, ","};
        if (line - 1 == first) text = {text, $sformatf("%0d", first)};
        else text = {text, $sformatf("%0d-%0d", first, line - 1)};
        first = -1;
      end
    end
    return text;
  endfunction

  task automatic end_case();
    int frames_bad = 0;
    int shown = 0;
    wait_idle();
    if (!case_abort && model.expected_count() != 0)
      abort_case($sformatf("%0d expected beats never came out", model.expected_count()));
    foreach (bad_beats[frame]) begin
      frames_bad++;
      if (shown++ < 24)
        $display("case %s: frame %0d (%s): %0d of %0d beats differ, first at line %0d beat %0d, on lines %s", case_name,
                 frame, frame_label[frame], bad_beats[frame], frame_beats[frame], first_bad_line[frame],
                 first_bad_beat[frame], line_list(bad_lines[frame]));
    end
    if (stray_beats > 0) $display("case %s: %0d output beats with no input beat behind them", case_name, stray_beats);
    if (case_mismatches == 0 && !case_abort) begin
      $display("CASE %s PASS: %0d frames, %0d output beats checked", case_name, frame_label.size(), delivered_beats);
    end else begin
      cases_failed++;
      failed_names = failed_names == "" ? case_name : {failed_names, " ", case_name};
      $display("CASE %s FAIL: %0d mismatched beats in %0d of %0d frames, %0d output beats checked%s", case_name,
               case_mismatches, frames_bad, frame_label.size(), delivered_beats,
               case_problem == "" ? "" : {"; ", case_problem});
    end
  endtask

  // Half a frame, give or take a quarter
  function automatic int middle(int beats);
    return beats / 4 + int'($urandom_range(beats / 2));
  endfunction

  // Case reset: the first frame after a pixel reset has zero weights, and the second one is weighted by the
  // states of the first. A 10 ns pixel reset cuts a frame in its middle half and the sweep runs. D cycles
  // after in_ready rises the source sends the next beat of the cut frame, which belongs to no frame, then
  // keeps in_valid low for 4 + D % 3 cycles and sends frames A and B back to back. Every other run puts
  // one more good frame after B, so that the reset comes after an odd or an even number of good frames.
  // The early fetch of frame B's row 0 shows only with the left-over beat and then 4 to 6 idle cycles
  // before frame A (3 or 7 hide it), at any D.
  task automatic reset_run(int line_beats, int cols, int block_w, int h_step, int delays[$]);
    int frame;
    int beats_per_frame = line_beats * 10;
    program_block(line_beats, 10, cols, 5, block_w, 2, h_step, 32768, 0, 0);
    if (case_abort) return;
    add_frame("commit, no states");
    add_frame("states of the first");
    add_frame("cut by the pixel reset");
    frame = frame_label.size() - 1;
    wait_frame_beats(frame, middle(beats_per_frame));
    if (case_abort) return;
    foreach (delays[index]) begin
      note($sformatf("pixel reset in frame %0d, its next beat %0d cycles after in_ready rises, then frames A and B after %0d idle cycles",
                     frame, delays[index], 4 + delays[index] % 3));
      rise_delay = delays[index];
      rise_seen_low = 1'b0;
      rise_armed = 1'b1;
      pixel_reset_pulse();
      if (!cut_kept) fatal("set-up: the pixel reset left no beat of the cut frame");
      source.push_back(cut_beat);
      source_tag.push_back(cut_tag);
      idle_after_beat = 4 + delays[index] % 3;
      add_frame($sformatf("D=%0d frame A", delays[index]));
      add_frame($sformatf("D=%0d frame B", delays[index]));
      if (index % 2 == 1) add_frame($sformatf("D=%0d good frame after B", delays[index]));
      if (index == delays.size() - 1) begin
        add_frame($sformatf("D=%0d last frame", delays[index]));
        wait_idle();
      end else begin
        add_frame($sformatf("D=%0d frame cut by the pixel reset", delays[index]));
        frame = frame_label.size() - 1;
        wait_frame_beats(frame, middle(beats_per_frame));
      end
      if (case_abort) return;
    end
  endtask

  task automatic case_reset();
    int delays[$];
    begin_case("reset");
    for (int delay = 0; delay <= 12; delay++) delays.push_back(delay);
    reset_run(132, 14, 2, 4096, delays);
    if (!case_abort) begin
      // 64 columns need BLOCK_W 1 in 288 beats (64 x 2 x 4 = 512 beats would exceed the line)
      note("variant: COLS 64, LINE_BEATS 288, BLOCK_W 1, H_STEP 8192");
      full_reset();
      delays = {4};
      reset_run(288, 64, 1, 8192, delays);
    end
    end_case();
  endtask

  // Case vstep: V_STEP of half a block and more, with back-to-back frames
  task automatic case_vstep();
    int steps[$] = {32767, 32768, 40000, 49152, 65535};
    begin_case("vstep");
    foreach (steps[index]) begin
      if (index == 0) begin
        program_block(69, 34, 8, 6, 2, 5, 4096, steps[index], 0, 0);
        add_frame($sformatf("V_STEP %0d, commit, no states", steps[index]));
      end else begin
        commit_steps(4096, steps[index]);
      end
      for (int frame = 1; frame <= 3; frame++) add_frame($sformatf("V_STEP %0d frame %0d", steps[index], frame));
      wait_idle();
      if (case_abort) break;
    end
    end_case();
  endtask

  // Case shortlines: a bad frame of short lines is weighted by the states of the last good frame, where
  // its pixels fall; the good frames after it too
  task automatic case_shortlines();
    int lengths[$];
    begin_case("shortlines");
    program_block(27, 12, 2, 4, 3, 3, 2730, 21845, 0, 0);
    add_frame("commit, no states");
    add_frame("good");
    for (int round = 1; round <= 3 && !case_abort; round++) begin
      lengths.delete();
      for (int line = 0; line < 12; line++) lengths.push_back($urandom_range(6, 1));
      add_frame($sformatf("round %0d short lines, bad", round), lengths);
      add_frame($sformatf("round %0d good after the bad frame", round));
      add_frame($sformatf("round %0d good", round));
      wait_idle();
      if (case_abort) break;
      check_bad_frame();
      reg_write(ADDR_STATUS, 32'h1);
    end
    end_case();
  endtask

  // Case hstep: H_STEP above 32768, after two frames at 4096, with blocks that all score differently
  task automatic case_hstep();
    int steps[$] = {38000, 40000, 49151, 49152, 60000, 65535};
    begin_case("hstep");
    program_block(44, 9, 3, 4, 2, 2, 4096, 32768, 3, 0);
    check_columns = 1'b1;
    add_frame("H_STEP 4096, commit, no states");
    add_frame("H_STEP 4096 frame 1");
    wait_idle();
    foreach (steps[index]) begin
      if (case_abort) break;
      commit_steps(steps[index], 32768);
      for (int frame = 1; frame <= 3; frame++) add_frame($sformatf("H_STEP %0d frame %0d", steps[index], frame));
      wait_idle();
    end
    end_case();
  endtask

  // Case outside: a grid whose rows cover more than the frame (ROWS 16 x BLOCK_H 39 over 32 lines) from
  // power-up, then BLOCK_H 0, with back-to-back frames. Every beat must leave in order with Y and the flags
  // unchanged, and a legal grid committed after them is weighted as the model says. Each grid is written
  // only once every beat is out, because CTRL.UPDATE commits when a start of frame leaves the input buffer.
  task automatic case_outside();
    begin_case("outside");
    grid_outside = 1'b1;
    program_block(44, 32, 3, 16, 2, 39, 4096, 32768, 5, 71573);
    add_frame("ROWS 16 x BLOCK_H 39, commit");
    add_frame("ROWS 16 x BLOCK_H 39 frame 2");
    add_frame("ROWS 16 x BLOCK_H 39 frame 3");
    wait_idle();
    if (!case_abort) begin
      program_block(48, 8, 3, 4, 4, 0, 2048, 32768, 5, 71573);
      add_frame("BLOCK_H 0, commit");
      add_frame("BLOCK_H 0 frame 2");
      wait_idle();
    end
    if (!case_abort) begin
      grid_outside = 1'b0;
      program_block(44, 32, 3, 4, 2, 8, 4096, 8192, 2, 0);
      add_frame("legal grid, commit, no states");
      add_frame("legal grid, states of the first");
      add_frame("legal grid, with history");
      wait_idle();
    end
    end_case();
  endtask

  // Main sequence
  initial begin
    bit any = 1'b0;
    wait_pix(1);
    if (case_arg == "all" || case_arg == "reset") begin
      any = 1'b1;
      case_reset();
    end
    if (case_arg == "all" || case_arg == "vstep") begin
      any = 1'b1;
      case_vstep();
    end
    if (case_arg == "all" || case_arg == "shortlines") begin
      any = 1'b1;
      case_shortlines();
    end
    if (case_arg == "all" || case_arg == "hstep") begin
      any = 1'b1;
      case_hstep();
    end
    if (case_arg == "all" || case_arg == "outside") begin
      any = 1'b1;
      case_outside();
    end
    if (!any) fatal($sformatf("unknown case '%s' (reset, vstep, shortlines, hstep, outside or all)", case_arg));
    if (cases_failed > 0) begin
      $display("%0d of %0d cases failed: %s", cases_failed, cases_run, failed_names);
      $display("BENCH FAIL");
      $error("cases failed: %s", failed_names);
    end else begin
      $display("%0d of %0d cases passed", cases_run, cases_run);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
