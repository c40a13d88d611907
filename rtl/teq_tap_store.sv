// Tap store with the solver write port, the FIR read port and the written marks.
module teq_tap_store #(
  parameter int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write_strobe,
  input  logic [7:0]            write_address,
  input  logic [39:0]           write_data,
  input  logic                  solve_done,
  input  logic [2:0]            solve_user,
  input  logic                  solve_bank,
  input  logic                  read_request,
  input  logic [7:0]            read_address,
  output logic                  read_grant,
  output logic                  read_valid,
  output logic [39:0]           read_data,
  output logic [LANES-1:0][1:0] set_written,
  input  logic                  set_clear,
  input  logic [LANE_BITS-1:0]  set_clear_user,
  input  logic                  set_clear_bank
);

  // ARBITRATION
  // Solver writes always win. The granted reader still holds its request in
  // the grant cycle and is left out of that cycle's arbitration.
  logic read_eligible;
  logic read_selected;

  assign read_eligible = read_request & ~read_grant;
  assign read_selected = ~write_strobe & read_eligible;

  // MACRO INPUT REGISTERS
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_address;
  logic [39:0] macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      macro_enable <= write_strobe | read_eligible;
      macro_write <= write_strobe;
      macro_read <= ~write_strobe;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= write_strobe ? write_address : read_address;
    macro_data <= write_data;
  end

  // Only users below LANES own tap sets, so at four lanes user[2] is never set
  always_ff @(posedge clk) begin
    if (rst_n && macro_enable) begin
      user_in_range: assert (macro_address[7:5] < 3'(LANES));
    end
  end

  // MACRO
  // Bits 47:40 are never written, so their mask is tied low.
  logic [47:0] macro_read_data;

  teq_sram_256x48 u_sram (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .read      (macro_read),
    .address   (macro_address),
    .write_data({8'b0, macro_data}),
    .write_mask({8'b0, {40{1'b1}}}),
    .read_data (macro_read_data)
  );

  // CAPTURE AND RETURN
  logic read_issued;

  always_ff @(posedge clk) begin
    read_data <= macro_read_data[39:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_grant <= 1'b0;
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_grant <= read_selected;
      read_issued <= read_grant;
      read_valid <= read_issued;
    end
  end

  // WRITTEN MARKS
  // A mark set by the solver and cleared by the FIR in one cycle ends set,
  // because the newer tap set must not be lost. Mark 2u + b is user u, bank b.
  logic [2*LANES-1:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int mark = 0; mark < 2 * LANES; mark++) begin
        if (solve_done && {solve_user, solve_bank} == 4'(mark)) begin
          written[mark] <= 1'b1;
        end else if (set_clear && {3'(set_clear_user), set_clear_bank} == 4'(mark)) begin
          written[mark] <= 1'b0;
        end
      end
    end
  end

  assign set_written = written;

endmodule
