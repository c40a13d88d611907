// Register array of one antenna's 32 complex values, split into two banks by address parity.
module teq_solver_array (
  input  logic        clk,
  input  logic        write_enable0,
  input  logic [3:0]  write_address0,
  input  logic [23:0] write_data0,
  input  logic        write_enable1,
  input  logic [3:0]  write_address1,
  input  logic [23:0] write_data1,
  input  logic [3:0]  read_address0,
  input  logic [3:0]  read_address1,
  output logic [23:0] read_data0,
  output logic [23:0] read_data1
);

  // Entries hold {imaginary, real}
  logic [15:0][23:0] bank0;
  logic [15:0][23:0] bank1;

  always_ff @(posedge clk) begin
    if (write_enable0) begin
      bank0[write_address0] <= write_data0;
    end
    if (write_enable1) begin
      bank1[write_address1] <= write_data1;
    end
  end

  assign read_data0 = bank0[read_address0];
  assign read_data1 = bank1[read_address1];

endmodule
