diff -ruN a/rtl/stubcomp.sv b/rtl/stubcomp.sv
--- a/rtl/stubcomp.sv
+++ b/rtl/stubcomp.sv
@@ -116,7 +116,7 @@
   logic [7*16-1:0]              thresholds;
   logic [7:0]                   sram_req;
   logic                         sram_write;
-  logic [8:0]                   sram_addr;
+  logic [9:0]                   sram_addr;
   logic [15:0]                  sram_wdata;
   logic [7:0]                   sram_done;
   logic [8*16-1:0]              sram_rdata;
diff -ruN a/rtl/stubcomp_lane.sv b/rtl/stubcomp_lane.sv
--- a/rtl/stubcomp_lane.sv
+++ b/rtl/stubcomp_lane.sv
@@ -25,7 +25,7 @@
   // Window table access
   input  logic        acc_req,
   input  logic        acc_write,
-  input  logic [8:0]  acc_addr,
+  input  logic [9:0]  acc_addr,
   input  logic [15:0] acc_wdata,
   output logic        acc_done,
   output logic [15:0] acc_rdata,
@@ -103,10 +103,10 @@
   logic        sram_men;
   logic        sram_wen;
   logic        sram_ren;
-  logic [8:0]  sram_addr;
+  logic [9:0]  sram_addr;
   logic [15:0] sram_dout;
   logic        access_write;
-  logic [8:0]  access_addr;
+  logic [9:0]  access_addr;
   logic [15:0] access_wdata;
 
   assign stub_read = take & in_valid;
@@ -114,7 +114,7 @@
   assign sram_men  = stub_read | access_go;
   assign sram_wen  = access_go & access_write;
   assign sram_ren  = stub_read | (access_go & ~access_write);
