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
@@ -271,8 +271,14 @@
     endfunction
 
     // Register map
+    // Every aligned word gets OKAY outside the pixel reset and the table window, unmapped offsets included
     function bit access_ok(int unsigned addr, bit [2:0] size);
-      return size == 3'd2 && addr[1:0] == 2'b00 && mapped(addr[11:0]);
+      return size == 3'd2 && addr[1:0] == 2'b00;
+    endfunction
+
+    // ID and unmapped offsets are answered on the bus side and never cross into the pixel domain
+    function bit bus_side(bit [11:0] addr);
+      return addr == ADDR_ID || !mapped(addr);
     endfunction
 
     function bit mapped(bit [11:0] addr);
@@ -354,6 +360,8 @@
         index = int'(offset) - int'(ADDR_TABLE);
         data[27:0] = table_words[index >> 8][(index >> 2) & 63];
       end else if (offset == ADDR_ID) data = ID_WORD;
+
+      // Unmapped offsets read 0
       return data;
     endfunction
 
--- a/tb/mce_tb.sv
+++ b/tb/mce_tb.sv
@@ -36,7 +36,7 @@
   logic out_sof;
   logic out_eol;
 
-  // AHB-Lite, single slave, so hready is its own hreadyout
+  // AHB-Lite
   logic hsel = 1'b0;
   logic [11:0] haddr = '0;
   logic [1:0] htrans = IDLE;
@@ -48,13 +48,17 @@
   logic [31:0] hrdata;
   logic hresp;
 
+  // Second slave on the bus
+  logic other_owner = 1'b0;
+  logic other_ready = 1'b1;
+
   // Test port
   logic scan_en = 1'b0;
   logic test_mode = 1'b0;
   logic [7:0] scan_in = '0;
   logic [7:0] scan_out;
 
