// Noise term of the estimator, formed step by step on one adder.
module teq_estimator_noise (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [28:0] energy,             // 2 (E_0 + E_1)
  input  logic [3:0]  pilots,
  input  logic [3:0]  exponent,           // read from the fifth cycle after start
  output logic        ready,
  input  logic        finish,
  input  logic [27:0] window_power,
  input  logic [26:0] late_power,
  output logic        noise_valid,
  output logic [23:0] noise
);

  typedef enum logic [3:0] {
    IDLE,
    MULTIPLY,
    SHIFT,
    READY,
    BIAS,
    SUBTRACT_WINDOW,
    SUBTRACT_LATE,
    CLAMP
  } step_t;

  // rnd(T1 - floor(T2 / 2), 10) equals floor((2 T1 + 1,025 - T2) / 2,048),
  // which needs no halving of T2.
  step_t        step;
  logic [1:0]   bit_index;
  logic [4:0]   shift_count;
  logic [40:0]  work;
  logic [40:0]  operand_a;
  logic [40:0]  operand_b;
  logic         carry;
  logic [40:0]  sum;
  logic [29:0]  rounded;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      bit_index <= '0;
      shift_count <= '0;
    end else if (start) begin
      step <= MULTIPLY;
      bit_index <= 2'd3;
    end else begin
      case (step)
        MULTIPLY: begin
          bit_index <= bit_index - 2'd1;
          if (bit_index == 2'd0) begin
            step <= SHIFT;
            shift_count <= {exponent, 1'b0};
          end
        end
        SHIFT: begin
          if (shift_count == '0) begin
            step <= READY;
          end else begin
            shift_count <= shift_count - 5'd1;
          end
        end
        READY: begin
          if (finish) begin
            step <= BIAS;
          end
        end
        BIAS: begin
          step <= SUBTRACT_WINDOW;
        end
        SUBTRACT_WINDOW: begin
          step <= SUBTRACT_LATE;
        end
        SUBTRACT_LATE: begin
          step <= CLAMP;
        end
        CLAMP: begin
          step <= IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  assign ready = step == READY;

  // DATAPATH
  always_comb begin
    operand_a = work;
    operand_b = '0;
    carry = 1'b0;
    case (step)
      MULTIPLY: begin
        operand_a = {work[39:0], 1'b0};
        operand_b = pilots[bit_index] ? {5'd0, energy, 7'd0} : 41'd0;
      end
      BIAS: begin
        operand_a = {work[39:0], 1'b0};
        operand_b = 41'd1025;
      end
      SUBTRACT_WINDOW: begin
        operand_b = ~{13'd0, window_power};
        carry = 1'b1;
      end
      SUBTRACT_LATE: begin
        operand_b = ~{14'd0, late_power};
        carry = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign sum = operand_a + operand_b + {40'd0, carry};

  always_ff @(posedge clk) begin
    if (start) begin
      work <= '0;
    end else begin
      case (step)
        MULTIPLY, BIAS, SUBTRACT_WINDOW, SUBTRACT_LATE: begin
          work <= sum;
        end
        SHIFT: begin
          if (shift_count != '0) begin
            work <= {1'b0, work[40:1]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CLAMP
  assign rounded = work[40:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_valid <= 1'b0;
      noise <= '0;
    end else begin
      noise_valid <= step == CLAMP;
      if (step == CLAMP) begin
        if (rounded[29] || rounded == '0) begin
          noise <= 24'd1;
        end else if (rounded[29:24] != '0) begin
          noise <= 24'hffffff;
        end else begin
          noise <= rounded[23:0];
        end
      end
    end
  end

endmodule
