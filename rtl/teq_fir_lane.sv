// One FIR lane: tap registers, complex multiply and accumulate.
module teq_fir_lane
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        tap_shift,
  input  logic [39:0] tap_word,
  input  logic [23:0] sequence_select,
  input  logic [15:0] window_sample,
  input  logic        accumulate_first,
  input  logic        result_load,
  output logic [9:0]  result_i,
  output logic [9:0]  result_q
);

  // TAP REGISTERS
  // The twelve words of a swap arrive in tap order and shift in from the
  // top, so the registers need no write decode.
  logic        taps_clk;
  logic [39:0] taps [TAPS];

  teq_clock_gate u_taps_gate (
    .clk        (clk),
    .enable     (tap_shift),
    .test_enable(scan_mode),
    .gated_clk  (taps_clk)
  );

  always_ff @(posedge taps_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++) begin
        taps[j] <= '0;
      end
    end else begin
      for (int j = 0; j < TAPS - 1; j++) begin
        taps[j] <= taps[j + 1];
      end
      taps[TAPS - 1] <= tap_word;
    end
  end

  // TAP SELECT
  // Cycle k of the frame takes antenna k mod 2 of tap k / 2. Each output
  // bit is an OR over its column of 24 terms, written as a reduction so that
  // synthesis builds a balanced tree rather than a chain.
  logic [2*TAPS-1:0] tap_column [20];
  logic [19:0]       tap_choice;
  logic signed [9:0] taps_selected_i;
  logic signed [9:0] taps_selected_q;

  always_comb begin
    for (int k = 0; k < 2 * TAPS; k++) begin
      for (int b = 0; b < 20; b++) begin
        tap_column[b][k] = taps[k / 2][(k % 2) * 20 + b] & sequence_select[k];
      end
    end
    for (int b = 0; b < 20; b++) begin
      tap_choice[b] = |tap_column[b];
    end
  end

  always_ff @(posedge clk) begin
    taps_selected_i <= tap_choice[9:0];
    taps_selected_q <= tap_choice[19:10];
  end

  // PARTIAL PRODUCTS
  // Each 8 x 10 product is split at tap bit 5 into two 8 x 5 partials.
  logic signed [12:0] partial_ii_low;
  logic signed [12:0] partial_ii_high;
  logic signed [12:0] partial_qq_low;
  logic signed [12:0] partial_qq_high;
  logic signed [12:0] partial_iq_low;
  logic signed [12:0] partial_iq_high;
  logic signed [12:0] partial_qi_low;
  logic signed [12:0] partial_qi_high;

  always_ff @(posedge clk) begin
    partial_ii_low <= $signed(window_sample[7:0]) * $signed({1'b0, taps_selected_i[4:0]});
    partial_ii_high <= $signed(window_sample[7:0]) * $signed(taps_selected_i[9:5]);
    partial_qq_low <= $signed(window_sample[15:8]) * $signed({1'b0, taps_selected_q[4:0]});
    partial_qq_high <= $signed(window_sample[15:8]) * $signed(taps_selected_q[9:5]);
    partial_iq_low <= $signed(window_sample[7:0]) * $signed({1'b0, taps_selected_q[4:0]});
    partial_iq_high <= $signed(window_sample[7:0]) * $signed(taps_selected_q[9:5]);
    partial_qi_low <= $signed(window_sample[15:8]) * $signed({1'b0, taps_selected_i[4:0]});
    partial_qi_high <= $signed(window_sample[15:8]) * $signed(taps_selected_i[9:5]);
  end

  // COMPLEX PRODUCT
  // Each component is below 2^17 in magnitude (128 x 512 x 2 at most).
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= 18'((partial_ii_high - partial_qq_high) * 32 + partial_ii_low - partial_qq_low);
    product_q <= 18'((partial_iq_high + partial_qi_high) * 32 + partial_iq_low + partial_qi_low);
  end

  // ACCUMULATE
  // The first product of a frame is added to half an output LSB, which
  // makes the final shift round half-up.
  localparam logic signed [22:0] ROUNDING = 23'sd1 <<< (FIR_SHIFT - 1);

  logic signed [22:0] accumulator_i;
  logic signed [22:0] accumulator_q;

  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      accumulator_i <= ROUNDING + product_i;
      accumulator_q <= ROUNDING + product_q;
    end else begin
      accumulator_i <= accumulator_i + product_i;
      accumulator_q <= accumulator_q + product_q;
    end
  end

  // ROUND AND SATURATE
  logic signed [22-FIR_SHIFT:0] scaled_i;
  logic signed [22-FIR_SHIFT:0] scaled_q;

  assign scaled_i = accumulator_i[22:FIR_SHIFT];
  assign scaled_q = accumulator_q[22:FIR_SHIFT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (result_load) begin
      result_i <= saturate(scaled_i);
      result_q <= saturate(scaled_q);
    end
  end

  function automatic logic [9:0] saturate(input logic signed [22-FIR_SHIFT:0] value);
    if (value > 511) begin
      return 10'h1FF;
    end else if (value < -512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

endmodule
