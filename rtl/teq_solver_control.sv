// Sequencer that runs every solve on the same fixed schedule.
module teq_solver_control
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        estimate_valid,
  input  logic        estimate_first,
  input  logic [2:0]  estimate_user,
  input  logic        estimate_bank,
  input  logic [3:0]  estimate_exponent,
  input  logic [3:0]  estimate_pilots,
  input  logic [23:0] estimate_noise,
  output logic        active,
  output logic [3:0]  exponent,
  output logic [3:0]  pilots,
  output logic [23:0] noise,
  output logic [3:0]  read_address0,
  output logic [3:0]  read_address1,
  output logic        read_swap,
  output logic [3:0]  twiddle_index,
  output logic        inverse,
  output logic        write_enable0,
  output logic        write_enable1,
  output logic [3:0]  write_address0,
  output logic [3:0]  write_address1,
  output logic        write_swap,
  output logic [1:0]  write_source,
  output logic        tap_write,
  output logic [7:0]  tap_write_address,
  output logic        solve_done,
  output logic [2:0]  solve_user,
  output logic        solve_bank,
  output logic [8:0]  solve_cycles
);

  // SCHEDULE
  // Latencies count from the cycle an operand is read from the array to the
  // cycle its result is written back.
  localparam int BUTTERFLY_LATENCY = 3;
  localparam int BIN_LATENCY = 8;
  localparam int REREAD_DELAY = 3;
  localparam int TRANSFORM_CYCLES = 80;
  localparam int FORWARD_START = DELAYS;
  localparam int BIN_START = FORWARD_START + TRANSFORM_CYCLES + BUTTERFLY_LATENCY;
  localparam int INVERSE_START = BIN_START + 32 + BIN_LATENCY;
  localparam int WINDOW_START = SOLVER_LATENCY - TAPS;

  localparam logic [1:0] SOURCE_LOAD = 2'd0;
  localparam logic [1:0] SOURCE_BUTTERFLY = 2'd1;
  localparam logic [1:0] SOURCE_BIN = 2'd2;

  // CYCLE COUNT
  // Cycle 0 is the cycle of the first estimate. The count rests at 0, so it
  // equals the cycle number throughout a solve.
  logic       running;
  logic [8:0] count;
  logic       start;
  logic       last;
  logic [8:0] cycle_next;

  assign start = estimate_valid && estimate_first && !running;
  assign last = running && count == 9'(SOLVER_LATENCY);
  assign active = start || running;

  always_comb begin
    cycle_next = 9'd0;
    if (start) begin
      cycle_next = 9'd1;
    end else if (running && !last) begin
      cycle_next = count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= 9'd0;
    end else begin
      running <= start || (running && !last);
      count <= cycle_next;
    end
  end

  // SOLVE PARAMETERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_user <= 3'd0;
      solve_bank <= 1'b0;
      exponent <= 4'd0;
      pilots <= 4'd0;
      noise <= 24'd0;
    end else if (start) begin
      solve_user <= estimate_user;
      solve_bank <= estimate_bank;
      exponent <= estimate_exponent;
      pilots <= estimate_pilots;
      noise <= estimate_noise;
    end
  end

  // ACCESS DECODE
  // Every access is decoded one cycle ahead from the next cycle number and
  // registered, so the array selects come straight from flip-flops.
  logic        inverse_read;
  logic        forward_write;
  logic        inverse_write;
  logic        bin_read;
  logic        bin_reread;
  logic        bin_write;
  logic        window_read;
  logic        window_write;
  logic [6:0]  forward_read_op;
  logic [6:0]  inverse_read_op;
  logic [6:0]  forward_write_op;
  logic [6:0]  inverse_write_op;
  logic [4:0]  bin_read_address;
  logic [4:0]  bin_reread_address;
  logic [4:0]  bin_write_address;
  logic [4:0]  window_address;
  logic [3:0]  window_tap;
  logic [12:0] read_access;
  logic [12:0] write_access;

  assign inverse_read = in_range(cycle_next, INVERSE_START, TRANSFORM_CYCLES);
  assign forward_write = in_range(cycle_next, FORWARD_START + BUTTERFLY_LATENCY, TRANSFORM_CYCLES);
  assign inverse_write = in_range(cycle_next, INVERSE_START + BUTTERFLY_LATENCY, TRANSFORM_CYCLES);
  assign bin_read = in_range(cycle_next, BIN_START, 32);
  assign bin_reread = in_range(cycle_next, BIN_START + REREAD_DELAY, 32);
  assign bin_write = in_range(cycle_next, BIN_START + BIN_LATENCY, 32);
  assign window_read = in_range(cycle_next, WINDOW_START, TAPS);
  assign window_write = in_range(cycle_next, WINDOW_START + 1, TAPS);

  assign forward_read_op = 7'(cycle_next - 9'(FORWARD_START));
  assign inverse_read_op = 7'(cycle_next - 9'(INVERSE_START));
  assign forward_write_op = 7'(cycle_next - 9'(FORWARD_START + BUTTERFLY_LATENCY));
  assign inverse_write_op = 7'(cycle_next - 9'(INVERSE_START + BUTTERFLY_LATENCY));
  assign bin_read_address = bin_entry(5'(cycle_next - 9'(BIN_START)));
  assign bin_reread_address = bin_entry(5'(cycle_next - 9'(BIN_START + REREAD_DELAY)));
  assign bin_write_address = bin_entry(5'(cycle_next - 9'(BIN_START + BIN_LATENCY)));

  // Tap j is the inverse output at m = (32 - j) mod 32
  assign window_address = 5'(9'(WINDOW_START) - cycle_next);
  assign window_tap = 4'(cycle_next - 9'(WINDOW_START + 1));

  assign read_access = inverse_read ? butterfly_access(inverse_read_op, 1'b1) : butterfly_access(forward_read_op, 1'b0);
  assign write_access = inverse_write ? butterfly_access(inverse_write_op, 1'b1) : butterfly_access(forward_write_op, 1'b0);

  // REGISTERED ACCESSES
  logic       butterfly_write;
  logic       bin_write_enable0;
  logic       bin_write_enable1;
  logic [3:0] access_write_address0;
  logic [3:0] access_write_address1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address0 <= 4'd0;
      read_address1 <= 4'd0;
      read_swap <= 1'b0;
      twiddle_index <= 4'd0;
      inverse <= 1'b0;
      butterfly_write <= 1'b0;
      bin_write_enable0 <= 1'b0;
      bin_write_enable1 <= 1'b0;
      access_write_address0 <= 4'd0;
      access_write_address1 <= 4'd0;
    end else begin
      inverse <= inverse_read;
      twiddle_index <= read_access[3:0];
      if (bin_read || bin_reread) begin
        read_swap <= bin_read ? ^bin_read_address : !(^bin_reread_address);
        read_address0 <= ^bin_read_address ? bin_reread_address[4:1] : bin_read_address[4:1];
        read_address1 <= ^bin_read_address ? bin_read_address[4:1] : bin_reread_address[4:1];
      end else if (window_read) begin
        read_swap <= ^window_address;
        read_address0 <= window_address[4:1];
        read_address1 <= window_address[4:1];
      end else begin
        read_swap <= read_access[12];
        read_address0 <= read_access[11:8];
        read_address1 <= read_access[7:4];
      end

      butterfly_write <= forward_write || inverse_write;
      bin_write_enable0 <= bin_write && !(^bin_write_address);
      bin_write_enable1 <= bin_write && ^bin_write_address;
      if (bin_write) begin
        access_write_address0 <= bin_write_address[4:1];
        access_write_address1 <= bin_write_address[4:1];
      end else begin
        access_write_address0 <= write_access[11:8];
        access_write_address1 <= write_access[7:4];
      end
    end
  end

  // LOAD
  // Estimate d goes to entry d and entry d + 16 is cleared, in cycle d.
  logic       load;
  logic [3:0] load_index;
  logic       load_swap;
  logic [2:0] load_word;

  assign load = start || (running && count < 9'(DELAYS));
  assign load_index = count[3:0];
  assign load_swap = ^load_index;
  assign load_word = load_index[3:1];

  // Only loads use the swap, because butterfly results arrive in bank
  // order and a weight is offered to both banks
  assign write_enable0 = load || butterfly_write || bin_write_enable0;
  assign write_enable1 = load || butterfly_write || bin_write_enable1;
  assign write_swap = load_swap;
  assign write_source = load ? SOURCE_LOAD : butterfly_write ? SOURCE_BUTTERFLY : SOURCE_BIN;
  assign write_address0 = load ? {load_swap, load_word} : access_write_address0;
  assign write_address1 = load ? {!load_swap, load_word} : access_write_address1;

  // TAP WRITES AND COMPLETION
  // A solve ends with its twelfth tap write, whichever cycle that falls in,
  // and solve_cycles takes the cycle number of that write.
  logic [3:0] taps_written;
  logic       last_tap;

  assign last_tap = window_write && taps_written == 4'(TAPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_written <= 4'd0;
    end else if (start) begin
      taps_written <= 4'd0;
    end else if (window_write) begin
      taps_written <= taps_written + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
      tap_write_address <= 8'd0;
      solve_done <= 1'b0;
      solve_cycles <= 9'd0;
    end else begin
      tap_write <= window_write;
      tap_write_address <= {solve_user, solve_bank, window_tap};
      solve_done <= last_tap;
      if (last_tap) begin
        solve_cycles <= cycle_next;
      end
    end
  end

  function automatic logic in_range(input logic [8:0] cycle, input int first, input int length);
    return cycle >= 9'(first) && cycle < 9'(first + length);
  endfunction

  // Bins are taken in an order whose entry parity alternates, so that a bin
  // and its reread three cycles later always use different banks. The
  // weight goes back to the entry that held the bin.
  function automatic logic [4:0] bin_entry(input logic [4:0] index);
    return {index[4:1], ^index};
  endfunction

  function automatic logic [4:0] reverse(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Butterfly op i of stage g pairs a and b = a + 16 / 2^g, where a is i
  // with a zero inserted at bit 4 - g. The inverse transform keeps its data
  // at bit-reversed entries. Entry x lies in bank parity(x) at word x[4:1],
  // and a and b always fall into different banks.
  function automatic logic [12:0] butterfly_access(input logic [6:0] op, input logic reversed);
    logic [3:0] index;
    logic [4:0] first;
    logic [4:0] second;
    logic [3:0] twiddle;
    logic       swap;
    index = op[3:0];
    case (op[6:4])
      3'd0: begin
        first = {1'b0, index};
        second = {1'b1, index};
        twiddle = index;
      end
      3'd1: begin
        first = {index[3], 1'b0, index[2:0]};
        second = {index[3], 1'b1, index[2:0]};
        twiddle = {index[2:0], 1'b0};
      end
      3'd2: begin
        first = {index[3:2], 1'b0, index[1:0]};
        second = {index[3:2], 1'b1, index[1:0]};
        twiddle = {index[1:0], 2'd0};
      end
      3'd3: begin
        first = {index[3:1], 1'b0, index[0]};
        second = {index[3:1], 1'b1, index[0]};
        twiddle = {index[0], 3'd0};
      end
      default: begin
        first = {index, 1'b0};
        second = {index, 1'b1};
        twiddle = 4'd0;
      end
    endcase
    if (reversed) begin
      first = reverse(first);
      second = reverse(second);
    end
    swap = ^first;
    if (swap) begin
      return {swap, second[4:1], first[4:1], twiddle};
    end
    return {swap, first[4:1], second[4:1], twiddle};
  endfunction

endmodule
