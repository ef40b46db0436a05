// Shared types and sizes of the timewarp engine.
package atw_pkg;

  // SIZES
  localparam int COORD_BITS = 22;     // signed 13.8
  localparam int PACKED_BITS = 13;    // packed-buffer pixel position
  localparam int LEVEL_SIZE_BITS = 12;
  localparam int RAY_BITS = 40;       // ray components, units 2^-8
  localparam int TILE_COUNT_BITS = 7; // 1 to 80 tiles
  localparam int VERTEX_COLUMNS = 81;
  localparam int FILL_ENTRIES = 6;
  localparam int MASK_GROUPS = 8;     // window row groups, each with its own pair-mask copy
  localparam int OUTSTANDING_BURSTS = 16;

  // CONFIGURATION
  typedef struct packed {
    logic [12:0] origin_x;            // eye-buffer full-resolution pixels
    logic [12:0] origin_y;
    logic [11:0] width;               // layer pixels
    logic [11:0] height;
    logic [12:0] packed_x;            // packed-buffer pixels
    logic [12:0] packed_y;
  } level_config_t;

  typedef struct packed {
    logic signed [21:0] center_x;     // signed 13.8
    logic signed [21:0] center_y;
    logic [15:0] focal;               // U12.4
    logic [31:0] depth_min;           // units 2^-8
    logic [39:0] base;                // 4 KB aligned
    logic [15:0] pitch;               // bytes, multiple of 32
    logic [29:0] border;              // RGB 10:10:10
    level_config_t [2:0] level;
  } eye_config_t;

  typedef struct packed {
    logic [6:0] tiles_x;
    logic [6:0] tiles_y;
    logic [15:0] panel_cx;            // U12.4
    logic [15:0] panel_cy;
    logic [15:0] panel_focal;
    eye_config_t [1:0] eye;
  } config_t;

  // STATUS
  typedef struct packed {
    logic running;
    logic idle;
    logic axi_error;
    logic [31:0] frame_count;
    logic [63:0] pose_time;
  } status_t;

  // VERTEX RECORD
  typedef struct packed {
    logic [9:0] zero;
    logic [7:0] seam;
    logic [1:0] level;                // 3 invalid
    logic signed [21:0] v;
    logic signed [21:0] u;
  } vertex_t;

  // TILE DESCRIPTOR
  typedef struct packed {
    logic border;
    logic parity;
    logic first;                      // first tile of the frame
    logic last;                       // last tile of the frame
    logic monotone;
    logic [1:0] level;
    logic [12:0] column_min;          // packed footprint, inclusive
    logic [12:0] column_max;
    logic [12:0] row_min;
    logic [12:0] row_max;
  } footprint_t;

  typedef struct packed {
    footprint_t footprint;
    level_config_t level_config;
    logic [29:0] border_colour;
    vertex_t corner00;
    vertex_t corner10;
    vertex_t corner01;
    vertex_t corner11;
  } tile_t;

  // PIXEL AT THE HIT CHECK (STAGE 4)
  typedef struct packed {
    logic border;
    logic parity;
    logic first;                      // first pixel of the frame
    logic tile_end;                   // pixel (31, 31)
    logic frame_end;                  // last pixel of the frame
    logic row_release;                // pixel (31, y) of a monotone tile
    logic [12:0] release_from;        // footprint row_min of the tile
    logic [12:0] release_row;         // rows below this are released
    logic [12:0] x0;
    logic [12:0] x1;
    logic [12:0] y0;
    logic [12:0] y1;
    logic [63:0] row_slots;           // bits Y0 mod 64 and Y1 mod 64 set
    logic [7:0] pair_slots;           // bits X0[5:3] and X1[5:3] set
    logic [7:0] fx;
    logic [7:0] fy;
    logic [7:0] seam;
    logic [29:0] border_colour;
  } quad_request_t;

  // PIXEL AFTER THE SRAM READ (STAGE 7)
  typedef struct packed {
    logic border;
    logic first;
    logic tile_end;
    logic frame_end;
    logic [2:0] x0_low;               // X0[2:0]
    logic [2:0] x1_low;
    logic y0_low;                     // Y0[0]
    logic y1_low;
    logic [7:0] fx;
    logic [7:0] fy;
    logic [7:0] seam;
    logic [29:0] border_colour;
    logic [3:0][127:0] bank_data;     // bank {Y[0], X[2]}
  } quad_data_t;

  // BURST
  typedef struct packed {
    logic [39:0] address;
    logic [1:0] pairs_minus_one;      // 1 to 4 word pairs
    logic [5:0] row_slot;
    logic [2:0] pair_slot;            // first pair
  } burst_t;

endpackage
