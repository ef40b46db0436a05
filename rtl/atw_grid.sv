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
    ENTRY,
    ENTRY_SECOND,
    ENTRY_WAIT,
    FOCAL,
    FOCAL_WAIT,
    RAY,
    RAY_WAIT,
    RAY_STORE,
    DEPTH,
    START,
    DIVIDE,
    COORDINATE_LOW,
    COORDINATE,
    DISTANCE_LOW,
    DISTANCE,
    CLIP,
    NEAREST,
    SEAM,
    WRITE,
    STEP
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] index;                // matrix entry, or matrix column j
  logic [1:0] matrix_row;           // k
  logic       eye;
  logic [6:0] column;               // vertex i
  logic [6:0] row;                  // vertex j
  logic       row_end;
  logic       grid_end;

  logic       result_valid;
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
      ENTRY:
        if (term_ready) state_next = ENTRY_SECOND;
      ENTRY_SECOND:
        if (term_ready) state_next = ENTRY_WAIT;
      ENTRY_WAIT:
        if (result_valid) state_next = index == 4'd8 ? FOCAL : ENTRY;
      FOCAL:
        if (matrix_row == 2'd2) state_next = RAY;
        else if (term_ready) state_next = FOCAL_WAIT;
      FOCAL_WAIT:
        if (result_valid) state_next = index == 4'd2 ? RAY : FOCAL;
      RAY:
        if (term_ready && index == 4'd2) state_next = RAY_WAIT;
      RAY_WAIT:
        if (result_valid) state_next = RAY_STORE;
      RAY_STORE:
        state_next = matrix_row == 2'd2 && eye ? DEPTH : FOCAL;
      DEPTH:
        state_next = START;
      START:
        state_next = depth_ok ? DIVIDE : COORDINATE_LOW;
      DIVIDE:
        if (divide_done) state_next = COORDINATE_LOW;
      COORDINATE_LOW:
        state_next = COORDINATE;
      COORDINATE:
        state_next = DISTANCE_LOW;
      DISTANCE_LOW:
        state_next = DISTANCE;
      DISTANCE:
        state_next = CLIP;
      CLIP:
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
    if (frame_start) state_next = ENTRY;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) state <= IDLE;
    else state <= state_next;
  end

  // SEQUENCE COUNTERS
  // The setup walks the matrix entries, then eye, matrix row k and column j.
  // The vertex loop walks row j, column i and eye, and reuses the eye bit.
  logic counter_enable;
  logic clk_counter;

  assign counter_enable = frame_start
                       || (result_valid && state inside {ENTRY_WAIT, FOCAL_WAIT})
                       || (state == RAY && term_ready)
                       || state inside {RAY_STORE, STEP};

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
        ENTRY_WAIT:
          index <= index == 4'd8 ? 4'd0 : index + 4'd1;
        FOCAL_WAIT, RAY:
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

  // MATRIX TERMS
  // Each entry is one multiply-accumulate pass over two products. The
  // diagonal starts from 2^29 and subtracts both squares, because
  // (ONE - 2 * sum) >>> 15 is (2^29 - sum) >>> 14. Entries keep bits 31:14
  // of the sum, which is the 18-bit wrap of the shifted value.
  logic signed [17:0] matrix [3][3];          // Q2.15
  logic signed [29:0] folded [3];             // M, units 2^-15
  logic signed [17:0] corner_ray [3];         // |c|, U12.4
  logic signed [15:0] first_factor;
  logic signed [15:0] second_factor;
  logic               entry_negative;
  logic               entry_diagonal;

  // The first two components of c are negative. Their products are
  // subtracted instead, so that no negation of the configuration lies in
  // front of the operand stage.
  assign corner_ray[0] = $signed({2'b00, cfg.panel_cx});
  assign corner_ray[1] = $signed({2'b00, cfg.panel_cy});
  assign corner_ray[2] = $signed({2'b00, cfg.panel_focal});

  // Entries 0 to 8 are R00, R11, R22, R01, R10, R02, R20, R12 and R21.
  always_comb begin
    logic second;

    second = state == ENTRY_SECOND;
    entry_diagonal = index < 4'd3;
    unique case (index)
      4'd0:    {first_factor, second_factor} = second ? {z, z} : {y, y};
      4'd1:    {first_factor, second_factor} = second ? {z, z} : {x, x};
      4'd2:    {first_factor, second_factor} = second ? {y, y} : {x, x};
      4'd3,
      4'd4:    {first_factor, second_factor} = second ? {w, z} : {x, y};
      4'd5,
      4'd6:    {first_factor, second_factor} = second ? {w, y} : {x, z};
      default: {first_factor, second_factor} = second ? {w, x} : {y, z};
    endcase
    entry_negative = entry_diagonal || (second && index inside {4'd3, 4'd6, 4'd7});
  end

  // MULTIPLY-ACCUMULATE
  // A term a * b, 30 x 18 bits signed, is added to or subtracted from an
  // accumulator held in carry-save form. The operand stage registers a and
  // the radix-4 Booth digits of b, already negated for a subtraction. The
  // term then takes two cycles: digits 0 to 4 and then digits 5 to 8, with a
  // moved up ten bits, are compressed with their correction row and the
  // accumulator to two rows. The first term of a pass replaces the
  // accumulator with its start value. After the last term the two rows are
  // added eleven bits a cycle, shifted out at the bottom, in five cycles.
  localparam int ACCUMULATOR_BITS = 51;
  localparam logic [ACCUMULATOR_BITS-1:0] HALF_ONE = ACCUMULATOR_BITS'(1) << 29;

  typedef logic [ACCUMULATOR_BITS-1:0] row_t;

  logic               term;
  logic               term_ready;
  logic               term_first;
  logic               term_last;
  logic               term_negative;
  logic signed [29:0] term_a;
  logic signed [17:0] term_b;

  assign term = (state inside {ENTRY, ENTRY_SECOND, RAY} || (state == FOCAL && matrix_row != 2'd2))
              && term_ready && !frame_start;
  assign term_first = state inside {ENTRY, FOCAL} || (state == RAY && index == 4'd0);
  assign term_last = state inside {ENTRY_SECOND, FOCAL} || (state == RAY && index == 4'd2);
  assign term_negative = (state inside {ENTRY, ENTRY_SECOND} && entry_negative)
                      || (state == RAY && index != 4'd2);

  always_comb begin
    unique case (state)
      ENTRY, ENTRY_SECOND: begin
        term_a = 30'(first_factor);
        term_b = 18'(second_factor);
      end
      FOCAL: begin
        term_a = 30'(matrix[matrix_row][index[1:0]]);
        term_b = $signed({2'b00, cfg.eye[eye].focal});
      end
      default: begin
        term_a = folded[index[1:0]];
        term_b = corner_ray[index[1:0]];
      end
    endcase
  end

  // Booth digit r takes (b[2r+1], b[2r], b[2r-1]) and selects one or two
  // times a, negated when its sign is set. A zero digit is never negative.
  typedef struct packed {
    logic negative;
    logic once;
    logic twice;
  } booth_digit_t;

  row_t                   operand_a;
  booth_digit_t [8:0]     operand_b;
  logic                   operand_valid;
  logic                   operand_upper;    // digits 5 to 8 in place
  logic                   operand_first;
  logic                   operand_last;
  logic                   operand_start;    // start value 2^29
  logic                   clk_operand;

  assign term_ready = !operand_valid || operand_upper;

  atw_clock_gate u_gate_operand (
    .clk        (clk),
    .enable     (term | operand_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    logic [18:0] digits;

    digits = {term_b, 1'b0};
    if (operand_valid && !operand_upper && !frame_start) begin
      operand_upper <= 1'b1;
      operand_a <= operand_a << 10;
      operand_b <= operand_b >> 15;
    end else begin
      operand_valid <= rst_n && term;
      operand_upper <= 1'b0;
      operand_first <= term_first;
      operand_last <= term_last;
      operand_start <= state == ENTRY && entry_diagonal;
      operand_a <= term ? row_t'(term_a) : '0;
      for (int r = 0; r < 9; r++) begin
        logic [2:0] digit;
        logic       nonzero;

        digit = term ? digits[2 * r +: 3] : 3'b000;
        nonzero = digit != 3'b000 && digit != 3'b111;
        operand_b[r].once <= digit[1] ^ digit[0];
        operand_b[r].twice <= digit == 3'b011 || digit == 3'b100;
        operand_b[r].negative <= nonzero && (digit[2] ^ term_negative);
      end
    end
  end

  row_t [5:0] booth_row;                      // row 5 holds the corrections

  always_comb begin
    row_t multiple;

    booth_row[5] = '0;
    for (int r = 0; r < 5; r++) begin
      multiple = operand_b[r].once ? operand_a : operand_b[r].twice ? operand_a << 1 : '0;
      booth_row[r] = (operand_b[r].negative ? ~multiple : multiple) << (2 * r);
      booth_row[5][2 * r] = operand_b[r].negative;
    end
  end

  function automatic row_t [1:0] compress(input row_t a, input row_t b, input row_t c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  row_t accumulator_sum;
  row_t accumulator_carry;
  row_t held_sum;
  row_t held_carry;
  logic held_fresh;
  row_t [1:0] level1_a;
  row_t [1:0] level1_b;
  row_t [1:0] level2_a;
  row_t [1:0] level2_b;
  row_t [1:0] level3;
  row_t [1:0] level4;

  assign held_fresh = operand_first && !operand_upper;
  assign held_sum = held_fresh ? (operand_start ? HALF_ONE : '0) : accumulator_sum;
  assign held_carry = held_fresh ? '0 : accumulator_carry;

  assign level1_a = compress(booth_row[0], booth_row[1], booth_row[2]);
  assign level1_b = compress(booth_row[3], booth_row[4], booth_row[5]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], held_sum, held_carry);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);

  logic       resolving;
  logic [2:0] resolve_step;
  logic       resolve_carry;
  logic [54:0] result;
  logic        clk_accumulator;
  logic        clk_result;

  atw_clock_gate u_gate_accumulator (
    .clk        (clk),
    .enable     (operand_valid | resolving | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    if (operand_valid) begin
      accumulator_sum <= level4[0];
      accumulator_carry <= level4[1];
    end else begin
      accumulator_sum <= accumulator_sum >> 11;
      accumulator_carry <= accumulator_carry >> 11;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      resolving <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= resolving && resolve_step == 3'd4;
      if (operand_valid && operand_upper && operand_last) resolving <= 1'b1;
      else if (resolve_step == 3'd4) resolving <= 1'b0;
    end
  end

  atw_clock_gate u_gate_result (
    .clk        (clk),
    .enable     (resolving | (operand_valid && operand_upper && operand_last) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_result)
  );

  always_ff @(posedge clk_result) begin
    logic [11:0] digit_sum;

    digit_sum = {1'b0, accumulator_sum[10:0]} + {1'b0, accumulator_carry[10:0]} + 12'(resolve_carry);
    if (!resolving) begin
      resolve_step <= '0;
      resolve_carry <= 1'b0;
    end else begin
      resolve_step <= resolve_step + 3'd1;
      resolve_carry <= digit_sum[11];
      result <= {digit_sum[10:0], result[54:11]};
    end
  end

  // ROTATION MATRIX
  localparam int ENTRY_ROW [9] = '{0, 1, 2, 0, 1, 0, 2, 1, 2};
  localparam int ENTRY_COLUMN [9] = '{0, 1, 2, 1, 0, 2, 0, 2, 1};

  for (genvar entry = 0; entry < 9; entry++) begin : g_entry
    localparam int ROW = ENTRY_ROW[entry];
    localparam int COLUMN = ENTRY_COLUMN[entry];

    logic               clk_entry;
    logic signed [17:0] value;

    atw_clock_gate u_gate_entry (
      .clk        (clk),
      .enable     ((state == ENTRY_WAIT && result_valid && index == 4'(entry)) | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      value <= result[31:14];
    end

    assign matrix[ROW][COLUMN] = value;
  end

  // FOLDED ROWS
  // Row 2 of M is row 2 of R, so it is loaded without a product.
  for (genvar j = 0; j < 3; j++) begin : g_folded
    logic               load;
    logic               clk_folded;
    logic signed [29:0] entry;

    assign load = (state == FOCAL_WAIT && result_valid && index == 4'(j))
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
        entry <= result[33:4];
    end

    assign folded[j] = entry;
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

  assign start_ray = result[50:11];

  // The next ray of the current eye is added in the background of the
  // vertex, ten bits a cycle from the depth test on, shifted out at the
  // bottom of the operands and in at the top of the sum. It is stored at the
  // step, at least eight cycles later.
  logic signed [39:0] step_base [3];
  logic signed [27:0] step_increment [3];
  logic [3:0]         step_digits;            // one bit a digit still to add
  logic [2:0]         step_carry;
  logic               clk_step;

  atw_clock_gate u_gate_step (
    .clk        (clk),
    .enable     ((state == DEPTH || step_digits != '0) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_step)
  );

  always_ff @(posedge clk_step) begin
    if (!rst_n || frame_start) begin
      step_digits <= '0;
    end else if (state == DEPTH) begin
      step_digits <= '1;
      step_carry <= '0;
      for (int k = 0; k < 3; k++) begin
        step_base[k] <= row_end ? row_ray[eye][k] : vertex_ray[k];
        step_increment[k] <= row_end ? step_y[eye][k] : step_x[eye][k];
      end
    end else begin
      step_digits <= step_digits >> 1;
      for (int k = 0; k < 3; k++) begin
        logic [10:0] digit_sum;

        digit_sum = {1'b0, step_base[k][9:0]} + {1'b0, step_increment[k][9:0]} + 11'(step_carry[k]);
        step_carry[k] <= digit_sum[10];
        ray_sum[k] <= {digit_sum[9:0], ray_sum[k][39:10]};
        step_base[k] <= step_base[k] >>> 10;
        step_increment[k] <= step_increment[k] >>> 10;
      end
    end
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
  // rectangles are loaded at the end of the setup and swapped at every step,
  // which keeps the eye select off the vertex arithmetic. A rectangle is kept
  // as its origin and its size in full-resolution pixels, and the far edge is
  // added into the distance itself. The ray of the next vertex is copied at
  // the same points, ahead of its depth test and divides.
  typedef struct packed {
    logic [15:0] left;
    logic [15:0] width;
    logic [15:0] top;
    logic [15:0] height;
  } box_t;

  typedef struct packed {
    logic        [31:0] depth_min;
    logic signed [21:0] center_x;
    logic signed [21:0] center_y;
    box_t        [1:0]  box;
  } vertex_config_t;

  function automatic vertex_config_t vertex_config(input eye_config_t eye_cfg);
    vertex_config.depth_min = eye_cfg.depth_min;
    vertex_config.center_x = eye_cfg.center_x;
    vertex_config.center_y = eye_cfg.center_y;
    for (int level = 0; level < 2; level++) begin
      level_config_t rectangle;

      rectangle = eye_cfg.level[level];
      vertex_config.box[level].left = 16'(rectangle.origin_x);
      vertex_config.box[level].width = 16'(rectangle.width) << level;
      vertex_config.box[level].top = 16'(rectangle.origin_y);
      vertex_config.box[level].height = 16'(rectangle.height) << level;
    end
  endfunction

  vertex_config_t     vertex_cfg;           // eye of the current vertex
  vertex_config_t     waiting_cfg;          // the other eye
  logic        [31:0] depth_min;
  logic signed [21:0] center_x;
  logic signed [21:0] center_y;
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
  // Both quotients come from one pass of the divider. Z is positive here
  // because it passed the depth test against an unsigned minimum.
  logic               overflow_x;
  logic               overflow_y;
  logic signed [21:0] quotient_x;
  logic signed [21:0] quotient_y;

  atw_srt_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (frame_start),
    .start      (state == START && depth_ok),
    .dividend_x (vertex_ray[0]),
    .dividend_y (vertex_ray[1]),
    .divisor    (depth),
    .done       (divide_done),
    .overflow_x (overflow_x),
    .overflow_y (overflow_y),
    .quotient_x (quotient_x),
    .quotient_y (quotient_y)
  );

  // EYE-BUFFER COORDINATES
  // The sums are split at bit 11, the low halves and their carries first.
  logic [11:0]        u_low;
  logic [11:0]        v_low;
  logic signed [21:0] u;
  logic signed [21:0] v;
  logic               vertex_valid;
  logic               clk_coordinate;

  atw_clock_gate u_gate_coordinate (
    .clk        (clk),
    .enable     ((state == COORDINATE_LOW || state == COORDINATE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_coordinate)
  );

  always_ff @(posedge clk_coordinate) begin
    if (state == COORDINATE_LOW) begin
      u_low <= {1'b0, center_x[10:0]} + {1'b0, quotient_x[10:0]};
      v_low <= {1'b0, center_y[10:0]} + {1'b0, quotient_y[10:0]};
    end else begin
      logic [11:0] u_high;
      logic [11:0] v_high;

      u_high = {center_x[21], center_x[21:11]} + {quotient_x[21], quotient_x[21:11]} + 12'(u_low[11]);
      v_high = {center_y[21], center_y[21:11]} + {quotient_y[21], quotient_y[21:11]} + 12'(v_low[11]);
      u <= {u_high[10:0], u_low[10:0]};
      v <= {v_high[10:0], v_low[10:0]};
      vertex_valid <= depth_ok && !overflow_x && !overflow_y
                   && u_high[11] == u_high[10] && v_high[11] == v_high[10];
    end
  end

  // LEVEL RECTANGLES
  // Edge distances of (ui, vi) to levels 0 and 1, all four non-negative when
  // the point lies inside that rectangle. Each is the sum of three terms,
  // because the far edge less one less the position is left + width + ~ui.
  // The sums are split at bit 8 over two states.
  logic signed [13:0] ui;
  logic signed [13:0] vi;
  logic [15:0]        distance_term [2][4][3];   // left, right, top, bottom
  logic [9:0]         distance_low [2][4];       // with a carry of two bits
  logic [7:0]         distance_high [2][4];
  logic               clk_distance;

  assign ui = u[21:8];
  assign vi = v[21:8];

  always_comb begin
    for (int level = 0; level < 2; level++) begin
      box_t box;

      box = vertex_cfg.box[level];
      distance_term[level][0] = '{16'(ui), ~box.left, 16'd1};
      distance_term[level][1] = '{box.left, box.width, ~16'(ui)};
      distance_term[level][2] = '{16'(vi), ~box.top, 16'd1};
      distance_term[level][3] = '{box.top, box.height, ~16'(vi)};
    end
  end

  atw_clock_gate u_gate_distance (
    .clk        (clk),
    .enable     ((state == DISTANCE_LOW || state == DISTANCE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_distance)
  );

  always_ff @(posedge clk_distance) begin
    for (int level = 0; level < 2; level++) begin
      for (int side = 0; side < 4; side++) begin
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;

        a = distance_term[level][side][0];
        b = distance_term[level][side][1];
        c = distance_term[level][side][2];
        if (state == DISTANCE_LOW)
          distance_low[level][side] <= {2'b00, a[7:0]} + {2'b00, b[7:0]} + {2'b00, c[7:0]};
        else
          distance_high[level][side] <= a[15:8] + b[15:8] + c[15:8] + 8'(distance_low[level][side][9:8]);
      end
    end
  end

  // NEAREST EDGE
  // Only distances below 32 give a seam weight, so each is clipped to 32
  // before the least is taken, from its six pairwise compares.
  logic [1:0]      in_level;
  logic [5:0]      clipped [2][4];
  logic [1:0][5:0] nearest;
  logic            clk_clip;
  logic            clk_nearest;

  atw_clock_gate u_gate_clip (
    .clk        (clk),
    .enable     ((state == CLIP) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_clip)
  );

  always_ff @(posedge clk_clip) begin
    for (int level = 0; level < 2; level++) begin
      logic [3:0] non_negative;

      for (int side = 0; side < 4; side++) begin
        logic [7:0] high;
        logic [7:0] low;

        high = distance_high[level][side];
        low = distance_low[level][side][7:0];
        non_negative[side] = !high[7];
        if (high[7]) clipped[level][side] <= 6'd0;
        else if (high != '0 || low > 8'd32) clipped[level][side] <= 6'd32;
        else clipped[level][side] <= low[5:0];
      end
      in_level[level] <= &non_negative;
    end
  end

  function automatic logic [5:0] least(input logic [5:0] value [4]);
    logic [5:0] above;                    // pair (i, j), i < j: value i is the larger

    above = {value[2] > value[3], value[1] > value[3], value[1] > value[2],
             value[0] > value[3], value[0] > value[2], value[0] > value[1]};
    least = ({6{!above[0] && !above[1] && !above[2]}} & value[0])
          | ({6{above[0] && !above[3] && !above[4]}} & value[1])
          | ({6{above[1] && above[3] && !above[5]}} & value[2])
          | ({6{above[2] && above[4] && above[5]}} & value[3]);
  endfunction

  atw_clock_gate u_gate_nearest (
    .clk        (clk),
    .enable     ((state == NEAREST) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_nearest)
  );

  always_ff @(posedge clk_nearest) begin
    for (int level = 0; level < 2; level++)
      nearest[level] <= least(clipped[level]);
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
