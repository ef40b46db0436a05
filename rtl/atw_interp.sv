// Pixel stages 1 to 3 of one lane: coordinate walk and level mapping.
module atw_interp
  import atw_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tile_valid,
  output logic          tile_ready,
  input  tile_t         tile,
  input  logic          advance,
  output logic          request_valid,
  output quad_request_t request,
  output logic          busy
);

  // TILE CONTEXT
  typedef struct packed {
    logic        border;
    logic        parity;
    logic        first;
    logic        last;
    logic        monotone;
    logic [1:0]  level;
    logic [11:0] limit_x;               // layer width - 1
    logic [11:0] limit_y;
    logic [12:0] packed_x;
    logic [12:0] packed_y;
    logic [12:0] row_min;
    logic [29:0] border_colour;
  } context_t;

  context_t context1;
  context_t context2;

  logic s1_valid;
  logic s2_valid;
  logic [4:0] s1_x;
  logic [4:0] s1_y;
  logic s1_row_end;
  logic s1_tile_end;
  logic need_tile;
  logic take;

  assign s1_row_end = s1_x == 5'd31;
  assign s1_tile_end = s1_row_end && s1_y == 5'd31;
  assign need_tile = !s1_valid || s1_tile_end;
  assign tile_ready = advance && need_tile;
  assign take = tile_ready && tile_valid;

  // WALK SETUP
  // The level origin is subtracted from the corners before the walk. The
  // weights of a pixel sum to 1024, so the walk then yields u - (OX << 8)
  // exactly, and stage 2 only shifts and clamps.
  logic signed [21:0] corner00 [2];     // axis 0 is u, axis 1 is v
  logic signed [21:0] corner10 [2];
  logic signed [21:0] corner01 [2];
  logic signed [21:0] corner11 [2];
  logic [12:0] origin [2];

  assign corner00[0] = tile.corner00.u;
  assign corner10[0] = tile.corner10.u;
  assign corner01[0] = tile.corner01.u;
  assign corner11[0] = tile.corner11.u;
  assign corner00[1] = tile.corner00.v;
  assign corner10[1] = tile.corner10.v;
  assign corner01[1] = tile.corner01.v;
  assign corner11[1] = tile.corner11.v;
  assign origin[0] = tile.level_config.origin_x;
  assign origin[1] = tile.level_config.origin_y;

  // The biased corner is prepared two cycles ahead, while stage 1 has no tile
  // or walks the last row of one, because the level and its configuration
  // come late in the cycle. The tile setup writes a level at least two cycles
  // before the offer, except for a border tile found at classification,
  // whose pixels use no position.
  logic setup_enable;
  logic clk_setup;

  assign setup_enable = !s1_valid || s1_y == 5'd31;

  atw_clock_gate u_gate_setup (
    .clk        (clk),
    .enable     (setup_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_setup)
  );

  logic [12:0] setup_origin [2];
  logic signed [22:0] setup_biased [2];

  always_ff @(posedge clk_setup) begin
    for (int axis = 0; axis < 2; axis++) begin
      setup_origin[axis] <= origin[axis];
      setup_biased[axis] <= 23'(corner00[axis]) - $signed({2'b00, setup_origin[axis], 8'h00});
    end
  end

  logic signed [32:0] start_sum [2];
  logic signed [27:0] start_delta [2];
  logic signed [27:0] start_row_step [2];
  logic signed [23:0] start_delta_step [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [22:0] across;
      logic signed [22:0] down;

      across = 23'(corner10[axis]) - 23'(corner00[axis]);
      down = 23'(corner01[axis]) - 23'(corner00[axis]);
      start_sum[axis] = {setup_biased[axis], 10'd0};
      start_delta[axis] = {across, 5'd0};
      start_row_step[axis] = {down, 5'd0};
      // One four-input sum rather than two differences in series.
      start_delta_step[axis] = 24'(corner11[axis]) - 24'(corner01[axis])
                             - 24'(corner10[axis]) + 24'(corner00[axis]);
    end
  end

  logic signed [18:0] start_seam_sum;
  logic signed [13:0] start_seam_delta;
  logic signed [13:0] start_seam_row_step;
  logic signed [9:0] start_seam_delta_step;

  always_comb begin
    logic signed [8:0] across;
    logic signed [8:0] down;
    logic signed [8:0] across_bottom;

    across = $signed({1'b0, tile.corner10.seam}) - $signed({1'b0, tile.corner00.seam});
    down = $signed({1'b0, tile.corner01.seam}) - $signed({1'b0, tile.corner00.seam});
    across_bottom = $signed({1'b0, tile.corner11.seam}) - $signed({1'b0, tile.corner01.seam});
    start_seam_sum = $signed({1'b0, tile.corner00.seam, 10'd0});
    start_seam_delta = {across, 5'd0};
    start_seam_row_step = {down, 5'd0};
    start_seam_delta_step = 10'(across_bottom) - 10'(across);
  end

  // STAGE 1 TILE CONSTANTS
  logic clk_tile;

  atw_clock_gate u_gate_tile (
    .clk        (clk),
    .enable     (take | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_tile)
  );

  logic signed [27:0] row_step [2];
  logic signed [23:0] delta_step [2];
  logic signed [13:0] seam_row_step;
  logic signed [9:0] seam_delta_step;

  always_ff @(posedge clk_tile) begin
    context1.border <= tile.footprint.border;
    context1.parity <= tile.footprint.parity;
    context1.first <= tile.footprint.first;
    context1.last <= tile.footprint.last;
    context1.monotone <= tile.footprint.monotone;
    context1.level <= tile.footprint.level;
    context1.limit_x <= tile.level_config.width - 12'd1;
    context1.limit_y <= tile.level_config.height - 12'd1;
    context1.packed_x <= tile.level_config.packed_x;
    context1.packed_y <= tile.level_config.packed_y;
    context1.row_min <= tile.footprint.row_min;
    context1.border_colour <= tile.border_colour;
    for (int axis = 0; axis < 2; axis++) begin
      row_step[axis] <= start_row_step[axis];
      delta_step[axis] <= start_delta_step[axis];
    end
    seam_row_step <= start_seam_row_step;
    seam_delta_step <= start_seam_delta_step;
  end

  // STAGE 1 ROW STATE
  // row_sum is S(0, y) and delta is D(y) of the pixel row in stage 1.
  logic row_enable;
  logic clk_row;

  assign row_enable = take || (advance && s1_valid && s1_row_end);

  atw_clock_gate u_gate_row (
    .clk        (clk),
    .enable     (row_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_row)
  );

  logic signed [32:0] row_sum [2];
  logic signed [27:0] delta [2];
  logic signed [18:0] seam_row_sum;
  logic signed [13:0] seam_delta;

  always_ff @(posedge clk_row) begin
    if (need_tile) begin
      for (int axis = 0; axis < 2; axis++) begin
        row_sum[axis] <= start_sum[axis];
        delta[axis] <= start_delta[axis];
      end
      seam_row_sum <= start_seam_sum;
      seam_delta <= start_seam_delta;
    end else begin
      for (int axis = 0; axis < 2; axis++) begin
        row_sum[axis] <= row_sum[axis] + 33'(row_step[axis]);
        delta[axis] <= delta[axis] + 28'(delta_step[axis]);
      end
      seam_row_sum <= seam_row_sum + 19'(seam_row_step);
      seam_delta <= seam_delta + 14'(seam_delta_step);
    end
  end

  // STAGE 1 PIXEL
  // sum is S(x, y) of the pixel in stage 1.
  logic stage1_enable;
  logic clk_stage1;

  assign stage1_enable = advance && (s1_valid || tile_valid);

  atw_clock_gate u_gate_stage1 (
    .clk        (clk),
    .enable     (stage1_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_stage1)
  );

  logic signed [32:0] sum [2];
  logic signed [18:0] seam_sum;

  always_ff @(posedge clk_stage1) begin
    if (!rst_n) s1_valid <= 1'b0;
    else if (need_tile) s1_valid <= tile_valid;
  end

  always_ff @(posedge clk_stage1) begin
    if (need_tile) begin
      s1_x <= '0;
      s1_y <= '0;
      for (int axis = 0; axis < 2; axis++) sum[axis] <= start_sum[axis];
      seam_sum <= start_seam_sum;
    end else if (s1_row_end) begin
      s1_x <= '0;
      s1_y <= s1_y + 5'd1;
      for (int axis = 0; axis < 2; axis++) sum[axis] <= row_sum[axis] + 33'(row_step[axis]);
      seam_sum <= seam_row_sum + 19'(seam_row_step);
    end else begin
      s1_x <= s1_x + 5'd1;
      for (int axis = 0; axis < 2; axis++) sum[axis] <= sum[axis] + 33'(delta[axis]);
      seam_sum <= seam_sum + 19'(seam_delta);
    end
  end

  // STAGE 2 LEVEL SHIFT AND CLAMP
  logic [11:0] limit [2];
  logic [11:0] index [2];
  logic [7:0] fraction [2];
  logic edge_reached [2];

  assign limit[0] = context1.limit_x;
  assign limit[1] = context1.limit_y;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [22:0] scaled;
      logic [19:0] position;

      scaled = 23'(sum[axis] >>> (5'd10 + 5'(context1.level)));
      if (scaled < 0) position = '0;
      else if (scaled > $signed({3'b000, limit[axis], 8'h00})) position = {limit[axis], 8'h00};
      else position = scaled[19:0];
      index[axis] = position[19:8];
      fraction[axis] = position[7:0];
      edge_reached[axis] = position[19:8] == limit[axis];
    end
  end

  logic stage2_enable;
  logic clk_stage2;

  assign stage2_enable = advance && (s1_valid || s2_valid);

  atw_clock_gate u_gate_stage2 (
    .clk        (clk),
    .enable     (stage2_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_stage2)
  );

  logic s2_row_start;
  logic s2_row_end;
  logic s2_tile_end;
  logic [11:0] s2_index [2];
  logic [7:0] s2_fraction [2];
  logic s2_edge [2];
  logic [7:0] s2_seam;
  logic s2_first;

  always_ff @(posedge clk_stage2) begin
    if (!rst_n) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;
  end

  always_ff @(posedge clk_stage2) begin
    s2_row_start <= s1_x == 5'd0;
    s2_row_end <= s1_row_end;
    s2_tile_end <= s1_tile_end;
    s2_first <= s1_x == 5'd0 && s1_y == 5'd0;
    for (int axis = 0; axis < 2; axis++) begin
      s2_index[axis] <= index[axis];
      s2_fraction[axis] <= fraction[axis];
      s2_edge[axis] <= edge_reached[axis];
    end
    s2_seam <= seam_sum[17:10];
  end

  // STAGE 2 TILE CONTEXT
  // Loaded with the first pixel of a tile, so that the pixel in stage 2 keeps
  // the constants of its own tile while stage 1 already walks the next one.
  logic context2_enable;
  logic clk_context2;

  assign context2_enable = advance && s1_valid && s1_x == 5'd0 && s1_y == 5'd0;

  atw_clock_gate u_gate_context2 (
    .clk        (clk),
    .enable     (context2_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_context2)
  );

  always_ff @(posedge clk_context2) begin
    context2 <= context1;
  end

  // STAGE 3 PACKED POSITION
  logic [12:0] x0;
  logic [12:0] x1;
  logic [12:0] y0;
  logic [12:0] y1;

  assign x0 = context2.packed_x + {1'b0, s2_index[0]};
  assign x1 = s2_edge[0] ? x0 : context2.packed_x + {1'b0, s2_index[0]} + 13'd1;
  assign y0 = context2.packed_y + {1'b0, s2_index[1]};
  assign y1 = s2_edge[1] ? y0 : context2.packed_y + {1'b0, s2_index[1]} + 13'd1;

  // Y0 of pixel (0, y), kept for the release at pixel (31, y).
  logic row_first_enable;
  logic clk_row_first;
  logic [12:0] row_first_y0;

  assign row_first_enable = advance && s2_valid && s2_row_start;

  atw_clock_gate u_gate_row_first (
    .clk        (clk),
    .enable     (row_first_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_row_first)
  );

  always_ff @(posedge clk_row_first) begin
    row_first_y0 <= y0;
  end

  logic stage3_enable;
  logic clk_stage3;

  assign stage3_enable = advance && (s2_valid || request_valid);

  atw_clock_gate u_gate_stage3 (
    .clk        (clk),
    .enable     (stage3_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    if (!rst_n) request_valid <= 1'b0;
    else request_valid <= s2_valid;
  end

  always_ff @(posedge clk_stage3) begin
    request.border <= context2.border;
    request.parity <= context2.parity;
    request.first <= context2.first && s2_first;
    request.tile_end <= s2_tile_end;
    request.frame_end <= context2.last && s2_tile_end;
    request.row_release <= context2.monotone && !context2.border && s2_row_end;
    request.release_from <= context2.row_min;
    request.release_row <= row_first_y0 < y0 ? row_first_y0 : y0;
    request.x0 <= x0;
    request.x1 <= x1;
    request.y0 <= y0;
    request.y1 <= y1;
    request.row_slots <= (64'd1 << y0[5:0]) | (64'd1 << y1[5:0]);
    request.pair_slots <= (8'd1 << x0[5:3]) | (8'd1 << x1[5:3]);
    request.fx <= s2_fraction[0];
    request.fy <= s2_fraction[1];
    request.seam <= s2_seam;
    request.border_colour <= context2.border_colour;
  end

  assign busy = s1_valid || s2_valid || request_valid;

endmodule
