// Weight upsampler. Block rows of filter states are fetched from the frame's state memory into three
// line buffers (tagged by bank and row), and each beat takes a window of three block columns from the
// two rows around its line, interpolated vertically and then horizontally for each of its two pixels.
// The window's first columns for the next line are loaded while the current line streams, and the
// rows after the current pair (or rows 0 and 1 of the next frame) are fetched ahead, so lines follow
// each other without a gap. upsample_ready drops only when a beat's columns are not there in time.
module mce_upsample
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  logic in_valid,
  input  logic [61:0] in_beat,
  input  logic beat_take,
  input  logic pipe_advance,
  input  mce_cfg_t cfg_next,
  input  logic next_bank,
  input  logic next_valid,
  output logic upsample_ready,

  output logic up_read_req,
  output logic up_read_bank,
  output logic [10:0] up_read_addr,
  input  logic up_read_grant,
  input  logic up_read_valid,
  input  logic [38:0] up_read_data,

  output logic up_valid,
  output logic [61:0] up_beat,
  output logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights0,
  output logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights1
);

  localparam int NC = NUM_CLASSES;
  localparam int WL = WEIGHT_BITS;
  localparam int WF = STATE_BITS;
  localparam int WW = NC * WL;
  localparam int PW = 24;

  typedef logic signed [PW-1:0] position_t;

  // Column and fraction of a position, clamped at the first and last block
  function automatic logic [5:0] column_of(input position_t position, input logic [5:0] last);
    if (position[PW-1]) begin
      return 6'd0;
    end else if (position[22:16] >= {1'b0, last}) begin
      return last;
    end else begin
      return position[21:16];
    end
  endfunction

  function automatic logic [7:0] fraction_of(input position_t position, input logic [6:0] last);
    if (position[PW-1] || position[22:16] >= last) begin
      return 8'd0;
    end else begin
      return position[15:8];
    end
  endfunction

  function automatic logic [4:0] row_of(input position_t position, input logic [4:0] last);
    if (position[PW-1]) begin
      return 5'd0;
    end else if (position[22:16] >= {2'b0, last}) begin
      return last;
    end else begin
      return position[20:16];
    end
  endfunction

  // Positions stop growing past the last block, where they clamp anyway
  function automatic position_t advance(input position_t position, input logic [16:0] step, input logic far);
    return position + (PW'(step) & {PW{position[PW-1] | ~far}});
  endfunction

  // Waiting beat
  logic in_sof;
  logic in_eol;
  logic sof_take;

  assign in_sof = in_beat[60];
  assign in_eol = in_beat[61];
  assign sof_take = beat_take & in_sof;

  // Line-start positions of a frame programmed with H_STEP
  logic [15:0] next_h;
  logic [15:0] next_v;
  position_t next_base_h;
  position_t next_p0_beat1;
  position_t next_p0_beat2;
  position_t next_p1_beat0;
  position_t next_p1_beat1;
  position_t next_p1_beat2;
  position_t next_pv_line1;

  assign next_h = cfg_next.h_step;
  assign next_v = cfg_next.v_step;
  assign next_base_h = PW'({1'b0, next_h[15:1]}) - PW'(32768);
  assign next_p0_beat1 = next_base_h + PW'({next_h, 1'b0});
  assign next_p0_beat2 = next_base_h + PW'({next_h, 2'b0});
  assign next_p1_beat0 = next_base_h + PW'(next_h);
  assign next_p1_beat1 = next_base_h + PW'({next_h, 1'b0}) + PW'(next_h);
  assign next_p1_beat2 = next_base_h + PW'({next_h, 2'b0}) + PW'(next_h);
  assign next_pv_line1 = PW'({1'b0, next_v[15:1]}) - PW'(32768) + PW'(next_v);

  // Frame settings, loaded with the start of frame
  logic gclk_frame;
  logic valid_q;
  logic bank_q;
  logic [5:0] cols_q;
  logic [4:0] rows_q;
  logic [12:0] lines_q;
  logic [16:0] h_double_q;
  logic [15:0] v_step_q;
  position_t start_p0_beat1_q;
  position_t start_p0_beat2_q;
  position_t start_p1_beat1_q;
  position_t start_p1_beat2_q;
  logic [7:0] start_fh1_q;
  logic [7:0] next_fh1;

  assign next_fh1 = fraction_of(next_p1_beat0, {1'b0, cfg_next.cols_m1});

  mce_clock_gate u_gate_frame (
    .clk    (clk),
    .enable (sof_take | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_frame)
  );

  always_ff @(posedge gclk_frame) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      bank_q <= 1'b0;
      cols_q <= '0;
      rows_q <= '0;
      lines_q <= '0;
      h_double_q <= '0;
      v_step_q <= '0;
      start_p0_beat1_q <= '0;
      start_p0_beat2_q <= '0;
      start_p1_beat1_q <= '0;
      start_p1_beat2_q <= '0;
      start_fh1_q <= '0;
    end else begin
      valid_q <= next_valid;
      bank_q <= next_bank;
      cols_q <= cfg_next.cols_m1;
      rows_q <= cfg_next.rows_m1;
      lines_q <= cfg_next.frame_lines;
      h_double_q <= {next_h, 1'b0};
      v_step_q <= next_v;
      start_p0_beat1_q <= next_p0_beat1;
      start_p0_beat2_q <= next_p0_beat2;
      start_p1_beat1_q <= next_p1_beat1;
      start_p1_beat2_q <= next_p1_beat2;
      start_fh1_q <= next_fh1;
    end
  end

  // Line buffer words: top row in the low half, bottom row in the high half
  typedef logic [2*WW-1:0] pair_t;

  // Position of the stream
  logic gclk_take;
  logic first_q;
  logic line_start;
  position_t p0_q;
  position_t p0_next_q;
  position_t p1_q;
  position_t p1_next_q;
  position_t pv_next_q;
  logic [12:0] line_q;
  logic [7:0] fv_q;
  logic [5:0] base_q;
  logic shift_q;
  logic [5:0] base_after;

  assign line_start = in_sof | first_q;
  assign base_after = shift_q ? base_q + 6'd1 : base_q;

  // Next line's rows
  logic [4:0] line_top;
  logic [4:0] line_bottom;
  logic [7:0] line_fv;

  assign line_top = row_of(pv_next_q, rows_q);
  assign line_bottom = (line_top == rows_q) ? line_top : line_top + 5'd1;
  assign line_fv = fraction_of(pv_next_q, {2'b0, rows_q});

  // Window of the current line and the start window of the next one
  pair_t window_q [3];
  pair_t ahead_q;
  pair_t start_q [3];
  logic [1:0] current_top_q;
  logic [1:0] current_bottom_q;
  logic current_alone_q;
  logic ahead_valid_q;
  logic start_valid_q;
  logic start_bank_q;
  logic [4:0] start_top_q;
  logic [4:0] start_bottom_q;
  logic [1:0] start_top_buffer_q;
  logic [1:0] start_bottom_buffer_q;

  mce_clock_gate u_gate_take (
    .clk    (clk),
    .enable (beat_take | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_take)
  );

  always_ff @(posedge gclk_take) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      p0_q <= '0;
      p0_next_q <= '0;
      p1_q <= '0;
      p1_next_q <= '0;
      pv_next_q <= '0;
      line_q <= '0;
      fv_q <= '0;
      base_q <= '0;
      shift_q <= 1'b0;
      current_top_q <= '0;
      current_bottom_q <= '0;
      current_alone_q <= 1'b0;
    end else begin
      first_q <= in_eol;
      if (line_start) begin
        p0_q <= in_sof ? next_p0_beat1 : start_p0_beat1_q;
        p0_next_q <= in_sof ? next_p0_beat2 : start_p0_beat2_q;
        p1_q <= in_sof ? next_p1_beat1 : start_p1_beat1_q;
        p1_next_q <= in_sof ? next_p1_beat2 : start_p1_beat2_q;
        pv_next_q <= in_sof ? next_pv_line1 : advance(pv_next_q, {1'b0, v_step_q}, pv_next_q[21]);
        line_q <= in_sof ? 13'd1 : line_q + 13'(~&line_q);
        fv_q <= in_sof ? 8'd0 : line_fv;
        base_q <= '0;
        shift_q <= 1'b0;
        current_top_q <= start_top_buffer_q;
        current_bottom_q <= start_bottom_buffer_q;
        current_alone_q <= start_top_q == start_bottom_q;
      end else begin
        p0_q <= p0_next_q;
        p0_next_q <= advance(p0_next_q, h_double_q, p0_next_q[22]);
        p1_q <= p1_next_q;
        p1_next_q <= advance(p1_next_q, h_double_q, p1_next_q[22]);
        base_q <= base_after;
        shift_q <= column_of(p0_next_q, cols_q) != base_after;
      end
    end
  end

  logic gclk_window;

  mce_clock_gate u_gate_window (
    .clk    (clk),
    .enable ((beat_take & (line_start | shift_q)) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_window)
  );

  always_ff @(posedge gclk_window) begin
    window_q[0] <= line_start ? start_q[0] : window_q[1];
    window_q[1] <= line_start ? start_q[1] : window_q[2];
    window_q[2] <= line_start ? start_q[2] : ahead_q;
  end

  // Columns of the waiting beat
  pair_t beat_column [3];
  logic [7:0] beat_fv;
  logic [7:0] beat_fh0;
  logic [7:0] beat_fh1;
  logic beat_step1;
  logic beat_zero;

  always_comb begin
    if (line_start) begin
      beat_column = start_q;
      beat_fv = in_sof ? 8'd0 : line_fv;
      beat_fh0 = 8'd0;
      beat_fh1 = in_sof ? next_fh1 : start_fh1_q;
      beat_step1 = 1'b0;
    end else begin
      beat_column[0] = shift_q ? window_q[1] : window_q[0];
      beat_column[1] = shift_q ? window_q[2] : window_q[1];
      beat_column[2] = shift_q ? ahead_q : window_q[2];
      beat_fv = fv_q;
      beat_fh0 = fraction_of(p0_q, {1'b0, cols_q});
      beat_fh1 = fraction_of(p1_q, {1'b0, cols_q});
      beat_step1 = column_of(p1_q, cols_q) != column_of(p0_q, cols_q);
    end
    beat_zero = in_sof ? ~next_valid : ~valid_q;
  end

  // Identity of the rows a line starts from
  logic [10:0] sof_identity;
  logic [10:0] guess_identity;
  logic [10:0] line_identity;
  logic [10:0] start_identity;
  logic [10:0] target_identity;
  logic [4:0] row1;
  logic waiting_start;

  assign row1 = (rows_q == 5'd0) ? 5'd0 : 5'd1;
  assign sof_identity = {next_bank, 5'd0, row1};
  assign guess_identity = {~bank_q, 5'd0, row1};
  assign line_identity = {bank_q, line_top, line_bottom};
  assign start_identity = {start_bank_q, start_top_q, start_bottom_q};
  assign waiting_start = in_valid & line_start;

  always_comb begin
    if (waiting_start) begin
      target_identity = in_sof ? sof_identity : line_identity;
    end else if (line_q == lines_q) begin
      target_identity = guess_identity;
    end else begin
      target_identity = line_identity;
    end
  end

  // Readiness of the waiting beat. The line check is registered and cleared whenever its inputs move.
  logic line_ok_q;
  logic start_valid_d;
  logic sof_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ok_q <= 1'b0;
    end else begin
      line_ok_q <= start_valid_q & start_valid_d & (start_identity == line_identity) & ~(beat_take & line_start);
    end
  end

  assign sof_ok = ~next_valid | (start_valid_q & (start_identity == sof_identity));

  always_comb begin
    if (in_sof) begin
      upsample_ready = sof_ok;
    end else if (!valid_q) begin
      upsample_ready = 1'b1;
    end else if (first_q) begin
      upsample_ready = line_ok_q;
    end else begin
      upsample_ready = ~shift_q | ahead_valid_q;
    end
  end

  // Rows wanted next, registered for the fetch and the start-window loader
  logic [10:0] target_q;
  logic waiting_q;
  logic [1:0] extra_valid_q;
  logic [5:0] extra_row_q [2];
  logic [1:0] extra_valid;
  logic [5:0] extra_row [2];
  logic [4:0] target_after;

  assign target_after = target_identity[9:5] + 5'd2;

  always_comb begin
    extra_valid = 2'b00;
    extra_row[0] = {~bank_q, 5'd0};
    extra_row[1] = {~bank_q, row1};
    if (current_alone_q) begin
      extra_valid = 2'b11;
    end else if (target_identity[10] == bank_q && target_identity[9:5] < rows_q - 5'd1 && rows_q != 5'd0) begin
      extra_valid = 2'b01;
      extra_row[0] = {bank_q, target_after};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_q <= '0;
      waiting_q <= 1'b0;
      extra_valid_q <= '0;
      extra_row_q[0] <= '0;
      extra_row_q[1] <= '0;
    end else begin
      target_q <= target_identity;
      waiting_q <= waiting_start & ~beat_take;
      extra_valid_q <= extra_valid;
      extra_row_q <= extra_row;
    end
  end

  // Line buffer tags
  logic [2:0] tag_valid_q;
  logic [5:0] tag_q [3];
  logic [5:0] target_top_row;
  logic [5:0] target_bottom_row;
  logic [2:0] match_top;
  logic [2:0] match_bottom;
  logic [2:0] match_extra0;
  logic [2:0] match_extra1;
  logic [2:0] protect;
  logic [1:0] found_top;
  logic [1:0] found_bottom;

  assign target_top_row = {target_q[10], target_q[9:5]};
  assign target_bottom_row = {target_q[10], target_q[4:0]};

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      match_top[b] = tag_valid_q[b] && tag_q[b] == target_top_row;
      match_bottom[b] = tag_valid_q[b] && tag_q[b] == target_bottom_row;
      match_extra0[b] = tag_valid_q[b] && tag_q[b] == extra_row_q[0] && extra_valid_q[0];
      match_extra1[b] = tag_valid_q[b] && tag_q[b] == extra_row_q[1] && extra_valid_q[1];
      protect[b] = match_top[b] | match_bottom[b];
      if (!waiting_q) begin
        protect[b] = protect[b] | match_extra0[b] | match_extra1[b] | (current_top_q == 2'(b)) | (current_bottom_q == 2'(b));
      end
    end
    found_top = match_top[0] ? 2'd0 : (match_top[1] ? 2'd1 : 2'd2);
    found_bottom = match_bottom[0] ? 2'd0 : (match_bottom[1] ? 2'd1 : 2'd2);
  end

  // Row fetch from the frame memory
  logic fetch_busy_q;
  logic fetch_request_q;
  logic fetch_discard_q;
  logic [1:0] fetch_buffer_q;
  logic fetch_bank_q;
  logic [4:0] fetch_row_q;
  logic [5:0] fetch_column_q;
  logic [5:0] fetch_last_q;
  logic [5:0] granted_column_q;
  logic fetch_start;
  logic [5:0] fetch_want;
  logic [1:0] victim;
  logic victim_found;
  logic want_found;

  always_comb begin
    want_found = 1'b1;
    fetch_want = target_top_row;
    if (match_top == 3'b000) begin
      fetch_want = target_top_row;
    end else if (match_bottom == 3'b000) begin
      fetch_want = target_bottom_row;
    end else if (extra_valid_q[0] && match_extra0 == 3'b000) begin
      fetch_want = extra_row_q[0];
    end else if (extra_valid_q[1] && match_extra1 == 3'b000) begin
      fetch_want = extra_row_q[1];
    end else begin
      want_found = 1'b0;
    end
    victim_found = 1'b1;
    if (!protect[0]) begin
      victim = 2'd0;
    end else if (!protect[1]) begin
      victim = 2'd1;
    end else if (!protect[2]) begin
      victim = 2'd2;
    end else begin
      victim = 2'd0;
      victim_found = 1'b0;
    end
  end

  assign fetch_start = ~fetch_busy_q & want_found & victim_found;

  assign up_read_req = fetch_request_q;
  assign up_read_bank = fetch_bank_q;
  assign up_read_addr = {fetch_row_q, fetch_column_q};

  // Fetched words wait one cycle in a register, then go to the line buffer
  logic gclk_fill;
  logic fill_valid_q;
  logic fill_last_q;
  logic [5:0] fill_column_q;
  logic [27:0] fill_word_q;
  logic [27:0] quantized;
  logic fetch_done;

  always_comb begin
    quantized = '0;
    for (int c = 0; c < NC; c++) begin
      quantized[c*WL +: WL] = up_read_data[c*WF + (WF - WL) +: WL];
    end
  end

  mce_clock_gate u_gate_fill (
    .clk    (clk),
    .enable (up_read_valid | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_fill)
  );

  always_ff @(posedge gclk_fill) begin
    fill_word_q <= quantized;
    fill_column_q <= granted_column_q;
  end

  assign fetch_done = fill_valid_q & fill_last_q;

  logic gclk_fetch;

  mce_clock_gate u_gate_fetch (
    .clk    (clk),
    .enable (fetch_start | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_fetch)
  );

  always_ff @(posedge gclk_fetch) begin
    if (!rst_n) begin
      fetch_buffer_q <= '0;
      fetch_bank_q <= 1'b0;
      fetch_row_q <= '0;
      fetch_last_q <= '0;
    end else begin
      fetch_buffer_q <= victim;
      fetch_bank_q <= fetch_want[5];
      fetch_row_q <= fetch_want[4:0];
      fetch_last_q <= cols_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy_q <= 1'b0;
      fetch_request_q <= 1'b0;
      fetch_discard_q <= 1'b0;
      fetch_column_q <= '0;
      granted_column_q <= '0;
      fill_valid_q <= 1'b0;
      fill_last_q <= 1'b0;
    end else begin
      fill_valid_q <= up_read_valid & fetch_busy_q;
      fill_last_q <= granted_column_q == fetch_last_q;
      if (fetch_start) begin
        fetch_busy_q <= 1'b1;
        fetch_request_q <= 1'b1;
        fetch_discard_q <= sof_take;
        fetch_column_q <= '0;
      end else begin
        if (fetch_request_q && up_read_grant) begin
          granted_column_q <= fetch_column_q;
          if (fetch_column_q == fetch_last_q) begin
            fetch_request_q <= 1'b0;
          end else begin
            fetch_column_q <= fetch_column_q + 6'd1;
          end
        end
        if (fetch_done) begin
          fetch_busy_q <= 1'b0;
        end
        if (sof_take) begin
          fetch_discard_q <= 1'b1;
        end
      end
    end
  end

  // Tags: a start of frame keeps only rows 0 and 1 of its own memory, because the filter may
  // since have rewritten any other row that a buffer holds
  for (genvar b = 0; b < 3; b++) begin : g_tag
    logic gclk_tag;
    logic [5:0] row_q;

    assign tag_q[b] = row_q;

    mce_clock_gate u_gate_tag (
      .clk    (clk),
      .enable ((fetch_done & fetch_buffer_q == 2'(b)) | ~rst_n),
      .scan_en(scan_en),
      .gclk   (gclk_tag)
    );

    always_ff @(posedge gclk_tag) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= {fetch_bank_q, fetch_row_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (fetch_start && victim == 2'(b)) begin
          tag_valid_q[b] <= 1'b0;
        end else if (fetch_done && fetch_buffer_q == 2'(b)) begin
          tag_valid_q[b] <= ~fetch_discard_q & ~sof_take;
        end else if (sof_take && !(tag_q[b][5] == next_bank && tag_q[b][4:1] == 4'd0)) begin
          tag_valid_q[b] <= 1'b0;
        end
      end
    end
  end

  // Line buffer ports: fill write first, then the window refill, then the start-window load
  logic refill_pending_q;
  logic refill_flight_q;
  logic [5:0] refill_column_q;
  logic refill_issue;
  logic [2:0] refill_use;

  logic load_busy_q;
  logic [1:0] load_column_q;
  logic load_flight_q;
  logic [1:0] load_slot_q;
  logic [10:0] load_identity_q;
  logic [1:0] load_top_q;
  logic [1:0] load_bottom_q;
  logic load_issue;
  logic load_start;
  logic load_abort;
  logic load_finish;
  logic [2:0] load_use;
  logic [2:0] fill_use;
  logic [5:0] load_address;

  logic [2:0] buffer_ce;
  logic [2:0] buffer_we;
  logic [5:0] buffer_addr [3];
  logic [27:0] buffer_rdata [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      fill_use[b] = fill_valid_q && fetch_buffer_q == 2'(b);
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      refill_use[b] = current_top_q == 2'(b) || (!current_alone_q && current_bottom_q == 2'(b));
    end
  end

  assign refill_issue = refill_pending_q & ((refill_use & fill_use) == 3'b000);

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      load_use[b] = load_top_q == 2'(b) || (load_identity_q[9:5] != load_identity_q[4:0] && load_bottom_q == 2'(b));
    end
  end

  assign load_issue = load_busy_q & ~load_abort & (load_column_q != 2'd3) & ((load_use & (fill_use | (refill_issue ? refill_use : 3'b000))) == 3'b000);
  assign load_address = ({4'd0, load_column_q} > cols_q) ? cols_q : {4'd0, load_column_q};

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      buffer_ce[b] = fill_use[b] | (refill_issue & refill_use[b]) | (load_issue & load_use[b]);
      buffer_we[b] = fill_use[b];
      if (fill_use[b]) begin
        buffer_addr[b] = fill_column_q;
      end else if (refill_issue && refill_use[b]) begin
        buffer_addr[b] = refill_column_q;
      end else begin
        buffer_addr[b] = load_address;
      end
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_line
    mce_sram_64x28 u_line (
      .clk      (clk),
      .test_mode(test_mode),
      .ce       (buffer_ce[l]),
      .we       (buffer_we[l]),
      .addr     (buffer_addr[l]),
      .wdata    (fill_word_q),
      .rdata    (buffer_rdata[l])
    );
  end

  // Window refill
  logic restart_window;
  logic gclk_ahead;
  logic [5:0] refill_next;
  logic [6:0] refill_far;
  logic [5:0] line_cols;

  assign line_cols = in_sof ? cfg_next.cols_m1 : cols_q;

  assign restart_window = beat_take & (line_start | shift_q);
  assign refill_far = {1'b0, base_after} + 7'd3;
  assign refill_next = line_start ? {4'd0, line_cols[1:0] | {2{|line_cols[5:2]}}}
                                  : ((refill_far > {1'b0, cols_q}) ? cols_q : refill_far[5:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pending_q <= 1'b0;
      refill_flight_q <= 1'b0;
      refill_column_q <= '0;
      ahead_valid_q <= 1'b0;
    end else if (restart_window) begin
      refill_pending_q <= 1'b1;
      refill_flight_q <= 1'b0;
      refill_column_q <= refill_next;
      ahead_valid_q <= 1'b0;
    end else begin
      if (refill_issue) begin
        refill_pending_q <= 1'b0;
      end
      refill_flight_q <= refill_issue;
      if (refill_flight_q) begin
        ahead_valid_q <= 1'b1;
      end
    end
  end

  mce_clock_gate u_gate_ahead (
    .clk    (clk),
    .enable ((refill_flight_q & ~restart_window) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_ahead)
  );

  always_ff @(posedge gclk_ahead) begin
    ahead_q[WW-1:0] <= buffer_rdata[current_top_q][WW-1:0];
    ahead_q[2*WW-1:WW] <= current_alone_q ? buffer_rdata[current_top_q][WW-1:0] : buffer_rdata[current_bottom_q][WW-1:0];
  end

  // Start-window load
  logic start_match;

  assign start_match = start_valid_q & (start_identity == target_q);
  assign load_start = ~load_busy_q & ~start_match & (match_top != 3'b000) & (match_bottom != 3'b000);
  assign load_abort = load_busy_q & (load_identity_q != target_q);
  assign load_finish = load_flight_q & (load_slot_q == 2'd2) & load_busy_q & ~load_abort;

  always_comb begin
    start_valid_d = start_valid_q;
    if (load_finish) begin
      start_valid_d = 1'b1;
    end
    if (load_start) begin
      start_valid_d = 1'b0;
    end
    if (fetch_start && (victim == start_top_buffer_q || victim == start_bottom_buffer_q)) begin
      start_valid_d = 1'b0;
    end
    if (sof_take && !(start_bank_q == next_bank && start_top_q == 5'd0)) begin
      start_valid_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy_q <= 1'b0;
      load_column_q <= '0;
      load_flight_q <= 1'b0;
      load_slot_q <= '0;
      start_valid_q <= 1'b0;
    end else begin
      start_valid_q <= start_valid_d;
      load_flight_q <= load_issue;
      load_slot_q <= load_column_q;
      if (load_issue) begin
        load_column_q <= load_column_q + 2'd1;
      end
      if (load_start) begin
        load_busy_q <= 1'b1;
        load_column_q <= '0;
      end else if (load_abort || load_finish) begin
        load_busy_q <= 1'b0;
      end
    end
  end

  logic gclk_load;
  logic gclk_record;

  mce_clock_gate u_gate_load (
    .clk    (clk),
    .enable (load_start | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_load)
  );

  always_ff @(posedge gclk_load) begin
    if (!rst_n) begin
      load_identity_q <= '0;
      load_top_q <= '0;
      load_bottom_q <= '0;
    end else begin
      load_identity_q <= target_q;
      load_top_q <= found_top;
      load_bottom_q <= found_bottom;
    end
  end

  mce_clock_gate u_gate_record (
    .clk    (clk),
    .enable (load_finish | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_record)
  );

  always_ff @(posedge gclk_record) begin
    if (!rst_n) begin
      start_bank_q <= 1'b0;
      start_top_q <= '0;
      start_bottom_q <= '0;
      start_top_buffer_q <= '0;
      start_bottom_buffer_q <= '0;
    end else begin
      start_bank_q <= load_identity_q[10];
      start_top_q <= load_identity_q[9:5];
      start_bottom_q <= load_identity_q[4:0];
      start_top_buffer_q <= load_top_q;
      start_bottom_buffer_q <= load_bottom_q;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_start
    logic gclk_slot;
    pair_t slot_q;

    assign start_q[s] = slot_q;

    mce_clock_gate u_gate_slot (
      .clk    (clk),
      .enable ((load_flight_q & load_slot_q == 2'(s)) | ~rst_n),
      .scan_en(scan_en),
      .gclk   (gclk_slot)
    );

    always_ff @(posedge gclk_slot) begin
      slot_q[WW-1:0] <= buffer_rdata[load_top_q][WW-1:0];
      slot_q[2*WW-1:WW] <= (load_identity_q[9:5] == load_identity_q[4:0]) ? buffer_rdata[load_top_q][WW-1:0]
                                                                               : buffer_rdata[load_bottom_q][WW-1:0];
    end
  end

  // Pipeline clock
  logic gclk_pipe;

  mce_clock_gate u_gate_pipe (
    .clk    (clk),
    .enable (pipe_advance | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_pipe)
  );

  // Stage 1: the beat's three columns
  logic s1_valid;
  logic [61:0] s1_beat;
  logic s1_zero;
  logic [7:0] s1_fv;
  logic [7:0] s1_fh0;
  logic [7:0] s1_fh1;
  logic s1_step1;
  pair_t s1_column [3];

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_take;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s1_beat <= in_beat;
    s1_zero <= beat_zero;
    s1_fv <= beat_fv;
    s1_fh0 <= beat_fh0;
    s1_fh1 <= beat_fh1;
    s1_step1 <= beat_step1;
    s1_column <= beat_column;
  end

  // Stage 2: vertical products, split on the fraction bits
  logic s2_valid;
  logic [61:0] s2_beat;
  logic s2_zero;
  logic [7:0] s2_fh0;
  logic [7:0] s2_fh1;
  logic s2_step1;
  logic [WL-1:0] s2_top [3][NC];
  logic signed [WL+4:0] s2_high [3][NC];
  logic signed [WL+4:0] s2_low [3][NC];

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic signed [WL:0] delta_v [3][NC];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < NC; c++) begin
        delta_v[i][c] = $signed({1'b0, s1_column[i][WW+c*WL +: WL]}) - $signed({1'b0, s1_column[i][c*WL +: WL]});
      end
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s2_beat <= s1_beat;
    s2_zero <= s1_zero;
    s2_fh0 <= s1_fh0;
    s2_fh1 <= s1_fh1;
    s2_step1 <= s1_step1;
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < NC; c++) begin
        s2_top[i][c] <= s1_column[i][c*WL +: WL];
        s2_high[i][c] <= delta_v[i][c] * $signed({1'b0, s1_fv[7:4]});
        s2_low[i][c] <= delta_v[i][c] * $signed({1'b0, s1_fv[3:0]});
      end
    end
  end

  // Stage 3: vertically interpolated weights of the three columns
  logic s3_valid;
  logic [61:0] s3_beat;
  logic s3_zero;
  logic [7:0] s3_fh0;
  logic [7:0] s3_fh1;
  logic s3_step1;
  logic [WL-1:0] s3_weight [3][NC];
  logic signed [WL+9:0] vertical [3][NC];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < NC; c++) begin
        vertical[i][c] = $signed({2'b0, s2_top[i][c], 8'd0}) + ((WL+10)'(s2_high[i][c]) <<< 4) + (WL+10)'(s2_low[i][c]);
      end
    end
  end

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s3_beat <= s2_beat;
    s3_zero <= s2_zero;
    s3_fh0 <= s2_fh0;
    s3_fh1 <= s2_fh1;
    s3_step1 <= s2_step1;
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < NC; c++) begin
        s3_weight[i][c] <= vertical[i][c][WL+7:8];
      end
    end
  end

  // Stage 4: horizontal products for each pixel
  logic s4_valid;
  logic [61:0] s4_beat;
  logic s4_zero;
  logic [WL-1:0] s4_left [2][NC];
  logic signed [WL+4:0] s4_high [2][NC];
  logic signed [WL+4:0] s4_low [2][NC];

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  logic [WL-1:0] left [2][NC];
  logic signed [WL:0] delta_h [2][NC];

  always_comb begin
    for (int c = 0; c < NC; c++) begin
      left[0][c] = s3_weight[0][c];
      delta_h[0][c] = $signed({1'b0, s3_weight[1][c]}) - $signed({1'b0, s3_weight[0][c]});
      left[1][c] = s3_step1 ? s3_weight[1][c] : s3_weight[0][c];
      delta_h[1][c] = s3_step1 ? $signed({1'b0, s3_weight[2][c]}) - $signed({1'b0, s3_weight[1][c]}) : delta_h[0][c];
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s4_beat <= s3_beat;
    s4_zero <= s3_zero;
    for (int c = 0; c < NC; c++) begin
      s4_left[0][c] <= left[0][c];
      s4_high[0][c] <= delta_h[0][c] * $signed({1'b0, s3_fh0[7:4]});
      s4_low[0][c] <= delta_h[0][c] * $signed({1'b0, s3_fh0[3:0]});
      s4_left[1][c] <= left[1][c];
      s4_high[1][c] <= delta_h[1][c] * $signed({1'b0, s3_fh1[7:4]});
      s4_low[1][c] <= delta_h[1][c] * $signed({1'b0, s3_fh1[3:0]});
    end
  end

  // Stage 5: pixel weights out
  logic signed [WL+9:0] horizontal [2][NC];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < NC; c++) begin
        horizontal[p][c] = $signed({2'b0, s4_left[p][c], 8'd0}) + ((WL+10)'(s4_high[p][c]) <<< 4) + (WL+10)'(s4_low[p][c]);
      end
    end
  end

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= s4_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    up_beat <= s4_beat;
    for (int c = 0; c < NC; c++) begin
      up_weights0[c*WL +: WL] <= s4_zero ? '0 : horizontal[0][c][WL+7:8];
      up_weights1[c*WL +: WL] <= s4_zero ? '0 : horizontal[1][c][WL+7:8];
    end
  end

endmodule
