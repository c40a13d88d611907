// Tap solver: 32-point transforms, per-bin weights and the 12-tap window of both antennas.
module teq_solver
  import teq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        estimate_valid,
  input  logic        estimate_first,
  input  logic [11:0] estimate0_re,
  input  logic [11:0] estimate0_im,
  input  logic [11:0] estimate1_re,
  input  logic [11:0] estimate1_im,
  input  logic [2:0]  estimate_user,
  input  logic        estimate_bank,
  input  logic [3:0]  estimate_exponent,
  input  logic [3:0]  estimate_pilots,
  input  logic [23:0] estimate_noise,
  output logic        tap_write,
  output logic [7:0]  tap_write_address,
  output logic [39:0] tap_write_data,
  output logic        solve_done,
  output logic [2:0]  solve_user,
  output logic        solve_bank,
  output logic [8:0]  solve_cycles
);

  // CONTROL
  logic        active;
  logic [3:0]  exponent;
  logic [3:0]  pilots;
  logic [23:0] noise;
  logic [3:0]  read_address0;
  logic [3:0]  read_address1;
  logic        read_swap;
  logic [3:0]  twiddle_index;
  logic        inverse;
  logic        write_enable0;
  logic        write_enable1;
  logic [3:0]  write_address0;
  logic [3:0]  write_address1;
  logic        write_swap;
  logic [1:0]  write_source;

  teq_solver_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .estimate_valid   (estimate_valid),
    .estimate_first   (estimate_first),
    .estimate_user    (estimate_user),
    .estimate_bank    (estimate_bank),
    .estimate_exponent(estimate_exponent),
    .estimate_pilots  (estimate_pilots),
    .estimate_noise   (estimate_noise),
    .active           (active),
    .exponent         (exponent),
    .pilots           (pilots),
    .noise            (noise),
    .read_address0    (read_address0),
    .read_address1    (read_address1),
    .read_swap        (read_swap),
    .twiddle_index    (twiddle_index),
    .inverse          (inverse),
    .write_enable0    (write_enable0),
    .write_enable1    (write_enable1),
    .write_address0   (write_address0),
    .write_address1   (write_address1),
    .write_swap       (write_swap),
    .write_source     (write_source),
    .tap_write        (tap_write),
    .tap_write_address(tap_write_address),
    .solve_done       (solve_done),
    .solve_user       (solve_user),
    .solve_bank       (solve_bank),
    .solve_cycles     (solve_cycles)
  );

  // CLOCK GATE
  // The datapath is clocked only while a solve runs. The control stays on
  // the free clock so that it sees the first estimate.
  logic gated_clk;

  teq_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_mode),
    .gated_clk  (gated_clk)
  );

  // ARRAYS AND BUTTERFLIES
  logic [1:0][23:0] estimate;
  logic [1:0][23:0] bank0_read;
  logic [1:0][23:0] bank1_read;
  logic [1:0][23:0] first_read;
  logic [1:0][23:0] second_read;
  logic [1:0][23:0] butterfly_bank0;
  logic [1:0][23:0] butterfly_bank1;
  logic [1:0][23:0] weight;
  logic [1:0][23:0] load_bank0;
  logic [1:0][23:0] load_bank1;
  logic [1:0][23:0] bank0_write;
  logic [1:0][23:0] bank1_write;

  assign estimate[0] = {estimate0_im, estimate0_re};
  assign estimate[1] = {estimate1_im, estimate1_re};

  // Write sources: 0 estimate and zero, 1 butterfly results in bank order,
  // 2 a weight, which only the enabled bank takes
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    assign first_read[antenna] = read_swap ? bank1_read[antenna] : bank0_read[antenna];
    assign second_read[antenna] = read_swap ? bank0_read[antenna] : bank1_read[antenna];

    assign load_bank0[antenna] = write_swap ? 24'd0 : estimate[antenna];
    assign load_bank1[antenna] = write_swap ? estimate[antenna] : 24'd0;
    assign bank0_write[antenna] = write_source == 2'd0 ? load_bank0[antenna]
                                : write_source == 2'd1 ? butterfly_bank0[antenna] : weight[antenna];
    assign bank1_write[antenna] = write_source == 2'd0 ? load_bank1[antenna]
                                : write_source == 2'd1 ? butterfly_bank1[antenna] : weight[antenna];

    teq_solver_array u_array (
      .clk           (gated_clk),
      .write_enable0 (write_enable0),
      .write_address0(write_address0),
      .write_data0   (bank0_write[antenna]),
      .write_enable1 (write_enable1),
      .write_address1(write_address1),
      .write_data1   (bank1_write[antenna]),
      .read_address0 (read_address0),
      .read_address1 (read_address1),
      .read_data0    (bank0_read[antenna]),
      .read_data1    (bank1_read[antenna])
    );
  end

  teq_solver_butterfly u_butterfly0 (
    .clk          (gated_clk),
    .first_re     (first_read[0][11:0]),
    .first_im     (first_read[0][23:12]),
    .second_re    (second_read[0][11:0]),
    .second_im    (second_read[0][23:12]),
    .twiddle_index(twiddle_index),
    .inverse      (inverse),
    .swap         (read_swap),
    .bank0_data   (butterfly_bank0[0]),
    .bank1_data   (butterfly_bank1[0])
  );

  teq_solver_butterfly u_butterfly1 (
    .clk          (gated_clk),
    .first_re     (first_read[1][11:0]),
    .first_im     (first_read[1][23:12]),
    .second_re    (second_read[1][11:0]),
    .second_im    (second_read[1][23:12]),
    .twiddle_index(twiddle_index),
    .inverse      (inverse),
    .swap         (read_swap),
    .bank0_data   (butterfly_bank0[1]),
    .bank1_data   (butterfly_bank1[1])
  );

  // BIN UNIT
  teq_solver_bin_unit u_bin_unit (
    .clk       (gated_clk),
    .bin0_re   (first_read[0][11:0]),
    .bin0_im   (first_read[0][23:12]),
    .bin1_re   (first_read[1][11:0]),
    .bin1_im   (first_read[1][23:12]),
    .reread0_re(second_read[0][11:0]),
    .reread0_im(second_read[0][23:12]),
    .reread1_re(second_read[1][11:0]),
    .reread1_im(second_read[1][23:12]),
    .noise     (noise),
    .exponent  (exponent),
    .pilots    (pilots),
    .weight0_re(weight[0][11:0]),
    .weight0_im(weight[0][23:12]),
    .weight1_re(weight[1][11:0]),
    .weight1_im(weight[1][23:12])
  );

  // WINDOW
  // Each tap is the inverse output rounded by two bits and saturated to 10.
  logic [3:0][9:0] stage1_tap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_tap <= '0;
    end else begin
      stage1_tap[0] <= tap(first_read[0][11:0]);
      stage1_tap[1] <= tap(first_read[0][23:12]);
      stage1_tap[2] <= tap(first_read[1][11:0]);
      stage1_tap[3] <= tap(first_read[1][23:12]);
    end
  end

  assign tap_write_data = stage1_tap;

  function automatic logic [9:0] tap(input logic signed [11:0] value);
    logic signed [10:0] rounded;
    rounded = 11'((13'(value) + 13'sd2) >>> 2);
    if (rounded > 11'sd511) begin
      return 10'sd511;
    end
    return rounded[9:0];
  endfunction

endmodule
