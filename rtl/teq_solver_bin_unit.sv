// Per-bin equalizer weights of the tap solver, one bin per cycle.
module teq_solver_bin_unit
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic [11:0] bin0_re,
  input  logic [11:0] bin0_im,
  input  logic [11:0] bin1_re,
  input  logic [11:0] bin1_im,
  input  logic [11:0] reread0_re,
  input  logic [11:0] reread0_im,
  input  logic [11:0] reread1_re,
  input  logic [11:0] reread1_im,
  input  logic [23:0] noise,
  input  logic [3:0]  exponent,
  input  logic [3:0]  pilots,
  output logic [11:0] weight0_re,
  output logic [11:0] weight0_im,
  output logic [11:0] weight1_re,
  output logic [11:0] weight1_im
);

  // Components are ordered antenna 0 real, antenna 0 imaginary, antenna 1
  // real, antenna 1 imaginary. The same bin is read again three cycles later
  // (reread) for the conjugate, which saves carrying it down the pipe.
  localparam int SQUARE_ROWS = 7;

  logic [3:0][11:0] bin;
  logic [3:0][11:0] reread;

  assign bin = {bin1_im, bin1_re, bin0_im, bin0_re};
  assign reread = {reread1_im, reread1_re, reread0_im, reread0_re};

  // x^2 = u^2 + s (2u + 1) with s the sign and u = x[10:0] xor s. The bits
  // of u^2 and s (2u + 1) are packed column by column into dense rows.
  function automatic logic [SQUARE_ROWS*23-1:0] square_rows(input logic [11:0] value);
    logic                              sign;
    logic [10:0]                       magnitude;
    logic [SQUARE_ROWS*23-1:0]         packed_rows;
    int                                height;
    sign = value[11];
    magnitude = value[10:0] ^ {11{sign}};
    packed_rows = '0;
    for (int column = 0; column < 23; column++) begin
      height = 0;
      if (column % 2 == 0 && column / 2 <= 10) begin
        packed_rows[height * 23 + column] = magnitude[column / 2];
        height++;
      end
      for (int i = 0; i <= 10; i++) begin
        for (int j = i + 1; j <= 10; j++) begin
          if (i + j + 1 == column) begin
            packed_rows[height * 23 + column] = magnitude[i] & magnitude[j];
            height++;
          end
        end
      end
      if (column >= 1 && column <= 11) begin
        packed_rows[height * 23 + column] = sign & magnitude[column - 1];
        height++;
      end
      if (column == 0) begin
        packed_rows[height * 23 + column] = sign;
        height++;
      end
    end
    return packed_rows;
  endfunction

  // STAGE 1: SQUARES, CARRY-SAVE
  // Every row is non-negative and a square is at most 2^22, so the carry
  // row never drops a bit and sum + carry is the square itself.
  logic [3:0][22:0] stage1_square_sum;
  logic [3:0][22:0] stage1_square_carry;

  for (genvar n = 0; n < 4; n++) begin : g_square
    logic [22:0] sum;
    logic [22:0] carry;

    teq_solver_compressor #(
      .ROWS (SQUARE_ROWS),
      .WIDTH(23)
    ) u_compressor (
      .rows (square_rows(bin[n])),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      stage1_square_sum[n] <= sum;
      stage1_square_carry[n] <= carry;
    end
  end

  // STAGE 2: DENOMINATOR AND NORMALIZATION
  // Dn is shifted left until its leading one reaches bit 25, and m is bits
  // 25:10 of the result (bit 15 of m is always set).
  logic [25:0]     denominator_sum;
  logic [25:0]     denominator_carry;
  logic [25:0]     denominator;
  logic [31:0]     padded;
  logic [15:0]     zero2;
  logic [15:0]     count2;
  logic [7:0]      zero4;
  logic [7:0][1:0] count4;
  logic [3:0]      zero8;
  logic [3:0][2:0] count8;
  logic [1:0]      zero16;
  logic [1:0][3:0] count16;
  logic [4:0]      leading_zeros;
  logic [25:0]     normalized;
  logic [15:0]     stage2_mantissa;
  logic [4:0]      stage2_leading_zeros;

  teq_solver_compressor #(
    .ROWS (9),
    .WIDTH(26)
  ) u_denominator (
    .rows ({26'(noise),
            26'(stage1_square_carry[3]), 26'(stage1_square_sum[3]), 26'(stage1_square_carry[2]), 26'(stage1_square_sum[2]),
            26'(stage1_square_carry[1]), 26'(stage1_square_sum[1]), 26'(stage1_square_carry[0]), 26'(stage1_square_sum[0])}),
    .sum  (denominator_sum),
    .carry(denominator_carry)
  );

  assign denominator = denominator_sum + denominator_carry;

  // Leading-zero count as a tree of pairs, quads, octets and halves
  assign padded = {denominator, 6'd0};

  for (genvar i = 0; i < 16; i++) begin : g_pair
    assign zero2[i] = ~(padded[2 * i + 1] | padded[2 * i]);
    assign count2[i] = ~padded[2 * i + 1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_quad
    assign zero4[i] = zero2[2 * i + 1] & zero2[2 * i];
    assign count4[i] = zero2[2 * i + 1] ? {1'b1, count2[2 * i]} : {1'b0, count2[2 * i + 1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_octet
    assign zero8[i] = zero4[2 * i + 1] & zero4[2 * i];
    assign count8[i] = zero4[2 * i + 1] ? {1'b1, count4[2 * i]} : {1'b0, count4[2 * i + 1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    assign zero16[i] = zero8[2 * i + 1] & zero8[2 * i];
    assign count16[i] = zero8[2 * i + 1] ? {1'b1, count8[2 * i]} : {1'b0, count8[2 * i + 1]};
  end

  assign leading_zeros = zero16[1] ? {1'b1, count16[0]} : {1'b0, count16[1]};

  assign normalized = denominator << leading_zeros;

  always_ff @(posedge clk) begin
    stage2_mantissa <= normalized[25:10];
    stage2_leading_zeros <= leading_zeros;
  end

  // STAGE 3: SEED AND NEWTON PRODUCT, CARRY-SAVE
  // SEED(i) = round(2^23 / (129 + 2 i)) is indexed by m bits 14:9. Only
  // -q = -m x0 modulo 2^25 is formed. Over every mantissa q lies within 2^24
  // of 2^31, so 2^31 - q is recovered from these bits.
  logic [15:0]     seed [64];
  logic [16:0]     negative_seed [64];
  logic [5:0]      seed_index;
  logic [9*25-1:0] newton_rows;
  logic            newton_last;
  logic [24:0]     newton_constant;
  logic [24:0]     newton_sum;
  logic [24:0]     newton_carry;
  logic [24:0]     stage3_product_sum;
  logic [24:0]     stage3_product_carry;
  logic [15:0]     stage3_seed;
  logic [5:0]      stage3_shift;

  for (genvar i = 0; i < 64; i++) begin : g_seed
    assign seed[i] = 16'((2 ** 24 + 129 + 2 * i) / (2 * (129 + 2 * i)));
    assign negative_seed[i] = 17'(-((2 ** 24 + 129 + 2 * i) / (2 * (129 + 2 * i))));
  end

  assign seed_index = stage2_mantissa[14:9];

  teq_solver_booth #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .WIDTH  (25)
  ) u_newton_booth (
    .a            ({1'b0, stage2_mantissa}),
    .b            (negative_seed[seed_index]),
    .rows         (newton_rows),
    .last_negative(newton_last),
    .constant     (newton_constant)
  );

  teq_solver_compressor #(
    .ROWS (10),
    .WIDTH(25)
  ) u_newton (
    .rows ({newton_constant + (25'(newton_last) << 16), newton_rows}),
    .sum  (newton_sum),
    .carry(newton_carry)
  );

  always_ff @(posedge clk) begin
    stage3_product_sum <= newton_sum;
    stage3_product_carry <= newton_carry;
    stage3_seed <= seed[seed_index];
    stage3_shift <= 6'(exponent) + 6'd25 - 6'(stage2_leading_zeros);
  end

  // STAGE 4: NEWTON CORRECTION AND RECIPROCAL, CARRY-SAVE
  // v = (2^32 - q) >> 15 always lies in 2^16 - 507 to 2^16 + 508, so only
  // the correction v - 2^16 = (2^31 - q) >> 15 is formed (10 bits, signed).
  // Then x1 = rnd(x0 v, 16) = bits 31:16 of x0 2^16 + x0 (v - 2^16) + 2^15,
  // which lies in 32,768 to 65,532 for every mantissa.
  logic [24:0]      negative_product;
  logic [9:0]       correction;
  logic [5*32-1:0]  reciprocal_rows;
  logic             reciprocal_last;
  logic [31:0]      reciprocal_constant;
  logic [31:0]      reciprocal_sum;
  logic [31:0]      reciprocal_carry;
  logic [31:0]      stage4_reciprocal_sum;
  logic [31:0]      stage4_reciprocal_carry;
  logic [5:0]       stage4_shift;
  logic [3:0][11:0] stage4_bin;

  assign negative_product = stage3_product_sum + stage3_product_carry;
  assign correction = negative_product[24:15];

  teq_solver_booth #(
    .A_WIDTH(17),
    .B_WIDTH(10),
    .WIDTH  (32)
  ) u_reciprocal_booth (
    .a            ({1'b0, stage3_seed}),
    .b            (correction),
    .rows         (reciprocal_rows),
    .last_negative(reciprocal_last),
    .constant     (reciprocal_constant)
  );

  teq_solver_compressor #(
    .ROWS (7),
    .WIDTH(32)
  ) u_reciprocal (
    .rows ({{stage3_seed, 16'd0}, reciprocal_constant + 32'd32768 + (32'(reciprocal_last) << 8), reciprocal_rows}),
    .sum  (reciprocal_sum),
    .carry(reciprocal_carry)
  );

  always_ff @(posedge clk) begin
    stage4_reciprocal_sum <= reciprocal_sum;
    stage4_reciprocal_carry <= reciprocal_carry;
    stage4_shift <= stage3_shift;
    stage4_bin <= reread;
  end

  // STAGE 5: RECIPROCAL AND CONJUGATE
  // The conjugate is scaled by Np, so W = conj(H) Np x1.
  logic [31:0]      reciprocal_full;
  logic [4:0]       pilot_factor;
  logic [4:0]       negative_pilot_factor;
  logic [15:0]      stage5_reciprocal;
  logic [3:0][15:0] stage5_conjugate;
  logic [5:0]       stage5_shift;

  assign reciprocal_full = stage4_reciprocal_sum + stage4_reciprocal_carry;
  assign pilot_factor = {1'b0, pilots};
  assign negative_pilot_factor = -pilot_factor;

  always_ff @(posedge clk) begin
    stage5_reciprocal <= reciprocal_full[31:16];
    for (int n = 0; n < 4; n++) begin
      if (n % 2 == 1) begin
        stage5_conjugate[n] <= 16'($signed(stage4_bin[n]) * $signed(negative_pilot_factor));
      end else begin
        stage5_conjugate[n] <= 16'($signed(stage4_bin[n]) * $signed(pilot_factor));
      end
    end
    stage5_shift <= stage4_shift;
  end

  // STAGE 6: WEIGHT PRODUCTS, CARRY-SAVE
  logic [3:0][31:0] stage6_weight_sum;
  logic [3:0][31:0] stage6_weight_carry;
  logic [5:0]       stage6_shift;

  for (genvar n = 0; n < 4; n++) begin : g_weight
    logic [9*32-1:0] rows;
    logic            last;
    logic [31:0]     constant;
    logic [31:0]     sum;
    logic [31:0]     carry;

    teq_solver_booth #(
      .A_WIDTH(16),
      .B_WIDTH(17),
      .WIDTH  (32)
    ) u_booth (
      .a            (stage5_conjugate[n]),
      .b            ({1'b0, stage5_reciprocal}),
      .rows         (rows),
      .last_negative(last),
      .constant     (constant)
    );

    teq_solver_compressor #(
      .ROWS (10),
      .WIDTH(32)
    ) u_compressor (
      .rows ({constant + (32'(last) << 16), rows}),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge clk) begin
      stage6_weight_sum[n] <= sum;
      stage6_weight_carry[n] <= carry;
    end
  end

  always_ff @(posedge clk) begin
    stage6_shift <= stage5_shift;
  end

  // STAGE 7: WEIGHT SUMS AND COARSE SHIFT
  // The weight is z = conj(H) Np x1 scaled by 2^(GAIN - 16 - s) with
  // s = e + p. Shifting z 2^(GAIN - 15) right by s and rounding the last bit
  // away gives the half-up result for a net right shift and the exact
  // product for a net left shift. The shift by the multiple of 16 is done
  // here and the rest in the next stage.
  localparam int SCALED_BITS = 32 + GAIN - 15;

  logic [3:0][31:0]            weight_full;
  logic [3:0][SCALED_BITS-1:0] stage7_weight;
  logic [3:0]                  stage7_shift;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      weight_full[n] = stage6_weight_sum[n] + stage6_weight_carry[n];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      stage7_weight[n] <= (SCALED_BITS'($signed(weight_full[n])) <<< (GAIN - 15)) >>> {stage6_shift[5:4], 4'd0};
    end
    stage7_shift <= stage6_shift[3:0];
  end

  // STAGE 8: FINE SHIFT, ROUNDING AND SATURATION
  // The rounded weight is (y + 1) >> 1. The increment covers the low 13 bits
  // of y only, because the bits above them decide saturation.
  logic [3:0][11:0] stage8_weight;

  for (genvar n = 0; n < 4; n++) begin : g_round
    logic [SCALED_BITS-1:0] shifted;
    logic                   in_range;
    logic [12:0]            rounded;

    assign shifted = $signed(stage7_weight[n]) >>> stage7_shift;
    assign in_range = shifted[SCALED_BITS-1:12] == '0 || shifted[SCALED_BITS-1:12] == '1;
    assign rounded = 13'(($signed(shifted[12:0]) + 14'sd1) >>> 1);

    always_ff @(posedge clk) begin
      if (!in_range) begin
        stage8_weight[n] <= shifted[SCALED_BITS-1] ? 12'h800 : 12'h7ff;
      end else if (rounded == 13'd2048) begin
        stage8_weight[n] <= 12'h7ff;
      end else begin
        stage8_weight[n] <= rounded[11:0];
      end
    end
  end

  assign weight0_re = stage8_weight[0];
  assign weight0_im = stage8_weight[1];
  assign weight1_re = stage8_weight[2];
  assign weight1_im = stage8_weight[3];

endmodule
