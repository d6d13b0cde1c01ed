// Histogram accumulator. Two sets of four 256 x 32 banks hold the bins of one block row each, bin k of
// column c at word 4c + (k >> 2) of bank k & 3. One set takes sample updates (read, then saturating add
// and write) while the sequencer reads and clears the other for the classifier, two cycles a word on all
// four banks. The sets swap when a hand-over marker arrives, and a sweep zeroes both sets after reset or
// on request from the front end.
module mce_hist (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  input  logic sample_valid,
  input  logic [3:0] sample_bin,
  input  logic [5:0] sample_col,
  input  logic [9:0] sample_weight,
  input  logic handover,
  input  logic [4:0] handover_row,
  input  logic handover_first,
  input  logic handover_bank,
  input  logic handover_history,
  input  logic [5:0] handover_cols_m1,
  input  logic sweep_start,

  output logic sweep_busy,
  output logic hist_free,
  output logic hist_idle,

  output logic row_start,
  output logic [4:0] row_index,
  output logic row_first,
  output logic row_bank,
  output logic row_history,
  output logic bins_valid,
  output logic [5:0] bins_col,
  output logic [1:0] bins_word,
  output logic bins_last,
  output logic [3:0][31:0] bins_data
);

  // Sample input stage
  logic update_valid;
  logic [3:0] update_bin;
  logic [5:0] update_col;
  logic [9:0] update_weight;
  logic swap_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      update_valid <= sample_valid;
      swap_request <= handover;
    end
  end

  always_ff @(posedge clk) begin
    update_bin <= sample_bin;
    update_col <= sample_col;
    update_weight <= sample_weight;
  end

  // Set roles
  logic acc_set;
  logic swap_now;

  // Read-and-clear sequencer
  logic seq_active;
  logic [5:0] seq_col;
  logic [2:0] seq_phase;
  logic [5:0] seq_cols_m1;
  logic seq_col_last;

  assign seq_col_last = seq_col == seq_cols_m1;

  // Sweep
  logic sweep_active;
  logic [7:0] sweep_addr;

  // Read stage decode, then write stage one cycle later
  logic [1:0][3:0] read_select;
  logic [1:0][3:0] write_select;
  logic [7:0] write_addr;
  logic [9:0] write_weight;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_select[set][bank] = update_valid & (acc_set == set[0]) & (update_bin[1:0] == bank[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
      swap_now <= 1'b0;
    end else begin
      write_select <= read_select;
      swap_now <= swap_request;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {update_col, update_bin[3:2]};
    write_weight <= update_weight;
  end

  // Control: swap, sequencer, sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_set <= 1'b0;
      seq_active <= 1'b0;
      seq_col <= '0;
      seq_phase <= '0;
      sweep_active <= 1'b1;
      sweep_addr <= '0;
      row_start <= 1'b0;
    end else begin
      row_start <= swap_now;
      if (swap_now) begin
        acc_set <= ~acc_set;
        seq_active <= 1'b1;
        seq_col <= '0;
        seq_phase <= '0;
      end else if (seq_active) begin
        seq_phase <= seq_phase + 3'd1;
        if (seq_phase == 3'd7) begin
          seq_col <= seq_col + 6'd1;
          if (seq_col_last) begin
            seq_active <= 1'b0;
          end
        end
      end
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_addr <= '0;
      end else if (sweep_active) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Row tags for the classifier
  logic tags_clk;

  mce_clock_gate u_gate_tags (
    .clk    (clk),
    .enable (swap_now),
    .scan_en(scan_en),
    .gclk   (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    row_index <= handover_row;
    row_first <= handover_first;
    row_bank <= handover_bank;
    row_history <= handover_history;
    seq_cols_m1 <= handover_cols_m1;
  end

  assign sweep_busy = sweep_active;
  assign hist_free = ~(swap_request | swap_now | seq_active | sweep_active);
  assign hist_idle = hist_free & ~update_valid & ~(|write_select);

  // Banks
  logic [1:0][3:0][31:0] bank_rdata;
  logic [1:0][3:0][31:0] bank_wdata;
  logic [1:0][3:0] bank_ce;
  logic [1:0][3:0] bank_we;
  logic [1:0][3:0][7:0] bank_addr;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic seq_here;

    assign seq_here = seq_active & (acc_set != 1'(set));

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [10:0] low_sum;
      logic [21:0] high;
      logic [21:0] high_step;
      logic high_full;
      logic saturate;
      logic [31:0] sum;

      // Read data to write data in one cycle, as the architecture fixes. The weight only reaches the low
      // 10 bits, so the upper 22 bits take their incremented (or saturated) value in parallel with the
      // low add, and the low carry only selects at the end.
      assign low_sum = {1'b0, bank_rdata[set][bank][9:0]} + {1'b0, write_weight};
      assign high = bank_rdata[set][bank][31:10];
      assign high_full = &high;
      assign high_step = high_full ? high : high + 22'd1;
      assign saturate = low_sum[10] & high_full;
      assign sum = {low_sum[10] ? high_step : high, low_sum[9:0] | {10{saturate}}};
      assign bank_wdata[set][bank] = write_select[set][bank] ? sum : 32'd0;

      assign bank_ce[set][bank] = sweep_active | seq_here | read_select[set][bank] | write_select[set][bank];
      assign bank_we[set][bank] = sweep_active | (seq_here & seq_phase[0]) | write_select[set][bank];

      always_comb begin
        if (sweep_active) begin
          bank_addr[set][bank] = sweep_addr;
        end else if (seq_here) begin
          bank_addr[set][bank] = {seq_col, seq_phase[2:1]};
        end else if (write_select[set][bank]) begin
          bank_addr[set][bank] = write_addr;
        end else begin
          bank_addr[set][bank] = {update_col, update_bin[3:2]};
        end
      end

      mce_sram_256x32 u_bank (
        .clk      (clk),
        .test_mode(test_mode),
        .ce       (bank_ce[set][bank]),
        .we       (bank_we[set][bank]),
        .addr     (bank_addr[set][bank]),
        .wdata    (bank_wdata[set][bank]),
        .rdata    (bank_rdata[set][bank])
      );
    end
  end

  // Bins out, captured the cycle after each read
  logic bins_load;
  logic bins_clk;

  assign bins_load = seq_active & seq_phase[0];

  mce_clock_gate u_gate_bins (
    .clk    (clk),
    .enable (bins_load),
    .scan_en(scan_en),
    .gclk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    bins_data <= acc_set ? bank_rdata[0] : bank_rdata[1];
    bins_col <= seq_col;
    bins_word <= seq_phase[2:1];
    bins_last <= (seq_phase == 3'd7) & seq_col_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_valid <= 1'b0;
    end else begin
      bins_valid <= bins_load;
    end
  end

endmodule
