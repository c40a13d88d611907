// Serializer of the lane results onto the despreader pins.
module teq_output #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_done,
  input  logic [LANES-1:0][9:0] lane_i,
  input  logic [LANES-1:0][9:0] lane_q,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_slot,
  output logic                  eq_valid,
  output logic [2:0]            eq_user,
  output logic [9:0]            eq_i,
  output logic [9:0]            eq_q,
  output logic                  eq_slot
);

  localparam int SPACING = 24 / LANES;

  // LANE ORDER
  // The FIR holds its results until the next frame, at least 24 cycles on,
  // and the last lane leaves within that time, so they are read in place.
  logic       emit;
  logic [2:0] emit_lane;
  logic       serial_busy;
  logic [2:0] serial_lane;
  logic [4:0] serial_wait;

  assign emit = frame_done | (serial_busy & serial_wait == 5'd0);
  assign emit_lane = frame_done ? 3'd0 : serial_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_lane <= '0;
      serial_wait <= '0;
    end else if (frame_done) begin
      serial_busy <= LANES > 1;
      serial_lane <= 3'd1;
      serial_wait <= 5'(SPACING - 1);
    end else if (serial_busy) begin
      if (serial_wait == 5'd0) begin
        serial_busy <= serial_lane != 3'(LANES - 1);
        serial_lane <= serial_lane + 3'd1;
        serial_wait <= 5'(SPACING - 1);
      end else begin
        serial_wait <= serial_wait - 5'd1;
      end
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_user <= '0;
      eq_i <= '0;
      eq_q <= '0;
      eq_slot <= 1'b0;
    end else begin
      eq_valid <= emit & lane_valid[emit_lane];
      if (emit && lane_valid[emit_lane]) begin
        eq_user <= emit_lane;
        eq_i <= lane_i[emit_lane];
        eq_q <= lane_q[emit_lane];
        eq_slot <= lane_slot[emit_lane];
      end
    end
  end

endmodule
