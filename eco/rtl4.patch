Release 2.0, weight upsampler: a row is fetched only once the filter has written it, a start of frame is
matched by its own settings and a buffer tag by its column count, and the window catches up when a beat
moves two block columns (H_STEP above 32768)

diff --git a/rtl/mce.sv b/rtl/mce.sv
index 3e3d829..e9a55e1 100644
--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -124,6 +124,7 @@ module mce
   logic       hist_idle;
   logic       classify_busy;
   logic       filter_busy;
+  logic       path_idle;
 
   mce_stats u_stats (
     .clk             (pix_clk),
@@ -153,7 +154,8 @@ module mce
     .hist_free       (hist_free),
     .hist_idle       (hist_idle),
     .classify_busy   (classify_busy),
-    .filter_busy     (filter_busy)
+    .filter_busy     (filter_busy),
+    .path_idle       (path_idle)
   );
 
   // Histogram
@@ -207,6 +209,7 @@ module mce
   logic                        score_bank;
   logic                        score_history;
   logic [2:0]                  score_shift;
+  logic                        score_last;
 
   mce_classify u_classify (
     .clk          (pix_clk),
@@ -230,6 +233,7 @@ module mce
     .score_bank   (score_bank),
     .score_history(score_history),
     .score_shift  (score_shift),
+    .score_last   (score_last),
     .classify_busy(classify_busy)
   );
 
@@ -240,6 +244,9 @@ module mce
   logic        up_read_grant;
   logic        up_read_valid;
   logic [38:0] up_read_data;
+  logic        row_written;
+  logic        row_written_bank;
+  logic [4:0]  row_written_row;
 
   mce_filter u_filter (
     .clk          (pix_clk),
@@ -253,13 +260,17 @@ module mce
     .score_bank   (score_bank),
     .score_history(score_history),
     .score_shift  (score_shift),
+    .score_last   (score_last),
     .up_read_req  (up_read_req),
     .up_read_bank (up_read_bank),
     .up_read_addr (up_read_addr),
     .up_read_grant(up_read_grant),
     .up_read_valid(up_read_valid),
     .up_read_data (up_read_data),
-    .filter_busy  (filter_busy)
+    .filter_busy  (filter_busy),
+    .row_written  (row_written),
+    .row_written_bank(row_written_bank),
+    .row_written_row(row_written_row)
   );
 
   // Weight upsampler
@@ -290,7 +301,11 @@ module mce
     .up_valid      (up_valid),
     .up_beat       (up_beat),
     .up_weights0   (up_weights0),
-    .up_weights1   (up_weights1)
+    .up_weights1   (up_weights1),
+    .row_written   (row_written),
+    .row_written_bank(row_written_bank),
+    .row_written_row(row_written_row),
+    .path_idle     (path_idle)
   );
 
   // Pixel lanes, lane 0 on the left pixel
diff --git a/rtl/mce_classify.sv b/rtl/mce_classify.sv
index 0722adc..1c1dfb2 100644
--- a/rtl/mce_classify.sv
+++ b/rtl/mce_classify.sv
@@ -29,6 +29,7 @@ module mce_classify
   output logic score_bank,
   output logic score_history,
   output logic [2:0] score_shift,
+  output logic score_last,
   output logic classify_busy
 );
 
@@ -335,7 +336,6 @@ module mce_classify
   logic [NUM_CLASSES-1:0][9:0] limit_before;
   logic [5:0] limit_col;
   logic limit_end;
-  logic score_last;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/mce_filter.sv b/rtl/mce_filter.sv
index da7347e..2183a53 100644
--- a/rtl/mce_filter.sv
+++ b/rtl/mce_filter.sv
@@ -16,6 +16,7 @@ module mce_filter
   input  logic score_bank,
   input  logic score_history,
   input  logic [2:0] score_shift,
+  input  logic score_last,
 
   input  logic up_read_req,
   input  logic up_read_bank,
@@ -24,7 +25,10 @@ module mce_filter
   output logic up_read_valid,
   output logic [38:0] up_read_data,
 
