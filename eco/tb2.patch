ECO 2 on release 1.4: bench for unmapped word offsets (OKAY, read 0) and ID revision 3

--- a/tb/mce_ref_pkg.sv
+++ b/tb/mce_ref_pkg.sv
@@ -9,8 +9,8 @@
   localparam logic [11:0] TEMPLATE_END = ADDR_TEMPLATE + 12'(16 * NUM_CLASSES);
   localparam logic [11:0] TABLE_END = ADDR_TABLE + 12'(256 * NUM_CLASSES);
 
-  // ID word, revision 2
-  localparam logic [31:0] ID_WORD = 32'h4D43_0200 + 32'(NUM_CLASSES);
+  // ID word, revision 3
+  localparam logic [31:0] ID_WORD = 32'h4D43_0300 + 32'(NUM_CLASSES);
 
   typedef int class_values_t [NUM_CLASSES];
   typedef longint bins_t [BINS];
