ECO 1 on release 1.2: STATUS.TABLE_REJECT and ID revision 2

--- a/rtl/mce_pkg.sv
+++ b/rtl/mce_pkg.sv
@@ -45,6 +45,6 @@
   localparam logic [11:0] ADDR_TABLE = 12'h400;
   localparam logic [11:0] ADDR_ID = 12'hFFC;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D43_0100 + NUM_CLASSES;
+  localparam logic [31:0] ID_VALUE = 32'h4D43_0200 + NUM_CLASSES;
 
 endpackage
--- a/rtl/mce_regs.sv
+++ b/rtl/mce_regs.sv
@@ -59,6 +59,7 @@
   mce_cfg_t committed_q;
   logic     pending_q;
   logic     bad_frame_q;
+  logic     table_reject_q;
 
   logic        write;
   logic        is_table;
@@ -259,13 +260,24 @@
     end
   end
 
+  // Sticky table rejection, set wins over clear
+  always_ff @(posedge clk) begin
+    if (!bus_rst_n) begin
+      table_reject_q <= 1'b0;
+    end else if (waiting_q && table_ack && table_error) begin
+      table_reject_q <= 1'b1;
+    end else if (write && reg_addr == ADDR_STATUS && reg_wdata[3]) begin
+      table_reject_q <= 1'b0;
+    end
+  end
+
   // Read mux
   assign mapped = (reg_addr <= ADDR_MIN_MASS && reg_addr[1:0] == 2'b00) || is_template;
 
   always_comb begin
     case (reg_addr)
       ADDR_CTRL: read_data = {31'd0, pending_q};
-      ADDR_STATUS: read_data = {29'd0, frame_valid, frame_active, bad_frame_q};
+      ADDR_STATUS: read_data = {28'd0, table_reject_q, frame_valid, frame_active, bad_frame_q};
       ADDR_LINE_BEATS: read_data = {20'd0, line_beats_q};
       ADDR_FRAME_LINES: read_data = {19'd0, frame_lines_q};
       ADDR_GRID: read_data = {19'd0, rows_m1_q, 2'b00, cols_m1_q};
