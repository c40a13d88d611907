// Pin registers of the front-end chip stream.
module teq_chip_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] chip_data,
  input  logic        chip_valid,
  input  logic        chip_slot,
  output logic [31:0] chip_word,
  output logic        chip_strobe,
  output logic        chip_mark
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_word <= '0;
      chip_strobe <= 1'b0;
      chip_mark <= 1'b0;
    end else begin
      chip_word <= chip_data;
      chip_strobe <= chip_valid;
      chip_mark <= chip_valid & chip_slot;
    end
  end

endmodule
