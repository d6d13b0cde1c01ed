// Reset synchronizer, bypassed in test mode
module mce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
