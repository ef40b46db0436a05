// Radix-4 SRT divider giving floor(256 * dividend / divisor) for both coordinates of a vertex.
module atw_srt_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               start,
  input  logic signed [39:0] dividend_x,
  input  logic signed [39:0] dividend_y,
  input  logic        [39:0] divisor,     // positive
  output logic               done,
  output logic               overflow_x,
  output logic               overflow_y,
  output logic signed [21:0] quotient_x,
  output logic signed [21:0] quotient_y
);

  localparam int STEPS = 11;
  localparam int LAST_CYCLE = 2 * STEPS + 1;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LOAD_X,
    LOAD_Y,
    ITERATE
  } state_t;

  state_t     state;
  logic [4:0] cycle;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= CHECK;
      end else begin
        unique case (state)
          IDLE: ;
          CHECK:
            state <= LOAD_X;
          LOAD_X:
            state <= LOAD_Y;
          LOAD_Y:
            state <= ITERATE;
          ITERATE: begin
            if (cycle == 5'(LAST_CYCLE)) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default:
            state <= IDLE;
        endcase
      end
    end
  end

  // OPERANDS
  logic signed [39:0] numerator [2];          // x, y
  logic        [39:0] denominator;
  logic               clk_operand;

  atw_clock_gate u_gate_operand (
    .clk        (clk),
    .enable     (start | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    numerator[0] <= dividend_x;
    numerator[1] <= dividend_y;
    denominator <= divisor;
  end

  // RANGE CHECK
  // The quotient fits 22 bits exactly when -2^13 * divisor <= dividend <
  // 2^13 * divisor. That always holds for a divisor of 2^26 or more. Below
  // it, both bounds come down to one compare of the dividend's bits 38:13,
  // inverted when it is negative, against the divisor, which is split at
  // bit 13 over two cycles.
  typedef struct packed {
    logic high_below;
    logic high_equal;
    logic low_below;
  } range_t;

  range_t [1:0] range;
  logic         divisor_large;
  logic [1:0]   overflow;

  // LEADING ZEROS
  // Halving search over the divisor padded to 64 bits. Each stage keeps the
  // upper half of what is left unless that half is zero. The first three
  // stages are registered with the byte that is left, and the last three
  // follow in the cycles that use the count.
  logic [2:0] zeros_high;
  logic [7:0] zeros_window;
  logic [5:0] shift;

  always_comb begin
    logic [63:0] padded;
    logic [31:0] half;
    logic [15:0] quarter;

    padded = {denominator, 24'd0};
    zeros_high[2] = padded[63:32] == '0;
    half = zeros_high[2] ? padded[31:0] : padded[63:32];
    zeros_high[1] = half[31:16] == '0;
    quarter = zeros_high[1] ? half[15:0] : half[31:16];
    zeros_high[0] = quarter[15:8] == '0;
    zeros_window = zeros_high[0] ? quarter[7:0] : quarter[15:8];
  end

  logic [2:0] shift_high;
  logic [7:0] shift_window;
  logic       clk_check;

  always_comb begin
    logic [3:0] sixteenth;
    logic [1:0] pair;

    shift[5:3] = shift_high;
    shift[2] = shift_window[7:4] == '0;
    sixteenth = shift[2] ? shift_window[3:0] : shift_window[7:4];
    shift[1] = sixteenth[3:2] == '0;
    pair = shift[1] ? sixteenth[1:0] : sixteenth[3:2];
    shift[0] = !pair[1];
  end

  atw_clock_gate u_gate_check (
    .clk        (clk),
    .enable     ((state == CHECK) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_check)
  );

  always_ff @(posedge clk_check) begin
    shift_high <= zeros_high;
    shift_window <= zeros_window;
    divisor_large <= denominator[39:26] != '0;
    for (int t = 0; t < 2; t++) begin
      logic [25:0] bound;

      bound = numerator[t][39] ? ~numerator[t][38:13] : numerator[t][38:13];
      range[t].high_below <= bound[25:13] < denominator[25:13];
      range[t].high_equal <= bound[25:13] == denominator[25:13];
      range[t].low_below <= bound[12:0] < denominator[12:0];
    end
  end

  // NORMALIZED DIVISOR
  // d = normalized / 2^40 lies in [1/2, 1). The remainder is kept in units of
  // 2^-54, where one divisor step is d shifted up by 14 bits.
  logic [39:0] normalized;
  logic [39:0] normalized_next;
  logic        clk_normalized;

  assign normalized_next = denominator << shift;

  // DIGIT THRESHOLDS
  // The lowest P of digit magnitudes 1 and 2 for each divisor interval b, from
  // the containment condition with the digit nearest zero among those allowed.
  // The table is symmetric, because cell P mirrors cell -1 - P, so the one's
  // complement of a negative P gives its magnitude. They depend on b only and
  // are registered with d.
  logic [3:0] interval;             // b, top bits of d
  logic [4:0] one_threshold;
  logic [4:0] two_threshold;
  logic [4:0] one_threshold_next;
  logic [4:0] two_threshold_next;

  assign interval = normalized_next[39:36];

  always_comb begin
    unique case (interval)
      4'd8:    {one_threshold_next, two_threshold_next} = {5'd2, 5'd6};
      4'd9:    {one_threshold_next, two_threshold_next} = {5'd3, 5'd7};
      4'd10:   {one_threshold_next, two_threshold_next} = {5'd3, 5'd8};
      4'd11:   {one_threshold_next, two_threshold_next} = {5'd3, 5'd9};
      4'd12:   {one_threshold_next, two_threshold_next} = {5'd4, 5'd10};
      4'd13:   {one_threshold_next, two_threshold_next} = {5'd4, 5'd10};
      4'd14:   {one_threshold_next, two_threshold_next} = {5'd4, 5'd11};
      default: {one_threshold_next, two_threshold_next} = {5'd5, 5'd12};
    endcase
  end

  atw_clock_gate u_gate_normalized (
    .clk        (clk),
    .enable     ((state == LOAD_X) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_normalized)
  );

  always_ff @(posedge clk_normalized) begin
    normalized <= normalized_next;
    one_threshold <= one_threshold_next;
    two_threshold <= two_threshold_next;
    for (int t = 0; t < 2; t++)
      overflow[t] <= !(divisor_large || range[t].high_below
                       || (range[t].high_equal && range[t].low_below));
  end

  // DIGIT STEP
  // A step w[j+1] = 4w[j] - q*d takes two cycles, and the two dividends take
  // turns, so that each cycle finishes a step of one and starts a step of
  // the other. The first cycle adds bits 54:14 in five pieces, the upper four
  // for either carry in, and registers them. The second selects the pieces
  // from the bottom up and picks the next digit from the top six bits of the
  // new remainder. The multiples of d are zero below bit 14, so those bits
  // pass through. A remainder enters as a step whose pieces hold it for both
  // carries.
  typedef struct packed {
    logic [1:0][8:0] top;           // bits 54:46
    logic [1:0][8:0] upper;         // bits 45:38 with their carry
    logic [1:0][8:0] middle;        // bits 37:30
    logic [1:0][8:0] lower;         // bits 29:22
    logic      [8:0] bottom;        // bits 21:14
    logic     [13:0] below;         // bits 13:0
  } pieces_t;

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  function automatic pieces_t hold(input logic [54:0] value);
    hold.top = {2{value[54:46]}};
    hold.upper = {2{1'b0, value[45:38]}};
    hold.middle = {2{1'b0, value[37:30]}};
    hold.lower = {2{1'b0, value[29:22]}};
    hold.bottom = {1'b0, value[21:14]};
    hold.below = value[13:0];
  endfunction

  logic               thread;               // dividend in the first cycle, 0 for x
  logic signed [54:0] remainder;            // w, |w| <= 2/3 d
  digit_t             digit;                // digit for the next step of remainder
  pieces_t            pieces;
  pieces_t            pieces_next;
  logic signed [54:0] remainder_next;
  digit_t             digit_next;
  logic signed [54:0] start_remainder;

  assign thread = cycle[0];
  assign start_remainder = {{15{numerator[state == LOAD_Y][39]}}, numerator[state == LOAD_Y]} <<< shift;

  // First cycle
  always_comb begin
    logic [56:0] shifted;               // 4w
    logic [40:0] multiple;              // |q| * d at bit 14
    logic [40:0] addend;
    logic        subtract;

    shifted = {remainder, 2'b00};
    subtract = !digit.negative && (digit.one || digit.two);
    multiple = ({41{digit.one}} & {1'b0, normalized}) | ({41{digit.two}} & {normalized, 1'b0});
    addend = subtract ? ~multiple : multiple;

    pieces_next.below = shifted[13:0];
    pieces_next.bottom = {1'b0, shifted[21:14]} + {1'b0, addend[7:0]} + 9'(subtract);
    for (int carry = 0; carry < 2; carry++) begin
      pieces_next.lower[carry] = {1'b0, shifted[29:22]} + {1'b0, addend[15:8]} + 9'(carry);
      pieces_next.middle[carry] = {1'b0, shifted[37:30]} + {1'b0, addend[23:16]} + 9'(carry);
      pieces_next.upper[carry] = {1'b0, shifted[45:38]} + {1'b0, addend[31:24]} + 9'(carry);
      pieces_next.top[carry] = shifted[54:46] + addend[40:32] + 9'(carry);
    end
  end

  // Second cycle
  always_comb begin
    logic [8:0] lower;
    logic [8:0] middle;
    logic [8:0] upper;
    logic [8:0] top;
    logic [5:0] estimate;               // P, 4w in units of 1/8
    logic [4:0] folded;

    lower = pieces.lower[pieces.bottom[8]];
    middle = pieces.middle[lower[8]];
    upper = pieces.upper[middle[8]];
    top = pieces.top[upper[8]];
    remainder_next = {top, upper[7:0], middle[7:0], lower[7:0], pieces.bottom[7:0], pieces.below};

    estimate = top[8:3];
    folded = estimate[5] ? ~estimate[4:0] : estimate[4:0];
    digit_next.negative = estimate[5];
    digit_next.two = folded >= two_threshold;
    digit_next.one = folded >= one_threshold && !digit_next.two;
  end

  logic clk_iterate;

  atw_clock_gate u_gate_iterate (
    .clk        (clk),
    .enable     ((state == LOAD_X || state == LOAD_Y || state == ITERATE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_iterate)
  );

  always_ff @(posedge clk_iterate) begin
    if (state == ITERATE) begin
      pieces <= pieces_next;
      cycle <= cycle + 5'd1;
    end else begin
      pieces <= hold(start_remainder);
      cycle <= '0;
    end
    if (state != LOAD_X) begin
      remainder <= remainder_next;
      digit <= digit_next;
    end
  end

  // QUOTIENT DIGITS
  // The digits are converted on the fly into the quotient Q and into Q - 1,
  // each taking two new bits a step, so no carry is ever propagated. A
  // negative last remainder means the digits overshot by one unit, and Q - 1
  // is the floor.
  logic [1:0][21:0] quotient;
  logic [1:0][21:0] quotient_less;        // Q - 1
  logic             clk_digits;

  atw_clock_gate u_gate_digits (
    .clk        (clk),
    .enable     ((state == LOAD_X || (state == ITERATE && cycle < 5'(2 * STEPS))) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_digits)
  );

  always_ff @(posedge clk_digits) begin
    if (state == LOAD_X) begin
      quotient <= '0;
      quotient_less <= '1;
    end else begin
      logic [21:0] kept;
      logic [21:0] kept_less;
      logic [1:0]  code;
      logic [1:0]  code_less;
      logic        positive;
      logic        negative;

      kept = quotient[thread];
      kept_less = quotient_less[thread];
      positive = !digit.negative && (digit.one || digit.two);
      negative = digit.negative && (digit.one || digit.two);
      code = {digit.two, digit.one};
      if (negative) code = 2'd0 - code;
      code_less = code - 2'd1;
      quotient[thread] <= {negative ? kept_less[19:0] : kept[19:0], code};
      quotient_less[thread] <= {positive ? kept[19:0] : kept_less[19:0], code_less};
    end
  end

  // RESULT
  logic clk_result;

  atw_clock_gate u_gate_result (
    .clk        (clk),
    .enable     ((state == ITERATE && cycle >= 5'(2 * STEPS)) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_result)
  );

  always_ff @(posedge clk_result) begin
    logic [21:0] floor_value;
    logic        last;

    last = cycle[0];
    floor_value = remainder < 0 ? quotient_less[last] : quotient[last];
    if (!last) quotient_x <= overflow[0] ? '0 : floor_value;
    else quotient_y <= overflow[1] ? '0 : floor_value;
  end

  assign overflow_x = overflow[0];
  assign overflow_y = overflow[1];

endmodule
