--- a/rtl/stubcomp_reg_file.sv
+++ b/rtl/stubcomp_reg_file.sv
@@ -68,7 +68,7 @@
   localparam logic [4:0]  PAGE_THRESHOLD = 5'h01;
   localparam logic [4:0]  PAGE_COUNTER   = 5'h02;
   localparam int          NUM_COUNTERS   = 5;
-  localparam logic [15:0] ID_VALUE       = 16'h5C01 + 16'(NUM_TABLES * 16);
+  localparam logic [15:0] ID_VALUE       = 16'h5C02 + 16'(NUM_TABLES * 16);
 
   // ---------------------------------------------------------------------------
   // Access decode
@@ -219,12 +219,12 @@
   for (genvar i = 0; i < 8; i++) begin : gen_counter
     if (i < NUM_COUNTERS) begin : gen_register
       logic [15:0] value;
-      logic [16:0] sum;
+      logic [15:0] sum;
       logic        clear;
       logic        count;
       logic        gclk;
 
-      assign sum   = {1'b0, value} + 17'(increment[i]);
+      assign sum   = value + 16'(increment[i]);
       assign clear = write_strobe && is_counter && acc_addr[2:0] == 3'(i);
       assign count = clear || increment[i] != '0;
 
@@ -235,16 +235,15 @@
         .gclk        (gclk)
       );
 
-      // A clear keeps the increment of its own cycle, so no event is lost
+      // A clear keeps the increment of its own cycle, so no event is lost.
+      // The sum wraps modulo 2^16.
       always_ff @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
           value <= '0;
         end else if (clear) begin
           value <= 16'(increment[i]);
-        end else if (sum[16]) begin
-          value <= 16'hFFFF;
         end else begin
-          value <= sum[15:0];
+          value <= sum;
         end
       end
 
diff -ruN a/model/stubcomp_model_pkg.sv b/model/stubcomp_model_pkg.sv
--- a/model/stubcomp_model_pkg.sv
+++ b/model/stubcomp_model_pkg.sv
@@ -36,7 +36,7 @@
   localparam bit [7:0] REG_STROBE_COUNT = 8'h13;
   localparam bit [7:0] REG_FRAME_COUNT  = 8'h14;
 
-  localparam bit [15:0] ID_BASE         = 16'h5C01;
+  localparam bit [15:0] ID_BASE         = 16'h5C02;
 
   typedef enum int {SEQ_IDLE, SEQ_WAIT, SEQ_RUN} sequencer_state_t;
 
@@ -556,8 +556,9 @@
       return (int'(code_address[8:6]) < cfg.num_tables) && (code_address[5:0] <= 6'd32);
     endfunction
 
+    // Counters wrap modulo 2^16
     function bit [15:0] counter_value(int value);
