// Getxo-MCE shared sizes and types
package mce_pkg;

  // Class count: 2 to 4
  localparam int NUM_CLASSES = 3;

  // Widths that follow the class count
  localparam int STATE_BITS = 39 / NUM_CLASSES;
  localparam int WEIGHT_BITS = 28 / NUM_CLASSES;

  // Pixel and beat
  localparam int PIXEL_BITS = 30;
  localparam int BEAT_BITS = 60;

  // Grid limits
  localparam int MAX_COLS = 64;
  localparam int MAX_ROWS = 32;

  // Committed programming, as every unit loads it
  typedef struct packed {
    logic [NUM_CLASSES-1:0][15:0][7:0] templates;
    logic [31:0] min_mass;
    logic [2:0] filter_shift;
    logic [15:0] v_step;
    logic [15:0] h_step;
    logic [7:0] block_h;
    logic [7:0] block_w;
    logic [4:0] rows_m1;
    logic [5:0] cols_m1;
    logic [12:0] frame_lines;
    logic [11:0] line_beats;
  } mce_cfg_t;

  // Register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LINE_BEATS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_LINES = 12'h00C;
  localparam logic [11:0] ADDR_GRID = 12'h010;
  localparam logic [11:0] ADDR_BLOCK = 12'h014;
  localparam logic [11:0] ADDR_STEP = 12'h018;
  localparam logic [11:0] ADDR_FILTER = 12'h01C;
  localparam logic [11:0] ADDR_MIN_MASS = 12'h020;
  localparam logic [11:0] ADDR_TEMPLATE = 12'h040;
  localparam logic [11:0] ADDR_TABLE = 12'h400;
  localparam logic [11:0] ADDR_ID = 12'hFFC;

  localparam logic [31:0] ID_VALUE = 32'h4D43_0100 + NUM_CLASSES;

endpackage
