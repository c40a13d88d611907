// Body shared by both equalizer tops, so that both levels give their registers the same names.
  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;

  teq_reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  teq_reset_sync u_reset_cfg (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_n)
  );

  // Chains are stitched by the flow
  assign scan_out = 8'b0;

  // CHIP INPUT
  logic [31:0] chip_word;
  logic        chip_strobe;
  logic        chip_slot_mark;

  teq_chip_input u_chip_input (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .chip_data  (chip_data),
    .chip_valid (chip_valid),
    .chip_slot  (chip_slot),
    .chip_word  (chip_word),
    .chip_strobe(chip_strobe),
    .chip_mark  (chip_slot_mark)
  );

  // CHIP BUFFER
  logic [11:0] write_count;
  logic        fir_read_request;
  logic [10:0] fir_read_address;
  logic        fir_read_grant;
  logic        fir_read_valid;
  logic [63:0] fir_read_data;
  logic        estimator_read_request;
  logic [10:0] estimator_read_address;
  logic        estimator_read_grant;
  logic        estimator_read_valid;
  logic [63:0] estimator_read_data;

  teq_chip_buffer u_chip_buffer (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .write_strobe          (chip_strobe),
    .write_word            (chip_word),
    .write_count           (write_count),
    .fir_read_request      (fir_read_request),
    .fir_read_address      (fir_read_address),
    .fir_read_grant        (fir_read_grant),
    .fir_read_valid        (fir_read_valid),
    .fir_read_data         (fir_read_data),
    .estimator_read_request(estimator_read_request),
    .estimator_read_address(estimator_read_address),
    .estimator_read_grant  (estimator_read_grant),
    .estimator_read_valid  (estimator_read_valid),
    .estimator_read_data   (estimator_read_data)
  );

  // REGISTERS
  logic [LANES-1:0][23:0] user_code;
  logic [LANES-1:0][15:0] user_offset;
  logic [LANES-1:0][3:0]  user_pilots;
  logic [LANES-1:0]       user_enable;
  logic [3:0]             cell_slot_value;
  logic                   cell_slot_load;
  logic                   cell_slot_pending;
  logic [3:0]             cell_slot_current;
  logic                   queue_overflow;
  logic [LANES-1:0]       estimator_active;
  logic [LANES-1:0]       fir_active;
  logic [LANES-1:0]       missed_swap;
  logic                   power_valid;
  logic [2:0]             power_user;
  logic [31:0]            late_power;
  logic [31:0]            window_power;
  logic                   solve_done;
  logic [2:0]             solve_user;
  logic                   solve_bank;
  logic [8:0]             solve_cycles;
  logic                   core_request_level;
  logic                   core_payload_we;
  logic [7:0]             core_payload_address;
  logic [31:0]            core_payload_data;
  logic                   core_done_level;
  logic [31:0]            core_read_data;

  teq_registers #(.LANES(LANES)) u_registers (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .request_level    (core_request_level),
    .payload_we       (core_payload_we),
    .payload_address  (core_payload_address),
    .payload_data     (core_payload_data),
    .done_level       (core_done_level),
    .read_data        (core_read_data),
    .user_code        (user_code),
    .user_offset      (user_offset),
    .user_pilots      (user_pilots),
    .user_enable      (user_enable),
    .cell_slot_value  (cell_slot_value),
    .cell_slot_load   (cell_slot_load),
    .cell_slot_pending(cell_slot_pending),
    .cell_slot_current(cell_slot_current),
    .queue_overflow   (queue_overflow),
    .estimator_active (estimator_active),
    .fir_active       (fir_active),
    .missed_swap      (missed_swap),
    .power_valid      (power_valid),
    .power_user       (power_user),
    .late_power       (late_power),
    .window_power     (window_power),
    .solve_done       (solve_done),
    .solve_user       (solve_user),
    .solve_cycles     (solve_cycles)
  );

  teq_cfg_port u_cfg_port (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .core_rst_n     (rst_core_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request_level  (core_request_level),
    .payload_we     (core_payload_we),
    .payload_address(core_payload_address),
    .payload_data   (core_payload_data),
    .done_level     (core_done_level),
    .core_read_data (core_read_data)
  );

  // SCHEDULER
  logic                   request_valid;
  logic                   request_ready;
  logic [2:0]             request_user;
  logic [11:0]            request_start;
  logic [3:0]             request_slot;
  logic                   request_bank;
  logic [3:0]             request_pilots;
  logic [23:0]            request_code;
  logic [LANES-1:0]       event_valid;
  logic [LANES-1:0][11:0] event_start;
  logic [LANES-1:0]       event_bank;
  logic [LANES-1:0]       event_first;
  logic [LANES-1:0]       event_last;
  logic [LANES-1:0]       event_pop;

  teq_scheduler #(.LANES(LANES)) u_scheduler (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .chip_strobe      (chip_strobe),
    .chip_mark        (chip_slot_mark),
    .chip_address     (write_count),
    .user_code        (user_code),
    .user_offset      (user_offset),
    .user_pilots      (user_pilots),
    .user_enable      (user_enable),
    .cell_slot_value  (cell_slot_value),
    .cell_slot_load   (cell_slot_load),
    .cell_slot_pending(cell_slot_pending),
    .cell_slot_current(cell_slot_current),
    .queue_overflow   (queue_overflow),
    .estimator_active (estimator_active),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_user     (request_user),
    .request_start    (request_start),
    .request_slot     (request_slot),
    .request_bank     (request_bank),
    .request_pilots   (request_pilots),
    .request_code     (request_code),
    .event_valid      (event_valid),
    .event_start      (event_start),
    .event_bank       (event_bank),
    .event_first      (event_first),
    .event_last       (event_last),
    .event_pop        (event_pop)
  );

  // PILOT ESTIMATOR
  logic        estimate_valid;
  logic        estimate_first;
  logic [11:0] estimate0_re;
  logic [11:0] estimate0_im;
  logic [11:0] estimate1_re;
  logic [11:0] estimate1_im;
  logic [2:0]  estimate_user;
  logic        estimate_bank;
  logic [3:0]  estimate_exponent;
  logic [3:0]  estimate_pilots;
  logic [23:0] estimate_noise;

  teq_estimator #(.LANES(LANES)) u_estimator (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_user     (request_user),
    .request_start    (request_start),
    .request_slot     (request_slot),
    .request_bank     (request_bank),
    .request_pilots   (request_pilots),
    .request_code     (request_code),
    .read_request     (estimator_read_request),
    .read_address     (estimator_read_address),
    .read_grant       (estimator_read_grant),
    .read_valid       (estimator_read_valid),
    .read_data        (estimator_read_data),
    .estimate_valid   (estimate_valid),
    .estimate_first   (estimate_first),
    .estimate0_re     (estimate0_re),
    .estimate0_im     (estimate0_im),
    .estimate1_re     (estimate1_re),
    .estimate1_im     (estimate1_im),
    .estimate_user    (estimate_user),
    .estimate_bank    (estimate_bank),
    .estimate_exponent(estimate_exponent),
    .estimate_pilots  (estimate_pilots),
    .estimate_noise   (estimate_noise),
    .power_valid      (power_valid),
    .power_user       (power_user),
    .late_power       (late_power),
    .window_power     (window_power)
  );

  // TAP SOLVER
  logic        tap_write;
  logic [7:0]  tap_write_address;
  logic [39:0] tap_write_data;

  teq_solver u_solver (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .estimate_valid   (estimate_valid),
    .estimate_first   (estimate_first),
    .estimate0_re     (estimate0_re),
    .estimate0_im     (estimate0_im),
    .estimate1_re     (estimate1_re),
    .estimate1_im     (estimate1_im),
    .estimate_user    (estimate_user),
    .estimate_bank    (estimate_bank),
    .estimate_exponent(estimate_exponent),
    .estimate_pilots  (estimate_pilots),
    .estimate_noise   (estimate_noise),
    .tap_write        (tap_write),
    .tap_write_address(tap_write_address),
    .tap_write_data   (tap_write_data),
    .solve_done       (solve_done),
    .solve_user       (solve_user),
    .solve_bank       (solve_bank),
    .solve_cycles     (solve_cycles)
  );

  // TAP STORE
  logic                   tap_read_request;
  logic [7:0]             tap_read_address;
  logic                   tap_read_grant;
  logic                   tap_read_valid;
  logic [39:0]            tap_read_data;
  logic [LANES-1:0][1:0]  tap_set_written;
  logic                   tap_set_clear;
  logic [$clog2(LANES)-1:0] tap_set_clear_user;
  logic                   tap_set_clear_bank;

  teq_tap_store #(.LANES(LANES)) u_tap_store (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .write_strobe      (tap_write),
    .write_address     (tap_write_address),
    .write_data        (tap_write_data),
    .solve_done        (solve_done),
    .solve_user        (solve_user),
    .solve_bank        (solve_bank),
    .read_request      (tap_read_request),
    .read_address      (tap_read_address),
    .read_grant        (tap_read_grant),
    .read_valid        (tap_read_valid),
    .read_data         (tap_read_data),
    .set_written       (tap_set_written),
    .set_clear         (tap_set_clear),
    .set_clear_user    (tap_set_clear_user),
    .set_clear_bank    (tap_set_clear_bank)
  );

  // FIR
  logic                   frame_done;
  logic [LANES-1:0][9:0]  lane_i;
  logic [LANES-1:0][9:0]  lane_q;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_slot;

  teq_fir #(.LANES(LANES)) u_fir (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .write_count       (write_count),
    .read_request      (fir_read_request),
    .read_address      (fir_read_address),
    .read_grant        (fir_read_grant),
    .read_valid        (fir_read_valid),
    .read_data         (fir_read_data),
    .event_valid       (event_valid),
    .event_start       (event_start),
    .event_bank        (event_bank),
    .event_first       (event_first),
    .event_last        (event_last),
    .event_pop         (event_pop),
    .tap_read_request  (tap_read_request),
    .tap_read_address  (tap_read_address),
    .tap_read_grant    (tap_read_grant),
    .tap_read_valid    (tap_read_valid),
    .tap_read_data     (tap_read_data),
    .tap_set_written   (tap_set_written),
    .tap_set_clear     (tap_set_clear),
    .tap_set_clear_user(tap_set_clear_user),
    .tap_set_clear_bank(tap_set_clear_bank),
    .fir_active        (fir_active),
    .missed_swap       (missed_swap),
    .frame_done        (frame_done),
    .lane_i            (lane_i),
    .lane_q            (lane_q),
    .lane_valid        (lane_valid),
    .lane_slot         (lane_slot)
  );

  // OUTPUT
  teq_output #(.LANES(LANES)) u_output (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .frame_done(frame_done),
    .lane_i    (lane_i),
    .lane_q    (lane_q),
    .lane_valid(lane_valid),
    .lane_slot (lane_slot),
    .eq_valid  (eq_valid),
    .eq_user   (eq_user),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .eq_slot   (eq_slot)
  );

  // Inputs used only once the flow inserts scan
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
