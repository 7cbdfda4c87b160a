// -----------------------------------------------------------------------------
// stubcomp_gating_tb.sv
// Register, reset and counter cases around the clock gates
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module stubcomp_gating_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_SRAM_ADDR    = 8'h03;
  localparam logic [7:0] REG_SRAM_DATA    = 8'h04;
  localparam logic [7:0] REG_CODE_ADDR    = 8'h05;
  localparam logic [7:0] REG_CODE_DATA    = 8'h06;
  localparam logic [7:0] REG_STUB_COUNT   = 8'h10;
  localparam logic [7:0] REG_DROP_COUNT   = 8'h11;
  localparam logic [7:0] REG_PARITY_COUNT = 8'h12;
  localparam logic [7:0] REG_STROBE_COUNT = 8'h13;
  localparam logic [7:0] REG_FRAME_COUNT  = 8'h14;

  localparam int  COUNTERS     = 5;
  localparam int  CODE_SPACE   = 512;
  localparam int  FRAME_CYCLES = 24;
  localparam int  FRAME_WORDS  = 24;
  localparam int  LATENCY_MAX  = 14;
  localparam int  REG_TIMEOUT  = 64;
  localparam int  ERROR_LIMIT  = 20;
  localparam real REG_PERIOD   = 100.0;
  localparam real REG_PHASE    = 3.7;
  localparam real WATCHDOG_US  = 5000.0;

  // Window entry 129 holds position zone 0x10 at width 1
  localparam logic [15:0] GOOD_STUB   = {1'b1, 8'h40, 4'h0, 3'd1};
  localparam int          GOOD_ENTRY  = 129;
  localparam logic [15:0] BAD_STUB    = {1'b1, 8'h44, 4'h0, 3'd2};
  localparam int          BAD_ENTRY   = 138;

  // ===========================================================================
  // Pins and design
  // ===========================================================================

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic [15:0] stub_pins [8];
  logic        stub_strobe;
  logic [15:0] frame_data;
  logic        frame_valid;
  logic        frame_start;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [8:0]  scan_out;

  stubcomp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stub_ch0    (stub_pins[0]),
    .stub_ch1    (stub_pins[1]),
    .stub_ch2    (stub_pins[2]),
    .stub_ch3    (stub_pins[3]),
    .stub_ch4    (stub_pins[4]),
    .stub_ch5    (stub_pins[5]),
    .stub_ch6    (stub_pins[6]),
    .stub_ch7    (stub_pins[7]),
    .stub_strobe (stub_strobe),
    .frame_data  (frame_data),
    .frame_valid (frame_valid),
    .frame_start (frame_start),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run state and reporting
  // ===========================================================================

  string  test_name;
  real    clk_period;
  int     errors;
  bit     started;
  bit     checking;
  longint cycle;
  int     num_tables;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  // ===========================================================================
  // Register port master
  // ===========================================================================

  bit        request_open;
  bit        abort_request;
  bit        transfer_acked;
  bit [15:0] transfer_rdata;
  bit [15:0] read_data;
  longint    request_cycle;
  longint    ack_cycle;
  realtime   ack_rise_time;

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  // Raises the request at once, so the caller places it. A request is held
  // through a port reset unless abort_request is set, as a master in the
  // same reset would drop it.
  task automatic transfer(input bit write, input bit [7:0] address, input bit [15:0] data);
    int waited;

    reg_write      = write;
    reg_addr       = address;
    reg_wdata      = data;
    reg_req        = 1'b1;
    request_open   = 1'b1;
    request_cycle  = cycle;
    transfer_acked = 1'b0;
    transfer_rdata = '0;

    waited = 0;
    while (reg_ack !== 1'b1 && !abort_request) begin
      @(negedge reg_clk);
      if (reg_rst_n === 1'b1)
        waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for a %s of address %02h", write ? "write" : "read", address));
        finish_run();
      end
    end
    if (reg_ack === 1'b1) begin
      transfer_acked = 1'b1;
      transfer_rdata = reg_rdata;
      ack_cycle      = cycle;
      if (write && reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata is %04h on the acknowledge of a write to %02h", reg_rdata, address));
    end
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_rdata !== transfer_rdata)
        fail("reg_rdata changed while reg_ack was high");
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after an access to %02h", address));
        finish_run();
      end
    end
    request_open = 1'b0;
  endtask

  task automatic write_register(bit [7:0] address, bit [15:0] data);
    @(negedge reg_clk);
    transfer(1'b1, address, data);
  endtask

  task automatic read_register(bit [7:0] address);
    @(negedge reg_clk);
    transfer(1'b0, address, 16'h0000);
    read_data = transfer_rdata;
  endtask

  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
    read_register(address);
    if (read_data !== expected)
      fail($sformatf("%s: address %02h reads %04h, expected %04h", what, address, read_data, expected));
  endtask

  // Waits for IDLE, with the open frame finished and drained
  task automatic wait_idle(string what);
    int polls = 0;
    do begin
      read_register(REG_STATUS);
      if (++polls > 50) begin
        fail($sformatf("%s: the block did not return to IDLE", what));
        finish_run();
      end
    end while (read_data[9:8] != 2'b00);
    repeat (3 * FRAME_WORDS) @(negedge clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  realtime core_release_time;

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    repeat (4) @(negedge clk);
  endtask

  task automatic port_reset(int low_cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (low_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Table images
  // ===========================================================================

  bit [15:0] code_image   [CODE_SPACE];
  bit [15:0] window_image [8][512];

  function automatic bit code_mapped(int address);
    return address / 64 < num_tables && address % 64 <= 32;
  endfunction

  // Distinct over the code address space for one salt
  function automatic bit [15:0] code_value(int address, int salt);
    return 16'(address * 16'h9E37) ^ 16'(salt * 16'h1111) ^ 16'h5A5A;
  endfunction

  function automatic void clear_code_image();
    for (int a = 0; a < CODE_SPACE; a++)
      code_image[a] = '0;
  endfunction

  task automatic write_code(int address, bit [15:0] value);
    write_register(REG_CODE_ADDR, 16'(address));
    write_register(REG_CODE_DATA, value);
    if (code_mapped(address))
      code_image[address] = value;
  endtask

  // Reads count addresses from first with auto-increment
  task automatic check_code_range(int first, int count, string what);
    write_register(REG_CODE_ADDR, 16'(first));
    for (int i = 0; i < count; i++) begin
      int address = (first + i) % CODE_SPACE;
      read_register(REG_CODE_DATA);
      if (read_data !== code_image[address])
        fail($sformatf("%s: table %0d entry %0d reads %04h, expected %04h", what, address / 64,
                       address % 64, read_data, code_image[address]));
    end
    expect_register(REG_CODE_ADDR, 16'((first + count) % CODE_SPACE), {what, ", CODE_ADDR after the reads"});
  endtask

  task automatic check_code_tables(string what);
    for (int t = 0; t < num_tables; t++)
      check_code_range(64 * t, 33, what);
  endtask

  // Even parity per byte
  function automatic bit [15:0] window_entry(int offset, int position_step, int window, int bend_step);
    bit [15:0] entry = '0;
    entry[14:10] = 5'(offset);
    entry[9:8]   = 2'(position_step);
    entry[6:2]   = 5'(window);
    entry[1:0]   = 2'(bend_step);
    entry[15]    = ^entry[14:8];
    entry[7]     = ^entry[6:0];
    return entry;
  endfunction

  task automatic write_window(int lane, int entry, bit [15:0] value);
    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}));
    write_register(REG_SRAM_DATA, value);
    window_image[lane][entry] = value;
  endtask

  task automatic check_window_range(int lane, int first, int count, string what);
    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(first)}));
    for (int i = 0; i < count; i++) begin
      read_register(REG_SRAM_DATA);
      if (read_data !== window_image[lane][first + i])
        fail($sformatf("%s: lane %0d entry %0d reads %04h, expected %04h", what, lane, first + i,
                       read_data, window_image[lane][first + i]));
    end
  endtask

  // ===========================================================================
  // Stub source
  // ===========================================================================

  // The source starts a frame with its first strobe once the block waits,
  // so stream_cycle is the frame cycle count of the open frames.
  bit       strobe_on;
  bit       idle_noise;
  int       strobe_phase;
  int       stream_cycle;
  int       stub_frames;
  bit       full_load;
  int       stray_strobe;
  bit [7:0] taken_lanes;
  longint   taken_total;
  longint   taken_through [longint];

  // Sparse frame: 7 stubs taken, one of them on a bad-parity entry
  function automatic void sparse_cycle(int frame_cycle, ref logic [15:0] stubs [8]);
    case (frame_cycle)
      0:  stubs[0] = GOOD_STUB;
      2:  begin
            stubs[2] = GOOD_STUB;
            stubs[3] = GOOD_STUB;
          end
      5:  stubs[1] = BAD_STUB;
      9:  stubs[4] = GOOD_STUB;
      13: begin
            stubs[0] = GOOD_STUB;
            stubs[1] = GOOD_STUB;
          end
      17: stubs[3] = GOOD_STUB & 16'h7FFF;
      23: stubs[2] = GOOD_STUB;
      default: ;
    endcase
  endfunction

  function automatic void drive_stubs();
    logic [15:0] stubs [8];
    logic        strobe = 1'b0;

    for (int lane = 0; lane < 8; lane++)
      stubs[lane] = '0;
    if (strobe_on) begin
      strobe = strobe_phase == 0 || stream_cycle == stray_strobe;
      if (stream_cycle / FRAME_CYCLES < stub_frames) begin
        if (full_load) begin
          for (int lane = 0; lane < 8; lane++)
            stubs[lane] = GOOD_STUB;
        end else begin
          sparse_cycle(stream_cycle % FRAME_CYCLES, stubs);
        end
      end
      strobe_phase = (strobe_phase + 1) % 3;
      stream_cycle++;
    end else if (idle_noise) begin
      strobe = cycle % 3 == 1;
      for (int lane = 0; lane < 8; lane++)
        stubs[lane] = (cycle % 2 == 0) ? GOOD_STUB : BAD_STUB;
    end

    // Tally of the stubs the block will take, by the cycle they are driven
    if (strobe_on)
      for (int lane = 0; lane < 8; lane++)
        if (stubs[lane][15] && taken_lanes[lane])
          taken_total++;
    if (strobe_on)
      taken_through[cycle] = taken_total;

    for (int lane = 0; lane < 8; lane++)
      stub_pins[lane] = stubs[lane];
    stub_strobe = strobe;
  endfunction

  task automatic start_stream(int frames, bit full, int stray);
    stub_frames  = frames;
    full_load    = full;
    stray_strobe = stray;
    strobe_phase = 0;
    stream_cycle = 0;
    @(negedge clk);
    strobe_on = 1'b1;
  endtask

  function automatic longint taken_before(longint at_cycle);
    longint latest = 0;
    foreach (taken_through[c])
      if (c < at_cycle)
        latest = taken_through[c];
    return latest;
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================

  bit     frames_allowed;
  int     frame_word;
  int     frames_seen;
  longint frames_kept;
  longint frames_dropped;
  longint word0_cycles [$];

  function automatic void watch_frames();
    if (frame_word >= 0) begin
      if (frame_valid !== 1'b1 || frame_start !== 1'b0) begin
        fail($sformatf("frame broke off at word %0d (valid %b, start %b)", frame_word, frame_valid, frame_start));
        frame_word = -1;
        return;
      end
      if (frame_word >= 1 && frame_word <= 4)
        for (int half = 0; half < 2; half++)
          frames_kept += frame_data[8 * half +: 5];
      frame_word++;
      if (frame_word == FRAME_WORDS)
        frame_word = -1;
      return;
    end

    if (frame_valid === 1'b1) begin
      if (!frames_allowed)
        fail("frame_valid is high with the block idle");
      if (frame_start !== 1'b1)
        fail("frame_valid rose without frame_start");
      frames_seen++;
      frames_dropped += frame_data[7:0];
      word0_cycles.push_back(cycle);
      frame_word = 1;
      return;
    end

    if (frame_valid !== 1'b0 || frame_start !== 1'b0 || frame_data !== 16'h0000)
      fail($sformatf("between frames: valid %b, start %b, data %04h", frame_valid, frame_start, frame_data));
  endfunction

  function automatic void watch_port();
    if (reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack is not low during reg_rst_n");
    if (reg_ack === 1'b1 && !request_open)
      fail("reg_ack is high without a request");
    if ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata)))
      fail($sformatf("register port outputs unknown: ack %b, rdata %h", reg_ack, reg_rdata));
  endfunction

  always @(negedge clk)
    if (started) begin
      if (checking) begin
        watch_frames();
        watch_port();
      end
      drive_stubs();
    end

  // ===========================================================================
  // Run tables
  // ===========================================================================

  task automatic test_tables();
    int singles [8];

    // Reset values
    clear_code_image();
    check_code_tables("after reset");

    // Every table in one pass of auto-increment, through the unmapped
    // entries between them
    $display("CASE fill");
    write_register(REG_CODE_ADDR, 16'h0000);
    for (int a = 0; a < 64 * (num_tables - 1) + 33; a++) begin
      write_register(REG_CODE_DATA, code_value(a, 1));
      if (code_mapped(a))
        code_image[a] = code_value(a, 1);
    end
    expect_register(REG_CODE_ADDR, 16'(64 * (num_tables - 1) + 33), "CODE_ADDR after the fill");
    check_code_range(0, 64 * num_tables, "fill");

    // Wrap from the last address of the missing table 7 into entry 0
    write_register(REG_CODE_ADDR, 16'(CODE_SPACE - 2));
    for (int i = 0; i < 3; i++) begin
      int address = (CODE_SPACE - 2 + i) % CODE_SPACE;
      write_register(REG_CODE_DATA, code_value(address, 4));
      if (code_mapped(address))
        code_image[address] = code_value(address, 4);
    end
    expect_register(REG_CODE_ADDR, 16'h0001, "CODE_ADDR after the wrap");
    check_code_range(CODE_SPACE - 2, 4, "wrap");

    // Refused while enabled
    $display("CASE refused");
    write_register(REG_CONTROL, 16'h0001);
    expect_register(REG_STATUS, 16'h0200, "STATUS while waiting");
    write_register(REG_CODE_ADDR, 16'h0047);
    write_register(REG_CODE_DATA, 16'hDEAD);
    expect_register(REG_STATUS, 16'h0204, "STATUS after a refused CODE_DATA write");
    expect_register(REG_CODE_ADDR, 16'h0047, "CODE_ADDR after a refused write");
    write_register(REG_STATUS, 16'h0004);
    expect_register(REG_STATUS, 16'h0200, "STATUS after clearing access_error");
    expect_register(REG_CODE_DATA, 16'h0000, "refused CODE_DATA read");
    expect_register(REG_STATUS, 16'h0204, "STATUS after a refused CODE_DATA read");
    expect_register(REG_CODE_ADDR, 16'h0047, "CODE_ADDR after a refused read");
    write_register(REG_CODE_ADDR, 16'h0020);
    write_register(REG_CODE_DATA, 16'hBEEF);
    write_register(REG_CODE_DATA, 16'hF00D);
    expect_register(REG_CODE_ADDR, 16'h0020, "CODE_ADDR after two refused writes");
    write_register(REG_CONTROL, 16'h0000);
    wait_idle("refused");
    write_register(REG_STATUS, 16'h0004);
    expect_register(REG_STATUS, 16'h0000, "STATUS once idle");
    check_code_tables("after refused accesses");

    // Single entries: both table edges, the escapes, and an unmapped and a
    // missing table that must change nothing
    $display("CASE singles");
    singles = '{0, 32, 17, 64 + 0, 64 + 31, 64 + 32, 40, 5 * 64 + 3};
    foreach (singles[i]) begin
      write_code(singles[i], code_value(singles[i], 2 + i));
      expect_register(REG_CODE_ADDR, 16'((singles[i] + 1) % CODE_SPACE), "CODE_ADDR after a single write");
    end
    check_code_tables("after single writes");

    // Adjacent entries across the escape into the unmapped range
    write_register(REG_CODE_ADDR, 16'd95);
    for (int i = 0; i < 3; i++) begin
      write_register(REG_CODE_DATA, code_value(95 + i, 9));
      if (code_mapped(95 + i))
        code_image[95 + i] = code_value(95 + i, 9);
    end
    expect_register(REG_CODE_ADDR, 16'd98, "CODE_ADDR after entries 31 to 33");
    check_code_tables("after entries 31 to 33");
  endtask

  // ===========================================================================
  // Run after_reset
  // ===========================================================================

  string letters;

  function automatic bit letters_ordered(string early, string late);
    bit late_seen = 0;
    for (int i = 0; i < letters.len(); i++) begin
      if (letters.substr(i, i) == late)
        late_seen = 1;
      else if (letters.substr(i, i) == early && late_seen)
        return 0;
    end
    return 1;
  endfunction

  function automatic int letter_count(string letter);
    int found = 0;
    for (int i = 0; i < letters.len(); i++)
      if (letters.substr(i, i) == letter)
        found++;
    return found;
  endfunction

  // The request rises at a reg_clk falling edge and rst_n at offset clk
  // cycles from it; a negative offset releases the reset first.
  task automatic access_at_core_release(int offset, bit write, bit [7:0] address, bit [15:0] data);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    @(negedge reg_clk);
    fork
      begin
        repeat (2) @(negedge reg_clk);
        transfer(write, address, data);
      end
      begin
        #(2.0 * REG_PERIOD + (offset - 1) * clk_period);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
    join
    if (offset > 0 && ack_rise_time < core_release_time + 2.0 * clk_period)
      fail($sformatf("offset %0d: reg_ack rose %0.1f ns after rst_n rose, before the core left reset", offset,
                     ack_rise_time - core_release_time));
  endtask

  task automatic access_at_port_release(int offset, bit write, bit [7:0] address, bit [15:0] data);
    int low_cycles = 3 + (offset & 1);
    @(negedge reg_clk);
    fork
      begin
        reg_rst_n = 1'b0;
        repeat (low_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (low_cycles + offset) @(negedge reg_clk);
        transfer(write, address, data);
      end
    join
  endtask

  // A write that the core had taken lands at CODE_ADDR 0x47 and is cleared
  // (B), and one that waited is served after the release at entry 0 (A).
  // The reset clears the entry it landed in, so only CODE_ADDR and the
  // single acknowledge show that a taken write landed once.
  task automatic write_under_core_reset(int delay, int low_cycles, bit full, output string outcome);
    bit [15:0] value = 16'h3C00 | 16'(delay);

    clear_code_image();
    if (full) begin
      write_register(REG_CODE_ADDR, 16'h0000);
      for (int a = 0; a < 128; a++)
        write_register(REG_CODE_DATA, code_value(a, 3));
    end else begin
      write_code(0, 16'h1111);
      write_code(1, 16'h2222);
      write_code(64 + 8, 16'h3333);
    end
    write_register(REG_CODE_ADDR, 16'h0047);

    @(negedge reg_clk);
    fork
      transfer(1'b1, REG_CODE_DATA, value);
      begin
        repeat (delay) @(negedge clk);
        rst_n = 1'b0;
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (!transfer_acked)
      fail($sformatf("delay %0d: the write was not acknowledged", delay));
    repeat (12) @(negedge clk);
    clear_code_image();

    read_register(REG_CODE_ADDR);
    if (read_data == 16'h0001) begin
      outcome = "A";
      code_image[0] = value;
    end else if (read_data == 16'h0000) begin
      outcome = "B";
    end else begin
      outcome = "x";
      fail($sformatf("delay %0d: CODE_ADDR reads %04h after the reset, expected 0000 or 0001", delay, read_data));
    end
    if (full)
      check_code_range(0, CODE_SPACE, $sformatf("delay %0d, reset in the write", delay));
    else begin
      check_code_range(0, 2, $sformatf("delay %0d, reset in the write", delay));
      check_code_range(64 + 7, 2, $sformatf("delay %0d, reset in the write", delay));
    end
  endtask

  task automatic test_after_reset();
    bit [15:0] value;
    int        ack_cycles;
    string     outcome;
    int        first_b;

    // First access after the core reset
    $display("CASE core_release");
    for (int offset = -12; offset <= 12; offset++) begin
      clear_code_image();
      value = 16'hC000 | 16'(offset + 100);
      access_at_core_release(offset, 1'b1, REG_CODE_DATA, value);
      code_image[0] = value;
      expect_register(REG_CODE_ADDR, 16'h0001, $sformatf("offset %0d: CODE_ADDR after the first write", offset));
      check_code_range(0, 2, $sformatf("offset %0d, first write", offset));
      check_code_range(64, 1, $sformatf("offset %0d, first write", offset));

      value = 16'hA502 ^ 16'(offset << 8) ^ 16'((offset & 7) << 2);
      access_at_core_release(offset, 1'b1, REG_CONTROL, value);
      expect_register(REG_CONTROL, value & 16'hFF1E, $sformatf("offset %0d: CONTROL after the first write", offset));
      expect_register(REG_STATUS, 16'h0000, $sformatf("offset %0d: STATUS after the first write", offset));

      access_at_core_release(offset, 1'b0, REG_CONTROL, 16'h0000);
      if (transfer_rdata !== 16'h0000)
        fail($sformatf("offset %0d: first CONTROL read after rst_n gives %04h, expected 0000", offset, transfer_rdata));
    end

    // First access after the port reset
    $display("CASE port_release");
    for (int offset = -2; offset <= 3; offset++) begin
      int address = 64 + 4 * (offset + 2);

      write_code(address - 1, 16'h7001);
      write_code(address + 1, 16'h7003);
      write_register(REG_CODE_ADDR, 16'(address));
      value = 16'h6000 | 16'(offset + 100);
      access_at_port_release(offset, 1'b1, REG_CODE_DATA, value);
      code_image[address] = value;
      expect_register(REG_CODE_ADDR, 16'(address + 1), $sformatf("offset %0d: CODE_ADDR after a write", offset));
      write_register(REG_CODE_ADDR, 16'(address));
      access_at_port_release(offset, 1'b0, REG_CODE_DATA, 16'h0000);
      if (transfer_rdata !== value)
        fail($sformatf("offset %0d: first CODE_DATA read after reg_rst_n gives %04h, expected %04h", offset,
                       transfer_rdata, value));
      check_code_range(address - 1, 3, $sformatf("offset %0d, first access after reg_rst_n", offset));

      value = 16'h5A16 ^ 16'(offset << 10);
      access_at_port_release(offset, 1'b1, REG_CONTROL, value);
      access_at_port_release(offset, 1'b0, REG_CONTROL, 16'h0000);
      if (transfer_rdata !== (value & 16'hFF1E))
        fail($sformatf("offset %0d: first CONTROL read after reg_rst_n gives %04h, expected %04h", offset,
                       transfer_rdata, value & 16'hFF1E));
    end
    write_register(REG_CONTROL, 16'h0000);

    // Core reset across a CODE_DATA write
    $display("CASE write_under_core_reset");
    @(negedge reg_clk);
    transfer(1'b0, REG_ID, 16'h0000);
    ack_cycles = int'(ack_cycle - request_cycle);
    letters = "";
    first_b = -1;
    for (int delay = 0; delay <= ack_cycles + 4; delay += (delay < 16) ? 1 : 3) begin
      write_under_core_reset(delay, 3 + delay % 3, 1'b0, outcome);
      letters = {letters, outcome};
      if (outcome == "B" && first_b < 0)
        first_b = delay;
    end
    $display("outcomes by delay (A served after the reset, B taken before it): %s", letters);
    if (!letters_ordered("A", "B"))
      fail("a write was served after the reset at a later delay than one taken before it");
    if (letter_count("A") == 0)
      fail("no write waited for the release");
    if (first_b < 0)
      fail("no reset came after the core took the write");
    else
      write_under_core_reset(first_b, 3, 1'b1, outcome);
  endtask

  // ===========================================================================
  // Run port_reset_sram
  // ===========================================================================

  // A port reset in a window write changes no entry but the one addressed
  // and, for a request held past the release, the next one. A held request
  // is served again after the release, so a write that had already taken
  // effect lands a second time at the incremented address. A request
  // dropped in the reset is served once or not at all.
  task automatic sram_write_under_port_reset(int lane, int entry, int offset, bit drop, output string outcome);
    bit [15:0] value    = 16'h4000 | 16'(drop << 12) | 16'(offset + 200);
    bit [15:0] old      = window_image[lane][entry];
    bit [15:0] next_old = window_image[lane][entry + 1];
    int        low_ns   = 350 + 100 * (offset & 1);
    int        served;
    bit [15:0] at_entry;

    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}));

    // The request rises six reg_clk cycles on, so the pulse may come first
    @(negedge reg_clk);
    fork
      begin
        repeat (6) @(negedge reg_clk);
        transfer(1'b1, REG_SRAM_DATA, value);
      end
      begin
        #(6.0 * REG_PERIOD + offset * clk_period);
        reg_rst_n = 1'b0;
        if (drop && request_open) begin
          abort_request = 1'b1;
          reg_req       = 1'b0;
        end
        #(low_ns);
        reg_rst_n = 1'b1;
      end
    join
    abort_request = 1'b0;
    repeat (4) @(negedge reg_clk);

    read_register(REG_SRAM_ADDR);
    served = int'(read_data) - int'({3'(lane), 9'(entry)});
    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}));
    read_register(REG_SRAM_DATA);
    at_entry = read_data;
    read_register(REG_SRAM_DATA);

    if (served == 0 && drop && at_entry === old && read_data === next_old) begin
      outcome = "0";
    end else if (served == 1 && at_entry === value && read_data === next_old) begin
      outcome = "1";
    end else if (served == 2 && !drop && at_entry === value && read_data === value) begin
      outcome = "2";
    end else begin
      outcome = "x";
      fail($sformatf("offset %0d, %s request: SRAM_ADDR moved by %0d, entries %0d and %0d read %04h %04h (old %04h %04h, new %04h)",
                     offset, drop ? "dropped" : "held", served, entry, entry + 1, at_entry, read_data, old, next_old, value));
    end
    window_image[lane][entry]     = at_entry;
    window_image[lane][entry + 1] = read_data;
  endtask

  task automatic test_port_reset_sram();
    localparam int LANE = 5;
    int    ack_cycles;
    string outcome;
    int    entry;

    // Lane 5 disabled, block idle
    write_register(REG_CONTROL, 16'hDF00);
    write_register(REG_SRAM_ADDR, 16'({3'(LANE), 9'd0}));
    for (int e = 0; e < 216; e++) begin
      window_image[LANE][e] = 16'h8000 | 16'(e * 17);
      write_register(REG_SRAM_DATA, window_image[LANE][e]);
    end
    ack_cycles = int'(ack_cycle - request_cycle);
    $display("window write, request to acknowledge: %0d clk cycles", ack_cycles);

    // Every third entry is left alone as a guard
    $display("CASE held_request");
    letters = "";
    entry   = 3;
    for (int offset = -48; offset <= ack_cycles + 12; offset += 3) begin
      sram_write_under_port_reset(LANE, entry, offset, 1'b0, outcome);
      letters = {letters, outcome};
      entry += 3;
    end
    $display("held: served once (1) or twice (2) by offset: %s", letters);
    if (letter_count("2") == 0)
      fail("held: no port reset came after the core took the write");
    begin
      int runs = 0;
      for (int i = 0; i < letters.len(); i++)
        if (letters.substr(i, i) == "2" && (i == 0 || letters.substr(i - 1, i - 1) != "2"))
          runs++;
      if (runs > 1)
        fail("held: the repeated writes do not form one run of offsets");
    end

    // Offset 0 is left out, where the request and the reset change together
    $display("CASE dropped_request");
    letters = "";
    for (int offset = 1; offset <= ack_cycles + 12; offset += 2) begin
      sram_write_under_port_reset(LANE, entry, offset, 1'b1, outcome);
      letters = {letters, outcome};
      entry += 3;
    end
    $display("dropped: lost (0) or served once (1) by offset: %s", letters);
    if (!letters_ordered("0", "1"))
      fail("dropped: a write was lost at a later offset than one served");
    if (letter_count("0") == 0 || letter_count("1") == 0)
      fail("dropped: the offsets do not bracket the access");
    if (entry > 216)
      fail("the sweeps ran past the loaded entries");

    check_window_range(LANE, 0, 216, "lane 5 after the sweeps");
    expect_register(REG_STATUS, 16'h0000, "STATUS after the sweeps");
    expect_register(REG_CONTROL, 16'hDF00, "CONTROL after the sweeps");
  endtask

  // ===========================================================================
  // Run counters
  // ===========================================================================

  bit [15:0] counter_image [COUNTERS];

  task automatic check_counters(string what);
    for (int i = 0; i < COUNTERS; i++)
      expect_register(REG_STUB_COUNT + 8'(i), counter_image[i], what);
  endtask

  task automatic clear_all_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      write_register(REG_STUB_COUNT + 8'(i), 16'h0000);
      counter_image[i] = '0;
    end
    write_register(REG_STATUS, 16'h0007);
    taken_total = 0;
    taken_through.delete();
    frames_seen    = 0;
    frames_kept    = 0;
    frames_dropped = 0;
    word0_cycles.delete();
  endtask

  // Sparse frames with exact counts; a stray strobe in frame 1 when asked
  task automatic sparse_burst(int frames, int stray, string what);
    idle_noise  = 1'b0;
    taken_lanes = 8'h0F;
    write_register(REG_CONTROL, 16'h0F01);
    repeat (4) @(negedge clk);
    start_stream(frames, 1'b0, stray);
    wait (stream_cycle >= frames * FRAME_CYCLES + 6);
    write_register(REG_CONTROL, 16'h0F00);
    wait_idle(what);
    strobe_on = 1'b0;

    counter_image[0] += 16'(7 * frames);
    counter_image[1] += 16'(frames);
    counter_image[2] += 16'(frames);
    counter_image[3] += 16'(stray >= 0);
    counter_image[4] += 16'(frames_seen);
    frames_seen = 0;
    check_counters(what);
  endtask

  task automatic test_counters();
    int unsigned low;
    int unsigned high;
    int          window_frames_low;
    int          window_frames_high;
    longint      clear_request;
    longint      clear_ack;
    longint      frame_clear_request;
    longint      frame_clear_ack;

    // Reset values, with stubs and strobes while idle
    idle_noise = 1'b1;
    repeat (300) @(negedge clk);
    for (int i = 0; i < COUNTERS; i++)
      counter_image[i] = '0;
    check_counters("after reset, idle");
    expect_register(REG_STATUS, 16'h0000, "STATUS after reset, idle");

    for (int lane = 0; lane < 8; lane++)
      write_window(lane, GOOD_ENTRY, window_entry(0, 0, 31, 0));
    write_window(1, BAD_ENTRY, window_entry(0, 0, 31, 0) ^ 16'h0001);
    frames_allowed = 1'b1;

    // Exact counts, then held while idle
    $display("CASE burst");
    clear_all_counters();
    sparse_burst(2, -1, "first burst");
    expect_register(REG_STATUS, 16'h0002, "STATUS after the first burst");
    idle_noise = 1'b1;
    repeat (200) @(negedge clk);
    check_counters("idle after the first burst");
    repeat (500) @(negedge clk);
    check_counters("idle, later");

    // One clear at a time, with any value
    $display("CASE clear");
    for (int i = 0; i < COUNTERS; i++) begin
      write_register(REG_STUB_COUNT + 8'(i), 16'hFFFF ^ 16'(i * 16'h1111));
      counter_image[i] = '0;
      check_counters($sformatf("after clearing counter %0d", i));
    end
    expect_register(REG_STATUS, 16'h0002, "STATUS after the clears");
    write_register(REG_STATUS, 16'h0007);
    expect_register(REG_STATUS, 16'h0000, "STATUS cleared");

    // Counting after a clear, a strobe mismatch included
    sparse_burst(2, FRAME_CYCLES + 16, "second burst");
    expect_register(REG_STATUS, 16'h0003, "STATUS after the second burst");

    // Clears while every cycle has events. The clear's clk cycle is not
    // visible at the ports, and neither is the cycle in which a stub is
    // counted, so only bounds are checked. The increment kept by a clear
    // in an event cycle cannot be told apart from a clear one cycle later.
    $display("CASE clear_in_traffic");
    idle_noise = 1'b0;
    clear_all_counters();
    taken_lanes = 8'hFF;
    write_register(REG_CONTROL, 16'hFF01);
    repeat (4) @(negedge clk);
    start_stream(5, 1'b1, -1);
    wait (stream_cycle >= 30);
    write_register(REG_STUB_COUNT, 16'h0000);
    clear_request = request_cycle;
    clear_ack     = ack_cycle;
    wait (stream_cycle >= 70);
    write_register(REG_FRAME_COUNT, 16'h0000);
    frame_clear_request = request_cycle;
    frame_clear_ack     = ack_cycle;
    wait (stream_cycle >= 5 * FRAME_CYCLES + 6);
    write_register(REG_CONTROL, 16'hFF00);
    wait_idle("clear in traffic");
    strobe_on = 1'b0;

    low  = int'(taken_total - taken_before(clear_ack + 1));
    high = int'(taken_total - taken_before(clear_request - LATENCY_MAX - 1));
    read_register(REG_STUB_COUNT);
    if (read_data < low || read_data > high)
      fail($sformatf("STUB_COUNT cleared in traffic reads %0d, outside %0d to %0d", read_data, low, high));

    window_frames_low  = 0;
    window_frames_high = 0;
    foreach (word0_cycles[i]) begin
      if (word0_cycles[i] > frame_clear_ack + 1)
        window_frames_low++;
      if (word0_cycles[i] >= frame_clear_request - 2)
        window_frames_high++;
    end
    read_register(REG_FRAME_COUNT);
    if (read_data < window_frames_low || read_data > window_frames_high)
      fail($sformatf("FRAME_COUNT cleared in traffic reads %0d, outside %0d to %0d", read_data,
                     window_frames_low, window_frames_high));

    // Counters left alone match the frame headers
    expect_register(REG_DROP_COUNT, 16'(frames_dropped), "DROP_COUNT against the headers");
    if (frames_dropped == 0)
      fail("the full load dropped no stub");
    if (frames_kept + frames_dropped != taken_total)
      fail($sformatf("headers account for %0d stubs, %0d were taken", frames_kept + frames_dropped, taken_total));
    expect_register(REG_PARITY_COUNT, 16'h0000, "PARITY_COUNT after the full load");
    expect_register(REG_STROBE_COUNT, 16'h0000, "STROBE_COUNT after the full load");
    expect_register(REG_STATUS, 16'h0000, "STATUS after the full load");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic run();
    // Release of both resets
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    checking = 1'b1;

    read_register(REG_ID);
    num_tables = (int'(read_data) - 16'h5C01) / 16;
    if (read_data[15:8] != 8'h5C || read_data[3:0] != 4'h1 || num_tables < 2 || num_tables > 8) begin
      fail($sformatf("ID reads %04h", read_data));
      finish_run();
    end

    $display("RUN %s", test_name);
    case (test_name)
      "tables":          test_tables();
      "after_reset":     test_after_reset();
      "port_reset_sram": test_port_reset_sram();
      "counters":        test_counters();
      default:           fail($sformatf("unknown run '%s'", test_name));
    endcase
    repeat (10) @(negedge clk);
    finish_run();
  endtask

  // Every variable is set before the clocks start, since a netlist run may
  // fill the rest with random values
  initial begin
    clk            = 1'b0;
    reg_clk        = 1'b0;
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    stub_strobe    = 1'b0;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    for (int lane = 0; lane < 8; lane++)
      stub_pins[lane] = '0;
    errors         = 0;
    started        = 1'b0;
    checking       = 1'b0;
    cycle          = 0;
    num_tables     = 2;
    request_open   = 1'b0;
    abort_request  = 1'b0;
    transfer_acked = 1'b0;
    transfer_rdata = '0;
    read_data      = '0;
    request_cycle  = 0;
    ack_cycle      = 0;
    ack_rise_time  = 0.0;
    core_release_time = 0.0;
    strobe_on      = 1'b0;
    idle_noise     = 1'b0;
    strobe_phase   = 0;
    stream_cycle   = 0;
    stub_frames    = 0;
    full_load      = 1'b0;
    stray_strobe   = -1;
    taken_lanes    = '0;
    taken_total    = 0;
    frames_allowed = 1'b0;
    frame_word     = -1;
    frames_seen    = 0;
    frames_kept    = 0;
    frames_dropped = 0;
    letters        = "";
    clear_code_image();
    for (int lane = 0; lane < 8; lane++)
      for (int e = 0; e < 512; e++)
        window_image[lane][e] = '0;
    for (int i = 0; i < COUNTERS; i++)
      counter_image[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;

    // Both resets fall before the first clock edge
    #0.005;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    started   = 1'b1;
    run();
  end

  initial begin
    wait (started);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    if (started)
      cycle <= cycle + 1;

  // reg_clk is asynchronous to clk and starts off its grid
  initial begin
    wait (started);
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    wait (started);
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: the run took longer than %0.0f us", WATCHDOG_US));
    finish_run();
  end

endmodule
