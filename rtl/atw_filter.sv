// Pixel stages 8 to 15 of one lane: bilinear filter, seam blend and rounding.
module atw_filter
  import atw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        data_valid,
  input  quad_data_t  data,
  output logic        pixel_valid,
  output logic [29:0] pixel,
  output logic        pixel_first,
  output logic        pixel_tile_end,
  output logic        pixel_frame_end,
  output logic        busy
);

  typedef struct packed {
    logic first;
    logic tile_end;
    logic frame_end;
  } flags_t;

  // WEIGHTED SUMS
  // low * (256 - w) + high * w is formed as low plus the rows (w[i] ? high : low) << i,
  // because 255 - w is ~w. The nine rows need no subtraction and reduce to a
  // carry-save pair in four levels of 3:2 compressors. One stage registers the
  // pair and the next adds it. Each sum fits the width it is registered at, so
  // the pair is kept modulo that width.
  typedef logic [33:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } pair_t;

  function automatic pair_t compress(row_t a, row_t b, row_t c);
    pair_t result;

    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic pair_t weigh(logic [7:0] weight, row_t high, row_t low);
    row_t [8:0] rows;
    pair_t [6:0] level;

    for (int index = 0; index < 8; index++)
      rows[index] = (weight[index] ? high : low) << index;
    rows[8] = low;

    level[0] = compress(rows[0], rows[1], rows[2]);
    level[1] = compress(rows[3], rows[4], rows[5]);
    level[2] = compress(rows[6], rows[7], rows[8]);
    level[3] = compress(level[0].sum, level[0].carry, level[1].sum);
    level[4] = compress(level[1].carry, level[2].sum, level[2].carry);
    level[5] = compress(level[3].sum, level[3].carry, level[4].sum);
    level[6] = compress(level[5].sum, level[5].carry, level[4].carry);
    return level[6];
  endfunction

  // SPLIT ADDS
  // A sum too long for one stage is split at a register. The low bits are added
  // with their carry out, the high bits both without and with a carry in, and
  // the next stage picks the high half by the registered carry. Synthesis folds
  // a carry-select add inside one stage back into a single carry chain, so the
  // split has to be at a register.
  //
  // add_one_more gives a + b + 1 on a carry chain of its own. Written as
  // a + b + 1 it is built as an increment of a + b, with the two chains in series.
  function automatic logic [13:0] add_one_more(logic [12:0] a, logic [12:0] b);
    logic [14:0] doubled;

    doubled = {1'b0, a, 1'b1} + {1'b0, b, 1'b1};
    return doubled[14:1];
  endfunction

  // VALID CHAIN
  // The filter never stalls, so each stage takes the previous one every cycle.
  logic [15:8] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[14:8], data_valid};
  end

  assign busy = |valid;

  // STAGE GATES
  logic [15:8] clk_stage;

  for (genvar stage = 8; stage <= 15; stage++) begin : g_stage_gate
    logic load;

    if (stage == 8) begin : g_first
      assign load = data_valid;
    end else begin : g_later
      assign load = valid[stage - 1];
    end

    atw_clock_gate u_gate (
      .clk        (clk),
      .enable     (load | !rst_n),
      .test_enable(scan_en),
      .gated_clk  (clk_stage[stage])
    );
  end

  // OPERAND GATES
  // The operands of the three weighted sums are registered already isolated:
  // their registers also load in the cycle after the last pixel, and then take
  // zero. Each channel has its own copy of the weight, to keep the fanout of a
  // weight bit to one channel's rows.
  logic clk_operand_8;
  logic clk_operand_10;
  logic clk_operand_12;

  atw_clock_gate u_gate_operand_8 (
    .clk        (clk),
    .enable     (data_valid | valid[8] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand_8)
  );

  atw_clock_gate u_gate_operand_10 (
    .clk        (clk),
    .enable     (valid[9] | valid[10] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand_10)
  );

  atw_clock_gate u_gate_operand_12 (
    .clk        (clk),
    .enable     (valid[11] | valid[12] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand_12)
  );

  // STAGE 8 QUAD SELECT AND UNPACK
  // The lane is picked once per bank for each column, then the row picks the bank.
  logic [3:0][127:0] banks;
  logic [1:0] lane0;
  logic [1:0] lane1;
  logic [3:0][29:0] column0_word;
  logic [3:0][29:0] column1_word;

  assign banks = data.bank_data;
  assign lane0 = data.x0_low[1:0];
  assign lane1 = data.x1_low[1:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0][31:0] lanes;
    logic [31:0] word0;
    logic [31:0] word1;

    assign lanes = banks[bank];
    assign word0 = lanes[lane0];
    assign word1 = lanes[lane1];
    assign column0_word[bank] = word0[29:0];
    assign column1_word[bank] = word1[29:0];
  end

  // A border pixel enters as a flat quad of the border colour with zero
  // fractions and seam weight. The datapath then returns that colour exactly.
  logic [29:0] word00;
  logic [29:0] word10;
  logic [29:0] word01;
  logic [29:0] word11;

  always_comb begin
    if (data.border) begin
      word00 = data.border_colour;
      word10 = data.border_colour;
      word01 = data.border_colour;
      word11 = data.border_colour;
    end else begin
      word00 = column0_word[{data.y0_low, data.x0_low[2]}];
      word10 = column1_word[{data.y0_low, data.x1_low[2]}];
      word01 = column0_word[{data.y1_low, data.x0_low[2]}];
      word11 = column1_word[{data.y1_low, data.x1_low[2]}];
    end
  end

  logic [2:0][9:0] a00_8;
  logic [2:0][9:0] a10_8;
  logic [2:0][9:0] a01_8;
  logic [2:0][9:0] a11_8;
  logic [7:0] fx_8 [3];
  logic [7:0] fy_8;
  logic [7:0] seam_8;
  flags_t flags_8;

  always_ff @(posedge clk_operand_8) begin
    if (data_valid) begin
      a00_8 <= word00;
      a10_8 <= word10;
      a01_8 <= word01;
      a11_8 <= word11;
      for (int channel = 0; channel < 3; channel++)
        fx_8[channel] <= data.border ? 8'd0 : data.fx;
    end else begin
      a00_8 <= '0;
      a10_8 <= '0;
      a01_8 <= '0;
      a11_8 <= '0;
      for (int channel = 0; channel < 3; channel++) fx_8[channel] <= '0;
    end
  end

  always_ff @(posedge clk_stage[8]) begin
    fy_8 <= data.border ? 8'd0 : data.fy;
    seam_8 <= data.border ? 8'd0 : data.seam;
    flags_8.first <= data.first;
    flags_8.tile_end <= data.tile_end;
    flags_8.frame_end <= data.frame_end;
  end

  // STAGE 9 HORIZONTAL SUMS, CARRY-SAVE
  // top = 256*a00 + fx*(a10 - a00) and bottom likewise, below 2^18.
  pair_t top_pair [3];
  pair_t bottom_pair [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      top_pair[channel] = weigh(fx_8[channel], row_t'(a10_8[channel]), row_t'(a00_8[channel]));
      bottom_pair[channel] = weigh(fx_8[channel], row_t'(a11_8[channel]), row_t'(a01_8[channel]));
    end
  end

  logic [17:0] top_sum_9 [3];
  logic [17:0] top_carry_9 [3];
  logic [17:0] bottom_sum_9 [3];
  logic [17:0] bottom_carry_9 [3];
  logic [10:0] upper_sum_9 [3];         // a00 + a10
  logic [10:0] lower_sum_9 [3];         // a01 + a11
  logic [7:0] fy_9;
  logic [7:0] seam_9;
  flags_t flags_9;

  always_ff @(posedge clk_stage[9]) begin
    for (int channel = 0; channel < 3; channel++) begin
      top_sum_9[channel] <= top_pair[channel].sum[17:0];
      top_carry_9[channel] <= top_pair[channel].carry[17:0];
      bottom_sum_9[channel] <= bottom_pair[channel].sum[17:0];
      bottom_carry_9[channel] <= bottom_pair[channel].carry[17:0];
      upper_sum_9[channel] <= 11'(a00_8[channel]) + 11'(a10_8[channel]);
      lower_sum_9[channel] <= 11'(a01_8[channel]) + 11'(a11_8[channel]);
    end
    fy_9 <= fy_8;
    seam_9 <= seam_8;
    flags_9 <= flags_8;
  end

  // STAGE 10 HORIZONTAL SUMS, SPLIT AT BIT 9
  logic [9:0] top_low [3];
  logic [9:0] bottom_low [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      top_low[channel] = 10'(top_sum_9[channel][8:0]) + 10'(top_carry_9[channel][8:0]);
      bottom_low[channel] = 10'(bottom_sum_9[channel][8:0]) + 10'(bottom_carry_9[channel][8:0]);
    end
  end

  logic [9:0] top_low_10 [3];           // bit 9 is the carry
  logic [1:0][8:0] top_high_10 [3];     // by carry in
  logic [9:0] bottom_low_10 [3];
  logic [1:0][8:0] bottom_high_10 [3];
  logic [7:0] fy_10 [3];
  logic [11:0] corner_sum_10 [3];
  logic [7:0] seam_10;
  flags_t flags_10;

  always_ff @(posedge clk_operand_10) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (valid[9]) begin
        top_low_10[channel] <= top_low[channel];
        top_high_10[channel][0] <= top_sum_9[channel][17:9] + top_carry_9[channel][17:9];
        top_high_10[channel][1] <= 9'(add_one_more(13'(top_sum_9[channel][17:9]),
                                                   13'(top_carry_9[channel][17:9])));
        bottom_low_10[channel] <= bottom_low[channel];
        bottom_high_10[channel][0] <= bottom_sum_9[channel][17:9] + bottom_carry_9[channel][17:9];
        bottom_high_10[channel][1] <= 9'(add_one_more(13'(bottom_sum_9[channel][17:9]),
                                                      13'(bottom_carry_9[channel][17:9])));
        fy_10[channel] <= fy_9;
      end else begin
        top_low_10[channel] <= '0;
        top_high_10[channel] <= '0;
        bottom_low_10[channel] <= '0;
        bottom_high_10[channel] <= '0;
        fy_10[channel] <= '0;
      end
    end
  end

  always_ff @(posedge clk_stage[10]) begin
    for (int channel = 0; channel < 3; channel++)
      corner_sum_10[channel] <= 12'(upper_sum_9[channel]) + 12'(lower_sum_9[channel]);
    seam_10 <= seam_9;
    flags_10 <= flags_9;
  end

  // STAGE 11 BILINEAR VALUE, CARRY-SAVE
  // bil = 256*top + fy*(bottom - top), below 2^26.
  pair_t bilinear_pair [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [17:0] top;
      logic [17:0] bottom;

      top = {top_high_10[channel][top_low_10[channel][9]], top_low_10[channel][8:0]};
      bottom = {bottom_high_10[channel][bottom_low_10[channel][9]], bottom_low_10[channel][8:0]};
      bilinear_pair[channel] = weigh(fy_10[channel], row_t'(bottom), row_t'(top));
    end
  end

  logic [25:0] bilinear_sum_11 [3];
  logic [25:0] bilinear_carry_11 [3];
  logic [11:0] corner_sum_11 [3];
  logic [7:0] seam_11;
  flags_t flags_11;

  always_ff @(posedge clk_stage[11]) begin
    for (int channel = 0; channel < 3; channel++) begin
      bilinear_sum_11[channel] <= bilinear_pair[channel].sum[25:0];
      bilinear_carry_11[channel] <= bilinear_pair[channel].carry[25:0];
      corner_sum_11[channel] <= corner_sum_10[channel];
    end
    seam_11 <= seam_10;
    flags_11 <= flags_10;
  end

  // STAGE 12 BILINEAR VALUE, SPLIT AT BIT 13
  logic [13:0] bilinear_low [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++)
      bilinear_low[channel] = 14'(bilinear_sum_11[channel][12:0])
                            + 14'(bilinear_carry_11[channel][12:0]);
  end

  logic [13:0] bilinear_low_12 [3];     // bit 13 is the carry
  logic [1:0][12:0] bilinear_high_12 [3];
  logic [11:0] corner_sum_12 [3];
  logic [7:0] seam_12 [3];
  flags_t flags_12;

  always_ff @(posedge clk_operand_12) begin
    for (int channel = 0; channel < 3; channel++) begin
      if (valid[11]) begin
        bilinear_low_12[channel] <= bilinear_low[channel];
        bilinear_high_12[channel][0] <= bilinear_sum_11[channel][25:13]
                                      + bilinear_carry_11[channel][25:13];
        bilinear_high_12[channel][1] <= 13'(add_one_more(bilinear_sum_11[channel][25:13],
                                                         bilinear_carry_11[channel][25:13]));
        corner_sum_12[channel] <= corner_sum_11[channel];
        seam_12[channel] <= seam_11;
      end else begin
        bilinear_low_12[channel] <= '0;
        bilinear_high_12[channel] <= '0;
        corner_sum_12[channel] <= '0;
        seam_12[channel] <= '0;
      end
    end
  end

  always_ff @(posedge clk_stage[12]) begin
    flags_12 <= flags_11;
  end

  // STAGE 13 SEAM BLEND, CARRY-SAVE
  // blend = 256*bil + s*(mean - bil) with mean = 16384*(a00 + a10 + a01 + a11),
  // below 1023 * 2^24.
  pair_t blend_pair [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [25:0] bilinear;

      bilinear = {bilinear_high_12[channel][bilinear_low_12[channel][13]],
                  bilinear_low_12[channel][12:0]};
      blend_pair[channel] = weigh(seam_12[channel], row_t'({corner_sum_12[channel], 14'd0}),
                                  row_t'(bilinear));
    end
  end

  logic [33:0] blend_sum_13 [3];
  logic [33:0] blend_carry_13 [3];
  flags_t flags_13;

  always_ff @(posedge clk_stage[13]) begin
    for (int channel = 0; channel < 3; channel++) begin
      blend_sum_13[channel] <= blend_pair[channel].sum;
      blend_carry_13[channel] <= blend_pair[channel].carry;
    end
    flags_13 <= flags_12;
  end

  // STAGE 14 BLEND, SPLIT AT BITS 12 AND 24
  // Bits 11:0 give their carry and whether they are zero, and bits 23:12 are
  // added both without and with that carry. The whole part, bits 33:24, is
  // offered with each increment that the carry from bit 23 and the rounding
  // can make, clamped to 1023.
  logic [12:0] blend_low [3];
  logic [1:0][12:0] middle [3];
  logic [3:0][9:0] candidates [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [11:0] middle_sum;
      logic [11:0] middle_carry;
      logic [9:0] whole;

      blend_low[channel] = 13'(blend_sum_13[channel][11:0]) + 13'(blend_carry_13[channel][11:0]);

      middle_sum = blend_sum_13[channel][23:12];
      middle_carry = blend_carry_13[channel][23:12];
      middle[channel][0] = 13'(middle_sum) + 13'(middle_carry);
      middle[channel][1] = 13'(add_one_more(13'(middle_sum), 13'(middle_carry)));

      whole = blend_sum_13[channel][33:24] + blend_carry_13[channel][33:24];
      candidates[channel][0] = whole;
      candidates[channel][1] = whole == 10'h3ff ? 10'h3ff : whole + 10'd1;
      candidates[channel][2] = whole + 10'd1;
      candidates[channel][3] = whole == 10'h3fe ? 10'h3ff : whole + 10'd2;
    end
  end

  logic carry_14 [3];
  logic low_zero_14 [3];
  logic [1:0][12:0] middle_14 [3];      // by carry in
  logic [3:0][9:0] candidates_14 [3];
  flags_t flags_14;

  always_ff @(posedge clk_stage[14]) begin
    for (int channel = 0; channel < 3; channel++) begin
      carry_14[channel] <= blend_low[channel][12];
      low_zero_14[channel] <= blend_low[channel][11:0] == '0;
      middle_14[channel] <= middle[channel];
      candidates_14[channel] <= candidates[channel];
    end
    flags_14 <= flags_13;
  end

  // STAGE 15 ROUND AND CLAMP
  // Round to nearest at 2^-24 with ties to even.
  logic [29:0] rounded;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [12:0] middle;
      logic carry;
      logic sticky;
      logic round_up;

      middle = middle_14[channel][carry_14[channel]];
      carry = middle[12];
      sticky = !low_zero_14[channel] || middle[10:0] != '0;
      round_up = middle[11] && (sticky || (candidates_14[channel][0][0] ^ carry));
      rounded[10 * channel +: 10] = candidates_14[channel][{carry, round_up}];
    end
  end

  always_ff @(posedge clk_stage[15]) begin
    pixel <= rounded;
  end

  // The flags reach the pixel port, so they are known from reset on.
  always_ff @(posedge clk_stage[15]) begin
    if (!rst_n) begin
      pixel_first <= 1'b0;
      pixel_tile_end <= 1'b0;
      pixel_frame_end <= 1'b0;
    end else begin
      pixel_first <= flags_14.first;
      pixel_tile_end <= flags_14.tile_end;
      pixel_frame_end <= flags_14.frame_end;
    end
  end

  assign pixel_valid = valid[15];

endmodule
