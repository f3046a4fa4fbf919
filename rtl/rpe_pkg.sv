// Shared types of the Ikebana-RPE units.
package rpe_pkg;

  // REGISTER DEFAULTS
  localparam logic [6:0]  WIDTH_RESET    = 7'd127;
  localparam logic [11:0] HEIGHT_RESET   = 12'd4095;
  localparam logic [7:0]  GRADIENT_RESET = 8'd32;
  localparam logic [3:0]  MIN_RUN_RESET  = 4'd4;
  localparam logic [7:0]  MODULE_RESET   = 8'd8;
  localparam logic [9:0]  DENSITY_RESET  = 10'd24;
  localparam logic [7:0]  CORNER_RESET   = 8'd16;
  localparam logic [7:0]  NOISE_RESET    = 8'd32;

  // CONFIGURATION SET
  typedef struct packed {
    logic [6:0]  width_tiles_m1;     // row width / 32 - 1
    logic [11:0] height_m1;          // frame height - 1
    logic [7:0]  gradient_threshold;
    logic [3:0]  min_run;            // 4 to 15
    logic [7:0]  module_init;        // 4 to 255 pixels
    logic [9:0]  density_threshold;
    logic [7:0]  corner_threshold;
    logic [7:0]  noise_threshold;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    width_tiles_m1:     WIDTH_RESET,
    height_m1:          HEIGHT_RESET,
    gradient_threshold: GRADIENT_RESET,
    min_run:            MIN_RUN_RESET,
    module_init:        MODULE_RESET,
    density_threshold:  DENSITY_RESET,
    corner_threshold:   CORNER_RESET,
    noise_threshold:    NOISE_RESET
  };

  // part of the set that the back end needs, one entry a frame
  typedef struct packed {
    logic [3:0]  frame;              // frame number modulo 16
    logic [6:0]  width_tiles_m1;
    logic [7:0]  module_init;
    logic [9:0]  density_threshold;
    logic [7:0]  corner_threshold;
    logic [7:0]  noise_threshold;
  } frame_config_t;

  // RUN TOKENS, CODER TO ASSOCIATION
  // A token with empty set carries no run. It only ends the frame after the
  // last complete row, when a misplaced sof came at the start of a row.
  typedef struct packed {
    logic        empty;
    logic        frame_first;        // first run of the frame
    logic        row_last;           // last run of its row
    logic        frame_last;         // last run, or empty token, of the frame
    logic        polarity;
    logic [11:0] start;              // zero from the coder, rebuilt by the association
    logic [12:0] next_start;         // next run's start, or the row length
  } run_token_t;

  // COLUMN BEATS, COLUMN TRACKER TO SCORER
  // One token for each beat, with the bin counts of its four columns. A close
  // token carries no counts and ends the row, the tile row and the frame.
  typedef struct packed {
    logic        close;
    logic        frame_first;        // first beat of the frame
    logic        tile_last;          // last beat of its tile in this row
    logic        row_last;           // last beat of its row
    logic        tile_row_last;      // its row is the last of its tile row
    logic        frame_last;         // last beat of the frame
    logic [6:0]  tile;               // tile column
    logic [2:0]  bin1;
    logic [2:0]  bin2;
    logic [2:0]  bin34;
    logic [2:0]  out;
  } column_beat_t;

  // RUN RECORD, AS STORED IN THE RUN BUFFER
  typedef struct packed {
    logic [8:0]  spare;
    logic [9:0]  label;
    logic        polarity;
    logic [11:0] start;
  } run_record_t;

  // TILE RECORD
  typedef struct packed {
    logic [31:0] reserved;           // bank 2, zero in revision A
    logic [7:0]  col_out;            // bank 1
    logic [7:0]  col_bin34;
    logic [7:0]  col_bin2;
    logic [7:0]  col_bin1;
    logic [7:0]  corners;            // bank 0
    logic [7:0]  row_bin34;
    logic [7:0]  row_bin2;
    logic [7:0]  row_bin1;
  } tile_record_t;

  // TILE ROW HANDED TO THE MERGE
  typedef struct packed {
    logic        frame_last;         // last tile row of its frame
    logic [6:0]  tile_row;           // tile row within the frame
    logic [3:0]  frame;
    logic [6:0]  width_tiles_m1;
    logic [9:0]  density_threshold;
    logic [7:0]  corner_threshold;
    logic [7:0]  noise_threshold;
  } tile_row_t;

  // PROPOSAL WORD
  typedef struct packed {
    logic [3:0]  reserved;
    logic [3:0]  frame;
    logic [7:0]  tiles;
    logic [15:0] score;
    logic [1:0]  orientation;
    logic [1:0]  class_code;         // 1 for 1D, 2 for 2D
    logic [6:0]  y1;
    logic [6:0]  x1;
    logic [6:0]  y0;
    logic [6:0]  x0;
  } proposal_t;

  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_1D   = 2'd1;
  localparam logic [1:0] CLASS_2D   = 2'd2;

endpackage
