diff -ru a/rtl/corr_regs.sv b/rtl/corr_regs.sv
--- a/rtl/corr_regs.sv
+++ b/rtl/corr_regs.sv
@@ -24,7 +24,12 @@
   input  logic [7:0]                        sequence_count,
   input  logic                              pulse_rejected,
   input  logic                              block_dropped,
-  input  logic [LANES-1:0][GROUPS-1:0][7:0] copy
+  input  logic [LANES-1:0][GROUPS-1:0][7:0] copy,
+  input  logic                              res_full,
+  input  logic [7:0]                        res_peak,
+  input  logic [5:0]                        res_peak_tap,
+  input  logic [5:0]                        res_first_tap,
+  input  logic [7:0]                        res_first_code
 );
 
   localparam int MEDIAN_WORDS = LANES * GROUPS / 4;
@@ -34,6 +39,7 @@
   localparam logic [5:0] WORD_BLOCK_LEN = 6'h02;
   localparam logic [5:0] WORD_OFFSET    = 6'h03;
   localparam logic [5:0] WORD_STATUS    = 6'h04;
+  localparam logic [5:0] WORD_RESULT    = 6'h05;
   localparam logic [5:0] WORD_MEDIAN    = 6'h08;
 
   logic        request_seen;
@@ -104,8 +110,8 @@
   // Decode the word address
   assign median_word = 4'(bus_word - WORD_MEDIAN);
   assign is_median = (bus_word >= WORD_MEDIAN) && (bus_word < WORD_MEDIAN + 6'(MEDIAN_WORDS));
-  assign known = (bus_word <= WORD_STATUS) || is_median;
-  assign read_only = (bus_word == WORD_STATUS) || is_median;
+  assign known = (bus_word <= WORD_RESULT) || is_median;
+  assign read_only = (bus_word == WORD_STATUS) || (bus_word == WORD_RESULT) || is_median;
   assign length_bad = (bus_word == WORD_BLOCK_LEN) && ((bus_wdata[10:0] < 11'd8) || (bus_wdata[10:0] > 11'd1024));
   assign error = ~known | (bus_write & (read_only | length_bad));
   assign write_ok = serve & bus_write & ~error;
@@ -173,6 +179,7 @@
       WORD_BLOCK_LEN: read_data = {21'd0, block_len};
       WORD_OFFSET: read_data = {24'd0, offset};
       WORD_STATUS: read_data = {dropped, rejected, sequence_count, 5'd0, rows_held};
+      WORD_RESULT: read_data = {res_first_code, 2'd0, res_first_tap, res_full, 1'b0, res_peak_tap, res_peak};
       default: read_data = is_median ? median_data : 32'd0;
     endcase
   end
diff -ru a/rtl/sts_corr.sv b/rtl/sts_corr.sv
--- a/rtl/sts_corr.sv
+++ b/rtl/sts_corr.sv
@@ -310,7 +310,12 @@
     .sequence_count (sequence_count),
     .pulse_rejected (pulse_rejected),
     .block_dropped  (block_dropped),
-    .copy           (copy)
+    .copy           (copy),
+    .res_full       (res_full),
+    .res_peak       (res_peak),
+    .res_peak_tap   (res_peak_tap),
+    .res_first_tap  (res_first_tap),
+    .res_first_code (res_first_code)
   );
 
   // APB bridge