-  assign hready = hreadyout;
+  assign hready = other_owner ? other_ready : hreadyout;
 
   mce dut (
     .pix_clk(pix_clk),
@@ -506,12 +510,57 @@
   int unsigned bus_done = 0;
   logic [31:0] bus_rdata;
   bit bus_error;
+  int bus_waits;
+  bit bus_settled;
   action_t race_writes[$];
 
   function automatic logic [31:0] read_mask(logic [11:0] addr);
     return addr == ADDR_STATUS ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
   endfunction
 
+  // We count hclk cycles on the falling edge, so that code on the rising edge reads a settled count.
+  longint unsigned hclk_count = 0;
+
+  always @(negedge hclk) hclk_count++;
+
+  // A transfer that crossed into the pixel domain leaves its handshake returning for a few cycles, and a
+  // transfer issued then may wait longer. The one-wait check on ID and unmapped offsets is exact only
+  // from BRIDGE_QUIET cycles after such a transfer. Posted transfers to those offsets are held until then,
+  // so only the pipelined sequences meet the looser check.
+  localparam int BRIDGE_QUIET = 8;
+  longint unsigned bridge_quiet = 0;
+
+  task automatic wait_bridge_quiet();
+    while (hclk_count < bridge_quiet) @(negedge hclk);
+  endtask
+
+  function automatic bit bus_side_word(logic [11:0] addr, logic [2:0] size);
+    return model.access_ok(addr, size) && model.bus_side(addr);
+  endfunction
+
+  function automatic string direction(bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  // One wait state and OKAY for ID and unmapped words
+  function automatic void check_bus_side(bit write, logic [11:0] addr, bit error, int waits, bit settled,
+                                         logic [31:0] rdata);
+    string access = $sformatf("unmapped %s of %h", direction(write), addr);
+    if (addr == ADDR_ID) access = {"ID ", direction(write)};
+    if (error) fail($sformatf("%s ended with ERROR, OKAY expected", access));
+    if (waits < 1 || (settled && waits != 1)) fail($sformatf("%s took %0d wait states, 1 expected", access, waits));
+    if (!write && rdata !== model.read_reg(addr))
+      fail($sformatf("%s gave %h, expected %h", access, rdata, model.read_reg(addr)));
+  endfunction
+
+  // Pixel-domain words with OKAY
+  function automatic void check_crossing(bit write, logic [11:0] addr, int waits);
+    if (waits < 2)
+      fail($sformatf("%s of %h completed with OKAY after %0d wait states, too soon for the pixel domain",
+                     direction(write), addr, waits));
+  endfunction
+
   // One process owns the bus and judges every answer, so that this code is built once and not at every call
   initial begin
     bus_request_t request;
@@ -520,6 +569,10 @@
       wait (bus_issued != bus_done);
       request = bus_requests.pop_front();
       bus_transfer(request);
+      if (!bus_aborted && bus_side_word(request.addr, request.size))
+        check_bus_side(request.write, request.addr, bus_error, bus_waits, bus_settled, bus_rdata);
+      else if (!bus_aborted && !bus_error && model.access_ok(request.addr, request.size))
+        check_crossing(request.write, request.addr, bus_waits);
       case (request.op)
         OP_WRITE:
           if (!bus_aborted) begin
@@ -559,13 +612,17 @@
     int waits = 0;
     bit first_error = 1'b0;
     bus_aborted = 1'b0;
-    if (!request.aligned) @(negedge hclk);
+    if (!request.aligned) begin
+      @(negedge hclk);
+      if (bus_side_word(request.addr, request.size)) wait_bridge_quiet();
+    end
     hsel = 1'b1;
     htrans = NONSEQ;
     haddr = request.addr;
     hwrite = request.write;
     hsize = request.size;
     do @(posedge hclk); while (hresetn && hready !== 1'b1);
+    bus_settled = hclk_count >= bridge_quiet;
     @(negedge hclk);
     hsel = 1'b0;
     htrans = IDLE;
@@ -584,6 +641,8 @@
     end
     bus_error = hresp === 1'b1;
     bus_rdata = hrdata;
+    bus_waits = waits;
+    if (bus_aborted || waits > 1) bridge_quiet = hclk_count + BRIDGE_QUIET;
     if (!bus_aborted) begin
       if (hresp !== 1'b0 && hresp !== 1'b1) fail($sformatf("hresp unknown, address %h", request.addr));
       if (bus_error && !first_error) fail($sformatf("one-cycle ERROR response, address %h", request.addr));
@@ -607,6 +666,20 @@
     end
   end
 
+  // Bus side at rest in a bus reset, from its first hclk edge
+  int bus_reset_edges = 0;
+  bit reset_rdata_zero = 1'b0;
+
+  always @(posedge hclk) bus_reset_edges = hresetn ? 0 : bus_reset_edges + 1;
+
+  always @(negedge hclk)
+    if (!hresetn && bus_reset_edges > 0) begin
+      if (hreadyout !== 1'b1 || hresp !== 1'b0)
+        fail($sformatf("hreadyout %b and hresp %b in a bus reset, 1 and 0 expected", hreadyout, hresp));
+      if (reset_rdata_zero && hrdata !== 32'h0)
+        fail($sformatf("hrdata %h in a bus reset after an unmapped or ID transfer, 0 expected", hrdata));
+    end
+
   function automatic void post(bus_op_t op, bit write, logic [11:0] addr, logic [31:0] data = 32'h0,
                                logic [2:0] size = 3'd2, bit aligned = 1'b0);
     bus_requests.push_back('{op, write, addr, data, size, aligned, defer_writes});
@@ -661,6 +734,152 @@
     post(OP_REJECT, write, addr, 32'h0BAD_0BAD, 3'd2, aligned);
   endfunction
 
+  // Pipelined transfers
+  // Each address phase is driven during the data phase before it. Steps to the second slave take its
+  // own wait states, so hready also falls while this slave is not selected.
+  typedef enum logic [1:0] {STEP_OWN, STEP_OTHER, STEP_IDLE} step_kind_t;
+
+  typedef struct packed {
+    step_kind_t kind;
+    logic select;
+    logic write;
+    logic [11:0] addr;
+    logic [31:0] wdata;
+    logic [2:0] size;
+    logic [3:0] other_waits;
+  } step_t;
+
+  function automatic step_t own_step(bit write, logic [11:0] addr, logic [31:0] wdata = 32'h0,
+                                     logic [2:0] size = 3'd2);
+    return '{STEP_OWN, 1'b1, write, addr, wdata, size, 4'd0};
+  endfunction
+
+  function automatic step_t other_step(bit write, logic [11:0] addr, int waits);
+    return '{STEP_OTHER, 1'b0, write, addr, 32'h0BAD_0BAD, 3'd2, 4'(waits)};
+  endfunction
+
+  function automatic step_t idle_step(bit select, logic [11:0] addr);
+    return '{STEP_IDLE, select, 1'b1, addr, 32'h0BAD_0BAD, 3'd2, 4'd0};
+  endfunction
+
+  function automatic void drive_address(step_t step);
+    hsel = step.kind == STEP_OWN || (step.kind == STEP_IDLE && step.select);
+    htrans = step.kind == STEP_IDLE ? IDLE : NONSEQ;
+    haddr = step.addr;
+    hwrite = step.write;
+    hsize = step.size;
+  endfunction
+
+  // Answer at the end of a data phase of this slave
+  function automatic void finish_step(step_t step, int waits, bit settled);
+    logic [31:0] expected;
+    if (step.kind == STEP_IDLE) begin
+      if (waits != 0 || hresp !== 1'b0) fail($sformatf("IDLE step at %h: %0d wait states, hresp %b", step.addr,
+                                                      waits, hresp));
+      return;
+    end
+    if (!model.access_ok(step.addr, step.size)) begin
+      if (hresp !== 1'b1) fail($sformatf("pipelined access to %h size %0d ended with OKAY, ERROR expected",
+                                         step.addr, step.size));
+      return;
+    end
+    if (model.bus_side(step.addr)) begin
+      check_bus_side(step.write, step.addr, hresp === 1'b1, waits, settled, hrdata);
+      return;
+    end
+    if (hresp !== 1'b0) fail($sformatf("pipelined %s of %h ended with ERROR", direction(step.write), step.addr));
+    check_crossing(step.write, step.addr, waits);
+    if (step.write) begin
+      push_write(step.addr, step.wdata);
+    end else begin
+      flush_model();
+      expected = model.read_reg(step.addr);
+      if ((hrdata & read_mask(step.addr)) !== (expected & read_mask(step.addr)))
+        fail($sformatf("pipelined read of %h: expected %h, got %h", step.addr, expected, hrdata));
+    end
+  endfunction
+
+  task automatic run_steps(step_t steps[$]);
+    step_t data_step;
+    bit data_open = 1'b0;
+    bit settled = 1'b0;
+    int waits = 0;
+    int other_left = 0;
+    int index = 0;
+
+    bus_wait();
+    @(negedge hclk);
+    drive_address(steps[0]);
+    while (index < steps.size() || data_open) begin
+      @(posedge hclk);
+      if (hready !== 1'b1) begin
+        if (hready !== 1'b0) fail("hready unknown in a pipelined sequence");
+        if (!other_owner) begin
+          waits++;
+          if (waits > 200) fail($sformatf("pipelined transfer to %h hangs", data_step.addr));
+        end
+        @(negedge hclk);
+        if (other_owner) begin
+          other_left--;
+          if (other_left <= 0) other_ready = 1'b1;
+        end
+        continue;
+      end
+
+      // Data phase complete, next address phase taken
+      if (data_open && data_step.kind != STEP_OTHER) begin
+        finish_step(data_step, waits, settled);
+        if (waits > 1) bridge_quiet = hclk_count + BRIDGE_QUIET;
+      end
+      data_open = index < steps.size();
+      if (data_open) data_step = steps[index++];
+      settled = hclk_count >= bridge_quiet;
+      waits = 0;
+
+      @(negedge hclk);
+      other_owner = data_open && data_step.kind == STEP_OTHER;
+      other_left = data_step.other_waits;
+      other_ready = !other_owner || other_left == 0;
+      hwdata = data_open && data_step.write ? data_step.wdata : 32'hFFFF_FFFF;
+      if (index < steps.size()) begin
+        drive_address(steps[index]);
+      end else begin
+        hsel = 1'b0;
+        htrans = IDLE;
+      end
+    end
+  endtask
+
+  function automatic logic [11:0] random_unmapped();
+    logic [11:0] addr;
+    do addr = 12'(4 * $urandom_range(1023)); while (!model.bus_side(addr) || addr == ADDR_ID);
+    return addr;
+  endfunction
+
+  function automatic logic [11:0] random_mapped();
+    case ($urandom_range(3))
+      0: return ADDR_MIN_MASS;
+      1: return ADDR_FILTER;
+      2: return ADDR_TEMPLATE + 12'(4 * $urandom_range(4 * NUM_CLASSES - 1));
+      default: return ADDR_TABLE + 12'(4 * $urandom_range(64 * NUM_CLASSES - 1));
+    endcase
+  endfunction
+
+  // ID, unmapped and pixel-domain transfers mixed with steps to the second slave, IDLE and bad sizes
+  function automatic step_t random_step();
+    case ($urandom_range(9))
+      0, 1: return own_step(1'b0, ADDR_ID);
+      2, 3: return own_step(1'b0, random_unmapped());
+      4: return own_step(1'b1, $urandom_range(1) ? random_unmapped() : ADDR_ID, $urandom);
+      5: return own_step($urandom_range(1), random_mapped(), $urandom);
+      6: return other_step($urandom_range(1), $urandom_range(1) ? random_mapped() : random_unmapped(),
+                           $urandom_range(4));
+      7: return idle_step($urandom_range(1), random_mapped());
+      8: return own_step($urandom_range(1), random_unmapped(), $urandom, 3'($urandom_range(1)));
+      default: return own_step(1'b0, random_unmapped() | 12'($urandom_range(3, 1)));
+    endcase
+  endfunction
+
   // Resets
   task automatic pulse_pix_reset(int hclk_cycles);
     @(negedge hclk);
@@ -1268,27 +1487,86 @@
         expect_error(1'b0, ADDR_MIN_MASS, 3'(size));
         expect_error(1'b0, ADDR_ID, 3'(size));
         expect_error(1'b1, table_addr(1, 5), 3'(size));
+        expect_error(1'b0, 12'h024, 3'(size));
+        expect_error(1'b1, 12'h070, 3'(size));
+        expect_error(1'b0, table_addr(NUM_CLASSES, 63), 3'(size));
+        expect_error(1'b1, 12'h800, 3'(size));
+        expect_error(1'b0, 12'hFF8, 3'(size));
       end
     begin
-      logic [11:0] bad_addr[$] = '{12'h001, 12'h002, 12'h003, 12'h00E, 12'h403, 12'hFFD, 12'h024, 12'h028,
-                                   12'h03C, 12'h080, 12'h0FC, 12'h3FC, 12'h800, 12'hC00, 12'hFF8};
-      for (int cls = NUM_CLASSES; cls < 4 + no_unroll; cls++) begin
-        bad_addr.push_back(table_addr(cls, 0));
-        bad_addr.push_back(table_addr(cls, 63));
-        bad_addr.push_back(ADDR_TEMPLATE + 12'(16 * cls));
-        bad_addr.push_back(ADDR_TEMPLATE + 12'(16 * cls + 12));
-      end
+      logic [11:0] bad_addr[$] = '{12'h001, 12'h002, 12'h003, 12'h00E, 12'h403, 12'hFFD, 12'hFFE, 12'hFFF,
+                                   12'h025, 12'h026, 12'h03F, 12'h071, 12'h3FE, 12'h702, 12'h7FF, 12'h801,
+                                   12'hC02, 12'hFFB};
       foreach (bad_addr[index]) begin
-        if (model.access_ok(bad_addr[index], 3'd2)) fail($sformatf("model maps %h", bad_addr[index]));
+        if (model.access_ok(bad_addr[index], 3'd2)) fail($sformatf("model accepts %h", bad_addr[index]));
         expect_error(1'b1, bad_addr[index]);
         expect_error(1'b0, bad_addr[index]);
       end
     end
+    expect_error(1'b1, 12'h802, 3'd1);
+    expect_error(1'b0, 12'h7FE, 3'd1);
+    expect_error(1'b1, 12'h803, 3'd0);
     check_programming();
     check_status();
     reg_check(table_addr(1, 5));
     reg_check(table_addr(0, 0));
 
+    note("Unmapped offsets: OKAY after one wait state, read 0");
+    if (NUM_CLASSES == 3)
+      for (int offset = 0; offset < 4096; offset += 4) begin
+        bit unmapped = (offset >= 'h024 && offset <= 'h03C) || (offset >= 'h070 && offset <= 'h3FC) ||
+                       (offset >= 'h700 && offset <= 'hFF8);
+        if (model.bus_side(12'(offset)) != (unmapped || offset == ADDR_ID))
+          fail($sformatf("model puts %h on the wrong side of the register map", offset));
+      end
+    begin
+      logic [11:0] edges[$] = '{12'h020, 12'h024, 12'h028, 12'h030, 12'h03C, 12'h040, 12'h06C, 12'h070,
+                                12'h074, 12'h07C, 12'h0FC, 12'h100, 12'h2A8, 12'h3F8, 12'h3FC, 12'h400,
+                                12'h6FC, 12'h700, 12'h704, 12'h7F8, 12'h7FC, 12'h800, 12'h804, 12'hA5C,
+                                12'hC00, 12'hFF4, 12'hFF8, 12'hFFC};
+      foreach (edges[index]) post_check(edges[index]);
+      bus_wait();
+    end
+
+    note("Writes to every unmapped word change nothing");
+    for (int pass = 0; pass < 2 + no_unroll; pass++)
+      for (int offset = 0; offset < 4096; offset += 4)
+        if (model.bus_side(12'(offset))) post_write(12'(offset), pass == 0 ? 32'hFFFF_FFFF : $urandom);
+    bus_wait();
+    check_programming();
+    check_status();
+    for (int cls = 0; cls < class_count; cls++)
+      for (int entry = 0; entry < table_entries; entry++) post_check(table_addr(cls, entry));
+    bus_wait();
+
+    note("Every word of the 4 KB window in turn, as in a register dump");
+    for (int offset = 0; offset < 4096; offset += 4) post_check(12'(offset));
+    bus_wait();
+
+    note("Back-to-back ID, unmapped and pixel-domain transfers, with hready and hsel toggling");
+    begin
+      step_t steps[$];
+      steps = '{own_step(1'b0, ADDR_ID), own_step(1'b0, 12'h800), own_step(1'b0, ADDR_ID),
+                own_step(1'b1, 12'h024, 32'hFFFF_FFFF), own_step(1'b0, ADDR_ID), own_step(1'b0, 12'h03C),
+                own_step(1'b0, ADDR_MIN_MASS), own_step(1'b0, 12'h070), own_step(1'b0, ADDR_ID),
+                own_step(1'b1, ADDR_MIN_MASS, 32'h1234_5678), own_step(1'b0, ADDR_ID),
+                other_step(1'b1, ADDR_MIN_MASS, 3), own_step(1'b0, 12'hFF8), idle_step(1'b1, ADDR_FILTER),
+                own_step(1'b0, table_addr(NUM_CLASSES, 0)), other_step(1'b0, ADDR_ID, 0),
+                own_step(1'b0, ADDR_FILTER), own_step(1'b0, 12'h7FC), own_step(1'b0, 12'h800, 32'h0, 3'd0),
+                own_step(1'b0, 12'h804), own_step(1'b0, ADDR_ID), other_step(1'b1, 12'h800, 2),
+                own_step(1'b1, table_addr(2, 63), 32'h0765_4321), own_step(1'b0, table_addr(NUM_CLASSES, 63)),
+                own_step(1'b0, table_addr(2, 63)), idle_step(1'b0, 12'h800), own_step(1'b0, ADDR_ID),
+                own_step(1'b0, ADDR_MIN_MASS), own_step(1'b1, 12'h820, 32'hFFFF_FFFF), own_step(1'b0, ADDR_MIN_MASS)};
+      run_steps(steps);
+      for (int round = 0; round < 6 + no_unroll; round++) begin
+        steps.delete();
+        for (int index = 0; index < 50; index++) steps.push_back(random_step());
+        run_steps(steps);
+      end
+    end
+    check_programming();
+    check_status();
+
     note("A programming write clears a pending update, and the frame keeps the settings in use");
     g = make_geom(64, 16, 8, 4, 2, 4);
     setup_all(g, 1, 1, 2, 32);
@@ -1326,9 +1604,18 @@
     expect_error(1'b1, table_addr(0, 7), 3'd1);
     expect_error(1'b0, table_addr(2, 63), 3'd3);
     expect_error(1'b0, table_addr(1, 4) + 12'd2);
-    expect_error(1'b1, table_addr(NUM_CLASSES, 4));
     check_status();
 
+    // Unmapped accesses in the frame, which leave TABLE_REJECT clear
+    post_write(table_addr(NUM_CLASSES, 4), 32'h0BAD_0BAD);
+    post_check(table_addr(NUM_CLASSES, 4));
+    post_check(12'h070);
+    post_write(12'hC1C, 32'hFFFF_FFFF);
+    post_check(12'h024);
+    post_check(ADDR_ID);
+    post_check(ADDR_STATUS);
+    bus_wait();
+
     // Set by a write, cleared by bit 3 alone, set by a read
     post_reject(1'b1, table_addr(0, 7));
     post_check(ADDR_STATUS);
@@ -1348,6 +1635,10 @@
     post_write(ADDR_CTRL, 32'h8);
     post_write(ADDR_FILTER, 32'hFFFF_FFFF);
     post_check(ADDR_STATUS);
+    post_write(12'h804, 32'hFFFF_FFFF);
+    post_write(12'hC04, 32'h8);
+    post_check(12'h804);
+    post_check(ADDR_STATUS);
     bus_wait();
 
     // A clear in the access right after a rejection, and a rejection right after a clear
@@ -1398,15 +1689,21 @@
     release_sof();
     wait_idle();
 
-    note("Accesses while the pixel domain is in reset");
+    note("Accesses while the pixel domain is in reset: ERROR in the pixel domain, OKAY elsewhere");
     fork
-      pulse_pix_reset(40);
+      pulse_pix_reset(60);
       begin
         wait_hclk(6);
         expect_error(1'b1, ADDR_FILTER);
+        post_check(12'h024);
         expect_error(1'b0, ADDR_FILTER);
+        post_write(12'h800, 32'hFFFF_FFFF);
+        post_check(ADDR_ID);
         expect_error(1'b1, table_addr(0, 1));
+        post_check(table_addr(NUM_CLASSES, 1));
         expect_error(1'b0, ADDR_STATUS);
+        post_write(table_addr(NUM_CLASSES, 1), 32'h0FFF_FFFF);
+        post_check(12'hFF8);
         expect_error(1'b0, table_addr(2, 1));
       end
     join
@@ -1423,24 +1720,68 @@
   task automatic first_cycle_access(logic [11:0] addr, logic [31:0] data);
     logic [31:0] rdata;
     bit error;
+    if (model.bus_side(addr)) wait_bridge_quiet();
     start_bus_reset();
     repeat (4) @(negedge hclk);
     hresetn = 1'b1;
     bus_access(1'b1, addr, data, 3'd2, rdata, error, 1'b1);
     if (error) fail($sformatf("first write after the bus reset, to %h, ended with ERROR", addr));
-    if (addr != ADDR_ID) push_write(addr, data);
+    if (!model.bus_side(addr)) push_write(addr, data);
     reg_check(addr);
   endtask
 
-  task automatic first_cycle_read_id();
+  task automatic first_cycle_read(logic [11:0] addr);
     logic [31:0] rdata;
     bit error;
+    wait_bridge_quiet();
     start_bus_reset();
     repeat (4) @(negedge hclk);
     hresetn = 1'b1;
-    bus_access(1'b0, ADDR_ID, 32'h0, 3'd2, rdata, error, 1'b1);
-    if (error || rdata !== model.read_reg(ADDR_ID))
-      fail($sformatf("first read of ID after the bus reset gave %h, expected %h", rdata, model.read_reg(ADDR_ID)));
+    bus_access(1'b0, addr, 32'h0, 3'd2, rdata, error, 1'b1);
+    if (error || rdata !== model.read_reg(addr))
+      fail($sformatf("first read of %h after the bus reset gave %h, expected %h", addr, rdata, model.read_reg(addr)));
+  endtask
+
+  // Pixel reset asserted in a given hclk cycle of an unmapped or ID transfer
+  task automatic pixel_reset_in_bus_side(bit write, logic [11:0] addr, int cycle);
+    fork
+      begin
+        if (cycle < 0) repeat (-cycle) @(negedge hclk);
+        if (write) post_write(addr, 32'hFFFF_FFFF);
+        else post_check(addr);
+        bus_wait();
+      end
+      begin
+        if (cycle >= 0) repeat (cycle + 1) @(negedge hclk);
+        pulse_pix_reset(4);
+      end
+    join
+    wait_hclk(8);
+    wait_pix(300);
+  endtask
+
+  // Bus reset asserted in a given hclk cycle of an unmapped or ID transfer. We read ID first, so that
+  // hrdata holds a nonzero word when the reset starts.
+  task automatic bus_reset_in_bus_side(bit write, logic [11:0] addr, int cycle);
+    logic [31:0] rdata;
+    bit error;
+    reg_check(ADDR_ID);
+    reset_rdata_zero = 1'b1;
+    fork
+      bus_access(write, addr, 32'hFFFF_FFFF, 3'd2, rdata, error);
+      begin
+        repeat (cycle + 1) @(negedge hclk);
+        pulse_bus_reset(4);
+      end
+    join
+    reset_rdata_zero = 1'b0;
+    post_check(addr);
+    post_check(table_addr(NUM_CLASSES - 1, 63));
+    post_check(table_addr(0, 0));
+    post_check(table_addr(0, 1));
+    bus_wait();
+    check_programming();
+    check_status();
   endtask
 
   // Pixel reset asserted in a given hclk cycle of a bridge access
@@ -1672,8 +2013,34 @@
     first_cycle_access(ADDR_FILTER, 5);
     first_cycle_access(ADDR_MIN_MASS, 32'h0001_2345);
     first_cycle_access(table_addr(NUM_CLASSES - 1, 17), 32'h0ABC_1234);
-    first_cycle_read_id();
+    first_cycle_read(ADDR_ID);
+    first_cycle_read(12'h024);
+    first_cycle_access(12'h820, 32'h0F0F_0F0F);
+    first_cycle_access(table_addr(NUM_CLASSES, 17), 32'h0FED_4321);
+    first_cycle_read(12'hFF8);
+    first_cycle_read(table_addr(NUM_CLASSES, 17));
+    first_cycle_read(ADDR_ID);
     check_programming();
+    for (int cls = 0; cls < class_count; cls++) post_check(table_addr(cls, 17));
+    bus_wait();
+
+    note("Pixel reset in each cycle of an unmapped or ID transfer");
+    for (int cycle = -3; cycle < 4 + no_unroll; cycle++) begin
+      pixel_reset_in_bus_side(1'b0, cycle % 2 == 0 ? ADDR_ID : 12'h800, cycle);
+      pixel_reset_in_bus_side(1'b1, table_addr(NUM_CLASSES, cycle + 8), cycle);
+      pixel_reset_in_bus_side(1'b0, table_addr(NUM_CLASSES, cycle + 8), cycle);
+    end
+    check_programming();
+    check_status();
+
+    note("Bus reset in each cycle of an unmapped or ID transfer");
+    for (int cycle = 0; cycle < 3 + no_unroll; cycle++) begin
+      bus_reset_in_bus_side(1'b0, 12'h800, cycle);
+      bus_reset_in_bus_side(1'b0, ADDR_ID, cycle);
+      bus_reset_in_bus_side(1'b1, table_addr(NUM_CLASSES, 0), cycle);
+      bus_reset_in_bus_side(1'b1, 12'hC00, cycle);
+      bus_reset_in_bus_side(1'b1, 12'h024, cycle);
+    end
 
     note("Pixel reset in each cycle of a bridge read and write");
     for (int cycle = -4; cycle < 16 + no_unroll; cycle++) begin
