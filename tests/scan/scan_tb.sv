`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_EDGES = 32768;
  localparam int EXTRA = 64;
  localparam int REPORTED = 5;  // mismatches printed per chain

  // DUT
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         eq_valid;
  wire  [2:0]  eq_user;
  wire  [9:0]  eq_i;
  wire  [9:0]  eq_q;
  wire         eq_slot;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  `DUT dut (
    .clk_core  (clk_core),
    .clk_cfg   (clk_cfg),
    .rst_core_n(1'b1),
    .rst_cfg_n (1'b1),
    .chip_data (32'b0),
    .chip_valid(1'b0),
    .chip_slot (1'b0),
    .eq_valid  (eq_valid),
    .eq_user   (eq_user),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .eq_slot   (eq_slot),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (8'b0),
    .cfg_wdata (32'b0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT CLOCKS
  always #20 begin
    clk_core = ~clk_core;
    clk_cfg = ~clk_cfg;
  end

  // CHAIN TABLE
  logic [31:0] table_words [2 * CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          longest;

  // Bit driven into each chain before each rising edge, and the one edge
  // that captures
  logic        driven [CHAINS][MAX_EDGES];
  logic [31:0] pattern [CHAINS];
  int          capture_edge = -1;

  int checked [CHAINS];
  int mismatches [CHAINS];
  int captured_changes [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] state;
    state = pattern[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern[chain] = state;
    return state[0];
  endfunction

  // Runs from one falling edge to the next. The sample taken before rising
  // edge n shows the bit driven at edge n - length, when every edge between
  // them shifted.
  task automatic cycle(int edge_index, logic shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      logic expected;
      source = edge_index - length[chain];
      if (source >= 0) begin
        expected = driven[chain][source] ^ inverted[chain];
        if (capture_edge < source || capture_edge >= edge_index) begin
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED)
              $display("MISMATCH chain %0d before edge %0d: scan_out %b, expected %b from edge %0d",
                       chain, edge_index, scan_out[chain], expected, source);
          end
        end else if (scan_out[chain] !== expected) begin
          captured_changes[chain]++;
        end
      end
      driven[chain][edge_index] = next_bit(chain);
      scan_in[chain] = driven[chain][edge_index];
    end
    scan_en = shift;
    @(negedge clk_core);
  endtask

  initial begin
    string table_path;
    int seed;
    bit failed;
    int edge_index;

    if (!$value$plusargs("chains=%s", table_path)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(table_path, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[2 * chain];
      inverted[chain] = table_words[2 * chain + 1][0];
      pattern[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
      if (length[chain] < 1) $fatal(1, "chain %0d has no length", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    if (4 * longest + 2 * EXTRA + 1 > MAX_EDGES) $fatal(1, "chains longer than the bench allows");

    @(negedge clk_core);

    // LOAD AND FLUSH
    // Each pass shows every chain at least a full chain of pattern bits.
    edge_index = 0;
    repeat (2 * longest + EXTRA) begin
      cycle(edge_index, 1'b1);
      edge_index++;
    end

    // CAPTURE
    capture_edge = edge_index;
    cycle(edge_index, 1'b0);
    edge_index++;

    // UNLOAD AND FLUSH
    repeat (2 * longest + EXTRA) begin
      cycle(edge_index, 1'b1);
      edge_index++;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %0d  checked %0d  mismatches %0d  captured bits unlike a shift %0d",
               chain, length[chain], checked[chain], mismatches[chain], captured_changes[chain]);
      // A capture that changes nothing means scan_en did not reach the chain
      if (mismatches[chain] != 0 || captured_changes[chain] == 0 || checked[chain] < 2 * longest)
        failed = 1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
