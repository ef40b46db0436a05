// Pixel stages 1 to 4 of one lane: coordinate walk and level mapping.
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
  output logic [MASK_GROUPS-1:1][8:0] request_mask,  // pair mask and parity, copies for window row groups 1 up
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
    logic [12:0] row_min;
    logic [29:0] border_colour;
  } tile_flags_t;

  typedef struct packed {
    tile_flags_t      flags;
    logic [1:0][11:0] limit;            // layer size - 1, by axis
    logic [1:0][12:0] origin;           // packed-buffer origin
  } context_t;

  tile_flags_t context1;
  context_t context2;
  context_t context3;

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic [4:0] s1_x;
  logic [4:0] s1_y;
  logic s1_row_start;
  logic s1_row_end;
  logic s1_tile_end;
  logic need_tile;
  logic take;

  assign s1_row_start = s1_x == 5'd0;
  assign s1_row_end = s1_x == 5'd31;
  assign s1_tile_end = s1_row_end && s1_y == 5'd31;
  assign need_tile = !s1_valid || s1_tile_end;
  assign tile_ready = advance && need_tile;
  assign take = tile_ready && tile_valid;

  // QUANTITIES
  // Axis 0 is u, 1 is v and 2 the seam weight. The seam weight walks like a
  // coordinate with no origin, and only bits 17:10 of its sum are used.
  localparam int AXES = 3;

  logic signed [21:0] corner00 [AXES];
  logic signed [21:0] corner10 [AXES];
  logic signed [21:0] corner01 [AXES];
  logic signed [21:0] corner11 [AXES];
  logic [12:0] origin [AXES];

  assign corner00[0] = tile.corner00.u;
  assign corner10[0] = tile.corner10.u;
  assign corner01[0] = tile.corner01.u;
  assign corner11[0] = tile.corner11.u;
  assign corner00[1] = tile.corner00.v;
  assign corner10[1] = tile.corner10.v;
  assign corner01[1] = tile.corner01.v;
  assign corner11[1] = tile.corner11.v;
  assign corner00[2] = 22'(tile.corner00.seam);
  assign corner10[2] = 22'(tile.corner10.seam);
  assign corner01[2] = 22'(tile.corner01.seam);
  assign corner11[2] = 22'(tile.corner11.seam);
  assign origin[0] = tile.level_config.origin_x;
  assign origin[1] = tile.level_config.origin_y;
  assign origin[2] = '0;

  // WALK SETUP
  // A quantity Q starts at S(0, 0) = 1024 * (Q00 - (origin << 8)), steps by
  // D(0) = 32 * across along the first row and by 32 * down from row to row,
  // and D steps by bottom - across, with across = Q10 - Q00, down = Q01 - Q00
  // and bottom = Q11 - Q01.
  //
  // These are prepared in two cycles while stage 1 has no tile, or walks the
  // last row of one past its first pixel, because the level and its
  // configuration come late in the cycle. The tile setup writes a level at
  // least two cycles before the offer, except for a border tile found at
  // classification, whose pixels use no position. The first cycle subtracts
  // the low 12 bits of the corners and the second the high bits, which it
  // reads from the tile again, since the tile does not change until it is
  // taken. The registers then hold until the first pixel of the last row has
  // left stage 1, after their last use, and serve as the tile's constants.
  logic setup_enable;
  logic clk_setup;

  assign setup_enable = !s1_valid || (s1_y == 5'd31 && !s1_row_start);

  atw_clock_gate u_gate_setup (
    .clk        (clk),
    .enable     (setup_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_setup)
  );

  logic [12:0] setup_origin [AXES];
  logic [12:0] setup_across_low [AXES];    // bit 12 is the borrow
  logic [12:0] setup_down_low [AXES];
  logic [12:0] setup_bottom_low [AXES];
  logic [1:0][11:0] setup_limit;
  logic [1:0][12:0] setup_packed;

  always_ff @(posedge clk_setup) begin
    for (int axis = 0; axis < AXES; axis++) begin
      setup_origin[axis] <= origin[axis];
      setup_across_low[axis] <= 13'(corner10[axis][11:0]) - 13'(corner00[axis][11:0]);
      setup_down_low[axis] <= 13'(corner01[axis][11:0]) - 13'(corner00[axis][11:0]);
      setup_bottom_low[axis] <= 13'(corner11[axis][11:0]) - 13'(corner01[axis][11:0]);
    end
    setup_limit[0] <= tile.level_config.width - 12'd1;
    setup_limit[1] <= tile.level_config.height - 12'd1;
    setup_packed[0] <= tile.level_config.packed_x;
    setup_packed[1] <= tile.level_config.packed_y;
  end

  function automatic logic [10:0] high_difference(logic [9:0] a, logic [9:0] b, logic borrow);
    return 11'($signed(a)) - 11'($signed(b)) - 11'(borrow);
  endfunction

  logic signed [22:0] setup_biased [AXES];
  logic [10:0] setup_across_high [AXES];
  logic [10:0] setup_down_high [AXES];
  logic [10:0] setup_bottom_high [AXES];
  logic [12:0] setup_step_low [AXES];      // bit 12 is the borrow

  always_ff @(posedge clk_setup) begin
    for (int axis = 0; axis < AXES; axis++) begin
      setup_biased[axis] <= {15'($signed(corner00[axis][21:8])) - 15'(setup_origin[axis]),
                             corner00[axis][7:0]};
      setup_across_high[axis] <= high_difference(corner10[axis][21:12], corner00[axis][21:12],
                                                 setup_across_low[axis][12]);
      setup_down_high[axis] <= high_difference(corner01[axis][21:12], corner00[axis][21:12],
                                               setup_down_low[axis][12]);
      setup_bottom_high[axis] <= high_difference(corner11[axis][21:12], corner01[axis][21:12],
                                                 setup_bottom_low[axis][12]);
      setup_step_low[axis] <= 13'(setup_bottom_low[axis][11:0]) - 13'(setup_across_low[axis][11:0]);
    end
  end

  // Start values and row steps, in the halves that stages 1 and 2 add
  logic signed [22:0] across [AXES];
  logic signed [27:0] row_step [AXES];
  logic [15:0] start_low [AXES];
  logic [16:0] start_high [AXES];
  logic [15:0] start_delta_low [AXES];
  logic [11:0] start_delta_high [AXES];

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      across[axis] = {setup_across_high[axis], setup_across_low[axis][11:0]};
      row_step[axis] = {setup_down_high[axis], setup_down_low[axis][11:0], 5'd0};
      start_low[axis] = {setup_biased[axis][5:0], 10'd0};
      start_high[axis] = setup_biased[axis][22:6];
      start_delta_low[axis] = {across[axis][10:0], 5'd0};
      start_delta_high[axis] = across[axis][22:11];
    end
  end

  // STAGE 1 TILE CONSTANTS
  logic clk_tile;

  atw_clock_gate u_gate_tile (
    .clk        (clk),
    .enable     (take | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_tile)
  );

  logic signed [23:0] delta_step [AXES];

  always_ff @(posedge clk_tile) begin
    context1.border <= tile.footprint.border;
    context1.parity <= tile.footprint.parity;
    context1.first <= tile.footprint.first;
    context1.last <= tile.footprint.last;
    context1.monotone <= tile.footprint.monotone;
    context1.level <= tile.footprint.level;
    context1.row_min <= tile.footprint.row_min;
    context1.border_colour <= tile.border_colour;
    for (int axis = 0; axis < AXES; axis++) begin
      delta_step[axis][23:12] <= 12'($signed(setup_bottom_high[axis]))
                               - 12'($signed(setup_across_high[axis]))
                               - 12'(setup_step_low[axis][12]);
      delta_step[axis][11:0] <= setup_step_low[axis][11:0];
    end
  end

  // STAGE 1 ROW STATE, LOW HALVES
  // Each sum S is walked as its low 16 bits in stage 1 and its high 17 bits in
  // stage 2, one pixel later, with the carry between them registered. A 33-bit
  // add does not fit one cycle. row_low and delta_low are the low halves of
  // S(0, y) and D(y) for the row in stage 1. D(y + 1) takes its low half at the
  // end of row y, and its carry waits in delta_carry for the high half.
  logic row_enable;
  logic clk_row;

  assign row_enable = take || (advance && s1_valid && s1_row_end);

  atw_clock_gate u_gate_row (
    .clk        (clk),
    .enable     (row_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_row)
  );

  logic [15:0] row_low [AXES];
  logic [15:0] delta_low [AXES];
  logic delta_carry [AXES];
  logic [16:0] next_row_low [AXES];        // bit 16 is the carry

  always_comb begin
    for (int axis = 0; axis < AXES; axis++)
      next_row_low[axis] = 17'(row_low[axis]) + 17'(row_step[axis][15:0]);
  end

  always_ff @(posedge clk_row) begin
    for (int axis = 0; axis < AXES; axis++) begin
      if (need_tile) begin
        row_low[axis] <= start_low[axis];
        delta_low[axis] <= start_delta_low[axis];
        delta_carry[axis] <= 1'b0;
      end else begin
        row_low[axis] <= next_row_low[axis][15:0];
        {delta_carry[axis], delta_low[axis]} <= 17'(delta_low[axis])
                                              + 17'(delta_step[axis][15:0]);
      end
    end
  end

  // STAGE 1 PIXEL
  // sum_low is the low half of S(x, y) for the pixel in stage 1.
  logic stage1_enable;
  logic clk_stage1;

  assign stage1_enable = advance && (s1_valid || tile_valid);

  atw_clock_gate u_gate_stage1 (
    .clk        (clk),
    .enable     (stage1_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_stage1)
  );

  logic [15:0] sum_low [AXES];
  logic sum_carry [AXES];

  always_ff @(posedge clk_stage1) begin
    if (!rst_n) s1_valid <= 1'b0;
    else if (need_tile) s1_valid <= tile_valid;
  end

  always_ff @(posedge clk_stage1) begin
    if (need_tile) begin
      s1_x <= '0;
      s1_y <= '0;
      for (int axis = 0; axis < AXES; axis++) begin
        sum_low[axis] <= start_low[axis];
        sum_carry[axis] <= 1'b0;
      end
    end else if (s1_row_end) begin
      s1_x <= '0;
      s1_y <= s1_y + 5'd1;
      for (int axis = 0; axis < AXES; axis++)
        {sum_carry[axis], sum_low[axis]} <= next_row_low[axis];
    end else begin
      s1_x <= s1_x + 5'd1;
      for (int axis = 0; axis < AXES; axis++)
        {sum_carry[axis], sum_low[axis]} <= 17'(sum_low[axis]) + 17'(delta_low[axis]);
    end
  end

  // STAGE 2 ROW STATE, HIGH HALVES
  // Loaded as the first pixel of a row moves into stage 2: from the setup at
  // the first row of a tile, else one row step and one delta step on.
  logic row_high_enable;
  logic clk_row_high;

  assign row_high_enable = advance && s1_valid && s1_row_start;

  atw_clock_gate u_gate_row_high (
    .clk        (clk),
    .enable     (row_high_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_row_high)
  );

  logic [16:0] row_high [AXES];
  logic [11:0] delta_high [AXES];
  logic [16:0] next_row_high [AXES];

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      if (s1_y == 5'd0) next_row_high[axis] = start_high[axis];
      else next_row_high[axis] = row_high[axis] + 17'($signed(row_step[axis][27:16]))
                                 + 17'(sum_carry[axis]);
    end
  end

  always_ff @(posedge clk_row_high) begin
    for (int axis = 0; axis < AXES; axis++) begin
      row_high[axis] <= next_row_high[axis];
      if (s1_y == 5'd0) delta_high[axis] <= start_delta_high[axis];
      else delta_high[axis] <= delta_high[axis] + 12'($signed(delta_step[axis][23:16]))
                               + 12'(delta_carry[axis]);
    end
  end

  // STAGE 2 PIXEL
  // The pixel in stage 2 has its whole sum S(x, y) = {s2_high, s2_low}.
  logic stage2_enable;
  logic clk_stage2;

  assign stage2_enable = advance && (s1_valid || s2_valid);

  atw_clock_gate u_gate_stage2 (
    .clk        (clk),
    .enable     (stage2_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_stage2)
  );

  logic [16:0] s2_high [AXES];
  logic [15:0] s2_low [AXES];
  logic s2_row_start;
  logic s2_row_end;
  logic s2_tile_end;
  logic s2_first;

  always_ff @(posedge clk_stage2) begin
    if (!rst_n) s2_valid <= 1'b0;
    else s2_valid <= s1_valid;
  end

  always_ff @(posedge clk_stage2) begin
    for (int axis = 0; axis < AXES; axis++) begin
      if (s1_row_start) s2_high[axis] <= next_row_high[axis];
      else s2_high[axis] <= s2_high[axis] + 17'($signed(delta_high[axis])) + 17'(sum_carry[axis]);
      s2_low[axis] <= sum_low[axis];
    end
    s2_row_start <= s1_row_start;
    s2_row_end <= s1_row_end;
    s2_tile_end <= s1_tile_end;
    s2_first <= s1_row_start && s1_y == 5'd0;
  end

  // STAGE 2 TILE CONTEXT
  // Each later stage keeps the context of its own pixel's tile, loaded with the
  // tile's first pixel, while earlier stages may already hold the next tile.
  logic context2_enable;
  logic clk_context2;

  assign context2_enable = advance && s1_valid && s1_row_start && s1_y == 5'd0;

  atw_clock_gate u_gate_context2 (
    .clk        (clk),
    .enable     (context2_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_context2)
  );

  always_ff @(posedge clk_context2) begin
    context2.flags <= context1;
    context2.limit <= setup_limit;
    context2.origin <= setup_packed;
  end

  // STAGE 3 LEVEL SHIFT AND CLAMP
  // The position is S >>> (10 + level), clamped to 0 and to limit << 8. It
  // reaches the upper clamp exactly when S >>> 18 >= limit << level, so the
  // comparison needs no shift.
  logic [11:0] index [2];
  logic [7:0] fraction [2];
  logic edge_reached [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic [32:0] sum;
      logic [13:0] bound;
      logic negative;
      logic above;
      logic [11:0] whole;
      logic [7:0] part;

      sum = {s2_high[axis], s2_low[axis]};
      negative = sum[32];
      bound = 14'(context2.limit[axis]) << context2.flags.level;
      above = $signed(sum[32:18]) >= $signed({1'b0, bound});
      unique case (context2.flags.level)
        2'd0: {whole, part} = sum[29:10];
        2'd1: {whole, part} = sum[30:11];
        default: {whole, part} = sum[31:12];
      endcase
      if (negative) begin
        index[axis] = '0;
        fraction[axis] = '0;
      end else if (above) begin
        index[axis] = context2.limit[axis];
        fraction[axis] = '0;
      end else begin
        index[axis] = whole;
        fraction[axis] = part;
      end
      edge_reached[axis] = above || context2.limit[axis] == '0;
    end
  end

  logic stage3_enable;
  logic clk_stage3;

  assign stage3_enable = advance && (s2_valid || s3_valid);

  atw_clock_gate u_gate_stage3 (
    .clk        (clk),
    .enable     (stage3_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_stage3)
  );

  logic s3_row_start;
  logic s3_row_end;
  logic s3_tile_end;
  logic s3_first;
  logic [11:0] s3_index [2];
  logic [7:0] s3_fraction [2];
  logic s3_edge [2];
  logic [7:0] s3_seam;

  always_ff @(posedge clk_stage3) begin
    if (!rst_n) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;
  end

  always_ff @(posedge clk_stage3) begin
    s3_row_start <= s2_row_start;
    s3_row_end <= s2_row_end;
    s3_tile_end <= s2_tile_end;
    s3_first <= s2_first;
    for (int axis = 0; axis < 2; axis++) begin
      s3_index[axis] <= index[axis];
      s3_fraction[axis] <= fraction[axis];
      s3_edge[axis] <= edge_reached[axis];
    end
    s3_seam <= {s2_high[2][1:0], s2_low[2][15:10]};
  end

  // STAGE 3 TILE CONTEXT
  logic context3_enable;
  logic clk_context3;

  assign context3_enable = advance && s2_valid && s2_first;

  atw_clock_gate u_gate_context3 (
    .clk        (clk),
    .enable     (context3_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_context3)
  );

  always_ff @(posedge clk_context3) begin
    context3 <= context2;
  end

  // STAGE 4 PACKED POSITION
  logic [12:0] x0;
  logic [12:0] x1;
  logic [12:0] y0;
  logic [12:0] y1;

  assign x0 = context3.origin[0] + {1'b0, s3_index[0]};
  assign x1 = s3_edge[0] ? x0 : context3.origin[0] + {1'b0, s3_index[0]} + 13'd1;
  assign y0 = context3.origin[1] + {1'b0, s3_index[1]};
  assign y1 = s3_edge[1] ? y0 : context3.origin[1] + {1'b0, s3_index[1]} + 13'd1;

  // Y0 of pixel (0, y), kept for the release at pixel (31, y). Both pixels
  // are of one tile, so their indices order them as their Y0 do.
  logic row_first_enable;
  logic clk_row_first;
  logic [11:0] row_first_index;
  logic [12:0] row_first_y0;

  assign row_first_enable = advance && s3_valid && s3_row_start;

  atw_clock_gate u_gate_row_first (
    .clk        (clk),
    .enable     (row_first_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_row_first)
  );

  always_ff @(posedge clk_row_first) begin
    row_first_index <= s3_index[1];
    row_first_y0 <= y0;
  end

  logic stage4_enable;
  logic clk_stage4;

  assign stage4_enable = advance && (s3_valid || request_valid);

  atw_clock_gate u_gate_stage4 (
    .clk        (clk),
    .enable     (stage4_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    if (!rst_n) request_valid <= 1'b0;
    else request_valid <= s3_valid;
  end

  // PAIR MASK COPIES
  // The window's hit check meets the pair mask and parity in every row slot.
  // Its first group of rows reads them from the request, and every other group
  // gets a registered copy of its own, loaded with the request, so that no
  // register drives all 64 rows (atw_window, HIT CHECK).
  logic [8:0] request_mask_next;

  assign request_mask_next = {context3.flags.parity, (8'd1 << x0[5:3]) | (8'd1 << x1[5:3])};

  for (genvar g = 1; g < MASK_GROUPS; g++) begin : g_mask_copy
    atw_mask_copy u_mask_copy (
      .clk(clk_stage4),
      .d  (request_mask_next),
      .q  (request_mask[g])
    );
  end

  always_ff @(posedge clk_stage4) begin
    request.border <= context3.flags.border;
    request.parity <= request_mask_next[8];
    request.first <= context3.flags.first && s3_first;
    request.tile_end <= s3_tile_end;
    request.frame_end <= context3.flags.last && s3_tile_end;
    request.row_release <= context3.flags.monotone && !context3.flags.border && s3_row_end;
    request.release_from <= context3.flags.row_min;
    request.release_row <= row_first_index < s3_index[1] ? row_first_y0 : y0;
    request.x0 <= x0;
    request.x1 <= x1;
    request.y0 <= y0;
    request.y1 <= y1;
    request.row_slots <= (64'd1 << y0[5:0]) | (64'd1 << y1[5:0]);
    request.pair_slots <= request_mask_next[7:0];
    request.fx <= s3_fraction[0];
    request.fy <= s3_fraction[1];
    request.seam <= s3_seam;
    request.border_colour <= context3.flags.border_colour;
  end

  assign busy = s1_valid || s2_valid || s3_valid || request_valid;

endmodule