-      return (value > 16'hFFFF) ? 16'hFFFF : value[15:0];
+      return value[15:0];
     endfunction
 
     function bit [15:0] access(bit write, bit [7:0] address, bit [15:0] data);
diff -ruN a/tb/stubcomp_tb.sv b/tb/stubcomp_tb.sv
--- a/tb/stubcomp_tb.sv
+++ b/tb/stubcomp_tb.sv
@@ -957,7 +957,7 @@
         port_transfer(0, REG_ID, 16'h0000, id, done);
       end
       num_tables = (int'(id) - int'(ID_BASE)) / 16;
-      if (id[15:8] != 8'h5C || id[3:0] != 4'h1 || num_tables < 2 || num_tables > MAX_TABLES) begin
+      if (id[15:8] != 8'h5C || id[3:0] != ID_BASE[3:0] || num_tables < 2 || num_tables > MAX_TABLES) begin
         fail($sformatf("ID reads %04h", id));
         finish_run();
       end
diff -ruN a/tests/stubcomp_gating_tb.sv b/tests/stubcomp_gating_tb.sv
--- a/tests/stubcomp_gating_tb.sv
+++ b/tests/stubcomp_gating_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] REG_FRAME_COUNT  = 8'h14;
 
   localparam int  COUNTERS     = 5;
+  localparam int  ID_REVISION  = 2;
   localparam int  CODE_SPACE   = 512;
   localparam int  FRAME_CYCLES = 24;
   localparam int  FRAME_WORDS  = 24;
@@ -34,6 +35,7 @@
   localparam real REG_PERIOD   = 100.0;
   localparam real REG_PHASE    = 3.7;
   localparam real WATCHDOG_US  = 5000.0;
+  localparam real LONG_RUN_US  = 16000.0;
 
   // Window entry 129 holds position zone 0x10 at width 1
   localparam logic [15:0] GOOD_STUB   = {1'b1, 8'h40, 4'h0, 3'd1};
@@ -345,10 +347,67 @@
     endcase
   endfunction
 
+  // Event source of the wrap runs. Events fall on the cycles from
+  // event_from to event_to: bad-parity stubs on every lane, strobe
+  // mismatches, or back-to-back frames.
+  typedef enum int {WRAP_NONE, WRAP_STUBS, WRAP_STROBES, WRAP_FRAMES} wrap_mode_t;
+
+  wrap_mode_t wrap_mode;
+  longint     event_from;
+  longint     event_to;
+  longint     narrow_at;
+  int         narrow_lanes;
+  longint     grid_origin;
+
+  // A strobe mismatch can't fall on the first cycle of a frame, where the
+  // sequencer may be waiting for the strobe that starts the next one
+  function automatic bit event_cycle(longint at);
+    if (at < event_from || at >= event_to)
+      return 1'b0;
+    if (wrap_mode == WRAP_STROBES)
+      return (at - grid_origin) % FRAME_CYCLES != 0;
+    if (wrap_mode == WRAP_FRAMES)
+      return (at - event_from) % FRAME_CYCLES == 0;
+    return 1'b1;
+  endfunction
+
+  function automatic void drive_wrap_source();
+    logic [15:0] stubs [8];
+    logic        strobe;
+    int          phase = int'((cycle - grid_origin) % FRAME_CYCLES);
+
+    for (int lane = 0; lane < 8; lane++)
+      stubs[lane] = '0;
+    strobe = phase % 3 == 0;
+
+    case (wrap_mode)
+      WRAP_STUBS:
+        if (event_cycle(cycle))
+          for (int lane = 0; lane < 8; lane++)
+            if (lane < narrow_lanes || cycle != narrow_at)
+              stubs[lane] = BAD_STUB;
+      WRAP_STROBES:
+        if (event_cycle(cycle))
+          strobe = !strobe;
+      WRAP_FRAMES:
+        strobe = cycle >= event_from && cycle < event_to && (cycle - event_from) % 3 == 0;
+      default: ;
+    endcase
+
+    for (int lane = 0; lane < 8; lane++)
+      stub_pins[lane] = stubs[lane];
+    stub_strobe = strobe;
+  endfunction
+
   function automatic void drive_stubs();
     logic [15:0] stubs [8];
     logic        strobe = 1'b0;
 
+    if (wrap_mode != WRAP_NONE) begin
+      drive_wrap_source();
+      return;
+    end
+
     for (int lane = 0; lane < 8; lane++)
       stubs[lane] = '0;
     if (strobe_on) begin
@@ -1005,6 +1064,307 @@
   endtask
 
   // ===========================================================================
+  // Run id
+  // ===========================================================================
+
+  task automatic test_id();
+    int        tables = 0;
+    bit [15:0] expected;
+
+    // Table count from the code tables that keep a write
+    for (int t = 0; t < 8; t++) begin
+      write_register(REG_CODE_ADDR, 16'(64 * t));
+      write_register(REG_CODE_DATA, 16'hC0DE ^ 16'(t));
+      write_register(REG_CODE_ADDR, 16'(64 * t));
+      read_register(REG_CODE_DATA);
+      if (read_data === (16'hC0DE ^ 16'(t)) && tables == t)
+        tables++;
+    end
+    expected = 16'h5C00 + 16'(tables * 16) + 16'(ID_REVISION);
+    $display("code tables %0d, ID expected %04h", tables, expected);
+    expect_register(REG_ID, expected, "ID");
+
+    // Read only, and kept through both resets
+    write_register(REG_ID, 16'hFFFF);
+    expect_register(REG_ID, expected, "ID after a write of FFFF");
+    write_register(REG_ID, 16'h0000);
+    expect_register(REG_ID, expected, "ID after a write of 0");
+    core_reset(10);
+    expect_register(REG_ID, expected, "ID after rst_n");
+    port_reset(3);
+    repeat (4) @(negedge reg_clk);
+    expect_register(REG_ID, expected, "ID after reg_rst_n");
+  endtask
+
+  // ===========================================================================
+  // Runs wrap_stub, wrap_drop, wrap_parity, wrap_strobe, wrap_frame_*
+  // ===========================================================================
+
+  localparam int EDGE_LOW     = -16;
+  localparam int EDGE_HIGH    = 48;
+  localparam int QUIET_CYCLES = 128;
+  localparam int RUN_ON       = 8;
+  localparam int MARGIN       = 16;
+
+  bit [7:0]  wrap_counter;
+  int        event_weight;
+  int        frame_delay;
+  bit [15:0] expected_count;
+  realtime   rise_time;
+  realtime   rise_period;
+
+  always @(posedge clk) begin
+    rise_period = $realtime - rise_time;
+    rise_time   = $realtime;
+  end
+
+  // Cycle of the reg_clk falling edge `ahead` edges on, called on one
+  function automatic longint cycle_ahead(int ahead);
+    return cycle + longint'($floor(($realtime + ahead * REG_PERIOD - rise_time) / rise_period));
+  endfunction
+
+  // Frames are counted at word 0, frame_delay cycles after their first strobe
+  function automatic longint source_start(longint at);
+    return (wrap_mode == WRAP_FRAMES) ? at - frame_delay : at;
+  endfunction
+
+  function automatic longint events_end(longint from, int events);
+    longint at = from;
+    if (wrap_mode == WRAP_FRAMES)
+      return from + longint'(FRAME_CYCLES) * (events - 1) + 1;
+    for (int found = 0; found < events; at++)
+      if (wrap_mode != WRAP_STROBES || (at - grid_origin) % FRAME_CYCLES != 0)
+        found++;
+    return at;
+  endfunction
+
+  function automatic bit strobe_free(longint at);
+    return wrap_mode != WRAP_STROBES || (at - grid_origin) % FRAME_CYCLES != 0;
+  endfunction
+
+  task automatic settle();
+    wait (cycle >= event_to);
+    repeat (QUIET_CYCLES + frame_delay) @(negedge clk);
+  endtask
+
+  task automatic run_events(int events);
+    if (events == 0)
+      return;
+    @(negedge clk);
+    event_from = cycle + 2;
+    event_to   = events_end(event_from, events);
+    settle();
+    expected_count += 16'(events * event_weight);
+  endtask
+
+  // Brings the counter to `target` from below, with one narrow cycle first
+  // where the gap is not a multiple of the weight
+  task automatic approach(bit [15:0] target);
+    int rest = int'(16'(target - expected_count));
+
+    if (rest % event_weight != 0) begin
+      @(negedge clk);
+      narrow_lanes = rest % event_weight;
+      narrow_at    = cycle + 2;
+      event_from   = narrow_at;
+      event_to     = narrow_at + 1;
+      settle();
+      expected_count += 16'(narrow_lanes);
+      rest -= narrow_lanes;
+      narrow_at = -1;
+    end
+    run_events(rest / event_weight);
+  endtask
+
+  // Raises a read or a clear on the first reg_clk falling edge that leaves
+  // time to place one event `offset` cycles after the request's cycle
+  task automatic probe(bit clear, int offset, output bit seen);
+    int     ahead = 0;
+    longint planned;
+    longint at;
+
+    @(negedge reg_clk);
+    forever begin
+      planned = cycle_ahead(ahead);
+      at      = planned + offset;
+      if (source_start(at) > cycle + 2 && strobe_free(at))
+        break;
+      ahead++;
+    end
+    event_from = source_start(at);
+    event_to   = events_end(event_from, 1);
+
+    repeat (ahead) @(negedge reg_clk);
+    transfer(clear, wrap_counter, 16'h0000);
+    if (request_cycle != planned)
+      fail($sformatf("probe raised in cycle %0d, planned for %0d", request_cycle, planned));
+    settle();
+
+    if (clear) begin
+      read_register(wrap_counter);
+      seen = read_data == 16'(event_weight);
+      if (read_data != 16'h0000 && !seen)
+        fail($sformatf("clear probe at offset %0d leaves %04h", offset, read_data));
+      expected_count = read_data;
+    end else begin
+      seen = transfer_rdata == expected_count + 16'(event_weight);
+      if (transfer_rdata != expected_count && !seen)
+        fail($sformatf("read probe at offset %0d gives %04h, expected %04h or %04h", offset, transfer_rdata,
+                       expected_count, expected_count + 16'(event_weight)));
+      expected_count += 16'(event_weight);
+    end
+  endtask
+
+  // First offset of an event from the request's cycle that a read no longer
+  // counts, or that a clear keeps, found by halving
+  task automatic find_edge(bit clear, output int edge_offset);
+    int low  = EDGE_LOW;
+    int high = EDGE_HIGH;
+    bit seen;
+
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      probe(clear, middle, seen);
+      if (seen ^ clear)
+        low = middle;
+      else
+        high = middle;
+    end
+    if (high == EDGE_HIGH || low == EDGE_LOW)
+      fail($sformatf("%s edge not found between %0d and %0d", clear ? "clear" : "read", EDGE_LOW, EDGE_HIGH));
+    edge_offset = high;
+  endtask
+
+  // With the counter held two events below the wrap, the access is raised
+  // so that the wrapping event falls in the cycle given by edge_offset, and the
+  // events go on for RUN_ON more. Strobe mismatches skip a frame's first
+  // cycle, so the four cycles around the wrap must be clear of one.
+  task automatic land_on_wrap(bit clear, int edge_offset, output bit [15:0] result);
+    int     ahead = 0;
+    longint planned;
+    longint wrap_at;
+    longint from;
+
+    @(negedge reg_clk);
+    forever begin
+      planned = cycle_ahead(ahead);
+      wrap_at = planned + edge_offset;
+      from    = (wrap_mode == WRAP_FRAMES) ? wrap_at - frame_delay - 2 * FRAME_CYCLES : wrap_at - 2;
+      if (from > cycle + 2 && strobe_free(wrap_at - 2) && strobe_free(wrap_at - 1) && strobe_free(wrap_at) &&
+          strobe_free(wrap_at + 1))
+        break;
+      ahead++;
+    end
+    event_from = from;
+    event_to   = events_end(from, 3 + RUN_ON);
+
+    repeat (ahead) @(negedge reg_clk);
+    transfer(clear, wrap_counter, 16'h0000);
+    if (request_cycle != planned)
+      fail($sformatf("access raised in cycle %0d, planned for %0d", request_cycle, planned));
+    result = transfer_rdata;
+    settle();
+    if (wrap_mode == WRAP_FRAMES && word0_cycles[$] - longint'(FRAME_CYCLES) * RUN_ON != wrap_at)
+      fail($sformatf("the wrapping frame's word 0 left in cycle %0d, planned for %0d",
+                     word0_cycles[$] - longint'(FRAME_CYCLES) * RUN_ON, wrap_at));
+  endtask
+
+  // The read edge found before the wrap must still hold after it
+  task automatic confirm_edge(int edge_offset);
+    bit seen;
+    probe(1'b0, edge_offset - 1, seen);
+    if (!seen)
+      fail($sformatf("read edge moved: an event at offset %0d was not counted", edge_offset - 1));
+    probe(1'b0, edge_offset, seen);
+    if (seen)
+      fail($sformatf("read edge moved: an event at offset %0d was counted", edge_offset));
+  endtask
+
+  // A frame count takes 1.6 million cycles to wrap, so its two cases are
+  // split over two runs that can go in parallel
+  task automatic test_wrap(bit [7:0] counter, wrap_mode_t mode, bit read_case, bit clear_case);
+    bit [15:0] hold;
+    bit [15:0] before_wrap;
+    bit [15:0] result;
+    int        read_edge;
+    int        clear_edge;
+    int        lead;
+
+    for (int lane = 0; lane < 8; lane++)
+      write_window(lane, BAD_ENTRY, window_entry(0, 0, 31, 0) ^ 16'h0001);
+    frames_allowed = 1'b1;
+    wrap_counter   = counter;
+    event_weight   = (mode == WRAP_STUBS) ? 8 : 1;
+    hold           = (mode == WRAP_STUBS) ? 16'hFFE9 : 16'hFFFD;
+    before_wrap    = hold + 16'(2 * event_weight);
+
+    // Every lane enabled, and the strobe grid running unless frames are the events
+    write_register(REG_CONTROL, 16'hFF01);
+    @(negedge clk);
+    event_from  = 0;
+    event_to    = 0;
+    grid_origin = cycle + 2;
+    wrap_mode   = mode;
+    repeat (QUIET_CYCLES) @(negedge clk);
+
+    // One frame gives the delay to its word 0
+    if (mode == WRAP_FRAMES) begin
+      word0_cycles.delete();
+      @(negedge clk);
+      event_from = cycle + 2;
+      event_to   = event_from + 1;
+      repeat (4 * FRAME_CYCLES + QUIET_CYCLES) @(negedge clk);
+      if (word0_cycles.size() != 1) begin
+        fail($sformatf("one frame started, %0d sent", word0_cycles.size()));
+        finish_run();
+      end
+      frame_delay = int'(word0_cycles[0] - event_from);
+      $display("word 0 leaves %0d cycles after the frame's first strobe", frame_delay);
+    end
+
+    // Access edges, and the lead of a clear over a read
+    write_register(counter, 16'h0000);
+    expected_count = '0;
+    find_edge(1'b0, read_edge);
+    find_edge(1'b1, clear_edge);
+    lead = clear_edge - read_edge;
+    $display("edges after the request's cycle: read %0d, clear %0d", read_edge, clear_edge);
+
+    if (read_case) begin
+      $display("CASE read_on_wrap");
+      approach(hold - 16'(MARGIN * event_weight));
+      find_edge(1'b0, read_edge);
+      approach(hold);
+      land_on_wrap(1'b0, read_edge, result);
+      $display("read in the wrap's cycle gives %04h", result);
+      if (result != before_wrap)
+        fail($sformatf("read in the wrap's cycle gives %04h, expected %04h", result, before_wrap));
+      expected_count = hold + 16'((3 + RUN_ON) * event_weight);
+      expect_register(counter, expected_count, "after the wrap");
+      confirm_edge(read_edge);
+    end
+
+    if (clear_case) begin
+      $display("CASE clear_on_wrap");
+      approach(hold - 16'(MARGIN * event_weight));
+      find_edge(1'b0, read_edge);
+      approach(hold);
+      land_on_wrap(1'b1, read_edge + lead, result);
+      expected_count = 16'((1 + RUN_ON) * event_weight);
+      read_register(counter);
+      $display("clear in the wrap's cycle leaves %04h", read_data);
+      if (read_data != expected_count)
+        fail($sformatf("clear in the wrap's cycle leaves %04h, expected %04h", read_data, expected_count));
+      expected_count = read_data;
+      confirm_edge(read_edge);
+    end
+
+    write_register(REG_CONTROL, 16'h0000);
+    wait_idle("wrap");
+    wrap_mode = WRAP_NONE;
+  endtask
+
+  // ===========================================================================
   // Run
   // ===========================================================================
 
@@ -1017,12 +1377,15 @@
     repeat (4) @(negedge reg_clk);
     checking = 1'b1;
 
+    // A wrong revision nibble is reported, and the run goes on
     read_register(REG_ID);
-    num_tables = (int'(read_data) - 16'h5C01) / 16;
-    if (read_data[15:8] != 8'h5C || read_data[3:0] != 4'h1 || num_tables < 2 || num_tables > 8) begin
+    num_tables = (int'(read_data) - 16'h5C00) / 16;
+    if (read_data[15:8] != 8'h5C || num_tables < 2 || num_tables > 8) begin
       fail($sformatf("ID reads %04h", read_data));
       finish_run();
     end
+    if (read_data[3:0] != ID_REVISION)
+      fail($sformatf("ID reads %04h, revision %0h expected", read_data, ID_REVISION));
 
     $display("RUN %s", test_name);
     case (test_name)
@@ -1030,6 +1393,13 @@
       "after_reset":     test_after_reset();
       "port_reset_sram": test_port_reset_sram();
       "counters":        test_counters();
+      "id":              test_id();
+      "wrap_stub":       test_wrap(REG_STUB_COUNT, WRAP_STUBS, 1'b1, 1'b1);
+      "wrap_drop":       test_wrap(REG_DROP_COUNT, WRAP_STUBS, 1'b1, 1'b1);
+      "wrap_parity":     test_wrap(REG_PARITY_COUNT, WRAP_STUBS, 1'b1, 1'b1);
+      "wrap_strobe":     test_wrap(REG_STROBE_COUNT, WRAP_STROBES, 1'b1, 1'b1);
+      "wrap_frame_read":  test_wrap(REG_FRAME_COUNT, WRAP_FRAMES, 1'b1, 1'b0);
+      "wrap_frame_clear": test_wrap(REG_FRAME_COUNT, WRAP_FRAMES, 1'b0, 1'b1);
       default:           fail($sformatf("unknown run '%s'", test_name));
     endcase
     repeat (10) @(negedge clk);
@@ -1079,6 +1449,18 @@
     frames_kept    = 0;
     frames_dropped = 0;
     letters        = "";
+    wrap_mode      = WRAP_NONE;
+    event_from     = 0;
+    event_to       = 0;
+    narrow_at      = -1;
+    narrow_lanes   = 0;
+    grid_origin    = 0;
+    wrap_counter   = REG_STUB_COUNT;
+    event_weight   = 1;
+    frame_delay    = 0;
+    expected_count = '0;
+    rise_time      = 0.0;
+    rise_period    = 0.0;
     clear_code_image();
     for (int lane = 0; lane < 8; lane++)
       for (int e = 0; e < 512; e++)
@@ -1115,10 +1497,13 @@
     forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
   end
 
+  real watchdog_us;
+
   initial begin
     wait (started);
-    #(WATCHDOG_US * 1000.0);
-    fail($sformatf("watchdog: the run took longer than %0.0f us", WATCHDOG_US));
+    watchdog_us = (test_name.substr(0, 9) == "wrap_frame") ? LONG_RUN_US : WATCHDOG_US;
+    #(watchdog_us * 1000.0);
+    fail($sformatf("watchdog: the run took longer than %0.0f us", watchdog_us));
     finish_run();
   end
 
