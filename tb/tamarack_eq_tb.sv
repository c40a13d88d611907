// Top-level testbench that replays generated cases and checks the block against the model.
module tamarack_eq_tb;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_INFO = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_SOLVE = 8'h04;
  localparam logic [7:0] OP_LANES = 8'h05;
  localparam logic [7:0] OP_STREAM = 8'h06;
  localparam logic [7:0] OP_MEASURE_START = 8'h07;
  localparam logic [7:0] OP_MEASURE_STOP = 8'h08;
  localparam logic [7:0] OP_MIN_COUNT = 8'h09;
  localparam logic [7:0] OP_RESET = 8'h0a;
  localparam logic [7:0] OP_DRAIN = 8'h0b;
  localparam logic [7:0] OP_SWEEP = 8'h0c;
  localparam logic [7:0] OP_LATENCY = 8'h0d;
  localparam logic [7:0] OP_END = 8'h0e;
  localparam logic [7:0] OP_SOLVES = 8'h0f;
  localparam logic [7:0] OP_CAPTURE_RESET = 8'h10;

  // Flags of a script line
  localparam int FLAG_NO_DEADLINE = 0;   // write need not finish before the next chip
  localparam int FLAG_IMMEDIATE = 1;     // start at the next clk_cfg edge

  // Reset selection in OP_RESET and OP_SWEEP
  localparam int RESET_CORE = 0;
  localparam int RESET_CFG = 1;
  localparam int SWEEP_READ = 2;

  localparam int CHIP_CYCLES = 32;
  localparam int MAX_CHIPS = 65536;
  localparam int MAX_EXPECT = 262144;
  localparam int MAX_SCRIPT = 16384;
  localparam int MAX_USERS = 8;
  localparam int MAX_ERRORS = 10;
  localparam int FRAME_CYCLES = 24;
  localparam real CFG_PERIOD_NS = 20.0;

  // Register map
  localparam logic [7:0] ADDRESS_LANES = 8'h01;
  localparam logic [7:0] ADDRESS_SOLVER_LATENCY = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam int FIELD_CODE = 0;
  localparam int FIELD_OFFSET = 1;
  localparam int FIELD_PILOTS = 2;
  localparam int FIELD_CONTROL = 3;
  localparam int FIELD_FLAGS = 4;

  // DUT
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [31:0] chip_data = '0;
  logic        chip_valid = 1'b0;
  logic        chip_slot = 1'b0;
  logic        eq_valid;
  logic [2:0]  eq_user;
  logic [9:0]  eq_i;
  logic [9:0]  eq_q;
  logic        eq_slot;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Level under test
  // TAMARACK_EQ_L4 selects the four-lane top and its vectors. Both tops have
  // the same ports, and each vector folder was made for its top's LANES.
