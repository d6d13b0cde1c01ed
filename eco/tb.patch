ECO 1 on release 1.2: bench for STATUS.TABLE_REJECT and ID revision 2

diff --git a/tb/mce_ref_pkg.sv b/tb/mce_ref_pkg.sv
index db7617e..3a68e73 100644
--- a/tb/mce_ref_pkg.sv
+++ b/tb/mce_ref_pkg.sv
@@ -9,6 +9,9 @@ package mce_ref_pkg;
   localparam logic [11:0] TEMPLATE_END = ADDR_TEMPLATE + 12'(16 * NUM_CLASSES);
   localparam logic [11:0] TABLE_END = ADDR_TABLE + 12'(256 * NUM_CLASSES);
 
+  // ID word, revision 2
+  localparam logic [31:0] ID_WORD = 32'h4D43_0200 + 32'(NUM_CLASSES);
+
   typedef int class_values_t [NUM_CLASSES];
   typedef longint bins_t [BINS];
 
@@ -196,6 +199,7 @@ package mce_ref_pkg;
     mce_cfg_t committed;
     bit update_pending;
     bit bad_frame_sticky;
+    bit table_reject_sticky;
     logic [27:0] table_words [NUM_CLASSES][TABLE_ENTRIES];
 
     // Frame memories A (0) and B (1)
@@ -240,6 +244,7 @@ package mce_ref_pkg;
       prog = default_cfg();
       update_pending = 1;
       bad_frame_sticky = 0;
+      table_reject_sticky = 0;
     endfunction
 
     function void pixel_reset();
@@ -287,6 +292,7 @@ package mce_ref_pkg;
       end
       if (offset == ADDR_STATUS) begin
         if (data[0]) bad_frame_sticky = 0;
+        if (data[3]) table_reject_sticky = 0;
         return;
       end
 
@@ -327,6 +333,7 @@ package mce_ref_pkg;
       else if (offset == ADDR_STATUS) begin
         data[0] = bad_frame_sticky;
         data[2] = states_valid();
+        data[3] = table_reject_sticky;
       end
       else if (offset == ADDR_LINE_BEATS) data[11:0] = prog.line_beats;
       else if (offset == ADDR_FRAME_LINES) data[12:0] = prog.frame_lines;
@@ -346,10 +353,15 @@ package mce_ref_pkg;
       end else if (offset >= ADDR_TABLE && offset < TABLE_END) begin
         index = int'(offset) - int'(ADDR_TABLE);
         data[27:0] = table_words[index >> 8][(index >> 2) & 63];
-      end else if (offset == ADDR_ID) data = ID_VALUE;
+      end else if (offset == ADDR_ID) data = ID_WORD;
       return data;
     endfunction
 
+    // Table access dropped during a frame
+    function void reject_table();
+      table_reject_sticky = 1;
+    endfunction
+
     // Frame boundaries
     function void mark_bad();
       if (frame_error) return;
diff --git a/tb/mce_tb.sv b/tb/mce_tb.sv
index 8af8dac..6fe763f 100644
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -129,7 +129,8 @@ module mce_tb;
   // Model action queue
   // Accepted beats and completed bus writes are queued in pixel-side order and fed to the model lazily,
   // when an output beat needs them, so that a race can still be settled before its start of frame.
