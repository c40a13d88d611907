// Uplink long scrambling code generator with one saved state per user.
module teq_code_generator #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        load_code,          // slot 0 starts from the code number
  input  logic [23:0] code,
  input  logic [2:0]  user,
  input  logic        advance,            // one chip
  input  logic        jump,               // sixteen chips
  input  logic        save,
  output logic        z_first,            // z(i)
  output logic        z_second            // z(i + 16,777,232)
);

  // Bit k of a state holds x(i + k) or y(i + k) for the current chip i.
  // The masks give the shift by 16,777,232 chips (x taps 4, 7, 18 and y taps 4, 6, 17).
  localparam logic [24:0] X_MASK = 25'h0040090;
  localparam logic [24:0] Y_MASK = 25'h0020050;

  logic [24:0] x_state;
  logic [24:0] y_state;
  logic [24:0] x_step;
  logic [24:0] y_step;
  logic [24:0] x_jump;
  logic [24:0] y_jump;

  logic [LANES-1:0][24:0] saved_x;
  logic [LANES-1:0][24:0] saved_y;

  // NEXT STATES
  assign x_step = {x_state[3] ^ x_state[0], x_state[24:1]};
  assign y_step = {y_state[3] ^ y_state[2] ^ y_state[1] ^ y_state[0], y_state[24:1]};

  always_comb begin
    for (int j = 0; j < 25; j++) begin
      if (j < 9) begin
        x_jump[j] = x_state[j + 16];
        y_jump[j] = y_state[j + 16];
      end else begin
        x_jump[j] = x_state[j - 6] ^ x_state[j - 9];
        y_jump[j] = y_state[j - 6] ^ y_state[j - 7] ^ y_state[j - 8] ^ y_state[j - 9];
      end
    end
  end

  // CURRENT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state <= '0;
      y_state <= '0;
    end else if (load && load_code) begin
      x_state <= {1'b1, code};
      y_state <= {1'b0, 24'hffffff};
    end else if (load) begin
      x_state <= saved_x[user];
      y_state <= saved_y[user];
    end else if (jump) begin
      x_state <= x_jump;
      y_state <= y_jump;
    end else if (advance) begin
      x_state <= x_step;
      y_state <= y_step;
    end
  end

  // SAVED STATES
  always_ff @(posedge clk) begin
    if (save) begin
      saved_x[user] <= x_state;
      saved_y[user] <= y_state;
    end
  end

  assign z_first = x_state[0] ^ y_state[0];
  assign z_second = ^(x_state & X_MASK) ^ ^(y_state & Y_MASK);

endmodule
