// Host side of the register port in the clk_cfg domain.
module teq_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // HOST
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE SIDE
  output logic        request_level,
  output logic        payload_we,
  output logic [7:0]  payload_address,
  output logic [31:0] payload_data,
  input  logic        done_level,
  input  logic [31:0] core_read_data
);

  // SYNCHRONIZERS
  logic done_synced;
  logic core_ready;

  teq_sync u_done_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (done_level),
    .data_out(done_synced)
  );

  // The raw core reset pin clears this chain, so the acknowledge falls at
  // the next clk_cfg edge and stays low until the core has left reset.
  teq_sync u_core_ready_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (1'b1),
    .data_out(core_ready)
  );

  // HANDSHAKE
  logic port_ready;                     // low during a cfg reset and one cycle after
  logic complete;                       // the acknowledge flip-flop
  logic ack_seen;                       // the host has sampled the acknowledge
  logic start;
  logic finish;

  assign start = cfg_req & port_ready & ~ack_seen & ~request_level & ~done_synced;
  assign finish = request_level & done_synced & core_ready & ~complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= 1'b1;
    end
  end

  // The request to the core ends once the host has sampled the acknowledge,
  // so a later core reset cannot repeat the access. A core reset before the
  // acknowledge rises makes the core perform the access again after its
  // reset. A host that drops cfg_req early ends the request at its finish.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (ack_seen || (finish && !cfg_req)) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      ack_seen <= 1'b0;
    end else if (!cfg_req) begin
      complete <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (!core_ready) begin
        complete <= 1'b0;
      end else if (finish) begin
        complete <= 1'b1;
      end
      if (complete) begin
        ack_seen <= 1'b1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (finish) begin
      read_data <= core_read_data;
    end
  end

  // The pin comes straight from the flip-flop that ack_seen samples, so the
  // host and the port always see the same acknowledge, even when a core
  // reset falls in the middle of a clk_cfg cycle.
  assign cfg_rdata = read_data;
  assign cfg_ack = complete;

  // PAYLOAD
  // No reset, so that a reset of this side never changes an access that the
  // core has already seen.
  always_ff @(posedge clk) begin
    if (start) begin
      payload_we <= cfg_we;
      payload_address <= cfg_addr;
      payload_data <= cfg_wdata;
    end
  end

endmodule
