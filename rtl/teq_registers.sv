// Register file and the core side of the register port.
module teq_registers
  import teq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // REGISTER PORT
  input  logic                   request_level,
  input  logic                   payload_we,
  input  logic [7:0]             payload_address,
  input  logic [31:0]            payload_data,
  output logic                   done_level,
  output logic [31:0]            read_data,

  // USER SETTINGS
  output logic [LANES-1:0][23:0] user_code,
  output logic [LANES-1:0][15:0] user_offset,
  output logic [LANES-1:0][3:0]  user_pilots,
  output logic [LANES-1:0]       user_enable,

  // CELL TIMING
  output logic [3:0]             cell_slot_value,
  output logic                   cell_slot_load,
  input  logic                   cell_slot_pending,
  input  logic [3:0]             cell_slot_current,

  // STATUS SOURCES
  input  logic [LANES-1:0]       estimator_active,
  input  logic [LANES-1:0]       fir_active,
  input  logic [LANES-1:0]       missed_swap,
  input  logic                   power_valid,
  input  logic [2:0]             power_user,
  input  logic [31:0]            late_power,
  input  logic [31:0]            window_power,
  input  logic                   solve_done,
  input  logic [2:0]             solve_user,
  input  logic [8:0]             solve_cycles,
  input  logic                   queue_overflow
);

  localparam logic [31:0] IDENTIFIER = 32'h5445_5131;
  localparam logic [15:0] LAST_OFFSET = 16'(FRAME_CHIPS - 1);

  // REQUEST SYNCHRONIZER
  logic request_synced;

  teq_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request_level),
    .data_out(request_synced)
  );

  // The payload is stable while the synchronized request is high, so it is
  // used directly in the access cycle.
  logic access;
  logic write_access;

  assign access = request_synced & ~done_level;
  assign write_access = access & payload_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_level <= 1'b0;
    end else if (access) begin
      done_level <= 1'b1;
    end else if (!request_synced) begin
      done_level <= 1'b0;
    end
  end

  // ADDRESS DECODE
  logic [3:0]       page;
  logic [3:0]       index;
  logic [2:0]       field;
  logic             global_select;
  logic             global_defined;
  logic [LANES-1:0] user_select;
  logic             address_defined;

  assign page = payload_address[7:4];
  assign index = payload_address[3:0];
  assign field = payload_address[2:0];
  assign global_select = page == 4'd0;
  assign global_defined = global_select & (index <= 4'd5);

  for (genvar u = 0; u < LANES; u++) begin : g_select
    assign user_select[u] = (page == 4'(u + 1)) & ~index[3];
  end

  assign address_defined = global_defined | (|user_select);

  // GLOBAL REGISTERS
  logic [LANES-1:0] busy;
  logic [LANES-1:0] settings_open;
  logic             write_cell_slot;
  logic             write_status;
  logic             cell_slot_legal;
  logic             status_reject;
  logic             status_rejected;

  assign write_cell_slot = write_access & global_select & (index == 4'd4);
  assign write_status = write_access & global_select & (index == 4'd5);
  // The cell position may jump only while every user is idle
  assign cell_slot_legal = (payload_data[3:0] != 4'd15) & (&settings_open);
  assign cell_slot_load = write_cell_slot & cell_slot_legal;
  assign cell_slot_value = payload_data[3:0];
  assign status_reject = (write_access & ~address_defined) | (write_cell_slot & ~cell_slot_legal);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_rejected <= 1'b0;
    end else if (status_reject) begin
      status_rejected <= 1'b1;
    end else if (write_status && payload_data[0]) begin
      status_rejected <= 1'b0;
    end
  end

  // USER REGISTERS
  logic                   offset_legal;
  logic                   pilots_legal;
  logic [LANES-1:0]       flag_missed;
  logic [LANES-1:0]       flag_rejected;
  logic [LANES-1:0][8:0]  user_solve_cycles;
  logic [LANES-1:0][31:0] user_late_power;
  logic [LANES-1:0][31:0] user_window_power;

  assign offset_legal = payload_data[15:0] <= LAST_OFFSET;
  assign pilots_legal = (payload_data[3:0] >= 4'd3) & (payload_data[3:0] <= 4'd8);

  for (genvar u = 0; u < LANES; u++) begin : g_user
    logic write_code;
    logic write_offset;
    logic write_pilots;
    logic write_control;
    logic write_flags;
    logic enable_change;
    logic accept_code;
    logic accept_offset;
    logic accept_pilots;
    logic accept_control;
    logic reject;

    assign busy[u] = user_enable[u] ^ fir_active[u];
    assign settings_open[u] = ~user_enable[u] & ~fir_active[u] & ~estimator_active[u];

    assign write_code = write_access & user_select[u] & (field == 3'd0);
    assign write_offset = write_access & user_select[u] & (field == 3'd1);
    assign write_pilots = write_access & user_select[u] & (field == 3'd2);
    assign write_control = write_access & user_select[u] & (field == 3'd3);
    assign write_flags = write_access & user_select[u] & (field == 3'd4);
    assign enable_change = write_control & (payload_data[0] != user_enable[u]);

    assign accept_code = write_code & settings_open[u];
    assign accept_offset = write_offset & settings_open[u] & offset_legal;
    assign accept_pilots = write_pilots & settings_open[u] & pilots_legal;
    assign accept_control = enable_change & ~busy[u] & ~(payload_data[0] & cell_slot_pending);
    assign reject = (write_code & ~accept_code)
                  | (write_offset & ~accept_offset)
                  | (write_pilots & ~accept_pilots)
                  | (enable_change & ~accept_control);

    // Settings
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        user_code[u] <= '0;
        user_offset[u] <= '0;
        user_pilots[u] <= 4'd8;
        user_enable[u] <= 1'b0;
      end else begin
        if (accept_code) begin
          user_code[u] <= payload_data[23:0];
        end
        if (accept_offset) begin
          user_offset[u] <= payload_data[15:0];
        end
        if (accept_pilots) begin
          user_pilots[u] <= payload_data[3:0];
        end
        if (accept_control) begin
          user_enable[u] <= payload_data[0];
        end
      end
    end

    // Flags, where a new event wins over a clear in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flag_missed[u] <= 1'b0;
        flag_rejected[u] <= 1'b0;
      end else begin
        if (missed_swap[u]) begin
          flag_missed[u] <= 1'b1;
        end else if (write_flags && payload_data[0]) begin
          flag_missed[u] <= 1'b0;
        end
        if (reject) begin
          flag_rejected[u] <= 1'b1;
        end else if (write_flags && payload_data[1]) begin
          flag_rejected[u] <= 1'b0;
        end
      end
    end

    // Measurements
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        user_solve_cycles[u] <= '0;
        user_late_power[u] <= '0;
        user_window_power[u] <= '0;
      end else begin
        if (solve_done && solve_user == 3'(u)) begin
          user_solve_cycles[u] <= solve_cycles;
        end
        if (power_valid && power_user == 3'(u)) begin
          user_late_power[u] <= late_power;
          user_window_power[u] <= window_power;
        end
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (global_select) begin
      case (index)
        4'd0: read_value = IDENTIFIER;
        4'd1: read_value = 32'(LANES);
        4'd2: read_value = 32'(SOLVER_LATENCY);
        4'd3: read_value = 32'(LAG);
        4'd4: read_value = {27'd0, cell_slot_pending, cell_slot_current};
        4'd5: read_value = {30'd0, queue_overflow, status_rejected};
        default: read_value = '0;
      endcase
    end
    for (int u = 0; u < LANES; u++) begin
      if (user_select[u]) begin
        case (field)
          3'd0: read_value = {8'd0, user_code[u]};
          3'd1: read_value = {16'd0, user_offset[u]};
          3'd2: read_value = {28'd0, user_pilots[u]};
          3'd3: read_value = {28'd0, fir_active[u], estimator_active[u], busy[u], user_enable[u]};
          3'd4: read_value = {30'd0, flag_rejected[u], flag_missed[u]};
          3'd5: read_value = {23'd0, user_solve_cycles[u]};
          3'd6: read_value = user_late_power[u];
          default: read_value = user_window_power[u];
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (access) begin
      read_data <= read_value;
    end
  end

endmodule
