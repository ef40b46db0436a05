// Corner reads and tile decision of one lane.
module atw_tile_setup
  import atw_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       eye,
  input  logic       frame_start,
  input  logic       tile_stop,
  input  config_t    cfg,
  input  logic [6:0] rows_ready,
  output logic       read_valid,
  output logic [7:0] read_slot,
  input  logic       read_data_valid,
  input  vertex_t    read_data,
  output logic [6:0] retire_row,
  output logic [6:0] retire_column,
  output logic       fetch_valid,
  input  logic       fetch_ready,
  output footprint_t fetch,
  output logic       tile_valid,
  input  logic       tile_ready,
  output tile_t      tile,
  output logic       busy
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    ROW_WAIT,
    READ,
    CORNERS,
    BOUNDS,
    CLASSIFY,
    MAP,
    FIT,
    OFFER
  } state_t;

  eye_config_t eye_cfg;
  level_config_t coarse_cfg;
  level_config_t level_cfg;

  assign eye_cfg = eye ? cfg.eye[1] : cfg.eye[0];
  assign coarse_cfg = eye_cfg.level[2];

  state_t state;
  state_t state_next;

  logic [6:0] column;
  logic [6:0] row;
  logic parity;
  logic first_tile;
  logic last_tile;
  logic row_end;
  logic rows_available;

  logic [1:0] issue_index;
  logic [1:0] receive_index;
  vertex_t [3:0] corner;                // read order: V00, V01, V10, V11

  logic fetch_offer;
  logic tile_offer;
  logic fetch_taken;
  logic tile_taken;
  logic fetch_done;
  logic tile_done;

  logic start_row;
  logic start_column;
  logic next_tile;

  assign first_tile = column == 7'd0 && row == 7'd0;
  assign row_end = column == cfg.tiles_x - 7'd1;
  assign last_tile = row_end && row == cfg.tiles_y - 7'd1;
  assign rows_available = {1'b0, rows_ready} >= {1'b0, row} + 8'd2;

  // HANDSHAKES
  // Tile stop withdraws the interpolator offer at once. The fetch offer stays,
  // because the interpolator may already hold the tile and its pixels can only
  // leave once the predictor has fetched them. The state machine looks at the
  // offer registers only, so that the late tile_ready (it follows advance)
  // reaches no more than the offer and retire registers.
  assign fetch_valid = fetch_offer;
  assign tile_valid = tile_offer && !tile_stop;
  assign fetch_taken = fetch_valid && fetch_ready;
  assign tile_taken = tile_valid && tile_ready;
  assign fetch_done = !fetch_offer;
  assign tile_done = !tile_offer;

  assign next_tile = state == OFFER && !tile_stop && fetch_done && tile_done && !last_tile;
  assign start_column = next_tile && !row_end;
  assign start_row = state == ROW_WAIT && rows_available && !tile_stop;

  // DECISION STATE
  logic signed [13:0] u_min;
  logic signed [13:0] u_max;
  logic signed [13:0] v_min;
  logic signed [13:0] v_max;
  logic any_invalid;
  logic [1:0] coarsest;
  logic monotone;
  logic [1:0] level;
  logic border;
  logic [12:0] column_min;
  logic [12:0] column_max;
  logic [12:0] row_min;
  logic [12:0] row_max;
  logic outside;
  logic fits;

  // STATE MACHINE
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE:
        state_next = IDLE;
      START:
        state_next = ROW_WAIT;
      ROW_WAIT:
        if (start_row) state_next = READ;
      READ:
        if (issue_index == 2'd3) state_next = CORNERS;
      CORNERS:
        if (read_data_valid && receive_index == 2'd3) state_next = BOUNDS;
      BOUNDS:
        state_next = CLASSIFY;
      CLASSIFY:
        if (any_invalid || outside) state_next = OFFER;
        else state_next = MAP;
      MAP:
        state_next = FIT;
      FIT:
        if (fits || level == 2'd2) state_next = OFFER;
        else state_next = MAP;
      OFFER:
        if (tile_stop) begin
          if (fetch_done) state_next = IDLE;
        end else if (fetch_done && tile_done) begin
          if (last_tile) state_next = IDLE;
          else if (row_end) state_next = ROW_WAIT;
          else state_next = READ;
        end
      default:
        state_next = IDLE;
    endcase

    if (tile_stop && state != OFFER) state_next = IDLE;
    if (frame_start) state_next = START;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) state <= IDLE;
    else state <= state_next;
  end

  assign busy = state != IDLE;

  // TILE POSITION
  logic position_enable;
  logic clk_position;

  assign position_enable = frame_start || next_tile;

  atw_clock_gate u_gate_position (
    .clk        (clk),
    .enable     (position_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_position)
  );

  always_ff @(posedge clk_position) begin
    if (!rst_n || frame_start) begin
      column <= '0;
      row <= '0;
      parity <= 1'b0;
    end else begin
      parity <= !parity;
      if (row_end) begin
        column <= '0;
        row <= row + 7'd1;
      end else begin
        column <= column + 7'd1;
      end
    end
  end

  // CORNER READS
  // A tile-row start reads all four corners, later tiles only the right pair.
  // Index bit 1 selects the right column and bit 0 the lower row.
  logic read_enable;
  logic clk_read;

  assign read_enable = start_row || start_column || state == READ || read_valid;

  atw_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      issue_index <= '0;
    end else if (start_row) begin
      read_valid <= 1'b0;
      issue_index <= 2'd0;
    end else if (start_column) begin
      read_valid <= 1'b0;
      issue_index <= 2'd2;
    end else if (state == READ) begin
      read_valid <= 1'b1;
      read_slot <= {row[0] ^ issue_index[0], column + 7'(issue_index[1])};
      issue_index <= issue_index + 2'd1;
    end else begin
      read_valid <= 1'b0;
    end
  end

  logic receive_enable;
  logic clk_receive;

  assign receive_enable = start_row || start_column || read_data_valid;

  atw_clock_gate u_gate_receive (
    .clk        (clk),
    .enable     (receive_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_receive)
  );

  always_ff @(posedge clk_receive) begin
    if (!rst_n) receive_index <= '0;
    else if (start_row) receive_index <= 2'd0;
    else if (start_column) receive_index <= 2'd2;
    else receive_index <= receive_index + 2'd1;
  end

  // CORNER REGISTERS
  // Moving to the next column copies the right pair into the left pair.
  vertex_t [3:0] corner_next;
  logic [3:0] corner_enable;

  for (genvar index = 0; index < 4; index++) begin : g_corner
    logic load;
    logic clk_corner;
    vertex_t value;

    assign load = read_data_valid && receive_index == 2'(index);

    if (index < 2) begin : g_left
      assign corner_enable[index] = load || start_column;
      assign corner_next[index] = start_column ? corner[index + 2] : read_data;
    end else begin : g_right
      assign corner_enable[index] = load;
      assign corner_next[index] = read_data;
    end

    atw_clock_gate u_gate_corner (
      .clk        (clk),
      .enable     (corner_enable[index] | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (clk_corner)
    );

    always_ff @(posedge clk_corner) begin
      value <= corner_next[index];
    end

    assign corner[index] = value;
  end

  // RETIRE POINTER
  // Taking tile (t, c) retires row t up to column c + 1. The pointer moves on
  // the shared interpolator handshake rather than on the read, because the
  // other lane may read its corners later and the grid follows lane 0 only.
  logic retire_enable;
  logic clk_retire;

  assign retire_enable = frame_start || tile_taken;

  atw_clock_gate u_gate_retire (
    .clk        (clk),
    .enable     (retire_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_retire)
  );

  always_ff @(posedge clk_retire) begin
    if (!rst_n || frame_start) begin
      retire_row <= '0;
      retire_column <= '0;
    end else begin
      retire_row <= row;
      retire_column <= column + 7'd2;
    end
  end

  // OFFERS
  logic offer_enable;
  logic clk_offer;
  logic offer_start;

  assign offer_start = state_next == OFFER && state != OFFER;
  assign offer_enable = offer_start || fetch_taken || tile_taken || tile_stop || frame_start;

  atw_clock_gate u_gate_offer (
    .clk        (clk),
    .enable     (offer_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_offer)
  );

  always_ff @(posedge clk_offer) begin
    if (!rst_n || frame_start) begin
      fetch_offer <= 1'b0;
      tile_offer <= 1'b0;
    end else if (offer_start) begin
      fetch_offer <= 1'b1;
      tile_offer <= 1'b1;
    end else begin
      if (fetch_taken) fetch_offer <= 1'b0;
      if (tile_taken || tile_stop) tile_offer <= 1'b0;
    end
  end

  // BOUNDS OF THE CORNERS
  function automatic logic signed [13:0] pixel_of(logic signed [21:0] coordinate);
    return coordinate[21:8];
  endfunction

  function automatic logic signed [13:0] min2(logic signed [13:0] a, logic signed [13:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic signed [13:0] max2(logic signed [13:0] a, logic signed [13:0] b);
    return a > b ? a : b;
  endfunction

  logic signed [13:0] corner_u [4];
  logic signed [13:0] corner_v [4];
  logic [1:0] level_max_low;
  logic [1:0] level_max_high;

  for (genvar index = 0; index < 4; index++) begin : g_corner_pixel
    assign corner_u[index] = pixel_of(corner[index].u);
    assign corner_v[index] = pixel_of(corner[index].v);
  end

  always_comb begin
    level_max_low = corner[0].level > corner[1].level ? corner[0].level : corner[1].level;
    level_max_high = corner[2].level > corner[3].level ? corner[2].level : corner[3].level;
  end

  // Rectangle 2 covers the whole eye buffer, so a box that misses it needs no fetch.
  logic signed [15:0] coarse_left;
  logic signed [15:0] coarse_right;
  logic signed [15:0] coarse_top;
  logic signed [15:0] coarse_bottom;

  assign coarse_left = $signed({3'b000, coarse_cfg.origin_x});
  assign coarse_top = $signed({3'b000, coarse_cfg.origin_y});
  assign coarse_right = coarse_left + $signed({2'b00, coarse_cfg.width, 2'b00});
  assign coarse_bottom = coarse_top + $signed({2'b00, coarse_cfg.height, 2'b00});

  assign outside = $signed({{2{u_max[13]}}, u_max}) < coarse_left
                || $signed({{2{u_min[13]}}, u_min}) >= coarse_right
                || $signed({{2{v_max[13]}}, v_max}) < coarse_top
                || $signed({{2{v_min[13]}}, v_min}) >= coarse_bottom;

  // FOOTPRINT MAPPING
  // The level mapping is monotone, so the least X0 comes from the least u and
  // the largest X1 from the largest u. Integer pixels are enough here.
  function automatic logic [12:0] packed_position(
    logic signed [13:0] position,
    logic [12:0]        origin,
    logic [11:0]        size,
    logic [12:0]        packed_origin,
    logic [1:0]         shift,
    logic               upper
  );
    logic signed [14:0] offset;
    logic signed [14:0] scaled;
    logic [11:0] limit;
    logic [11:0] index;

    limit = size - 12'd1;
    offset = $signed({position[13], position}) - $signed({2'b00, origin});
    scaled = offset >>> shift;
    if (scaled < 0) index = '0;
    else if (scaled > $signed({3'b000, limit})) index = limit;
    else index = scaled[11:0];
    if (upper && index != limit) index = index + 12'd1;
    return packed_origin + {1'b0, index};
  endfunction

  always_comb begin
    unique case (level)
      2'd0: level_cfg = eye_cfg.level[0];
      2'd1: level_cfg = eye_cfg.level[1];
      default: level_cfg = eye_cfg.level[2];
    endcase
  end

  logic [9:0] pair_span;
  logic [12:0] row_span;

  assign pair_span = column_max[12:3] - column_min[12:3];
  assign row_span = row_max - row_min;
  assign fits = pair_span <= 10'd7 && row_span <= 13'd63;

  // DECISION REGISTERS
  logic bounds_enable;
  logic footprint_enable;
  logic level_enable;
  logic clk_bounds;
  logic clk_footprint;
  logic clk_level;

  assign bounds_enable = state == BOUNDS;
  assign footprint_enable = state == MAP;
  assign level_enable = state == CLASSIFY || (state == FIT && !fits);

  atw_clock_gate u_gate_bounds (
    .clk        (clk),
    .enable     (bounds_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_bounds)
  );

  always_ff @(posedge clk_bounds) begin
    u_min <= min2(min2(corner_u[0], corner_u[1]), min2(corner_u[2], corner_u[3]));
    u_max <= max2(max2(corner_u[0], corner_u[1]), max2(corner_u[2], corner_u[3]));
    v_min <= min2(min2(corner_v[0], corner_v[1]), min2(corner_v[2], corner_v[3]));
    v_max <= max2(max2(corner_v[0], corner_v[1]), max2(corner_v[2], corner_v[3]));
    coarsest <= level_max_low > level_max_high ? level_max_low : level_max_high;
    any_invalid <= corner[0].level == 2'd3 || corner[1].level == 2'd3
                || corner[2].level == 2'd3 || corner[3].level == 2'd3;
    monotone <= $signed(corner[1].v) >= $signed(corner[0].v)
             && $signed(corner[3].v) >= $signed(corner[2].v);
  end

  atw_clock_gate u_gate_footprint (
    .clk        (clk),
    .enable     (footprint_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_footprint)
  );

  always_ff @(posedge clk_footprint) begin
    column_min <= packed_position(u_min, level_cfg.origin_x, level_cfg.width,
                                  level_cfg.packed_x, level, 1'b0);
    column_max <= packed_position(u_max, level_cfg.origin_x, level_cfg.width,
                                  level_cfg.packed_x, level, 1'b1);
    row_min <= packed_position(v_min, level_cfg.origin_y, level_cfg.height,
                               level_cfg.packed_y, level, 1'b0);
    row_max <= packed_position(v_max, level_cfg.origin_y, level_cfg.height,
                               level_cfg.packed_y, level, 1'b1);
  end

  // A tile that fits at no level up to 2 becomes a border tile.
  atw_clock_gate u_gate_level (
    .clk        (clk),
    .enable     (level_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_level)
  );

  always_ff @(posedge clk_level) begin
    if (state == CLASSIFY) begin
      border <= any_invalid || outside;
      level <= any_invalid ? 2'd2 : coarsest;
    end else if (level == 2'd2) begin
      border <= 1'b1;
    end else begin
      level <= level + 2'd1;
    end
  end

  // DESCRIPTOR
  assign fetch.border = border;
  assign fetch.parity = parity;
  assign fetch.first = first_tile;
  assign fetch.last = last_tile;
  assign fetch.monotone = monotone;
  assign fetch.level = level;
  assign fetch.column_min = column_min;
  assign fetch.column_max = column_max;
  assign fetch.row_min = row_min;
  assign fetch.row_max = row_max;

  assign tile.footprint = fetch;
  assign tile.level_config = level_cfg;
  assign tile.border_colour = eye_cfg.border;
  assign tile.corner00 = corner[0];
  assign tile.corner01 = corner[1];
  assign tile.corner10 = corner[2];
  assign tile.corner11 = corner[3];

endmodule
