Release 2.0 on release 1.5's function: each memory's clock through its own clock gate, enabled by the macro's chip enable

--- a/rtl/mce.sv
+++ b/rtl/mce.sv
@@ -244,6 +244,7 @@
   mce_filter u_filter (
     .clk          (pix_clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .test_mode    (test_mode),
     .score_valid  (score_valid),
     .scores       (scores),
--- a/rtl/mce_filter.sv
+++ b/rtl/mce_filter.sv
@@ -6,6 +6,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
   input  logic test_mode,
 
   input  logic score_valid,
@@ -173,6 +174,7 @@
 
   mce_sram_2048x39 u_frame_a (
     .clk      (clk),
+    .scan_en  (scan_en),
     .test_mode(test_mode),
     .ce       (frame_ce[0]),
     .we       (write_here[0]),
@@ -183,6 +185,7 @@
 
   mce_sram_2048x39 u_frame_b (
     .clk      (clk),
+    .scan_en  (scan_en),
     .test_mode(test_mode),
     .ce       (frame_ce[1]),
     .we       (write_here[1]),
--- a/rtl/mce_hist.sv
+++ b/rtl/mce_hist.sv
@@ -214,6 +214,7 @@
 
       mce_sram_256x32 u_bank (
         .clk      (clk),
+        .scan_en  (scan_en),
         .test_mode(test_mode),
         .ce       (bank_ce[set][bank]),
         .we       (bank_we[set][bank]),
--- a/rtl/mce_lane.sv
+++ b/rtl/mce_lane.sv
@@ -170,6 +170,7 @@
 
     mce_sram_64x28 u_table (
       .clk      (clk),
+      .scan_en  (scan_en),
       .test_mode(test_mode),
       .ce       ((access_q & select) | pixel_read | reread_q),
       .we       (access_q & access_write & select),
--- a/rtl/mce_sram_2048x39.sv
+++ b/rtl/mce_sram_2048x39.sv
@@ -1,6 +1,9 @@
-// Single-port 2048 x 39 SRAM on the kit macro, off in test mode
+// Single-port 2048 x 39 SRAM on the kit macro, off in test mode. The macro's clock runs only
+// in cycles with its chip enable high (its own clock gate), or with scan_en high in shift, where
+// test_mode holds the chip enable low.
 module mce_sram_2048x39 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        test_mode,
   input  logic        ce,
   input  logic        we,
@@ -9,9 +12,21 @@
   output logic [38:0] rdata
 );
 
-  fakeram7_2048x39 u_ram (
+  logic ram_ce;
+  logic ram_clk;
+
+  assign ram_ce = ce & ~test_mode;
+
+  mce_clock_gate u_gate (
     .clk    (clk),
-    .ce_in  (ce & ~test_mode),
+    .enable (ram_ce),
+    .scan_en(scan_en),
+    .gclk   (ram_clk)
+  );
+
+  fakeram7_2048x39 u_ram (
+    .clk    (ram_clk),
+    .ce_in  (ram_ce),
     .we_in  (we),
     .addr_in(addr),
     .wd_in  (wdata),
--- a/rtl/mce_sram_256x32.sv
+++ b/rtl/mce_sram_256x32.sv
@@ -1,6 +1,9 @@
-// Single-port 256 x 32 SRAM on the kit macro, off in test mode
+// Single-port 256 x 32 SRAM on the kit macro, off in test mode. The macro's clock runs only
+// in cycles with its chip enable high (its own clock gate), or with scan_en high in shift, where
+// test_mode holds the chip enable low.
 module mce_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        test_mode,
   input  logic        ce,
   input  logic        we,
@@ -9,9 +12,21 @@
   output logic [31:0] rdata
 );
 
-  fakeram7_256x32 u_ram (
+  logic ram_ce;
+  logic ram_clk;
+
+  assign ram_ce = ce & ~test_mode;
+
+  mce_clock_gate u_gate (
     .clk    (clk),
-    .ce_in  (ce & ~test_mode),
+    .enable (ram_ce),
+    .scan_en(scan_en),
+    .gclk   (ram_clk)
+  );
+
+  fakeram7_256x32 u_ram (
+    .clk    (ram_clk),
+    .ce_in  (ram_ce),
     .we_in  (we),
     .addr_in(addr),
     .wd_in  (wdata),
--- a/rtl/mce_sram_64x28.sv
+++ b/rtl/mce_sram_64x28.sv
@@ -1,6 +1,9 @@
-// Single-port 64 x 28 SRAM on the kit macro, off in test mode
+// Single-port 64 x 28 SRAM on the kit macro, off in test mode. The macro's clock runs only
+// in cycles with its chip enable high (its own clock gate), or with scan_en high in shift, where
+// test_mode holds the chip enable low.
 module mce_sram_64x28 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        test_mode,
   input  logic        ce,
   input  logic        we,
@@ -9,9 +12,21 @@
   output logic [27:0] rdata
 );
 
-  fakeram7_64x28 u_ram (
+  logic ram_ce;
+  logic ram_clk;
+
+  assign ram_ce = ce & ~test_mode;
+
+  mce_clock_gate u_gate (
     .clk    (clk),
-    .ce_in  (ce & ~test_mode),
+    .enable (ram_ce),
+    .scan_en(scan_en),
+    .gclk   (ram_clk)
+  );
+
+  fakeram7_64x28 u_ram (
+    .clk    (ram_clk),
+    .ce_in  (ram_ce),
     .we_in  (we),
     .addr_in(addr),
     .wd_in  (wdata),
--- a/rtl/mce_upsample.sv
+++ b/rtl/mce_upsample.sv
@@ -663,6 +663,7 @@
   for (genvar l = 0; l < 3; l++) begin : g_line
     mce_sram_64x28 u_line (
       .clk      (clk),
+      .scan_en  (scan_en),
       .test_mode(test_mode),
       .ce       (buffer_ce[l]),
       .we       (buffer_we[l]),
