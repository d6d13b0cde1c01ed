// Hue sector index of signed chroma, two register stages
module mce_hue (input logic clk, input logic signed [10:0] u, input logic signed [10:0] v, output logic [5:0] hue6);

  // Quadrant, half and the two magnitudes
  logic [10:0] abs_u;
  logic [10:0] abs_v;
  logic [1:0] quadrant;
  logic [10:0] x;
  logic [10:0] y;

  assign abs_u = u[10] ? 11'(-u) : 11'(u);
  assign abs_v = v[10] ? 11'(-v) : 11'(v);

  always_comb begin
    case ({v[10], u[10]})
      2'b00: quadrant = 2'd0;
      2'b01: quadrant = 2'd1;
      2'b11: quadrant = 2'd2;
      default: quadrant = 2'd3;
    endcase
  end

  assign x = quadrant[0] ? abs_v : abs_u;
  assign y = quadrant[0] ? abs_u : abs_v;

  logic [1:0] quadrant_q;
  logic half_q;
  logic [10:0] small_q;
  logic [10:0] large_q;

  always_ff @(posedge clk) begin
    quadrant_q <= quadrant;
    half_q <= y > x;
    small_q <= (y > x) ? x : y;
    large_q <= (y > x) ? y : x;
  end

  // Tangent thresholds
  localparam logic [7:0] THRESHOLD [7] = '{8'd25, 8'd51, 8'd78, 8'd106, 8'd137, 8'd171, 8'd210};

  logic [6:0] above;
  logic [2:0] count;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      above[k] = {small_q, 8'd0} >= 19'(THRESHOLD[k]) * 19'(large_q);
    end
  end

  // The thresholds rise, so above[] is a thermometer code and 7 - count is ~count
  assign count[2] = above[3];
  assign count[1] = above[5] | (above[1] & ~above[3]);
  assign count[0] = above[6] | (above[4] & ~above[5]) | (above[2] & ~above[3]) | (above[0] & ~above[1]);

  always_ff @(posedge clk) begin
    hue6 <= {quadrant_q, half_q, half_q ? ~count : count};
  end

endmodule