-  output logic filter_busy
+  output logic filter_busy,
+  output logic row_written,
+  output logic row_written_bank,
+  output logic [4:0] row_written_row
 );
 
   localparam int WF = STATE_BITS;
@@ -44,6 +48,7 @@ module mce_filter
   logic stage1_bank;
   logic stage1_history;
   logic [2:0] stage1_shift;
+  logic stage1_last;
 
   // Stage 2: history word captured
   logic stage2_valid;
@@ -52,6 +57,7 @@ module mce_filter
   logic stage2_bank;
   logic stage2_history;
   logic [2:0] stage2_shift;
+  logic stage2_last;
   logic [38:0] stage2_word;
 
   // Stage 3: differences
@@ -59,6 +65,7 @@ module mce_filter
   logic [10:0] stage3_addr;
   logic stage3_bank;
   logic [2:0] stage3_shift;
+  logic stage3_last;
   logic [NUM_CLASSES-1:0][WF-1:0] stage3_state;
   logic [NUM_CLASSES-1:0][WF:0] stage3_diff;
 
@@ -66,6 +73,7 @@ module mce_filter
   logic write_valid;
   logic [10:0] write_addr;
   logic write_bank;
+  logic write_last;
   logic [38:0] write_word;
 
   logic [1:0][38:0] frame_rdata;
@@ -90,19 +98,23 @@ module mce_filter
     stage1_bank <= score_bank;
     stage1_history <= score_history;
     stage1_shift <= score_shift;
+    stage1_last <= score_last;
 
     stage2_scores <= stage1_scores;
     stage2_addr <= stage1_addr;
     stage2_bank <= stage1_bank;
     stage2_history <= stage1_history;
     stage2_shift <= stage1_shift;
+    stage2_last <= stage1_last;
     stage2_word <= stage1_bank ? frame_rdata[1] : frame_rdata[0];
 
     stage3_addr <= stage2_addr;
     stage3_bank <= stage2_bank;
     stage3_shift <= stage2_shift;
+    stage3_last <= stage2_last;
     write_addr <= stage3_addr;
     write_bank <= ~stage3_bank;
+    write_last <= stage3_last;
   end
 
   // Without history the old state is taken equal to the target, so the new state is the target
@@ -212,4 +224,9 @@ module mce_filter
   assign up_read_data = up_bank_q ? frame_rdata[1] : frame_rdata[0];
   assign filter_busy = stage1_valid | stage2_valid | stage3_valid | write_valid;
 
+  // Row finished: the write of its last block
+  assign row_written = write_valid & write_last;
+  assign row_written_bank = write_bank;
+  assign row_written_row = write_addr[10:6];
+
 endmodule
diff --git a/rtl/mce_stats.sv b/rtl/mce_stats.sv
index d0a7f11..b509360 100644
--- a/rtl/mce_stats.sv
+++ b/rtl/mce_stats.sv
@@ -37,7 +37,8 @@ module mce_stats
   input  logic hist_free,
   input  logic hist_idle,
   input  logic classify_busy,
-  input  logic filter_busy
+  input  logic filter_busy,
+  output logic path_idle
 );
 
   // Waiting beat
@@ -298,7 +299,6 @@ module mce_stats
   assign pipe_empty = ~(group_valid | chroma_valid | sat_valid | hue_valid | sample_valid) & ~mark_in_flight;
 
   // Start-of-frame hold and sweep request
-  logic path_idle;
   logic hold_clear;
   logic sof_ok;
   logic handover_ok;
diff --git a/rtl/mce_upsample.sv b/rtl/mce_upsample.sv
index 4cd4c85..b99909c 100644
--- a/rtl/mce_upsample.sv
+++ b/rtl/mce_upsample.sv
@@ -3,7 +3,9 @@
 // two rows around its line, interpolated vertically and then horizontally for each of its two pixels.
 // The window's first columns for the next line are loaded while the current line streams, and the
 // rows after the current pair (or rows 0 and 1 of the next frame) are fetched ahead, so lines follow
