// Programming, status and table access registers in pix_clk.
// A bus write lands in the programming registers only. CTRL.UPDATE marks the
// group pending, and the next sof_take copies it into the committed copy cfg,
// so cfg_next shows what a start of frame taken now would use. Table accesses
// are passed to the lanes and answered when they reply.
module mce_regs
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  input  logic        sof_take,
  output mce_cfg_t    cfg_next,
  output mce_cfg_t    cfg,

  input  logic        bad_frame,
  input  logic        frame_active,
  input  logic        frame_valid,

  output logic        table_req,
  output logic        table_write,
  output logic [1:0]  table_class,
  output logic [5:0]  table_entry,
  output logic [27:0] table_wdata,
  input  logic        table_ack,
  input  logic        table_error,
  input  logic [27:0] table_rdata
);

  localparam int TEMPLATE_WORDS = 4 * NUM_CLASSES;
  localparam int INDEX_BITS = $clog2(TEMPLATE_WORDS);
  localparam logic [4:0] TEMPLATE_LIMIT = 5'(TEMPLATE_WORDS);
  localparam logic [2:0] CLASS_LIMIT = 3'(NUM_CLASSES);

  // Programming group
  logic [11:0] line_beats_q;
  logic [12:0] frame_lines_q;
  logic [5:0]  cols_m1_q;
  logic [4:0]  rows_m1_q;
  logic [7:0]  block_w_q;
  logic [7:0]  block_h_q;
  logic [15:0] h_step_q;
  logic [15:0] v_step_q;
  logic [2:0]  filter_shift_q;
  logic [31:0] min_mass_q;
  logic [31:0] template_q [TEMPLATE_WORDS];

  mce_cfg_t programming;
  mce_cfg_t committed_q;
  logic     pending_q;
  logic     bad_frame_q;

  logic        write;
  logic        is_table;
  logic        is_template;
  logic [3:0]  template_index;
  logic        mapped;
  logic        program_write;
  logic        commit;
  logic [31:0] read_data;

  logic        table_access;
  logic        waiting_q;
  logic        reg_ack_q;
  logic        reg_error_q;
  logic [31:0] reg_rdata_q;
  logic        table_req_q;
  logic        table_write_q;
  logic [1:0]  table_class_q;
  logic [5:0]  table_entry_q;
  logic [27:0] table_wdata_q;
  logic        answer;

  // Decode
  assign write = reg_req & reg_write;
  assign is_table = (reg_addr[11:10] == 2'b01) && ({1'b0, reg_addr[9:8]} < CLASS_LIMIT)
                    && (reg_addr[1:0] == 2'b00);
  assign template_index = reg_addr[5:2];
  assign is_template = (reg_addr[11:6] == 6'b000001) && (reg_addr[1:0] == 2'b00)
                       && ({1'b0, template_index} < TEMPLATE_LIMIT);

  assign program_write = write && ((reg_addr >= ADDR_LINE_BEATS && reg_addr <= ADDR_MIN_MASS
                                    && reg_addr[1:0] == 2'b00) || is_template);

  // Programming registers, one gated bank per word
  mce_regs_word #(
    .WIDTH(12),
    .RESET(12'd960)
  ) u_line_beats (
    .clk      (clk),
    .bus_rst_n(bus_rst_n),
    .scan_en  (scan_en),
    .load     (write && reg_addr == ADDR_LINE_BEATS),
    .d        (reg_wdata[11:0]),
    .q        (line_beats_q)
  );

  mce_regs_word #(
    .WIDTH(13),
    .RESET(13'd1080)
  ) u_frame_lines (
    .clk      (clk),
    .bus_rst_n(bus_rst_n),
    .scan_en  (scan_en),
    .load     (write && reg_addr == ADDR_FRAME_LINES),
    .d        (reg_wdata[12:0]),
    .q        (frame_lines_q)
  );

  mce_regs_word #(
    .WIDTH(11),
    .RESET({5'd29, 6'd59})
  ) u_grid (
    .clk      (clk),
    .bus_rst_n(bus_rst_n),
    .scan_en  (scan_en),
    .load     (write && reg_addr == ADDR_GRID),
    .d        ({reg_wdata[12:8], reg_wdata[5:0]}),
    .q        ({rows_m1_q, cols_m1_q})
  );

  mce_regs_word #(
    .WIDTH(16),
    .RESET({8'd36, 8'd4})
  ) u_block (
    .clk      (clk),
    .bus_rst_n(bus_rst_n),
    .scan_en  (scan_en),
    .load     (write && reg_addr == ADDR_BLOCK),
    .d        ({reg_wdata[23:16], reg_wdata[7:0]}),
    .q        ({block_h_q, block_w_q})
  );

  mce_regs_word #(
    .WIDTH(32),
    .RESET(32'h071C_0800)
  ) u_step (
    .clk      (clk),
    .bus_rst_n(bus_rst_n),
    .scan_en  (scan_en),
    .load     (write && reg_addr == ADDR_STEP),
    .d        (reg_wdata),
    .q        ({v_step_q, h_step_q})
  );

  mce_regs_word #(
    .WIDTH(3),
    .RESET(3'd3)
  ) u_filter_shift (
    .clk      (clk),
    .bus_rst_n(bus_rst_n),
    .scan_en  (scan_en),
    .load     (write && reg_addr == ADDR_FILTER),
    .d        (reg_wdata[2:0]),
    .q        (filter_shift_q)
  );

  mce_regs_word #(
    .WIDTH(32),
    .RESET(32'h0000_1000)
  ) u_min_mass (
    .clk      (clk),
    .bus_rst_n(bus_rst_n),
    .scan_en  (scan_en),
    .load     (write && reg_addr == ADDR_MIN_MASS),
    .d        (reg_wdata),
    .q        (min_mass_q)
  );

  for (genvar word = 0; word < TEMPLATE_WORDS; word++) begin : g_template
    mce_regs_word #(
      .WIDTH(32),
      .RESET(32'd0)
    ) u_word (
      .clk      (clk),
      .bus_rst_n(bus_rst_n),
      .scan_en  (scan_en),
      .load     (write && is_template && template_index == 4'(word)),
      .d        (reg_wdata),
      .q        (template_q[word])
    );
  end

  // Word 4 c + j holds bins 4 j to 4 j + 3 of class c, lowest bin in the low byte
  logic [32*TEMPLATE_WORDS-1:0] template_flat;

  always_comb begin
    for (int word = 0; word < TEMPLATE_WORDS; word++) begin
      template_flat[32*word +: 32] = template_q[word];
    end
  end

  always_comb begin
    programming = '0;
    programming.line_beats = line_beats_q;
    programming.frame_lines = frame_lines_q;
    programming.cols_m1 = cols_m1_q;
    programming.rows_m1 = rows_m1_q;
    programming.block_w = block_w_q;
    programming.block_h = block_h_q;
    programming.h_step = h_step_q;
    programming.v_step = v_step_q;
    programming.filter_shift = filter_shift_q;
    programming.min_mass = min_mass_q;
    programming.templates = template_flat;
  end

  // Update bit and commit. A commit takes the values from before any write in
  // the same cycle, and an UPDATE write in that cycle sets the bit again.
  assign commit = sof_take & pending_q;

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      pending_q <= 1'b1;
    end else if (write && reg_addr == ADDR_CTRL && reg_wdata[0]) begin
      pending_q <= 1'b1;
    end else if (program_write || sof_take) begin
      pending_q <= 1'b0;
    end
  end

  // The committed copy has no reset, so that neither reset disturbs a frame in
  // flight. The bus reset sets UPDATE, and the defaults are committed with the
  // next start of frame.
  logic commit_clk;

  mce_clock_gate u_gate_commit (
    .clk    (clk),
    .enable (commit),
    .scan_en(scan_en),
    .gclk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed_q <= programming;
  end

  assign cfg = committed_q;
  assign cfg_next = pending_q ? programming : committed_q;

  // Sticky bad frame, set wins over clear
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      bad_frame_q <= 1'b0;
    end else if (bad_frame) begin
      bad_frame_q <= 1'b1;
    end else if (write && reg_addr == ADDR_STATUS && reg_wdata[0]) begin
      bad_frame_q <= 1'b0;
    end
  end

  // Read mux
  assign mapped = (reg_addr <= ADDR_MIN_MASS && reg_addr[1:0] == 2'b00) || is_template;

  always_comb begin
    case (reg_addr)
      ADDR_CTRL: read_data = {31'd0, pending_q};
      ADDR_STATUS: read_data = {29'd0, frame_valid, frame_active, bad_frame_q};
      ADDR_LINE_BEATS: read_data = {20'd0, line_beats_q};
      ADDR_FRAME_LINES: read_data = {19'd0, frame_lines_q};
      ADDR_GRID: read_data = {19'd0, rows_m1_q, 2'b00, cols_m1_q};
      ADDR_BLOCK: read_data = {8'd0, block_h_q, 8'd0, block_w_q};
      ADDR_STEP: read_data = {v_step_q, h_step_q};
      ADDR_FILTER: read_data = {29'd0, filter_shift_q};
      ADDR_MIN_MASS: read_data = min_mass_q;
      default: read_data = is_template ? template_q[template_index[INDEX_BITS-1:0]] : 32'd0;
    endcase
  end

  // Table requests to the lanes
  assign table_access = reg_req & is_table;

  logic table_clk;

  mce_clock_gate u_gate_table (
    .clk    (clk),
    .enable (table_access),
    .scan_en(scan_en),
    .gclk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_write_q <= reg_write;
    table_class_q <= reg_addr[9:8];
    table_entry_q <= reg_addr[7:2];
    table_wdata_q <= reg_wdata[27:0];
  end

  // Answer to the bridge
  assign answer = (reg_req & ~is_table) | (waiting_q & table_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_req_q <= 1'b0;
      waiting_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      table_req_q <= table_access;
      reg_ack_q <= answer;
      if (table_access) begin
        waiting_q <= 1'b1;
      end else if (table_ack) begin
        waiting_q <= 1'b0;
      end
    end
  end

  logic answer_clk;

  mce_clock_gate u_gate_answer (
    .clk    (clk),
    .enable (answer),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (waiting_q) begin
      reg_error_q <= table_error;
      reg_rdata_q <= {4'h0, table_rdata};
    end else begin
      reg_error_q <= ~mapped;
      reg_rdata_q <= read_data;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_error = reg_error_q;
  assign reg_rdata = reg_rdata_q;

  assign table_req = table_req_q;
  assign table_write = table_write_q;
  assign table_class = table_class_q;
  assign table_entry = table_entry_q;
  assign table_wdata = table_wdata_q;

endmodule
