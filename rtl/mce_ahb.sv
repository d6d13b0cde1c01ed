// AHB-Lite slave of the register map.
// Every output comes from a flop. The ID register is answered here with one
// wait state, bad sizes and unmapped offsets get the two-cycle ERROR, and
// every other access goes through the bridge with hreadyout low until the
// pixel side has answered. While the pixel reset is seen in hclk, pixel
// accesses end with ERROR.
module mce_ahb
  import mce_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        pix_rst_n_seen,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        bridge_start,
  output logic        bridge_cancel,
  output logic [11:0] bridge_addr,
  output logic        bridge_write,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  localparam logic [11:0] TEMPLATE_END = ADDR_TEMPLATE + 12'(16 * NUM_CLASSES);
  localparam logic [2:0] CLASS_LIMIT = 3'(NUM_CLASSES);

  typedef enum logic [2:0] {
    IDLE,
    ID_WAIT,
    ERROR,
    START,
    WAIT,
    DONE
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        error_q;
  logic [11:0] addr_q;
  logic        write_q;

  logic transfer;
  logic word;
  logic is_id;
  logic is_pixel;
  logic address_clk;
  logic data_load;
  logic data_clk;

  // Address phase decode
  assign transfer = hsel & hready & htrans[1];
  assign word = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign is_id = (haddr == ADDR_ID);
  assign is_pixel = (haddr <= ADDR_MIN_MASS)
                  || (haddr >= ADDR_TEMPLATE && haddr < TEMPLATE_END)
                  || (haddr[11:10] == 2'b01 && {1'b0, haddr[9:8]} < CLASS_LIMIT);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (transfer && (!word || !(is_id || is_pixel) || (is_pixel && !pix_rst_n_seen))) begin
            state_q <= ERROR;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else if (transfer && is_id) begin
            state_q <= ID_WAIT;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
          end else if (transfer) begin
            state_q <= START;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
          end else begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
          end
        end

        ID_WAIT: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end

        // Second cycle of the ERROR response
        ERROR: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
        end

        START: begin
          if (!pix_rst_n_seen) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (bridge_idle) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (!pix_rst_n_seen) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (bridge_done) begin
            state_q <= DONE;
          end
        end

        DONE: begin
          if (error_q || !pix_rst_n_seen) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else begin
            state_q <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end
      endcase
    end
  end

  // Access kept for the bridge
  mce_clock_gate u_gate_address (
    .clk    (hclk),
    .enable (transfer && state_q == IDLE),
    .scan_en(scan_en),
    .gclk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    addr_q <= haddr;
    write_q <= hwrite;
  end

  assign bridge_start = (state_q == START) & pix_rst_n_seen;
  assign bridge_cancel = ~pix_rst_n_seen;
  assign bridge_addr = addr_q;
  assign bridge_write = write_q;

  // Read data, and the pixel side's answer as it leaves the bridge
  assign data_load = (state_q == ID_WAIT) || (state_q == WAIT && bridge_done) || !hresetn;

  mce_clock_gate u_gate_data (
    .clk    (hclk),
    .enable (data_load),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!hresetn) begin
      hrdata_q <= '0;
      error_q <= 1'b0;
    end else if (state_q == ID_WAIT) begin
      hrdata_q <= ID_VALUE;
      error_q <= 1'b0;
    end else begin
      hrdata_q <= bridge_rdata;
      error_q <= bridge_error;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

endmodule
