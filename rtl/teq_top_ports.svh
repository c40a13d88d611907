// Port list shared by both equalizer tops.
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // FRONT END
  input  logic [31:0] chip_data,
  input  logic        chip_valid,
  input  logic        chip_slot,

  // DESPREADER
  output logic        eq_valid,
  output logic [2:0]  eq_user,
  output logic [9:0]  eq_i,
  output logic [9:0]  eq_q,
  output logic        eq_slot,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
