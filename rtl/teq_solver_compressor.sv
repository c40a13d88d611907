// Carry-save reduction of many rows to a sum and a carry row.
module teq_solver_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS*WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  // Each level replaces groups of three rows by a sum and a carry row. The
  // carry out of the top bit is dropped, so the rows add modulo 2^WIDTH.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a = level_rows[level][3 * group * WIDTH +: WIDTH];
      assign b = level_rows[level][(3 * group + 1) * WIDTH +: WIDTH];
      assign c = level_rows[level][(3 * group + 2) * WIDTH +: WIDTH];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_rows[level + 1][2 * group * WIDTH +: WIDTH] = a ^ b ^ c;
      assign level_rows[level + 1][(2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level + 1][(row - GROUPS) * WIDTH +: WIDTH] = level_rows[level][row * WIDTH +: WIDTH];
    end
    if (COUNT - GROUPS < ROWS) begin : g_unused
      assign level_rows[level + 1][ROWS*WIDTH-1:(COUNT - GROUPS)*WIDTH] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0 +: WIDTH];
  assign carry = ROWS > 1 ? level_rows[LEVELS][WIDTH +: WIDTH] : '0;

endmodule