-// each other without a gap. upsample_ready drops only when a beat's columns are not there in time.
+// each other without a gap. A row is fetched only once the filter has written it, and a buffer's tag
+// holds the column count it was fetched with. upsample_ready drops when a beat's columns or rows are
+// not there in time.
 module mce_upsample
   import mce_pkg::*;
 (
@@ -31,7 +33,12 @@ module mce_upsample
   output logic up_valid,
   output logic [61:0] up_beat,
   output logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights0,
-  output logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights1
+  output logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights1,
+
+  input  logic row_written,
+  input  logic row_written_bank,
+  input  logic [4:0] row_written_row,
+  input  logic path_idle
 );
 
   localparam int NC = NUM_CLASSES;
@@ -106,6 +113,9 @@ module mce_upsample
   assign next_p1_beat2 = next_base_h + PW'({next_h, 2'b0}) + PW'(next_h);
   assign next_pv_line1 = PW'({1'b0, next_v[15:1]}) - PW'(32768) + PW'(next_v);
 
+  // Column count of the line that the waiting beat starts
+  logic [5:0] line_cols;
+
   // Frame settings, loaded with the start of frame
   logic gclk_frame;
   logic valid_q;
@@ -177,9 +187,11 @@ module mce_upsample
   logic [7:0] fv_q;
   logic [5:0] base_q;
   logic shift_q;
+  logic skip_q;
   logic [5:0] base_after;
 
   assign line_start = in_sof | first_q;
+  assign line_cols = in_sof ? cfg_next.cols_m1 : cols_q;
   assign base_after = shift_q ? base_q + 6'd1 : base_q;
 
   // Next line's rows
@@ -205,6 +217,7 @@ module mce_upsample
   logic [4:0] start_bottom_q;
   logic [1:0] start_top_buffer_q;
   logic [1:0] start_bottom_buffer_q;
