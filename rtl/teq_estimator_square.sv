// Unsigned squarer that adds each cross product once.
module teq_estimator_square #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  // x^2 is the sum of x_i 4^i and, for i < j, of x_i x_j 2^(i + j + 1)
  logic [2*WIDTH-1:0] wide;

  assign wide = {{WIDTH{1'b0}}, value};

  always_comb begin
    square = '0;
    for (int i = 0; i < WIDTH; i++) begin
      logic [2*WIDTH-1:0] row;
      row = '0;
      if (value[i]) begin
        row = (wide >> (i + 1)) << (2 * i + 2);
        row[2 * i] = 1'b1;
      end
      square = square + row;
    end
  end

endmodule
