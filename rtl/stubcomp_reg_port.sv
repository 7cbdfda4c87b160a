// -----------------------------------------------------------------------------
// stubcomp_reg_port.sv
// Register port handshake across reg_clk and clk
// -----------------------------------------------------------------------------

module stubcomp_reg_port (
  // Register port pins
  input  logic        reg_clk,
  // Synchronized into both clock domains, asynchronously asserted in one
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // Core side
  input  logic        core_rst_n,
  output logic        acc_busy,
  output logic        acc_start,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic        acc_done,
  input  logic [15:0] acc_rdata
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reg_side_rst_n;
  logic port_rst_n;

  stubcomp_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_side_rst_n)
  );

  stubcomp_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_port_reset_sync (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // ---------------------------------------------------------------------------
  // reg_clk input registers
  // ---------------------------------------------------------------------------

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [15:0] wdata_q;
  logic        request_rise;

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // The request fields are loaded only as the request rises and have no
  // reset. The core may still copy them for two clk edges after reg_rst_n
  // falls, so clearing them at once could hand it a torn address.
  assign request_rise = reg_req & ~req_q;

  always_ff @(posedge reg_clk) begin
    if (request_rise) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Request into clk
  // ---------------------------------------------------------------------------

  logic req_synced;

  stubcomp_sync u_req_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (req_q),
    .q     (req_synced)
  );

  // ---------------------------------------------------------------------------
  // Core access state
  // ---------------------------------------------------------------------------

  logic        busy;
  logic        ack_level;
  logic [15:0] rdata_hold;
  logic        start;
  logic        complete;

  assign start    = req_synced & ~ack_level & ~busy & core_rst_n;
  assign complete = busy & acc_done;
  assign acc_busy = busy;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      acc_start <= 1'b0;
      busy      <= 1'b0;
    end else begin
      acc_start <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ack_level <= 1'b0;
    end else if (complete) begin
      ack_level <= 1'b1;
    end else if (!req_synced) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rdata_hold <= '0;
    end else if (complete) begin
      rdata_hold <= acc_write ? '0 : acc_rdata;
    end
  end

  // Access fields, stable from the start until the next start
  always_ff @(posedge clk) begin
    if (start) begin
      acc_write <= write_q;
      acc_addr  <= addr_q;
      acc_wdata <= wdata_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge into reg_clk
  // ---------------------------------------------------------------------------

  logic ack_synced;

  stubcomp_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  // rdata_hold is stable while ack_synced is high
  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= ack_synced;
      reg_rdata <= ack_synced ? rdata_hold : '0;
    end
  end

endmodule
