// Four-bank chip buffer with one writer and two read ports.
module teq_chip_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_strobe,
  input  logic [31:0] write_word,
  output logic [11:0] write_count,
  input  logic        fir_read_request,
  input  logic [10:0] fir_read_address,
  output logic        fir_read_grant,
  output logic        fir_read_valid,
  output logic [63:0] fir_read_data,
  input  logic        estimator_read_request,
  input  logic [10:0] estimator_read_address,
  output logic        estimator_read_grant,
  output logic        estimator_read_valid,
  output logic [63:0] estimator_read_data
);

  // WRITE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (write_strobe) begin
      write_count <= write_count + 12'd1;
    end
  end

  // ARBITRATION
  // A grant is registered and shows in the cycle the macro sees the access,
  // while the requester still holds the same request. That requester is left
  // out of arbitration for that cycle so that it is not served twice.
  logic       fir_eligible;
  logic       estimator_eligible;
  logic       fir_selected;
  logic       estimator_selected;
  logic       access;
  logic [1:0] access_bank;
  logic [8:0] access_word;

  assign fir_eligible = fir_read_request & ~fir_read_grant;
  assign estimator_eligible = estimator_read_request & ~estimator_read_grant;
  assign fir_selected = ~write_strobe & fir_eligible;
  assign estimator_selected = ~write_strobe & ~fir_eligible & estimator_eligible;
  assign access = write_strobe | fir_eligible | estimator_eligible;

  always_comb begin
    if (write_strobe) begin
      access_bank = write_count[11:10];
      access_word = write_count[9:1];
    end else if (fir_eligible) begin
      access_bank = fir_read_address[10:9];
      access_word = fir_read_address[8:0];
    end else begin
      access_bank = estimator_read_address[10:9];
      access_word = estimator_read_address[8:0];
    end
  end

  // MACRO INPUT REGISTERS
  logic [3:0]  bank_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_address;
  logic [31:0] macro_data;
  logic        mask_upper;                // write the odd chip, bits 63:32
  logic        mask_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= access & (access_bank == bank[1:0]);
      end
      macro_write <= write_strobe;
      macro_read <= ~write_strobe;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= access_word;
    macro_data <= write_word;
    mask_upper <= write_count[0];
    mask_lower <= ~write_count[0];
  end

  // BANKS
  logic [63:0] macro_mask;
  logic [63:0] bank_read_data [4];

  assign macro_mask = {{32{mask_upper}}, {32{mask_lower}}};

  teq_sram_512x64 u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (macro_write),
    .read      (macro_read),
    .address   (macro_address),
    .write_data({macro_data, macro_data}),
    .write_mask(macro_mask),
    .read_data (bank_read_data[0])
  );

  teq_sram_512x64 u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (macro_write),
    .read      (macro_read),
    .address   (macro_address),
    .write_data({macro_data, macro_data}),
    .write_mask(macro_mask),
    .read_data (bank_read_data[1])
  );

  teq_sram_512x64 u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (macro_write),
    .read      (macro_read),
    .address   (macro_address),
    .write_data({macro_data, macro_data}),
    .write_mask(macro_mask),
    .read_data (bank_read_data[2])
  );

  teq_sram_512x64 u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (macro_write),
    .read      (macro_read),
    .address   (macro_address),
    .write_data({macro_data, macro_data}),
    .write_mask(macro_mask),
    .read_data (bank_read_data[3])
  );

  // CAPTURE
  // The macro output settles late in the cycle, so each bank is captured
  // every cycle with nothing between its pins and the flip-flops.
  logic [63:0] capture [4];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      capture[bank] <= bank_read_data[bank];
    end
  end

  // READ RETURN
  logic [3:0]  issue_select;
  logic [3:0]  return_select;
  logic        fir_issued;
  logic        estimator_issued;
  logic [63:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_read_grant <= 1'b0;
      estimator_read_grant <= 1'b0;
      fir_issued <= 1'b0;
      estimator_issued <= 1'b0;
      fir_read_valid <= 1'b0;
      estimator_read_valid <= 1'b0;
      issue_select <= '0;
      return_select <= '0;
    end else begin
      fir_read_grant <= fir_selected;
      estimator_read_grant <= estimator_selected;
      fir_issued <= fir_read_grant;
      estimator_issued <= estimator_read_grant;
      fir_read_valid <= fir_issued;
      estimator_read_valid <= estimator_issued;
      issue_select <= (fir_read_grant | estimator_read_grant) ? bank_enable : 4'b0;
      return_select <= issue_select;
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_data = read_data | (capture[bank] & {64{return_select[bank]}});
    end
  end

  assign fir_read_data = read_data;
  assign estimator_read_data = read_data;

endmodule
