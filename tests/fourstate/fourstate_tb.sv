`timescale 1ns/1ps
// Four-state reset and idle check of mce in Icarus
module fourstate_tb;

  localparam real PIX_HALF = 0.588;
  localparam real HCLK_HALF = 1.25;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int IDLE_PIX_CYCLES = 600;
  localparam int ACCESS_TIMEOUT = 200;

  localparam logic [11:0] ADDR_MIN_MASS = 12'h020;
  localparam logic [11:0] ADDR_ID = 12'hFFC;

  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(PIX_HALF) pix_clk = ~pix_clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // Stream and bus inputs, all defined from time zero
  logic        in_valid = 1'b0;
  logic [59:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        out_ready = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        bus_on = 1'b0;

  wire         in_ready;
  wire         out_valid;
  wire  [59:0] out_data;
  wire         out_sof;
  wire         out_eol;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;
  wire         hready;

  // Single slave, so hready follows hreadyout once the bus runs
  assign hready = bus_on ? hreadyout : 1'b1;

  mce dut (
    .pix_clk  (pix_clk),
    .pix_rst_n(pix_rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_sof   (in_sof),
    .in_eol   (in_eol),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .out_sof  (out_sof),
    .out_eol  (out_eol),
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hrdata   (hrdata),
    .hresp    (hresp),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (8'h00),
    .scan_out (scan_out)
  );

  // Control output monitor
  localparam int OUTPUTS = 7;

  // Icarus takes no unpacked array parameter, so the names come from a function
  function automatic string output_name(input int index);
    case (index)
      0: return "in_ready";
      1: return "out_valid";
      2: return "out_sof";
      3: return "out_eol";
      4: return "hreadyout";
      5: return "hresp";
      default: return "scan_out";
    endcase
  endfunction

  bit      checking = 1'b0;
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      errors = 0;

  task automatic sample(input int index, input logic [7:0] value);
    if (checking && $isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endtask

  always @(negedge pix_clk) begin
    sample(0, {7'd0, in_ready});
    sample(1, {7'd0, out_valid});
    sample(2, {7'd0, out_sof});
    sample(3, {7'd0, out_eol});
  end

  // After scan insertion each scan_out bit is the last flop of its chain, which holds unreset data in
  // function mode, so it is a data output there and is not sampled (+scan_inserted).
  bit scan_inserted;
  initial scan_inserted = $test$plusargs("scan_inserted");

  always @(negedge hclk) begin
    sample(4, {7'd0, hreadyout});
    sample(5, {7'd0, hresp});
    if (!scan_inserted) begin
      sample(6, scan_out);
    end
  end

  // One AHB-Lite word transfer: address phase, then data phase until hreadyout
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    int waited;
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? write_data : 32'd0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < ACCESS_TIMEOUT);
    read_data = hrdata;
    response = hresp;
    if (waited >= ACCESS_TIMEOUT) begin
      $display("ERROR %s of 0x%03h: no hreadyout after %0d hclk cycles", write ? "write" : "read", address, waited);
      errors++;
    end
  endtask

  logic [31:0] read_data;
  logic        response;
  logic [31:0] expected_id;
  realtime     release_time;
  int          unknowns;

  initial begin
    if (!$value$plusargs("id=%h", expected_id)) begin
      $fatal(1, "fourstate_tb: +id is required");
    end

    // Both resets for their minimum length, 4 hclk and 9 pix_clk edges, released mid-cycle
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge hclk);
    #0.1;
    hresetn = 1'b1;
    pix_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    bus_on = 1'b1;

    // Idle bus and no traffic
    repeat (IDLE_PIX_CYCLES) @(posedge pix_clk);

    bus_transfer(1'b0, ADDR_ID, 32'd0, read_data, response);
    $display("read ID: 0x%08h, hresp %b", read_data, response);
    if (read_data !== expected_id || response !== 1'b0) begin
      $display("ERROR ID read 0x%08h hresp %b, expected 0x%08h OKAY", read_data, response, expected_id);
      errors++;
    end

    bus_transfer(1'b1, ADDR_MIN_MASS, 32'h1234_5678, read_data, response);
    if (response !== 1'b0) begin
      $display("ERROR MIN_MASS write hresp %b", response);
      errors++;
    end
    bus_transfer(1'b0, ADDR_MIN_MASS, 32'd0, read_data, response);
    $display("read MIN_MASS: 0x%08h, hresp %b", read_data, response);
    if (read_data !== 32'h1234_5678 || response !== 1'b0) begin
      $display("ERROR MIN_MASS read 0x%08h hresp %b, expected 0x12345678 OKAY", read_data, response);
      errors++;
    end

    repeat (100) @(posedge pix_clk);

    unknowns = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("X %s unknown in %0d samples, first at %0.3f ns", output_name(index), unknown_count[index],
                 first_unknown[index]);
        unknowns += unknown_count[index];
      end
    end
    if (unknowns > 0 || errors > 0) begin
      $display("fourstate: FAIL, %0d unknown samples, %0d errors", unknowns, errors);
      $fatal(1);
    end
    $display("fourstate: PASS, no control output unknown from %0.3f ns to %0.3f ns", release_time, $realtime);
    $finish;
  end

endmodule
