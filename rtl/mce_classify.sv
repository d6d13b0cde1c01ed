// Block classifier. For each block of a row we take the 16 bins two at a time, form the template
// products N_c and the bin sum, normalize N_c and D = max(sum, MIN_MASS) to a 16-bit divisor, divide
// one quotient bit a cycle, and limit the scores in class order. Blocks arrive every 8 cycles, which is
// exactly the divider's occupancy. Templates, MIN_MASS and FILTER_SHIFT are loaded from the committed
// copy when the first block row of a frame starts.
module mce_classify
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  mce_cfg_t cfg,

  input  logic row_start,
  input  logic [4:0] row_index,
  input  logic row_first,
  input  logic row_bank,
  input  logic row_history,
  input  logic bins_valid,
  input  logic [5:0] bins_col,
  input  logic [1:0] bins_word,
  input  logic bins_last,
  input  logic [3:0][31:0] bins_data,

  output logic score_valid,
  output logic [NUM_CLASSES-1:0][7:0] scores,
  output logic [4:0] score_row,
  output logic [5:0] score_col,
  output logic score_bank,
  output logic score_history,
  output logic [2:0] score_shift,
  output logic classify_busy
);

  // Frame settings
  logic [NUM_CLASSES-1:0][15:0][7:0] templates;
  logic [31:0] min_mass;
  logic settings_clk;

  mce_clock_gate u_gate_settings (
    .clk    (clk),
    .enable (row_start & row_first),
    .scan_en(scan_en),
    .gclk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    templates <= cfg.templates;
    min_mass <= cfg.min_mass;
    score_shift <= cfg.filter_shift;
  end

  // Row tags
  logic row_clk;

  mce_clock_gate u_gate_row (
    .clk    (clk),
    .enable (row_start),
    .scan_en(scan_en),
    .gclk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    score_row <= row_index;
    score_bank <= row_bank;
    score_history <= row_history;
  end

  // Pair select: each bins word is used over two cycles, two bins a cycle
  logic pair_second;
  logic [3:0] pair_bin;

  assign pair_bin = {bins_word, pair_second, 1'b0};

  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic pair_end;
  logic [5:0] pair_col;
  logic [1:0][31:0] pair_h;
  logic [NUM_CLASSES-1:0][1:0][7:0] pair_t;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_second <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_second <= bins_valid;
      pair_valid <= bins_valid | pair_second;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= ~pair_second & (bins_word == 2'd0);
    pair_last <= pair_second & (bins_word == 2'd3);
    pair_end <= pair_second & bins_last;
    pair_col <= bins_col;
    pair_h[0] <= pair_second ? bins_data[2] : bins_data[0];
    pair_h[1] <= pair_second ? bins_data[3] : bins_data[1];
    for (int c = 0; c < NUM_CLASSES; c++) begin
      pair_t[c][0] <= templates[c][pair_bin];
      pair_t[c][1] <= templates[c][pair_bin | 4'd1];
    end
  end

  // Products, first half: partial products on template nibbles
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_end;
  logic [5:0] product_col;
  logic [NUM_CLASSES-1:0][1:0][35:0] product_low;
  logic [NUM_CLASSES-1:0][1:0][35:0] product_high;
  logic [32:0] product_mass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= pair_first;
    product_last <= pair_last;
    product_end <= pair_end;
    product_col <= pair_col;
    product_mass <= {1'b0, pair_h[0]} + {1'b0, pair_h[1]};
    for (int c = 0; c < NUM_CLASSES; c++) begin
      for (int i = 0; i < 2; i++) begin
        product_low[c][i] <= 36'(pair_h[i]) * 36'(pair_t[c][i][3:0]);
        product_high[c][i] <= 36'(pair_h[i]) * 36'(pair_t[c][i][7:4]);
      end
    end
  end

  // Products, second half: sum of both bins
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic sum_end;
  logic [5:0] sum_col;
  logic [NUM_CLASSES-1:0][40:0] sum_pair;
  logic [32:0] sum_mass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_last <= product_last;
    sum_end <= product_end;
    sum_col <= product_col;
    sum_mass <= product_mass;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      sum_pair[c] <= 41'(product_low[c][0]) + {1'b0, product_high[c][0], 4'd0}
                   + 41'(product_low[c][1]) + {1'b0, product_high[c][1], 4'd0};
    end
  end

  // Block accumulation
  logic [NUM_CLASSES-1:0][43:0] acc_n;
  logic [NUM_CLASSES-1:0][43:0] acc_n_next;
  logic [35:0] acc_d;
  logic [35:0] acc_d_next;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      acc_n_next[c] = (sum_first ? 44'd0 : acc_n[c]) + 44'(sum_pair[c]);
    end
    acc_d_next = (sum_first ? 36'd0 : acc_d) + 36'(sum_mass);
  end

  always_ff @(posedge clk) begin
    acc_n <= acc_n_next;
    acc_d <= acc_d_next;
  end

  logic block_load;
  logic block_valid;
  logic [NUM_CLASSES-1:0][43:0] block_n;
  logic [35:0] block_d;
  logic [5:0] block_col;
  logic block_end;
  logic block_clk;

  assign block_load = sum_valid & sum_last;

  mce_clock_gate u_gate_block (
    .clk    (clk),
    .enable (block_load),
    .scan_en(scan_en),
    .gclk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_n <= acc_n_next;
    block_d <= acc_d_next;
    block_col <= sum_col;
    block_end <= sum_end;
  end

  // Normalization: D, shift, then the shifted operands. Block registers hold for 8 cycles.
  logic mass_valid;
  logic [35:0] mass;
  logic shift_valid;
  logic [4:0] shift;
  logic mass_zero;
  logic norm_valid;
  logic [15:0] norm_d;
  logic [NUM_CLASSES-1:0][23:0] norm_n;
  logic [4:0] shift_next;

  always_comb begin
    shift_next = 5'd0;
    for (int i = 16; i < 36; i++) begin
      if (mass[i]) begin
        shift_next = 5'(i - 15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      mass_valid <= 1'b0;
      shift_valid <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      block_valid <= block_load;
      mass_valid <= block_valid;
      shift_valid <= mass_valid;
      norm_valid <= shift_valid;
    end
  end

  // N_c <= 255 D, so N_c >> s is below 2^24 and the quotient never exceeds 255
  always_ff @(posedge clk) begin
    mass <= (block_d > {4'd0, min_mass}) ? block_d : {4'd0, min_mass};
    shift <= shift_next;
    mass_zero <= mass == 36'd0;
    norm_d <= 16'(mass >> shift);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      norm_n[c] <= 24'(block_n[c] >> shift);
    end
  end

  // Restoring division, one quotient bit a cycle, the first with the load
  function automatic logic [16:0] divide_step(input logic [15:0] rem, input logic next_bit, input logic [15:0] divisor);
    logic [16:0] trial;
    logic [16:0] diff;

    trial = {rem, next_bit};
    diff = trial - {1'b0, divisor};
    if (diff[16]) begin
      divide_step = {1'b0, trial[15:0]};
    end else begin
      divide_step = {1'b1, diff[15:0]};
    end
  endfunction

  logic [2:0] divide_left;
  logic divide_done;
  logic [NUM_CLASSES-1:0][15:0] divide_rem;
  logic [NUM_CLASSES-1:0][6:0] divide_low;
  logic [NUM_CLASSES-1:0][7:0] divide_quot;
  logic [NUM_CLASSES-1:0][16:0] divide_next;
  logic [15:0] divide_d;
  logic divide_zero;
  logic [5:0] divide_col;
  logic divide_end;
  logic divide_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_left <= '0;
      divide_done <= 1'b0;
    end else begin
      divide_done <= divide_left == 3'd1;
      if (norm_valid) begin
        divide_left <= 3'd7;
      end else if (divide_left != 3'd0) begin
        divide_left <= divide_left - 3'd1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (norm_valid) begin
        divide_next[c] = divide_step(norm_n[c][23:8], norm_n[c][7], norm_d);
      end else begin
        divide_next[c] = divide_step(divide_rem[c], divide_low[c][6], divide_d);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      divide_rem[c] <= divide_next[c][15:0];
      if (norm_valid) begin
        divide_low[c] <= norm_n[c][6:0];
        divide_quot[c] <= {7'd0, divide_next[c][16]};
      end else begin
        divide_low[c] <= {divide_low[c][5:0], 1'b0};
        divide_quot[c] <= {divide_quot[c][6:0], divide_next[c][16]};
      end
    end
  end

  // Divisor and block tags held for the whole division, because the normalization registers move on
  mce_clock_gate u_gate_divide (
    .clk    (clk),
    .enable (norm_valid),
    .scan_en(scan_en),
    .gclk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    divide_d <= norm_d;
    divide_zero <= mass_zero;
    divide_col <= block_col;
    divide_end <= block_end;
  end

  // Score limit in class order: class c gets at most 255 less the clamped sum of the classes before it
  logic limit_valid;
  logic [NUM_CLASSES-1:0][7:0] limit_q;
  logic [NUM_CLASSES-1:0][9:0] limit_before;
  logic [5:0] limit_col;
  logic limit_end;
  logic score_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      limit_valid <= divide_done;
      score_valid <= limit_valid;
    end
  end

  logic [NUM_CLASSES-1:0][7:0] quotient;
  logic [NUM_CLASSES-1:0][9:0] before_next;
  logic [NUM_CLASSES-1:0][7:0] room;

  always_comb begin
    logic [9:0] running;

    running = 10'd0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      quotient[c] = divide_zero ? 8'd0 : divide_quot[c];
      before_next[c] = running;
      running = running + {2'd0, quotient[c]};
    end
  end

  always_ff @(posedge clk) begin
    limit_q <= quotient;
    limit_before <= before_next;
    limit_col <= divide_col;
    limit_end <= divide_end;
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      room[c] = (limit_before[c] >= 10'd255) ? 8'd0 : 8'(10'd255 - limit_before[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      scores[c] <= (limit_q[c] < room[c]) ? limit_q[c] : room[c];
    end
    score_col <= limit_col;
    score_last <= limit_end;
  end

  // Busy from the row start until the last block of the row is out
  logic row_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
    end else if (row_start) begin
      row_active <= 1'b1;
    end else if (score_valid && score_last) begin
      row_active <= 1'b0;
    end
  end

  assign classify_busy = row_active;

endmodule
