`timescale 1ns/10ps
// Shift-mode testbench for the stitched mce netlist
module scan_tb;

  logic       clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [7:0] patterns [0:65535];
  int         cycles;
  int         sample_file;
  string      pattern_path;
  string      sample_path;

  // Both domains shift at 10 ns, in phase
  always #5 clock = ~clock;

  mce dut (
    .pix_clk  (clock),
    .pix_rst_n(1'b1),
    .in_valid (1'b0),
    .in_ready (),
    .in_data  (60'd0),
    .in_sof   (1'b0),
    .in_eol   (1'b0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data (),
    .out_sof  (),
    .out_eol  (),
    .hclk     (clock),
    .hresetn  (1'b1),
    .hsel     (1'b0),
    .haddr    (12'd0),
    .htrans   (2'd0),
    .hwrite   (1'b0),
    .hsize    (3'd0),
    .hwdata   (32'd0),
    .hready   (1'b1),
    .hreadyout(),
    .hrdata   (),
    .hresp    (),
    .scan_en  (1'b1),
    .test_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // scan_in changes at the falling edge, and scan_out is sampled just before that change
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path)
        || !$value$plusargs("samples=%s", sample_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb: +patterns, +samples and +cycles are required");
    end
    $readmemb(pattern_path, patterns, 0, cycles - 1);
    sample_file = $fopen(sample_path, "w");
    if (sample_file == 0) begin
      $fatal(1, "scan_tb: cannot write %s", sample_path);
    end

    scan_in = patterns[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fdisplay(sample_file, "%b", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = patterns[cycle + 1];
      end
    end

    $fclose(sample_file);
    $finish;
  end

endmodule
