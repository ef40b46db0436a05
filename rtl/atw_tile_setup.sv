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

  typedef enum logic [4:0] {
    IDLE,
    START,
    ROW_WAIT,
    READ,
    CORNERS,
    ORDER,
    BOUNDS,
    CLASSIFY,
    MAP,
    OFFSET,
    SHIFT,
    SCALE,
    PLACE_LOW,
    PLACE,
    FIT,
    DECIDE,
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

  logic last_row;
  logic [7:0] rows_wanted;              // row + 2

  assign first_tile = column == 7'd0 && row == 7'd0;
  assign last_tile = row_end && last_row;
  assign rows_available = {1'b0, rows_ready} >= rows_wanted;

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
        if (read_data_valid && receive_index == 2'd3) state_next = ORDER;
      ORDER:
        state_next = BOUNDS;
      BOUNDS:
        state_next = CLASSIFY;
      CLASSIFY:
        state_next = MAP;
      MAP:
        if (border) state_next = OFFER;
        else state_next = OFFSET;
      OFFSET:
        state_next = SHIFT;
      SHIFT:
        state_next = SCALE;
      SCALE:
        state_next = PLACE_LOW;
      PLACE_LOW:
        state_next = PLACE;
      PLACE:
        state_next = FIT;
      FIT:
        state_next = DECIDE;
      DECIDE:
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
  // The row-end and last-row flags are kept with the position, so that no
  // compare against the configured size lies in front of the state machine.
  logic position_enable;
  logic clk_position;
  logic [6:0] column_next;
  logic [6:0] row_next;

  assign position_enable = frame_start || next_tile;
  assign column_next = row_end ? 7'd0 : column + 7'd1;
  assign row_next = row_end ? row + 7'd1 : row;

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
      row_end <= cfg.tiles_x == 7'd1;
      last_row <= cfg.tiles_y == 7'd1;
      rows_wanted <= 8'd2;
    end else begin
      parity <= !parity;
      column <= column_next;
      row <= row_next;
      row_end <= column_next == cfg.tiles_x - 7'd1;
      last_row <= row_next == cfg.tiles_y - 7'd1;
      rows_wanted <= {1'b0, row_next} + 8'd2;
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

  // CORNER ORDER
  // The six pairwise compares of each axis are registered first, for the
  // pairs (0, 1), (0, 2), (0, 3), (1, 2), (1, 3) and (2, 3) from bit 0. The
  // least and largest corner then come from a one-hot select, in which equal
  // values go to the lower index for the least and to the higher for the
  // largest.
  logic signed [13:0] corner_u [4];
  logic signed [13:0] corner_v [4];

  for (genvar index = 0; index < 4; index++) begin : g_corner_pixel
    assign corner_u[index] = corner[index].u[21:8];
    assign corner_v[index] = corner[index].v[21:8];
  end

  logic [5:0]      u_above;             // corner i lies right of corner j
  logic [5:0]      v_above;             // corner i lies below corner j
  logic [1:0]      v_equal;             // V00 and V01, V10 and V11
  logic [1:0]      fraction_rising;
  logic [1:0][1:0] level_max;           // left pair, right pair
  logic [1:0]      level_invalid;
  logic            clk_order;

  atw_clock_gate u_gate_order (
    .clk        (clk),
    .enable     ((state == ORDER) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_order)
  );

  always_ff @(posedge clk_order) begin
    u_above <= {corner_u[2] > corner_u[3], corner_u[1] > corner_u[3], corner_u[1] > corner_u[2],
                corner_u[0] > corner_u[3], corner_u[0] > corner_u[2], corner_u[0] > corner_u[1]};
    v_above <= {corner_v[2] > corner_v[3], corner_v[1] > corner_v[3], corner_v[1] > corner_v[2],
                corner_v[0] > corner_v[3], corner_v[0] > corner_v[2], corner_v[0] > corner_v[1]};
    v_equal <= {corner_v[2] == corner_v[3], corner_v[0] == corner_v[1]};
    fraction_rising <= {corner[3].v[7:0] >= corner[2].v[7:0], corner[1].v[7:0] >= corner[0].v[7:0]};
    level_max[0] <= corner[0].level > corner[1].level ? corner[0].level : corner[1].level;
    level_max[1] <= corner[2].level > corner[3].level ? corner[2].level : corner[3].level;
    level_invalid <= {corner[2].level == 2'd3 || corner[3].level == 2'd3,
                      corner[0].level == 2'd3 || corner[1].level == 2'd3};
  end

  function automatic logic [3:0] least_of(logic [5:0] above);
    least_of[0] = !above[0] && !above[1] && !above[2];
    least_of[1] = above[0] && !above[3] && !above[4];
    least_of[2] = above[1] && above[3] && !above[5];
    least_of[3] = above[2] && above[4] && above[5];
  endfunction

  function automatic logic [3:0] largest_of(logic [5:0] above);
    largest_of[0] = above[0] && above[1] && above[2];
    largest_of[1] = !above[0] && above[3] && above[4];
    largest_of[2] = !above[1] && !above[3] && above[5];
    largest_of[3] = !above[2] && !above[4] && !above[5];
  endfunction

  function automatic logic signed [13:0] pick(logic [3:0] select, logic signed [13:0] value [4]);
    pick = '0;
    for (int index = 0; index < 4; index++)
      pick |= select[index] ? value[index] : '0;
  endfunction

  // Rectangle 2 covers the whole eye buffer, so a box that misses it needs no
  // fetch. Its far edges are fixed for the frame and registered at its start.
  logic signed [15:0] coarse_right;
  logic signed [15:0] coarse_bottom;
  logic clk_coarse;

  atw_clock_gate u_gate_coarse (
    .clk        (clk),
    .enable     (frame_start | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_coarse)
  );

  always_ff @(posedge clk_coarse) begin
    coarse_right <= $signed({3'b000, coarse_cfg.origin_x}) + $signed({2'b00, coarse_cfg.width, 2'b00});
    coarse_bottom <= $signed({3'b000, coarse_cfg.origin_y}) + $signed({2'b00, coarse_cfg.height, 2'b00});
  end

  assign outside = $signed({{2{u_max[13]}}, u_max}) < $signed({3'b000, coarse_cfg.origin_x})
                || $signed({{2{u_min[13]}}, u_min}) >= coarse_right
                || $signed({{2{v_max[13]}}, v_max}) < $signed({3'b000, coarse_cfg.origin_y})
                || $signed({{2{v_min[13]}}, v_min}) >= coarse_bottom;

  // FOOTPRINT MAPPING
  // The level mapping is monotone, so the least X0 comes from the least u and
  // the largest X1 from the largest u. Integer pixels are enough here. Bounds
  // 0 to 3 are the least and largest column, then the least and largest row.
  // The level's origins and sizes are registered when the level is chosen.
  // Every add is split at bit 7 over two states, with the low half and its
  // carry held in partial, because synthesis maps a longer carry chain to a
  // ripple that does not fit the cycle.
  function automatic level_config_t config_of(logic [1:0] chosen);
    unique case (chosen)
      2'd0: config_of = eye_cfg.level[0];
      2'd1: config_of = eye_cfg.level[1];
      default: config_of = eye_cfg.level[2];
    endcase
  endfunction

  assign level_cfg = config_of(level);

  logic [1:0]    level_next;
  level_config_t next_cfg;
  logic [12:0]   map_origin [2];          // x, y
  logic [12:0]   map_packed [2];
  logic [11:0]   map_size [2];
  logic [11:0]   map_limit [2];

  assign level_next = state == CLASSIFY ? (any_invalid ? 2'd2 : coarsest) : level + 2'd1;
  assign next_cfg = config_of(level_next);

  logic signed [13:0] bound [4];
  logic [7:0]         partial [4];
  logic signed [14:0] offset [4];
  logic [3:0]         below;                // offset below 0
  logic [3:0]         above;                // offset beyond the last pixel
  logic [3:0]         at_limit;
  logic [11:0]        index [4];

  assign bound[0] = u_min;
  assign bound[1] = u_max;
  assign bound[2] = v_min;
  assign bound[3] = v_max;

  logic partial_enable;
  logic clk_partial;

  assign partial_enable = state == MAP || state == PLACE_LOW;

  atw_clock_gate u_gate_partial (
    .clk        (clk),
    .enable     (partial_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    for (int b = 0; b < 4; b++) begin
      if (state == MAP)
        partial[b] <= {1'b0, bound[b][6:0]} + {1'b0, ~map_origin[b / 2][6:0]} + 8'd1;
      else
        partial[b] <= {1'b0, map_packed[b / 2][6:0]} + {1'b0, index[b][6:0]}
                    + 8'(b % 2 == 1 && !at_limit[b]);
    end
  end

  // Offsets are completed, then shifted into the level in place.
  logic clk_offset;

  atw_clock_gate u_gate_offset (
    .clk        (clk),
    .enable     ((state == OFFSET || state == SHIFT || state == SCALE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_offset)
  );

  // The clamp compares are registered, and the index into the level is
  // selected from them in front of the packed-origin add. An upper bound
  // moves one pixel on unless it already stands on the last one, which is
  // added as a carry.
  always_ff @(posedge clk_offset) begin
    for (int b = 0; b < 4; b++) begin
      logic [11:0] last;

      last = map_limit[b / 2];
      if (state == OFFSET) begin
        logic [7:0] high;

        high = {bound[b][13], bound[b][13:7]} + ~{2'b00, map_origin[b / 2][12:7]} + 8'(partial[b][7]);
        offset[b] <= $signed({high, partial[b][6:0]});
      end else if (state == SHIFT) begin
        offset[b] <= offset[b] >>> level;
      end else begin
        below[b] <= offset[b] < 0;
        above[b] <= offset[b] > $signed({3'b000, last});
        at_limit[b] <= offset[b] >= $signed({3'b000, last}) || last == '0;
      end
    end
    if (state == SHIFT) begin
      map_limit[0] <= map_size[0] - 12'd1;
      map_limit[1] <= map_size[1] - 12'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_index
    assign index[b] = below[b] ? 12'd0 : above[b] ? map_limit[b / 2] : offset[b][11:0];
  end

  // The spans are split at bit 7 like the adds. Their low halves are taken
  // from partial while the bounds are completed.
  logic [12:0] packed_bound [4];
  logic [7:0]  row_span_low;            // with its carry
  logic [4:0]  pair_span_low;
  logic [5:0]  row_span_high;
  logic [5:0]  pair_span_high;

  for (genvar b = 0; b < 4; b++) begin : g_packed_bound
    assign packed_bound[b] = {map_packed[b / 2][12:7] + {1'b0, index[b][11:7]} + 6'(partial[b][7]),
                              partial[b][6:0]};
  end

  assign row_span_high = row_max[12:7] + ~row_min[12:7] + 6'(row_span_low[7]);
  assign pair_span_high = column_max[12:7] + ~column_min[12:7] + 6'(pair_span_low[4]);

  // DECISION REGISTERS
  logic bounds_enable;
  logic footprint_enable;
  logic level_enable;
  logic clk_bounds;
  logic clk_footprint;
  logic clk_level;

  assign bounds_enable = state == BOUNDS;
  assign footprint_enable = state == PLACE;
  assign level_enable = state == CLASSIFY || (state == DECIDE && !fits);

  atw_clock_gate u_gate_bounds (
    .clk        (clk),
    .enable     (bounds_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_bounds)
  );

  always_ff @(posedge clk_bounds) begin
    u_min <= pick(least_of(u_above), corner_u);
    u_max <= pick(largest_of(u_above), corner_u);
    v_min <= pick(least_of(v_above), corner_v);
    v_max <= pick(largest_of(v_above), corner_v);
    coarsest <= level_max[0] > level_max[1] ? level_max[0] : level_max[1];
    any_invalid <= |level_invalid;
    monotone <= !v_above[0] && (!v_equal[0] || fraction_rising[0])
             && !v_above[5] && (!v_equal[1] || fraction_rising[1]);
  end

  atw_clock_gate u_gate_footprint (
    .clk        (clk),
    .enable     (footprint_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_footprint)
  );

  always_ff @(posedge clk_footprint) begin
    column_min <= packed_bound[0];
    column_max <= packed_bound[1];
    row_min <= packed_bound[2];
    row_max <= packed_bound[3];
    row_span_low <= {1'b0, partial[3][6:0]} + {1'b0, ~partial[2][6:0]} + 8'd1;
    pair_span_low <= {1'b0, partial[1][6:3]} + {1'b0, ~partial[0][6:3]} + 5'd1;
  end

  logic clk_fits;

  atw_clock_gate u_gate_fits (
    .clk        (clk),
    .enable     ((state == FIT) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_fits)
  );

  always_ff @(posedge clk_fits) begin
    fits <= row_span_high == '0 && !row_span_low[6] && pair_span_high == '0 && !pair_span_low[3];
  end

  // A tile that fits at no level up to 2 becomes a border tile.
  atw_clock_gate u_gate_level (
    .clk        (clk),
    .enable     (level_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_level)
  );

  always_ff @(posedge clk_level) begin
    if (state == CLASSIFY) border <= any_invalid || outside;
    else if (level == 2'd2) border <= 1'b1;

    if (state == CLASSIFY || level != 2'd2) begin
      level <= level_next;
      map_origin[0] <= next_cfg.origin_x;
      map_origin[1] <= next_cfg.origin_y;
      map_packed[0] <= next_cfg.packed_x;
      map_packed[1] <= next_cfg.packed_y;
      map_size[0] <= next_cfg.width;
      map_size[1] <= next_cfg.height;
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
