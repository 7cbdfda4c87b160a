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
 
