// Pixel stages 6 to 13 of one lane: bilinear filter, seam blend and rounding.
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

  // VALID CHAIN
  // The filter never stalls, so each stage takes the previous one every cycle.
  logic [13:6] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[12:6], data_valid};
  end

  assign busy = |valid;

  // STAGE GATES
  logic [13:6] clk_stage;

  for (genvar stage = 6; stage <= 13; stage++) begin : g_stage_gate
    logic load;

    if (stage == 6) begin : g_first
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
  // The multiplier operands are registered already isolated: their registers
  // also load in the cycle after the last pixel, and then take zero.
  logic clk_operand_6;
  logic clk_operand_8;
  logic clk_operand_10;

  atw_clock_gate u_gate_operand_6 (
    .clk        (clk),
    .enable     (data_valid | valid[6] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand_6)
  );

  atw_clock_gate u_gate_operand_8 (
    .clk        (clk),
    .enable     (valid[7] | valid[8] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand_8)
  );

  atw_clock_gate u_gate_operand_10 (
    .clk        (clk),
    .enable     (valid[9] | valid[10] | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_operand_10)
  );

  // STAGE 6 QUAD SELECT AND UNPACK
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

  logic [2:0][9:0] a00_6;
  logic [2:0][9:0] a10_6;
  logic [2:0][9:0] a01_6;
  logic [2:0][9:0] a11_6;
  logic [7:0] fx_6;
  logic [7:0] fy_6;
  logic [7:0] seam_6;
  flags_t flags_6;

  always_ff @(posedge clk_operand_6) begin
    if (data_valid) begin
      a00_6 <= word00;
      a10_6 <= word10;
      a01_6 <= word01;
      a11_6 <= word11;
      fx_6 <= data.border ? 8'd0 : data.fx;
    end else begin
      a00_6 <= '0;
      a10_6 <= '0;
      a01_6 <= '0;
      a11_6 <= '0;
      fx_6 <= '0;
    end
  end

  always_ff @(posedge clk_stage[6]) begin
    fy_6 <= data.border ? 8'd0 : data.fy;
    seam_6 <= data.border ? 8'd0 : data.seam;
    flags_6.first <= data.first;
    flags_6.tile_end <= data.tile_end;
    flags_6.frame_end <= data.frame_end;
  end

  // STAGE 7 HORIZONTAL PRODUCTS
  logic signed [18:0] top_product [3];
  logic signed [18:0] bottom_product [3];
  logic [11:0] corner_sum [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [10:0] top_step;
      logic signed [10:0] bottom_step;
      logic signed [8:0] weight;

      top_step = $signed({1'b0, a10_6[channel]}) - $signed({1'b0, a00_6[channel]});
      bottom_step = $signed({1'b0, a11_6[channel]}) - $signed({1'b0, a01_6[channel]});
      weight = $signed({1'b0, fx_6});
      top_product[channel] = weight * top_step;
      bottom_product[channel] = weight * bottom_step;
      corner_sum[channel] = 12'(a00_6[channel]) + 12'(a10_6[channel])
                          + 12'(a01_6[channel]) + 12'(a11_6[channel]);
    end
  end

  logic signed [18:0] top_product_7 [3];
  logic signed [18:0] bottom_product_7 [3];
  logic [2:0][9:0] a00_7;
  logic [2:0][9:0] a01_7;
  logic [11:0] corner_sum_7 [3];
  logic [7:0] fy_7;
  logic [7:0] seam_7;
  flags_t flags_7;

  always_ff @(posedge clk_stage[7]) begin
    for (int channel = 0; channel < 3; channel++) begin
      top_product_7[channel] <= top_product[channel];
      bottom_product_7[channel] <= bottom_product[channel];
      corner_sum_7[channel] <= corner_sum[channel];
    end
    a00_7 <= a00_6;
    a01_7 <= a01_6;
    fy_7 <= fy_6;
    seam_7 <= seam_6;
    flags_7 <= flags_6;
  end

  // STAGE 8 HORIZONTAL SUMS
  logic signed [18:0] top [3];
  logic signed [18:0] vertical_step [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [18:0] bottom;

      top[channel] = $signed({1'b0, a00_7[channel], 8'h00}) + top_product_7[channel];
      bottom = $signed({1'b0, a01_7[channel], 8'h00}) + bottom_product_7[channel];
      vertical_step[channel] = bottom - top[channel];
    end
  end

  logic [17:0] top_8 [3];
  logic signed [18:0] vertical_step_8 [3];
  logic [11:0] corner_sum_8 [3];
  logic [7:0] fy_8;
  logic [7:0] seam_8;
  flags_t flags_8;

  always_ff @(posedge clk_operand_8) begin
    for (int channel = 0; channel < 3; channel++) begin
      vertical_step_8[channel] <= valid[7] ? vertical_step[channel] : '0;
    end
    fy_8 <= valid[7] ? fy_7 : '0;
  end

  always_ff @(posedge clk_stage[8]) begin
    for (int channel = 0; channel < 3; channel++) begin
      top_8[channel] <= top[channel][17:0];
      corner_sum_8[channel] <= corner_sum_7[channel];
    end
    seam_8 <= seam_7;
    flags_8 <= flags_7;
  end

  // STAGE 9 VERTICAL PRODUCT
  logic signed [26:0] vertical_product [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [18:0] step;
      logic signed [8:0] weight;

      step = vertical_step_8[channel];
      weight = $signed({1'b0, fy_8});
      vertical_product[channel] = weight * step;
    end
  end

  logic signed [26:0] vertical_product_9 [3];
  logic [17:0] top_9 [3];
  logic [11:0] corner_sum_9 [3];
  logic [7:0] seam_9;
  flags_t flags_9;

  always_ff @(posedge clk_stage[9]) begin
    for (int channel = 0; channel < 3; channel++) begin
      vertical_product_9[channel] <= vertical_product[channel];
      top_9[channel] <= top_8[channel];
      corner_sum_9[channel] <= corner_sum_8[channel];
    end
    seam_9 <= seam_8;
    flags_9 <= flags_8;
  end

  // STAGE 10 BILINEAR VALUE AND DISTANCE TO THE MEAN
  // The distance is one three-input sum, in parallel with the bilinear value.
  logic signed [27:0] bilinear [3];
  logic signed [27:0] mean_step [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      bilinear[channel] = $signed({2'b00, top_9[channel], 8'h00}) + 28'(vertical_product_9[channel]);
      mean_step[channel] = $signed({2'b00, corner_sum_9[channel], 14'd0})
                         - $signed({2'b00, top_9[channel], 8'h00})
                         - 28'(vertical_product_9[channel]);
    end
  end

  logic [25:0] bilinear_10 [3];
  logic signed [26:0] mean_step_10 [3];
  logic [7:0] seam_10;
  flags_t flags_10;

  always_ff @(posedge clk_operand_10) begin
    for (int channel = 0; channel < 3; channel++) begin
      mean_step_10[channel] <= valid[9] ? mean_step[channel][26:0] : '0;
    end
    seam_10 <= valid[9] ? seam_9 : '0;
  end

  always_ff @(posedge clk_stage[10]) begin
    for (int channel = 0; channel < 3; channel++) begin
      bilinear_10[channel] <= bilinear[channel][25:0];
    end
    flags_10 <= flags_9;
  end

  // STAGE 11 SEAM PARTIAL PRODUCTS
  // The distance is split at bit 14, so that each product is a short
  // multiplier. Stages 12 and 13 add both to the bilinear value.
  logic [21:0] seam_low [3];
  logic signed [20:0] seam_high [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [13:0] step_low;
      logic signed [12:0] step_high;
      logic signed [8:0] weight;

      step_low = mean_step_10[channel][13:0];
      step_high = mean_step_10[channel][26:14];
      weight = $signed({1'b0, seam_10});
      seam_low[channel] = step_low * seam_10;
      seam_high[channel] = step_high * weight;
    end
  end

  logic [21:0] seam_low_11 [3];
  logic signed [20:0] seam_high_11 [3];
  logic [25:0] bilinear_11 [3];
  flags_t flags_11;

  always_ff @(posedge clk_stage[11]) begin
    for (int channel = 0; channel < 3; channel++) begin
      seam_low_11[channel] <= seam_low[channel];
      seam_high_11[channel] <= seam_high[channel];
      bilinear_11[channel] <= bilinear_10[channel];
    end
    flags_11 <= flags_10;
  end

  // STAGE 12 BLEND, LOW PART
  // Bits 23:0 of the blend and their carry. The ten whole bits are added in
  // stage 13, so that no stage holds the full carry chain.
  logic [25:0] blend_low [3];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      blend_low[channel] = 26'({bilinear_11[channel][15:0], 8'h00})
                         + 26'({seam_high_11[channel][9:0], 14'd0})
                         + 26'(seam_low_11[channel]);
    end
  end

  logic [23:0] rest_12 [3];
  logic [1:0] carry_12 [3];
  logic [9:0] bilinear_high_12 [3];
  logic [9:0] seam_high_12 [3];
  flags_t flags_12;

  always_ff @(posedge clk_stage[12]) begin
    for (int channel = 0; channel < 3; channel++) begin
      rest_12[channel] <= blend_low[channel][23:0];
      carry_12[channel] <= blend_low[channel][25:24];
      bilinear_high_12[channel] <= bilinear_11[channel][25:16];
      seam_high_12[channel] <= seam_high_11[channel][19:10];
    end
    flags_12 <= flags_11;
  end

  // STAGE 13 ROUND AND CLAMP
  // Round to nearest at 2^-24 with ties to even, then clamp to 1023.
  logic [29:0] rounded;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [9:0] whole;
      logic [23:0] rest;
      logic round_up;
      logic [10:0] sum;

      whole = bilinear_high_12[channel] + seam_high_12[channel] + 10'(carry_12[channel]);
      rest = rest_12[channel];
      round_up = rest > 24'h800000 || (rest == 24'h800000 && whole[0]);
      sum = {1'b0, whole} + 11'(round_up);
      rounded[10 * channel +: 10] = sum[10] ? 10'h3ff : sum[9:0];
    end
  end

  always_ff @(posedge clk_stage[13]) begin
    pixel <= rounded;
  end

  // The flags reach the pixel port, so they are known from reset on.
  always_ff @(posedge clk_stage[13]) begin
    if (!rst_n) begin
      pixel_first <= 1'b0;
      pixel_tile_end <= 1'b0;
      pixel_frame_end <= 1'b0;
    end else begin
      pixel_first <= flags_12.first;
      pixel_tile_end <= flags_12.tile_end;
      pixel_frame_end <= flags_12.frame_end;
    end
  end

  assign pixel_valid = valid[13];

endmodule
