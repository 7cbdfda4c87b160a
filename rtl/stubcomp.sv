// -----------------------------------------------------------------------------
// stubcomp.sv
// Stub compressor top level
// -----------------------------------------------------------------------------

module stubcomp
  import stubcomp_pkg::*;
(
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Stub channels
  input  logic [15:0] stub_ch0,
  input  logic [15:0] stub_ch1,
  input  logic [15:0] stub_ch2,
  input  logic [15:0] stub_ch3,
  input  logic [15:0] stub_ch4,
  input  logic [15:0] stub_ch5,
  input  logic [15:0] stub_ch6,
  input  logic [15:0] stub_ch7,
  input  logic        stub_strobe,

  // Frame output
  output logic [15:0] frame_data,
  output logic        frame_valid,
  output logic        frame_start,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

endmodule
