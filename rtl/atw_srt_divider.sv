// Radix-4 SRT divider giving floor(256 * dividend / divisor) for the vertex grid.
module atw_srt_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [39:0] dividend,
  input  logic        [39:0] divisor,   // positive
  output logic               busy,
  output logic               done,
  output logic               overflow,
  output logic signed [21:0] quotient
);

  localparam int STEPS = 11;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    NORMALIZE,
    ITERATE,
    CORRECT
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic       in_range;

  // STATE MACHINE
  // A start is taken in any state, so a divide left over from a stopped frame
  // never blocks the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= CHECK;
      end else begin
        unique case (state)
          IDLE: ;
          CHECK: begin
            if (in_range) begin
              state <= NORMALIZE;
            end else begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          NORMALIZE:
            state <= ITERATE;
          ITERATE:
            if (step == 4'(STEPS - 1)) state <= CORRECT;
          CORRECT: begin
            state <= IDLE;
            done <= 1'b1;
          end
          default:
            state <= IDLE;
        endcase
      end
    end
  end

  assign busy = state != IDLE;

  // OPERANDS
  logic signed [39:0] numerator;
  logic        [39:0] denominator;
  logic               clk_operand;

  atw_clock_gate u_gate_operand (
    .clk        (clk),
    .enable     (start | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    numerator <= dividend;
    denominator <= divisor;
  end

  // RANGE CHECK
  // The quotient fits 22 bits exactly when -2^21 * divisor <= 256 * dividend
  // < 2^21 * divisor, which is the same bound on the dividend against
  // 2^13 * divisor.
  logic signed [53:0] limit;
  logic signed [53:0] numerator_wide;

  assign limit = {1'b0, denominator, 13'd0};
  assign numerator_wide = {{14{numerator[39]}}, numerator};
  assign in_range = numerator_wide >= -limit && numerator_wide < limit;

  // LEADING ZEROS
  // Halving search over the divisor padded to 64 bits. Each stage keeps the
  // upper half of what is left unless that half is zero.
  logic [5:0] zeros;

  always_comb begin
    logic [63:0] padded;
    logic [31:0] half;
    logic [15:0] quarter;
    logic [7:0]  eighth;
    logic [3:0]  sixteenth;
    logic [1:0]  pair;

    padded = {denominator, 24'd0};
    zeros[5] = padded[63:32] == '0;
    half = zeros[5] ? padded[31:0] : padded[63:32];
    zeros[4] = half[31:16] == '0;
    quarter = zeros[4] ? half[15:0] : half[31:16];
    zeros[3] = quarter[15:8] == '0;
    eighth = zeros[3] ? quarter[7:0] : quarter[15:8];
    zeros[2] = eighth[7:4] == '0;
    sixteenth = zeros[2] ? eighth[3:0] : eighth[7:4];
    zeros[1] = sixteenth[3:2] == '0;
    pair = zeros[1] ? sixteenth[1:0] : sixteenth[3:2];
    zeros[0] = !pair[1];
  end

  logic [5:0] shift;
  logic       clk_shift;

  atw_clock_gate u_gate_shift (
    .clk        (clk),
    .enable     ((state == CHECK) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    shift <= zeros;
  end

  // NORMALIZED DIVISOR
  // d = normalized / 2^40 lies in [1/2, 1). The remainder is kept in units of
  // 2^-54, where one divisor step is d shifted up by 14 bits.
  logic [39:0] normalized;
  logic [39:0] normalized_next;
  logic        clk_normalized;

  assign normalized_next = denominator << shift;

  atw_clock_gate u_gate_normalized (
    .clk        (clk),
    .enable     ((state == NORMALIZE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_normalized)
  );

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

  always_ff @(posedge clk_normalized) begin
    normalized <= normalized_next;
    one_threshold <= one_threshold_next;
    two_threshold <= two_threshold_next;
  end

  // DIGIT SELECTION
  // 4w stays within 8/3 d, so P never leaves -22 to 21.
  logic signed [54:0] remainder;    // w, |w| <= 2/3 d
  logic        [5:0]  estimate;     // P, 4w in units of 1/8
  logic        [4:0]  folded;
  logic               digit_negative;
  logic               digit_one;
  logic               digit_two;

  assign estimate = remainder[54:49];
  assign folded = estimate[5] ? ~estimate[4:0] : estimate[4:0];
  assign digit_negative = estimate[5];
  assign digit_two = folded >= two_threshold;
  assign digit_one = folded >= one_threshold && !digit_two;

  // DIGIT STEP
  // The four candidate remainders are formed while the digit is selected, so
  // the step is one adder and a select. The select is an AND-OR of one-hot
  // terms, because synthesis folds a mux of sums into one adder behind an
  // operand mux, which puts the digit selection in front of the adder.
  logic signed [56:0] shifted;      // 4w
  logic signed [56:0] one_step;     // d
  logic signed [56:0] two_steps;    // 2d
  logic signed [56:0] after_plus_two;
  logic signed [56:0] after_plus_one;
  logic signed [56:0] after_minus_one;
  logic signed [56:0] after_minus_two;
  logic               keep;
  logic               plus_two;
  logic               plus_one;
  logic               minus_one;
  logic               minus_two;
  logic signed [56:0] remainder_next;

  assign shifted = {remainder, 2'b00};
  assign one_step = {3'b000, normalized, 14'd0};
  assign two_steps = {2'b00, normalized, 15'd0};
  // The multiples of d are zero below bit 14, so only the bits above are added.
  assign after_plus_two = {shifted[56:14] - two_steps[56:14], shifted[13:0]};
  assign after_plus_one = {shifted[56:14] - one_step[56:14], shifted[13:0]};
  assign after_minus_one = {shifted[56:14] + one_step[56:14], shifted[13:0]};
  assign after_minus_two = {shifted[56:14] + two_steps[56:14], shifted[13:0]};

  assign keep = !digit_two && !digit_one;
  assign plus_two = !digit_negative && digit_two;
  assign plus_one = !digit_negative && digit_one;
  assign minus_one = digit_negative && digit_one;
  assign minus_two = digit_negative && digit_two;

  assign remainder_next = ({57{keep}} & shifted)
                        | ({57{plus_two}} & after_plus_two)
                        | ({57{plus_one}} & after_plus_one)
                        | ({57{minus_one}} & after_minus_one)
                        | ({57{minus_two}} & after_minus_two);

  logic signed [23:0] partial;      // quotient digits so far
  logic signed [23:0] partial_next;
  logic        [2:0]  digit_value;

  assign digit_value = {1'b0, digit_two, digit_one};
  assign partial_next = {partial[21:0], 2'b00}
                      + (digit_negative ? -24'(digit_value) : 24'(digit_value));

  logic clk_iterate;

  atw_clock_gate u_gate_iterate (
    .clk        (clk),
    .enable     ((state == NORMALIZE || state == ITERATE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_iterate)
  );

  always_ff @(posedge clk_iterate) begin
    if (state == NORMALIZE) begin
      remainder <= {{15{numerator[39]}}, numerator} <<< shift;
      partial <= '0;
      step <= '0;
    end else begin
      remainder <= remainder_next[54:0];
      partial <= partial_next;
      step <= step + 4'd1;
    end
  end

  // RESULT
  // A negative last remainder means the digits overshot by one unit.
  logic finish;
  logic clk_result;

  assign finish = state == CORRECT || (state == CHECK && !in_range);

  atw_clock_gate u_gate_result (
    .clk        (clk),
    .enable     ((finish && !start) | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_result)
  );

  always_ff @(posedge clk_result) begin
    overflow <= state == CHECK;
    if (state == CHECK)
      quotient <= '0;
    else
      quotient <= 22'(partial - 24'(remainder < 0));
  end

endmodule
