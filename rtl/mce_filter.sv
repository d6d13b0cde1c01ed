// Temporal filter and the two frame memories. Each block's history is read from the frame's state
// memory, blended with the new target and written to the other memory four cycles later. Each memory
// has a fixed-priority arbiter: filter write, filter read, then the upsampler's read, which waits.
module mce_filter
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic score_valid,
  input  logic [NUM_CLASSES-1:0][7:0] scores,
  input  logic [4:0] score_row,
  input  logic [5:0] score_col,
  input  logic score_bank,
  input  logic score_history,
  input  logic [2:0] score_shift,

  input  logic up_read_req,
  input  logic up_read_bank,
  input  logic [10:0] up_read_addr,
  output logic up_read_grant,
  output logic up_read_valid,
  output logic [38:0] up_read_data,

  output logic filter_busy
);

  localparam int WF = STATE_BITS;

  // History read request
  logic [1:0] read_here;
  logic [10:0] read_addr;

  assign read_addr = {score_row, score_col};
  assign read_here[0] = score_valid & score_history & ~score_bank;
  assign read_here[1] = score_valid & score_history & score_bank;

  // Stage 1: wait for the read data
  logic stage1_valid;
  logic [NUM_CLASSES-1:0][7:0] stage1_scores;
  logic [10:0] stage1_addr;
  logic stage1_bank;
  logic stage1_history;
  logic [2:0] stage1_shift;

  // Stage 2: history word captured
  logic stage2_valid;
  logic [NUM_CLASSES-1:0][7:0] stage2_scores;
  logic [10:0] stage2_addr;
  logic stage2_bank;
  logic stage2_history;
  logic [2:0] stage2_shift;
  logic [38:0] stage2_word;

  // Stage 3: differences
  logic stage3_valid;
  logic [10:0] stage3_addr;
  logic stage3_bank;
  logic [2:0] stage3_shift;
  logic [NUM_CLASSES-1:0][WF-1:0] stage3_state;
  logic [NUM_CLASSES-1:0][WF:0] stage3_diff;

  // Stage 4: new state, written this cycle
  logic write_valid;
  logic [10:0] write_addr;
  logic write_bank;
  logic [38:0] write_word;

  logic [1:0][38:0] frame_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage1_valid <= score_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      write_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_scores <= scores;
    stage1_addr <= read_addr;
    stage1_bank <= score_bank;
    stage1_history <= score_history;
    stage1_shift <= score_shift;

    stage2_scores <= stage1_scores;
    stage2_addr <= stage1_addr;
    stage2_bank <= stage1_bank;
    stage2_history <= stage1_history;
    stage2_shift <= stage1_shift;
    stage2_word <= stage1_bank ? frame_rdata[1] : frame_rdata[0];

    stage3_addr <= stage2_addr;
    stage3_bank <= stage2_bank;
    stage3_shift <= stage2_shift;
    write_addr <= stage3_addr;
    write_bank <= ~stage3_bank;
  end

  // Without history the old state is taken equal to the target, so the new state is the target
  logic [NUM_CLASSES-1:0][WF-1:0] target;
  logic [NUM_CLASSES-1:0][WF-1:0] old_state;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      target[c] = {stage2_scores[c], {(WF - 8){1'b0}}};
      old_state[c] = stage2_history ? stage2_word[c*WF +: WF] : target[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      stage3_state[c] <= old_state[c];
      stage3_diff[c] <= {1'b0, target[c]} - {1'b0, old_state[c]};
    end
  end

  logic [NUM_CLASSES-1:0][WF:0] step;
  logic [NUM_CLASSES-1:0][WF:0] new_state;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      step[c] = $signed(stage3_diff[c]) >>> stage3_shift;
      new_state[c] = {1'b0, stage3_state[c]} + step[c];
    end
  end

  logic [38:0] new_word;

  always_comb begin
    new_word = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      new_word[c*WF +: WF] = new_state[c][WF-1:0];
    end
  end

  always_ff @(posedge clk) begin
    write_word <= new_word;
  end

  // Arbiters: filter write, filter read, upsampler read
  logic [1:0] write_here;
  logic [1:0] up_here;
  logic [1:0] frame_ce;
  logic [1:0][10:0] frame_addr;

  assign write_here[0] = write_valid & ~write_bank;
  assign write_here[1] = write_valid & write_bank;
  assign up_here[0] = up_read_req & ~up_read_bank;
  assign up_here[1] = up_read_req & up_read_bank;
  assign up_read_grant = up_read_bank ? (up_read_req & ~write_here[1] & ~read_here[1])
                                      : (up_read_req & ~write_here[0] & ~read_here[0]);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      frame_ce[m] = write_here[m] | read_here[m] | up_here[m];
      if (write_here[m]) begin
        frame_addr[m] = write_addr;
      end else if (read_here[m]) begin
        frame_addr[m] = read_addr;
      end else begin
        frame_addr[m] = up_read_addr;
      end
    end
  end

  mce_sram_2048x39 u_frame_a (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (frame_ce[0]),
    .we       (write_here[0]),
    .addr     (frame_addr[0]),
    .wdata    (write_word),
    .rdata    (frame_rdata[0])
  );

  mce_sram_2048x39 u_frame_b (
    .clk      (clk),
    .test_mode(test_mode),
    .ce       (frame_ce[1]),
    .we       (write_here[1]),
    .addr     (frame_addr[1]),
    .wdata    (write_word),
    .rdata    (frame_rdata[1])
  );

  // Upsampler read data, one cycle after the grant
  logic up_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_read_valid <= 1'b0;
    end else begin
      up_read_valid <= up_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    up_bank_q <= up_read_bank;
  end

  assign up_read_data = up_bank_q ? frame_rdata[1] : frame_rdata[0];
  assign filter_busy = stage1_valid | stage2_valid | stage3_valid | write_valid;

endmodule
