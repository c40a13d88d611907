// Cell and user timing, estimator requests and FIR events.
module teq_scheduler
  import teq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // CHIP WRITER
  input  logic                   chip_strobe,
  input  logic                   chip_mark,
  input  logic [11:0]            chip_address,

  // REGISTERS
  input  logic [LANES-1:0][23:0] user_code,
  input  logic [LANES-1:0][15:0] user_offset,
  input  logic [LANES-1:0][3:0]  user_pilots,
  input  logic [LANES-1:0]       user_enable,
  input  logic [3:0]             cell_slot_value,
  input  logic                   cell_slot_load,
  output logic                   cell_slot_pending,
  output logic [3:0]             cell_slot_current,
  output logic [LANES-1:0]       estimator_active,
  output logic                   queue_overflow,

  // ESTIMATOR REQUESTS
  output logic                   request_valid,
  input  logic                   request_ready,
  output logic [2:0]             request_user,
  output logic [11:0]            request_start,
  output logic [3:0]             request_slot,
  output logic                   request_bank,
  output logic [3:0]             request_pilots,
  output logic [23:0]            request_code,

  // FIR EVENTS
  output logic [LANES-1:0]       event_valid,
  output logic [LANES-1:0][11:0] event_start,
  output logic [LANES-1:0]       event_bank,
  output logic [LANES-1:0]       event_first,
  output logic [LANES-1:0]       event_last,
  input  logic [LANES-1:0]       event_pop
);

  localparam logic [11:0] LAST_CHIP = 12'(SLOT_CHIPS - 1);
  localparam logic [3:0]  LAST_SLOT = 4'(FRAME_SLOTS - 1);

  // CELL POSITION
  logic [11:0] next_chip;               // chip in cell slot of the next chip
  logic [3:0]  next_slot;
  logic [3:0]  pending_slot;
  logic        slot_jump;
  logic [11:0] cell_chip;
  logic [3:0]  cell_slot;
  logic [15:0] cell_position;

  assign slot_jump = chip_mark & cell_slot_pending;
  assign cell_chip = slot_jump ? 12'd0 : next_chip;
  assign cell_slot = slot_jump ? pending_slot : next_slot;
  assign cell_position = {1'b0, cell_slot, 11'd0} + {3'd0, cell_slot, 9'd0} + {4'd0, cell_chip};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_chip <= '0;
      next_slot <= '0;
      cell_slot_current <= '0;
    end else if (chip_strobe) begin
      cell_slot_current <= cell_slot;
      if (cell_chip == LAST_CHIP) begin
        next_chip <= '0;
        next_slot <= (cell_slot == LAST_SLOT) ? 4'd0 : cell_slot + 4'd1;
      end else begin
        next_chip <= cell_chip + 12'd1;
        next_slot <= cell_slot;
      end
    end
  end

  // A load in the cycle of a marked chip is kept for the next marked chip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_slot_pending <= 1'b0;
      pending_slot <= '0;
    end else if (cell_slot_load) begin
      cell_slot_pending <= 1'b1;
      pending_slot <= cell_slot_value;
    end else if (chip_strobe && chip_mark) begin
      cell_slot_pending <= 1'b0;
    end
  end

  // USER TIMING
  logic [LANES-1:0]       event_push;
  logic [LANES-1:0][14:0] event_entry;
  logic [LANES-1:0]       request_push;
  logic [LANES-1:0][3:0]  user_slot;
  logic [LANES-1:0]       user_bank;

  for (genvar u = 0; u < LANES; u++) begin : g_user
    logic [11:0] user_chip;             // c of the last chip written
    logic        frame_match;
    logic        slot_end;
    logic        boundary;
    logic        pilot_end;
    logic        activate;
    logic        deactivate;
    logic        event_bank_value;

    assign frame_match = cell_position == user_offset[u];
    assign slot_end = user_chip == LAST_CHIP;
    assign boundary = frame_match | slot_end;
    assign pilot_end = ~frame_match & (user_chip == {user_pilots[u], 8'd14});
    // An enable waits for OFFSET itself, whatever the counters held before
    assign activate = ~estimator_active[u] & user_enable[u] & frame_match;
    assign deactivate = estimator_active[u] & ~user_enable[u] & boundary;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        user_chip <= '0;
        user_slot[u] <= '0;
      end else if (chip_strobe) begin
        if (frame_match) begin
          user_chip <= '0;
          user_slot[u] <= '0;
        end else if (slot_end) begin
          user_chip <= '0;
          user_slot[u] <= (user_slot[u] == LAST_SLOT) ? 4'd0 : user_slot[u] + 4'd1;
        end else begin
          user_chip <= user_chip + 12'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        estimator_active[u] <= 1'b0;
        user_bank[u] <= 1'b0;
      end else if (chip_strobe) begin
        if (activate) begin
          estimator_active[u] <= 1'b1;
          user_bank[u] <= 1'b0;
        end else if (deactivate) begin
          estimator_active[u] <= 1'b0;
        end else if (estimator_active[u] && boundary) begin
          user_bank[u] <= ~user_bank[u];
        end
      end
    end

    // Events and requests
    assign event_bank_value = activate ? 1'b0 : user_bank[u] ^ ~deactivate;
    assign event_push[u] = chip_strobe & (activate | (estimator_active[u] & boundary));
    assign event_entry[u] = {chip_address, event_bank_value, activate, deactivate};
    assign request_push[u] = chip_strobe & estimator_active[u] & pilot_end;
  end

  // REQUEST QUEUE
  // Requests of one chip are marked here and moved into the queue one per
  // cycle in user order. Chips are at least 28 cycles apart, so the slot
  // number, bank and chip address stay put until every mark has moved.
  localparam int POINTER_BITS = $clog2(LANES);

  logic [LANES-1:0]        request_mark;
  logic [LANES-1:0]        request_queued;
  logic [11:0]             request_chip;
  logic                    move;
  logic [2:0]              move_user;
  logic [11:0]             move_start;
  logic [3:0]              move_pilots;
  logic [3:0]              move_slot;
  logic                    move_bank;
  logic                    pop;
  logic [LANES-1:0][19:0]  request_entry;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [19:0]             head_entry;
  logic                    request_duplicate;

  // Lowest marked user first
  always_comb begin
    move_user = '0;
    move_pilots = '0;
    move_slot = '0;
    move_bank = 1'b0;
    for (int u = LANES - 1; u >= 0; u--) begin
      if (request_mark[u]) begin
        move_user = 3'(u);
        move_pilots = user_pilots[u];
        move_slot = user_slot[u];
        move_bank = user_bank[u];
      end
    end
  end

  assign move = |request_mark;
  assign move_start = request_chip - {move_pilots, 8'd15};
  assign pop = request_valid & request_ready;
  assign request_duplicate = |(request_push & request_queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_chip <= '0;
    end else if (chip_strobe) begin
      request_chip <= chip_address;
    end
  end

  // A user has at most one request marked or queued
  for (genvar u = 0; u < LANES; u++) begin : g_mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_mark[u] <= 1'b0;
        request_queued[u] <= 1'b0;
      end else begin
        if (request_push[u] && !request_queued[u]) begin
          request_mark[u] <= 1'b1;
          request_queued[u] <= 1'b1;
        end else begin
          if (move && move_user == 3'(u)) begin
            request_mark[u] <= 1'b0;
          end
          if (pop && request_user == 3'(u)) begin
            request_queued[u] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_entry[k] <= '0;
      end else if (move && tail == POINTER_BITS'(k)) begin
        request_entry[k] <= {move_user, move_start, move_slot, move_bank};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      request_valid <= 1'b0;
    end else begin
      if (move) begin
        tail <= (tail == POINTER_BITS'(LANES - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_BITS'(LANES - 1)) ? '0 : head + 1'b1;
      end
      if (move) begin
        request_valid <= 1'b1;
      end else if (pop) begin
        request_valid <= (head == POINTER_BITS'(LANES - 1)) ? tail != '0 : tail != head + 1'b1;
      end
    end
  end

  assign head_entry = request_entry[head];
  assign request_user = head_entry[19:17];
  assign request_start = head_entry[16:5];
  assign request_slot = head_entry[4:1];
  assign request_bank = head_entry[0];

  // Settings cannot change while the user is active or busy
  always_comb begin
    request_pilots = '0;
    request_code = '0;
    for (int u = 0; u < LANES; u++) begin
      if (request_user == 3'(u)) begin
        request_pilots = user_pilots[u];
        request_code = user_code[u];
      end
    end
  end

  // EVENT QUEUES
  logic [LANES-1:0] event_overflow;

  for (genvar u = 0; u < LANES; u++) begin : g_event
    logic [14:0] entry_head;
    logic [14:0] entry_next;
    logic [1:0]  count;
    logic        take;

    assign take = event_pop[u] & (count != 2'd0);
    assign event_overflow[u] = event_push[u] & (count == 2'd2) & ~take;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_head <= '0;
        entry_next <= '0;
      end else begin
        if (take) begin
          entry_head <= (event_push[u] && count == 2'd1) ? event_entry[u] : entry_next;
        end else if (event_push[u] && count == 2'd0) begin
          entry_head <= event_entry[u];
        end
        if (event_push[u] && (count - 2'(take)) == 2'd1) begin
          entry_next <= event_entry[u];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (!event_overflow[u]) begin
        count <= count + 2'(event_push[u]) - 2'(take);
      end
    end

    assign event_valid[u] = count != 2'd0;
    assign event_start[u] = entry_head[14:3];
    assign event_bank[u] = entry_head[2];
    assign event_first[u] = entry_head[1];
    assign event_last[u] = entry_head[0];
  end

  // DESIGN ERRORS
  // Neither queue can fill in operation within the specification, so a full
  // queue is only recorded, and the new entry is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_overflow <= 1'b0;
    end else if (request_duplicate || (|event_overflow)) begin
      queue_overflow <= 1'b1;
    end
  end

endmodule
