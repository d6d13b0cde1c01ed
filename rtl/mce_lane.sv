// One pixel lane: hue index, class tables, weight blend and chroma rotation. The hue of the pixel
// addresses one 64 x 28 table per class, the weighted sum of the table coefficients forms (A', B'), and
// (Cb, Cr) is rotated and scaled by them. Every stage loads on pipe_advance. The bus reaches the tables
// only outside the frame's active window, in a cycle in which the top holds the pipeline.
module mce_lane
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  logic pipe_advance,
  input  mce_cfg_t cfg,

  input  logic up_valid,
  input  logic [PIXEL_BITS-1:0] up_pixel,
  input  logic up_sof,
  input  logic up_eol,
  input  logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights,

  input  logic table_req,
  input  logic table_write,
  input  logic [1:0] table_class,
  input  logic [5:0] table_entry,
  input  logic [27:0] table_wdata,
  output logic table_ack,
  output logic table_error,
  output logic [27:0] table_rdata,
  output logic table_hold,
  output logic frame_active,

  output logic out_valid,
  output logic [PIXEL_BITS-1:0] out_pixel,
  output logic out_sof,
  output logic out_eol
);

  localparam int NC = NUM_CLASSES;
  localparam int WL = WEIGHT_BITS;
  localparam int WW = NC * WL;
  localparam int LOW = (WL + 1) / 2;
  localparam int HIGH = WL - LOW;
  localparam int AW = WL + 17;

  // Pipeline clock
  logic gclk_pipe;

  mce_clock_gate u_gate_pipe (
    .clk    (clk),
    .enable (pipe_advance | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_pipe)
  );

  // Stages 1 and 2: hue index
  logic signed [10:0] in_u;
  logic signed [10:0] in_v;
  logic [5:0] hue2;

  assign in_u = {{2{~up_pixel[19]}}, up_pixel[18:10]};
  assign in_v = {{2{~up_pixel[29]}}, up_pixel[28:20]};

  mce_hue u_hue (
    .clk (gclk_pipe),
    .u   (in_u),
    .v   (in_v),
    .hue6(hue2)
  );

  logic s1_valid;
  logic s1_sof;
  logic s1_eol;
  logic [PIXEL_BITS-1:0] s1_pixel;
  logic [WW-1:0] s1_weights;

  logic s2_valid;
  logic s2_sof;
  logic s2_eol;
  logic [PIXEL_BITS-1:0] s2_pixel;
  logic [WW-1:0] s2_weights;

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= up_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s1_sof <= up_sof;
    s1_eol <= up_eol;
    s1_pixel <= up_pixel;
    s1_weights <= up_weights;
    s2_sof <= s1_sof;
    s2_eol <= s1_eol;
    s2_pixel <= s1_pixel;
    s2_weights <= s1_weights;
  end

  // Neutral share of the pixel
  logic [WL+1:0] weight_sum;
  logic [WL+2:0] remainder;
  logic [WL:0] neutral;

  always_comb begin
    weight_sum = '0;
    for (int c = 0; c < NC; c++) begin
      weight_sum = weight_sum + (WL+2)'(s2_weights[c*WL +: WL]);
    end
  end

  assign remainder = (WL+3)'(1 << WL) - (WL+3)'(weight_sum);
  assign neutral = remainder[WL:0] & {(WL+1){~remainder[WL+2]}};

  // Stage 3: table read in flight
  logic s3_valid;
  logic s3_sof;
  logic s3_eol;
  logic [PIXEL_BITS-1:0] s3_pixel;
  logic [WW-1:0] s3_weights;
  logic [WL:0] s3_neutral;
  logic [5:0] s3_hue;

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s3_sof <= s2_sof;
    s3_eol <= s2_eol;
    s3_pixel <= s2_pixel;
    s3_weights <= s2_weights;
    s3_neutral <= neutral;
    s3_hue <= hue2;
  end

  // Table port
  logic pixel_read;
  logic reread_q;
  logic access_q;
  logic access_done_q;
  logic collide_q;
  logic hold_q;
  logic read_done_q;
  logic accept;

  logic access_write;
  logic [1:0] access_class;
  logic [5:0] access_entry;
  logic [27:0] access_wdata;

  logic [NC-1:0][27:0] table_word;
  logic [5:0] table_addr;

  assign pixel_read = pipe_advance & ~hold_q & s2_valid;
  assign table_addr = access_q ? access_entry : (reread_q ? s3_hue : hue2);

  for (genvar c = 0; c < NC; c++) begin : g_table
    logic select;

    assign select = access_class == 2'(c);

    mce_sram_64x28 u_table (
      .clk      (clk),
      .test_mode(test_mode),
      .ce       ((access_q & select) | pixel_read | reread_q),
      .we       (access_q & access_write & select),
      .addr     (table_addr),
      .wdata    (access_wdata),
      .rdata    (table_word[c])
    );
  end

  // Active window, counted at the table read
  logic active_q;
  logic active_d;
  logic [12:0] line_q;
  logic [12:0] line_d;
  logic [12:0] lines_q;
  logic [12:0] lines_d;
  logic gclk_lines;

  always_comb begin
    active_d = active_q;
    line_d = line_q;
    lines_d = lines_q;
    if (pixel_read && s2_sof) begin
      active_d = 1'b1;
      line_d = '0;
      lines_d = cfg.frame_lines;
    end
    if (pixel_read && s2_eol && active_d) begin
      if (line_d == lines_d - 13'd1) begin
        active_d = 1'b0;
        line_d = '0;
      end else begin
        line_d = line_d + 13'd1;
      end
    end
  end

  mce_clock_gate u_gate_lines (
    .clk    (clk),
    .enable ((pixel_read & s2_sof) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_lines)
  );

  always_ff @(posedge gclk_lines) begin
    if (!rst_n) begin
      lines_q <= '0;
    end else begin
      lines_q <= cfg.frame_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      line_q <= '0;
    end else begin
      active_q <= active_d;
      line_q <= line_d;
    end
  end

  assign frame_active = active_q;

  // Bus access. A request that meets the read of a start of frame beat is performed first, and that
  // beat's word is then read again in a second held cycle, so the new frame sees the access.
  logic gclk_request;
  logic gclk_answer;

  assign accept = table_req & ~active_q;

  mce_clock_gate u_gate_request (
    .clk    (clk),
    .enable (table_req | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_request)
  );

  always_ff @(posedge gclk_request) begin
    access_write <= table_write;
    access_class <= table_class;
    access_entry <= table_entry;
    access_wdata <= table_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      access_done_q <= 1'b0;
      collide_q <= 1'b0;
      reread_q <= 1'b0;
      hold_q <= 1'b0;
      read_done_q <= 1'b0;
      table_ack <= 1'b0;
      table_error <= 1'b0;
    end else begin
      access_q <= accept;
      access_done_q <= access_q;
      collide_q <= accept & pixel_read & s2_sof;
      reread_q <= collide_q;
      hold_q <= accept | collide_q;
      read_done_q <= pixel_read | reread_q;
      table_ack <= (table_req & active_q) | access_done_q;
      table_error <= table_req & active_q;
    end
  end

  assign table_hold = hold_q;

  mce_clock_gate u_gate_answer (
    .clk    (clk),
    .enable ((access_done_q & ~access_write) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_answer)
  );

  always_ff @(posedge gclk_answer) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else begin
      table_rdata <= '0;
      for (int c = 0; c < NC; c++) begin
        if (access_class == 2'(c)) begin
          table_rdata <= table_word[c];
        end
      end
    end
  end

  // Table words are valid only in the cycle after their read, so a stalled beat keeps its copy
  logic gclk_keep;
  logic [NC-1:0][27:0] kept_word;

  mce_clock_gate u_gate_keep (
    .clk    (clk),
    .enable (read_done_q | ~rst_n),
    .scan_en(scan_en),
    .gclk   (gclk_keep)
  );

  always_ff @(posedge gclk_keep) begin
    kept_word <= table_word;
  end

  // Stage 4: table words captured
  logic s4_valid;
  logic s4_sof;
  logic s4_eol;
  logic [PIXEL_BITS-1:0] s4_pixel;
  logic [WW-1:0] s4_weights;
  logic [WL:0] s4_neutral;
  logic [NC-1:0][27:0] s4_word;

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s4_sof <= s3_sof;
    s4_eol <= s3_eol;
    s4_pixel <= s3_pixel;
    s4_weights <= s3_weights;
    s4_neutral <= s3_neutral;
    s4_word <= read_done_q ? table_word : kept_word;
  end

  // Stage 5: weight times coefficient, split on the weight bits
  logic s5_valid;
  logic s5_sof;
  logic s5_eol;
  logic [PIXEL_BITS-1:0] s5_pixel;
  logic [WL:0] s5_neutral;
  logic signed [14+LOW:0] s5_a_low [NC];
  logic signed [14+HIGH:0] s5_a_high [NC];
  logic signed [14+LOW:0] s5_b_low [NC];
  logic signed [14+HIGH:0] s5_b_high [NC];

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s5_sof <= s4_sof;
    s5_eol <= s4_eol;
    s5_pixel <= s4_pixel;
    s5_neutral <= s4_neutral;
    for (int c = 0; c < NC; c++) begin
      s5_a_low[c] <= $signed(s4_word[c][27:14]) * $signed({1'b0, s4_weights[c*WL +: LOW]});
      s5_a_high[c] <= $signed(s4_word[c][27:14]) * $signed({1'b0, s4_weights[c*WL+LOW +: HIGH]});
      s5_b_low[c] <= $signed(s4_word[c][13:0]) * $signed({1'b0, s4_weights[c*WL +: LOW]});
      s5_b_high[c] <= $signed(s4_word[c][13:0]) * $signed({1'b0, s4_weights[c*WL+LOW +: HIGH]});
    end
  end

  // Stage 6: blended coefficients, rounded
  logic signed [AW-1:0] sum_a;
  logic signed [AW-1:0] sum_b;

  always_comb begin
    sum_a = AW'($signed({1'b0, s5_neutral, 12'd0})) + AW'(1 << (WL - 1));
    sum_b = AW'(1 << (WL - 1));
    for (int c = 0; c < NC; c++) begin
      sum_a = sum_a + (AW'(s5_a_high[c]) <<< LOW) + AW'(s5_a_low[c]);
      sum_b = sum_b + (AW'(s5_b_high[c]) <<< LOW) + AW'(s5_b_low[c]);
    end
  end

  logic s6_valid;
  logic s6_sof;
  logic s6_eol;
  logic [PIXEL_BITS-1:0] s6_pixel;
  logic signed [16:0] s6_a;
  logic signed [16:0] s6_b;

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s6_sof <= s5_sof;
    s6_eol <= s5_eol;
    s6_pixel <= s5_pixel;
    s6_a <= sum_a[WL +: 17];
    s6_b <= sum_b[WL +: 17];
  end

  // Stage 7: rotation products, split on the chroma bits
  logic signed [9:0] s6_u;
  logic signed [9:0] s6_v;

  assign s6_u = {~s6_pixel[19], s6_pixel[18:10]};
  assign s6_v = {~s6_pixel[29], s6_pixel[28:20]};

  logic s7_valid;
  logic s7_sof;
  logic s7_eol;
  logic [9:0] s7_luma;
  logic signed [22:0] s7_au_low;
  logic signed [21:0] s7_au_high;
  logic signed [22:0] s7_bv_low;
  logic signed [21:0] s7_bv_high;
  logic signed [22:0] s7_bu_low;
  logic signed [21:0] s7_bu_high;
  logic signed [22:0] s7_av_low;
  logic signed [21:0] s7_av_high;

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s7_sof <= s6_sof;
    s7_eol <= s6_eol;
    s7_luma <= s6_pixel[9:0];
    s7_au_low <= s6_a * $signed({1'b0, s6_u[4:0]});
    s7_au_high <= s6_a * $signed(s6_u[9:5]);
    s7_bv_low <= s6_b * $signed({1'b0, s6_v[4:0]});
    s7_bv_high <= s6_b * $signed(s6_v[9:5]);
    s7_bu_low <= s6_b * $signed({1'b0, s6_u[4:0]});
    s7_bu_high <= s6_b * $signed(s6_u[9:5]);
    s7_av_low <= s6_a * $signed({1'b0, s6_v[4:0]});
    s7_av_high <= s6_a * $signed(s6_v[9:5]);
  end

  // Stage 8: rotated chroma, rounded and recentred
  localparam logic signed [28:0] CENTRE = 29'sd2048 + (29'sd512 <<< 12);

  logic signed [28:0] sum_cb;
  logic signed [28:0] sum_cr;

  assign sum_cb = (29'(s7_au_high) <<< 5) + 29'(s7_au_low) - (29'(s7_bv_high) <<< 5) - 29'(s7_bv_low) + CENTRE;
  assign sum_cr = (29'(s7_bu_high) <<< 5) + 29'(s7_bu_low) + (29'(s7_av_high) <<< 5) + 29'(s7_av_low) + CENTRE;

  logic s8_valid;
  logic s8_sof;
  logic s8_eol;
  logic [9:0] s8_luma;
  logic signed [16:0] s8_cb;
  logic signed [16:0] s8_cr;

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    s8_sof <= s7_sof;
    s8_eol <= s7_eol;
    s8_luma <= s7_luma;
    s8_cb <= 17'(sum_cb >>> 12);
    s8_cr <= 17'(sum_cr >>> 12);
  end

  // Stage 9: clamp and output
  function automatic logic [9:0] clamp10(input logic signed [16:0] value);
    if (value[16]) begin
      return 10'd0;
    end else if (value[15:10] != 6'd0) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  always_ff @(posedge gclk_pipe) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s8_valid;
    end
  end

  always_ff @(posedge gclk_pipe) begin
    out_sof <= s8_sof;
    out_eol <= s8_eol;
    out_pixel <= {clamp10(s8_cr), clamp10(s8_cb), s8_luma};
  end

endmodule