-  assign sram_addr = access_go ? access_addr : {in_position[7:2], in_width};
+  assign sram_addr = access_go ? access_addr : {in_position[7:1], in_width};
 
   stubcomp_sram u_sram (
     .clk  (gclk),
diff -ruN a/rtl/stubcomp_reg_file.sv b/rtl/stubcomp_reg_file.sv
--- a/rtl/stubcomp_reg_file.sv
+++ b/rtl/stubcomp_reg_file.sv
@@ -41,7 +41,7 @@
   // Window table access
   output logic [7:0]     sram_req,
   output logic           sram_write,
-  output logic [8:0]     sram_addr,
+  output logic [9:0]     sram_addr,
   output logic [15:0]    sram_wdata,
   input  logic [7:0]     sram_done,
   input  logic [8*16-1:0] sram_rdata,
@@ -68,7 +68,7 @@
   localparam logic [4:0]  PAGE_THRESHOLD = 5'h01;
   localparam logic [4:0]  PAGE_COUNTER   = 5'h02;
   localparam int          NUM_COUNTERS   = 5;
-  localparam logic [15:0] ID_VALUE       = 16'h5C02 + 16'(NUM_TABLES * 16);
+  localparam logic [15:0] ID_VALUE       = 16'h5C03 + 16'(NUM_TABLES * 16);
 
   // ---------------------------------------------------------------------------
   // Access decode
@@ -84,7 +84,7 @@
   logic       is_threshold;
   logic       is_counter;
   logic [2:0] sram_lane;
-  logic [8:0] sram_entry;
+  logic [9:0] sram_entry;
   logic [8:0] code_addr;
   logic       block_busy;
   logic       sram_refused;
@@ -268,10 +268,10 @@
       sram_lane  <= '0;
       sram_entry <= '0;
     end else if (write_strobe && is_sram_addr) begin
-      sram_lane  <= acc_wdata[11:9];
-      sram_entry <= acc_wdata[8:0];
+      sram_lane  <= acc_wdata[12:10];
+      sram_entry <= acc_wdata[9:0];
     end else if (sram_finish) begin
-      {sram_lane, sram_entry} <= {sram_lane, sram_entry} + 12'd1;
+      {sram_lane, sram_entry} <= {sram_lane, sram_entry} + 13'd1;
     end
   end
 
@@ -332,7 +332,7 @@
       ADDR_ID:        read_data = ID_VALUE;
       ADDR_CONTROL:   read_data = {lane_enable, 3'b000, override_table, override, enable};
       ADDR_STATUS:    read_data = {6'b000000, waiting, running, 5'b00000, errors};
-      ADDR_SRAM_ADDR: read_data = {4'b0000, sram_lane, sram_entry};
+      ADDR_SRAM_ADDR: read_data = {3'b000, sram_lane, sram_entry};
       ADDR_CODE_ADDR: read_data = {7'b0000000, code_addr};
       ADDR_CODE_DATA: read_data = code_refused ? '0 : ct_rd_data;
       default: begin
diff -ruN a/rtl/stubcomp_sram.sv b/rtl/stubcomp_sram.sv
--- a/rtl/stubcomp_sram.sv
+++ b/rtl/stubcomp_sram.sv
@@ -1,6 +1,6 @@
 // -----------------------------------------------------------------------------
 // stubcomp_sram.sv
-// Window table SRAM wrapper, 512 x 16
+// Window table SRAM wrapper, 1024 x 16
 // -----------------------------------------------------------------------------
 
 module stubcomp_sram (
@@ -8,13 +8,13 @@
   input  logic        men,
   input  logic        wen,
   input  logic        ren,
-  input  logic [8:0]  addr,
+  input  logic [9:0]  addr,
   input  logic [15:0] din,
   output logic [15:0] dout
 );
 
   // A_DLY must be tied high. Every bit is written, and the BIST port is off.
-  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
+  RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (men),
     .A_WEN       (wen),
diff -ruN a/model/stubcomp_model_pkg.sv b/model/stubcomp_model_pkg.sv
--- a/model/stubcomp_model_pkg.sv
+++ b/model/stubcomp_model_pkg.sv
@@ -10,7 +10,7 @@
   // ===========================================================================
 
   localparam int LANES          = 8;
-  localparam int WINDOW_ENTRIES = 512;
+  localparam int WINDOW_ENTRIES = 1024;
   localparam int MAX_TABLES     = 8;
   localparam int CODE_ENTRIES   = 33;
   localparam int ESCAPE_ENTRY   = 32;
@@ -36,7 +36,7 @@
   localparam bit [7:0] REG_STROBE_COUNT = 8'h13;
   localparam bit [7:0] REG_FRAME_COUNT  = 8'h14;
 
-  localparam bit [15:0] ID_BASE         = 16'h5C02;
+  localparam bit [15:0] ID_BASE         = 16'h5C03;
 
   typedef enum int {SEQ_IDLE, SEQ_WAIT, SEQ_RUN} sequencer_state_t;
 
@@ -102,8 +102,8 @@
     return int'(entry[1:0]);
   endfunction
 
-  function automatic bit [8:0] window_address(bit [7:0] position, int width);
-    return {position[7:2], width[2:0]};
+  function automatic bit [9:0] window_address(bit [7:0] position, int width);
+    return {position[7:1], width[2:0]};
   endfunction
 
   function automatic bit [15:0] code_entry(int length, int value);
@@ -309,7 +309,7 @@
     bit [7:0]         frame_number;
     model_frame       open_frame;
     model_frame       pending[$];
-    bit [11:0]        sram_address;
+    bit [12:0]        sram_address;
     bit [8:0]         code_address;
     int               stub_count;
     int               drop_count;
@@ -545,7 +545,7 @@
     // -------------------------------------------------------------------------
 
     function bit sram_busy();
-      return cfg.lane_enable[sram_address[11:9]] && (cfg.enable || running());
+      return cfg.lane_enable[sram_address[12:10]] && (cfg.enable || running());
     endfunction
 
     function bit code_busy();
@@ -595,16 +595,16 @@
         end
         REG_SRAM_ADDR: begin
           if (write)
-            sram_address = data[11:0];
-          result = {4'b0, sram_address};
+            sram_address = data[12:0];
+          result = {3'b0, sram_address};
         end
         REG_SRAM_DATA: begin
           if (sram_busy()) begin
             access_error = 1;
           end else begin
             if (write)
-              cfg.window[sram_address[11:9]][sram_address[8:0]] = data;
-            result       = cfg.window[sram_address[11:9]][sram_address[8:0]];
+              cfg.window[sram_address[12:10]][sram_address[9:0]] = data;
+            result       = cfg.window[sram_address[12:10]][sram_address[9:0]];
             sram_address = sram_address + 1;
           end
         end
diff --git a/model/stubcomp_decoder_pkg.sv b/model/stubcomp_decoder_pkg.sv
index 2be7e5d..d9d11fd 100644
--- a/model/stubcomp_decoder_pkg.sv
+++ b/model/stubcomp_decoder_pkg.sv
@@ -141,6 +141,7 @@ package stubcomp_decoder_pkg;
           decoded_t  word;
           bit [15:0] entry;
           int        zone;
+          int        address;
           int        code;
 
           word.crossing  = x;
@@ -148,14 +149,30 @@ package stubcomp_decoder_pkg;
           word.lane      = read(3);
           word.width     = read(3);
           zone           = read(6);
-          entry          = cfg.window[word.lane][{zone[5:0], word.width[2:0]}];
+
+          // The even twin tells whether position bit 1 was sent
+          address = {zone[5:0], 1'b0, word.width[2:0]};
+          entry   = cfg.window[word.lane][address];
+          if (entry_position_step(entry) < 2) begin
+            zone    = (zone << 1) | read(1);
+            address = {zone[6:0], word.width[2:0]};
+            entry   = cfg.window[word.lane][address];
+            if (entry_position_step(entry) >= 2) begin
+              error = $sformatf("word at bit %0d uses window entry %0d of lane %0d, whose twin differs",
+                                word.first_bit, address, word.lane);
+              return 0;
+            end
+          end
           if (!entry_parity_ok(entry)) begin
             error = $sformatf("word at bit %0d uses window entry %0d of lane %0d, which fails parity",
-                              word.first_bit, {zone[5:0], word.width[2:0]}, word.lane);
+                              word.first_bit, address, word.lane);
             return 0;
           end
           word.position_step = entry_position_step(entry);
-          word.quantized     = 8'((zone << (2 - word.position_step)) | read(2 - word.position_step));
+          if (word.position_step == 2)
+            word.quantized = 8'(zone);
+          else
+            word.quantized = 8'((zone << (1 - word.position_step)) | read(1 - word.position_step));
           word.suffix        = suffix[x][word.lane];
 
           code = read_code(cfg, table_index[x]);
diff --git a/tb/stubcomp_tb.sv b/tb/stubcomp_tb.sv
index 5cd27a4..75f863d 100644
--- a/tb/stubcomp_tb.sv
+++ b/tb/stubcomp_tb.sv
@@ -624,8 +624,8 @@ module stubcomp_tb;
     // -------------------------------------------------------------------------
 
     bit        window_known [LANES][WINDOW_ENTRIES];
-    bit [8:0]  usable       [LANES][$];
-    bit [11:0] sram_pointer;
+    bit [9:0]  usable       [LANES][$];
+    bit [12:0] sram_pointer;
     bit        sram_pointer_known;
 
     function automatic bit [15:0] make_stub(bit [7:0] position, int bend, int width);
@@ -639,11 +639,11 @@ module stubcomp_tb;
     endfunction
 
     task automatic set_window(int lane, int entry, bit [15:0] value);
-      bit [11:0] address = {3'(lane), 9'(entry)};
+      bit [12:0] address = {3'(lane), 10'(entry)};
       if (window_known[lane][entry] && model.cfg.window[lane][entry] == value)
         return;
       if (!sram_pointer_known || sram_pointer != address)
-        write_register(REG_SRAM_ADDR, {4'b0, address});
+        write_register(REG_SRAM_ADDR, {3'b0, address});
       write_register(REG_SRAM_DATA, value);
       sram_pointer       = address + 1;
       sram_pointer_known = 1;
@@ -654,7 +654,34 @@ module stubcomp_tb;
       foreach (usable[lane][i])
         if (usable[lane][i] == entry)
           return;
-      usable[lane].push_back(9'(entry));
+      usable[lane].push_back(10'(entry));
+    endfunction
+
+    // Entry of a zone pair: zone is position bits 7:2, half is position bit 1
+    function automatic int window_index(int zone, int half, int width);
+      return (zone << 4) | (half << 3) | width;
+    endfunction
+
+    // One value for both halves of a zone pair, as the twin rule asks of a
+    // position step of 2 or 3
+    task automatic set_window_twins(int lane, int zone, int width, bit [15:0] value);
+      for (int half = 0; half < 2; half++)
+        set_window(lane, window_index(zone, half, width), value);
+    endtask
+
+    // Twins that differ unless the even one sends six position bits
+    task automatic set_random_twins(int lane, int zone, int width, bit wide_windows);
+      bit [15:0] even = random_window_entry(wide_windows);
+      bit [15:0] odd  = even;
+      if (entry_position_step(even) < 2)
+        odd = random_window_entry(wide_windows, 1);
+      set_window(lane, window_index(zone, 0, width), even);
+      set_window(lane, window_index(zone, 1, width), odd);
+    endtask
+
+    function automatic void add_usable_twins(int lane, int zone, int width);
+      for (int half = 0; half < 2; half++)
+        add_usable(lane, window_index(zone, half, width));
     endfunction
 
     task automatic set_code_table(int table_index, bit [15:0] entries [CODE_ENTRIES]);
@@ -785,15 +812,15 @@ module stubcomp_tb;
           entries[e] = code_entry(rng.range(13, 15), rng.range(0, 4095));
     endfunction
 
-    function automatic bit [15:0] random_window_entry(bit wide_windows);
+    function automatic bit [15:0] random_window_entry(bit wide_windows, int largest_step = 3);
       int window = wide_windows ? rng.range(0, 31) : rng.range(0, 15);
-      return window_entry(rng.range(-6, 6), rng.range(0, 3), window, rng.chance(70) ? 0 : rng.range(1, 3));
+      return window_entry(rng.range(-6, 6), rng.range(0, largest_step), window, rng.chance(70) ? 0 : rng.range(1, 3));
     endfunction
 
     // A stub on one of the lane's loaded entries, with a bend of the given spread
     function automatic bit [15:0] usable_stub(int lane, int spread);
-      bit [8:0]  address = usable[lane][rng.range(0, usable[lane].size() - 1)];
-      bit [7:0]  position = {address[8:3], 2'(rng.range(0, 3))};
+      bit [9:0]  address = usable[lane][rng.range(0, usable[lane].size() - 1)];
+      bit [7:0]  position = {address[9:3], 1'(rng.range(0, 1))};
       bit [15:0] entry = model.cfg.window[lane][address];
       int        corrected;
       int        bend;
diff --git a/tb/stubcomp_tb_tests.svh b/tb/stubcomp_tb_tests.svh
index 797c38d..88d92cc 100644
--- a/tb/stubcomp_tb_tests.svh
+++ b/tb/stubcomp_tb_tests.svh
@@ -46,20 +46,21 @@
     task automatic setup_escape_windows(int widths);
       for (int lane = 0; lane < LANES; lane++)
         for (int width = 0; width < widths; width++) begin
-          set_window(lane, ZONE_SMALL * 8 + width, window_entry(0, 2, 0, 0));
-          set_window(lane, ZONE_POSITIVE * 8 + width, window_entry(-16, 2, 0, 0));
-          set_window(lane, ZONE_NEGATIVE * 8 + width, window_entry(15, 2, 0, 0));
+          set_window_twins(lane, ZONE_SMALL, width, window_entry(0, 2, 0, 0));
+          set_window_twins(lane, ZONE_POSITIVE, width, window_entry(-16, 2, 0, 0));
+          set_window_twins(lane, ZONE_NEGATIVE, width, window_entry(15, 2, 0, 0));
         end
     endtask
 
     // Stub with the given corrected bend through the escape windows
     function automatic bit [15:0] bend_stub(int lane, int width, int corrected);
-      int        zone  = (corrected >= 8) ? ZONE_POSITIVE : ((corrected < -8) ? ZONE_NEGATIVE : ZONE_SMALL);
-      bit [15:0] entry = model.cfg.window[lane][zone * 8 + width];
+      int        zone     = (corrected >= 8) ? ZONE_POSITIVE : ((corrected < -8) ? ZONE_NEGATIVE : ZONE_SMALL);
+      bit [7:0]  position = {6'(zone), 2'(lane)};
+      bit [15:0] entry    = model.cfg.window[lane][window_address(position, width)];
       int        bend;
       if (!bend_for(entry, corrected, bend))
         fail($sformatf("bench: no raw bend gives %0d on lane %0d zone %0d", corrected, lane, zone));
-      return make_stub({6'(zone), 2'(lane)}, bend, width);
+      return make_stub(position, bend, width);
     endfunction
 
     // Windows on a block of zones of every lane
@@ -68,9 +69,11 @@
         for (int zone = first_zone; zone < first_zone + zones; zone++)
           for (int width = 0; width < widths; width++) begin
             int tilt = (zone - first_zone - zones / 2) / 2 + lane % 3 - 1;
-            set_window(lane, zone * 8 + width, realistic ? window_entry(tilt, (width <= 2) ? 1 : 2, 6, 0)
-                                                         : random_window_entry(0));
-            add_usable(lane, zone * 8 + width);
+            if (realistic)
+              set_window_twins(lane, zone, width, window_entry(tilt, (width <= 2) ? 1 : 2, 6, 0));
+            else
+              set_random_twins(lane, zone, width, 0);
+            add_usable_twins(lane, zone, width);
           end
     endtask
 
@@ -145,10 +148,10 @@
       $display("CASE r2_width_classes");
 
       for (int lane = 0; lane < 2; lane++) begin
-        set_window(lane, 25 * 8 + 1, window_entry(3 - 4 * lane, 0, 7, 0));
-        set_window(lane, 25 * 8 + 4, window_entry(-5 + 9 * lane, 2, 7, 1));
-        set_window(lane, 25 * 8 + 2, window_entry(0, 1, 3, 1));
-        set_window(lane, 25 * 8 + 7, window_entry(-2, 3, 31, 2));
+        set_window_twins(lane, 25, 1, window_entry(3 - 4 * lane, 0, 7, 0));
+        set_window_twins(lane, 25, 4, window_entry(-5 + 9 * lane, 2, 7, 1));
+        set_window_twins(lane, 25, 2, window_entry(0, 1, 3, 1));
+        set_window_twins(lane, 25, 7, window_entry(-2, 3, 31, 2));
       end
       load_falling_tables();
 
@@ -198,8 +201,8 @@
             int zone = rng.range(0, 63);
             for (int width = 0; width < 8; width++)
               if (rng.chance(50)) begin
-                set_window(lane, zone * 8 + width, random_window_entry(segment % 2));
-                add_usable(lane, zone * 8 + width);
+                set_random_twins(lane, zone, width, segment % 2);
+                add_usable_twins(lane, zone, width);
               end
           end
 
@@ -319,9 +322,9 @@
       setup_escape_windows(2);
       for (int lane = 0; lane < LANES; lane++)
         for (int width = 0; width < 2; width++) begin
-          add_usable(lane, ZONE_SMALL * 8 + width);
-          add_usable(lane, ZONE_POSITIVE * 8 + width);
-          add_usable(lane, ZONE_NEGATIVE * 8 + width);
+          add_usable_twins(lane, ZONE_SMALL, width);
+          add_usable_twins(lane, ZONE_POSITIVE, width);
+          add_usable_twins(lane, ZONE_NEGATIVE, width);
         end
       minimal_table(entries);
       load_all_tables(entries);
@@ -402,7 +405,7 @@
       entries[1] = code_entry(13, 12'h5A5);
       set_code_table(0, entries);
       for (int lane = 0; lane < LANES; lane++)
-        set_window(lane, 43 * 8 + 3, window_entry(0, 0, 7, 0));
+        set_window_twins(lane, 43, 3, window_entry(0, 0, 7, 0));
 
       for (int bend = -4; bend <= 4; bend++)
         stubs.push_back(make_stub({6'd43, 2'(bend)}, bend, 3));
@@ -440,7 +443,7 @@
       entries[ESCAPE_ENTRY][15:12] = 4'd14;
       set_code_table(0, entries);
       for (int lane = 0; lane < LANES; lane++)
-        set_window(lane, 43 * 8 + 3, window_entry(0, 0, 2, 0));
+        set_window_twins(lane, 43, 3, window_entry(0, 0, 2, 0));
       for (int bend = -7; bend <= 7; bend++)
         stubs.push_back(make_stub({6'd43, 2'(bend)}, bend, 3));
       sparse_frames(stubs, 8, LANES);
@@ -481,11 +484,11 @@
       weighted_table(weight, entries);
       set_code_table(0, entries);
       for (int lane = 0; lane < LANES; lane++) begin
-        set_window(lane, 44 * 8 + 0, window_entry(-16, 3, 31, 0));
-        set_window(lane, 44 * 8 + 1, window_entry(0, 1, 31, 1));
-        set_window(lane, 44 * 8 + 2, window_entry(5, 0, 2, 2));
-        set_window(lane, 44 * 8 + 3, window_entry(-9, 2, 9, 3));
-        set_window(lane, 44 * 8 + 4, window_entry(15, 0, 31, 0));
+        set_window_twins(lane, 44, 0, window_entry(-16, 3, 31, 0));
+        set_window_twins(lane, 44, 1, window_entry(0, 1, 31, 1));
+        set_window_twins(lane, 44, 2, window_entry(5, 0, 2, 2));
+        set_window_twins(lane, 44, 3, window_entry(-9, 2, 9, 3));
+        set_window_twins(lane, 44, 4, window_entry(15, 0, 31, 0));
       end
       for (int width = 0; width < 5; width++)
         for (int bend = -8; bend <= 7; bend++)
@@ -505,8 +508,8 @@
 
       // Zone 46 gives symbols 0 to 15, zone 47 symbols -1 to -15
       for (int lane = 0; lane < LANES; lane++) begin
-        set_window(lane, 46 * 8, window_entry(-8, 0, 15, 0));
-        set_window(lane, 47 * 8, window_entry(7, 0, 15, 0));
+        set_window_twins(lane, 46, 0, window_entry(-8, 0, 15, 0));
+        set_window_twins(lane, 47, 0, window_entry(7, 0, 15, 0));
       end
       for (int bend = -8; bend <= 7; bend++)
         stubs.push_back(make_stub({6'd46, 2'(bend)}, bend, 0));
@@ -651,7 +654,7 @@
       set_code_table(0, entries);
       for (int lane = 0; lane < LANES; lane++)
         if (lane % 3 != 2) begin
-          set_window(lane, 50 * 8 + 1, window_entry(-16, 0, 0, 0));
+          set_window_twins(lane, 50, 1, window_entry(-16, 0, 0, 0));
           frame.stub[0][lane] = make_stub({6'd50, 2'(lane)}, lane - 8, 1);
         end
       crossing_lengths(frame, lengths);
@@ -926,13 +929,13 @@
       bit [15:0] data;
       $display("CASE table_access");
 
-      // Window table auto-increment wraps from lane 7 entry 511 to lane 0 entry 0
-      write_register(REG_SRAM_ADDR, 16'h0FFE);
+      // Window table auto-increment wraps from lane 7 entry 1023 to lane 0 entry 0
+      write_register(REG_SRAM_ADDR, 16'h1FFE);
       write_register(REG_SRAM_DATA, window_entry(1, 1, 4, 1));
       write_register(REG_SRAM_DATA, window_entry(-2, 2, 9, 0));
       write_register(REG_SRAM_DATA, window_entry(3, 0, 31, 2));
       check_register(REG_SRAM_ADDR, "SRAM_ADDR after wrap");
-      write_register(REG_SRAM_ADDR, 16'h0FFE);
+      write_register(REG_SRAM_ADDR, 16'h1FFE);
       repeat (3)
         check_register(REG_SRAM_DATA, "SRAM_DATA readback");
       check_register(REG_SRAM_ADDR, "SRAM_ADDR after readback");
@@ -1011,7 +1014,7 @@
       // Block enabled, lane 2 enabled: window access to lane 2 is refused
       start_block(8'h04);
       strobe_enable = 0;
-      write_register(REG_SRAM_ADDR, 16'h0405);
+      write_register(REG_SRAM_ADDR, 16'h0805);
       write_register(REG_SRAM_DATA, 16'h1234);
       check_register(REG_SRAM_ADDR, "SRAM_ADDR after refused write");
       check_register(REG_SRAM_DATA, "refused SRAM_DATA read");
@@ -1021,7 +1024,7 @@
       check_register(REG_STATUS, "STATUS after clear");
 
       // Lane 3 is disabled, so its table can be loaded
-      write_register(REG_SRAM_ADDR, 16'h0605);
+      write_register(REG_SRAM_ADDR, 16'h0C05);
       write_register(REG_SRAM_DATA, window_entry(-3, 2, 5, 1));
       check_register(REG_SRAM_ADDR, "SRAM_ADDR after a write to a disabled lane");
       check_register(REG_STATUS, "STATUS after a write to a disabled lane");
@@ -1037,15 +1040,15 @@
       strobe_enable = 1;
       send_frames(3, 50, 0);
       wait_cycles(30);
-      write_register(REG_SRAM_ADDR, 16'h0405);
+      write_register(REG_SRAM_ADDR, 16'h0805);
       write_register(REG_SRAM_DATA, 16'h4321);
       check_register(REG_SRAM_ADDR, "SRAM_ADDR after a refused write while running");
       stop_block();
       write_register(REG_STATUS, 16'h0004);
 
-      write_register(REG_SRAM_ADDR, 16'h0405);
+      write_register(REG_SRAM_ADDR, 16'h0805);
       check_register(REG_SRAM_DATA, "lane 2 entry 5 kept its value");
-      write_register(REG_SRAM_ADDR, 16'h0605);
+      write_register(REG_SRAM_ADDR, 16'h0C05);
       check_register(REG_SRAM_DATA, "lane 3 entry 5 took the write");
       write_register(REG_CODE_ADDR, 16'h0043);
       check_register(REG_CODE_DATA, "table 1 entry 3 kept its value");
@@ -1117,7 +1120,7 @@
 
     task automatic read_window(int lane, int entry, output bit [15:0] data);
       bit done;
-      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}), data, done);
+      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 10'(entry)}), data, done);
       port_transfer(0, REG_SRAM_DATA, 16'h0000, data, done);
       sram_pointer_known = 0;
     endtask
@@ -1125,7 +1128,7 @@
     task automatic write_window(int lane, int entry, bit [15:0] value);
       bit [15:0] unused;
       bit        done;
-      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}), unused, done);
+      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 10'(entry)}), unused, done);
       port_transfer(1, REG_SRAM_DATA, value, unused, done);
       model.cfg.window[lane][entry] = value;
       sram_pointer_known = 0;
@@ -1157,7 +1160,7 @@
           value = value ^ 16'h3030;
 
         write_register(REG_CONTROL, 16'h0F1E);
-        port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}), data, done);
+        port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 10'(entry)}), data, done);
         transfer_with_core_reset(1, REG_SRAM_DATA, value, delay, data);
         check_register(REG_CONTROL, $sformatf("r4 delay %0d: CONTROL after rst_n", delay));
         read_window(lane, entry, at_entry);
@@ -1171,6 +1174,10 @@
         model.cfg.window[lane][entry] = at_entry;
         if (at_zero != zero_entry)
           write_window(0, 0, zero_entry);
+
+        // The value keeps the position step, so a twin of step 2 or 3 follows it
+        if (entry_position_step(at_entry) >= 2 && model.cfg.window[lane][entry ^ 8] != at_entry)
+          write_window(lane, entry ^ 8, at_entry);
       end
 
       $display("r4 write outcomes by delay (E entry, 0 lane 0 entry 0, - lost, 2 twice): %s", record.letters);
@@ -1279,8 +1286,8 @@
     task automatic check_window_lane(int lane, string what);
       bit done;
       bit [15:0] data;
-      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 9'd0}), data, done);
-      void'(model.access(1, REG_SRAM_ADDR, 16'({3'(lane), 9'd0})));
+      port_transfer(1, REG_SRAM_ADDR, 16'({3'(lane), 10'd0}), data, done);
+      void'(model.access(1, REG_SRAM_ADDR, 16'({3'(lane), 10'd0})));
       for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
         check_register(REG_SRAM_DATA, $sformatf("%s, lane %0d entry %0d", what, lane, entry));
       sram_pointer_known = 0;
@@ -1295,8 +1302,9 @@
       set_thresholds(40);
 
       // Lane 6 fully loaded for the sweeps and the readback
-      for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
-        set_window(6, entry, random_window_entry(1));
+      for (int zone = 0; zone < 64; zone++)
+        for (int width = 0; width < 8; width++)
+          set_random_twins(6, zone, width, 1);
       for (int entry = 0; entry < WINDOW_ENTRIES; entry += 37)
         add_usable(6, entry);
 
@@ -1588,7 +1596,7 @@
       // Lane 2 is stopped, so its table takes new entries while others run
       for (int zone = 30; zone < 32; zone++)
         for (int width = 0; width < 8; width++)
-          set_window(2, zone * 8 + width, random_window_entry(1));
+          set_random_twins(2, zone, width, 1);
       check_register(REG_STATUS, "no access error for a stopped lane");
       change_lanes(8'hFF);
       wait_cycles(3 * FRAME_CYCLES);
@@ -1691,10 +1699,10 @@
 
       // Zone 34: byte 1 bad, byte 0 bad, both bad, and two flips in one byte
       for (int lane = 0; lane < LANES; lane++) begin
-        set_window(lane, 34 * 8 + 0, window_entry(1, 1, 5, 0) ^ 16'h1000);
-        set_window(lane, 34 * 8 + 1, window_entry(-1, 2, 5, 0) ^ 16'h0010);
-        set_window(lane, 34 * 8 + 2, window_entry(0, 0, 7, 1) ^ 16'h8080);
-        set_window(lane, 34 * 8 + 3, window_entry(2, 1, 4, 0) ^ 16'h0300);
+        set_window_twins(lane, 34, 0, window_entry(1, 1, 5, 0) ^ 16'h1000);
+        set_window_twins(lane, 34, 1, window_entry(-1, 2, 5, 0) ^ 16'h0010);
+        set_window_twins(lane, 34, 2, window_entry(0, 0, 7, 1) ^ 16'h8080);
+        set_window_twins(lane, 34, 3, window_entry(2, 1, 4, 0) ^ 16'h0300);
       end
 
       // A frame with exactly 5 parity drops and no overflow
@@ -1742,7 +1750,7 @@
       $display("CASE parity_with_overflow");
       for (int lane = 0; lane < LANES; lane++)
         for (int width = 0; width < 3; width++)
-          add_usable(lane, 34 * 8 + width);
+          add_usable_twins(lane, 34, width);
       start_block(8'hFF);
       send_frames(20, 100, 0);
       send_frames(10, 30, 0);
diff --git a/tests/stubcomp_gating_tb.sv b/tests/stubcomp_gating_tb.sv
index 49cd99d..67e5918 100644
--- a/tests/stubcomp_gating_tb.sv
+++ b/tests/stubcomp_gating_tb.sv
@@ -25,8 +25,9 @@ module stubcomp_gating_tb;
   localparam logic [7:0] REG_FRAME_COUNT  = 8'h14;
 
   localparam int  COUNTERS     = 5;
-  localparam int  ID_REVISION  = 2;
+  localparam int  ID_REVISION  = 3;
   localparam int  CODE_SPACE   = 512;
+  localparam int  ENTRIES      = 1024;
   localparam int  FRAME_CYCLES = 24;
   localparam int  FRAME_WORDS  = 24;
   localparam int  LATENCY_MAX  = 14;
@@ -37,11 +38,11 @@ module stubcomp_gating_tb;
   localparam real WATCHDOG_US  = 5000.0;
   localparam real LONG_RUN_US  = 16000.0;
 
-  // Window entry 129 holds position zone 0x10 at width 1
+  // Window entry 257 holds position zone 0x20 at width 1
   localparam logic [15:0] GOOD_STUB   = {1'b1, 8'h40, 4'h0, 3'd1};
-  localparam int          GOOD_ENTRY  = 129;
+  localparam int          GOOD_ENTRY  = 257;
   localparam logic [15:0] BAD_STUB    = {1'b1, 8'h44, 4'h0, 3'd2};
-  localparam int          BAD_ENTRY   = 138;
+  localparam int          BAD_ENTRY   = 274;
 
   // ===========================================================================
   // Pins and design
@@ -241,7 +242,7 @@ module stubcomp_gating_tb;
   // ===========================================================================
 
   bit [15:0] code_image   [CODE_SPACE];
-  bit [15:0] window_image [8][512];
+  bit [15:0] window_image [8][ENTRIES];
 
   function automatic bit code_mapped(int address);
     return address / 64 < num_tables && address % 64 <= 32;
@@ -295,13 +296,13 @@ module stubcomp_gating_tb;
   endfunction
 
   task automatic write_window(int lane, int entry, bit [15:0] value);
-    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}));
+    write_register(REG_SRAM_ADDR, 16'({3'(lane), 10'(entry)}));
     write_register(REG_SRAM_DATA, value);
     window_image[lane][entry] = value;
   endtask
 
   task automatic check_window_range(int lane, int first, int count, string what);
-    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(first)}));
+    write_register(REG_SRAM_ADDR, 16'({3'(lane), 10'(first)}));
     for (int i = 0; i < count; i++) begin
       read_register(REG_SRAM_DATA);
       if (read_data !== window_image[lane][first + i])
@@ -327,6 +328,11 @@ module stubcomp_gating_tb;
   longint   taken_total;
   longint   taken_through [longint];
 
+  // Stubs of every lane by stream cycle, when a run plans them
+  typedef logic [7:0][15:0] stub_row_t;
+
+  stub_row_t script [];
+
   // Sparse frame: 7 stubs taken, one of them on a bad-parity entry
   function automatic void sparse_cycle(int frame_cycle, ref logic [15:0] stubs [8]);
     case (frame_cycle)
@@ -416,6 +422,9 @@ module stubcomp_gating_tb;
         if (full_load) begin
           for (int lane = 0; lane < 8; lane++)
             stubs[lane] = GOOD_STUB;
+        end else if (script.size() > 0) begin
+          for (int lane = 0; lane < 8; lane++)
+            stubs[lane] = script[stream_cycle][lane];
         end else begin
           sparse_cycle(stream_cycle % FRAME_CYCLES, stubs);
         end
@@ -463,12 +472,15 @@ module stubcomp_gating_tb;
   // Monitors
   // ===========================================================================
 
-  bit     frames_allowed;
-  int     frame_word;
-  int     frames_seen;
-  longint frames_kept;
-  longint frames_dropped;
-  longint word0_cycles [$];
+  bit           frames_allowed;
+  int           frame_word;
+  int           frames_seen;
+  longint       frames_kept;
+  longint       frames_dropped;
+  longint       word0_cycles [$];
+  bit           frame_capture;
+  logic [383:0] frame_bits;
+  logic [383:0] captured_frames [$];
 
   function automatic void watch_frames();
     if (frame_word >= 0) begin
@@ -480,9 +492,13 @@ module stubcomp_gating_tb;
       if (frame_word >= 1 && frame_word <= 4)
         for (int half = 0; half < 2; half++)
           frames_kept += frame_data[8 * half +: 5];
+      frame_bits[383 - 16 * frame_word -: 16] = frame_data;
       frame_word++;
-      if (frame_word == FRAME_WORDS)
+      if (frame_word == FRAME_WORDS) begin
+        if (frame_capture)
+          captured_frames.push_back(frame_bits);
         frame_word = -1;
+      end
       return;
     end
 
@@ -494,6 +510,8 @@ module stubcomp_gating_tb;
       frames_seen++;
       frames_dropped += frame_data[7:0];
       word0_cycles.push_back(cycle);
+      frame_bits            = '0;
+      frame_bits[383 -: 16] = frame_data;
       frame_word = 1;
       return;
     end
@@ -811,7 +829,7 @@ module stubcomp_gating_tb;
     int        served;
     bit [15:0] at_entry;
 
-    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}));
+    write_register(REG_SRAM_ADDR, 16'({3'(lane), 10'(entry)}));
 
     // The request rises six reg_clk cycles on, so the pulse may come first
     @(negedge reg_clk);
@@ -835,8 +853,8 @@ module stubcomp_gating_tb;
     repeat (4) @(negedge reg_clk);
 
     read_register(REG_SRAM_ADDR);
-    served = int'(read_data) - int'({3'(lane), 9'(entry)});
-    write_register(REG_SRAM_ADDR, 16'({3'(lane), 9'(entry)}));
+    served = int'(read_data) - int'({3'(lane), 10'(entry)});
+    write_register(REG_SRAM_ADDR, 16'({3'(lane), 10'(entry)}));
     read_register(REG_SRAM_DATA);
     at_entry = read_data;
     read_register(REG_SRAM_DATA);
@@ -864,7 +882,7 @@ module stubcomp_gating_tb;
 
     // Lane 5 disabled, block idle
     write_register(REG_CONTROL, 16'hDF00);
-    write_register(REG_SRAM_ADDR, 16'({3'(LANE), 9'd0}));
+    write_register(REG_SRAM_ADDR, 16'({3'(LANE), 10'd0}));
     for (int e = 0; e < 216; e++) begin
       window_image[LANE][e] = 16'h8000 | 16'(e * 17);
       write_register(REG_SRAM_DATA, window_image[LANE][e]);
@@ -1096,6 +1114,246 @@ module stubcomp_gating_tb;
     expect_register(REG_ID, expected, "ID after reg_rst_n");
   endtask
 
+  // ===========================================================================
+  // Runs fine_zone and entry_high
+  // ===========================================================================
+
+  typedef struct {
+    int          lane;
+    logic [15:0] stub;
+  } planned_stub_t;
+
+  planned_stub_t planned [$];
+
+  // Twins differ in offset and position step, and so do entries x and
+  // 512 + x. Steps of 0 and 1 leave the twins free to differ.
+  function automatic bit [15:0] fine_entry_value(int lane, int entry);
+    int width  = entry % 8;
+    int zone   = entry / 8;
+    int offset = (3 * width + 5 * (zone % 2) + 7 * ((zone / 2) % 2) + 9 * (zone / 64) + lane) % 16 - 8;
+    return window_entry(offset, zone % 2, entry % 32, 0);
+  endfunction
+
+  // Raw bend that gives the corrected bend through the stub's own entry
+  function automatic logic [15:0] planned_stub(int lane, int position, int width, int corrected);
+    int entry = {position[7:1], width[2:0]};
+    int bend  = int'($signed(window_image[lane][entry][14:10])) + corrected;
+    if (bend > 7)
+      bend = 7;
+    if (bend < -8)
+      bend = -8;
+    return {1'b1, 8'(position), 4'(bend), 3'(width)};
+  endfunction
+
+  function automatic void put_bits(ref logic [383:0] frame, ref int fill, input int value, input int count);
+    for (int i = count - 1; i >= 0; i--) begin
+      frame[383 - fill] = value[i];
+      fill++;
+    end
+  endfunction
+
+  // Word of a stub through the entry that its position and width address.
+  // Every symbol is escaped with an empty escape codeword at suffix length 0.
+  function automatic void put_word(ref logic [383:0] frame, ref int fill, input int lane, input logic [15:0] stub);
+    bit [15:0] entry     = window_image[lane][{stub[14:8], stub[2:0]}];
+    int        step      = (entry[9:8] == 2'd3) ? 2 : int'(entry[9:8]);
+    int        corrected = int'($signed(stub[6:3])) - int'($signed(entry[14:10]));
+    int        magnitude = ((corrected < 0) ? -corrected : corrected) >> entry[1:0];
+
+    put_bits(frame, fill, lane, 3);
+    put_bits(frame, fill, int'(stub[2:0]), 3);
+    put_bits(frame, fill, int'(stub[14:7]) >> step, 8 - step);
+    put_bits(frame, fill, int'(corrected < 0 && magnitude != 0), 1);
+    if (magnitude < 8) begin
+      put_bits(frame, fill, 1, magnitude + 1);
+    end else begin
+      put_bits(frame, fill, 0, 8);
+      put_bits(frame, fill, magnitude, 5);
+    end
+  endfunction
+
+  function automatic string frame_text(logic [383:0] frame, int from, int to);
+    string text = "";
+    for (int i = from; i < to; i++)
+      text = {text, $sformatf("%b", frame[383 - i])};
+    return text;
+  endfunction
+
+  // Frame index against planned stubs 8 x index on, one per crossing
+  function automatic void check_planned_frame(int index, string what);
+    logic [383:0] expected = '0;
+    logic [383:0] found    = captured_frames[index];
+    int           fill     = 80;
+    int           starts [$];
+    int           count    = 0;
+    bit           reported = 0;
+
+    for (int k = 8 * index; k < 8 * index + 8 && k < planned.size(); k++) begin
+      starts.push_back(fill);
+      put_word(expected, fill, planned[k].lane, planned[k].stub);
+      count++;
+    end
+    starts.push_back(fill);
+
+    if (found[375:368] !== 8'd0)
+      fail($sformatf("%s: frame %0d drops %0d stubs", what, index, found[375:368]));
+    for (int x = 0; x < 8; x++)
+      if (found[364 - 8 * x -: 5] !== 5'(x < count))
+        fail($sformatf("%s: frame %0d crossing %0d keeps %0d words, expected %0d", what, index, x,
+                       found[364 - 8 * x -: 5], x < count));
+    if (found[303:0] === expected[303:0])
+      return;
+
+    for (int k = 0; k < count && !reported; k++)
+      for (int i = starts[k]; i < starts[k + 1]; i++)
+        if (found[383 - i] !== expected[383 - i]) begin
+          logic [15:0] stub = planned[8 * index + k].stub;
+          fail($sformatf("%s: frame %0d crossing %0d, lane %0d position %0d width %0d (entry %0d): word %s, expected %s",
+                         what, index, k, planned[8 * index + k].lane, stub[14:7], stub[2:0], {stub[14:8], stub[2:0]},
+                         frame_text(found, starts[k], starts[k + 1]), frame_text(expected, starts[k], starts[k + 1])));
+          reported = 1;
+          break;
+        end
+    if (!reported)
+      fail($sformatf("%s: frame %0d has bits set after its last word at bit %0d", what, index, fill));
+  endfunction
+
+  // Planned stubs go one per crossing, eight to a frame, with the code tables
+  // at their reset value
+  task automatic send_planned(string what);
+    int frames = (planned.size() + 7) / 8;
+
+    script = new[frames * FRAME_CYCLES];
+    foreach (script[c])
+      script[c] = '0;
+    foreach (planned[k])
+      script[FRAME_CYCLES * (k / 8) + 3 * (k % 8) + (k / 8) % 3][planned[k].lane] = planned[k].stub;
+
+    captured_frames.delete();
+    frame_capture  = 1'b1;
+    frames_allowed = 1'b1;
+    taken_lanes    = 8'hFF;
+    write_register(REG_CONTROL, 16'hFF01);
+    repeat (4) @(negedge clk);
+    start_stream(frames, 1'b0, -1);
+    wait (stream_cycle >= frames * FRAME_CYCLES + 6);
+    write_register(REG_CONTROL, 16'hFF00);
+    wait_idle(what);
+    strobe_on     = 1'b0;
+    frame_capture = 1'b0;
+    script.delete();
+
+    $display("%s: %0d stubs planned in %0d frames, %0d frames received", what, planned.size(), frames,
+             captured_frames.size());
+    if (captured_frames.size() < frames)
+      fail($sformatf("%s: %0d frames received, %0d expected", what, captured_frames.size(), frames));
+    foreach (captured_frames[f])
+      check_planned_frame(f, what);
+  endtask
+
+  task automatic test_fine_zone();
+    int zones [8] = '{0, 1, 2, 3, 64, 65, 66, 67};
+
+    // Every width of fine zones 0 to 3 and 64 to 67
+    for (int lane = 0; lane < 8; lane++)
+      foreach (zones[i]) begin
+        write_register(REG_SRAM_ADDR, 16'({3'(lane), 7'(zones[i]), 3'd0}));
+        for (int width = 0; width < 8; width++) begin
+          int entry = 8 * zones[i] + width;
+          window_image[lane][entry] = fine_entry_value(lane, entry);
+          write_register(REG_SRAM_DATA, window_image[lane][entry]);
+        end
+      end
+    for (int lane = 0; lane < 8; lane++)
+      foreach (zones[i])
+        check_window_range(lane, 8 * zones[i], 8, "fine zones");
+
+    // The twins must differ for the run to mean anything
+    for (int lane = 0; lane < 8; lane++)
+      for (int entry = 0; entry < 32; entry++)
+        if (!(entry & 8) && (window_image[lane][entry][9:8] == window_image[lane][entry + 8][9:8] ||
+                             window_image[lane][entry][14:10] == window_image[lane][entry + 8][14:10] ||
+                             window_image[lane][entry][14:10] == window_image[lane][entry + 512][14:10]))
+          fail($sformatf("bench: lane %0d entries %0d, %0d and %0d do not differ", lane, entry, entry + 8,
+                         entry + 512));
+
+    // Two stubs per zone, at positions 2 x zone and 2 x zone + 1, one of
+    // either width parity
+    $display("CASE fine_zone");
+    planned.delete();
+    for (int lane = 0; lane < 8; lane++)
+      foreach (zones[i])
+        for (int j = 0; j < 2; j++)
+          planned.push_back('{lane: lane,
+                              stub: planned_stub(lane, 2 * zones[i] + j, (lane + i + 3 * j) % 8, (lane + i + j) % 7 - 3)});
+    send_planned("fine_zone");
+  endtask
+
+  task automatic test_entry_high();
+    write_register(REG_SRAM_ADDR, 16'hFFFF);
+    expect_register(REG_SRAM_ADDR, 16'h1FFF, "SRAM_ADDR bits");
+
+    // Lane l entries 1021 to 1023, then on into lane l + 1; lane 7 wraps to lane 0
+    $display("CASE lane_crossing");
+    for (int lane = 0; lane < 8; lane++) begin
+      int next = (lane + 1) % 8;
+      write_register(REG_SRAM_ADDR, 16'({3'(lane), 10'd1021}));
+      for (int i = 0; i < 6; i++) begin
+        int target = (i < 3) ? lane : next;
+        int entry  = (i < 3) ? 1021 + i : i - 3;
+        window_image[target][entry] = fine_entry_value(target, entry);
+        write_register(REG_SRAM_DATA, window_image[target][entry]);
+      end
+      expect_register(REG_SRAM_ADDR, 16'({3'(next), 10'd3}), $sformatf("SRAM_ADDR after lane %0d entry 1023", lane));
+    end
+    for (int lane = 0; lane < 8; lane++) begin
+      int next = (lane + 1) % 8;
+      write_register(REG_SRAM_ADDR, 16'({3'(lane), 10'd1021}));
+      for (int i = 0; i < 6; i++) begin
+        int target = (i < 3) ? lane : next;
+        int entry  = (i < 3) ? 1021 + i : i - 3;
+        read_register(REG_SRAM_DATA);
+        if (read_data !== window_image[target][entry])
+          fail($sformatf("lane_crossing: lane %0d entry %0d reads %04h, expected %04h", target, entry, read_data,
+                         window_image[target][entry]));
+      end
+      expect_register(REG_SRAM_ADDR, 16'({3'(next), 10'd3}), $sformatf("SRAM_ADDR after reading lane %0d entry 1023",
+                                                                       lane));
+    end
+
+    // Entries 508 to 515 in one run, across entry bit 9
+    $display("CASE entry_bit_9");
+    for (int lane = 0; lane < 8; lane++) begin
+      write_register(REG_SRAM_ADDR, 16'({3'(lane), 10'd508}));
+      for (int entry = 508; entry < 516; entry++) begin
+        window_image[lane][entry] = fine_entry_value(lane, entry);
+        write_register(REG_SRAM_DATA, window_image[lane][entry]);
+      end
+      expect_register(REG_SRAM_ADDR, 16'({3'(lane), 10'd516}), $sformatf("SRAM_ADDR after lane %0d entry 515", lane));
+    end
+    for (int lane = 0; lane < 8; lane++) begin
+      check_window_range(lane, 508, 8, "entry_bit_9");
+      check_window_range(lane, 0, 3, "entries 0 to 2 after 512 to 514");
+    end
+
+    // Stubs on entries 0 to 2, 508 to 515 and 1021 to 1023 of every lane
+    $display("CASE entry_high_stubs");
+    planned.delete();
+    for (int lane = 0; lane < 8; lane++)
+      for (int width = 0; width < 8; width++) begin
+        int corrected = (lane + width) % 7 - 3;
+        if (width <= 2)
+          planned.push_back('{lane: lane, stub: planned_stub(lane, width % 2, width, corrected)});
+        if (width >= 4)
+          planned.push_back('{lane: lane, stub: planned_stub(lane, 126 + width % 2, width, corrected)});
+        if (width <= 3)
+          planned.push_back('{lane: lane, stub: planned_stub(lane, 128 + width % 2, width, corrected)});
+        if (width >= 5)
+          planned.push_back('{lane: lane, stub: planned_stub(lane, 254 + width % 2, width, corrected)});
+      end
+    send_planned("entry_high");
+  endtask
+
   // ===========================================================================
   // Runs wrap_stub, wrap_drop, wrap_parity, wrap_strobe, wrap_frame_*
   // ===========================================================================
@@ -1394,6 +1652,8 @@ module stubcomp_gating_tb;
       "port_reset_sram": test_port_reset_sram();
       "counters":        test_counters();
       "id":              test_id();
+      "fine_zone":       test_fine_zone();
+      "entry_high":      test_entry_high();
       "wrap_stub":       test_wrap(REG_STUB_COUNT, WRAP_STUBS, 1'b1, 1'b1);
       "wrap_drop":       test_wrap(REG_DROP_COUNT, WRAP_STUBS, 1'b1, 1'b1);
       "wrap_parity":     test_wrap(REG_PARITY_COUNT, WRAP_STUBS, 1'b1, 1'b1);
@@ -1448,6 +1708,8 @@ module stubcomp_gating_tb;
     frames_seen    = 0;
     frames_kept    = 0;
     frames_dropped = 0;
+    frame_capture  = 1'b0;
+    frame_bits     = '0;
     letters        = "";
     wrap_mode      = WRAP_NONE;
     event_from     = 0;
@@ -1463,7 +1725,7 @@ module stubcomp_gating_tb;
     rise_period    = 0.0;
     clear_code_image();
     for (int lane = 0; lane < 8; lane++)
-      for (int e = 0; e < 512; e++)
+      for (int e = 0; e < ENTRIES; e++)
         window_image[lane][e] = '0;
     for (int i = 0; i < COUNTERS; i++)
       counter_image[i] = '0;
