// -----------------------------------------------------------------------------
// stubcomp_lane.sv
// Stub lane with window table and re-quantizer
// -----------------------------------------------------------------------------

module stubcomp_lane #(
  // The lane number is used only by the encoder
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  // The SRAM enable register has a synchronous clear, the rest an asynchronous one
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,

  // Stub channel and take control
  input  logic [15:0] stub,
  input  logic        take,
  input  logic        lane_enable,
  input  logic        block_busy,

  // Window table access
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [8:0]  acc_addr,
  input  logic [15:0] acc_wdata,
  output logic        acc_done,
  output logic [15:0] acc_rdata,

  // Re-quantized stub
  output logic        rq_valid,
  output logic        rq_perr,
  output logic [2:0]  rq_width,
  output logic [7:0]  rq_pos,
  output logic [3:0]  rq_pos_len,
  output logic        rq_sign,
  output logic [4:0]  rq_mag,
  output logic        rq_in_window,
  output logic [4:0]  rq_symbol,
  output logic        taken
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic gate_enable;
  logic lane_active;
  logic in_valid;
  logic sram_valid;
  logic so_valid;
  logic access_go;
  logic access_sample;

  assign lane_active = lane_enable & block_busy;

  // The gate stays open one edge past the last valid flag of each stage, so
  // that every flag is seen low before the clock stops. A valid left high
  // behind a stopped clock would repeat its stub downstream.
  assign gate_enable = lane_active
                     | in_valid
                     | sram_valid
                     | so_valid
                     | rq_valid
                     | rq_perr
                     | access_go
                     | access_sample;

  stubcomp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // IN stage
  // ---------------------------------------------------------------------------

  logic [7:0] in_position;
  logic [3:0] in_bend;
  logic [2:0] in_width;

  // The valid bit doubles as the lane-on flag. It is cleared at the first
  // gated edge after the lane goes inactive, and the gate holds open for that
  // edge, so a stub left in IN while the clock was stopped is never taken.
  always_ff @(posedge gclk) begin
    in_valid    <= stub[15] & lane_active;
    in_position <= stub[14:7];
    in_bend     <= stub[6:3];
    in_width    <= stub[2:0];
  end

  // ---------------------------------------------------------------------------
  // SRAM stage
  // ---------------------------------------------------------------------------

  logic        stub_read;
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [15:0] sram_dout;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [15:0] access_wdata;

  assign stub_read = take & in_valid;

  assign sram_men  = stub_read | access_go;
  assign sram_wen  = access_go & access_write;
  assign sram_ren  = stub_read | (access_go & ~access_write);
  assign sram_addr = access_go ? access_addr : {in_position[7:2], in_width};

  stubcomp_sram u_sram (
    .clk  (gclk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (access_wdata),
    .dout (sram_dout)
  );

  logic [7:0] sram_position;
  logic [3:0] sram_bend;
  logic [2:0] sram_width;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= stub_read;
    end
  end

  always_ff @(posedge gclk) begin
    sram_position <= in_position;
    sram_bend     <= in_bend;
    sram_width    <= in_width;
  end

  assign taken = sram_valid;

  // ---------------------------------------------------------------------------
  // SO stage
  // ---------------------------------------------------------------------------

  logic [15:0] so_entry;
  logic [7:0]  so_position;
  logic [3:0]  so_bend;
  logic [2:0]  so_width;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      so_valid <= 1'b0;
    end else begin
      so_valid <= sram_valid;
    end
  end

  always_ff @(posedge gclk) begin
    so_entry    <= sram_dout;
    so_position <= sram_position;
    so_bend     <= sram_bend;
    so_width    <= sram_width;
  end

  assign acc_rdata = so_entry;

  // ---------------------------------------------------------------------------
  // Re-quantizer
  // ---------------------------------------------------------------------------

  logic       parity_ok;
  logic [4:0] offset;
  logic [1:0] position_step;
  logic [4:0] window;
  logic [1:0] bend_step;
  logic [5:0] bend_wide;
  logic [5:0] offset_wide;
  logic [5:0] difference;
  logic [4:0] difference_negated;
  logic       negative;
  logic [4:0] magnitude_raw;
  logic [4:0] magnitude;
  logic       sign;
  logic [4:0] symbol;
  logic       in_window;
  logic [1:0] position_shift;
  logic [7:0] position;

  assign parity_ok     = ~(^so_entry[15:8]) & ~(^so_entry[7:0]);
  assign offset        = so_entry[14:10];
  assign position_step = so_entry[9:8];
  assign window        = so_entry[6:2];
  assign bend_step     = so_entry[1:0];

  // Corrected bend in both signs at once, to keep the negation off the path
  assign bend_wide          = {{2{so_bend[3]}}, so_bend};
  assign offset_wide        = {offset[4], offset};
  assign difference         = bend_wide - offset_wide;
  assign difference_negated = 5'(offset_wide - bend_wide);
  assign negative           = difference[5];
  assign magnitude_raw      = negative ? difference_negated : difference[4:0];

  assign magnitude = magnitude_raw >> bend_step;
  assign sign      = negative & (magnitude != 5'd0);
  assign symbol    = sign ? 5'd0 - magnitude : magnitude;
  assign in_window = (magnitude <= window) & ~magnitude[4];

  // Position step 3 acts as 2
  assign position_shift  = position_step[1] ? 2'd2 : position_step;
  assign position        = so_position >> position_shift;

  // ---------------------------------------------------------------------------
  // RQ stage
  // ---------------------------------------------------------------------------

  logic [1:0] rq_position_shift;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_perr  <= 1'b0;
    end else begin
      rq_valid <= so_valid & parity_ok;
      rq_perr  <= so_valid & ~parity_ok;
    end
  end

  always_ff @(posedge gclk) begin
    rq_width          <= so_width;
    rq_pos            <= position;
    rq_position_shift <= position_shift;
    rq_sign           <= sign;
    rq_mag            <= magnitude;
    rq_in_window      <= in_window;
    rq_symbol         <= symbol;
  end

  // The length is decoded after the register, which saves two flops that
  // would only repeat the others
  assign rq_pos_len = 4'd8 - {2'b00, rq_position_shift};

  // ---------------------------------------------------------------------------
  // Window table access
  // ---------------------------------------------------------------------------

  // An access is requested only while the lane is inactive. A stub still in
  // flight then has its SRAM read at the next edge at the latest, ahead of
  // the access one edge later, so the access needs no wait for the pipeline.

  // Address, data and direction drive SRAM pins, so they have no reset
  always_ff @(posedge clk) begin
    if (acc_req) begin
      access_write <= acc_write;
      access_addr  <= acc_addr;
      access_wdata <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_go <= 1'b0;
    end else begin
      access_go <= acc_req;
    end
  end

  // Read data is in so_entry one edge after the SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_sample <= 1'b0;
      acc_done      <= 1'b0;
    end else begin
      access_sample <= access_go;
      acc_done      <= access_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The register file starts an access only while the lane is inactive
  assert property (@(posedge clk) disable iff (!rst_n) !(acc_req && lane_active));
  assert property (@(posedge clk) disable iff (!rst_n) !(stub_read && access_go));
  assert property (@(posedge clk) disable iff (!rst_n) !(rq_valid && rq_perr));

endmodule
