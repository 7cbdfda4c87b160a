// -----------------------------------------------------------------------------
// stubcomp_reg_file.sv
// Configuration, status, counters and table access
// -----------------------------------------------------------------------------

module stubcomp_reg_file #(
  parameter int NUM_TABLES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Access from the register port
  input  logic           acc_start,
  input  logic           acc_write,
  input  logic [7:0]     acc_addr,
  input  logic [15:0]    acc_wdata,
  output logic           acc_done,
  output logic [15:0]    acc_rdata,

  // Configuration
  output logic           enable,
  // Named after CONTROL.override, harmless in the generated C++
  /* verilator lint_off SYMRSVDWORD */
  output logic           override,
  /* verilator lint_on SYMRSVDWORD */
  output logic [2:0]     override_table,
  output logic [7:0]     lane_enable,
  output logic [7*16-1:0] thresholds,

  // Status and events
  input  logic           busy,
  input  logic           running,
  input  logic           waiting,
  input  logic           strobe_error,
  input  logic [3:0]     taken_count,
  input  logic [3:0]     perr_count,
  input  logic [3:0]     dropped_count,
  input  logic           frame_sent,

  // Window table access
  output logic [7:0]     sram_req,
  output logic           sram_write,
  output logic [8:0]     sram_addr,
  output logic [15:0]    sram_wdata,
  input  logic [7:0]     sram_done,
  input  logic [8*16-1:0] sram_rdata,

  // Code table access
  output logic           ct_wr_en,
  output logic [2:0]     ct_table,
  output logic [5:0]     ct_entry,
  output logic [15:0]    ct_wdata,
  input  logic [15:0]    ct_rd_data
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_SRAM_ADDR = 8'h03;
  localparam logic [7:0]  ADDR_SRAM_DATA = 8'h04;
  localparam logic [7:0]  ADDR_CODE_ADDR = 8'h05;
  localparam logic [7:0]  ADDR_CODE_DATA = 8'h06;
  localparam logic [4:0]  PAGE_THRESHOLD = 5'h01;
  localparam logic [4:0]  PAGE_COUNTER   = 5'h02;
  localparam int          NUM_COUNTERS   = 5;
  localparam logic [15:0] ID_VALUE       = 16'h5C01 + 16'(NUM_TABLES * 16);

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic       write_strobe;
  logic       is_control;
  logic       is_status;
  logic       is_sram_addr;
  logic       is_sram_data;
  logic       is_code_addr;
  logic       is_code_data;
  logic       is_threshold;
  logic       is_counter;
  logic [2:0] sram_lane;
  logic [8:0] sram_entry;
  logic [8:0] code_addr;
  logic       block_busy;
  logic       sram_refused;
  logic       code_refused;
  logic       sram_accept;
  logic       code_accept;
  logic       access_refused;

  assign write_strobe = acc_start & acc_write;
  assign is_control   = acc_addr == ADDR_CONTROL;
  assign is_status    = acc_addr == ADDR_STATUS;
  assign is_sram_addr = acc_addr == ADDR_SRAM_ADDR;
  assign is_sram_data = acc_addr == ADDR_SRAM_DATA;
  assign is_code_addr = acc_addr == ADDR_CODE_ADDR;
  assign is_code_data = acc_addr == ADDR_CODE_DATA;
  assign is_threshold = acc_addr[7:3] == PAGE_THRESHOLD;
  assign is_counter   = acc_addr[7:3] == PAGE_COUNTER;

  // The single port of an SRAM or of the code tables belongs to the stubs
  // while the block is enabled or still running a frame.
  assign block_busy     = enable | busy;
  assign sram_refused   = lane_enable[sram_lane] & block_busy;
  assign code_refused   = block_busy;
  assign sram_accept    = acc_start & is_sram_data & ~sram_refused;
  assign code_accept    = acc_start & is_code_data & ~code_refused;
  assign access_refused = acc_start & ((is_sram_data & sram_refused) | (is_code_data & code_refused));

  // ---------------------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------------------

  logic control_write;
  logic control_gclk;

  assign control_write = write_strobe && is_control;

  stubcomp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write),
    .test_enable (scan_en),
    .gclk        (control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      override       <= 1'b0;
      override_table <= '0;
      lane_enable    <= '0;
    end else begin
      enable         <= acc_wdata[0];
      override       <= acc_wdata[1];
      override_table <= acc_wdata[4:2];
      lane_enable    <= acc_wdata[15:8];
    end
  end

  // ---------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------

  logic [2:0] error_set;
  logic [2:0] error_clear;
  logic [2:0] errors;

  // A set in the cycle of a write-1-to-clear wins
  assign error_set[0] = strobe_error;
  assign error_set[1] = perr_count != '0;
  assign error_set[2] = access_refused;
  assign error_clear  = (write_strobe && is_status) ? acc_wdata[2:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= error_set | (errors & ~error_clear);
    end
  end

  // ---------------------------------------------------------------------------
  // Thresholds
  // ---------------------------------------------------------------------------

  logic [15:0] threshold_read [8];

  assign threshold_read[0] = '0;

  for (genvar i = 1; i < 8; i++) begin : gen_threshold
    if (i < NUM_TABLES) begin : gen_register
      logic [15:0] value;
      logic        write;
      logic        gclk;

      assign write = write_strobe && acc_addr == 8'(8 + i);

      stubcomp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= acc_wdata;
        end
      end

      assign thresholds[16*(i-1) +: 16] = value;
    end else begin : gen_unmapped
      assign thresholds[16*(i-1) +: 16] = '0;
    end
    assign threshold_read[i] = thresholds[16*(i-1) +: 16];
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // STUB_COUNT, DROP_COUNT, PARITY_COUNT, STROBE_COUNT, FRAME_COUNT
  logic [3:0]  increment [NUM_COUNTERS];
  logic [15:0] counter_read [8];

  assign increment[0] = taken_count;
  assign increment[1] = dropped_count;
  assign increment[2] = perr_count;
  assign increment[3] = {3'b000, strobe_error};
  assign increment[4] = {3'b000, frame_sent};

  for (genvar i = 0; i < 8; i++) begin : gen_counter
    if (i < NUM_COUNTERS) begin : gen_register
      logic [15:0] value;
      logic [16:0] sum;
      logic        clear;
      logic        count;
      logic        gclk;

      assign sum   = {1'b0, value} + 17'(increment[i]);
      assign clear = write_strobe && is_counter && acc_addr[2:0] == 3'(i);
      assign count = clear || increment[i] != '0;

      stubcomp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (count),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      // A clear keeps the increment of its own cycle, so no event is lost
      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear) begin
          value <= 16'(increment[i]);
        end else if (sum[16]) begin
          value <= 16'hFFFF;
        end else begin
          value <= sum[15:0];
        end
      end

      assign counter_read[i] = value;
    end else begin : gen_unmapped
      assign counter_read[i] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Window table address and access
  // ---------------------------------------------------------------------------

  logic        sram_pending;
  logic        sram_finish;
  logic [15:0] sram_read;

  assign sram_finish = sram_pending & (|sram_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_lane  <= '0;
      sram_entry <= '0;
    end else if (write_strobe && is_sram_addr) begin
      sram_lane  <= acc_wdata[11:9];
      sram_entry <= acc_wdata[8:0];
    end else if (sram_finish) begin
      {sram_lane, sram_entry} <= {sram_lane, sram_entry} + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_req     <= '0;
      sram_pending <= 1'b0;
    end else begin
      sram_req <= sram_accept ? 8'(1) << sram_lane : '0;
      if (sram_accept) begin
        sram_pending <= 1'b1;
      end else if (sram_finish) begin
        sram_pending <= 1'b0;
      end
    end
  end

  assign sram_write = acc_write;
  assign sram_addr  = sram_entry;
  assign sram_wdata = acc_wdata;

  // Only the requested lane answers
  always_comb begin
    sram_read = '0;
    for (int lane = 0; lane < 8; lane++) begin
      sram_read = sram_read | (sram_rdata[16*lane +: 16] & {16{sram_done[lane]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Code table address and access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_addr <= '0;
    end else if (write_strobe && is_code_addr) begin
      code_addr <= acc_wdata[8:0];
    end else if (code_accept) begin
      code_addr <= code_addr + 9'd1;
    end
  end

  assign ct_wr_en = code_accept & acc_write;
  assign ct_table = code_addr[8:6];
  assign ct_entry = code_addr[5:0];
  assign ct_wdata = acc_wdata;

  // ---------------------------------------------------------------------------
  // Read data and completion
  // ---------------------------------------------------------------------------

  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    case (acc_addr)
      ADDR_ID:        read_data = ID_VALUE;
      ADDR_CONTROL:   read_data = {lane_enable, 3'b000, override_table, override, enable};
      ADDR_STATUS:    read_data = {6'b000000, waiting, running, 5'b00000, errors};
      ADDR_SRAM_ADDR: read_data = {4'b0000, sram_lane, sram_entry};
      ADDR_CODE_ADDR: read_data = {7'b0000000, code_addr};
      ADDR_CODE_DATA: read_data = code_refused ? '0 : ct_rd_data;
      default: begin
        if (is_threshold) begin
          read_data = threshold_read[acc_addr[2:0]];
        end else if (is_counter) begin
          read_data = counter_read[acc_addr[2:0]];
        end
      end
    endcase
  end

  logic read_load;
  logic read_gclk;

  assign read_load = acc_start || sram_finish;

  stubcomp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  // Read data is used only with acc_done, so it needs no reset
  always_ff @(posedge read_gclk) begin
    acc_rdata <= acc_start ? read_data : sram_read;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= (acc_start & ~sram_accept) | sram_finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The checks are off until the reset has acted, unknown included
  /* verilator lint_off SYNCASYNCNET */

  // The port starts no access while a window table access is under way
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(acc_start && sram_pending));

  // At most one lane is asked at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (sram_req & (sram_req - 8'd1)) == '0);

  /* verilator lint_on SYNCASYNCNET */

endmodule
