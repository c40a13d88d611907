// Pilot estimator that correlates a slot's pilot field over 16 delays of both antennas.
module teq_estimator
  import teq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // REQUESTS
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [2:0]  request_user,
  input  logic [11:0] request_start,
  input  logic [3:0]  request_slot,
  input  logic        request_bank,
  input  logic [3:0]  request_pilots,
  input  logic [23:0] request_code,

  // CHIP BUFFER
  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  // SOLVER
  output logic        estimate_valid,
  output logic        estimate_first,
  output logic [11:0] estimate0_re,
  output logic [11:0] estimate0_im,
  output logic [11:0] estimate1_re,
  output logic [11:0] estimate1_im,
  output logic [2:0]  estimate_user,
  output logic        estimate_bank,
  output logic [3:0]  estimate_exponent,
  output logic [3:0]  estimate_pilots,
  output logic [23:0] estimate_noise,

  // STATUS
  output logic        power_valid,
  output logic [2:0]  power_user,
  output logic [31:0] late_power,
  output logic [31:0] window_power
);

  typedef enum logic [3:0] {
    IDLE,
    CORRELATE,
    PEAK,
    EXPONENT,
    SCALE,
    SQUARE,
    NOISE,
    HANDOFF,
    FINISH
  } state_t;

  // Frame synchronization words C1 to C4 of the uplink pilot pattern, bit s for slot s
  localparam logic [15:0] SYNC1 = 16'h1af1;
  localparam logic [15:0] SYNC2 = 16'h0765;
  localparam logic [15:0] SYNC3 = 16'h6b23;
  localparam logic [15:0] SYNC4 = 16'h6e14;

  function automatic logic [7:0] pilot_bits(input logic [3:0] slot, input logic [3:0] count);
    logic c1;
    logic c2;
    logic c3;
    logic c4;
    c1 = SYNC1[slot];
    c2 = SYNC2[slot];
    c3 = SYNC3[slot];
    c4 = SYNC4[slot];
    case (count)
      4'd3: pilot_bits = {5'b00000, 1'b1, c2, c1};
      4'd4: pilot_bits = {4'b0000, 1'b1, c2, c1, 1'b1};
      4'd5: pilot_bits = {3'b000, c4, c3, 1'b1, c2, c1};
      4'd6: pilot_bits = {2'b00, c4, c3, 1'b1, c2, c1, 1'b1};
      4'd7: pilot_bits = {1'b0, 1'b1, c4, c3, 1'b1, c2, c1, 1'b1};
      default: pilot_bits = {c4, 1'b1, c3, 1'b1, c2, 1'b1, c1, 1'b1};
    endcase
  endfunction

  // CONTROL
  state_t      state;
  logic        accept;
  logic [2:0]  user;
  logic        bank;
  logic [3:0]  pilots;
  logic [2:0]  last_block;                // Np - 1
  logic [7:0]  pattern;                   // bit k is pilot bit k
  logic [5:0]  count;
  logic [3:0]  pass;
  logic [3:0]  exponent;
  logic [3:0]  exponent_next;
  logic        finish_sent;

  logic        chip_valid;
  logic [31:0] chip_data;
  logic        chip_take;

  logic [4:0]  fill_count;
  logic [10:0] step;
  logic [1:0]  phase;
  logic        window_full;
  logic        last_step;
  logic        issue;
  logic        correlation_end;

  logic        position_active;
  logic [7:0]  position_count;

  logic        code_z_first;
  logic        code_z_second;
  logic        second_held;

  logic        noise_ready;
  logic        noise_finish;
  logic        noise_valid;
  logic        power_done;
  logic [27:0] window_sum;
  logic [26:0] late_sum;

  assign request_ready = state == IDLE;
  assign accept = request_valid && request_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user <= '0;
      bank <= 1'b0;
      pilots <= 4'd8;
      last_block <= 3'd7;
      pattern <= '0;
    end else if (accept) begin
      user <= request_user;
      bank <= request_bank;
      pilots <= request_pilots;
      last_block <= request_pilots[2:0] - 3'd1;
      pattern <= pilot_bits(request_slot, request_pilots);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      pass <= '0;
      finish_sent <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= CORRELATE;
          end
        end
        CORRELATE: begin
          count <= '0;
          if (correlation_end) begin
            state <= PEAK;
          end
        end
        PEAK: begin
          count <= count + 6'd1;
          if (count[3:0] == 4'd15) begin
            state <= EXPONENT;
          end
        end
        EXPONENT: begin
          count <= '0;
          pass <= '0;
          if (exponent_next != '0) begin
            state <= SCALE;
          end else begin
            state <= SQUARE;
          end
        end
        SCALE: begin
          count <= count + 6'd1;
          if (count[1:0] == 2'd3) begin
            pass <= pass + 4'd1;
            if (pass + 4'd1 == exponent) begin
              state <= SQUARE;
              count <= '0;
            end
          end
        end
        SQUARE: begin
          count <= count + 6'd1;
          finish_sent <= 1'b0;
          if (count == 6'd63) begin
            state <= NOISE;
          end
        end
        NOISE: begin
          if (noise_finish) begin
            finish_sent <= 1'b1;
          end
          if (noise_valid) begin
            state <= HANDOFF;
            count <= '0;
          end
        end
        HANDOFF: begin
          count <= count + 6'd1;
          if (count[3:0] == 4'd15) begin
            state <= FINISH;
          end
        end
        default: begin
          if (!position_active) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CHIP FETCH
  teq_estimator_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (accept),
    .start_address(request_start),
    .pilots       (request_pilots),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .chip_valid   (chip_valid),
    .chip_data    (chip_data),
    .chip_take    (chip_take)
  );

  // CORRELATION SEQUENCE
  // Step i works on chips i to i + 15 in four phases of four delays. The
  // window shifts in chip i + 16 with the last phase, which waits for it.
  assign window_full = fill_count[4];
  assign last_step = step == {last_block, 8'hff};
  assign issue = state == CORRELATE && window_full && (phase != 2'd3 || last_step || chip_valid);
  assign correlation_end = issue && phase == 2'd3 && last_step;
  assign chip_take = state == CORRELATE && (window_full ? issue && phase == 2'd3 && !last_step : chip_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      step <= '0;
      phase <= '0;
    end else if (accept) begin
      fill_count <= '0;
      step <= '0;
      phase <= '0;
    end else begin
      if (chip_take && !window_full) begin
        fill_count <= fill_count + 5'd1;
      end
      if (issue) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) begin
          step <= step + 11'd1;
        end
      end
    end
  end

  // CHIP WINDOW
  // Each antenna is kept as S = I + Q and D = I - Q (9 bits each, S in the
  // lower half), so every term is +-S or +-D.
  logic [15:0][35:0] window;
  logic [35:0]       window_entry;

  assign window_entry = {
    {chip_data[23], chip_data[23:16]} - {chip_data[31], chip_data[31:24]},
    {chip_data[23], chip_data[23:16]} + {chip_data[31], chip_data[31:24]},
    {chip_data[7], chip_data[7:0]} - {chip_data[15], chip_data[15:8]},
    {chip_data[7], chip_data[7:0]} + {chip_data[15], chip_data[15:8]}
  };

  always_ff @(posedge clk) begin
    if (chip_take) begin
      window <= {window_entry, window[15:1]};
    end
  end

  // CODE
  // conj(p(i)) = -b c1 (s2 + j) with s2 = (-1)^i c2(2 floor(i/2)), kept as sign flags.
  logic pilot_negative;
  logic sign_negative;
  logic second_negative;
  logic alpha_negative;

  teq_code_generator #(.LANES(LANES)) u_code (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (accept),
    .load_code(request_slot == 4'd0),
    .code     (request_code),
    .user     (accept ? request_user : user),
    .advance  (issue && phase == 2'd3),
    .jump     (position_active && position_count != '0),
    .save     (position_active && position_count == '0),
    .z_first  (code_z_first),
    .z_second (code_z_second)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_held <= 1'b0;
    end else if (issue && phase == 2'd3 && !step[0]) begin
      second_held <= code_z_second;
    end
  end

  assign pilot_negative = pattern[step[10:8]];
  assign sign_negative = ~(pilot_negative ^ code_z_first);
  assign second_negative = step[0] ? ~second_held : code_z_second;
  assign alpha_negative = sign_negative ^ second_negative;

  // CODE POSITIONING
  // After the pilot field the generator runs on to the next slot's first chip
  // in steps of 16 chips and is saved for the user.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_active <= 1'b0;
      position_count <= '0;
    end else if (correlation_end) begin
      position_active <= 1'b1;
      position_count <= 8'(SLOT_CHIPS / 16) - {pilots, 4'd0};
    end else if (position_active) begin
      if (position_count == '0) begin
        position_active <= 1'b0;
      end else begin
        position_count <= position_count - 8'd1;
      end
    end
  end

  // TERMS
  // Component c of the head group is delay 4 phase + c / 4, in the order
  // antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q. With the code
  // flags, the I term is +-D and the Q term +-S, swapped where s2 = -1.
  // A negation is an inversion here and a carry into the accumulator.
  logic [15:0][8:0] term;
  logic [15:0]      term_carry;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 2; a++) begin
        logic [35:0] sample;
        logic [8:0]  sum_part;
        logic [8:0]  difference_part;
        sample = window[{phase, m[1:0]}];
        sum_part = sample[18 * a +: 9];
        difference_part = sample[18 * a + 9 +: 9];
        term[4 * m + 2 * a] = (second_negative ? sum_part : difference_part) ^ {9{alpha_negative}};
        term_carry[4 * m + 2 * a] = alpha_negative;
        term[4 * m + 2 * a + 1] = (second_negative ? difference_part : sum_part) ^ {9{sign_negative}};
        term_carry[4 * m + 2 * a + 1] = sign_negative;
      end
    end
  end

  // ACCUMULATORS
  // Four groups of 16 components form a ring. Every step adds to the head
  // group and moves it to the tail, so group k is at the head in phase k.
  // After correlation the same adders scale the ring by e bits with
  // rounding, one bit per pass, which leaves rnd(acc, e) before saturation.
  logic                   ring_clock;
  logic                   ring_step;
  logic                   ring_clear;
  logic                   ring_shift;
  logic                   ring_round;
  logic [3:0][15:0][20:0] ring;
  logic [15:0][20:0]      ring_next;

  assign ring_step = issue
                  || (state == PEAK && count[1:0] == 2'd3)
                  || state == SCALE
                  || (state == SQUARE && count[3:0] == 4'd15)
                  || (state == HANDOFF && count[1:0] == 2'd3);
  assign ring_clear = issue && step == '0;
  assign ring_shift = state == SCALE;
  assign ring_round = state == SCALE && pass + 4'd1 == exponent;

  teq_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (ring_step),
    .test_enable(scan_mode),
    .gated_clk  (ring_clock)
  );

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [20:0] head;
      logic [20:0] operand;
      logic [8:0]  addend;
      logic        carry;
      head = ring[0][c];
      addend = issue ? term[c] : 9'd0;
      if (ring_clear) begin
        operand = '0;
      end else if (ring_shift) begin
        operand = {head[20], head[20:1]};
      end else begin
        operand = head;
      end
      carry = (issue && term_carry[c]) || (ring_round && head[0]);
      ring_next[c] = operand + {{12{addend[8]}}, addend} + {20'd0, carry};
    end
  end

  always_ff @(posedge ring_clock) begin
    ring <= {ring_next, ring[3:1]};
  end

  // READOUT
  // One delay of both antennas is read from the head group per cycle. After
  // scaling only +2,048 lies outside 12 bits.
  logic [15:0][20:0] head_group;
  logic [1:0]        delay_select;
  logic [3:0][20:0]  readout;
  logic [3:0][11:0]  limited;

  assign head_group = ring[0];
  assign delay_select = state == SQUARE ? count[3:2] : count[1:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [20:0] value;
      value = head_group[{delay_select, k[1:0]}];
      readout[k] = value;
      limited[k] = value[12:11] == 2'b01 ? 12'h7ff : value[11:0];
    end
  end

  // BLOCK EXPONENT
  // The OR of |acc| >> 11 over all components has the bit length of the
  // largest one, so it replaces the search for the maximum.
  logic [9:0] peak_next;
  logic [9:0] peak_bits;

  always_comb begin
    peak_next = peak_bits;
    for (int k = 0; k < 4; k++) begin
      logic [20:0] value;
      logic [20:0] magnitude;
      value = readout[k];
      magnitude = value[20] ? 21'd0 - value : value;
      peak_next = peak_next | magnitude[20:11];
    end
  end

  always_comb begin
    exponent_next = '0;
    for (int k = 0; k < 10; k++) begin
      if (peak_bits[k]) begin
        exponent_next = 4'(k + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_bits <= '0;
      exponent <= '0;
    end else begin
      if (state == CORRELATE) begin
        peak_bits <= '0;
      end else if (state == PEAK) begin
        peak_bits <= peak_next;
      end
      if (state == EXPONENT) begin
        exponent <= exponent_next;
      end
    end
  end

  // RECEIVED POWER
  // S^2 + D^2 = 2 (I^2 + Q^2), so the sum of the delay 0 squares of S and D,
  // one per phase, is 2 (E_0 + E_1).
  logic [8:0]  energy_sample;
  logic [8:0]  energy_magnitude;
  logic [17:0] energy_product;
  logic [16:0] energy_square;
  logic        square_valid;
  logic        square_clear;
  logic [28:0] energy;

  assign energy_sample = window[0][9 * phase +: 9];
  assign energy_magnitude = energy_sample[8] ? 9'd0 - energy_sample : energy_sample;

  teq_estimator_square #(.WIDTH(9)) u_energy_square (
    .value (energy_magnitude),
    .square(energy_product)
  );

  always_ff @(posedge clk) begin
    energy_square <= energy_product[16:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_clear <= 1'b0;
    end else begin
      square_valid <= issue;
      square_clear <= step == '0 && phase == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      energy <= (square_clear ? 29'd0 : energy) + {12'd0, energy_square};
    end
  end

  // TAP POWER
  teq_estimator_power u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(state == SQUARE),
    .sample      (limited[count[1:0]]),
    .sample_late (count[5:4] == 2'd3),
    .sample_first(count == 6'd0),
    .sample_last (count == 6'd63),
    .window_power(window_sum),
    .late_power  (late_sum),
    .done        (power_done)
  );

  // NOISE TERM
  assign noise_finish = state == NOISE && power_done && noise_ready && !finish_sent;

  teq_estimator_noise u_noise (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (state == EXPONENT),
    .energy      (energy),
    .pilots      (pilots),
    .exponent    (exponent),
    .ready       (noise_ready),
    .finish      (noise_finish),
    .window_power(window_sum),
    .late_power  (late_sum),
    .noise_valid (noise_valid),
    .noise       (estimate_noise)
  );

  // HAND-OFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
      estimate_first <= 1'b0;
      power_valid <= 1'b0;
      estimate0_re <= '0;
      estimate0_im <= '0;
      estimate1_re <= '0;
      estimate1_im <= '0;
    end else begin
      estimate_valid <= state == HANDOFF;
      estimate_first <= state == HANDOFF && count == '0;
      power_valid <= state == HANDOFF && count == '0;
      if (state == HANDOFF) begin
        estimate0_re <= limited[0];
        estimate0_im <= limited[1];
        estimate1_re <= limited[2];
        estimate1_im <= limited[3];
      end
    end
  end

  assign estimate_user = user;
  assign estimate_bank = bank;
  assign estimate_exponent = exponent;
  assign estimate_pilots = pilots;
  assign power_user = user;
  assign late_power = {5'd0, late_sum};
  assign window_power = {4'd0, window_sum};

endmodule
