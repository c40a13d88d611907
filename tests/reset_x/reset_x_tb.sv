`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.138;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int SYNC_STAGES = 2;
  localparam int REPORTED = 5;  // unknown values printed per output

  // DUT
  // Data inputs are left unknown, because each is read only with its
  // qualifier: chip_data and chip_slot with chip_valid, cfg_we, cfg_addr and
  // cfg_wdata with cfg_req, scan_in with scan_en.
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_cfg_n = 1'bx;
  logic [31:0] chip_data = 'x;
  logic        chip_valid = 1'b0;
  logic        chip_slot = 1'bx;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'bx;
  logic [7:0]  cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic [7:0]  scan_in = 'x;
  wire         eq_valid;
  wire  [2:0]  eq_user;
  wire  [9:0]  eq_i;
  wire  [9:0]  eq_q;
  wire         eq_slot;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [7:0]  scan_out;

  `DUT dut (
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
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real cfg_phase_ns;

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    if ($value$plusargs("cfg_phase_ps=%f", cfg_phase_ns)) cfg_phase_ns = cfg_phase_ns / 1000.0;
    else cfg_phase_ns = 0.0;
    #(cfg_phase_ns);
    forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
  end

  // CHECKS
  // Each domain is checked from the rising edge at which its reset
  // synchronizer releases. eq_i and eq_q may be unknown while eq_valid is 0,
  // cfg_rdata while cfg_ack is 0.
  typedef enum int {
    EQ_VALID, EQ_SLOT, EQ_USER, EQ_I, EQ_Q, CFG_ACK, CFG_RDATA, SCAN_OUT, OUTPUTS
  } output_index;
  string names [OUTPUTS] = '{
    "eq_valid", "eq_slot", "eq_user", "eq_i", "eq_q", "cfg_ack", "cfg_rdata", "scan_out"
  };
  bit core_checking = 0;
  bit cfg_checking = 0;
  int core_samples = 0;
  int cfg_samples = 0;
  int valid_cycles = 0;
  int unknown [OUTPUTS];

  function automatic void note(output_index index, logic [31:0] value, bit known);
    if (!known) begin
      unknown[index]++;
      if (unknown[index] <= REPORTED)
        $display("UNKNOWN %s = %0b at %.3f ns", names[index], value, $realtime);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_samples++;
      note(EQ_VALID, eq_valid, !$isunknown(eq_valid));
      note(EQ_SLOT, eq_slot, !$isunknown(eq_slot));
      note(EQ_USER, eq_user, !$isunknown(eq_user));
      note(EQ_I, eq_i, eq_valid !== 1'b1 || !$isunknown(eq_i));
      note(EQ_Q, eq_q, eq_valid !== 1'b1 || !$isunknown(eq_q));
      note(SCAN_OUT, scan_out, !$isunknown(scan_out));
      if (eq_valid === 1'b1) valid_cycles++;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_checking) begin
      cfg_samples++;
      note(CFG_ACK, cfg_ack, !$isunknown(cfg_ack));
      note(CFG_RDATA, cfg_rdata, cfg_ack !== 1'b1 || !$isunknown(cfg_rdata));
      note(SCAN_OUT, scan_out, !$isunknown(scan_out));
    end
  end

  // REGISTER READ-BACK
  // A register without reset that no port shows while the block is idle
  // (a user's enable, for one) is unknown only in its read data.
  localparam int USER_REGISTERS = 8;
  localparam int ACK_CYCLES = 64;  // clk_cfg cycles to wait for cfg_ack
  int reads = 0;
  int missing_acks = 0;

  task automatic cfg_read(logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    @(negedge clk_cfg);
    cfg_addr = address;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    acknowledged = 0;
    data = 'x;
    repeat (ACK_CYCLES) begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        acknowledged = 1;
        data = cfg_rdata;
        if ($isunknown(data)) $display("UNKNOWN read of address %02h = %h", address, data);
        break;
      end
    end
    cfg_req = 1'b0;
    reads++;
    if (!acknowledged) begin
      missing_acks++;
      $display("NO ACK for a read of address %02h", address);
      return;
    end
    repeat (ACK_CYCLES) begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b0) break;
    end
    cfg_addr = 'x;
    cfg_we = 1'bx;
  endtask

  // RESET FROM AN UNKNOWN STATE
  real reset_ns;
  int core_cycles;

  initial begin
    bit failed;

    if (!$value$plusargs("core_cycles=%d", core_cycles)) core_cycles = 400;
    reset_ns = CORE_RESET_CYCLES * CORE_PERIOD_NS;
    if (CFG_RESET_CYCLES * CFG_PERIOD_NS > reset_ns) reset_ns = CFG_RESET_CYCLES * CFG_PERIOD_NS;

    #2.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("reset asserted for %.3f ns, released at %.3f ns", reset_ns, $realtime);

    fork
      begin
        repeat (SYNC_STAGES) @(posedge clk_core);
        core_checking = 1;
      end
      begin
        repeat (SYNC_STAGES) @(posedge clk_cfg);
        cfg_checking = 1;
      end
    join

    repeat (core_cycles) @(posedge clk_core);

    // Global registers, then those of every user that LANES gives
    begin
      logic [31:0] data;
      logic [31:0] lanes;
      int users;
      for (int address = 0; address <= 5; address++) begin
        cfg_read(8'(address), data);
        if (address == 1) lanes = data;
      end
      users = $isunknown(lanes) || lanes > 8 ? 8 : int'(lanes);
      for (int user = 0; user < users; user++)
        for (int index = 0; index < USER_REGISTERS; index++) cfg_read(8'(16 + 16 * user + index), data);
    end

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %-10s unknown in %0d samples", names[index], unknown[index]);
      if (unknown[index] != 0) failed = 1;
    end
    $display("samples %0d clk_core, %0d clk_cfg; eq_valid high in %0d", core_samples, cfg_samples,
             valid_cycles);
    $display("registers read %0d, without cfg_ack %0d", reads, missing_acks);
    if (core_samples < core_cycles || cfg_samples < core_cycles * CORE_PERIOD_NS / CFG_PERIOD_NS - 2)
      failed = 1;
    if (reads < 6 + 2 * USER_REGISTERS || missing_acks != 0) failed = 1;
    if (failed) $display("RESET X FAIL");
    else $display("RESET X PASS");
    $finish;
  end

endmodule
