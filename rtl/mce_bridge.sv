// Bus access crossing from hclk into pix_clk and back.
// We hold the access in hclk flops, pass a request level into pix_clk and an
// acknowledge level back, both through two-flop synchronizers (four-phase).
// The pixel side copies the held access into its own flops before it issues
// it to the registers, and holds the answer in rdata_hold until the
// acknowledge has been seen on the bus side.
module mce_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        pix_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        cancel,
  input  logic [11:0] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // Bus side
  logic        req_q;
  logic        ack_seen;
  logic        hold_load;
  logic        hold_clk;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;

  // Pixel side
  logic        req_seen;
  logic        armed_q;
  logic        busy_q;
  logic        ack_q;
  logic        reg_req_q;
  logic        take;
  logic        answer;
  logic        request_clk;
  logic        answer_clk;
  logic [32:0] rdata_hold;
  logic [11:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        request_write_q;

  mce_sync u_sync_ack (
    .clk(hclk),
    .d  (ack_q),
    .q  (ack_seen)
  );

  assign idle = ~req_q & ~ack_seen;
  assign done = req_q & ack_seen;

  // The hold flops have no reset and load only on an idle handshake outside
  // the bus reset, so a request in flight never sees its access change.
  assign hold_load = start & idle & hresetn;

  mce_clock_gate u_gate_hold (
    .clk    (hclk),
    .enable (hold_load),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= addr;
    hold_wdata <= wdata;
    hold_write <= write;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_q <= 1'b0;
    end else if (cancel || done) begin
      req_q <= 1'b0;
    end else if (start && idle) begin
      req_q <= 1'b1;
    end
  end

  assign rdata = rdata_hold[31:0];
  assign error = rdata_hold[32];

  // Request into pix_clk
  mce_sync u_sync_req (
    .clk(pix_clk),
    .d  (req_q),
    .q  (req_seen)
  );

  // A request is taken only after its level was seen low (armed). If it drops
  // while the access is still out, the access finishes without an acknowledge.
  assign take = req_seen & armed_q & ~busy_q & ~ack_q;
  assign answer = busy_q & reg_ack;

  always_ff @(posedge pix_clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      reg_req_q <= 1'b0;
    end else begin
      reg_req_q <= take;

      if (!req_seen) begin
        armed_q <= 1'b1;
      end else if (take) begin
        armed_q <= 1'b0;
      end

      if (take) begin
        busy_q <= 1'b1;
      end else if (answer) begin
        busy_q <= 1'b0;
      end

      if (answer) begin
        ack_q <= req_seen & ~armed_q;
      end else if (!req_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Access copy in pix_clk
  mce_clock_gate u_gate_request (
    .clk    (pix_clk),
    .enable (take),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr_q <= hold_addr;
    request_wdata_q <= hold_wdata;
    request_write_q <= hold_write;
  end

  assign reg_req = reg_req_q;
  assign reg_write = request_write_q;
  assign reg_addr = request_addr_q;
  assign reg_wdata = request_wdata_q;

  // Answer held for the bus side, error flag in bit 32
  mce_clock_gate u_gate_answer (
    .clk    (pix_clk),
    .enable (answer),
    .scan_en(scan_en),
    .gclk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    rdata_hold <= {reg_error, reg_rdata};
  end

endmodule
