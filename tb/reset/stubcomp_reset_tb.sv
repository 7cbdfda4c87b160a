// -----------------------------------------------------------------------------
// stubcomp_reset_tb.sv
// Four-state check of the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module stubcomp_reset_tb;

  localparam real CLK_PERIOD     = 8.333;
  localparam real REG_PERIOD     = 100.0;
  localparam real REG_PHASE      = 3.1;
  localparam int  RESET_EDGES    = 3;
  localparam int  RUN_CYCLES     = 600;
  localparam int  REPORT_LIMIT   = 10;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        reg_rst_n = 1'bx;
  logic [15:0] frame_data;
  logic        frame_valid;
  logic        frame_start;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [8:0]  scan_out;

  // ---------------------------------------------------------------------------
  // Block in func mode, no traffic
  // ---------------------------------------------------------------------------

  stubcomp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stub_ch0    (16'h0000),
    .stub_ch1    (16'h0000),
    .stub_ch2    (16'h0000),
    .stub_ch3    (16'h0000),
    .stub_ch4    (16'h0000),
    .stub_ch5    (16'h0000),
    .stub_ch6    (16'h0000),
    .stub_ch7    (16'h0000),
    .stub_strobe (1'b0),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_start (frame_start),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'h00),
    .reg_wdata   (16'h0000),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'h000),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets start unknown, fall between clock edges and are held for four
  // reg_clk cycles, above the three that each domain needs. The block's own
  // assertions are held off until the core reset has acted, since they see
  // unknown state before.
  bit checking = 0;
  int checked  = 0;
  int unknown  = 0;
  int nonzero  = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff(0, dut);
    #(2.5 * CLK_PERIOD);
    reg_rst_n = 1'b0;
    #(1.3);
    rst_n = 1'b0;

    // The core reset acts at the third clk edge, the port reset at once
    repeat (RESET_EDGES) @(posedge clk);
    checking = 1;
    $asserton(0, dut);

    #(4 * REG_PERIOD);
    rst_n = 1'b1;
    #(0.7 * REG_PERIOD);
    reg_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);

    if (checked > 0 && unknown == 0 && nonzero == 0) begin
      $display("RESET CHECK PASS: %0d clk cycles from the core reset on, no output unknown", checked);
    end else begin
      $display("RESET CHECK FAIL: %0d of %0d clk cycles with an output unknown, %0d with frame data while not valid",
               unknown, checked, nonzero);
      $error("reset check failed");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Sampled in the middle of each clk cycle. reg_clk is slower, so every
  // output of its domain is seen several times per cycle of its own.
  // scan_out is left out, because in a netlist it carries the last flop of
  // each chain, which may be a data register without reset.
  int reports = 0;

  function automatic bit known(string name, bit is_unknown, string value);
    if (!is_unknown)
      return 1;
    if (reports < REPORT_LIMIT)
      $display("FAIL %t: %s is %s", $realtime, name, value);
    reports++;
    return 0;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      automatic bit all_known =
        known("frame_valid", $isunknown(frame_valid), $sformatf("%b", frame_valid))
        & known("frame_start", $isunknown(frame_start), $sformatf("%b", frame_start))
        & known("reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack))
        & known("frame_data", $isunknown(frame_data), $sformatf("%b", frame_data))
        & known("reg_rdata", $isunknown(reg_rdata), $sformatf("%b", reg_rdata));

      if (!all_known)
        unknown++;
      if (frame_valid === 1'b0 && !$isunknown(frame_data) && frame_data != 16'h0000) begin
        if (reports < REPORT_LIMIT)
          $display("FAIL %t: frame_data is %h while frame_valid is low", $realtime, frame_data);
        reports++;
        nonzero++;
      end
      checked++;
    end
  end

endmodule
