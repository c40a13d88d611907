// FIR window, frame sequencing, tap swaps and the lanes.
module teq_fir
  import teq_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic [11:0]            write_count,
  output logic                   read_request,
  output logic [10:0]            read_address,
  input  logic                   read_grant,
  input  logic                   read_valid,
  input  logic [63:0]            read_data,
  input  logic [LANES-1:0]       event_valid,
  input  logic [LANES-1:0][11:0] event_start,
  input  logic [LANES-1:0]       event_bank,
  input  logic [LANES-1:0]       event_first,
  input  logic [LANES-1:0]       event_last,
  output logic [LANES-1:0]       event_pop,
  output logic                   tap_read_request,
  output logic [7:0]             tap_read_address,
  input  logic                   tap_read_grant,
  input  logic                   tap_read_valid,
  input  logic [39:0]            tap_read_data,
  input  logic [LANES-1:0][1:0]  tap_set_written,
  output logic                   tap_set_clear,
  output logic [LANE_BITS-1:0]   tap_set_clear_user,
  output logic                   tap_set_clear_bank,
  output logic [LANES-1:0]       fir_active,
  output logic [LANES-1:0]       missed_swap,
  output logic                   frame_done,
  output logic [LANES-1:0][9:0]  lane_i,
  output logic [LANES-1:0][9:0]  lane_q,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_slot
);

  localparam int CYCLES = 2 * TAPS;      // frame length, one product per cycle

  // FRAME SEQUENCING
  // After reset the window is filled by frames -12 to -1, which shift in
  // chips 0 to 11 and produce no result.
  logic [11:0]       sequence_frame;     // chip of the next frame
  logic              sequence_fill;      // next frame only fills the window
  logic              sequence_fill_frame;
  logic [CYCLES-1:0] sequence_select;    // one-hot cycle of the running frame
  logic              sequence_swap;      // between frames, loading taps

  logic [11:0]       lag_distance;
  logic              lag_ready;
  logic              boundary;
  logic              decide;
  logic [LANES-1:0]  event_match;
  logic [LANES-1:0]  event_written;
  logic [LANES-1:0]  swap_need;
  logic              swap_done;
  logic              frame_start;
  logic [LANES-1:0]  swap_pending;
  logic [2*LANES-1:0] written_marks;

  assign written_marks = tap_set_written;

  assign lag_distance = write_count - sequence_frame;
  assign boundary = sequence_select[CYCLES-1] | (~|sequence_select & ~sequence_swap);
  assign decide = boundary & lag_ready;

  // The lag test and the event match are registered to keep the write count
  // and the queue heads off the decision path. Both are one cycle old when
  // used, which is safe because the frame counter has been stable for the
  // whole frame, the write count only grows, and a queue head changes only
  // after a pop by this unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_ready <= 1'b0;
      event_match <= '0;
    end else begin
      lag_ready <= lag_distance > 12'(LAG);
      for (int lane = 0; lane < LANES; lane++) begin
        event_match[lane] <= ~sequence_fill & event_valid[lane] & (event_start[lane] == sequence_frame);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      event_written[lane] = written_marks[2 * lane + 32'(event_bank[lane])];
      swap_need[lane] = event_match[lane] & ~event_last[lane] & event_written[lane];
    end
  end

  assign frame_start = (decide & ~|swap_need) | swap_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_frame <= 12'(-TAPS);
      sequence_fill <= 1'b1;
      sequence_fill_frame <= 1'b0;
      sequence_select <= '0;
      sequence_swap <= 1'b0;
    end else begin
      if (frame_start) begin
        sequence_frame <= sequence_frame + 12'd1;
        sequence_fill_frame <= sequence_fill;
        sequence_select <= CYCLES'(1);
        if (sequence_frame == 12'hFFF) begin
          sequence_fill <= 1'b0;
        end
      end else begin
        sequence_select <= sequence_select << 1;
      end

      if (decide && |swap_need) begin
        sequence_swap <= 1'b1;
      end else if (swap_done) begin
        sequence_swap <= 1'b0;
      end
    end
  end

  // EVENTS
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] frame_valid;
  logic [LANES-1:0] frame_slot;
  logic [LANES-1:0] swap_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pop <= '0;
      missed_swap <= '0;
      lane_active <= '0;
      lane_start <= '0;
      frame_valid <= '0;
      frame_slot <= '0;
      swap_bank <= '0;
    end else begin
      event_pop <= decide ? event_match : '0;
      missed_swap <= decide ? (event_match & ~event_last & ~event_written) : '0;
      if (decide) begin
        lane_active <= (lane_active & ~event_match) | (event_match & ~event_last);
        lane_start <= event_match & ~event_last;
        swap_bank <= event_bank & swap_need;
      end
      if (sequence_select[CYCLES-1]) begin
        frame_valid <= lane_active;
        frame_slot <= lane_start;
      end
    end
  end

  assign fir_active = lane_active;

  // TAP SWAPS
  // Lanes load in lane order, twelve reads each, and the frame starts once
  // the last word has arrived.
  logic [LANE_BITS-1:0] swap_lane;
  logic [3:0]           tap_index;
  logic                 tap_flight;
  logic [LANE_BITS-1:0] tap_flight_lane;
  logic [LANE_BITS-1:0] tap_return_lane;

  always_comb begin
    swap_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (swap_pending[lane]) begin
        swap_lane = LANE_BITS'(lane);
      end
    end
  end

  assign tap_read_request = sequence_swap & |swap_pending;
  assign tap_read_address = {3'(swap_lane), swap_bank[swap_lane], tap_index};
  assign swap_done = sequence_swap & ~|swap_pending & ~tap_flight & ~tap_read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= '0;
      tap_index <= '0;
      tap_flight <= 1'b0;
      tap_flight_lane <= '0;
      tap_return_lane <= '0;
      tap_set_clear <= 1'b0;
      tap_set_clear_user <= '0;
      tap_set_clear_bank <= 1'b0;
    end else begin
      if (decide) begin
        swap_pending <= swap_need;
      end else if (tap_read_grant && tap_index == 4'(TAPS - 1)) begin
        swap_pending[swap_lane] <= 1'b0;
      end

      if (tap_read_grant) begin
        tap_index <= (tap_index == 4'(TAPS - 1)) ? 4'd0 : tap_index + 4'd1;
      end

      tap_flight <= tap_read_grant;
      tap_flight_lane <= swap_lane;
      tap_return_lane <= tap_flight_lane;

      tap_set_clear <= tap_read_grant & (tap_index == 4'd0);
      tap_set_clear_user <= swap_lane;
      tap_set_clear_bank <= swap_bank[swap_lane];
    end
  end

  // CHIP PREFETCH
  // Frame n reads chip n + 12, which enters the window when the frame ends.
  logic [11:0] prefetch_chip;
  logic        prefetch_upper;
  logic [31:0] window_next;

  assign prefetch_chip = sequence_frame + 12'(TAPS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_address <= '0;
      prefetch_upper <= 1'b0;
    end else if (frame_start) begin
      read_request <= 1'b1;
      read_address <= prefetch_chip[11:1];
      prefetch_upper <= prefetch_chip[0];
    end else if (read_grant) begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      window_next <= prefetch_upper ? read_data[63:32] : read_data[31:0];
    end
  end

  // WINDOW
  logic        window_clk;
  logic [31:0] window [TAPS];

  teq_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (sequence_select[CYCLES-1]),
    .test_enable(scan_mode),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < TAPS - 1; j++) begin
      window[j] <= window[j + 1];
    end
    window[TAPS - 1] <= window_next;
  end

  // BROADCAST SAMPLE
  // Cycle k of the frame takes antenna k mod 2 of chip n + k / 2, through
  // the same balanced column OR as the lane tap select.
  logic [CYCLES-1:0] window_column [16];
  logic [15:0]       window_choice;
  logic [15:0]       window_sample;

  always_comb begin
    for (int k = 0; k < CYCLES; k++) begin
      for (int b = 0; b < 16; b++) begin
        window_column[b][k] = window[k / 2][(k % 2) * 16 + b] & sequence_select[k];
      end
    end
    for (int b = 0; b < 16; b++) begin
      window_choice[b] = |window_column[b];
    end
  end

  always_ff @(posedge clk) begin
    window_sample <= window_choice;
  end

  // PIPELINE FLAGS
  // First marks the product entering the accumulator, last the cycle in
  // which the accumulator holds the whole frame.
  logic [2:0] first_delay;
  logic [3:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], sequence_select[0]};
      last_delay <= {last_delay[2:0], sequence_select[CYCLES-1] & ~sequence_fill_frame};
    end
  end

  // LANES
  logic [LANES-1:0] tap_shift;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign tap_shift[lane] = tap_read_valid & (tap_return_lane == LANE_BITS'(lane));

    teq_fir_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_mode       (scan_mode),
      .tap_shift       (tap_shift[lane]),
      .tap_word        (tap_read_data),
      .sequence_select (sequence_select),
      .window_sample   (window_sample),
      .accumulate_first(first_delay[2]),
      .result_load     (last_delay[3]),
      .result_i        (lane_i[lane]),
      .result_q        (lane_q[lane])
    );
  end

  // FRAME RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      lane_valid <= '0;
      lane_slot <= '0;
    end else begin
      frame_done <= last_delay[3];
      if (last_delay[3]) begin
        lane_valid <= frame_valid;
        lane_slot <= frame_slot;
      end
    end
  end

  // Activation and stop flags carry the same information for the FIR
  logic unused_first;
  assign unused_first = ^event_first;

endmodule
