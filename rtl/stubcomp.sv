// -----------------------------------------------------------------------------
// stubcomp.sv
// Stub compressor top level
// -----------------------------------------------------------------------------

module stubcomp
  import stubcomp_pkg::*;
#(
  parameter int NUM_TABLES = 2
) (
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
  // Synchronized into both clock domains, asynchronously asserted in one
  /* verilator lint_off SYNCASYNCNET */
  input  logic        reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // Unread until the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_sync_rst_n;
  logic core_reset_q;
  logic access_busy;
  logic reset_owed;
  logic core_gated_rst_n;
  logic core_rst_n;
  logic start_allowed;

  stubcomp_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  // A register access that has started in the core runs to its end before
  // the core enters reset, at most six cycles later for a window table
  // access. A reset that ends during the access is kept owed, so the core
  // still enters reset for one cycle after the access.
  always_ff @(posedge clk) begin
    core_reset_q <= core_sync_rst_n;
  end

  always_ff @(posedge clk) begin
    reset_owed <= access_busy & (reset_owed | ~core_reset_q);
  end

  // The reset net must not glitch, so only one input of the gate may change at
  // an edge. No access starts once the synchronizer has asserted, one edge
  // before core_reset_q falls, so access_busy never rises as core_reset_q
  // falls, and reset_owed falls only an edge after access_busy.
  assign start_allowed = core_sync_rst_n & core_rst_n;

  assign core_gated_rst_n = access_busy | (core_reset_q & ~reset_owed);

  stubcomp_reset_mux u_core_reset_mux (
    .functional_rst_n (core_gated_rst_n),
    .test_rst_n       (core_sync_rst_n),
    .test_mode        (test_mode),
    .rst_out_n        (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register port and file
  // ---------------------------------------------------------------------------

  logic                         acc_start;
  logic                         acc_write;
  logic [7:0]                   acc_addr;
  logic [15:0]                  acc_wdata;
  logic                         acc_done;
  logic [15:0]                  acc_rdata;
  logic                         enable;
  logic                         override;
  logic [2:0]                   override_table;
  logic [7:0]                   lane_enable;
  logic [7*16-1:0]              thresholds;
  logic [7:0]                   sram_req;
  logic                         sram_write;
  logic [8:0]                   sram_addr;
  logic [15:0]                  sram_wdata;
  logic [7:0]                   sram_done;
  logic [8*16-1:0]              sram_rdata;
  logic                         ct_wr_en;
  logic [2:0]                   ct_table;
  logic [5:0]                   ct_entry;
  logic [15:0]                  ct_wdata;
  logic [15:0]                  ct_rd_data;
  logic [3:0]                   taken_count;
  logic [3:0]                   perr_count;
  logic [3:0]                   cp2_dropped;
  logic                         frame_sent;
  logic                         strobe_error;
  logic                         busy;
  logic                         running;
  logic                         waiting;
  logic                         start;
  logic                         reload;

  stubcomp_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .clk        (clk),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_rst_n (start_allowed),
    .acc_busy   (access_busy),
    .acc_start  (acc_start),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  stubcomp_reg_file #(
    .NUM_TABLES (NUM_TABLES)
  ) u_reg_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .acc_start      (acc_start),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .enable         (enable),
    .override       (override),
    .override_table (override_table),
    .lane_enable    (lane_enable),
    .thresholds     (thresholds),
    .busy           (busy),
    .running        (running),
    .waiting        (waiting),
    .strobe_error   (strobe_error),
    .taken_count    (taken_count),
    .perr_count     (perr_count),
    .dropped_count  (cp2_dropped),
    .frame_sent     (frame_sent),
    .sram_req       (sram_req),
    .sram_write     (sram_write),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_done      (sram_done),
    .sram_rdata     (sram_rdata),
    .ct_wr_en       (ct_wr_en),
    .ct_table       (ct_table),
    .ct_entry       (ct_entry),
    .ct_wdata       (ct_wdata),
    .ct_rd_data     (ct_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // Only the active flag of in_tag is used here, the lanes take by it
  /* verilator lint_off UNUSEDSIGNAL */
  cycle_tag_t in_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  cycle_tag_t rq_tag;
  logic       block_busy;

  stubcomp_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stub_strobe  (stub_strobe),
    .enable       (enable),
    .in_tag       (in_tag),
    .rq_tag       (rq_tag),
    .strobe_error (strobe_error),
    .busy         (busy),
    .running      (running),
    .waiting      (waiting),
    .start        (start),
    .reload       (reload)
  );

  assign block_busy = busy | enable;

  // ---------------------------------------------------------------------------
  // Lanes and encoders
  // ---------------------------------------------------------------------------

  logic [15:0]                  stub [NUM_LANES];
  logic [7:0]                   taken;
  logic [7:0]                   rq_perr;
  logic [TABLE_ENTRIES*16-1:0]  table_entries;
  logic [7:0]                   cp2_kept;
  logic [7:0]                   cp2_escape;
  logic [8*5-1:0]               cp2_mag;
  cycle_tag_t                   cp2_tag;
  logic [7:0]                   en_valid;
  logic [7:0]                   en_perr;
  logic [8*40-1:0]              en_value;
  logic [8*6-1:0]               en_len;
  logic [8*5-1:0]               en_mag;
  logic [7:0]                   en_escape;

  assign stub[0] = stub_ch0;
  assign stub[1] = stub_ch1;
  assign stub[2] = stub_ch2;
  assign stub[3] = stub_ch3;
  assign stub[4] = stub_ch4;
  assign stub[5] = stub_ch5;
  assign stub[6] = stub_ch6;
  assign stub[7] = stub_ch7;

  for (genvar i = 0; i < NUM_LANES; i++) begin : gen_lane
    logic       rq_valid;
    logic [2:0] rq_width;
    logic [7:0] rq_pos;
    logic [3:0] rq_pos_len;
    logic       rq_sign;
    logic [4:0] rq_mag;
    logic       rq_in_window;
    logic [4:0] rq_symbol;

    stubcomp_lane #(
      .LANE (i)
    ) u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .stub         (stub[i]),
      .take         (in_tag.active),
      .lane_enable  (lane_enable[i]),
      .block_busy   (block_busy),
      .acc_req      (sram_req[i]),
      .acc_write    (sram_write),
      .acc_addr     (sram_addr),
      .acc_wdata    (sram_wdata),
      .acc_done     (sram_done[i]),
      .acc_rdata    (sram_rdata[16*i +: 16]),
      .rq_valid     (rq_valid),
      .rq_perr      (rq_perr[i]),
      .rq_width     (rq_width),
      .rq_pos       (rq_pos),
      .rq_pos_len   (rq_pos_len),
      .rq_sign      (rq_sign),
      .rq_mag       (rq_mag),
      .rq_in_window (rq_in_window),
      .rq_symbol    (rq_symbol),
      .taken        (taken[i])
    );

    stubcomp_encoder #(
      .LANE (i)
    ) u_encoder (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .rq_valid      (rq_valid),
      .rq_perr       (rq_perr[i]),
      .rq_width      (rq_width),
      .rq_pos        (rq_pos),
      .rq_pos_len    (rq_pos_len),
      .rq_sign       (rq_sign),
      .rq_mag        (rq_mag),
      .rq_in_window  (rq_in_window),
      .rq_symbol     (rq_symbol),
      .table_entries (table_entries),
      .cp2_kept      (cp2_kept[i]),
      .cp2_escape    (cp2_escape[i]),
      .cp2_mag       (cp2_mag[5*i +: 5]),
      .cp2_tag       (cp2_tag),
      .en_valid      (en_valid[i]),
      .en_perr       (en_perr[i]),
      .en_value      (en_value[40*i +: 40]),
      .en_len        (en_len[6*i +: 6]),
      .en_mag        (en_mag[5*i +: 5]),
      .en_escape     (en_escape[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Event counts
  // ---------------------------------------------------------------------------

  logic [3:0] taken_sum;
  logic [3:0] perr_sum;

  always_comb begin
    taken_sum = '0;
    perr_sum  = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      taken_sum = taken_sum + 4'(taken[lane]);
      perr_sum  = perr_sum + 4'(rq_perr[lane]);
    end
  end

  // The counts are registered here because the lanes sit far from the
  // register file, whose counters add them in the next cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken_count <= '0;
      perr_count  <= '0;
    end else begin
      taken_count <= taken_sum;
      perr_count  <= perr_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Code tables and budget
  // ---------------------------------------------------------------------------

  logic [2:0] sel_table;
  logic [2:0] en_table;
  cycle_tag_t en_tag;

  stubcomp_code_tables #(
    .NUM_TABLES (NUM_TABLES)
  ) u_code_tables (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_en         (ct_wr_en),
    .wr_table      (ct_table),
    .wr_entry      (ct_entry),
    .wr_data       (ct_wdata),
    .rd_table      (ct_table),
    .rd_entry      (ct_entry),
    .rd_data       (ct_rd_data),
    .sel_table     (sel_table),
    .table_entries (table_entries)
  );

  stubcomp_budget #(
    .NUM_TABLES (NUM_TABLES)
  ) u_budget (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .en_valid       (en_valid),
    .en_len         (en_len),
    .rq_tag         (rq_tag),
    .thresholds     (thresholds),
    .override       (override),
    .override_table (override_table),
    .start          (start),
    .reload         (reload),
    .sel_table      (sel_table),
    .en_table       (en_table),
    .en_tag         (en_tag)
  );

  // ---------------------------------------------------------------------------
  // Compaction and frame store
  // ---------------------------------------------------------------------------

  logic [PAYLOAD_BITS-1:0] fs_bits;
  logic [8:0]              fs_free;
  cycle_tag_t              fs_tag;
  logic [3:0]              fs_kept;
  logic [3:0]              fs_dropped;
  logic [2:0]              fs_table;

  stubcomp_compactor u_compactor (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .en_valid    (en_valid),
    .en_perr     (en_perr),
    .en_value    (en_value),
    .en_len      (en_len),
    .en_mag      (en_mag),
    .en_escape   (en_escape),
    .en_tag      (en_tag),
    .en_table    (en_table),
    .cp2_kept    (cp2_kept),
    .cp2_escape  (cp2_escape),
    .cp2_mag     (cp2_mag),
    .cp2_tag     (cp2_tag),
    .cp2_dropped (cp2_dropped),
    .fs_bits     (fs_bits),
    .fs_free     (fs_free),
    .fs_tag      (fs_tag),
    .fs_kept     (fs_kept),
    .fs_dropped  (fs_dropped),
    .fs_table    (fs_table)
  );

  stubcomp_frame_store u_frame_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .fs_bits     (fs_bits),
    .fs_free     (fs_free),
    .fs_tag      (fs_tag),
    .fs_kept     (fs_kept),
    .fs_dropped  (fs_dropped),
    .fs_table    (fs_table),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_start (frame_start),
    .frame_sent  (frame_sent)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Tied low until the chains are stitched in the layout
  assign scan_out = '0;

endmodule
