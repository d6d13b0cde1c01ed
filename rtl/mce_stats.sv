// Statistics front end. We follow the frame position of every beat taken, check the frame against its
// geometry, and sum groups of 4 beats on even lines into one sample (hue bin, saturation, block column)
// for the histogram. At the last line of each block row a hand-over marker follows the samples, and the
// start of frame is held after a bad frame or a reset until the statistics path is idle and swept.
// Each frame's state memory and validity are kept here for the classifier, filter and upsampler.
module mce_stats
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [61:0] in_beat,
  input  logic beat_take,
  input  mce_cfg_t cfg_next,
  output logic stats_ready,

  output logic next_bank,
  output logic next_valid,
  output logic frame_valid,
  output logic bad_frame,

  output logic sample_valid,
  output logic [3:0] sample_bin,
  output logic [5:0] sample_col,
  output logic [9:0] sample_weight,
  output logic handover,
  output logic [4:0] handover_row,
  output logic handover_first,
  output logic handover_bank,
  output logic handover_history,
  output logic [5:0] handover_cols_m1,
  output logic sweep_start,

  input  logic sweep_busy,
  input  logic hist_free,
  input  logic hist_idle,
  input  logic classify_busy,
  input  logic filter_busy
);

  // Waiting beat
  logic beat_sof;
  logic beat_eol;
  logic sof_take;
  logic line_take;

  assign beat_sof = in_beat[60];
  assign beat_eol = in_beat[61];
  assign sof_take = beat_take & beat_sof;
  assign line_take = beat_take & ~beat_sof;

  // Frame settings, own copy
  logic [11:0] line_beats;
  logic [12:0] frame_lines;
  logic [5:0] cols_m1;
  logic [4:0] rows_m1;
  logic [7:0] block_w;
  logic [7:0] block_h;
  logic [11:0] line_beats_m1;
  logic [12:0] frame_lines_m1;
  logic [7:0] block_w_m1;
  logic [7:0] block_h_m1;
  logic settings_clk;

  mce_clock_gate u_gate_settings (
    .clk    (clk),
    .enable (sof_take),
    .scan_en(scan_en),
    .gclk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    line_beats <= cfg_next.line_beats;
    frame_lines <= cfg_next.frame_lines;
    cols_m1 <= cfg_next.cols_m1;
    rows_m1 <= cfg_next.rows_m1;
    block_w <= cfg_next.block_w;
    block_h <= cfg_next.block_h;
    line_beats_m1 <= cfg_next.line_beats - 12'd1;
    frame_lines_m1 <= cfg_next.frame_lines - 13'd1;
    block_w_m1 <= cfg_next.block_w - 8'd1;
    block_h_m1 <= cfg_next.block_h - 8'd1;
  end

  // Frame state
  logic in_frame;
  logic frame_bad;
  logic frame_done;
  logic hold_needed;
  logic sweep_pending;
  logic cur_bank;
  logic cur_valid;
  logic frame_live;
  logic frame_open;
  logic frame_good;

  assign frame_live = in_frame & ~frame_bad;
  assign frame_open = frame_live & ~frame_done;
  assign frame_good = frame_live & frame_done;

  // Position in the frame
  logic [11:0] beat_count;
  logic [12:0] line_count;
  logic [7:0] group_count;
  logic [5:0] col;
  logic [7:0] row_line;
  logic [4:0] row;
  logic [12:0] sum_cb;
  logic [12:0] sum_cr;
  logic last_beat;
  logic last_line;
  logic row_last_line;
  logic row_end_line;

  assign last_beat = beat_count == line_beats_m1;
  assign last_line = line_count == frame_lines_m1;
  assign row_last_line = (row_line == block_h_m1) & (row != rows_m1);
  assign row_end_line = row_last_line | last_line;

  // Checks on the beat taken
  logic beat_error;
  logic beat_good;
  logic sof_error;
  logic found_bad;
  logic group_sample;
  logic row_handover;

  assign beat_error = line_take & frame_live & (frame_done | (beat_eol != last_beat));
  assign beat_good = line_take & frame_open & (beat_eol == last_beat);
  assign sof_error = in_valid & beat_sof & frame_open;
  assign found_bad = beat_error | sof_error | (sof_take & beat_eol);
  assign group_sample = beat_good & ~line_count[0] & (beat_count[1:0] == 2'd3);
  assign row_handover = beat_good & beat_eol & row_end_line;

  // Group sums of Cb and Cr, both pixels of the beat
  logic [10:0] beat_cb;
  logic [10:0] beat_cr;
  logic group_first;

  assign beat_cb = {1'b0, in_beat[19:10]} + {1'b0, in_beat[49:40]};
  assign beat_cr = {1'b0, in_beat[29:20]} + {1'b0, in_beat[59:50]};
  assign group_first = beat_sof | (beat_count[1:0] == 2'd0);

  logic position_clk;

  mce_clock_gate u_gate_position (
    .clk    (clk),
    .enable (beat_take | ~rst_n),
    .scan_en(scan_en),
    .gclk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (group_first) begin
      sum_cb <= {2'b00, beat_cb};
      sum_cr <= {2'b00, beat_cr};
    end else begin
      sum_cb <= sum_cb + {2'b00, beat_cb};
      sum_cr <= sum_cr + {2'b00, beat_cr};
    end
  end

  always_ff @(posedge position_clk) begin
    if (!rst_n || beat_sof) begin
      beat_count <= rst_n ? 12'd1 : 12'd0;
      line_count <= '0;
      group_count <= '0;
      col <= '0;
      row_line <= '0;
      row <= '0;
    end else if (beat_good) begin
      if (beat_eol) begin
        beat_count <= '0;
        line_count <= line_count + 13'd1;
        group_count <= '0;
        col <= '0;
        if (row_last_line) begin
          row_line <= '0;
          row <= row + 5'd1;
        end else begin
          row_line <= row_line + 8'd1;
        end
      end else begin
        beat_count <= beat_count + 12'd1;
        if (beat_count[1:0] == 2'd3) begin
          if ((group_count == block_w_m1) && (col != cols_m1)) begin
            group_count <= '0;
            col <= col + 6'd1;
          end else begin
            group_count <= group_count + 8'd1;
          end
        end
      end
    end
  end

  // Hand-over tags, stable until the next hand-over
  logic tags_clk;

  mce_clock_gate u_gate_tags (
    .clk    (clk),
    .enable (row_handover),
    .scan_en(scan_en),
    .gclk   (tags_clk)
  );

  always_ff @(posedge tags_clk) begin
    handover_row <= row;
    handover_first <= row == 5'd0;
    handover_bank <= cur_bank;
    handover_history <= cur_valid;
    handover_cols_m1 <= cols_m1;
  end

  // Sample pipeline: means, chroma, saturation, then hue bin two cycles later
  logic group_valid;
  logic [5:0] group_col;
  logic group_mark;
  logic chroma_valid;
  logic [5:0] chroma_col;
  logic chroma_mark;
  logic signed [10:0] chroma_u;
  logic signed [10:0] chroma_v;
  logic sat_valid;
  logic [5:0] sat_col;
  logic sat_mark;
  logic [9:0] sat_weight;
  logic hue_valid;
  logic [5:0] hue_col;
  logic hue_mark;
  logic [9:0] hue_weight;
  logic [5:0] hue6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_mark <= 1'b0;
      chroma_valid <= 1'b0;
      chroma_mark <= 1'b0;
      sat_valid <= 1'b0;
      sat_mark <= 1'b0;
      hue_valid <= 1'b0;
      hue_mark <= 1'b0;
      sample_valid <= 1'b0;
      handover <= 1'b0;
    end else begin
      group_valid <= group_sample;
      group_mark <= row_handover;
      chroma_valid <= group_valid;
      chroma_mark <= group_mark;
      sat_valid <= chroma_valid;
      sat_mark <= chroma_mark;
      hue_valid <= sat_valid;
      hue_mark <= sat_mark;
      sample_valid <= hue_valid;
      handover <= hue_mark;
    end
  end

  logic [9:0] abs_u;
  logic [9:0] abs_v;
  logic [9:0] sat_max;
  logic [9:0] sat_min;

  assign abs_u = chroma_u[10] ? 10'(-chroma_u) : chroma_u[9:0];
  assign abs_v = chroma_v[10] ? 10'(-chroma_v) : chroma_v[9:0];
  assign sat_max = (abs_u > abs_v) ? abs_u : abs_v;
  assign sat_min = (abs_u > abs_v) ? abs_v : abs_u;

  always_ff @(posedge clk) begin
    group_col <= col;
    chroma_col <= group_col;
    chroma_u <= $signed({1'b0, sum_cb[12:3]}) - 11'sd512;
    chroma_v <= $signed({1'b0, sum_cr[12:3]}) - 11'sd512;
    sat_col <= chroma_col;
    sat_weight <= sat_max + {1'b0, sat_min[9:1]};
    hue_col <= sat_col;
    hue_weight <= sat_weight;
    sample_bin <= hue6[5:2];
    sample_col <= hue_col;
    sample_weight <= hue_weight;
  end

  mce_hue u_hue (
    .clk (clk),
    .u   (chroma_u),
    .v   (chroma_v),
    .hue6(hue6)
  );

  // Nothing of ours left in flight
  logic pipe_empty;
  logic mark_in_flight;

  assign mark_in_flight = group_mark | chroma_mark | sat_mark | hue_mark | handover;
  assign pipe_empty = ~(group_valid | chroma_valid | sat_valid | hue_valid | sample_valid) & ~mark_in_flight;

  // Start-of-frame hold and sweep request
  logic path_idle;
  logic hold_clear;
  logic sof_ok;
  logic handover_ok;
  logic handover_wait;

  assign path_idle = hist_idle & ~sweep_busy & ~classify_busy & ~filter_busy & pipe_empty & ~sweep_start;
  assign hold_clear = hold_needed & ~sweep_pending & path_idle;
  assign sof_ok = frame_good | hold_clear;
  assign handover_ok = hist_free & ~mark_in_flight & ~classify_busy & ~filter_busy;
  assign handover_wait = frame_open & row_end_line & ~handover_ok;
  assign stats_ready = ~sweep_busy & (beat_sof ? sof_ok : ~(beat_eol & handover_wait));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_bad <= 1'b0;
      frame_done <= 1'b0;
      hold_needed <= 1'b1;
      sweep_pending <= 1'b0;
      sweep_start <= 1'b0;
      bad_frame <= 1'b0;
      cur_bank <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      bad_frame <= found_bad;
      sweep_start <= in_valid & beat_sof & hold_needed & sweep_pending & path_idle;
      if (sweep_start) begin
        sweep_pending <= 1'b0;
      end
      if (sof_take) begin
        in_frame <= 1'b1;
        frame_bad <= beat_eol;
        frame_done <= 1'b0;
        hold_needed <= beat_eol;
        sweep_pending <= beat_eol;
        cur_bank <= next_bank;
        cur_valid <= next_valid;
      end else begin
        if (found_bad) begin
          frame_bad <= 1'b1;
          hold_needed <= 1'b1;
          sweep_pending <= 1'b1;
        end
        if (beat_good && beat_eol && last_line) begin
          frame_done <= 1'b1;
        end
      end
    end
  end

  // State memory and validity of a frame that starts now
  logic same_grid;

  assign same_grid = in_frame
    & (cfg_next.line_beats == line_beats)
    & (cfg_next.frame_lines == frame_lines)
    & (cfg_next.cols_m1 == cols_m1)
    & (cfg_next.rows_m1 == rows_m1)
    & (cfg_next.block_w == block_w)
    & (cfg_next.block_h == block_h);
  assign next_bank = frame_good ? ~cur_bank : cur_bank;
  assign next_valid = same_grid & (frame_good | cur_valid);
  assign frame_valid = cur_valid;

endmodule
