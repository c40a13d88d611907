// Radix-2 decimation-in-frequency butterfly with a two-stage complex twiddle multiplier.
module teq_solver_butterfly (
  input  logic        clk,
  input  logic [11:0] first_re,
  input  logic [11:0] first_im,
  input  logic [11:0] second_re,
  input  logic [11:0] second_im,
  input  logic [3:0]  twiddle_index,
  input  logic        inverse,
  input  logic        swap,
  output logic [23:0] bank0_data,
  output logic [23:0] bank1_data
);

  // TWIDDLES
  // T(t) = round(1024 cos(2 pi t / 32)) + j round(-1024 sin(2 pi t / 32)) for
  // t = 15 down to 0. The inverse negates the sine, which is exact because
  // no entry is a half.
  localparam logic [16*12-1:0] COSINE = {
    -12'sd1004, -12'sd946, -12'sd851, -12'sd724, -12'sd569, -12'sd392, -12'sd200, 12'sd0,
    12'sd200, 12'sd392, 12'sd569, 12'sd724, 12'sd851, 12'sd946, 12'sd1004, 12'sd1024
  };
  localparam logic [16*12-1:0] SINE = {
    12'sd200, 12'sd392, 12'sd569, 12'sd724, 12'sd851, 12'sd946, 12'sd1004, 12'sd1024,
    12'sd1004, 12'sd946, 12'sd851, 12'sd724, 12'sd569, 12'sd392, 12'sd200, 12'sd0
  };

  logic [11:0] twiddle_re;
  logic [11:0] twiddle_sine;
  logic [11:0] twiddle_im;

  assign twiddle_re = COSINE[twiddle_index * 12 +: 12];
  assign twiddle_sine = SINE[twiddle_index * 12 +: 12];
  assign twiddle_im = inverse ? twiddle_sine : -twiddle_sine;

  // STAGE 1: SUM, DIFFERENCE AND TWIDDLE
  logic [12:0] half_sum_re;
  logic [12:0] half_sum_im;
  logic [11:0] stage1_sum_re;
  logic [11:0] stage1_sum_im;
  logic [12:0] stage1_difference_re;
  logic [12:0] stage1_difference_im;
  logic [11:0] stage1_twiddle_re;
  logic [11:0] stage1_twiddle_im;
  logic [11:0] stage1_twiddle_negative_im;
  logic        stage1_swap;

  assign half_sum_re = 13'(($signed(first_re) + $signed(second_re) + 13'sd1) >>> 1);
  assign half_sum_im = 13'(($signed(first_im) + $signed(second_im) + 13'sd1) >>> 1);

  always_ff @(posedge clk) begin
    stage1_sum_re <= half_sum_re[11:0];
    stage1_sum_im <= half_sum_im[11:0];
    stage1_difference_re <= 13'($signed(first_re) - $signed(second_re));
    stage1_difference_im <= 13'($signed(first_im) - $signed(second_im));
    stage1_twiddle_re <= twiddle_re;
    stage1_twiddle_im <= twiddle_im;
    stage1_twiddle_negative_im <= -twiddle_im;
    stage1_swap <= swap;
  end

  // STAGE 2: TWIDDLE PRODUCT, CARRY-SAVE
  // Each half of the complex product is a Booth sum of two products plus the
  // rounding constant 2^10, reduced to two rows.
  logic [25:0] stage2_real_sum;
  logic [25:0] stage2_real_carry;
  logic [25:0] stage2_imag_sum;
  logic [25:0] stage2_imag_carry;
  logic [11:0] stage2_sum_re;
  logic [11:0] stage2_sum_im;
  logic        stage2_swap;
  logic [25:0] real_sum;
  logic [25:0] real_carry;
  logic [25:0] imag_sum;
  logic [25:0] imag_carry;

  teq_solver_butterfly_half u_real (
    .first         (stage1_difference_re),
    .first_twiddle (stage1_twiddle_re),
    .second        (stage1_difference_im),
    .second_twiddle(stage1_twiddle_negative_im),
    .sum           (real_sum),
    .carry         (real_carry)
  );

  teq_solver_butterfly_half u_imag (
    .first         (stage1_difference_re),
    .first_twiddle (stage1_twiddle_im),
    .second        (stage1_difference_im),
    .second_twiddle(stage1_twiddle_re),
    .sum           (imag_sum),
    .carry         (imag_carry)
  );

  always_ff @(posedge clk) begin
    stage2_real_sum <= real_sum;
    stage2_real_carry <= real_carry;
    stage2_imag_sum <= imag_sum;
    stage2_imag_carry <= imag_carry;
    stage2_sum_re <= stage1_sum_re;
    stage2_sum_im <= stage1_sum_im;
    stage2_swap <= stage1_swap;
  end

  // STAGE 3: PRODUCT, ROUNDING AND SATURATION
  // Results leave in bank order, so the array writes need no further swap.
  logic [25:0] product_full_re;
  logic [25:0] product_full_im;
  logic [23:0] sum;
  logic [23:0] product;
  logic [23:0] stage3_bank0;
  logic [23:0] stage3_bank1;

  assign product_full_re = stage2_real_sum + stage2_real_carry;
  assign product_full_im = stage2_imag_sum + stage2_imag_carry;
  assign sum = {stage2_sum_im, stage2_sum_re};
  assign product = {saturate(product_full_im[25:11]), saturate(product_full_re[25:11])};

  always_ff @(posedge clk) begin
    stage3_bank0 <= stage2_swap ? product : sum;
    stage3_bank1 <= stage2_swap ? sum : product;
  end

  assign bank0_data = stage3_bank0;
  assign bank1_data = stage3_bank1;

  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7ff;
    end
    if (value < -15'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

endmodule