`ifdef TAMARACK_EQ_L4
  localparam string CASE_FOLDER = "tests/cases/l4/";
`define TAMARACK_EQ_TOP tamarack_eq_l4
`else
  localparam string CASE_FOLDER = "tests/cases/";
`define TAMARACK_EQ_TOP tamarack_eq
`endif

  `TAMARACK_EQ_TOP dut (
    .clk_core  (clk_core),
    .clk_cfg   (clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n (rst_cfg_n),
    .chip_data (chip_data),
    .chip_valid(chip_valid),
    .chip_slot (chip_slot),
    .eq_valid  (eq_valid),
    .eq_user   (eq_user),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .eq_slot   (eq_slot),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ERRORS
  // Each check below was seen to fail once, on a corrupted copy of a vector
  // file or on an RTL copy with a fault put in, except these: an acknowledge
  // stuck high, in the transfer sweep a wrong read value, a write never
  // acknowledged, an acknowledged write lost under a cfg reset and a write
  // kept through both resets, and in the taken acknowledge test an enable
  // write never acknowledged or taken at another edge.
  int error_count = 0;
  bit finished = 1'b0;

  // The last line printed decides the run
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", error_count);
      end
      $finish;
    end
    wait (1'b0);
  endtask

  bit stop_requested = 1'b0;

  function automatic void fail(input string message);
    if (!finished) begin
      error_count++;
      $display("BENCH FAIL at %t: %s", $realtime, message);
      if (error_count >= MAX_ERRORS) begin
        stop_requested = 1'b1;
      end
    end
  endfunction

  initial begin
    wait (stop_requested);
    if (!finished) begin
      $display("stopping after %0d errors", error_count);
    end
    finish_run();
  end

  // RUN ARGUMENTS
  string test_name;
  real   period_ns = 8.138;
  int    cfg_phase_ps = 7000;
  int    chip_jitter = 0;                  // cycles a chip may arrive after its nominal cycle
  real   min_reset_ns = 81.4;              // 4 clk_cfg and 10 clk_core cycles

  // RESULTS
  int     solve_reference = -1;
  bit     solve_users [MAX_USERS];
  int     solve_reads = 0;
  int     latency_register = -1;
  int     lanes_read = -1;
  longint watchdog_us = 0;

  // SOLVE_CYCLES of every solve read, keyed by segment, user and the
  // solve's place among that user's solves in the segment. The script
  // declares how many solves each user has in each segment.
  localparam int MAX_SOLVES = 64;
  int     solve_value [int];
  int     solve_slot [int];
  int     solves_declared [int];
  bit     solves_listed = 1'b0;
  int     last_solve [MAX_USERS];

  // VECTORS
  // Chip word: valid, slot flag, data
  logic [33:0]  chip_memory [MAX_CHIPS];
  // Expected output: valid, segment, slot flag, user, I, Q
  logic [27:0]  expect_memory [MAX_EXPECT];
  // Script line: operation, flags, chip, address, data, aux
  logic [111:0] script_memory [MAX_SCRIPT];
  int chip_count = 0;
  int expect_count = 0;
  int script_count = 0;

  // Entries of each user in file order, as a linked list
  int expect_next [MAX_EXPECT];
  int user_head [MAX_USERS];

  task automatic load_vectors();
    int user_tail [MAX_USERS];
    string path;

    // Entries past the end of a file must read as invalid whatever the start state
    for (int index = 0; index < MAX_CHIPS; index++) begin
      chip_memory[index] = '0;
    end
    for (int index = 0; index < MAX_EXPECT; index++) begin
      expect_memory[index] = '0;
    end
    for (int index = 0; index < MAX_SCRIPT; index++) begin
      script_memory[index] = '0;
    end

    path = {CASE_FOLDER, test_name, "_chips.hex"};
    $readmemh(path, chip_memory);
    while (chip_count < MAX_CHIPS && chip_memory[chip_count][33]) begin
      chip_count++;
    end

    path = {CASE_FOLDER, test_name, "_expect.hex"};
    $readmemh(path, expect_memory);
    while (expect_count < MAX_EXPECT && expect_memory[expect_count][27]) begin
      expect_count++;
    end

    path = {CASE_FOLDER, test_name, "_script.hex"};
    $readmemh(path, script_memory);
    while (script_count < MAX_SCRIPT && script_memory[script_count][111:104] != 8'h00) begin
      if (script_memory[script_count][111:104] == OP_INFO) begin
        watchdog_us = longint'(script_memory[script_count][63:32]);
      end
      script_count++;
    end

    if (chip_count == 0 || script_count == 0) begin
      fail($sformatf("no chips or no script for test %s", test_name));
      finish_run();
    end

    for (int user = 0; user < MAX_USERS; user++) begin
      user_head[user] = -1;
      user_tail[user] = -1;
    end
    for (int index = 0; index < expect_count; index++) begin
      int user = int'(expect_memory[index][22:20]);
      expect_next[index] = -1;
      if (user_tail[user] < 0) begin
        user_head[user] = index;
      end else begin
        expect_next[user_tail[user]] = index;
      end
      user_tail[user] = index;
    end
    $display("test %s: %0d chips, %0d expected outputs, %0d script lines", test_name, chip_count,
             expect_count, script_count);
  endtask

  // CLOCKS
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    void'($value$plusargs("chip_jitter=%d", chip_jitter));
    if (chip_jitter < 0 || chip_jitter > 4) begin
      fail($sformatf("chip_jitter %0d would bring chips closer than 28 cycles", chip_jitter));
      finish_run();
    end
    min_reset_ns = $ceil(10.0 * ((4.0 * CFG_PERIOD_NS > 10.0 * period_ns) ? 4.0 * CFG_PERIOD_NS :
                                                                           10.0 * period_ns)) / 10.0;
    $display("clk_core %0.3f ns, clk_cfg %0.1f ns at phase %0d ps", period_ns, CFG_PERIOD_NS,
             cfg_phase_ps);
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(real'(cfg_phase_ps) / 1000.0);
        forever begin
          #(CFG_PERIOD_NS / 2.0);
          clk_cfg = ~clk_cfg;
        end
      end
    join_none
  end

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // CHIP STREAM
  int     chips_driven = 0;
  int     chip_limit = 0;
  int     chip_phase = 0;
  int     segment_first_chip = 0;
  int     chips_at_reset = 0;
  longint core_release_cycle = 0;
  longint last_chip_cycle = 0;
  longint first_chip_cycle = -1;
  bit     core_reset_seen = 1'b0;

  // Arrival jitter
  // The delay for a chip period is drawn at the end of the period before, so
  // exactly one chip leaves per period and chips stay 28 to 36 cycles apart.
  // Without it a frame of the FIR always starts a fixed number of cycles
  // after a chip is written, and its chip buffer read never meets a write.
  int          chip_delay = 0;
  logic [31:0] jitter_state = 32'h2545_f491;

  function automatic int draw_delay();
    if (chip_jitter == 0) begin
      return 0;
    end
    jitter_state = jitter_state ^ (jitter_state << 13);
    jitter_state = jitter_state ^ (jitter_state >> 17);
    jitter_state = jitter_state ^ (jitter_state << 5);
    return int'(jitter_state % 32'(chip_jitter + 1));
  endfunction

  // The data and slot inputs carry noise between valid cycles, so that a
  // chip is taken only on its valid cycle.
  always @(posedge clk_core) begin
    chip_phase <= (chip_phase == CHIP_CYCLES - 1) ? 0 : chip_phase + 1;
    if (chip_phase == CHIP_CYCLES - 1) begin
      chip_delay <= draw_delay();
    end
    if (chip_phase == chip_delay && chips_driven < chip_limit && chips_driven < chip_count &&
        (chips_driven < segment_first_chip || core_cycle >= core_release_cycle + 4)) begin
      check_chip_timing(chips_driven);
      chip_valid <= 1'b1;
      chip_slot <= chip_memory[chips_driven][32];
      chip_data <= chip_memory[chips_driven][31:0];
      chips_driven <= chips_driven + 1;
      last_chip_cycle <= core_cycle;
      if (chips_driven == 0) begin
        first_chip_cycle <= core_cycle;
      end
    end else begin
      chip_valid <= 1'b0;
      chip_slot <= 1'($urandom);
      chip_data <= $urandom;
    end
  end

  // A new model segment starts only after the core has left reset, and the
  // chips skipped between segments must arrive while it is held.
  function automatic void check_chip_timing(input int chip);
    if (core_reset_seen && chip < segment_first_chip && chip >= chips_at_reset && rst_core_n) begin
      fail($sformatf("script: chip %0d arrives after the core reset but before its segment", chip));
    end
  endfunction

  // OUTPUT CHECK
  int     segment = 0;
  int     user_matched [MAX_USERS];
  int     segment_matched [MAX_USERS];
  bit     outputs_armed = 1'b0;
  bit     measuring = 1'b0;
  longint measure_count = 0;
  longint measure_start_cycle = 0;
  longint measure_cycles = 0;
  longint measured_outputs = 0;

  // Output lag per user, chips entered less results delivered
  int     lag_low [MAX_USERS];
  int     lag_high [MAX_USERS];
  int     window_outputs [MAX_USERS];

  initial begin
    for (int user = 0; user < MAX_USERS; user++) begin
      user_matched[user] = 0;
      segment_matched[user] = 0;
      window_outputs[user] = 0;
      solve_users[user] = 1'b0;
      last_solve[user] = -1;
    end
  end

  always @(posedge clk_core) begin
    if (outputs_armed && eq_valid) begin
      check_output();
    end
  end

  function automatic void check_output();
    int          user;
    int          index;
    logic [27:0] entry;
    user = int'(eq_user);
    if (!rst_core_n) begin
      fail("eq_valid during core reset");
      return;
    end
    index = user_head[user];
    if (index < 0) begin
      fail($sformatf("unexpected output for user %0d: slot %0b I %0d Q %0d", user, eq_slot,
                     $signed(eq_i), $signed(eq_q)));
      return;
    end
    entry = expect_memory[index];
    user_head[user] = expect_next[index];
    if (int'(entry[26:24]) != segment) begin
      fail($sformatf("user %0d output %0d belongs to segment %0d, not to the current segment %0d",
                     user, user_matched[user], int'(entry[26:24]), segment));
    end else if (entry[23] != eq_slot || entry[19:10] != eq_i || entry[9:0] != eq_q) begin
      fail($sformatf("user %0d output %0d of segment %0d: got slot %0b I %0d Q %0d, expected slot %0b I %0d Q %0d",
                     user, segment_matched[user], segment, eq_slot, $signed(eq_i), $signed(eq_q),
                     entry[23], $signed(entry[19:10]), $signed(entry[9:0])));
    end
    user_matched[user]++;
    segment_matched[user]++;
    if (measuring) begin
      measure_count++;
      track_lag(user);
    end
  endfunction

  function automatic void track_lag(input int user);
    int lag;
    lag = chips_driven - user_matched[user];
    if (window_outputs[user] == 0 || lag < lag_low[user]) begin
      lag_low[user] = lag;
    end
    if (window_outputs[user] == 0 || lag > lag_high[user]) begin
      lag_high[user] = lag;
    end
    window_outputs[user]++;
  endfunction

  // Every user keeps pace with the chips over the measured window. The swaps
  // of every lane on one chip hold the FIR back by under five chips, which it
  // makes up at eight cycles a chip, and arrival jitter adds one chip.
  localparam int LAG_SPREAD_CHIPS = 6;

  function automatic void check_window();
    for (int user = 0; user < case_lanes; user++) begin
      if (window_outputs[user] == 0) begin
        fail($sformatf("user %0d delivered nothing in the measured window", user));
      end else begin
        $display("user %0d: %0d outputs in the window, lag %0d to %0d chips", user,
                 window_outputs[user], lag_low[user], lag_high[user]);
        if (lag_high[user] - lag_low[user] > LAG_SPREAD_CHIPS) begin
          fail($sformatf("user %0d output lag ranges from %0d to %0d chips in the measured window",
                         user, lag_low[user], lag_high[user]));
        end
      end
    end
  endfunction

  // OUTPUT SPACING
  // Results come at least floor(24 / L) cycles apart. Within one frame, lane
  // u follows lane v < u after at most u - v spacings.
  int     case_lanes = 0;
  longint last_output_cycle = -1;
  int     last_output_user = 0;

  always @(posedge clk_core) begin
    if (outputs_armed && eq_valid && rst_core_n) begin
      check_spacing();
    end
  end

  function automatic void check_spacing();
    int     user;
    int     spacing;
    longint gap;
    user = int'(eq_user);
    if (case_lanes > 0 && last_output_cycle >= 0) begin
      spacing = FRAME_CYCLES / case_lanes;
      gap = core_cycle - last_output_cycle;
      if (gap < longint'(spacing)) begin
        fail($sformatf("user %0d output %0d cycles after user %0d, the spacing is %0d", user, gap,
                       last_output_user, spacing));
      end else if (user > last_output_user && gap < longint'(FRAME_CYCLES) &&
                   gap > longint'(spacing * (user - last_output_user))) begin
        fail($sformatf("user %0d output %0d cycles after user %0d in one frame, at most %0d allowed",
                       user, gap, last_output_user, spacing * (user - last_output_user)));
      end
    end
    last_output_cycle = core_cycle;
    last_output_user = user;
  endfunction

  // LANE OCCUPANCY
  // A frame's results leave in lane order within its first 24 cycles, and
  // frames start at least 24 cycles apart. A result of the same or a lower
  // lane than the last, or one 24 cycles or more after it, therefore opens
  // the next frame.
  localparam int ALL_LANES_FLOOR_PERCENT = 85;   // workload, share of chip periods
  longint frames_all_lanes = 0;
  longint frame_last_cycle = -1;
  int     frame_last_user = 0;
  logic [MAX_USERS-1:0] frame_lanes = '0;

  always @(posedge clk_core) begin
    if (outputs_armed && eq_valid && rst_core_n) begin
      count_frame();
    end
  end

  function automatic void close_frame();
    if (case_lanes > 0 && frame_lanes == MAX_USERS'((1 << case_lanes) - 1)) begin
      frames_all_lanes++;
    end
    frame_lanes = '0;
  endfunction

  function automatic void count_frame();
    int user;
    user = int'(eq_user);
    if (frame_last_cycle < 0 || user <= frame_last_user ||
        core_cycle - frame_last_cycle >= longint'(FRAME_CYCLES)) begin
      close_frame();
    end
    frame_lanes[user] = 1'b1;
    frame_last_cycle = core_cycle;
    frame_last_user = user;
  endfunction

  function automatic string grouped(input longint value);
    string  text;
    longint rest;
    text = "";
    rest = value;
    while (rest >= 1000) begin
      text = $sformatf(",%03d%s", rest % 1000, text);
      rest = rest / 1000;
    end
    return $sformatf("%0d%s", rest, text);
  endfunction

  // Frames in which every lane delivered, over the chip periods from the
  // first chip in to the end of the run
  function automatic void check_occupancy();
    longint periods;
    real    share;
    close_frame();
    if (first_chip_cycle < 0) begin
      fail("workload: no chip entered");
      return;
    end
    periods = (core_cycle - first_chip_cycle + CHIP_CYCLES - 1) / CHIP_CYCLES;
    share = 100.0 * real'(frames_all_lanes) / real'(periods);
    $display("all %0d lanes delivering in %s of %s chip periods (%0.1f %%)", case_lanes,
             grouped(frames_all_lanes), grouped(periods), share);
    if (share < real'(ALL_LANES_FLOOR_PERCENT)) begin
      fail($sformatf("workload: all lanes deliver in %0.1f %% of the chip periods, under %0d %%", share,
                     ALL_LANES_FLOOR_PERCENT));
    end
  endfunction

  // Between chips the despreader pins hold the last chip delivered, and 0
  // from a core reset until the next chip.
  logic [2:0] held_user = '0;
  logic [9:0] held_i = '0;
  logic [9:0] held_q = '0;
  logic       held_slot = 1'b0;

  always @(negedge rst_core_n) begin
    held_user = '0;
    held_i = '0;
    held_q = '0;
    held_slot = 1'b0;
  end

  always @(posedge clk_core) begin
    if (outputs_armed && eq_valid) begin
      held_user = eq_user;
      held_i = eq_i;
      held_q = eq_q;
      held_slot = eq_slot;
    end else if (outputs_armed && {eq_user, eq_i, eq_q, eq_slot} != {held_user, held_i, held_q, held_slot}) begin
      fail($sformatf("eq_valid low but user %0d slot %0b I %0d Q %0d, the last chip delivered was user %0d slot %0b I %0d Q %0d",
                     eq_user, eq_slot, $signed(eq_i), $signed(eq_q), held_user, held_slot,
                     $signed(held_i), $signed(held_q)));
    end
  end

  // Drops what is left of the current segment when a core reset starts
  function automatic void close_segment();
    for (int user = 0; user < MAX_USERS; user++) begin
      while (user_head[user] >= 0 && int'(expect_memory[user_head[user]][26:24]) == segment) begin
        user_head[user] = expect_next[user_head[user]];
      end
      segment_matched[user] = 0;
    end
    segment++;
  endfunction

  // HANDSHAKE MONITOR
  string activity = "start";

  // A cfg reset clears the acknowledge at once. A core reset clears it at the
  // first clk_cfg edge inside the reset, and an acknowledge still high there
  // counts as taken. Each flag is set 0.1 ns after its event, clear of the
  // race with the flip-flop, and resets never fall within 0.5 ns of an edge.
  bit  cfg_reset_cleared = 1'b0;
  bit  core_reset_cleared = 1'b0;
  real core_reset_edge_ns = -1.0;        // first clk_cfg edge of the last core reset

  always @(negedge rst_cfg_n) begin
    #0.1;
    cfg_reset_cleared = !rst_cfg_n;
  end

  always @(posedge rst_cfg_n) begin
    cfg_reset_cleared = 1'b0;
  end

  always @(posedge clk_cfg) begin
    if (!rst_core_n && !core_reset_cleared) begin
      core_reset_edge_ns = $realtime;
      #0.1;
      core_reset_cleared = !rst_core_n;
    end
  end

  always @(posedge rst_core_n) begin
    core_reset_cleared = 1'b0;
  end

  always @(cfg_ack or cfg_reset_cleared or core_reset_cleared) begin
    if (outputs_armed && cfg_ack && cfg_reset_cleared) begin
      fail($sformatf("cfg_ack high during a cfg reset (%s)", activity));
    end
    if (outputs_armed && cfg_ack && core_reset_cleared) begin
      fail($sformatf("cfg_ack high after the first clk_cfg edge of a core reset (%s)", activity));
    end
  end

  always @(posedge cfg_ack) begin
    if (outputs_armed && (!rst_core_n || !rst_cfg_n)) begin
      fail($sformatf("cfg_ack rose during a reset (%s)", activity));
    end
    if (outputs_armed && !cfg_req) begin
      fail($sformatf("cfg_ack rose without a request (%s)", activity));
    end
  end

  // REGISTER PORT
  localparam int ACK_TIMEOUT = 400;      // clk_cfg cycles
  localparam real HOST_DELAY_NS = 1.0;   // host outputs change this long after a clk_cfg edge

  bit  host_abandoned = 1'b0;
  real ack_seen_ns = 0.0;

  // The host samples cfg_ack and cfg_rdata host_input_ns before each clk_cfg
  // edge, which is the value its flip-flop takes at that edge through an input
  // path of that delay. Read at the edge itself they may already show the
  // edge's own update, and a reset edge is never closer than 0.5 ns to a clock
  // edge, so 0.25 ns stands for a host with no input delay.
  localparam real HOST_INPUT_NS = 0.25;

  logic        host_ack = 1'b0;
  logic [31:0] host_rdata = '0;
  real         host_input_ns = HOST_INPUT_NS;

  initial begin
    @(posedge clk_cfg);
    forever begin
      #(CFG_PERIOD_NS - host_input_ns);
      host_ack = cfg_ack;
      host_rdata = cfg_rdata;
      @(posedge clk_cfg);
    end
  end

  function automatic logic [7:0] user_address(input int user, input int field);
    return 8'(16 + 16 * user + field);
  endfunction

  // Drives one four-phase access; a cfg reset makes the host give it up.
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    int waited;
    acked = 1'b0;
    read_data = '0;
    #(HOST_DELAY_NS);
    host_abandoned = !rst_cfg_n;
    if (host_abandoned) begin
      return;
    end
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (!host_abandoned) begin
      @(posedge clk_cfg);
      if (host_abandoned) begin
        break;
      end
      if (host_ack) begin
        acked = 1'b1;
        ack_seen_ns = $realtime;
        read_data = host_rdata;
        #(HOST_DELAY_NS);
        cfg_req = 1'b0;
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the access to address %02h (write %0b)", address, write));
        #(HOST_DELAY_NS);
        cfg_req = 1'b0;
        return;
      end
    end
    waited = 0;
    while (acked && !host_abandoned) begin
      @(posedge clk_cfg);
      if (!host_ack) begin
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("cfg_ack stuck high after access to address %02h", address));
        return;
      end
    end
    #(HOST_DELAY_NS);
    cfg_we = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          acked;
    @(posedge clk_cfg);
    cfg_access(1'b1, address, data, unused, acked);
    if (!acked) begin
      fail($sformatf("write to %02h not acknowledged", address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    @(posedge clk_cfg);
    cfg_access(1'b0, address, '0, data, acked);
    if (!acked) begin
      fail($sformatf("read of %02h not acknowledged", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string context_text);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", context_text,
                     address, value, expected, mask));
    end
  endtask

  // RESETS
  task automatic assert_resets(input bit core, input bit cfg);
    if (core) begin
      close_segment();
      chips_at_reset = chips_driven;
      core_reset_seen = 1'b1;
      rst_core_n = 1'b0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_req = 1'b0;
      host_abandoned = 1'b1;
    end
  endtask

  task automatic release_resets(input bit core, input bit cfg);
    if (core) begin
      rst_core_n = 1'b1;
      core_release_cycle = core_cycle;
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
    end
  endtask

  // Moves a reset edge at least 0.5 ns away from every rising clock edge,
  // so that the simulation order of same-time events decides nothing.
  function automatic real clear_of_edges(input real at_ns);
    real core_edge;
    real cfg_edge;
    real result;
    result = at_ns;
    for (int step = 0; step < 40; step++) begin
      core_edge = result - period_ns / 2.0;
      core_edge = core_edge - period_ns * $floor(core_edge / period_ns);
      cfg_edge = result - real'(cfg_phase_ps) / 1000.0 - CFG_PERIOD_NS / 2.0;
      cfg_edge = cfg_edge - CFG_PERIOD_NS * $floor(cfg_edge / CFG_PERIOD_NS);
      if ((core_edge < 0.5 || core_edge > period_ns - 0.5) ||
          (cfg_edge < 0.5 || cfg_edge > CFG_PERIOD_NS - 0.5)) begin
        result = result + 0.25;
      end else begin
        break;
      end
    end
    return result;
  endfunction

  real pulse_start_ns = 0.0;

  task automatic pulse_at(input bit core, input bit cfg, input real at_ns, input real length_ns);
    real start_ns;
    real end_ns;
    start_ns = clear_of_edges(at_ns);
    end_ns = clear_of_edges(start_ns + length_ns);
    #(start_ns - $realtime);
    pulse_start_ns = start_ns;
    assert_resets(core, cfg);
    #(end_ns - start_ns);
    release_resets(core, cfg);
  endtask

  task automatic pulse_resets(input bit core, input bit cfg, input real length_ns);
    @(posedge clk_core);
    pulse_at(core, cfg, $realtime + 1.0, length_ns);
  endtask

  // TRANSFER SWEEP
  logic [31:0] shadow_code [MAX_USERS];
  logic [31:0] shadow_offset [MAX_USERS];
  logic [31:0] shadow_pilots [MAX_USERS];
  bit          shadow_cleared = 1'b1;
  int          lanes_value = 0;
  int          sweep_cases = 0;

  initial begin
    for (int user = 0; user < MAX_USERS; user++) begin
      shadow_code[user] = '0;
      shadow_offset[user] = '0;
      shadow_pilots[user] = 32'd8;
    end
  end

  task automatic program_shadow();
    for (int user = 0; user < lanes_value; user++) begin
      shadow_code[user] = {8'h00, 24'($urandom | 1)};
      shadow_offset[user] = $urandom_range(38399, 1);
      shadow_pilots[user] = $urandom_range(7, 3);
      write_register(user_address(user, FIELD_CODE), shadow_code[user]);
      write_register(user_address(user, FIELD_OFFSET), shadow_offset[user]);
      write_register(user_address(user, FIELD_PILOTS), shadow_pilots[user]);
    end
    shadow_cleared = 1'b0;
  endtask

  function automatic void clear_shadow();
    for (int user = 0; user < MAX_USERS; user++) begin
      shadow_code[user] = '0;
      shadow_offset[user] = '0;
      shadow_pilots[user] = 32'd8;
    end
    shadow_cleared = 1'b1;
  endfunction

  // One access with a reset of minimum length asserted offset_ps after the
  // request rises. The access must be performed in full or not at all, and
  // nothing else may change.
  task automatic sweep_case(input bit read_access, input bit core, input bit cfg,
                            input int offset_ps);
    int          user;
    logic [7:0]  address;
    logic [31:0] previous;
    logic [31:0] fresh;
    logic [31:0] value;
    logic [31:0] read_data;
    bit          acked;
    bit          early;
    bit          pulse_done;
    string       label;

    if (lanes_value == 0) begin
      fail("sweep before LANES was read");
      return;
    end
    if (shadow_cleared) begin
      program_shadow();
    end
    user = sweep_cases % lanes_value;
    sweep_cases++;
    address = user_address(user, FIELD_CODE);
    previous = shadow_code[user];
    fresh = {8'h00, 24'($urandom)};
    if (fresh == previous || fresh == '0) begin
      fresh = previous ^ 32'h00a5_5a5a;
    end
    label = read_access ? "sweep read" : "sweep write";
    if (core) begin
      label = {label, ", core"};
    end
    if (cfg) begin
      label = {label, ", cfg"};
    end
    label = $sformatf("%s reset at %0d ps", label, offset_ps);
    activity = label;

    // Reset pulse against the request edge one clk_cfg cycle ahead
    pulse_done = 1'b0;
    @(posedge clk_cfg);
    fork
      begin
        pulse_at(core, cfg, $realtime + CFG_PERIOD_NS + real'(offset_ps) / 1000.0, min_reset_ns);
        pulse_done = 1'b1;
      end
    join_none
    @(posedge clk_cfg);
    cfg_access(!read_access, address, fresh, read_data, acked);
    wait (pulse_done);
    repeat (8) @(posedge clk_cfg);

    // Target register. Under a core reset an access whose acknowledge the host
    // took up to the first clk_cfg edge of the reset is lost with it, and one
    // acknowledged later is performed on the reset state. With both resets an
    // unacknowledged access is dropped.
    early = acked && (ack_seen_ns < pulse_start_ns || (core && ack_seen_ns <= core_reset_edge_ns));
    read_register(address, value);
    if (read_access) begin
      if (value != (core ? 32'h0 : previous)) begin
        fail($sformatf("%s: code reads %06h, expected %06h", label, value, core ? 0 : previous));
      end
      if (acked && read_data != ((core && !early) ? 32'h0 : previous)) begin
        fail($sformatf("%s: read returned %08h, expected %08h", label, read_data,
                       (core && !early) ? 0 : previous));
      end
    end else if (core && cfg) begin
      if (value != '0) begin
        fail($sformatf("%s: code reads %06h, expected 0", label, value));
      end
    end else if (core) begin
      if (!acked) begin
        fail($sformatf("%s: write never acknowledged", label));
      end else if (value != (early ? 32'h0 : fresh)) begin
        fail($sformatf("%s: code reads %06h, expected %06h", label, value, early ? 0 : fresh));
      end
    end else begin
      if (value != fresh && value != previous) begin
        fail($sformatf("%s: code reads %06h, expected %06h or %06h", label, value, fresh, previous));
      end
      if (acked && value != fresh) begin
        fail($sformatf("%s: acknowledged write not performed", label));
      end
    end

    // Everything else
    if (core) begin
      clear_shadow();
    end
    shadow_code[user] = value;
    for (int other = 0; other < lanes_value; other++) begin
      if (other != user) begin
        expect_register(user_address(other, FIELD_CODE), shadow_code[other], 32'hffff_ffff, label);
      end
    end
    expect_register(user_address(user, FIELD_OFFSET), shadow_offset[user], 32'hffff_ffff, label);
    expect_register(user_address(user, FIELD_PILOTS), shadow_pilots[user], 32'hffff_ffff, label);
    expect_register(user_address(user, FIELD_CONTROL), 32'h0, 32'hffff_ffff, label);
    expect_register(user_address(user, FIELD_FLAGS), 32'h0, 32'hffff_ffff, label);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, label);
  endtask

  task automatic sweep(input bit read_access, input bit core, input bit cfg, input int first_ps,
                       input int step_ps, input int count);
    shadow_cleared = 1'b1;
    for (int point = 0; point < count; point++) begin
      sweep_case(read_access, core, cfg, first_ps + point * step_ps);
    end
  endtask

  // TAKEN ACKNOWLEDGE UNDER A CORE RESET
  // The host's input path takes cfg_ack capture_ps before its clk_cfg edge,
  // within the register port's 10 ns budget. A minimum-length core reset is
  // asserted lead_ps before the edge that follows the rise of the acknowledge
  // of an enable write to user 1, after the host has captured the acknowledge.
  // The host takes it at that edge, so the write counts as done and must not
  // be performed again after the reset. The access runs in a process of its
  // own, so its results are static.
  bit          capture_acked = 1'b0;
  bit          capture_done = 1'b0;
  logic [31:0] capture_rdata;

  task automatic capture_reset_case(input int capture_ps, input int lead_ps);
    logic [7:0]  control;
    real         edge_ns;
    real         capture_ns;
    string       label;

    label = $sformatf("core reset %0d ps before the edge of a host capturing %0d ps before it", lead_ps,
                      capture_ps);
    activity = label;
    control = user_address(1, FIELD_CONTROL);
    write_register(user_address(1, FIELD_CODE), 32'h0013_579b);
    write_register(user_address(1, FIELD_OFFSET), 32'd100);
    write_register(user_address(1, FIELD_PILOTS), 32'd4);

    capture_ns = real'(capture_ps) / 1000.0;
    host_input_ns = capture_ns;
    capture_acked = 1'b0;
    capture_done = 1'b0;
    @(posedge clk_cfg);
    fork
      begin
        cfg_access(1'b1, user_address(1, FIELD_CONTROL), 32'h1, capture_rdata, capture_acked);
        capture_done = 1'b1;
      end
    join_none

    // The acknowledge rises at a clk_cfg edge, so the host takes it one period later
    wait (cfg_ack || capture_done);
    if (!cfg_ack) begin
      fail($sformatf("%s: the enable write was never acknowledged", label));
    end else begin
      edge_ns = $realtime + CFG_PERIOD_NS;
      pulse_at(1'b1, 1'b0, edge_ns - real'(lead_ps) / 1000.0, min_reset_ns);
      if (pulse_start_ns <= edge_ns - capture_ns || pulse_start_ns >= edge_ns) begin
        fail($sformatf("%s: the reset starts at %0.3f ns, not between the capture and the edge at %0.3f ns",
                       label, pulse_start_ns, edge_ns));
      end
    end
    wait (capture_done);
    host_input_ns = HOST_INPUT_NS;
    if (!capture_acked) begin
      fail($sformatf("%s: the host never took the acknowledge", label));
    end else if (ack_seen_ns < edge_ns - 0.01 || ack_seen_ns > edge_ns + 0.01) begin
      fail($sformatf("%s: the host took the acknowledge at %0.3f ns, not at %0.3f ns", label, ack_seen_ns,
                     edge_ns));
    end
    repeat (8) @(posedge clk_cfg);

    // A repeated write would enable user 1 on the reset state
    expect_register(control, 32'h0, 32'hffff_ffff, label);
    expect_register(user_address(1, FIELD_CODE), 32'h0, 32'hffff_ffff, label);
    expect_register(user_address(1, FIELD_OFFSET), 32'h0, 32'hffff_ffff, label);
    expect_register(user_address(1, FIELD_PILOTS), 32'd8, 32'hffff_ffff, label);
  endtask

  // SCRIPT
  task automatic wait_chip(input int chip, input bit immediate);
    if (chip < 0 || immediate) begin
      return;
    end
    while (chips_driven <= chip) begin
      @(posedge clk_core);
    end
    while (chips_driven == chip + 1 && core_cycle < last_chip_cycle + 4) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_line(input int line);
    logic [7:0]  operation;
    logic [7:0]  flags;
    int          chip;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] aux;
    logic [31:0] value;
    string       label;

    operation = script_memory[line][111:104];
    flags = script_memory[line][103:96];
    chip = int'($signed(script_memory[line][95:72]));
    address = script_memory[line][71:64];
    data = script_memory[line][63:32];
    aux = script_memory[line][31:0];
    label = $sformatf("script line %0d", line);
    activity = label;
    wait_chip(chip, flags[FLAG_IMMEDIATE]);

    case (operation)
      OP_INFO: begin
      end
      OP_WRITE: begin
        write_register(address, data);
        if (!flags[FLAG_NO_DEADLINE] && chip >= 0 && chips_driven > chip + 1) begin
          fail($sformatf("%s: write to %02h after chip %0d ended after chip %0d arrived", label,
                         address, chip, chip + 1));
        end
      end
      OP_READ: begin
        expect_register(address, data, aux, label);
      end
      OP_SOLVE: begin
        read_register(address, value);
        solve_reads++;
        if (address >= 8'h10 && int'(address[7:4]) <= MAX_USERS) begin
          solve_users[int'(address[7:4]) - 1] = 1'b1;
        end
        record_solve(address, int'(data[15:8]), int'(data[7:0]), int'(aux), value, label);
        if (value == '0) begin
          fail($sformatf("%s: SOLVE_CYCLES at %02h reads 0 after an estimate", label, address));
        end else if (solve_reference < 0) begin
          solve_reference = int'(value);
        end else if (int'(value) != solve_reference) begin
          fail($sformatf("%s: SOLVE_CYCLES at %02h reads %0d, earlier reads gave %0d", label,
                         address, value, solve_reference));
        end
      end
      OP_SOLVES: begin
        solves_listed = 1'b1;
        if (int'(address) >= MAX_USERS || int'(aux) > MAX_SOLVES) begin
          fail($sformatf("%s: %0d solves of user %0d in segment %0d are beyond the bench's tables", label,
                         aux, address, data));
        end else begin
          solves_declared[int'(data) * MAX_USERS + int'(address)] = int'(aux);
        end
      end
      OP_LATENCY: begin
        read_register(ADDRESS_SOLVER_LATENCY, value);
        latency_register = int'(value);
      end
      OP_LANES: begin
        case_lanes = int'(data);
        read_register(ADDRESS_LANES, value);
        lanes_read = int'(value);
        lanes_value = int'(value);
        if (value != data) begin
          fail($sformatf("%s: LANES reads %0d, the cases were made for %0d", label, value, data));
        end
      end
      OP_STREAM: begin
        chip_limit = int'(data);
      end
      OP_MEASURE_START: begin
        for (int user = 0; user < MAX_USERS; user++) begin
          window_outputs[user] = 0;
        end
        measure_count = 0;
        measure_start_cycle = core_cycle;
        measuring = 1'b1;
      end
      OP_MEASURE_STOP: begin
        measuring = 1'b0;
        measure_cycles = core_cycle - measure_start_cycle;
        measured_outputs = measure_count;
        check_window();
      end
      OP_MIN_COUNT: begin
        if (segment_matched[address[2:0]] < int'(data)) begin
          fail($sformatf("%s: user %0d delivered %0d outputs of segment %0d, expected at least %0d",
                         label, address, segment_matched[address[2:0]], segment, data));
        end
      end
      OP_RESET: begin
        if (address[RESET_CORE]) begin
          segment_first_chip = int'(aux);
          chip_limit = int'(aux);
        end
        pulse_resets(address[RESET_CORE], address[RESET_CFG], real'(data) / 1000.0);
      end
      OP_DRAIN: begin
        drain(int'(data), label);
      end
      OP_SWEEP: begin
        sweep(address[SWEEP_READ], address[RESET_CORE], address[RESET_CFG], int'(data),
              int'(aux[15:0]), int'(aux[31:16]));
      end
      OP_CAPTURE_RESET: begin
        capture_reset_case(int'(data), int'(aux));
      end
      OP_END: begin
        end_of_run();
      end
      default: begin
        fail($sformatf("%s: unknown operation %02h", label, operation));
      end
    endcase
  endtask

  function automatic int solve_key(input int part, input int user, input int order);
    return (part * MAX_USERS + user) * MAX_SOLVES + order;
  endfunction

  // Files a SOLVE_CYCLES reading under its segment, user and solve
  function automatic void record_solve(input logic [7:0] address, input int part, input int order,
                                       input int slot, input logic [31:0] value, input string label);
    int user;
    int key;
    user = int'(address[7:4]) - 1;
    if (address < 8'h10 || address[3:0] != 4'd5 || user >= MAX_USERS) begin
      fail($sformatf("%s: %02h is no SOLVE_CYCLES address", label, address));
    end else if (part != segment || order >= MAX_SOLVES) begin
      fail($sformatf("%s: reading of solve %0d in segment %0d, but the block is in segment %0d", label,
                     order, part, segment));
    end else begin
      key = solve_key(part, user, order);
      if (key < last_solve[user]) begin
        fail($sformatf("%s: user %0d solve %0d of segment %0d read after a later solve", label, user,
                       order, part));
      end
      last_solve[user] = key;
      solve_value[key] = int'(value);
      solve_slot[key] = slot;
    end
  endfunction

  // Every declared solve has a reading, and every reading a declared solve
  function automatic void check_solves();
    string listing [MAX_USERS];
    int    part;
    int    user;
    int    order;
    int    declared;
    if (!solves_listed) begin
      fail("the script declares no solves");
      return;
    end
    foreach (solves_declared[group]) begin
      for (order = 0; order < solves_declared[group]; order++) begin
        if (!solve_value.exists(solve_key(group / MAX_USERS, group % MAX_USERS, order))) begin
          fail($sformatf("user %0d solve %0d of segment %0d has no SOLVE_CYCLES reading", group % MAX_USERS,
                         order, group / MAX_USERS));
        end
      end
    end
    foreach (solve_value[key]) begin
      part = key / (MAX_USERS * MAX_SOLVES);
      user = (key / MAX_SOLVES) % MAX_USERS;
      order = key % MAX_SOLVES;
      declared = solves_declared.exists(key / MAX_SOLVES) ? solves_declared[key / MAX_SOLVES] : 0;
      if (order >= declared) begin
        fail($sformatf("user %0d SOLVE_CYCLES read for solve %0d of segment %0d, which has %0d solves",
                       user, order, part, declared));
      end
      listing[user] = $sformatf("%s %0d.%0d:%0d", listing[user], part, solve_slot[key], solve_value[key]);
    end
    foreach (listing[index]) begin
      if (listing[index] != "") begin
        $display("user %0d SOLVE_CYCLES by segment.slot:%s", index, listing[index]);
      end
    end
  endfunction

  // Waits for the end of the stream and the outputs of the current segment
  task automatic drain(input int chips, input string label);
    int left;
    int first_left;
    while (chips_driven < chip_limit && chips_driven < chip_count) begin
      @(posedge clk_core);
    end
    for (int chip = 0; chip < chips; chip++) begin
      repeat (CHIP_CYCLES) @(posedge clk_core);
    end
    for (int user = 0; user < MAX_USERS; user++) begin
      left = 0;
      first_left = user_head[user];
      for (int index = user_head[user]; index >= 0; index = expect_next[index]) begin
        if (int'(expect_memory[index][26:24]) == segment) begin
          left++;
        end
      end
      if (left > 0) begin
        fail($sformatf("%s: user %0d is missing %0d outputs of segment %0d after %0d delivered, the first is entry %0d",
                       label, user, left, segment, segment_matched[user], first_left));
      end
    end
  endtask

  task automatic end_of_run();
    int          left;
    logic [31:0] status;

    // Queue overflow
    read_register(ADDRESS_STATUS, status);
    if (status[1]) begin
      fail("STATUS.OVERFLOW is set at the end of the run");
    end

    left = 0;
    for (int user = 0; user < MAX_USERS; user++) begin
      for (int index = user_head[user]; index >= 0; index = expect_next[index]) begin
        left++;
      end
    end
    if (left > 0) begin
      fail($sformatf("%0d expected outputs never delivered", left));
    end
    if (lanes_read < 0) begin
      fail("LANES never read in this run");
    end
    check_solves();
    if (solve_reads == 0) begin
      fail("no SOLVE_CYCLES read in this run");
    end else begin
      if (latency_register >= 0 && latency_register != solve_reference) begin
        fail($sformatf("SOLVER_LATENCY reads %0d but SOLVE_CYCLES reads %0d", latency_register,
                       solve_reference));
      end
      for (int user = 0; user < case_lanes; user++) begin
        if (!solve_users[user]) begin
          fail($sformatf("no SOLVE_CYCLES read of user %0d in this run", user));
        end
      end
      $display("FIGURE solver_latency %0d", solve_reference);
    end
    if (measure_cycles > 0) begin
      if (lanes_read <= 0) begin
        fail("throughput measured without LANES");
      end
      $display("measured %0d outputs in %0d cycles", measured_outputs, measure_cycles);
      $display("FIGURE eq_mcps %0.4f", real'(measured_outputs) * 1000.0 /
                                        (real'(measure_cycles) * period_ns));
      $display("FIGURE eq_lanes %0d", lanes_read);
    end

    // The power figure of the level is taken from the workload, so it must
    // keep every lane busy for most of the run.
    if (test_name == "workload") begin
      if (measure_cycles == 0) begin
        fail("workload: no measured window");
      end
      check_occupancy();
    end
    finish_run();
  endtask

  // MAIN SEQUENCE
  initial begin
    #0;
    load_vectors();

    // Both resets from a falling edge, so that asynchronous resets act at once
    #1.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #1.0;
    outputs_armed = 1'b1;
    #(clear_of_edges($realtime + 2.0 * min_reset_ns) - $realtime);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);

    for (int line = 0; line < script_count; line++) begin
      run_line(line);
    end
    fail("script ended without END");
    finish_run();
  end

  // WATCHDOG
  initial begin
    #10.0;
    if (watchdog_us <= 0) begin
      fail("script has no INFO line with a watchdog limit");
      finish_run();
    end
    #(real'(watchdog_us) * 1000.0);
    fail($sformatf("watchdog after %0d us", watchdog_us));
    finish_run();
  end

endmodule
