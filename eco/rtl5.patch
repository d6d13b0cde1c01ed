Release 2.0, weight upsampler: while a start of frame waits, an idle statistics path completes both frame
memories, so that a grid outside the rules, which hands over fewer rows than the start of frame wants, never
holds the stream

--- a/rtl/mce_upsample.sv
+++ b/rtl/mce_upsample.sv
@@ -521,7 +521,10 @@
 
   // Rows the filter has finished in each frame memory. A start of frame opens the memory that the filter
   // writes during that frame. The memory that the frame reads may still take the last row of the frame
-  // before it, and it is complete once that row is written or the statistics path goes idle.
+  // before it, and it is complete once that row is written or the statistics path goes idle. While a start
+  // of frame waits, every beat of the frame before it has been taken, so an idle statistics path has
+  // written every row that frame handed over, and both memories are complete: with a grid outside the
+  // rules the frame may have handed over fewer rows than the start of frame wants.
   logic [1:0] written_all_q;
   logic [5:0] written_rows_q [2];
 
@@ -539,7 +542,7 @@
           if (row_written && row_written_bank == 1'(m)) begin
             written_rows_q[m] <= {1'b0, row_written_row} + 6'd1;
           end
-          if (!sof_take && path_idle && bank_q == 1'(m)) begin
+          if (!sof_take && path_idle && (bank_q == 1'(m) || waiting_sof)) begin
             written_all_q[m] <= 1'b1;
           end
         end
