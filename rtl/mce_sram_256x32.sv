// Single-port 256 x 32 SRAM on the kit macro, off in test mode
module mce_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (ce & ~test_mode),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
