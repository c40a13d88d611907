// Chip buffer reader of the estimator with a two-word prefetch.
module teq_estimator_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [11:0] start_address,      // chip address of the slot start
  input  logic [3:0]  pilots,

  output logic        read_request,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  output logic        chip_valid,
  output logic [31:0] chip_data,
  input  logic        chip_take
);

  // A slot needs chips A to A + 256 Np + 14, which always span 128 Np + 8 words.
  logic [10:0]       word_address;
  logic [10:0]       words_left;
  logic [1:0]        in_flight;
  logic [1:0][63:0]  store;
  logic [63:0]       head_word;
  logic              head;
  logic [1:0]        count;
  logic              half;
  logic              push;
  logic              pop;
  logic              tail;

  // REQUESTS
  assign read_request = (words_left != '0) && ({1'b0, count} + {1'b0, in_flight} < 3'd2);
  assign read_address = word_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_address <= '0;
      words_left <= '0;
    end else if (start) begin
      word_address <= start_address[11:1];
      words_left <= {pilots[3:0], 7'd8};
    end else if (read_request && read_grant) begin
      word_address <= word_address + 11'd1;
      words_left <= words_left - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, read_request && read_grant} - {1'b0, read_valid};
    end
  end

  // WORD QUEUE
  assign push = read_valid;
  assign pop = chip_take && half;
  assign tail = head ^ count[0];

  always_ff @(posedge clk) begin
    if (push) begin
      store[tail] <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= '0;
      half <= 1'b0;
    end else if (start) begin
      head <= 1'b0;
      count <= '0;
      half <= start_address[0];
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        head <= ~head;
      end
      if (chip_take) begin
        half <= ~half;
      end
    end
  end

  // CHIP OUT
  assign chip_valid = count != '0;
  assign head_word = store[head];
  assign chip_data = half ? head_word[63:32] : head_word[31:0];

endmodule