-  typedef enum logic [2:0] {ACT_BEAT, ACT_WRITE, ACT_PIXEL_RESET, ACT_BUS_RESET, ACT_TEST_FRAME} act_kind_t;
+  typedef enum logic [2:0] {ACT_BEAT, ACT_WRITE, ACT_PIXEL_RESET, ACT_BUS_RESET, ACT_TEST_FRAME,
+                            ACT_TABLE_REJECT} act_kind_t;
   typedef struct packed {
     act_kind_t kind;
     logic [59:0] data;
@@ -166,6 +167,7 @@ module mce_tb;
       ACT_PIXEL_RESET: model.pixel_reset();
       ACT_BUS_RESET: model.bus_reset();
       ACT_TEST_FRAME: model.test_mode_frame(int'(act.wdata));
+      ACT_TABLE_REJECT: model.reject_table();
     endcase
   endfunction
 
@@ -232,6 +234,13 @@ module mce_tb;
     actions.push_back(write_action(addr, data));
   endfunction
 
+  function automatic void push_reject();
+    action_t act;
+    act = '0;
+    act.kind = ACT_TABLE_REJECT;
+    actions.push_back(act);
+  endfunction
+
   // Pixel side state
   beat_t source[$];
   bit hold_sof = 1'b0;
@@ -480,7 +489,7 @@ module mce_tb;
 
   // AHB-Lite master
   // Bus inputs change on the falling edge of hclk and bus outputs are sampled on the rising edge.
-  typedef enum logic [2:0] {OP_RAW, OP_WRITE, OP_CHECK, OP_ERROR, OP_ACTIVE} bus_op_t;
+  typedef enum logic [2:0] {OP_RAW, OP_WRITE, OP_CHECK, OP_ERROR, OP_ACTIVE, OP_REJECT} bus_op_t;
 
   typedef struct packed {
     bus_op_t op;
@@ -534,6 +543,12 @@ module mce_tb;
           if (bus_rdata[1] !== request.wdata[0])
             fail($sformatf("STATUS.FRAME_ACTIVE is %b, expected %b", bus_rdata[1], request.wdata[0]));
         end
+        OP_REJECT: begin
+          if (!bus_error)
+            fail($sformatf("table %s of %h during a frame ended with OKAY, ERROR expected",
+                           request.write ? "write" : "read", request.addr));
+          push_reject();
+        end
         default: ;
       endcase
       bus_done++;
@@ -554,7 +569,8 @@ module mce_tb;
     @(negedge hclk);
     hsel = 1'b0;
     htrans = IDLE;
-    hwdata = request.write ? request.wdata : 32'h0;
+    // A read drives ones on hwdata, which the slave must ignore
+    hwdata = request.write ? request.wdata : 32'hFFFF_FFFF;
     forever begin
       @(posedge hclk);
       if (!hresetn) begin
@@ -640,6 +656,11 @@ module mce_tb;
     bus_wait();
   endtask
 
+  // Table access dropped during a frame, which sets STATUS.TABLE_REJECT
+  function automatic void post_reject(bit write, logic [11:0] addr, bit aligned = 1'b0);
+    post(OP_REJECT, write, addr, 32'h0BAD_0BAD, 3'd2, aligned);
+  endfunction
+
   // Resets
   task automatic pulse_pix_reset(int hclk_cycles);
     @(negedge hclk);
@@ -1238,6 +1259,7 @@ module mce_tb;
       for (int entry = 0; entry < table_entries; entry++) reg_write(table_addr(cls, entry), $urandom);
     for (int cls = 0; cls < class_count; cls++)
       for (int entry = 0; entry < table_entries; entry++) reg_check(table_addr(cls, entry));
+    check_status();
 
     note("Error responses, each followed by a check that nothing changed");
     for (int size = 0; size < 8 + no_unroll; size++)
@@ -1263,6 +1285,7 @@ module mce_tb;
       end
     end
     check_programming();
+    check_status();
     reg_check(table_addr(1, 5));
     reg_check(table_addr(0, 0));
 
@@ -1291,20 +1314,66 @@ module mce_tb;
     reg_check(ADDR_CTRL);
     check_status();
 
-    note("Table access during a frame: ERROR, and nothing changes");
+    note("Table access during a frame: ERROR, STATUS.TABLE_REJECT set, and nothing changes");
     gap_pct = 50;
     hold_sof = 1'b1;
-    add_frame(g);
+    add_odd_line_frame(g, 1, 40);
     release_sof();
-    wait_frame_beats(40);
-    expect_error(1'b1, table_addr(0, 7));
-    expect_error(1'b0, table_addr(2, 63));
+    wait_frame_beats(3 * g.line_beats);
+    check_frame_active(1'b1);
+
+    // Other errors in the frame, with BAD_FRAME already set
+    expect_error(1'b1, table_addr(0, 7), 3'd1);
+    expect_error(1'b0, table_addr(2, 63), 3'd3);
+    expect_error(1'b0, table_addr(1, 4) + 12'd2);
+    expect_error(1'b1, table_addr(NUM_CLASSES, 4));
+    check_status();
+
+    // Set by a write, cleared by bit 3 alone, set by a read
+    post_reject(1'b1, table_addr(0, 7));
+    post_check(ADDR_STATUS);
+    post_write(ADDR_STATUS, 32'h8);
+    post_check(ADDR_STATUS);
+    post_reject(1'b0, table_addr(2, 63));
+    post_check(ADDR_STATUS);
+    bus_wait();
+
+    // Writes that leave it set
+    post_write(ADDR_STATUS, 32'h0);
+    post_check(ADDR_STATUS);
+    post_write(ADDR_STATUS, 32'h1);
+    post_check(ADDR_STATUS);
+    post_write(ADDR_STATUS, 32'hFFFF_FFF7);
+    post_check(ADDR_STATUS);
+    post_write(ADDR_CTRL, 32'h8);
+    post_write(ADDR_FILTER, 32'hFFFF_FFFF);
+    post_check(ADDR_STATUS);
+    bus_wait();
+
+    // A clear in the access right after a rejection, and a rejection right after a clear
+    post_reject(1'b1, table_addr(1, 33));
+    post_write(ADDR_STATUS, 32'h8);
+    post_check(ADDR_STATUS);
+    post_reject(1'b0, table_addr(1, 33));
+    post_check(ADDR_STATUS);
+    post_write(ADDR_STATUS, 32'h8);
+    post_reject(1'b1, table_addr(2, 0));
+    post_check(ADDR_STATUS);
+    bus_wait();
     check_frame_active(1'b1);
-    reg_check(ADDR_STATUS);
     wait_idle();
     gap_pct = 0;
     check_frame_active(1'b0);
+    check_status();
     reg_check(table_addr(0, 7));
+    reg_check(table_addr(1, 33));
+    reg_check(table_addr(2, 0));
+
+    note("Table accesses between frames leave TABLE_REJECT clear");
+    reg_write(ADDR_STATUS, 32'h8);
+    reg_write(table_addr(1, 33), {4'h0, table_word(1, 1, 33)});
+    reg_check(table_addr(1, 33));
+    check_status();
 
     note("Right after the last input beat, with the output held so that the beat stays ahead of the lanes");
     hold_sof = 1'b1;
@@ -1313,12 +1382,15 @@ module mce_tb;
     wait_frame_beats(g.line_beats * g.frame_lines - 1);
     out_hold = 1'b1;
     wait_frame_beats(g.line_beats * g.frame_lines);
-    expect_error(1'b1, table_addr(1, 9));
-    expect_error(1'b0, table_addr(1, 9));
+    post_reject(1'b1, table_addr(1, 9));
+    post_reject(1'b0, table_addr(1, 9));
+    bus_wait();
     check_frame_active(1'b1);
     out_hold = 1'b0;
     wait_idle();
     check_frame_active(1'b0);
+    check_status();
+    reg_write(ADDR_STATUS, 32'h8);
     reg_write(table_addr(1, 9), {4'h0, table_word(1, 1, 9)});
     reg_check(table_addr(1, 9));
     hold_sof = 1'b1;
@@ -1335,10 +1407,12 @@ module mce_tb;
         expect_error(1'b0, ADDR_FILTER);
         expect_error(1'b1, table_addr(0, 1));
         expect_error(1'b0, ADDR_STATUS);
+        expect_error(1'b0, table_addr(2, 1));
       end
     join
     wait_hclk(8);
     check_programming();
+    check_status();
     wait_pix(300);
 
     note("Update group straddling a start of frame");
@@ -1365,7 +1439,8 @@ module mce_tb;
     repeat (4) @(negedge hclk);
     hresetn = 1'b1;
     bus_access(1'b0, ADDR_ID, 32'h0, 3'd2, rdata, error, 1'b1);
-    if (error || rdata !== ID_VALUE) fail($sformatf("first read of ID after the bus reset gave %h", rdata));
+    if (error || rdata !== model.read_reg(ADDR_ID))
+      fail($sformatf("first read of ID after the bus reset gave %h, expected %h", rdata, model.read_reg(ADDR_ID)));
   endtask
 
   // Pixel reset asserted in a given hclk cycle of a bridge access
@@ -1423,6 +1498,87 @@ module mce_tb;
     wait_pix(300);
   endtask
 
+  // STATUS.TABLE_REJECT across resets, with frames streaming
+  task automatic table_reject_resets(geom_t g);
+    logic [31:0] rdata;
+    bit error;
+
+    note("TABLE_REJECT kept through a pixel reset in mid-frame");
+    setup_all(g, 1, -1, 2, 64);
+    add_frame(g);
+    wait_frame_beats(200);
+    post_reject(1'b1, table_addr(0, 12));
+    post_check(ADDR_STATUS);
+    bus_wait();
+    hold_sof = 1'b1;
+    pulse_pix_reset(5);
+    wait_hclk(4);
+    check_status();
+    reg_write(ADDR_STATUS, 32'h8);
+    check_status();
+
+    note("Table accesses during a pixel reset in mid-frame, and at the first opportunity after it");
+    add_frame(g, 2);
+    release_sof();
+    wait_frame_beats(300);
+    fork
+      pulse_pix_reset(24);
+      begin
+        wait_hclk(6);
+        expect_error(1'b1, table_addr(1, 2));
+        expect_error(1'b0, table_addr(2, 2));
+        // The bus side still sees the reset in the first cycle after it ends
+        @(posedge pix_rst_n);
+        post(OP_ERROR, 1'b0, table_addr(0, 2), 32'h0, 3'd2, 1'b1);
+        bus_wait();
+      end
+    join
+    wait_hclk(4);
+    check_status();
+    wait_idle();
+
+    note("TABLE_REJECT cleared by a bus reset in each cycle of a table access during a frame");
+    gap_pct = 70;
+    hold_sof = 1'b1;
+    add_frame(g);
+    release_sof();
+    wait_frame_beats(100);
+    for (int cycle = 0; cycle < 12 + no_unroll; cycle++) begin
+      post_reject(1'b0, table_addr(cycle % NUM_CLASSES, cycle));
+      bus_wait();
+      fork
+        begin
+          bus_access(cycle % 2, table_addr(1, 40 + cycle), 32'h0FED_CBA9, 3'd2, rdata, error);
+          if (!bus_aborted && !error) fail($sformatf("table access to %h during a frame ended with OKAY",
+                                                     table_addr(1, 40 + cycle)));
+        end
+        begin
+          repeat (cycle + 1) @(negedge hclk);
+          pulse_bus_reset(4);
+        end
+      join
+      reg_check(ADDR_STATUS);
+    end
+
+    note("First transfer after a bus reset in mid-frame: STATUS read, then a rejected table read");
+    post_reject(1'b1, table_addr(0, 50));
+    bus_wait();
+    pulse_bus_reset(4);
+    post(OP_CHECK, 1'b0, ADDR_STATUS, 32'h0, 3'd2, 1'b1);
+    bus_wait();
+    pulse_bus_reset(4);
+    post_reject(1'b0, table_addr(2, 50), 1'b1);
+    post_check(ADDR_STATUS);
+    bus_wait();
+    check_frame_active(1'b1);
+    wait_idle();
+    gap_pct = 0;
+    for (int cycle = 0; cycle < 12 + no_unroll; cycle++) post_check(table_addr(1, 40 + cycle));
+    post_check(table_addr(0, 50));
+    post_check(table_addr(0, 12));
+    bus_wait();
+  endtask
+
   task automatic run_resets();
     geom_t g;
     logic [31:0] rdata;
@@ -1527,6 +1683,8 @@ module mce_tb;
       reset_in_transfer(1'b0, table_addr(1, cycle), cycle, 4, 1'b0);
     end
 
+    table_reject_resets(g);
+
     note("Recover and run clean frames");
     setup_all(g, 2, 1, 2, 64);
     add_frame(g, 3);
