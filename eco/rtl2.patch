ECO 2 on release 1.4: unmapped word offsets answer OKAY with one wait state and read 0, ID revision 3

--- a/rtl/mce_pkg.sv
+++ b/rtl/mce_pkg.sv
@@ -45,6 +45,6 @@
   localparam logic [11:0] ADDR_TABLE = 12'h400;
   localparam logic [11:0] ADDR_ID = 12'hFFC;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D43_0200 + NUM_CLASSES;
+  localparam logic [31:0] ID_VALUE = 32'h4D43_0300 + NUM_CLASSES;
 
 endpackage
--- a/rtl/mce_ahb.sv
+++ b/rtl/mce_ahb.sv
@@ -1,9 +1,9 @@
 // AHB-Lite slave of the register map.
-// Every output comes from a flop. The ID register is answered here with one
-// wait state, bad sizes and unmapped offsets get the two-cycle ERROR, and
-// every other access goes through the bridge with hreadyout low until the
-// pixel side has answered. While the pixel reset is seen in hclk, pixel
-// accesses end with ERROR.
+// Every output comes from a flop. The ID register and the unmapped offsets
+// are answered here with one wait state (unmapped ones read 0), bad sizes and
+// unaligned addresses get the two-cycle ERROR, and every other access goes
+// through the bridge with hreadyout low until the pixel side has answered.
+// While the pixel reset is seen in hclk, pixel accesses end with ERROR.
 module mce_ahb
   import mce_pkg::*;
 (
@@ -54,16 +54,15 @@
 
   logic transfer;
   logic word;
-  logic is_id;
   logic is_pixel;
   logic address_clk;
   logic data_load;
   logic data_clk;
+  logic id_hit;
 
   // Address phase decode
   assign transfer = hsel & hready & htrans[1];
   assign word = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
-  assign is_id = (haddr == ADDR_ID);
   assign is_pixel = (haddr <= ADDR_MIN_MASS)
                   || (haddr >= ADDR_TEMPLATE && haddr < TEMPLATE_END)
                   || (haddr[11:10] == 2'b01 && {1'b0, haddr[9:8]} < CLASS_LIMIT);
@@ -76,11 +75,12 @@
     end else begin
       case (state_q)
         IDLE: begin
-          if (transfer && (!word || !(is_id || is_pixel) || (is_pixel && !pix_rst_n_seen))) begin
+          if (transfer && (!word || (is_pixel && !pix_rst_n_seen))) begin
             state_q <= ERROR;
             hreadyout_q <= 1'b0;
             hresp_q <= 1'b1;
-          end else if (transfer && is_id) begin
+          end else if (transfer && !is_pixel) begin
+            // ID or an unmapped offset, answered without the pixel domain
             state_q <= ID_WAIT;
             hreadyout_q <= 1'b0;
             hresp_q <= 1'b0;
@@ -160,6 +160,10 @@
   assign bridge_addr = addr_q;
   assign bridge_write = write_q;
 
+  // ID_WAIT is entered only for an aligned word, so bits 11:2 of the kept
+  // address tell ID from an unmapped offset
+  assign id_hit = (addr_q[11:2] == ADDR_ID[11:2]);
+
   // Read data, and the pixel side's answer as it leaves the bridge
   assign data_load = (state_q == ID_WAIT) || (state_q == WAIT && bridge_done) || !hresetn;
 
@@ -175,7 +179,7 @@
       hrdata_q <= '0;
       error_q <= 1'b0;
     end else if (state_q == ID_WAIT) begin
-      hrdata_q <= ID_VALUE;
+      hrdata_q <= id_hit ? ID_VALUE : '0;
       error_q <= 1'b0;
     end else begin
       hrdata_q <= bridge_rdata;
