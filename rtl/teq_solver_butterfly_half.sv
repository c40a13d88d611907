// One half of the butterfly's complex product, in carry-save form.
module teq_solver_butterfly_half (
  input  logic [12:0] first,
  input  logic [11:0] first_twiddle,
  input  logic [12:0] second,
  input  logic [11:0] second_twiddle,
  output logic [25:0] sum,
  output logic [25:0] carry
);

  logic [6*26-1:0] first_rows;
  logic            first_last;
  logic [25:0]     first_constant;
  logic [6*26-1:0] second_rows;
  logic            second_last;
  logic [25:0]     second_constant;
  logic [25:0]     constant_row;

  teq_solver_booth #(
    .A_WIDTH(13),
    .B_WIDTH(12),
    .WIDTH  (26)
  ) u_first (
    .a            (first),
    .b            (first_twiddle),
    .rows         (first_rows),
    .last_negative(first_last),
    .constant     (first_constant)
  );

  teq_solver_booth #(
    .A_WIDTH(13),
    .B_WIDTH(12),
    .WIDTH  (26)
  ) u_second (
    .a            (second),
    .b            (second_twiddle),
    .rows         (second_rows),
    .last_negative(second_last),
    .constant     (second_constant)
  );

  // Both last negate bits and the rounding constant have weight 2^10
  assign constant_row = first_constant + second_constant + ((26'd1 + 26'(first_last) + 26'(second_last)) << 10);

  teq_solver_compressor #(
    .ROWS (13),
    .WIDTH(26)
  ) u_compressor (
    .rows ({constant_row, second_rows, first_rows}),
    .sum  (sum),
    .carry(carry)
  );

endmodule
