// Getxo-MCE testbench: table accesses while the last output beats of a frame are held
`timescale 1ns/1ps

module mce_stall_table_tb;
  import mce_pkg::*;
  import mce_ref_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Run options
  int unsigned seed = 1;
  real pix_period = 1.176;
  int hclk_phase_ps = 371;
  real watchdog_us = 300.0;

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
  string phase = "start";

  function automatic void fail(string message);
    $display("[%0.3f ns] MISMATCH in %s: %s", $realtime, phase, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic void note(string text);
    phase = text;
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Clock generation
  // The pixel clock toggles on even picoseconds and hclk on odd ones, so that their edges never meet.
  initial begin
    int half_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    hclk_phase_ps = hclk_phase_ps | 1;
    half_ps = 2 * $rtoi(pix_period * 250.0 + 0.5);
    $display("run seed=%0d pix_clk %0d ps hclk phase %0d ps", seed, 2 * half_ps, hclk_phase_ps);
    fork
      forever #(half_ps * 1ps) pix_clk = ~pix_clk;
      begin
        #(hclk_phase_ps * 1ps);
        forever #(1250ps) hclk = ~hclk;
      end
      begin
        #(watchdog_us * 1us);
        fail("watchdog: run still going");
      end
    join_none
  end

  typedef struct packed {
    logic [59:0] data;
    logic sof;
    logic eol;
  } beat_t;

  // Table word whose effect the next frame must show
  bit watch_on = 1'b0;
  int watch_class = 0;
  int watch_entry = 0;
  logic [27:0] watch_old = '0;
  logic [27:0] watch_new = '0;
  int watch_shown = 0;
  int writes_shown = 0;

  // Chroma of one pixel with one class's table word replaced
  function automatic logic [19:0] chroma_with(logic [29:0] pixel, class_values_t weights, int cls,
                                              logic [27:0] word);
    class_values_t coef_a;
    class_values_t coef_b;
    int u = int'(pixel[19:10]) - 512;
    int v = int'(pixel[29:20]) - 512;
    int entry = hue6(u, v);
    int blend_a;
    int blend_b;
    int cb;
    int cr;
    logic [27:0] table_entry;
    for (int k = 0; k < NUM_CLASSES; k++) begin
      table_entry = k == cls ? word : model.table_words[k][entry];
      coef_a[k] = int'($signed(table_entry[27:14]));
      coef_b[k] = int'($signed(table_entry[13:0]));
    end
    blend(weights, coef_a, coef_b, blend_a, blend_b);
    rotate(blend_a, blend_b, u, v, cb, cr);
    return {10'(cr), 10'(cb)};
  endfunction

  // Model input, in pixel-side order
  int model_line = 0;
  int model_beat = 0;

  function automatic void model_push(beat_t beat);
    class_values_t weights;
    logic [29:0] pixel;
    if (beat.sof) begin
      model_line = 0;
      model_beat = 0;
    end
    model.push_beat(beat.data, beat.sof, beat.eol);

    // The first beats of a frame carry the entry of the last table write, so the new word must change them
    if (watch_on && model_line == 0 && model_beat < 4) begin
      for (int lane = 0; lane < 2; lane++) begin
        pixel = beat.data[30 * lane +: 30];
        if (hue6(int'(pixel[19:10]) - 512, int'(pixel[29:20]) - 512) == watch_entry) begin
          model.pixel_weights(2 * model_beat + lane, model_line, weights);
          if (chroma_with(pixel, weights, watch_class, watch_old) !==
              chroma_with(pixel, weights, watch_class, watch_new))
            watch_shown++;
        end
      end
      if (model_beat == 3) begin
        if (watch_shown == 0)
          fail($sformatf("table word %0d of class %0d changes no pixel of the next frame", watch_entry,
                         watch_class));
        writes_shown++;
        watch_on = 1'b0;
      end
    end

    if (beat.eol) begin
      model_line++;
      model_beat = 0;
    end else begin
      model_beat++;
    end
  endfunction

  // Pixel side state
  beat_t source[$];
  beat_t deferred[$];
  bit defer_beats = 1'b0;
  int sof_allowed = 0;
  int sof_accepted = 0;
  int sof_delivered = 0;
  longint unsigned accepted_beats = 0;
  longint unsigned delivered_beats = 0;
  int frame_delivered = 0;
  bit running = 1'b0;

  bit next_valid = 1'b0;
  beat_t next_beat = '0;
  bit out_hold = 1'b0;

  // Hold armed on one output frame, once all but 'hold_left' of its beats are out
  int hold_frame = -1;
  int hold_left = 0;
  int frame_beats = 0;

  bit last_out_valid = 1'b0;
  bit last_out_taken = 1'b0;
  beat_t last_out_beat = '0;

  function automatic void check_beat(beat_t got);
    bit [59:0] exp_data;
    bit exp_sof;
    bit exp_eol;
    if (model.expected_count() == 0)
      fail($sformatf("output beat %0d (data %h) has no input beat behind it", delivered_beats, got.data));
    model.pop_beat(exp_data, exp_sof, exp_eol);
    if (got.data !== exp_data || got.sof !== exp_sof || got.eol !== exp_eol)
      fail($sformatf("output beat %0d (frame %0d beat %0d): expected %h sof %b eol %b, got %h sof %b eol %b",
                     delivered_beats, sof_delivered - (exp_sof ? 0 : 1), frame_delivered, exp_data, exp_sof,
                     exp_eol, got.data, got.sof, got.eol));
  endfunction

  always @(posedge pix_clk) begin
    beat_t beat;
    if (running) begin
      // Input handshake
      if (in_valid && in_ready === 1'b1) begin
        beat = source.pop_front();
        if (beat.sof) sof_accepted++;
        accepted_beats++;
        if (defer_beats) deferred.push_back(beat);
        else model_push(beat);
        next_valid = 1'b0;
      end else if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
        fail("in_ready unknown after reset");
      end

      // Output handshake and stability
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown after reset");
      if (last_out_valid && !last_out_taken) begin
        if (!out_valid) fail("out_valid dropped before its beat was taken");
        if ({out_data, out_sof, out_eol} !== last_out_beat) fail("output beat changed while out_ready was low");
      end
      last_out_valid = out_valid;
      last_out_taken = out_valid && out_ready;
      last_out_beat = '{out_data, out_sof, out_eol};
      if (out_valid && out_ready) begin
        beat = '{out_data, out_sof, out_eol};
        if (out_sof) begin
          sof_delivered++;
          frame_delivered = 0;
        end
        check_beat(beat);
        delivered_beats++;
        frame_delivered++;
        if (sof_delivered - 1 == hold_frame && frame_delivered == frame_beats - hold_left) begin
          out_hold = 1'b1;
          hold_frame = -1;
        end
      end
    end

    // Next offer
    if (!next_valid && source.size() > 0 && !(source[0].sof && sof_accepted >= sof_allowed)) begin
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
    out_ready = running && !out_hold;
  end

  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  task automatic wait_idle();
    int cycles = 0;
    int quiet = 0;
    while (quiet < 2) begin
      @(posedge pix_clk);
      if (++cycles > 200000) fail("stream did not drain");
      quiet = source.size() == 0 && !next_valid && !in_valid && deferred.size() == 0 &&
              accepted_beats == delivered_beats ? quiet + 1 : 0;
    end
  endtask

  task automatic wait_sof_accepted(int count);
    int cycles = 0;
    while (sof_accepted < count) begin
      @(posedge pix_clk);
      if (++cycles > 100000) fail("start of frame not accepted");
    end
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
      if (hreadyout !== 1'b0) fail($sformatf("hreadyout unknown, address %h", addr));
      first_error = hresp === 1'b1;
      if (++waits > 200) fail($sformatf("bus transfer to %h hangs", addr));
    end
    if (hresp !== 1'b0 && hresp !== 1'b1) fail($sformatf("hresp unknown, address %h", addr));
    error = hresp === 1'b1;
    if (error && !first_error) fail($sformatf("one-cycle ERROR response, address %h", addr));
    rdata = hrdata;
    if (!error && !write && $isunknown(rdata)) fail($sformatf("read data unknown at %h", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bus_transfer(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write %h to %h ended with ERROR", data, addr));
    model.write_reg(addr, data);
  endtask

  // STATUS.FRAME_ACTIVE is not in the model and is checked on its own
  task automatic reg_check(logic [11:0] addr, output logic [31:0] rdata);
    logic [31:0] expected;
    logic [31:0] mask;
    bit error;
    bus_transfer(1'b0, addr, 32'h0, rdata, error);
    if (error) fail($sformatf("read of %h ended with ERROR", addr));
    expected = model.read_reg(addr);
    mask = addr == ADDR_STATUS ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read of %h: expected %h, got %h", addr, expected, rdata));
  endtask

  // Table access that the lanes may refuse. An ERROR is only right while the frame is active.
  task automatic table_access(bit write, logic [11:0] addr, logic [31:0] data, bit active);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    bus_transfer(write, addr, data, rdata, error);
    if (error != active)
      fail($sformatf("table %s of %h ended with %s while STATUS.FRAME_ACTIVE read %b", write ? "write" : "read",
                     addr, error ? "ERROR" : "OKAY", active));
    if (error) begin
      model.reject_table();
    end else if (write) begin
      model.write_reg(addr, data);
    end else begin
      expected = model.read_reg(addr);
      if (rdata !== expected) fail($sformatf("table read of %h: expected %h, got %h", addr, expected, rdata));
    end
  endtask

  // Frame content
  // Chroma is saturated and spread over every hue sector. The first four beats can be set to one entry.
  function automatic logic [9:0] clamp10(int value);
    if (value < 0) return 10'd0;
    if (value > 1023) return 10'd1023;
    return value[9:0];
  endfunction

  function automatic logic [29:0] random_pixel();
    int u;
    int v;
    do begin
      u = int'($urandom_range(560)) - 280;
      v = int'($urandom_range(560)) - 280;
    end while ((u < 0 ? -u : u) < 80 && (v < 0 ? -v : v) < 80);
    return {clamp10(512 + v), clamp10(512 + u), 10'($urandom_range(940, 64))};
  endfunction

  // The quadrant comes from the entry, so about one draw in 16 hits it
  function automatic logic [29:0] entry_pixel(int entry);
    int quadrant = entry >> 4;
    int u;
    int v;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      u = int'($urandom_range(280));
      v = int'($urandom_range(280));
      if (u < 80 && v < 80) continue;
      if (quadrant == 1 || quadrant == 2) u = -u - 1;
      if (quadrant >= 2) v = -v - 1;
      if (hue6(u, v) == entry) return {clamp10(512 + v), clamp10(512 + u), 10'($urandom_range(940, 64))};
    end
    fail($sformatf("no pixel found for table entry %0d", entry));
    return '0;
  endfunction

  int line_beats;
  int frame_lines;
  int frames_added = 0;
  int frames_used = 0;
  logic [59:0] frame_last_beat[$];

  function automatic void add_frame(int show_entry);
    beat_t beat;
    for (int line = 0; line < frame_lines; line++)
      for (int index = 0; index < line_beats; index++) begin
        if (show_entry >= 0 && line == 0 && index < 4) beat.data = {entry_pixel(show_entry), entry_pixel(show_entry)};
        else beat.data = {random_pixel(), random_pixel()};
        beat.sof = line == 0 && index == 0;
        beat.eol = index == line_beats - 1;
        source.push_back(beat);
      end
    frame_last_beat.push_back(beat.data);
    frames_added++;
  endfunction

  // Set-up
  function automatic logic [27:0] random_word();
    int a = 4096 + int'($urandom_range(3000)) - 1500;
    int b = int'($urandom_range(3000)) - 1500;
    return {a[13:0], b[13:0]};
  endfunction

  function automatic logic [11:0] table_addr(int cls, int entry);
    return ADDR_TABLE + 12'(256 * cls + 4 * entry);
  endfunction

  // Flat templates give every block the same scores, so each class carries weight at every pixel
  task automatic set_up();
    int cols = 2;
    int rows = 4;
    int block_w = 2;
    int block_h = 2;
    logic [7:0] level;
    line_beats = 40 + 8 * int'(seed % 3);
    frame_lines = rows * block_h;
    for (int cls = 0; cls < NUM_CLASSES; cls++)
      for (int entry = 0; entry < 64; entry++) reg_write(table_addr(cls, entry), {4'h0, random_word()});
    reg_write(ADDR_LINE_BEATS, line_beats);
    reg_write(ADDR_FRAME_LINES, frame_lines);
    reg_write(ADDR_GRID, ((rows - 1) << 8) | (cols - 1));
    reg_write(ADDR_BLOCK, (block_h << 16) | block_w);
    reg_write(ADDR_STEP, {16'(65536 / block_h), 16'(65536 / (8 * block_w))});
    for (int cls = 0; cls < NUM_CLASSES; cls++) begin
      level = 8'($urandom_range(255 / NUM_CLASSES, 40));
      for (int word = 0; word < 4; word++) reg_write(ADDR_TEMPLATE + 12'(4 * (4 * cls + word)), {4{level}});
    end
    reg_write(ADDR_FILTER, $urandom_range(2));
    reg_write(ADDR_MIN_MASS, 16);
    reg_write(ADDR_CTRL, 1);
    frame_beats = line_beats * frame_lines;
  endtask

  // One frame with its last 'held' output beats held, and table accesses during the hold
  int accepted_holds = 0;
  int rejected_holds = 0;

  task automatic held_tail(int held, output bit active);
    logic [31:0] status;
    logic [27:0] word;
    logic [27:0] old_word;
    int cls;
    int entry;
    int other_class;
    int other_entry;
    bit offer_next;
    int frame;
    logic [59:0] held_data;
    string outcome;
    string next_state;

    // Frame, unless the last hold already let it in
    frame = frames_used++;
    if (frames_added <= frame) add_frame(watch_on ? watch_entry : -1);
    held_data = frame_last_beat[frame];
    hold_left = held;
    hold_frame = frame;
    if (sof_allowed < frame + 1) sof_allowed = frame + 1;
    wait_sof_accepted(frame + 1);
    while (!out_hold) @(posedge pix_clk);
    wait_pix($urandom_range(60));

    // Entry of a held pixel, or any entry
    cls = $urandom_range(NUM_CLASSES - 1);
    case ($urandom_range(2))
      0: entry = hue6(int'(held_data[19:10]) - 512, int'(held_data[29:20]) - 512);
      1: entry = hue6(int'(held_data[49:40]) - 512, int'(held_data[59:50]) - 512);
      default: entry = $urandom_range(63);
    endcase
    old_word = model.table_words[cls][entry];
    do word = random_word();
    while ((int'($signed(word[27:14])) - int'($signed(old_word[27:14]))) ** 2 +
           (int'($signed(word[13:0])) - int'($signed(old_word[13:0]))) ** 2 < 1000 ** 2);

    // The next frame waits at the input behind the held beats. Its beats go to the model after the
    // accesses, because a table write between frames lands before that frame. We offer it only with
    // three or more beats held. With fewer, the output buffer still has room, so the pipeline advances
    // and the next frame can reach the lanes ahead of the accesses.
    offer_next = held >= 3 && $urandom_range(1);
    if (offer_next) begin
      defer_beats = 1'b1;
      add_frame(entry);
      sof_allowed = frame + 2;
    end

    reg_check(ADDR_STATUS, status);
    active = status[1];
    table_access(1'b1, table_addr(cls, entry), {4'h0, word}, active);
    table_access(1'b0, table_addr(cls, entry), 32'h0, active);
    if ($urandom_range(1)) begin
      other_class = $urandom_range(NUM_CLASSES - 1);
      other_entry = $urandom_range(63);
      table_access(1'b0, table_addr(other_class, other_entry), 32'h0, active);
    end
    if (!active) begin
      watch_on = 1'b1;
      watch_class = cls;
      watch_entry = entry;
      watch_old = old_word;
      watch_new = word;
      watch_shown = 0;
      accepted_holds++;
    end else begin
      reg_write(ADDR_STATUS, 32'h8);
      rejected_holds++;
    end
    reg_check(ADDR_STATUS, status);
    if (status[1] !== active) fail("STATUS.FRAME_ACTIVE changed while the output was held");
    if (!out_hold) fail("output released before the accesses ended");

    defer_beats = 1'b0;
    while (deferred.size() > 0) model_push(deferred.pop_front());
    outcome = active ? "rejected" : "written";
    next_state = offer_next ? "waiting" : "not offered";
    $display("[%0.3f ns] %0d beats held: class %0d entry %0d %s, next frame %s", $realtime, held, cls, entry,
             outcome, next_state);

    // Hold length
    wait_pix($urandom_range(400, 20));
    out_hold = 1'b0;
  endtask

  // Main sequence
  initial begin
    bit active;
    bit was_active = 1'b0;
    bit edge_found = 1'b0;
    int edge_held = 0;
    logic [31:0] status;

    model = new();
    reset_and_wait();
    running = 1'b1;

    note("set-up and two frames for valid states");
    set_up();
    add_frame(-1);
    add_frame(-1);
    frames_used = 2;
    sof_allowed = 2;
    wait_idle();

    // Hold one more beat each time, until the frame is still in the lanes twice in a row
    note("sweep of the held beats");
    for (int held = 1; held <= 48; held++) begin
      held_tail(held, active);
      if (held == 1 && active) fail("frame still active with only its last beat held");
      if (was_active && !active) fail($sformatf("frame active with %0d beats held, and not with %0d", held - 1, held));
      if (!active) edge_held = held;
      if (was_active && active) begin
        edge_found = 1'b1;
        break;
      end
      was_active = active;
    end
    if (!edge_found) fail("no hold reached a frame still active in the lanes");

    note($sformatf("repeats at the edge, %0d beats held", edge_held));
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      held_tail(edge_held, active);
      if (active) fail($sformatf("frame active with %0d beats held, which was inactive before", edge_held));
    end

    note("last frame, with the last word written");
    if (frames_added <= frames_used) add_frame(watch_on ? watch_entry : -1);
    sof_allowed = frames_added;
    wait_idle();
    reg_check(ADDR_STATUS, status);
    if (status[1] !== 1'b0) fail("STATUS.FRAME_ACTIVE set after the last frame");
    if (watch_on) fail("last table write not shown by any frame");

    if (model.expected_count() != 0) fail($sformatf("%0d expected beats never came out", model.expected_count()));
    $display("checked %0d output beats, %0d accesses during a hold, %0d rejected, %0d writes shown, edge at %0d",
             delivered_beats, accepted_holds, rejected_holds, writes_shown, edge_held);
    $display("BENCH PASS");
    $finish;
  end

  task automatic reset_and_wait();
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
  endtask

endmodule
