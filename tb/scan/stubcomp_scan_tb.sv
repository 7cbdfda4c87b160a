// -----------------------------------------------------------------------------
// stubcomp_scan_tb.sv
// Scan shift through every chain of a netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module stubcomp_scan_tb;

  localparam int  CHAINS = 9;
  localparam real PERIOD = 40.0;

  // Bits returned beyond the chain length before a chain counts as checked
  localparam int  MARGIN = 64;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  // Unknown until the first pattern bit, like every flop of the chains
  logic [8:0]  scan_in = 'x;
  logic [8:0]  scan_out;
  logic [15:0] frame_data;
  logic        frame_valid;
  logic        frame_start;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  // ---------------------------------------------------------------------------
  // Block in shift mode
  // ---------------------------------------------------------------------------

  stubcomp dut (
    .clk         (clk),
    .rst_n       (1'b1),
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
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (8'h00),
    .reg_wdata   (16'h0000),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Every flop starts unknown, so a chain of length L shows its first known
  // bit after exactly L edges. That bit and all that follow must be the
  // pattern pushed in, for more bits than the chain holds.
  logic [15:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];
  logic        seen [CHAINS][$];
  int          length [CHAINS];
  int          traced [CHAINS];
  int          max_cycles;
  int          failures;

  function automatic bit chain_done(int chain, int cycle);
    return length[chain] >= 0 && cycle >= 2 * length[chain] + MARGIN;
  endfunction

  initial begin
    int cycle;
    bit all_done;

    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 20000;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]   = 16'hACE1 ^ 16'(chain * 16'h1357);
      length[chain] = -1;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), traced[chain]))
        traced[chain] = -1;
    end

    cycle = 0;
    do begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (length[chain] < 0 && !$isunknown(scan_out[chain]))
          length[chain] = cycle;
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      cycle++;
      all_done = 1;
      for (int chain = 0; chain < CHAINS; chain++)
        all_done &= chain_done(chain, cycle);
    end while (!all_done && cycle < max_cycles);

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;

      if (length[chain] < 0) begin
        $display("FAIL chain %0d: no known bit at scan_out[%0d] after %0d cycles", chain, chain, cycle);
        failures++;
        continue;
      end

      wrong = 0;
      first_wrong = -1;
      for (int bit_index = 0; length[chain] + bit_index < seen[chain].size(); bit_index++)
        if (seen[chain][length[chain] + bit_index] !== sent[chain][bit_index]) begin
          if (first_wrong < 0)
            first_wrong = bit_index;
          wrong++;
        end

      // A bit lost to a clock race shortens the chain but keeps the pattern
      if (traced[chain] >= 0 && length[chain] != traced[chain]) begin
        $display("FAIL chain %0d: %0d flops shifted, %0d in the netlist", chain, length[chain], traced[chain]);
        failures++;
      end else if (!chain_done(chain, cycle)) begin
        $display("FAIL chain %0d: %0d flops, only %0d bits returned", chain, length[chain],
                 seen[chain].size() - length[chain]);
        failures++;
      end else if (wrong > 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain,
                 length[chain], wrong, seen[chain].size() - length[chain], first_wrong);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits returned", chain, length[chain],
                 seen[chain].size() - length[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles of %0.0f ns", CHAINS, cycle, PERIOD);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
