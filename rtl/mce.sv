// Getxo-MCE top: stream buffers, statistics path, pixel path and bus side
module mce
  import mce_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [59:0] in_data,
  input  logic        in_sof,
  input  logic        in_eol,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [59:0] out_data,
  output logic        out_sof,
  output logic        out_eol,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic rst_n;
  logic bus_rst_n;
  logic pix_rst_n_seen;

  mce_reset_sync u_pix_reset_sync (
    .clk      (pix_clk),
    .rst_n_in (pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // The bus reset is registered in hclk before it crosses, because the port
  // arrives late in the hclk cycle and its crossing delay is bounded.
  logic hresetn_q;

  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  mce_reset_sync u_bus_reset_sync (
    .clk      (pix_clk),
    .rst_n_in (hresetn_q),
    .test_mode(test_mode),
    .rst_n_out(bus_rst_n)
  );

  mce_reset_sync u_pix_reset_hclk_sync (
    .clk      (hclk),
    .rst_n_in (pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pix_rst_n_seen)
  );

  // Input stream
  logic        in_beat_valid;
  logic [61:0] in_beat;
  logic        stats_ready;
  logic        upsample_ready;
  logic        pipe_advance;
  logic        beat_take;
  logic        sof_take;
  logic        sweep_busy;

  // We keep in_ready low while the histogram sweep runs, so no beat is taken
  // in the reset window.
  mce_skid #(
    .WIDTH(62)
  ) u_skid_in (
    .clk      (pix_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_enable(~sweep_busy),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  ({in_eol, in_sof, in_data}),
    .out_valid(in_beat_valid),
    .out_ready(beat_take),
    .out_data (in_beat)
  );

  assign beat_take = in_beat_valid & stats_ready & upsample_ready & pipe_advance;
  assign sof_take = beat_take & in_beat[60];

  // Programming
  mce_cfg_t cfg;
  mce_cfg_t cfg_next;
  logic     next_bank;
  logic     next_valid;
  logic     frame_valid;
  logic     bad_frame;

  // Statistics front end
  logic       sample_valid;
  logic [3:0] sample_bin;
  logic [5:0] sample_col;
  logic [9:0] sample_weight;
  logic       handover;
  logic [4:0] handover_row;
  logic       handover_first;
  logic       handover_bank;
  logic       handover_history;
  logic [5:0] handover_cols_m1;
  logic       sweep_start;
  logic       hist_free;
  logic       hist_idle;
  logic       classify_busy;
  logic       filter_busy;

  mce_stats u_stats (
    .clk             (pix_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_beat_valid),
    .in_beat         (in_beat),
    .beat_take       (beat_take),
    .cfg_next        (cfg_next),
    .stats_ready     (stats_ready),
    .next_bank       (next_bank),
    .next_valid      (next_valid),
    .frame_valid     (frame_valid),
    .bad_frame       (bad_frame),
    .sample_valid    (sample_valid),
    .sample_bin      (sample_bin),
    .sample_col      (sample_col),
    .sample_weight   (sample_weight),
    .handover        (handover),
    .handover_row    (handover_row),
    .handover_first  (handover_first),
    .handover_bank   (handover_bank),
    .handover_history(handover_history),
    .handover_cols_m1(handover_cols_m1),
    .sweep_start     (sweep_start),
    .sweep_busy      (sweep_busy),
    .hist_free       (hist_free),
    .hist_idle       (hist_idle),
    .classify_busy   (classify_busy),
    .filter_busy     (filter_busy)
  );

  // Histogram
  logic             row_start;
  logic [4:0]       row_index;
  logic             row_first;
  logic             row_bank;
  logic             row_history;
  logic             bins_valid;
  logic [5:0]       bins_col;
  logic [1:0]       bins_word;
  logic             bins_last;
  logic [3:0][31:0] bins_data;

  mce_hist u_hist (
    .clk             (pix_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .sample_valid    (sample_valid),
    .sample_bin      (sample_bin),
    .sample_col      (sample_col),
    .sample_weight   (sample_weight),
    .handover        (handover),
    .handover_row    (handover_row),
    .handover_first  (handover_first),
    .handover_bank   (handover_bank),
    .handover_history(handover_history),
    .handover_cols_m1(handover_cols_m1),
    .sweep_start     (sweep_start),
    .sweep_busy      (sweep_busy),
    .hist_free       (hist_free),
    .hist_idle       (hist_idle),
    .row_start       (row_start),
    .row_index       (row_index),
    .row_first       (row_first),
    .row_bank        (row_bank),
    .row_history     (row_history),
    .bins_valid      (bins_valid),
    .bins_col        (bins_col),
    .bins_word       (bins_word),
    .bins_last       (bins_last),
    .bins_data       (bins_data)
  );

  // Classifier
  logic                        score_valid;
  logic [NUM_CLASSES-1:0][7:0] scores;
  logic [4:0]                  score_row;
  logic [5:0]                  score_col;
  logic                        score_bank;
  logic                        score_history;
  logic [2:0]                  score_shift;

  mce_classify u_classify (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .row_start    (row_start),
    .row_index    (row_index),
    .row_first    (row_first),
    .row_bank     (row_bank),
    .row_history  (row_history),
    .bins_valid   (bins_valid),
    .bins_col     (bins_col),
    .bins_word    (bins_word),
    .bins_last    (bins_last),
    .bins_data    (bins_data),
    .score_valid  (score_valid),
    .scores       (scores),
    .score_row    (score_row),
    .score_col    (score_col),
    .score_bank   (score_bank),
    .score_history(score_history),
    .score_shift  (score_shift),
    .classify_busy(classify_busy)
  );

  // Filter and frame memories
  logic        up_read_req;
  logic        up_read_bank;
  logic [10:0] up_read_addr;
  logic        up_read_grant;
  logic        up_read_valid;
  logic [38:0] up_read_data;

  mce_filter u_filter (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .score_valid  (score_valid),
    .scores       (scores),
    .score_row    (score_row),
    .score_col    (score_col),
    .score_bank   (score_bank),
    .score_history(score_history),
    .score_shift  (score_shift),
    .up_read_req  (up_read_req),
    .up_read_bank (up_read_bank),
    .up_read_addr (up_read_addr),
    .up_read_grant(up_read_grant),
    .up_read_valid(up_read_valid),
    .up_read_data (up_read_data),
    .filter_busy  (filter_busy)
  );

  // Weight upsampler
  logic                                up_valid;
  logic [61:0]                         up_beat;
  logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights0;
  logic [NUM_CLASSES*WEIGHT_BITS-1:0] up_weights1;

  mce_upsample u_upsample (
    .clk           (pix_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .in_valid      (in_beat_valid),
    .in_beat       (in_beat),
    .beat_take     (beat_take),
    .pipe_advance  (pipe_advance),
    .cfg_next      (cfg_next),
    .next_bank     (next_bank),
    .next_valid    (next_valid),
    .upsample_ready(upsample_ready),
    .up_read_req   (up_read_req),
    .up_read_bank  (up_read_bank),
    .up_read_addr  (up_read_addr),
    .up_read_grant (up_read_grant),
    .up_read_valid (up_read_valid),
    .up_read_data  (up_read_data),
    .up_valid      (up_valid),
    .up_beat       (up_beat),
    .up_weights0   (up_weights0),
    .up_weights1   (up_weights1)
  );

  // Pixel lanes, lane 0 on the left pixel
  logic        table_req;
  logic        table_write;
  logic [1:0]  table_class;
  logic [5:0]  table_entry;
  logic [27:0] table_wdata;
  logic        table_ack;
  logic        table_error;
  logic [27:0] table_rdata;
  logic        table_hold;
  logic        frame_active;

  logic                  lane0_valid;
  logic [PIXEL_BITS-1:0] lane0_pixel;
  logic                  lane0_sof;
  logic                  lane0_eol;
  logic [PIXEL_BITS-1:0] lane1_pixel;

  // Lane 1 runs in lockstep with lane 0 and takes the same table writes, so
  // only lane 0 answers the bus and drives the flags.
  logic        lane1_table_ack;
  logic        lane1_table_error;
  logic [27:0] lane1_table_rdata;
  logic        lane1_table_hold;
  logic        lane1_frame_active;
  logic        lane1_valid;
  logic        lane1_sof;
  logic        lane1_eol;

  mce_lane u_lane0 (
    .clk         (pix_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .pipe_advance(pipe_advance),
    .cfg         (cfg),
    .up_valid    (up_valid),
    .up_pixel    (up_beat[29:0]),
    .up_sof      (up_beat[60]),
    .up_eol      (up_beat[61]),
    .up_weights  (up_weights0),
    .table_req   (table_req),
    .table_write (table_write),
    .table_class (table_class),
    .table_entry (table_entry),
    .table_wdata (table_wdata),
    .table_ack   (table_ack),
    .table_error (table_error),
    .table_rdata (table_rdata),
    .table_hold  (table_hold),
    .frame_active(frame_active),
    .out_valid   (lane0_valid),
    .out_pixel   (lane0_pixel),
    .out_sof     (lane0_sof),
    .out_eol     (lane0_eol)
  );

  mce_lane u_lane1 (
    .clk         (pix_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .pipe_advance(pipe_advance),
    .cfg         (cfg),
    .up_valid    (up_valid),
    .up_pixel    (up_beat[59:30]),
    .up_sof      (up_beat[60]),
    .up_eol      (up_beat[61]),
    .up_weights  (up_weights1),
    .table_req   (table_req),
    .table_write (table_write),
    .table_class (table_class),
    .table_entry (table_entry),
    .table_wdata (table_wdata),
    .table_ack   (lane1_table_ack),
    .table_error (lane1_table_error),
    .table_rdata (lane1_table_rdata),
    .table_hold  (lane1_table_hold),
    .frame_active(lane1_frame_active),
    .out_valid   (lane1_valid),
    .out_pixel   (lane1_pixel),
    .out_sof     (lane1_sof),
    .out_eol     (lane1_eol)
  );

  // Output stream
  logic        output_ready;
  logic [61:0] out_beat;

  assign pipe_advance = output_ready & ~table_hold;

  mce_skid #(
    .WIDTH(62)
  ) u_skid_out (
    .clk      (pix_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_enable(1'b1),
    .in_valid (lane0_valid & pipe_advance),
    .in_ready (output_ready),
    .in_data  ({lane0_eol, lane0_sof, lane1_pixel, lane0_pixel}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_beat)
  );

  assign out_data = out_beat[59:0];
  assign out_sof = out_beat[60];
  assign out_eol = out_beat[61];

  // Bus side
  logic        bridge_start;
  logic        bridge_cancel;
  logic [11:0] bridge_addr;
  logic        bridge_write;
  logic        bridge_idle;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  mce_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .pix_rst_n_seen(pix_rst_n_seen),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .bridge_start  (bridge_start),
    .bridge_cancel (bridge_cancel),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_idle   (bridge_idle),
    .bridge_done   (bridge_done),
    .bridge_rdata  (bridge_rdata),
    .bridge_error  (bridge_error)
  );

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  mce_bridge u_bridge (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .pix_clk  (pix_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (bridge_start),
    .cancel   (bridge_cancel),
    .addr     (bridge_addr),
    .write    (bridge_write),
    .wdata    (hwdata),
    .idle     (bridge_idle),
    .done     (bridge_done),
    .rdata    (bridge_rdata),
    .error    (bridge_error),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  mce_regs u_regs (
    .clk         (pix_clk),
    .rst_n       (rst_n),
    .bus_rst_n   (bus_rst_n),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_error   (reg_error),
    .reg_rdata   (reg_rdata),
    .sof_take    (sof_take),
    .cfg_next    (cfg_next),
    .cfg         (cfg),
    .bad_frame   (bad_frame),
    .frame_active(frame_active),
    .frame_valid (frame_valid),
    .table_req   (table_req),
    .table_write (table_write),
    .table_class (table_class),
    .table_entry (table_entry),
    .table_wdata (table_wdata),
    .table_ack   (table_ack),
    .table_error (table_error),
    .table_rdata (table_rdata)
  );

  // The flow stitches the scan chains after the floorplan
  assign scan_out = 8'h00;

endmodule
