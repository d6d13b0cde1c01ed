// One programming register word, reset by the bus reset
module mce_regs_word #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             bus_rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic word_clk;
  logic [WIDTH-1:0] word_q;

  mce_clock_gate u_gate_word (
    .clk    (clk),
    .enable (load | ~bus_rst_n),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!bus_rst_n) begin
      word_q <= RESET;
    end else begin
      word_q <= d;
    end
  end

  assign q = word_q;

endmodule
