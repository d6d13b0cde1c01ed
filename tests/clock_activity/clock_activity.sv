// Gated clock activity in quiet windows, bound into mce and every mce_clock_gate
package clock_activity_pkg;
  bit window_open = 1'b0;
endpackage

// Quiet window at the ports. The settle time covers the classifier's last block row (at most
// 8 COLS + 64 = 576 cycles) and the histogram sweep after a pixel reset (about 260 cycles).
module clock_activity_window #(
  parameter int SETTLE_CYCLES = 1000
) (
  input logic       pix_clk,
  input logic       pix_rst_n,
  input logic       hresetn,
  input logic       in_valid,
  input logic       out_valid,
  input logic       hsel,
  input logic [1:0] htrans,
  input logic       hreadyout,
  input logic       test_mode,
  input logic       scan_en
);

  int quiet_cycles = 0;
  int windows = 0;
  longint unsigned window_cycles = 0;
  realtime opened_at;

  function automatic bit ports_quiet();
    return pix_rst_n === 1'b1 && hresetn === 1'b1 && in_valid === 1'b0 && out_valid === 1'b0 &&
           !(hsel === 1'b1 && htrans[1] === 1'b1) && hreadyout === 1'b1 && test_mode === 1'b0 &&
           scan_en === 1'b0;
  endfunction

  function automatic void close_window();
    $display("clock-activity window %0d %0.3f %0.3f ns %0d cycles", windows, opened_at, $realtime,
             quiet_cycles - SETTLE_CYCLES + 1);
    window_cycles += longint'(quiet_cycles - SETTLE_CYCLES + 1);
    clock_activity_pkg::window_open = 1'b0;
  endfunction

  // The flag changes on the falling edge, so that a gated clock's rising edge never meets it
  always @(negedge pix_clk) begin
    if (ports_quiet()) begin
      quiet_cycles++;
      if (quiet_cycles == SETTLE_CYCLES) begin
        windows++;
        opened_at = $realtime;
        clock_activity_pkg::window_open = 1'b1;
      end
    end else begin
      if (clock_activity_pkg::window_open) close_window();
      quiet_cycles = 0;
    end
  end

  final begin
    if (clock_activity_pkg::window_open) close_window();
    $display("clock-activity windows %0d cycles %0d settle %0d", windows, window_cycles, SETTLE_CYCLES);
  end

endmodule

// Rising edges of one gated clock
module clock_activity_gate (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gclk
);

  longint unsigned edges = 0;
  longint unsigned quiet_edges = 0;
  realtime first_quiet_edge = 0;

  always @(posedge gclk) begin
    edges++;
    if (clock_activity_pkg::window_open) begin
      if (quiet_edges == 0) first_quiet_edge = $realtime;
      quiet_edges++;
    end
  end

  final $display("clock-activity gate %m edges %0d quiet %0d first %0.3f ns", edges, quiet_edges, first_quiet_edge);

endmodule

bind mce clock_activity_window u_clock_activity_window (.*);
bind mce_clock_gate clock_activity_gate u_clock_activity (.*);
