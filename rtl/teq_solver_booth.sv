// Radix-4 Booth partial products of a signed product, for a carry-save sum.
module teq_solver_booth #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter int WIDTH = 16,
  parameter int DIGITS = (B_WIDTH + 1) / 2
) (
  input  logic [A_WIDTH-1:0]    a,
  input  logic [B_WIDTH-1:0]    b,
  output logic [DIGITS*WIDTH-1:0] rows,
  output logic                  last_negative,
  output logic [WIDTH-1:0]      constant
);

  // Rows add up to a * b (both signed) modulo 2^WIDTH once the last digit's
  // negate bit (weight 2^(2 DIGITS - 2)) and the constant are added. Each
  // row carries the negate bit of the digit below it, and the sign
  // extension of every row is replaced by an inverted sign bit whose
  // offset is collected in the constant.
  localparam int PRODUCT_BITS = A_WIDTH + 1;

  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (PRODUCT_BITS - 1 + 2 * digit < WIDTH) begin
        total = total - (WIDTH'(1) << (PRODUCT_BITS - 1 + 2 * digit));
      end
    end
    return total;
  endfunction

  logic [2*DIGITS:0] multiplier;
  logic [DIGITS-1:0] negative;

  assign multiplier = {(2 * DIGITS)'($signed(b)), 1'b0};
  assign constant = sign_offset();
  assign last_negative = negative[DIGITS-1];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic                    one;
    logic                    two;
    logic [PRODUCT_BITS-1:0] magnitude;
    logic [PRODUCT_BITS-1:0] partial;
    logic [WIDTH+1:0]        row;

    assign negative[digit] = multiplier[2 * digit + 2];
    assign one = multiplier[2 * digit + 1] ^ multiplier[2 * digit];
    assign two = (multiplier[2 * digit + 2] & ~multiplier[2 * digit + 1] & ~multiplier[2 * digit])
               | (~multiplier[2 * digit + 2] & multiplier[2 * digit + 1] & multiplier[2 * digit]);
    assign magnitude = one ? {a[A_WIDTH-1], a} : two ? {a, 1'b0} : '0;
    assign partial = negative[digit] ? ~magnitude : magnitude;

    if (digit == 0) begin : g_first
      assign row = (WIDTH + 2)'({~partial[PRODUCT_BITS-1], partial[PRODUCT_BITS-2:0]});
    end else begin : g_next
      assign row = (WIDTH + 2)'({~partial[PRODUCT_BITS-1], partial[PRODUCT_BITS-2:0], 1'b0, negative[digit - 1]})
                   << (2 * digit - 2);
    end

    assign rows[digit * WIDTH +: WIDTH] = row[WIDTH-1:0];
  end

endmodule
