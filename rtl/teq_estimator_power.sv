// Tap power sums of the scaled estimates, one 12-bit square per cycle.
module teq_estimator_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [11:0] sample,             // signed estimate component
  input  logic        sample_late,        // delays 12 to 15
  input  logic        sample_first,
  input  logic        sample_last,
  output logic [27:0] window_power,
  output logic [26:0] late_power,
  output logic        done
);

  // MAGNITUDE
  logic [11:0] magnitude;
  logic        magnitude_valid;
  logic        magnitude_late;
  logic        magnitude_first;
  logic        magnitude_last;

  always_ff @(posedge clk) begin
    magnitude <= sample[11] ? 12'd0 - sample : sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_late <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= sample_valid;
      magnitude_late <= sample_late;
      magnitude_first <= sample_first;
      magnitude_last <= sample_last;
    end
  end

  // SQUARE
  logic [23:0] magnitude_square;
  logic [22:0] square;
  logic        square_valid;
  logic        square_late;
  logic        square_first;
  logic        square_last;

  teq_estimator_square #(.WIDTH(12)) u_square (
    .value (magnitude),
    .square(magnitude_square)
  );

  always_ff @(posedge clk) begin
    square <= magnitude_square[22:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_late <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= magnitude_valid;
      square_late <= magnitude_late;
      square_first <= magnitude_first;
      square_last <= magnitude_last;
    end
  end

  // SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_power <= '0;
      late_power <= '0;
      done <= 1'b0;
    end else begin
      if (square_valid && square_first) begin
        window_power <= '0;
        late_power <= '0;
      end
      if (square_valid && square_late) begin
        late_power <= (square_first ? 27'd0 : late_power) + {4'd0, square};
      end else if (square_valid) begin
        window_power <= (square_first ? 28'd0 : window_power) + {5'd0, square};
      end
      if (sample_valid && sample_first) begin
        done <= 1'b0;
      end else if (square_valid && square_last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