+  logic [5:0] start_cols_q;
 
   mce_clock_gate u_gate_take (
     .clk    (clk),
@@ -223,8 +236,6 @@ module mce_upsample
       pv_next_q <= '0;
       line_q <= '0;
       fv_q <= '0;
-      base_q <= '0;
-      shift_q <= 1'b0;
       current_top_q <= '0;
       current_bottom_q <= '0;
       current_alone_q <= 1'b0;
@@ -238,8 +249,6 @@ module mce_upsample
         pv_next_q <= in_sof ? next_pv_line1 : advance(pv_next_q, {1'b0, v_step_q}, pv_next_q[21]);
         line_q <= in_sof ? 13'd1 : line_q + 13'(~&line_q);
         fv_q <= in_sof ? 8'd0 : line_fv;
-        base_q <= '0;
-        shift_q <= 1'b0;
         current_top_q <= start_top_buffer_q;
         current_bottom_q <= start_bottom_buffer_q;
         current_alone_q <= start_top_q == start_bottom_q;
@@ -248,17 +257,53 @@ module mce_upsample
         p0_next_q <= advance(p0_next_q, h_double_q, p0_next_q[22]);
         p1_q <= p1_next_q;
         p1_next_q <= advance(p1_next_q, h_double_q, p1_next_q[22]);
-        base_q <= base_after;
-        shift_q <= column_of(p0_next_q, cols_q) != base_after;
       end
     end
   end
 
+  // Window column. A beat can land up to two block columns past the one before it (H_STEP above
+  // 32768), while a take moves the window by one, so the extra move is made before the take, without
+  // a beat, once the column ahead is in.
+  logic gclk_column;
+  logic catch_up;
+  logic [5:0] column_first;
+  logic [5:0] column_next;
+
+  assign column_first = column_of(in_sof ? next_p0_beat1 : start_p0_beat1_q, line_cols);
+  assign column_next = column_of(p0_next_q, cols_q);
+  assign catch_up = valid_q & in_valid & ~line_start & skip_q & ahead_valid_q;
+
+  mce_clock_gate u_gate_column (
+    .clk    (clk),
+    .enable (beat_take | catch_up | ~rst_n),
+    .scan_en(scan_en),
+    .gclk   (gclk_column)
+  );
+
+  always_ff @(posedge gclk_column) begin
+    if (!rst_n) begin
+      base_q <= '0;
+      shift_q <= 1'b0;
+      skip_q <= 1'b0;
+    end else if (catch_up) begin
+      base_q <= base_q + 6'd1;
+      skip_q <= 1'b0;
+    end else if (line_start) begin
+      base_q <= '0;
+      shift_q <= column_first != 6'd0;
+      skip_q <= 1'b0;
+    end else begin
+      base_q <= base_after;
+      shift_q <= column_next != base_after;
+      skip_q <= {1'b0, column_next} > {1'b0, base_after} + 7'd1;
+    end
+  end
+
   logic gclk_window;
 
   mce_clock_gate u_gate_window (
     .clk    (clk),
-    .enable ((beat_take & (line_start | shift_q)) | ~rst_n),
+    .enable ((beat_take & (line_start | shift_q)) | catch_up | ~rst_n),
     .scan_en(scan_en),
     .gclk   (gclk_window)
   );
@@ -296,21 +341,28 @@ module mce_upsample
     beat_zero = in_sof ? ~next_valid : ~valid_q;
   end
 
-  // Identity of the rows a line starts from
-  logic [10:0] sof_identity;
-  logic [10:0] guess_identity;
-  logic [10:0] line_identity;
-  logic [10:0] start_identity;
-  logic [10:0] target_identity;
+  // Identity of the rows a line starts from: column count, memory, top row and bottom row. A start of
+  // frame is identified by its own settings, never by those of the frame before it or of the reset.
+  typedef logic [16:0] identity_t;
+
+  identity_t sof_identity;
+  identity_t guess_identity;
+  identity_t line_identity;
+  identity_t start_identity;
+  identity_t target_identity;
   logic [4:0] row1;
+  logic [4:0] sof_row1;
   logic waiting_start;
+  logic waiting_sof;
 
   assign row1 = (rows_q == 5'd0) ? 5'd0 : 5'd1;
-  assign sof_identity = {next_bank, 5'd0, row1};
-  assign guess_identity = {~bank_q, 5'd0, row1};
-  assign line_identity = {bank_q, line_top, line_bottom};
-  assign start_identity = {start_bank_q, start_top_q, start_bottom_q};
+  assign sof_row1 = (cfg_next.rows_m1 == 5'd0) ? 5'd0 : 5'd1;
+  assign sof_identity = {cfg_next.cols_m1, next_bank, 5'd0, sof_row1};
+  assign guess_identity = {cols_q, ~bank_q, 5'd0, row1};
+  assign line_identity = {cols_q, bank_q, line_top, line_bottom};
+  assign start_identity = {start_cols_q, start_bank_q, start_top_q, start_bottom_q};
   assign waiting_start = in_valid & line_start;
+  assign waiting_sof = waiting_start & in_sof;
 
   always_comb begin
     if (waiting_start) begin
@@ -345,30 +397,35 @@ module mce_upsample
     end else if (first_q) begin
       upsample_ready = line_ok_q;
     end else begin
-      upsample_ready = ~shift_q | ahead_valid_q;
+      upsample_ready = ~shift_q | (ahead_valid_q & ~skip_q);
     end
   end
 
-  // Rows wanted next, registered for the fetch and the start-window loader
-  logic [10:0] target_q;
+  // Rows wanted next, registered for the fetch and the start-window loader. A row is named by its column
+  // count, memory and row. A waiting start of frame wants only its own rows 0 and 1.
+  typedef logic [11:0] row_name_t;
+
+  identity_t target_q;
   logic waiting_q;
   logic [1:0] extra_valid_q;
-  logic [5:0] extra_row_q [2];
+  row_name_t extra_row_q [2];
   logic [1:0] extra_valid;
-  logic [5:0] extra_row [2];
+  row_name_t extra_row [2];
   logic [4:0] target_after;
 
   assign target_after = target_identity[9:5] + 5'd2;
 
   always_comb begin
     extra_valid = 2'b00;
-    extra_row[0] = {~bank_q, 5'd0};
-    extra_row[1] = {~bank_q, row1};
-    if (current_alone_q) begin
+    extra_row[0] = {cols_q, ~bank_q, 5'd0};
+    extra_row[1] = {cols_q, ~bank_q, row1};
+    if (waiting_sof) begin
+      extra_valid = 2'b00;
+    end else if (current_alone_q) begin
       extra_valid = 2'b11;
     end else if (target_identity[10] == bank_q && target_identity[9:5] < rows_q - 5'd1 && rows_q != 5'd0) begin
       extra_valid = 2'b01;
-      extra_row[0] = {bank_q, target_after};
+      extra_row[0] = {cols_q, bank_q, target_after};
     end
   end
 
@@ -389,9 +446,9 @@ module mce_upsample
 
   // Line buffer tags
   logic [2:0] tag_valid_q;
-  logic [5:0] tag_q [3];
-  logic [5:0] target_top_row;
-  logic [5:0] target_bottom_row;
+  row_name_t tag_q [3];
+  row_name_t target_top_row;
+  row_name_t target_bottom_row;
   logic [2:0] match_top;
   logic [2:0] match_bottom;
   logic [2:0] match_extra0;
@@ -400,8 +457,8 @@ module mce_upsample
   logic [1:0] found_top;
   logic [1:0] found_bottom;
 
-  assign target_top_row = {target_q[10], target_q[9:5]};
-  assign target_bottom_row = {target_q[10], target_q[4:0]};
+  assign target_top_row = {target_q[16:10], target_q[9:5]};
+  assign target_bottom_row = {target_q[16:10], target_q[4:0]};
 
   always_comb begin
     for (int b = 0; b < 3; b++) begin
@@ -429,10 +486,11 @@ module mce_upsample
   logic [5:0] fetch_last_q;
   logic [5:0] granted_column_q;
   logic fetch_start;
-  logic [5:0] fetch_want;
+  row_name_t fetch_want;
   logic [1:0] victim;
   logic victim_found;
   logic want_found;
+  logic want_written;
 
   always_comb begin
     want_found = 1'b1;
@@ -461,7 +519,36 @@ module mce_upsample
     end
   end
 
-  assign fetch_start = ~fetch_busy_q & want_found & victim_found;
+  // Rows the filter has finished in each frame memory. A start of frame opens the memory that the filter
+  // writes during that frame. The memory that the frame reads may still take the last row of the frame
+  // before it, and it is complete once that row is written or the statistics path goes idle.
+  logic [1:0] written_all_q;
+  logic [5:0] written_rows_q [2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      written_all_q <= 2'b11;
+      written_rows_q[0] <= '0;
+      written_rows_q[1] <= '0;
+    end else begin
+      for (int m = 0; m < 2; m++) begin
+        if (sof_take && next_bank != 1'(m)) begin
+          written_all_q[m] <= 1'b0;
+          written_rows_q[m] <= '0;
+        end else begin
+          if (row_written && row_written_bank == 1'(m)) begin
+            written_rows_q[m] <= {1'b0, row_written_row} + 6'd1;
+          end
+          if (!sof_take && path_idle && bank_q == 1'(m)) begin
+            written_all_q[m] <= 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  assign want_written = written_all_q[fetch_want[5]] | ({1'b0, fetch_want[4:0]} < written_rows_q[fetch_want[5]]);
+  assign fetch_start = ~fetch_busy_q & want_found & want_written & victim_found;
 
   assign up_read_req = fetch_request_q;
   assign up_read_bank = fetch_bank_q;
@@ -516,7 +603,7 @@ module mce_upsample
       fetch_buffer_q <= victim;
       fetch_bank_q <= fetch_want[5];
       fetch_row_q <= fetch_want[4:0];
-      fetch_last_q <= cols_q;
+      fetch_last_q <= fetch_want[11:6];
     end
   end
 
@@ -556,11 +643,11 @@ module mce_upsample
     end
   end
 
-  // Tags: a start of frame keeps only rows 0 and 1 of its own memory, because the filter may
-  // since have rewritten any other row that a buffer holds
+  // Tags: a start of frame keeps only rows 0 and 1 of its own memory fetched with its own column count,
+  // because the filter may since have rewritten any other row that a buffer holds
   for (genvar b = 0; b < 3; b++) begin : g_tag
     logic gclk_tag;
-    logic [5:0] row_q;
+    row_name_t row_q;
 
     assign tag_q[b] = row_q;
 
@@ -575,7 +662,7 @@ module mce_upsample
       if (!rst_n) begin
         row_q <= '0;
       end else begin
-        row_q <= {fetch_bank_q, fetch_row_q};
+        row_q <= {fetch_last_q, fetch_bank_q, fetch_row_q};
       end
     end
   end
@@ -589,7 +676,7 @@ module mce_upsample
           tag_valid_q[b] <= 1'b0;
         end else if (fetch_done && fetch_buffer_q == 2'(b)) begin
           tag_valid_q[b] <= ~fetch_discard_q & ~sof_take;
-        end else if (sof_take && !(tag_q[b][5] == next_bank && tag_q[b][4:1] == 4'd0)) begin
+        end else if (sof_take && !(tag_q[b][11:6] == cfg_next.cols_m1 && tag_q[b][5] == next_bank && tag_q[b][4:1] == 4'd0)) begin
           tag_valid_q[b] <= 1'b0;
         end
       end
@@ -607,7 +694,7 @@ module mce_upsample
   logic [1:0] load_column_q;
   logic load_flight_q;
   logic [1:0] load_slot_q;
-  logic [10:0] load_identity_q;
+  identity_t load_identity_q;
   logic [1:0] load_top_q;
   logic [1:0] load_bottom_q;
   logic load_issue;
@@ -644,7 +731,7 @@ module mce_upsample
   end
 
   assign load_issue = load_busy_q & ~load_abort & (load_column_q != 2'd3) & ((load_use & (fill_use | (refill_issue ? refill_use : 3'b000))) == 3'b000);
-  assign load_address = ({4'd0, load_column_q} > cols_q) ? cols_q : {4'd0, load_column_q};
+  assign load_address = ({4'd0, load_column_q} > load_identity_q[16:11]) ? load_identity_q[16:11] : {4'd0, load_column_q};
 
   always_comb begin
     for (int b = 0; b < 3; b++) begin
@@ -678,11 +765,8 @@ module mce_upsample
   logic gclk_ahead;
   logic [5:0] refill_next;
   logic [6:0] refill_far;
-  logic [5:0] line_cols;
-
-  assign line_cols = in_sof ? cfg_next.cols_m1 : cols_q;
 
-  assign restart_window = beat_take & (line_start | shift_q);
+  assign restart_window = (beat_take & (line_start | shift_q)) | catch_up;
   assign refill_far = {1'b0, base_after} + 7'd3;
   assign refill_next = line_start ? {4'd0, line_cols[1:0] | {2{|line_cols[5:2]}}}
                                   : ((refill_far > {1'b0, cols_q}) ? cols_q : refill_far[5:0]);
@@ -740,7 +824,7 @@ module mce_upsample
     if (fetch_start && (victim == start_top_buffer_q || victim == start_bottom_buffer_q)) begin
       start_valid_d = 1'b0;
     end
-    if (sof_take && !(start_bank_q == next_bank && start_top_q == 5'd0)) begin
+    if (sof_take && !(start_cols_q == cfg_next.cols_m1 && start_bank_q == next_bank && start_top_q == 5'd0)) begin
       start_valid_d = 1'b0;
     end
   end
@@ -799,12 +883,14 @@ module mce_upsample
 
   always_ff @(posedge gclk_record) begin
     if (!rst_n) begin
+      start_cols_q <= '0;
       start_bank_q <= 1'b0;
       start_top_q <= '0;
       start_bottom_q <= '0;
       start_top_buffer_q <= '0;
       start_bottom_buffer_q <= '0;
     end else begin
+      start_cols_q <= load_identity_q[16:11];
       start_bank_q <= load_identity_q[10];
       start_top_q <= load_identity_q[9:5];
       start_bottom_q <= load_identity_q[4:0];
