// Getxo-MCE top-level self-checking testbench
`timescale 1ns/1ps

module mce_tb;
  import mce_pkg::*;
  import mce_ref_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real pix_period = 1.176;
  real hclk_period = 2.5;
  int hclk_phase_ps = 371;
  int race_step = 2;
  real watchdog_us = 400.0;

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

  // AHB-Lite, single slave, so hready is its own hreadyout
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

  // Failure
  function automatic void fail(string message);
    $display("[%0.3f ns] MISMATCH in %s: %s", $realtime, phase, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // Clock generation
  // The pixel clock toggles on even picoseconds and hclk on odd ones (odd phase, even half period),
  // so no edge of one clock ever meets an edge of the other in the same time step.
  initial begin
    int half_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    void'($value$plusargs("race_step=%d", race_step));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    hclk_phase_ps = hclk_phase_ps | 1;
    half_ps = 2 * $rtoi(pix_period * 250.0 + 0.5);
    $display("run test=%s seed=%0d pix_clk %0d ps hclk phase %0d ps", test_name, seed, 2 * half_ps,
             hclk_phase_ps);
    fork
      forever #(half_ps * 1ps) pix_clk = ~pix_clk;
      begin
        #(hclk_phase_ps * 1ps);
        forever #(1250ps) hclk = ~hclk;
      end
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: test %s still running", test_name));
      end
    join_none
  end

  // Model action queue
  // Accepted beats and completed bus writes are queued in pixel-side order and fed to the model lazily,
  // when an output beat needs them, so that a race can still be settled before its start of frame.
  typedef enum logic [2:0] {ACT_BEAT, ACT_WRITE, ACT_PIXEL_RESET, ACT_BUS_RESET, ACT_TEST_FRAME} act_kind_t;
  typedef struct packed {
    act_kind_t kind;
    logic [59:0] data;
    logic sof;
    logic eol;
    logic [11:0] addr;
    logic [31:0] wdata;
  } action_t;

  typedef struct packed {
    logic [59:0] data;
    logic sof;
    logic eol;
  } beat_t;

  action_t actions[$];
  int hold_index = -1;
  beat_t observed[$];
  longint unsigned checked_beats = 0;
  int out_frame = -1;
  int out_line = 0;
  int out_beat = 0;
  string phase = "start";

  function automatic void note(string text);
    phase = text;
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic void apply_action(action_t act);
    case (act.kind)
      ACT_BEAT: model.push_beat(act.data, act.sof, act.eol);
      ACT_WRITE: model.write_reg(act.addr, act.wdata);
      ACT_PIXEL_RESET: model.pixel_reset();
      ACT_BUS_RESET: model.bus_reset();
      ACT_TEST_FRAME: model.test_mode_frame(int'(act.wdata));
    endcase
  endfunction

  function automatic bit step_model();
    if (actions.size() == 0 || hold_index == 0) return 1'b0;
    apply_action(actions.pop_front());
    if (hold_index > 0) hold_index--;
    return 1'b1;
  endfunction

  function automatic void flush_model();
    while (step_model()) ;
  endfunction

  function automatic void check_outputs();
    bit [59:0] exp_data;
    bit exp_sof;
    bit exp_eol;
    bit chroma_known;
    beat_t got;
    while (observed.size() > 0) begin
      while (model.expected_count() == 0)
        if (!step_model()) break;
      if (model.expected_count() == 0) begin
        if (hold_index >= 0) return;
        fail($sformatf("output beat %0d (data %h sof %b eol %b) has no input beat behind it",
                       checked_beats, observed[0].data, observed[0].sof, observed[0].eol));
      end
      got = observed.pop_front();
      chroma_known = model.next_chroma_known();
      model.pop_beat(exp_data, exp_sof, exp_eol);
      if (!chroma_known) begin
        exp_data[29:10] = got.data[29:10];
        exp_data[59:40] = got.data[59:40];
      end
      if (exp_sof) begin
        out_frame++;
        out_line = 0;
        out_beat = 0;
      end
      if (got.data !== exp_data || got.sof !== exp_sof || got.eol !== exp_eol)
        fail($sformatf("output beat %0d (frame %0d line %0d beat %0d): expected %h sof %b eol %b, got %h sof %b eol %b",
                       checked_beats, out_frame, out_line, out_beat, exp_data, exp_sof, exp_eol, got.data, got.sof,
                       got.eol));
      checked_beats++;
      out_beat++;
      if (exp_eol) begin
        out_line++;
        out_beat = 0;
      end
    end
  endfunction

  function automatic action_t write_action(logic [11:0] addr, logic [31:0] data);
    action_t act;
    act = '0;
    act.kind = ACT_WRITE;
    act.addr = addr;
    act.wdata = data;
    return act;
  endfunction

  function automatic void push_write(logic [11:0] addr, logic [31:0] data);
    actions.push_back(write_action(addr, data));
  endfunction

  // Pixel side state
  beat_t source[$];
  bit hold_sof = 1'b0;
  longint unsigned release_mark = 0;
  int gap_pct = 0;
  int stall_pct = 0;
  bit out_hold = 1'b0;
  bit race_armed = 1'b0;
  bit defer_writes = 1'b0;
  bit bus_aborted;
  bit keep_after_reset = 1'b0;
  int pause_beat = -1;

  longint unsigned pix_cycle = 0;
  longint unsigned accepted_beats = 0;
  longint unsigned sof_accepted = 0;
  longint unsigned sof_delivered = 0;
  longint unsigned beats_in_frame = 0;
  int live_beats = 0;
  int reset_low_edges = 0;
  bit reset_acted = 1'b0;
  bit in_reset = 1'b0;
  longint unsigned ready_low_until = 0;
  int pixel_resets = 0;

  bit next_valid = 1'b0;
  beat_t next_beat = '0;
  bit next_ready = 1'b0;
  int ready_burst = 0;

  bit last_out_valid = 1'b0;
  bit last_out_taken = 1'b0;
  beat_t last_out_beat = '0;

  // Throughput figure
  bit measure = 1'b0;
  longint unsigned input_waits = 0;
  bit frame_open = 1'b0;
  longint unsigned frame_first = 0;
  longint unsigned frame_last = 0;
  longint unsigned frame_pixels = 0;
  longint unsigned figure_pixels = 0;
  longint unsigned figure_cycles = 0;

  function automatic void close_frame();
    if (frame_open && measure) begin
      figure_pixels += frame_pixels;
      figure_cycles += frame_last - frame_first + 1;
    end
    frame_open = 1'b0;
  endfunction

  // Pixel reset takes effect
  function automatic void pixel_reset_acts();
    check_outputs();
    if (hold_index >= 0) fail("pixel reset during an unresolved race");
    flush_model();
    while (model.expected_count() > 0) begin
      bit [59:0] data;
      bit sof, eol;
      model.pop_beat(data, sof, eol);
    end
    model.pixel_reset();
    live_beats = 0;
    close_frame();
    next_valid = 1'b0;
    if (!keep_after_reset)
      while (source.size() > 0 && !source[0].sof) void'(source.pop_front());
    reset_acted = 1'b1;
    pixel_resets++;
  endfunction

  always @(posedge pix_clk) begin
    beat_t beat;
    bit normal;
    pix_cycle++;

    // Pixel reset window
    normal = reset_acted;
    if (!pix_rst_n) begin
      reset_low_edges++;
      if (reset_low_edges == 3) begin
        if (reset_acted && out_valid === 1'b1 && out_ready) begin
          beat = '{out_data, out_sof, out_eol};
          observed.push_back(beat);
        end
        pixel_reset_acts();
        in_reset = 1'b1;
        last_out_valid = 1'b0;
        normal = 1'b0;
      end else if (reset_low_edges > 3) begin
        if (in_ready !== 1'b0) fail("in_ready high while the pixel reset is asserted");
        if (out_valid !== 1'b0) fail("out_valid high while the pixel reset is asserted");
        normal = 1'b0;
      end
    end else if (reset_low_edges > 0) begin
      if (reset_low_edges < 3) fail("pixel reset shorter than three pix_clk edges");
      reset_low_edges = 0;
      ready_low_until = pix_cycle + 256;
    end
    if (normal && in_reset) begin
      if (pix_cycle <= ready_low_until) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready high %0d cycles after the pixel reset was released, during the sweep",
                         256 - (ready_low_until - pix_cycle)));
        if (out_valid !== 1'b0) fail("out_valid high during the histogram sweep after a pixel reset");
        normal = 1'b0;
      end else begin
        in_reset = 1'b0;
      end
    end

    if (normal) begin
      // Input waits inside the measured window
      if (measure && in_valid && in_ready === 1'b0 && sof_accepted > 0) input_waits++;

      // Input handshake
      if (in_valid && in_ready === 1'b1) begin
        action_t act;
        beat = source.pop_front();
        if (beat.sof) begin
          sof_accepted++;
          beats_in_frame = 0;
          if (race_armed) begin
            hold_index = actions.size();
            race_armed = 1'b0;
          end
        end
        beats_in_frame++;
        accepted_beats++;
        live_beats++;
        act = '0;
        act.kind = ACT_BEAT;
        act.data = beat.data;
        act.sof = beat.sof;
        act.eol = beat.eol;
        actions.push_back(act);
        next_valid = 1'b0;
      end else if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
        fail("in_ready unknown after reset");
      end

      // Output handshake and stability
      if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid unknown after reset");
      if (last_out_valid && !last_out_taken) begin
        if (!out_valid) fail("out_valid dropped before its beat was taken");
        if ({out_data, out_sof, out_eol} !== last_out_beat)
          fail("output beat changed while out_ready was low");
      end
      last_out_valid = out_valid;
      last_out_taken = out_valid && out_ready;
      last_out_beat = '{out_data, out_sof, out_eol};
      if (out_valid && out_ready) begin
        beat = '{out_data, out_sof, out_eol};
        observed.push_back(beat);
        live_beats--;
        if (out_sof) begin
          sof_delivered++;
          close_frame();
          frame_open = 1'b1;
          frame_first = pix_cycle;
          frame_pixels = 0;
        end
        frame_last = pix_cycle;
        frame_pixels += 2;
      end
      check_outputs();
    end

    // Next offer
    if (source.size() == 0 && frame_queue.size() > 0) expand_frame(frame_queue.pop_front());
    if (!next_valid && source.size() > 0 && !(hold_sof && source[0].sof) &&
        !(pause_beat >= 0 && !source[0].sof && beats_in_frame >= pause_beat))
      if (gap_pct == 0 || $urandom_range(99) >= gap_pct) begin
        next_valid = 1'b1;
        next_beat = source[0];
      end

    // Next ready
    if (ready_burst > 0) begin
      ready_burst--;
      next_ready = 1'b0;
    end else if (stall_pct > 0 && $urandom_range(999) < 5) begin
      ready_burst = $urandom_range(60, 1);
      next_ready = 1'b0;
    end else begin
      next_ready = stall_pct == 0 || $urandom_range(99) >= stall_pct;
    end
  end

  // Inputs change on the falling edge, half a cycle clear of the sampling edge
  always @(negedge pix_clk) begin
    in_valid = next_valid;
    in_data = next_beat.data;
    in_sof = next_beat.sof;
    in_eol = next_beat.eol;
    out_ready = next_ready && !out_hold;
  end

  // Waits
  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic bit stream_idle();
    return (source.size() == 0 ? frame_queue.size() == 0 : hold_sof && source[0].sof) && live_beats == 0 &&
           !next_valid && !in_valid && observed.size() == 0;
  endfunction

  // Idle for two cycles in a row
  task automatic wait_idle(int limit = 2000000);
    int cycles = 0;
    int quiet = 0;
    while (quiet < 2) begin
      @(posedge pix_clk);
      if (++cycles > limit) fail("stream did not drain");
      quiet = stream_idle() ? quiet + 1 : 0;
    end
  endtask

  function automatic void release_sof();
    release_mark = sof_accepted;
    hold_sof = 1'b0;
  endfunction

  // Waits within the first frame that starts after the last release of the start-of-frame hold
  task automatic wait_frame_beats(int beats);
    int cycles = 0;
    while (sof_accepted <= release_mark || beats_in_frame < beats) begin
      @(posedge pix_clk);
      if (++cycles > 1000000) fail("frame did not progress");
    end
  endtask

  task automatic wait_sof_count(longint unsigned count);
    int cycles = 0;
    while (sof_accepted < count) begin
      @(posedge pix_clk);
      if (++cycles > 1000000) fail("start of frame not accepted");
    end
  endtask

  // AHB-Lite master
  // Bus inputs change on the falling edge of hclk and bus outputs are sampled on the rising edge.
  typedef enum logic [2:0] {OP_RAW, OP_WRITE, OP_CHECK, OP_ERROR, OP_ACTIVE} bus_op_t;

  typedef struct packed {
    bus_op_t op;
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic aligned;
    logic defer;
  } bus_request_t;

  bus_request_t bus_requests[$];
  int unsigned bus_issued = 0;
  int unsigned bus_done = 0;
  logic [31:0] bus_rdata;
  bit bus_error;
  action_t race_writes[$];

  function automatic logic [31:0] read_mask(logic [11:0] addr);
    return addr == ADDR_STATUS ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
  endfunction

  // One process owns the bus and judges every answer, so that this code is built once and not at every call
  initial begin
    bus_request_t request;
    logic [31:0] expected;
    forever begin
      wait (bus_issued != bus_done);
      request = bus_requests.pop_front();
      bus_transfer(request);
      case (request.op)
        OP_WRITE:
          if (!bus_aborted) begin
            if (bus_error) fail($sformatf("write %h to %h ended with ERROR", request.wdata, request.addr));
            if (request.defer) race_writes.push_back(write_action(request.addr, request.wdata));
            else actions.push_back(write_action(request.addr, request.wdata));
          end
        OP_CHECK: begin
          if (bus_error) fail($sformatf("read of %h ended with ERROR", request.addr));
          flush_model();
          expected = model.read_reg(request.addr);
          if ((bus_rdata & read_mask(request.addr)) !== (expected & read_mask(request.addr)))
            fail($sformatf("read of %h: expected %h, got %h", request.addr, expected, bus_rdata));
        end
        OP_ERROR:
          if (!bus_error)
            fail($sformatf("%s of %h size %0d ended with OKAY, ERROR expected", request.write ? "write" : "read",
                           request.addr, request.size));
        OP_ACTIVE: begin
          if (bus_error) fail("read of STATUS ended with ERROR");
          if (bus_rdata[1] !== request.wdata[0])
            fail($sformatf("STATUS.FRAME_ACTIVE is %b, expected %b", bus_rdata[1], request.wdata[0]));
        end
        default: ;
      endcase
      bus_done++;
    end
  end

  task automatic bus_transfer(bus_request_t request);
    int waits = 0;
    bit first_error = 1'b0;
    bus_aborted = 1'b0;
    if (!request.aligned) @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = request.addr;
    hwrite = request.write;
    hsize = request.size;
    do @(posedge hclk); while (hresetn && hready !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = request.write ? request.wdata : 32'h0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        bus_aborted = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0) fail($sformatf("hreadyout unknown, address %h", request.addr));
      first_error = hresp === 1'b1;
      if (++waits > 200) fail($sformatf("bus transfer to %h hangs", request.addr));
    end
    bus_error = hresp === 1'b1;
    bus_rdata = hrdata;
    if (!bus_aborted) begin
      if (hresp !== 1'b0 && hresp !== 1'b1) fail($sformatf("hresp unknown, address %h", request.addr));
      if (bus_error && !first_error) fail($sformatf("one-cycle ERROR response, address %h", request.addr));
      if (!bus_error && !request.write && $isunknown(hrdata))
        fail($sformatf("read data unknown at %h", request.addr));
    end
  endtask

  // AHB-Lite response shape: ERROR takes exactly two cycles, and a wait state never carries hresp
  bit error_first_seen = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      error_first_seen = 1'b0;
    end else if (hreadyout === 1'b0 || hreadyout === 1'b1) begin
      if (error_first_seen && !(hreadyout === 1'b1 && hresp === 1'b1))
        fail("ERROR response without its second cycle");
      if (!error_first_seen && hreadyout === 1'b1 && hresp === 1'b1)
        fail("ERROR response without its first cycle");
      error_first_seen = hreadyout === 1'b0 && hresp === 1'b1;
    end
  end

  function automatic void post(bus_op_t op, bit write, logic [11:0] addr, logic [31:0] data = 32'h0,
                               logic [2:0] size = 3'd2, bit aligned = 1'b0);
    bus_requests.push_back('{op, write, addr, data, size, aligned, defer_writes});
    bus_issued++;
  endfunction

  function automatic void post_write(logic [11:0] addr, logic [31:0] data);
    post(OP_WRITE, 1'b1, addr, data);
  endfunction

  function automatic void post_check(logic [11:0] addr);
    post(OP_CHECK, 1'b0, addr);
  endfunction

  task automatic bus_wait();
    wait (bus_done == bus_issued);
  endtask

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            input bit aligned = 1'b0);
    post(OP_RAW, write, addr, wdata, size, aligned);
    bus_wait();
    rdata = bus_rdata;
    error = bus_error;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    post_write(addr, data);
    bus_wait();
  endtask

  task automatic reg_check(logic [11:0] addr);
    post_check(addr);
    bus_wait();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata);
    post(OP_RAW, 1'b0, addr);
    bus_wait();
    if (bus_error) fail($sformatf("read of %h ended with ERROR", addr));
    rdata = bus_rdata;
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size = 3'd2);
    post(OP_ERROR, write, addr, 32'hA5A5_5A5A, size);
    bus_wait();
  endtask

  // Resets
  task automatic pulse_pix_reset(int hclk_cycles);
    @(negedge hclk);
    pix_rst_n = 1'b0;
    repeat (hclk_cycles) @(negedge hclk);
    pix_rst_n = 1'b1;
  endtask

  task automatic start_bus_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    check_outputs();
    begin
      action_t act;
      act = '0;
      act.kind = ACT_BUS_RESET;
      actions.push_back(act);
    end
  endtask

  task automatic pulse_bus_reset(int hclk_cycles);
    start_bus_reset();
    repeat (hclk_cycles - 1) @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Pixel reset, then wait until the bus side sees it released and the sweep has passed
  task automatic pix_reset_and_wait(int hclk_cycles);
    pulse_pix_reset(hclk_cycles);
    wait_hclk(8);
    wait_pix(300);
  endtask

  // Loop bounds in the test sequences are variables, so that Verilator keeps the loops instead of
  // unrolling them into one very large function.
  int no_unroll = 0;
  int class_count = NUM_CLASSES;
  int table_entries = 64;

  // Geometry and programming
  typedef struct {
    int line_beats;
    int frame_lines;
    int cols;
    int rows;
    int block_w;
    int block_h;
  } geom_t;

  function automatic geom_t make_geom(int line_beats, int frame_lines, int cols, int rows, int block_w,
                                      int block_h);
    geom_t g;
    g.line_beats = line_beats;
    g.frame_lines = frame_lines;
    g.cols = cols;
    g.rows = rows;
    g.block_w = block_w;
    g.block_h = block_h;
    return g;
  endfunction

  function automatic logic [31:0] step_word(geom_t g, int skew = 0);
    int h_step = 65536 / (8 * g.block_w) + skew;
    int v_step = 65536 / g.block_h - skew;
    if (h_step > 65535) h_step = 65535;
    if (v_step > 65535) v_step = 65535;
    if (h_step < 1) h_step = 1;
    if (v_step < 1) v_step = 1;
    return {v_step[15:0], h_step[15:0]};
  endfunction

  function automatic void program_geom(geom_t g, int skew = 0);
    post_write(ADDR_LINE_BEATS, g.line_beats);
    post_write(ADDR_FRAME_LINES, g.frame_lines);
    post_write(ADDR_GRID, ((g.rows - 1) << 8) | (g.cols - 1));
    post_write(ADDR_BLOCK, (g.block_h << 16) | g.block_w);
    post_write(ADDR_STEP, step_word(g, skew));
  endfunction

  // Template bytes: each class peaks on its own hue bins
  function automatic logic [7:0] template_byte(int style, int cls, int bin);
    int peak;
    int distance;
    case (style)
      1: begin
        peak = (cls * 5 + 2) % 16;
        distance = bin - peak;
        if (distance < 0) distance = -distance;
        if (distance > 8) distance = 16 - distance;
        return distance == 0 ? 8'd255 : distance == 1 ? 8'd160 : distance == 2 ? 8'd40 : 8'd0;
      end
      2: begin
        peak = (cls * 5 + 9) % 16;
        distance = bin - peak;
        if (distance < 0) distance = -distance;
        if (distance > 8) distance = 16 - distance;
        return distance <= 1 ? 8'd230 : distance <= 3 ? 8'd90 : 8'd12;
      end
      default: return 8'd0;
    endcase
  endfunction

  function automatic void program_templates(int style);
    for (int cls = 0; cls < class_count; cls++)
      for (int word = 0; word < 4 + no_unroll; word++)
        post_write(ADDR_TEMPLATE + 12'(4 * (4 * cls + word)),
                  {template_byte(style, cls, 4 * word + 3), template_byte(style, cls, 4 * word + 2),
                   template_byte(style, cls, 4 * word + 1), template_byte(style, cls, 4 * word)});
  endfunction

  // Every bin of a class at one value
  function automatic void program_flat_templates(int value0, int value1, int value2);
    int values[3] = '{value0, value1, value2};
    for (int cls = 0; cls < class_count; cls++)
      for (int word = 0; word < 4 + no_unroll; word++)
        post_write(ADDR_TEMPLATE + 12'(4 * (4 * cls + word)), {4{values[cls < 3 ? cls : 2][7:0]}});
  endfunction

  // Table words: a gain and a rotation per class, varied a little over the hue entries
  localparam int COS16[16] = '{251, 213, 142, 50, -50, -142, -213, -251, -251, -213, -142, -50, 50, 142, 213, 251};
  localparam int SIN16[16] = '{50, 142, 213, 251, 251, 213, 142, 50, -50, -142, -213, -251, -251, -213, -142, -50};

  function automatic logic [27:0] table_word(int style, int cls, int entry);
    int a;
    int b;
    case (style)
      4: begin
        a = 4096 + int'($urandom_range(3000)) - 1500;
        b = int'($urandom_range(3000)) - 1500;
      end
      1: begin
        a = 4096 + 300 * (cls + 1) - 8 * (entry % 16);
        b = (cls == 1 ? -1 : 1) * (150 + 40 * cls + 5 * (entry % 8));
      end
      2: begin
        a = cls == 0 ? 8191 : cls == 1 ? 2048 : 6000;
        b = cls == 0 ? -8192 : cls == 1 ? 8191 : -3000 + 90 * (entry % 64);
      end
      3: begin
        a = int'($urandom_range(16383)) - 8192;
        b = int'($urandom_range(16383)) - 8192;
      end
      default: begin
        a = 4096;
        b = 0;
      end
    endcase
    return {a[13:0], b[13:0]};
  endfunction

  function automatic logic [11:0] table_addr(int cls, int entry);
    return ADDR_TABLE + 12'(256 * cls + 4 * entry);
  endfunction

  function automatic void program_tables(int style);
    for (int cls = 0; cls < class_count; cls++)
      for (int entry = 0; entry < table_entries; entry++)
        post_write(table_addr(cls, entry), {4'h0, table_word(style, cls, entry)});
  endfunction

  // A full set-up, held off the next start of frame until it is committed
  task automatic setup_all(geom_t g, int template_style, int table_style, int filter_shift, int min_mass);
    hold_sof = 1'b1;
    wait_idle();
    if (table_style >= 0) program_tables(table_style);
    program_geom(g);
    program_templates(template_style);
    post_write(ADDR_FILTER, filter_shift);
    post_write(ADDR_MIN_MASS, min_mass);
    post_write(ADDR_CTRL, 1);
    bus_wait();
    release_sof();
  endtask

  // Frame content
  // Chroma is laid out in patches of one hue and saturation that drift from frame to frame, with some
  // near-grey patches, so that blocks score in every class.
  int frame_number = 0;

  function automatic logic [9:0] clamp10(int value);
    if (value < 0) return 10'd0;
    if (value > 1023) return 10'd1023;
    return value[9:0];
  endfunction

  function automatic logic [29:0] make_pixel(int hue, int sat);
    int u = (sat * COS16[hue]) / 256 + int'($urandom_range(12)) - 6;
    int v = (sat * SIN16[hue]) / 256 + int'($urandom_range(12)) - 6;
    int y = int'($urandom_range(940, 64));
    return {clamp10(512 + v), clamp10(512 + u), clamp10(y)};
  endfunction

  // Random scenes: each group of four beats has its own chroma anywhere in the plane, and each pixel
  // strays from it, so that every hue sector and both halves of each octant are met.
  // Half of the groups are nearly grey, where the hue of small chroma decides the bin.
  bit random_scene = 1'b0;
  logic [9:0] group_cb = 10'd512;
  logic [9:0] group_cr = 10'd512;
  int group_stray = 20;

  function automatic logic [29:0] random_pixel();
    int u = int'(group_cb) + int'($urandom_range(2 * group_stray)) - group_stray;
    int v = int'(group_cr) + int'($urandom_range(2 * group_stray)) - group_stray;
    return {clamp10(v), clamp10(u), 10'($urandom_range(1023))};
  endfunction

  function automatic logic [59:0] scene_beat(int line, int beat);
    int patch = (beat >> 3) + 5 * (line >> 2) + 3 * frame_number;
    int hue = (patch + (line >> 4)) % 16;
    int sat = (patch % 7 == 0) ? 3 : 60 + (patch * 37) % 330;
    if (random_scene) begin
      if (beat % 4 == 0) begin
        if ($urandom_range(1) == 0) begin
          group_cb = 10'($urandom_range(542, 482));
          group_cr = 10'($urandom_range(542, 482));
          group_stray = 3;
        end else begin
          group_cb = 10'($urandom_range(1023));
          group_cr = 10'($urandom_range(1023));
          group_stray = 20;
        end
      end
      return {random_pixel(), random_pixel()};
    end
    return {make_pixel(hue, sat), make_pixel(hue, sat)};
  endfunction

  typedef struct packed {
    int line_beats;
    int lines;
    int odd_line;
    int odd_length;
    int other_line;
    int other_length;
    int cut_line;
    int cut_beats;
  } frame_t;

  frame_t frame_queue[$];

  // Lines of the frame, with eol on the last beat of each but a cut line
  function automatic void expand_frame(frame_t frame);
    beat_t beat;
    int lines = frame.cut_line >= 0 ? frame.cut_line + 1 : frame.lines;
    for (int line = 0; line < lines; line++) begin
      int length = line == frame.cut_line ? frame.cut_beats : line == frame.odd_line ? frame.odd_length :
                   line == frame.other_line ? frame.other_length : frame.line_beats;
      for (int index = 0; index < length; index++) begin
        beat.data = scene_beat(line, index);
        beat.sof = line == 0 && index == 0;
        beat.eol = index == length - 1 && line != frame.cut_line;
        source.push_back(beat);
      end
    end
    frame_number++;
  endfunction

  function automatic void add_frame(geom_t g, int count = 1);
    repeat (count) frame_queue.push_back('{g.line_beats, g.frame_lines, -1, 0, -1, 0, -1, 0});
  endfunction

  // Frame cut short: the next start of frame follows beat 'beats' of line 'line'
  function automatic void add_cut_frame(geom_t g, int line, int beats);
    frame_queue.push_back('{g.line_beats, g.frame_lines, -1, 0, -1, 0, line, beats});
  endfunction

  // Frame with one or two lines changed in length
  function automatic void add_odd_line_frame(geom_t g, int line, int length, int other_line = -1,
                                             int other_length = 0);
    frame_queue.push_back('{g.line_beats, g.frame_lines, line, length, other_line, other_length, -1, 0});
  endfunction

  function automatic void add_line_count_frame(geom_t g, int lines);
    frame_queue.push_back('{g.line_beats, lines, -1, 0, -1, 0, -1, 0});
  endfunction

  // Register checks
  task automatic check_programming();
    logic [11:0] registers[8] = '{ADDR_CTRL, ADDR_LINE_BEATS, ADDR_FRAME_LINES, ADDR_GRID, ADDR_BLOCK, ADDR_STEP,
                                  ADDR_FILTER, ADDR_MIN_MASS};
    foreach (registers[index]) post_check(registers[index]);
    for (int word = 0; word < 4 * class_count; word++) post_check(ADDR_TEMPLATE + 12'(4 * word));
    bus_wait();
  endtask

  task automatic check_status();
    reg_check(ADDR_STATUS);
  endtask

  task automatic clear_bad_frame();
    reg_write(ADDR_STATUS, 32'h1);
  endtask

  task automatic check_frame_active(bit expected);
    post(OP_ACTIVE, 1'b0, ADDR_STATUS, expected);
    bus_wait();
  endtask

  // Runs

  geom_t work_geom;

  // Random templates, tables and content on an uneven grid
  task automatic run_random();
    geom_t g;
    g = make_geom(88, 40, 10, 5, 2, 7);
    hold_sof = 1'b1;
    wait_idle();
    for (int cls = 0; cls < class_count; cls++) begin
      for (int entry = 0; entry < table_entries; entry++) post_write(table_addr(cls, entry), {4'h0, table_word(4, cls, entry)});
      for (int word = 0; word < 4 + no_unroll; word++) post_write(ADDR_TEMPLATE + 12'(4 * (4 * cls + word)), $urandom);
    end
    program_geom(g);
    post_write(ADDR_FILTER, $urandom_range(4));
    post_write(ADDR_MIN_MASS, $urandom_range(40));
    post_write(ADDR_CTRL, 1);
    bus_wait();
    release_sof();
    random_scene = 1'b1;
    add_frame(g, 5);
    wait_idle();
    random_scene = 1'b0;
    check_status();
  endtask

  // A frame that starts in test mode and leaves it on the first line of its last block row. That line
  // must be odd, so that it gives no samples. The filter writes of the rows above are lost, so the next
  // frame takes the states of those rows from before test mode, and its pixels and filter show any that
  // landed.
  task automatic test_mode_frame(geom_t g);
    int first_line = (g.rows - 1) * g.block_h;
    action_t act;
    if (first_line % 2 == 0) fail("test mode frame: the last block row starts on an even line");

    // Classifier done with the last frame
    wait_idle();
    wait_pix(8 * g.cols + 200);
    @(negedge pix_clk);
    test_mode = 1'b1;

    act = '0;
    act.kind = ACT_TEST_FRAME;
    act.wdata = g.rows - 1;
    actions.push_back(act);
    pause_beat = (first_line + 1) * g.line_beats;
    hold_sof = 1'b1;
    add_frame(g);
    release_sof();

    // Out of test mode once the rows above are filtered
    wait_frame_beats(pause_beat);
    wait_pix(8 * g.cols + 200);
    @(negedge pix_clk);
    test_mode = 1'b0;
    pause_beat = -1;
  endtask

  // Test mode without shifting: the reset synchronizers are bypassed, so each reset acts from its port.
  // The memories are off there, so table writes made in test mode must be lost. The model never sees them,
  // and the frames afterwards show any that landed, in either lane.
  task automatic run_test_mode();
    logic [31:0] rdata;
    geom_t g;
    g = make_geom(48, 24, 6, 4, 2, 6);
    setup_all(g, 1, 1, 2, 64);
    note("test mode");
    wait_idle();
    @(negedge pix_clk);
    test_mode = 1'b1;
    wait_hclk(4);
    reg_read(ADDR_FILTER, rdata);
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    @(posedge pix_clk);
    #(100ps);
    if (in_ready !== 1'b0) fail("in test mode, in_ready high after the first edge with pix_rst_n low");
    repeat (4) @(negedge hclk);
    pix_rst_n = 1'b1;
    wait_pix(400);
    if (in_ready !== 1'b1) fail("in test mode, in_ready low 400 cycles after the pixel reset");
    reg_read(ADDR_MIN_MASS, rdata);

    // Table writes with the memories off
    for (int cls = 0; cls < class_count; cls++)
      for (int entry = 0; entry < table_entries; entry++)
        post(OP_RAW, 1'b1, table_addr(cls, entry), {4'h0, table_word(2, cls, entry)});
    bus_wait();

    @(negedge pix_clk);
    test_mode = 1'b0;
    pix_reset_and_wait(4);

    // Frames on the tables written before test mode
    note("frames after test mode");
    add_frame(g, 3);
    wait_idle();

    // Two frames in test mode, one on each frame memory, each followed by two checked frames
    note("frame memories across test mode");
    g = make_geom(48, 24, 6, 4, 2, 5);
    setup_all(g, 1, -1, 2, 64);
    add_frame(g, 2);
    wait_idle();
    test_mode_frame(g);
    add_frame(g, 2);
    test_mode_frame(g);
    add_frame(g, 2);
    wait_idle();
    check_status();
  endtask

  // Quiet stretches for the clock activity check, which binds its own monitors and is not among the
  // sign-off runs
  task automatic quiet(string what);
    note($sformatf("quiet after %s", what));
    wait_pix(2000);
  endtask

  task automatic run_idle();
    geom_t g;
    g = make_geom(48, 24, 6, 4, 2, 6);
    quiet("reset");

    setup_all(g, 1, 1, 2, 64);
    gap_pct = 20;
    stall_pct = 30;
    add_frame(g, 3);
    wait_idle();
    gap_pct = 0;
    stall_pct = 0;
    quiet("frames");

    reg_check(ADDR_STATUS);
    reg_write(ADDR_FILTER, 1);
    reg_write(table_addr(1, 5), {4'h0, table_word(1, 1, 5)});
    reg_check(table_addr(1, 5));
    reg_check(ADDR_ID);
    quiet("bus transfers");

    hold_sof = 1'b1;
    add_cut_frame(g, 10, 20);
    release_sof();
    wait_idle();
    quiet("a cut frame");

    pulse_pix_reset(5);
    wait_hclk(8);
    quiet("a pixel reset");

    pulse_bus_reset(5);
    wait_hclk(8);
    quiet("a bus reset");

    setup_all(g, 2, -1, 1, 64);
    add_frame(g, 2);
    wait_idle();
    quiet("frames on new settings");
  endtask

  task automatic run_workload();
    work_geom = make_geom(96, 48, 12, 6, 2, 8);
    setup_all(work_geom, 1, 1, 2, 64);
    measure = 1'b1;
    add_frame(work_geom, 6);
    wait_idle();
    close_frame();
    measure = 1'b0;
    check_status();
    check_programming();
    if (figure_cycles == 0) fail("no output frame measured");
    $display("FIGURE pixels_per_kcycle %0d", figure_pixels * 1000 / figure_cycles);
    // Good frames of one grid follow each other with rows 0 and 1 already fetched, so the input never waits
    if (input_waits != 0) fail($sformatf("in_ready low in %0d cycles between back-to-back good frames", input_waits));
    if (figure_pixels * 1000 / figure_cycles < 1995)
      fail($sformatf("throughput %0d pixels per 1000 cycles, 1995 needed", figure_pixels * 1000 / figure_cycles));
  endtask

  task automatic run_stalls();
    geom_t g;
    g = make_geom(64 + 4 * $urandom_range(8), 24, 8, 4, 2, 6);
    gap_pct = 10 + $urandom_range(30);
    stall_pct = 10 + $urandom_range(40);
    setup_all(g, 1 + seed % 2, 1, 1 + seed % 3, 100);
    add_frame(g, 4);
    wait_idle();

    note("Templates and filter changed mid-stream, committed at the next frame");
    hold_sof = 1'b1;
    add_frame(g, 3);
    program_templates(2 - seed % 2);
    reg_write(ADDR_FILTER, 0);
    reg_write(ADDR_CTRL, 1);
    release_sof();
    wait_idle();
    check_status();
    gap_pct = 0;
    stall_pct = 0;
  endtask

  // Update group racing a start of frame
  geom_t race_geom;

  task automatic race_group(bit set_b);
    defer_writes = 1'b1;
    post_write(ADDR_STEP, step_word(race_geom, set_b ? 700 : 0));
    post_write(ADDR_TEMPLATE, set_b ? 32'h10FF_8020 : 32'h00C0_FF40);
    post_write(ADDR_FILTER, set_b ? 1 : 3);
    post_write(ADDR_CTRL, 1);
    defer_writes = 1'b0;
    bus_wait();
  endtask

  task automatic run_update_race();
    logic [31:0] ctrl;
    int resolved_new = 0;
    int resolved_old = 0;
    race_geom = make_geom(40, 8, 2, 4, 2, 2);
    setup_all(race_geom, 1, -1, 3, 16);
    add_frame(race_geom, 2);
    wait_idle();
    for (int delay = 0; delay <= 120 + no_unroll; delay += race_step) begin
      hold_sof = 1'b1;
      add_frame(race_geom);
      add_frame(race_geom);
      wait_idle();
      reg_read(ADDR_CTRL, ctrl);
      if (ctrl[0] !== 1'b0) fail("CTRL.UPDATE still pending before a race");
      race_armed = 1'b1;
      fork
        race_group(delay % 4 == 0);
        begin
          wait_pix(delay);
          release_sof();
        end
      join
      wait_sof_count(sof_accepted + (race_armed ? 1 : 0));

      // The commit happens when the start of frame leaves the input buffer, so read CTRL only once
      // the beat is out
      while (sof_delivered < sof_accepted) @(posedge pix_clk);
      reg_read(ADDR_CTRL, ctrl);
      if (ctrl[0]) begin
        for (int index = 0; index < race_writes.size(); index++)
          actions.insert(hold_index + 1 + index, race_writes[index]);
        resolved_old++;
      end else begin
        for (int index = 0; index < race_writes.size(); index++)
          actions.insert(hold_index + index, race_writes[index]);
        resolved_new++;
      end
      race_writes.delete();
      hold_index = -1;
      check_outputs();
      wait_idle();
    end
    $display("update races: %0d frames took the old group, %0d the new one", resolved_old, resolved_new);
    if (resolved_old == 0 || resolved_new == 0) fail("the race sweep did not reach both outcomes");
  endtask

  task automatic run_bus();
    logic [31:0] rdata;
    bit error;
    geom_t g;

    note("ID, reset values, IDLE and BUSY");
    reg_check(ADDR_ID);
    check_programming();
    check_status();
    for (int index = 0; index < 2 + no_unroll; index++) begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = index == 0 ? IDLE : BUSY;
      haddr = ADDR_FILTER;
      hwrite = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = IDLE;
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("IDLE or BUSY transfer not answered with OKAY at once");
    end

    note("Write and read back every register");
    reg_write(ADDR_LINE_BEATS, $urandom);
    reg_write(ADDR_FRAME_LINES, $urandom);
    reg_write(ADDR_GRID, $urandom);
    reg_write(ADDR_BLOCK, $urandom);
    reg_write(ADDR_STEP, $urandom);
    reg_write(ADDR_FILTER, $urandom);
    reg_write(ADDR_MIN_MASS, $urandom);
    for (int word = 0; word < 4 * class_count; word++) reg_write(ADDR_TEMPLATE + 12'(4 * word), $urandom);
    check_programming();
    for (int cls = 0; cls < class_count; cls++)
      for (int entry = 0; entry < table_entries; entry++) reg_write(table_addr(cls, entry), $urandom);
    for (int cls = 0; cls < class_count; cls++)
      for (int entry = 0; entry < table_entries; entry++) reg_check(table_addr(cls, entry));

    note("Error responses, each followed by a check that nothing changed");
    for (int size = 0; size < 8 + no_unroll; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_FILTER, 3'(size));
        expect_error(1'b0, ADDR_MIN_MASS, 3'(size));
        expect_error(1'b0, ADDR_ID, 3'(size));
        expect_error(1'b1, table_addr(1, 5), 3'(size));
      end
    begin
      logic [11:0] bad_addr[$] = '{12'h001, 12'h002, 12'h003, 12'h00E, 12'h403, 12'hFFD, 12'h024, 12'h028,
                                   12'h03C, 12'h080, 12'h0FC, 12'h3FC, 12'h800, 12'hC00, 12'hFF8};
      for (int cls = NUM_CLASSES; cls < 4 + no_unroll; cls++) begin
        bad_addr.push_back(table_addr(cls, 0));
        bad_addr.push_back(table_addr(cls, 63));
        bad_addr.push_back(ADDR_TEMPLATE + 12'(16 * cls));
        bad_addr.push_back(ADDR_TEMPLATE + 12'(16 * cls + 12));
      end
      foreach (bad_addr[index]) begin
        if (model.access_ok(bad_addr[index], 3'd2)) fail($sformatf("model maps %h", bad_addr[index]));
        expect_error(1'b1, bad_addr[index]);
        expect_error(1'b0, bad_addr[index]);
      end
    end
    check_programming();
    reg_check(table_addr(1, 5));
    reg_check(table_addr(0, 0));

    note("A programming write clears a pending update, and the frame keeps the settings in use");
    g = make_geom(64, 16, 8, 4, 2, 4);
    setup_all(g, 1, 1, 2, 32);
    add_frame(g, 3);
    wait_idle();
    hold_sof = 1'b1;
    program_templates(2);
    reg_write(ADDR_FILTER, 0);
    reg_write(ADDR_CTRL, 1);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_STEP, step_word(g, 300));
    reg_check(ADDR_CTRL);
    add_frame(g, 2);
    release_sof();
    wait_idle();
    reg_check(ADDR_CTRL);
    hold_sof = 1'b1;
    reg_write(ADDR_CTRL, 1);
    reg_check(ADDR_CTRL);
    add_frame(g, 2);
    release_sof();
    wait_idle();
    reg_check(ADDR_CTRL);
    check_status();

    note("Table access during a frame: ERROR, and nothing changes");
    gap_pct = 50;
    hold_sof = 1'b1;
    add_frame(g);
    release_sof();
    wait_frame_beats(40);
    expect_error(1'b1, table_addr(0, 7));
    expect_error(1'b0, table_addr(2, 63));
    check_frame_active(1'b1);
    reg_check(ADDR_STATUS);
    wait_idle();
    gap_pct = 0;
    check_frame_active(1'b0);
    reg_check(table_addr(0, 7));

    note("Right after the last input beat, with the output held so that the beat stays ahead of the lanes");
    hold_sof = 1'b1;
    add_frame(g);
    release_sof();
    wait_frame_beats(g.line_beats * g.frame_lines - 1);
    out_hold = 1'b1;
    wait_frame_beats(g.line_beats * g.frame_lines);
    expect_error(1'b1, table_addr(1, 9));
    expect_error(1'b0, table_addr(1, 9));
    check_frame_active(1'b1);
    out_hold = 1'b0;
    wait_idle();
    check_frame_active(1'b0);
    reg_write(table_addr(1, 9), {4'h0, table_word(1, 1, 9)});
    reg_check(table_addr(1, 9));
    hold_sof = 1'b1;
    add_frame(g, 2);
    release_sof();
    wait_idle();

    note("Accesses while the pixel domain is in reset");
    fork
      pulse_pix_reset(40);
      begin
        wait_hclk(6);
        expect_error(1'b1, ADDR_FILTER);
        expect_error(1'b0, ADDR_FILTER);
        expect_error(1'b1, table_addr(0, 1));
        expect_error(1'b0, ADDR_STATUS);
      end
    join
    wait_hclk(8);
    check_programming();
    wait_pix(300);

    note("Update group straddling a start of frame");
    run_update_race();
  endtask

  // Accesses in the first hclk cycle after hresetn rises
  task automatic first_cycle_access(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    start_bus_reset();
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    bus_access(1'b1, addr, data, 3'd2, rdata, error, 1'b1);
    if (error) fail($sformatf("first write after the bus reset, to %h, ended with ERROR", addr));
    if (addr != ADDR_ID) push_write(addr, data);
    reg_check(addr);
  endtask

  task automatic first_cycle_read_id();
    logic [31:0] rdata;
    bit error;
    start_bus_reset();
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    bus_access(1'b0, ADDR_ID, 32'h0, 3'd2, rdata, error, 1'b1);
    if (error || rdata !== ID_VALUE) fail($sformatf("first read of ID after the bus reset gave %h", rdata));
  endtask

  // Pixel reset asserted in a given hclk cycle of a bridge access
  task automatic reset_in_transfer(bit write, logic [11:0] addr, int cycle, int length, bit both);
    logic [31:0] data;
    logic [31:0] rdata;
    logic [31:0] previous;
    bit error;
    reg_read(addr, previous);
    data = $urandom;
    if (addr >= ADDR_TABLE) data[31:28] = 4'h0;
    // A negative cycle starts the reset ahead of the transfer, so that the bus side sees it in the
    // transfer's first cycles
    fork
      begin
        if (cycle < 0) repeat (-cycle) @(negedge hclk);
        bus_access(write, addr, data, 3'd2, rdata, error);
      end
      begin
        if (cycle >= 0) repeat (cycle + 1) @(negedge hclk);
        if (both) begin
          fork
            pulse_bus_reset(length);
            pulse_pix_reset(length);
          join
        end else begin
          pulse_pix_reset(length);
        end
      end
    join
    wait_hclk(8);
    if (both) begin
      // Programming is back at its defaults, and a table write landed as issued or not at all
      if (addr >= ADDR_TABLE) begin
        reg_read(addr, rdata);
        if (write && rdata == data) push_write(addr, data);
        else if (rdata !== previous) fail($sformatf("table word %h is %h after a reset in its write", addr, rdata));
      end
      check_programming();
      wait_pix(300);
      return;
    end
    if (!write && !error) begin
      if (rdata !== previous) fail($sformatf("read of %h with OKAY across a pixel reset gave %h, expected %h", addr,
                                           rdata, previous));
    end else if (write) begin
      reg_read(addr, rdata);
      if (rdata == (data & (addr >= ADDR_TABLE ? 32'h0FFF_FFFF : 32'hFFFF_FFFF)) && rdata != previous) begin
        push_write(addr, data);
      end else if (!error) begin
        fail($sformatf("write to %h ended with OKAY across a pixel reset and did not land", addr));
      end
      reg_check(addr);
    end
    wait_pix(300);
  endtask

  task automatic run_resets();
    geom_t g;
    logic [31:0] rdata;
    bit error;
    g = make_geom(64, 24, 8, 4, 2, 6);
    setup_all(g, 1, 1, 2, 64);
    add_frame(g, 2);
    wait_idle();

    note("Pixel reset in mid-frame with the output held low across it");
    hold_sof = 1'b1;
    add_frame(g);
    add_frame(g, 3);
    release_sof();
    wait_frame_beats(700);
    out_hold = 1'b1;
    wait_pix(30);
    pulse_pix_reset(5);
    wait_pix(400);
    out_hold = 1'b0;
    wait_idle();
    check_status();
    clear_bad_frame();

    note("Pixel reset with the source still offering beats, and a reset that keeps the rest of the frame");
    hold_sof = 1'b1;
    add_frame(g, 3);
    release_sof();
    wait_frame_beats(333);
    pulse_pix_reset(6);
    wait_idle();
    keep_after_reset = 1'b1;
    hold_sof = 1'b1;
    add_frame(g, 3);
    release_sof();
    wait_frame_beats(500);
    pulse_pix_reset(4);
    wait_idle();
    keep_after_reset = 1'b0;
    clear_bad_frame();

    note("Pixel reset after a committed update: the committed settings carry on");
    hold_sof = 1'b1;
    program_templates(2);
    reg_write(ADDR_STEP, step_word(g, 500));
    reg_write(ADDR_FILTER, 1);
    reg_write(ADDR_CTRL, 1);
    add_frame(g, 2);
    release_sof();
    wait_idle();
    reg_check(ADDR_CTRL);
    pix_reset_and_wait(5);
    add_frame(g, 3);
    wait_idle();
    check_status();

    note("Bus reset in mid-frame and in mid-transfer, with the output held low across it");
    hold_sof = 1'b1;
    add_frame(g, 3);
    release_sof();
    wait_frame_beats(600);
    out_hold = 1'b1;
    fork
      bus_access(1'b1, ADDR_MIN_MASS, 32'h0BAD_0001, 3'd2, rdata, error);
      begin
        wait_hclk(4);
        pulse_bus_reset(6);
      end
    join
    hold_sof = 1'b1;
    wait_pix(40);
    out_hold = 1'b0;
    wait_idle();
    check_programming();
    release_sof();
    wait_idle();
    clear_bad_frame();

    note("Reprogram, then a table write cut by a bus reset lands whole or not at all");
    setup_all(g, 1, -1, 2, 64);
    add_frame(g, 3);
    wait_idle();
    hold_sof = 1'b1;
    for (int cycle = 0; cycle < 12 + no_unroll; cycle += 2)
      reset_in_transfer(1'b1, table_addr(cycle % NUM_CLASSES, 20 + cycle), cycle, 4, 1'b1);
    setup_all(g, 1, -1, 2, 64);
    add_frame(g, 3);
    wait_idle();

    note("First transfer after hresetn rises");
    first_cycle_access(ADDR_FILTER, 5);
    first_cycle_access(ADDR_MIN_MASS, 32'h0001_2345);
    first_cycle_access(table_addr(NUM_CLASSES - 1, 17), 32'h0ABC_1234);
    first_cycle_read_id();
    check_programming();

    note("Pixel reset in each cycle of a bridge read and write");
    for (int cycle = -4; cycle < 16 + no_unroll; cycle++) begin
      reset_in_transfer(1'b1, ADDR_MIN_MASS, cycle, 5, 1'b0);
      reset_in_transfer(1'b0, ADDR_MIN_MASS, cycle, 5, 1'b0);
      reset_in_transfer(1'b1, table_addr(1, cycle), cycle, 4, 1'b0);
      reset_in_transfer(1'b0, table_addr(1, cycle), cycle, 4, 1'b0);
    end

    note("Recover and run clean frames");
    setup_all(g, 2, 1, 2, 64);
    add_frame(g, 3);
    wait_idle();
    check_status();
  endtask

  // Minimum-length resets from a random state
  task automatic random_traffic(geom_t g);
    gap_pct = $urandom_range(30);
    stall_pct = $urandom_range(30);
    hold_sof = 1'b1;
    add_frame(g, 2);
    release_sof();
    wait_frame_beats(g.line_beats * g.frame_lines / 2 + $urandom_range(g.line_beats * 4));
  endtask

  // Registers are read with the next start of frame held, because CTRL.UPDATE changes when that beat
  // leaves the input buffer, some cycles after it was accepted
  task automatic recover(geom_t g, bit bus_was_reset);
    hold_sof = 1'b1;
    wait_pix(300);
    wait_idle();
    if (bus_was_reset) check_programming();
    setup_all(g, 1, -1, 2, 64);
    add_frame(g, 3);
    wait_idle();
    gap_pct = 0;
    stall_pct = 0;
    clear_bad_frame();
  endtask

  task automatic run_min_reset();
    geom_t g;
    g = make_geom(48, 16, 6, 4, 2, 4);
    setup_all(g, 1, 1, 2, 64);
    add_frame(g, 2);
    wait_idle();

    random_traffic(g);
    pulse_pix_reset(4);
    recover(g, 1'b0);

    random_traffic(g);
    pulse_bus_reset(4);
    recover(g, 1'b1);

    random_traffic(g);
    fork
      pulse_pix_reset(4);
      pulse_bus_reset(4);
    join
    recover(g, 1'b1);

    note("Both resets at minimum length in each cycle of a bridge transfer");
    hold_sof = 1'b1;
    for (int cycle = 0; cycle < 14 + no_unroll; cycle++) begin
      reset_in_transfer(cycle % 2, cycle % 4 < 2 ? ADDR_FILTER : table_addr(0, cycle), cycle, 4, 1'b1);
      reset_in_transfer(cycle % 2, ADDR_MIN_MASS, cycle, 4, 1'b0);
    end
    recover(g, 1'b1);

    note("Each alone at minimum length, in each cycle of a transfer, with traffic");
    for (int cycle = 0; cycle < 12 + no_unroll; cycle += 3) begin
      logic [31:0] rdata;
      bit error;
      random_traffic(g);
      fork
        begin
          bus_access(1'b1, ADDR_FILTER, 32'h6, 3'd2, rdata, error);
          if (!bus_aborted && !error) push_write(ADDR_FILTER, 32'h6);
        end
        begin
          repeat (cycle + 1) @(negedge hclk);
          if (cycle % 2 == 0) pulse_pix_reset(4);
          else pulse_bus_reset(4);
        end
      join
      wait_hclk(8);
      if (cycle % 2 == 0) begin
        reg_read(ADDR_FILTER, rdata);
        if (error && rdata == 6) push_write(ADDR_FILTER, 32'h6);
      end
      recover(g, cycle % 2);
    end
  endtask

  task automatic run_malformed();
    geom_t g;
    g = make_geom(64, 32, 8, 8, 2, 4);
    setup_all(g, 1, 1, 1, 64);
    add_frame(g, 2);
    wait_idle();
    check_status();

    hold_sof = 1'b1;
    add_cut_frame(g, 13, 20);
    add_frame(g, 2);
    release_sof();
    wait_idle();
    check_status();
    clear_bad_frame();
    check_status();

    hold_sof = 1'b1;
    add_odd_line_frame(g, 5, 40);
    add_frame(g);
    add_odd_line_frame(g, 9, 80);
    add_frame(g);
    add_line_count_frame(g, g.frame_lines + 2);
    add_frame(g);
    add_line_count_frame(g, g.frame_lines - 3);
    add_frame(g);
    add_cut_frame(g, 0, 1);
    add_cut_frame(g, 31, 63);
    add_frame(g, 2);
    release_sof();
    wait_idle();
    check_status();
    clear_bad_frame();

    note("Bad frames that end on time or late, then frames that must keep the same state memory");
    hold_sof = 1'b1;
    add_frame(g, 2);
    add_odd_line_frame(g, 6, 60, 7, 68);
    add_frame(g, 2);
    add_odd_line_frame(g, 31, 70);
    add_frame(g, 2);
    add_line_count_frame(g, g.frame_lines + 1);
    add_frame(g, 2);
    release_sof();
    wait_idle();
    check_status();
    clear_bad_frame();

    note("Early start of frame on a tall grid, in the middle of a block row");
    g = make_geom(96, 32, 16, 16, 1, 2);
    setup_all(g, 2, -1, 1, 16);
    add_frame(g, 2);
    hold_sof = 1'b1;
    add_frame(g, 2);
    release_sof();
    wait_idle();
    hold_sof = 1'b1;
    add_cut_frame(g, 21, 36);
    add_frame(g, 2);
    release_sof();
    wait_idle();
    check_status();
  endtask

  task automatic run_grid();
    geom_t g;

    note("Smallest legal blocks at full width, four block rows, back to back");
    g = make_geom(256, 12, 64, 4, 1, 3);
    setup_all(g, 1, 1, 2, 16);
    add_frame(g, 3);
    wait_idle();

    note("Partial last block row and column, and a line that leaves a partial group");
    g = make_geom(70, 27, 8, 4, 2, 6);
    setup_all(g, 2, -1, 1, 32);
    add_frame(g, 3);
    wait_idle();

    note("Every class at full weight, with extreme table words");
    setup_all(g, 0, 2, 0, 1);
    for (int cls = 0; cls < class_count; cls++) begin
      hold_sof = 1'b1;
      program_flat_templates(cls == 0 ? 255 : 0, cls == 1 ? 255 : 0, cls == 2 ? 255 : 0);
      reg_write(ADDR_CTRL, 1);
      add_frame(g, 3);
      release_sof();
      wait_idle();
    end
    hold_sof = 1'b1;
    program_flat_templates(100, 100, 255);
    reg_write(ADDR_CTRL, 1);
    add_frame(g, 3);
    release_sof();
    wait_idle();

    note("Programming changed between back-to-back frames: templates, filter strength, grid narrowed and widened");
    g = make_geom(64, 16, 16, 4, 1, 4);
    setup_all(g, 1, 1, 2, 64);
    add_frame(g, 9);
    for (int change = 0; change < 3 + no_unroll; change++) begin
      longint unsigned frames;
      wait_sof_count(sof_accepted + 2);
      frames = sof_accepted;
      case (change)
        0: begin
          program_templates(2);
          reg_write(ADDR_FILTER, 0);
        end
        1: begin
          reg_write(ADDR_GRID, (3 << 8) | 3);
          reg_write(ADDR_BLOCK, (4 << 16) | 4);
          reg_write(ADDR_STEP, step_word(make_geom(64, 16, 4, 4, 4, 4)));
        end
        default: begin
          program_geom(g);
          program_templates(1);
          reg_write(ADDR_FILTER, 4);
        end
      endcase
      reg_write(ADDR_CTRL, 1);
      if (sof_accepted != frames) fail("update group not finished within one frame");
    end
    wait_idle();
    check_status();

    note("Largest grid, four beats a block column, back to back");
    g = make_geom(288, 64, 64, 32, 1, 2);
    setup_all(g, 1, -1, 1, 16);
    add_frame(g, 3);
    wait_idle();
    check_status();
  endtask

  // Main sequence
  initial begin
    model = new();
    hsel = 1'b0;
    htrans = IDLE;
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(6);
    @(negedge hclk);
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
    wait_hclk(8);
    wait_pix(300);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "bus": run_bus();
      "race": run_update_race();
      "resets": run_resets();
      "minreset": run_min_reset();
      "malformed": run_malformed();
      "grid": run_grid();
      "random": run_random();
      "testmode": run_test_mode();
      "idle": run_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    check_outputs();
    if (actions.size() != 0) flush_model();
    if (model.expected_count() != 0) fail($sformatf("%0d expected beats never came out", model.expected_count()));
    $display("checked %0d output beats, %0d pixel resets, %0.1f us", checked_beats, pixel_resets, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
