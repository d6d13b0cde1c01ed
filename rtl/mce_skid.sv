// Two-entry skid buffer with registered ready and registered output
module mce_skid #(
  parameter int WIDTH = 62
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             valid_q;
  logic             full_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] spare_q;

  logic push;
  logic pop;
  logic full_next;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign push = in_valid & ready_q;
  assign pop = valid_q & out_ready;

  // Occupancy
  assign full_next = (full_q & ~pop) | (push & valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      ready_q <= ~full_next & in_enable;
      valid_q <= full_q | push | (valid_q & ~pop);
      full_q <= full_next;
    end
  end

  // Entries
  assign head_load = (pop & full_q) | (push & (~valid_q | pop)) | ~rst_n;
  assign spare_load = push & valid_q & ~pop;

  mce_clock_gate u_gate_head (
    .clk    (clk),
    .enable (head_load),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  mce_clock_gate u_gate_spare (
    .clk    (clk),
    .enable (spare_load),
    .scan_en(scan_en),
    .gclk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= full_q ? spare_q : in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = valid_q;
  assign out_data = head_q;

endmodule
