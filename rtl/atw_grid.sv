// Pose and grid unit: rotation matrix, ray vectors and the vertex rows of both eyes.
module atw_grid
  import atw_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            frame_start,
  input  logic [63:0]     quaternion,
  input  config_t         cfg,
  input  logic [6:0]      retire_row,
  input  logic [6:0]      retire_column,
  output logic [6:0]      rows_ready,
  output logic [1:0]      write_valid,
  output logic [1:0][7:0] write_slot,
  output vertex_t [1:0]   write_data,
  input  logic [1:0]      write_ready
);

  typedef enum logic [4:0] {
    IDLE,
    QUATERNION,
    QUATERNION_WAIT,
    FOCAL,
    FOCAL_WAIT,
    RAY,
    RAY_WAIT,
    RAY_STORE,
    DEPTH,
    START_X,
    WAIT_X,
    START_Y,
    WAIT_Y,
    COORDINATE,
    CLASSIFY,
    NEAREST,
    SEAM,
    WRITE,
    STEP
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] index;                // quaternion product, or matrix column j
  logic [1:0] matrix_row;           // k
  logic       eye;
  logic [6:0] column;               // vertex i
  logic [6:0] row;                  // vertex j
  logic       row_end;
  logic       grid_end;

  logic       product_valid;
  logic       depth_ok;
  logic       divide_done;
  logic       write_taken;
  logic       write_allowed;

  assign row_end = column == cfg.tiles_x;
  assign grid_end = row_end && row == cfg.tiles_y && eye;

  // STATE MACHINE
  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: ;
      QUATERNION:
        state_next = QUATERNION_WAIT;
      QUATERNION_WAIT:
        if (product_valid) state_next = index == 4'd8 ? FOCAL : QUATERNION;
      FOCAL:
        state_next = matrix_row == 2'd2 ? RAY : FOCAL_WAIT;
      FOCAL_WAIT:
        if (product_valid) state_next = index == 4'd2 ? RAY : FOCAL;
      RAY:
        state_next = RAY_WAIT;
      RAY_WAIT:
        if (product_valid) state_next = index == 4'd2 ? RAY_STORE : RAY;
      RAY_STORE:
        state_next = matrix_row == 2'd2 && eye ? DEPTH : FOCAL;
      DEPTH:
        state_next = START_X;
      START_X:
        state_next = depth_ok ? WAIT_X : COORDINATE;
      WAIT_X:
        if (divide_done) state_next = START_Y;
      START_Y:
        state_next = WAIT_Y;
      WAIT_Y:
        if (divide_done) state_next = COORDINATE;
      COORDINATE:
        state_next = CLASSIFY;
      CLASSIFY:
        state_next = NEAREST;
      NEAREST:
        state_next = SEAM;
      SEAM:
        state_next = WRITE;
      WRITE:
        if (write_taken) state_next = STEP;
      STEP:
        state_next = grid_end ? IDLE : DEPTH;
      default:
        state_next = IDLE;
    endcase
    if (frame_start) state_next = QUATERNION;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) state <= IDLE;
    else state <= state_next;
  end

  // SEQUENCE COUNTERS
  // The setup walks eye, matrix row k and column j. The vertex loop walks row
  // j, column i and eye, and reuses the eye bit.
  logic counter_enable;
  logic clk_counter;

  assign counter_enable = frame_start
                       || (product_valid && state inside {QUATERNION_WAIT, FOCAL_WAIT, RAY_WAIT})
                       || state == RAY_STORE
                       || state == STEP;

  atw_clock_gate u_gate_counter (
    .clk        (clk),
    .enable     (counter_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_counter)
  );

  always_ff @(posedge clk_counter) begin
    if (!rst_n || frame_start) begin
      index <= '0;
      matrix_row <= '0;
      eye <= 1'b0;
      column <= '0;
      row <= '0;
    end else begin
      unique case (state)
        QUATERNION_WAIT:
          index <= index == 4'd8 ? 4'd0 : index + 4'd1;
        FOCAL_WAIT, RAY_WAIT:
          index <= index == 4'd2 ? 4'd0 : index + 4'd1;
        RAY_STORE: begin
          matrix_row <= matrix_row == 2'd2 ? 2'd0 : matrix_row + 2'd1;
          if (matrix_row == 2'd2) eye <= !eye;
        end
        STEP: begin
          eye <= !eye;
          if (eye) begin
            column <= row_end ? 7'd0 : column + 7'd1;
            if (row_end) row <= row + 7'd1;
          end
        end
        default: ;
      endcase
    end
  end

  // QUATERNION
  logic [63:0] pose;
  logic        clk_pose;

  atw_clock_gate u_gate_pose (
    .clk        (clk),
    .enable     (frame_start | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_pose)
  );

  always_ff @(posedge clk_pose) begin
    pose <= quaternion;
  end

  logic signed [15:0] w;
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [15:0] z;

  assign w = pose[15:0];
  assign x = pose[31:16];
  assign y = pose[47:32];
  assign z = pose[63:48];

  // MULTIPLIER OPERANDS
  // Products come in the order xx, yy, zz, xy, wz, xz, wy, yz, wx, so that every
  // matrix entry can be formed when the last of its products arrives.
  logic signed [17:0] matrix [3][3];          // Q2.15
  logic signed [29:0] folded [3];             // M, units 2^-15
  logic signed [17:0] corner_ray [3];         // c, U12.4 with sign
  logic signed [15:0] first_factor;
  logic signed [15:0] second_factor;
  logic signed [29:0] factor_a;
  logic signed [17:0] factor_b;
  logic               multiply;

  assign corner_ray[0] = -$signed({2'b00, cfg.panel_cx});
  assign corner_ray[1] = -$signed({2'b00, cfg.panel_cy});
  assign corner_ray[2] = $signed({2'b00, cfg.panel_focal});

  always_comb begin
    unique case (index)
      4'd0:    {first_factor, second_factor} = {x, x};
      4'd1:    {first_factor, second_factor} = {y, y};
      4'd2:    {first_factor, second_factor} = {z, z};
      4'd3:    {first_factor, second_factor} = {x, y};
      4'd4:    {first_factor, second_factor} = {w, z};
      4'd5:    {first_factor, second_factor} = {x, z};
      4'd6:    {first_factor, second_factor} = {w, y};
      4'd7:    {first_factor, second_factor} = {y, z};
      default: {first_factor, second_factor} = {w, x};
    endcase
  end

  assign multiply = state inside {QUATERNION, RAY} || (state == FOCAL && matrix_row != 2'd2);

  always_comb begin
    unique case (state)
      QUATERNION: begin
        factor_a = 30'(first_factor);
        factor_b = 18'(second_factor);
      end
      FOCAL: begin
        factor_a = 30'(matrix[matrix_row][index[1:0]]);
        factor_b = $signed({2'b00, cfg.eye[eye].focal});
      end
      default: begin
        factor_a = folded[index[1:0]];
        factor_b = corner_ray[index[1:0]];
      end
    endcase
  end

  // SETUP MULTIPLIER
  // A 30 x 18 signed product in three stages: operand registers, a radix-4
  // Booth carry-save array down to two rows, and the final add. The operand
  // registers load zero in every cycle without a product, so the array is
  // quiet between products.
  logic signed [29:0] operand_a;
  logic signed [17:0] operand_b;
  logic [47:0]        sum_row;
  logic [47:0]        carry_row;
  logic signed [47:0] product;
  logic [2:0]         stage_valid;
  logic               clk_operand;
  logic               clk_carry_save;
  logic               clk_product;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) stage_valid <= '0;
    else stage_valid <= {stage_valid[1:0], multiply};
  end

  assign product_valid = stage_valid[2];

  atw_clock_gate u_gate_operand (
    .clk        (clk),
    .enable     (multiply | stage_valid[0] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_a <= multiply ? factor_a : '0;
    operand_b <= multiply ? factor_b : '0;
  end

  // Booth rows
  // Row r takes digit (b[2r+1], b[2r], b[2r-1]). A negative row is the one's
  // complement of its multiple, and its missing +1 goes into the correction
  // row at bit 2r.
  logic [9:0][47:0] booth_row;

  always_comb begin
    logic [18:0] digits;
    logic [47:0] multiple;
    logic        negative;

    digits = {operand_b, 1'b0};
    booth_row[9] = '0;
    for (int r = 0; r < 9; r++) begin
      unique case (digits[2 * r +: 3])
        3'b001, 3'b010: multiple = 48'(operand_a);
        3'b011:         multiple = 48'(operand_a) << 1;
        3'b100:         multiple = 48'(operand_a) << 1;
        3'b101, 3'b110: multiple = 48'(operand_a);
        default:        multiple = '0;
      endcase
      negative = digits[2 * r + 2] && !(digits[2 * r +: 2] == 2'b11);
      booth_row[r] = (negative ? ~multiple : multiple) << (2 * r);
      booth_row[9][2 * r] = negative;
    end
  end

  // Carry-save reduction, ten rows to two in five levels
  function automatic logic [1:0][47:0] compress(input logic [47:0] a, input logic [47:0] b,
                                                input logic [47:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [1:0][47:0] level1_a;
  logic [1:0][47:0] level1_b;
  logic [1:0][47:0] level1_c;
  logic [1:0][47:0] level2_a;
  logic [1:0][47:0] level2_b;
  logic [1:0][47:0] level3;
  logic [1:0][47:0] level4;
  logic [1:0][47:0] level5;

  assign level1_a = compress(booth_row[0], booth_row[1], booth_row[2]);
  assign level1_b = compress(booth_row[3], booth_row[4], booth_row[5]);
  assign level1_c = compress(booth_row[6], booth_row[7], booth_row[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);
  assign level5 = compress(level4[0], level4[1], booth_row[9]);

  atw_clock_gate u_gate_carry_save (
    .clk        (clk),
    .enable     (stage_valid[0] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_carry_save)
  );

  always_ff @(posedge clk_carry_save) begin
    sum_row <= level5[0];
    carry_row <= level5[1];
  end

  atw_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (stage_valid[1] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product <= $signed(sum_row + carry_row);
  end

  // ROTATION MATRIX
  // Entries keep bits 31:14 of a sum or difference of two products, which is
  // (2 * sum) >>> 15 wrapped to 18 bits. The diagonal uses 2^29 - sum in place
  // of ONE - 2 * sum for the same reason. All three diagonal entries are
  // written when zz arrives, with xx and yy still held, and the held products
  // keep 2^29 minus their value so that every entry needs one adder.
  localparam logic signed [33:0] HALF_ONE = 34'sd536870912;

  logic signed [33:0] latest;
  logic signed [33:0] previous;
  logic signed [33:0] previous_rest;        // 2^29 - previous
  logic signed [33:0] earlier_rest;         // 2^29 - the product before
  logic signed [33:0] sum;
  logic signed [33:0] difference;
  logic signed [33:0] diagonal_near;
  logic signed [33:0] diagonal_far;
  logic signed [33:0] diagonal_last;
  logic               quaternion_product;
  logic               clk_held;

  assign latest = product[33:0];
  assign sum = previous + latest;
  assign difference = previous - latest;
  assign diagonal_near = previous_rest - latest;
  assign diagonal_far = earlier_rest - latest;
  assign diagonal_last = earlier_rest - previous;
  assign quaternion_product = state == QUATERNION_WAIT && product_valid;

  atw_clock_gate u_gate_held (
    .clk        (clk),
    .enable     (quaternion_product | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_held)
  );

  always_ff @(posedge clk_held) begin
    previous <= latest;
    previous_rest <= HALF_ONE - latest;
    earlier_rest <= previous_rest;
  end

  logic clk_diagonal;

  atw_clock_gate u_gate_diagonal (
    .clk        (clk),
    .enable     ((quaternion_product && index == 4'd2) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_diagonal)
  );

  logic signed [17:0] diagonal [3];

  always_ff @(posedge clk_diagonal) begin
    diagonal[0] <= diagonal_near[31:14];
    diagonal[1] <= diagonal_far[31:14];
    diagonal[2] <= diagonal_last[31:14];
  end

  for (genvar k = 0; k < 3; k++) begin : g_diagonal
    assign matrix[k][k] = diagonal[k];
  end

  // The pairs (0, 1), (0, 2) and (1, 2) complete with wz, wy and wx. Only R02
  // takes the sum in its upper entry.
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    localparam int ROW = pair == 2 ? 1 : 0;
    localparam int COLUMN = pair == 0 ? 1 : 2;
    localparam bit UPPER_SUM = pair == 1;

    logic               clk_pair;
    logic signed [17:0] upper;
    logic signed [17:0] lower;

    atw_clock_gate u_gate_pair (
      .clk        (clk),
      .enable     ((quaternion_product && index == 4'(4 + 2 * pair)) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (clk_pair)
    );

    always_ff @(posedge clk_pair) begin
      upper <= UPPER_SUM ? sum[31:14] : difference[31:14];
      lower <= UPPER_SUM ? difference[31:14] : sum[31:14];
    end

    assign matrix[ROW][COLUMN] = upper;
    assign matrix[COLUMN][ROW] = lower;
  end

  // FOLDED ROWS
  // Row 2 of M is row 2 of R, so it is loaded without a product.
  for (genvar j = 0; j < 3; j++) begin : g_folded
    logic               load;
    logic               clk_folded;
    logic signed [29:0] entry;

    assign load = (state == FOCAL_WAIT && product_valid && index == 4'(j))
               || (state == FOCAL && matrix_row == 2'd2);

    atw_clock_gate u_gate_folded (
      .clk        (clk),
      .enable     (load | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (clk_folded)
    );

    always_ff @(posedge clk_folded) begin
      if (state == FOCAL)
        entry <= 30'(matrix[2][j]);
      else
        entry <= product[33:4];
    end

    assign folded[j] = entry;
  end

  // RAY ACCUMULATOR
  // Cleared while the folded row is formed, ahead of its three products.
  logic signed [50:0] accumulator;
  logic               clk_accumulator;

  atw_clock_gate u_gate_accumulator (
    .clk        (clk),
    .enable     ((state == FOCAL || (state == RAY_WAIT && product_valid)) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    if (state == FOCAL)
      accumulator <= '0;
    else
      accumulator <= accumulator + 51'(product);
  end

  // PER-EYE RAYS
  // For each eye and component k: the step in x (A) and in y (B), the ray at
  // the start of the vertex row and the ray of the current vertex.
  logic signed [27:0]       step_x [2][3];
  logic signed [27:0]       step_y [2][3];
  logic signed [39:0]       row_ray [2][3];
  logic signed [39:0]       ray [2][3];
  logic signed [39:0]       vertex_ray [3];          // ray of the current vertex's eye
  logic signed [39:0]       ray_sum [3];
  logic signed [RAY_BITS-1:0] start_ray;

  assign start_ray = accumulator[50:11];

  // The step operands of the current eye are picked a few cycles ahead, in the
  // seam cycle. The add is split at bit 20: the write cycle registers both
  // halves, the low one with its carry, and the step adds the carry.
  logic signed [39:0] step_base [3];
  logic signed [27:0] step_increment [3];
  logic        [20:0] step_low [3];
  logic        [19:0] step_high [3];
  logic               clk_step_operand;
  logic               clk_step_sum;

  atw_clock_gate u_gate_step_operand (
    .clk        (clk),
    .enable     ((state == SEAM) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_step_operand)
  );

  always_ff @(posedge clk_step_operand) begin
    for (int k = 0; k < 3; k++) begin
      step_base[k] <= row_end ? row_ray[eye][k] : vertex_ray[k];
      step_increment[k] <= row_end ? step_y[eye][k] : step_x[eye][k];
    end
  end

  atw_clock_gate u_gate_step_sum (
    .clk        (clk),
    .enable     ((state == WRITE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_step_sum)
  );

  always_ff @(posedge clk_step_sum) begin
    for (int k = 0; k < 3; k++) begin
      step_low[k] <= {1'b0, step_base[k][19:0]} + {1'b0, step_increment[k][19:0]};
      step_high[k] <= step_base[k][39:20] + {{12{step_increment[k][27]}}, step_increment[k][27:20]};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_ray_sum
    assign ray_sum[k] = {step_high[k] + 20'(step_low[k][20]), step_low[k][19:0]};
  end

  for (genvar e = 0; e < 2; e++) begin : g_eye
    for (genvar k = 0; k < 3; k++) begin : g_component
      logic               store;
      logic               advance;
      logic               clk_steps;
      logic               clk_row;
      logic               clk_ray;
      logic signed [27:0] component_step_x;
      logic signed [27:0] component_step_y;
      logic signed [39:0] component_row;
      logic signed [39:0] component_ray;

      assign store = state == RAY_STORE && eye == 1'(e) && matrix_row == 2'(k);
      assign advance = state == STEP && eye == 1'(e);

      atw_clock_gate u_gate_steps (
        .clk        (clk),
        .enable     (store | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (clk_steps)
      );

      always_ff @(posedge clk_steps) begin
        component_step_x <= folded[0][29:2];
        component_step_y <= folded[1][29:2];
      end

      atw_clock_gate u_gate_row (
        .clk        (clk),
        .enable     ((store || (advance && row_end)) | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (clk_row)
      );

      always_ff @(posedge clk_row) begin
        component_row <= store ? start_ray : ray_sum[k];
      end

      atw_clock_gate u_gate_ray (
        .clk        (clk),
        .enable     ((store || advance) | !rst_n),
        .test_enable(scan_en),
        .gated_clk  (clk_ray)
      );

      always_ff @(posedge clk_ray) begin
        component_ray <= store ? start_ray : ray_sum[k];
      end

      assign step_x[e][k] = component_step_x;
      assign step_y[e][k] = component_step_y;
      assign row_ray[e][k] = component_row;
      assign ray[e][k] = component_ray;
    end
  end

  // VERTEX CONFIGURATION
  // The vertex loop alternates the eyes, so both eyes' parameters and level
  // edges are loaded at the end of the setup and swapped at every step,
  // which keeps the eye select off the vertex arithmetic. The ray of the
  // next vertex is copied at the same points, ahead of its depth test and
  // divides.
  typedef struct packed {
    logic        [31:0]    depth_min;
    logic signed [21:0]    center_x;
    logic signed [21:0]    center_y;
    logic [1:0][3:0][15:0] level_edge;     // left, right, top, bottom
  } vertex_config_t;

  function automatic vertex_config_t vertex_config(input eye_config_t eye_cfg);
    vertex_config.depth_min = eye_cfg.depth_min;
    vertex_config.center_x = eye_cfg.center_x;
    vertex_config.center_y = eye_cfg.center_y;
    for (int level = 0; level < 2; level++) begin
      level_config_t rectangle;

      rectangle = eye_cfg.level[level];
      vertex_config.level_edge[level][0] = 16'(rectangle.origin_x);
      vertex_config.level_edge[level][1] = 16'(rectangle.origin_x) + (16'(rectangle.width) << level) - 16'd1;
      vertex_config.level_edge[level][2] = 16'(rectangle.origin_y);
      vertex_config.level_edge[level][3] = 16'(rectangle.origin_y) + (16'(rectangle.height) << level) - 16'd1;
    end
  endfunction

  vertex_config_t     vertex_cfg;           // eye of the current vertex
  vertex_config_t     waiting_cfg;          // the other eye
  logic        [31:0] depth_min;
  logic signed [21:0] center_x;
  logic signed [21:0] center_y;
  logic signed [15:0] level_edge [2][4];    // left, right, top, bottom
  logic               load_vertex_cfg;
  logic               clk_vertex_cfg;

  assign load_vertex_cfg = (state == RAY_STORE && matrix_row == 2'd2 && eye) || state == STEP;

  atw_clock_gate u_gate_vertex_cfg (
    .clk        (clk),
    .enable     (load_vertex_cfg | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_vertex_cfg)
  );

  always_ff @(posedge clk_vertex_cfg) begin
    if (state == STEP) begin
      vertex_cfg <= waiting_cfg;
      waiting_cfg <= vertex_cfg;
    end else begin
      vertex_cfg <= vertex_config(cfg.eye[0]);
      waiting_cfg <= vertex_config(cfg.eye[1]);
    end
    for (int k = 0; k < 3; k++)
      vertex_ray[k] <= ray[!eye][k];
  end

  assign depth_min = vertex_cfg.depth_min;
  assign center_x = vertex_cfg.center_x;
  assign center_y = vertex_cfg.center_y;

  always_comb begin
    for (int level = 0; level < 2; level++)
      for (int side = 0; side < 4; side++)
        level_edge[level][side] = vertex_cfg.level_edge[level][side];
  end

  // DEPTH TEST
  logic signed [39:0] depth;
  logic               clk_depth;

  assign depth = vertex_ray[2];

  atw_clock_gate u_gate_depth (
    .clk        (clk),
    .enable     ((state == DEPTH) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_depth)
  );

  always_ff @(posedge clk_depth) begin
    depth_ok <= depth > $signed({8'd0, depth_min});
  end

  // DIVIDES
  // Both quotients share the divider. Z is positive here because it passed the
  // depth test against an unsigned minimum.
  logic               divide_start;
  logic               divide_overflow;
  logic signed [21:0] divide_quotient;

  assign divide_start = (state == START_X && depth_ok) || state == START_Y;

  atw_srt_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (state == START_Y ? vertex_ray[1] : vertex_ray[0]),
    .divisor  (depth),
    .busy     (),
    .done     (divide_done),
    .overflow (divide_overflow),
    .quotient (divide_quotient)
  );

  logic signed [21:0] quotient_x;
  logic signed [21:0] quotient_y;
  logic               overflow_x;
  logic               overflow_y;
  logic               clk_quotient_x;
  logic               clk_quotient_y;

  atw_clock_gate u_gate_quotient_x (
    .clk        (clk),
    .enable     ((state == WAIT_X && divide_done) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_quotient_x)
  );

  always_ff @(posedge clk_quotient_x) begin
    quotient_x <= divide_quotient;
    overflow_x <= divide_overflow;
  end

  atw_clock_gate u_gate_quotient_y (
    .clk        (clk),
    .enable     ((state == WAIT_Y && divide_done) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_quotient_y)
  );

  always_ff @(posedge clk_quotient_y) begin
    quotient_y <= divide_quotient;
    overflow_y <= divide_overflow;
  end

  // EYE-BUFFER COORDINATES
  logic signed [22:0] u_sum;
  logic signed [22:0] v_sum;
  logic signed [21:0] u;
  logic signed [21:0] v;
  logic               vertex_valid;
  logic               clk_coordinate;

  assign u_sum = 23'(center_x) + 23'(quotient_x);
  assign v_sum = 23'(center_y) + 23'(quotient_y);

  atw_clock_gate u_gate_coordinate (
    .clk        (clk),
    .enable     ((state == COORDINATE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_coordinate)
  );

  always_ff @(posedge clk_coordinate) begin
    u <= u_sum[21:0];
    v <= v_sum[21:0];
    vertex_valid <= depth_ok && !overflow_x && !overflow_y
                 && u_sum[22] == u_sum[21] && v_sum[22] == v_sum[21];
  end

  // LEVEL RECTANGLES
  // Edge distances of (ui, vi) to levels 0 and 1, all four non-negative when the
  // point lies inside that rectangle.
  logic signed [13:0] ui;
  logic signed [13:0] vi;
  logic signed [15:0] distance [2][4];        // left, right, top, bottom
  logic               clk_distance;

  assign ui = u[21:8];
  assign vi = v[21:8];

  atw_clock_gate u_gate_distance (
    .clk        (clk),
    .enable     ((state == CLASSIFY) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_distance)
  );

  always_ff @(posedge clk_distance) begin
    for (int level = 0; level < 2; level++) begin
      distance[level][0] <= 16'(ui) - level_edge[level][0];
      distance[level][1] <= level_edge[level][1] - 16'(ui);
      distance[level][2] <= 16'(vi) - level_edge[level][2];
      distance[level][3] <= level_edge[level][3] - 16'(vi);
    end
  end

  // NEAREST EDGE
  // Only distances below 32 give a seam weight, so each is clipped to 32 before
  // the minimum is taken.
  function automatic logic [5:0] clip(input logic signed [15:0] value);
    if (value[15]) clip = 6'd0;
    else if (value > 16'sd32) clip = 6'd32;
    else clip = value[5:0];
  endfunction

  function automatic logic [5:0] smaller(input logic [5:0] a, input logic [5:0] b);
    smaller = a < b ? a : b;
  endfunction

  logic [1:0]      in_level;
  logic [1:0][5:0] nearest;
  logic            clk_nearest;

  atw_clock_gate u_gate_nearest (
    .clk        (clk),
    .enable     ((state == NEAREST) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_nearest)
  );

  always_ff @(posedge clk_nearest) begin
    for (int level = 0; level < 2; level++) begin
      in_level[level] <= !distance[level][0][15] && !distance[level][1][15]
                      && !distance[level][2][15] && !distance[level][3][15];
      nearest[level] <= smaller(smaller(clip(distance[level][0]), clip(distance[level][1])),
                                smaller(clip(distance[level][2]), clip(distance[level][3])));
    end
  end

  // LEVEL AND SEAM WEIGHT
  logic [1:0] level;
  logic [5:0] level_nearest;
  vertex_t    record;

  always_comb begin
    if (!vertex_valid) level = 2'd3;
    else if (in_level[0]) level = 2'd0;
    else if (in_level[1]) level = 2'd1;
    else level = 2'd2;
  end

  assign level_nearest = nearest[level[0]];

  always_comb begin
    record = '0;
    record.level = level;
    if (vertex_valid) begin
      record.u = u;
      record.v = v;
      if (!level[1] && !level_nearest[5])
        record.seam = 8'd255 - {level_nearest[4:0], 3'b000};
    end
  end

  // VERTEX WRITE
  // Vertex (i, j) overwrites (i, j - 2) in the ring, so from row 2 on it waits
  // until the lanes have retired that vertex.
  logic [6:0] older_row;
  vertex_t    write_record;
  logic [7:0] write_address;
  logic       clk_record;

  assign older_row = row - 7'd2;
  assign write_allowed = row < 7'd2
                      || older_row < retire_row
                      || (older_row == retire_row && column < retire_column);
  assign write_taken = |(write_valid & write_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      write_valid <= '0;
    end else if (write_taken) begin
      write_valid <= '0;
    end else if (state == WRITE && write_allowed) begin
      write_valid[0] <= !eye;
      write_valid[1] <= eye;
    end
  end

  atw_clock_gate u_gate_record (
    .clk        (clk),
    .enable     ((state == SEAM) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_record)
  );

  always_ff @(posedge clk_record) begin
    write_record <= record;
    write_address <= {row[0], column};
  end

  assign write_data = {write_record, write_record};
  assign write_slot = {write_address, write_address};

  // ROWS READY
  logic clk_rows;

  atw_clock_gate u_gate_rows (
    .clk        (clk),
    .enable     ((frame_start || (state == STEP && eye && row_end)) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_rows)
  );

  always_ff @(posedge clk_rows) begin
    if (!rst_n || frame_start) rows_ready <= '0;
    else rows_ready <= rows_ready + 7'd1;
  end

endmodule
