diff -ru a/tb/corr_model.sv b/tb/corr_model.sv
--- a/tb/corr_model.sv
+++ b/tb/corr_model.sv
@@ -18,6 +18,7 @@
   localparam bit [7:0] ADDR_BLOCK_LEN = 8'h08;
   localparam bit [7:0] ADDR_OFFSET = 8'h0C;
   localparam bit [7:0] ADDR_STATUS = 8'h10;
+  localparam bit [7:0] ADDR_RESULT = 8'h14;
   localparam bit [7:0] ADDR_MEDIAN = 8'h20;
   localparam int MEDIAN_WORDS = TAPS / 4;
 
@@ -165,6 +166,10 @@
     return "";
   endfunction
 
+  function automatic bit [31:0] result_word(result_t r);
+    return {r.first_code, 2'b00, r.first_tap, r.full, 1'b0, r.peak_tap, r.peak};
+  endfunction
+
   function automatic string result_text(result_t r);
     return $sformatf("full=%0d peak=%0d peak_tap=%0d first_tap=%0d first_code=%0d",
                      r.full, r.peak, r.peak_tap, r.first_tap, r.first_code);
@@ -175,7 +180,7 @@
   function automatic bit addr_mapped(bit [7:0] addr);
     int word;
     word = addr[7:2];
-    return word <= 4 || (word >= 8 && word < 8 + MEDIAN_WORDS);
+    return word <= 5 || (word >= 8 && word < 8 + MEDIAN_WORDS);
   endfunction
 
   function automatic bit addr_writable(bit [7:0] addr);
@@ -1060,6 +1065,8 @@
             why = $sformatf("STATUS.dropped %0d not seen (model %0d)", data[31:24], status_ring[cyc % RING][31:24]);
           return why == "";
         end
+        // The testbench checks RESULT against the result ports in the cycles that may serve the read.
+        5: return 1;
         default: begin
           if (word >= 8 && word < 8 + MEDIAN_WORDS) begin
             if (median_word_seen(word - 8, s, r, data))
diff -ru a/tb/sts_corr_tb.sv b/tb/sts_corr_tb.sv
--- a/tb/sts_corr_tb.sv
+++ b/tb/sts_corr_tb.sv
@@ -11,6 +11,10 @@
   // steps through that cycle.
   localparam int LAG = 200;
   localparam int HISTORY = 512;
+  // RESULT reads timed against the results in the result test, and how many of them must be first served in the
+  // cycle in which a new result comes
+  localparam int RESULT_EDGE_READS = 60;
+  localparam int RESULT_EDGE_MIN = 3;
 
   localparam int PAT_CHANNEL = 0;
   localparam int PAT_RANDOM = 1;
@@ -163,6 +167,15 @@
   } frozen_record_t;
   frozen_record_t frozen_reads [$];
 
+  // Last clk edge before each pclk edge, for the cycles that may serve a read
+  localparam int PCLK_RING = 256;
+  longint   pclk_edges;
+  longint   edges_at_pclk [PCLK_RING];
+  int       result_reads;
+  int       result_edge_reads;
+  longint   result_cycle;
+  longint   result_first;
+
   // traffic settings
   bit       traffic_on;
   int       spacing_min;
@@ -340,6 +353,13 @@
     apb_bus_kept = 0;
     transfers = 0;
     transfer_errors = 0;
+    pclk_edges = 0;
+    for (int i = 0; i < PCLK_RING; i++)
+      edges_at_pclk[i] = 0;
+    result_reads = 0;
+    result_edge_reads = 0;
+    result_cycle = 0;
+    result_first = 0;
     traffic_on = 0;
     spacing_min = 3;
     spacing_max = 3;
@@ -457,6 +477,11 @@
   end
 
   always @(posedge pclk) begin
+    pclk_edges++;
+    edges_at_pclk[pclk_edges % PCLK_RING] = edges;
+  end
+
+  always @(posedge pclk) begin
     if (pclk_paced > 0)
       pclk_used++;
     if (pclk_used > pclk_bound)
@@ -506,6 +531,7 @@
       result_held = now;
       result_judging = 1;
       results_seen++;
+      result_cycle = k;
     end else if (core_quiet < 4 || !rst_n || rst_fell_seen) begin
       result_held = now;
     end else if (result_judging && now !== result_held) begin
@@ -891,6 +917,8 @@
     int edges_after_fall;
     bit bad;
     int waited;
+    longint access_edge;
+    longint ready_edge;
     pclk_paced++;
     abandoned = 0;
     cut = 0;
@@ -914,6 +942,7 @@
     @(posedge pclk);
     #(pclk_ns * 0.25);
     apb_enable = 1;
+    access_edge = pclk_edges + 1;
     access_low = !rst_n;
     falls_at_access = core_falls;
     early = early || core_falls != falls_before;
@@ -927,6 +956,7 @@
         break;
       end
       if (apb_ready === 1'b1) begin
+        ready_edge = pclk_edges;
         // Only a reset that falls before the edge that raised apb_ready cuts the transfer.
         cut = falls_at_pclk_edge != falls_at_access;
         edges_after_fall = pclk_since_core_fall + 1;
@@ -1008,10 +1038,36 @@
       record.ready = log_ready;
       record.data = rdata;
       reads.push_back(record);
+      // The request crosses two clk flops after the pclk edge that samples the access phase, so the register
+      // file serves the read at the third clk edge after that pclk edge or later. The answer then crosses two
+      // pclk flops before the edge that raises apb_ready, so the read was served before the pclk edge two earlier.
+      if (addr[7:2] == ADDR_RESULT[7:2])
+        check_result(rdata, edges_at_pclk[access_edge % PCLK_RING] + 3,
+                     edges_at_pclk[(ready_edge - 2) % PCLK_RING]);
     end
     pclk_paced--;
   endtask
 
+  // A RESULT read returns the result ports as some edge in its serving cycles samples them.
+  function automatic void check_result(bit [31:0] data, longint first, longint last);
+    if (data[14] || data[23:22] != 2'b00)
+      fail($sformatf("RESULT 0x%08h has reserved bits set", data));
+    if (first > last || edges - first >= HISTORY)
+      fail($sformatf("bench error: no serving cycles for a RESULT read (%0d to %0d)", first, last));
+    result_reads++;
+    result_first = first;
+    // A read whose first serving cycle is the first cycle of a new result must return that result: the window
+    // below would also take the result before it from a cycle that can't serve the read.
+    if (first > 0 && result_word(rec_result[first % HISTORY]) != result_word(rec_result[(first - 1) % HISTORY]))
+      result_edge_reads++;
+    for (longint k = first; k <= last; k++)
+      if (result_word(rec_result[k % HISTORY]) == data)
+        return;
+    fail($sformatf("RESULT 0x%08h read in cycles %0d to %0d, while the result ports gave 0x%08h to 0x%08h (%s)",
+                   data, first, last, result_word(rec_result[first % HISTORY]),
+                   result_word(rec_result[last % HISTORY]), result_text(rec_result[last % HISTORY])));
+  endfunction
+
   task automatic write_reg(bit [7:0] addr, bit [31:0] data);
     bit [31:0] rdata;
     bit err;
@@ -1030,11 +1086,18 @@
     read_reg(ADDR_STATUS, data);
     note($sformatf("STATUS: rows %0d, sequence %0d, rejected %0d, dropped %0d",
                    data[2:0], data[15:8], data[23:16], data[31:24]));
+    report_result(data);
+  endtask
+
+  task automatic report_result(output bit [31:0] data);
+    read_reg(ADDR_RESULT, data);
+    note($sformatf("RESULT: peak %0d at tap %0d, first tap %0d with code %0d, full %0d",
+                   data[7:0], data[13:8], data[21:16], data[31:24], data[15]));
   endtask
 
   task automatic read_all_registers();
     bit [31:0] data;
-    for (int a = 0; a <= 4; a++)
+    for (int a = 0; a <= 5; a++)
       read_reg(8'(4 * a), data);
   endtask
 
@@ -1054,6 +1117,7 @@
     bit err;
     bit gone;
     frozen_record_t fr;
+    apb_transfer(0, ADDR_RESULT, 0, word, err, 1, gone);
     apb_transfer(0, ADDR_STATUS, 0, status_first, err, 1, gone);
     for (int w = 0; w < MEDIAN_WORDS; w++) begin
       apb_transfer(0, 8'(ADDR_MEDIAN + 4 * w), 0, word, err, 1, gone);
@@ -1080,6 +1144,8 @@
       fail("results still expected at the end of the run");
     note($sformatf("%0d cycles, %0d pulses, %0d results checked, %0d APB transfers (%0d with apb_slverr), %0d candidate models at most",
                    edges, pulses_given, scoreboard.results, transfers, transfer_errors, scoreboard.max_models));
+    note($sformatf("%0d RESULT reads agree with the result ports, %0d of them first served as a new result came",
+                   result_reads, result_edge_reads));
     if (scoreboard.results != results_seen)
       fail($sformatf("%0d results seen at the port, %0d checked", results_seen, scoreboard.results));
     if (scoreboard.results > 0)
@@ -1105,6 +1171,7 @@
       "core_reset": test_core_reset();
       "apb_reset": test_apb_reset();
       "readback": test_readback();
+      "result": test_result();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
@@ -1114,7 +1181,7 @@
   task automatic test_workload();
     bit [31:0] status;
     int number;
-    set_watchdog(5100, 180);
+    set_watchdog(5100, 200);
     note("workload: pulses every three cycles, blocks of 48 pulses");
     write_reg(ADDR_CLIP, 100);
     write_reg(ADDR_BLOCK_LEN, 48);
@@ -1139,6 +1206,7 @@
     read_reg(ADDR_STATUS, status);
     if (status[23:16] != 0 || status[31:24] != 0)
       fail($sformatf("workload: STATUS shows %0d rejected pulses and %0d dropped blocks", status[23:16], status[31:24]));
+    report_result(status);
     write_reg(ADDR_CTRL, 32'h2);
     wait_cycles(40);
     frozen_readback(number);
@@ -1149,7 +1217,7 @@
   // Handset rate, five cycles a pulse
   task automatic test_handset();
     bit [31:0] data;
-    set_watchdog(5400, 300);
+    set_watchdog(4900, 430);
     note("handset: pulses every five cycles, blocks of 64 pulses");
     write_reg(ADDR_BLOCK_LEN, 64);
     write_reg(ADDR_OFFSET, 20);
@@ -1165,6 +1233,7 @@
       wait_cycles(pick(40, 200));
       read_reg(8'(ADDR_MEDIAN + 4 * pick(0, MEDIAN_WORDS - 1)), data);
       read_reg(ADDR_STATUS, data);
+      read_reg(ADDR_RESULT, data);
       wait_blocks(1);
     end
   endtask
@@ -1189,7 +1258,7 @@
     int word;
     int byte_offset;
     bit write;
-    set_watchdog(2700, 2330);
+    set_watchdog(2100, 2270);
     note("random: random traffic and settings");
     junk_outside = 1;
     for (int s = 0; s < 10; s++) begin
@@ -1250,11 +1319,13 @@
           wait_cycles(pick(20, 60));
           read_reg(ADDR_STATUS, rdata);
           read_reg(8'(ADDR_MEDIAN + 4 * pick(0, MEDIAN_WORDS - 1)), rdata);
+          read_reg(ADDR_RESULT, rdata);
         end else
           wait_cycles(pick(1, 60));
       end
       wait_idle();
       read_reg(ADDR_STATUS, rdata);
+      read_reg(ADDR_RESULT, rdata);
     end
   endtask
 
@@ -1264,7 +1335,7 @@
     bit [31:0] expect_word;
     int number;
     int last_pol;
-    set_watchdog(13800, 330);
+    set_watchdog(13800, 350);
     note("limits: CLIP, BLOCK_LEN and OFFSET at their ends");
     write_reg(ADDR_CLIP, 32'h0000_01FF);
     write_reg(ADDR_OFFSET, 32'hFFFF_FFFF);
@@ -1343,7 +1414,7 @@
   task automatic test_sequencing();
     bit [31:0] data;
     longint base;
-    set_watchdog(4300, 340);
+    set_watchdog(4300, 430);
     note("sequencing: history of four ordinary blocks");
     set_len(LEN_MIN);
     channel(12, 70, 5, 40, 30);
@@ -1517,9 +1588,9 @@
     bit [31:0] rdata;
     bit err;
     bit gone;
-    bit [7:0] unmapped [7];
+    bit [7:0] unmapped [6];
     int ramp_codes [TAPS];
-    set_watchdog(8800, 1920);
+    set_watchdog(8700, 2170);
     note("registers: reset values");
     read_all_registers();
     for (int w = 0; w < MEDIAN_WORDS; w++)
@@ -1534,12 +1605,13 @@
     write_reg(ADDR_CTRL, 32'h0);
     write_reg(ADDR_BLOCK_LEN, 32'h0000_0010);
     read_all_registers();
-    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h50, 8'h54, 8'h80, 8'hFC};
+    unmapped = '{8'h18, 8'h1C, 8'h50, 8'h54, 8'h80, 8'hFC};
     foreach (unmapped[i]) begin
       apb_transfer(0, unmapped[i], 0, rdata, err, 0, gone);
       apb_transfer(1, unmapped[i], 32'hFFFF_FFFF, rdata, err, 0, gone);
     end
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
+    write_reg(ADDR_RESULT, 32'hFFFF_FFFF);
     write_reg(ADDR_MEDIAN, 32'hFFFF_FFFF);
     write_reg(8'(ADDR_MEDIAN + 4 * (MEDIAN_WORDS - 1)), 32'h1234_5678);
     read_all_registers();
@@ -1607,6 +1679,7 @@
     for (int f = 1; f < TAPS; f += 2) begin
       write_reg(ADDR_OFFSET, TAPS - 1 - f);
       wait_blocks(7);
+      read_reg(ADDR_RESULT, data);
     end
     write_reg(ADDR_OFFSET, 0);
     wait_blocks(2);
@@ -1683,7 +1756,7 @@
     longint rise;
     real widths [5];
     int delays [6];
-    set_watchdog(6000, 2270);
+    set_watchdog(6000, 2360);
     note("core_reset: traffic with settings away from their reset values");
     set_len(LEN_MIN);
     write_reg(ADDR_CLIP, 90);
@@ -1696,6 +1769,7 @@
     wait_blocks(6);
     write_reg(ADDR_CTRL, 32'h2);
     wait_blocks(2);
+    read_reg(ADDR_RESULT, data);
 
     // Reset in the middle of a block, with no result on its way.
     note("core_reset: core reset in mid-traffic");
@@ -1849,6 +1923,7 @@
     set_len(LEN_MIN);
     traffic_start();
     wait_blocks(6);
+    report_result(data);
   endtask
 
   // APB reset alone
@@ -1859,7 +1934,7 @@
     bit gone;
     int widths [3];
     int cut;
-    set_watchdog(1100, 370);
+    set_watchdog(1000, 430);
     note("apb_reset: traffic in blocks of 8");
     set_len(LEN_MIN);
     write_reg(ADDR_OFFSET, 6);
@@ -1888,6 +1963,7 @@
       read_reg(ADDR_OFFSET, data);
       read_reg(ADDR_CLIP, data);
       read_reg(ADDR_STATUS, data);
+      read_reg(ADDR_RESULT, data);
       wait_cycles(pick(10, 60));
     end
 
@@ -1929,7 +2005,7 @@
     bit err;
     bit gone;
     int levels [8];
-    set_watchdog(8200, 5190);
+    set_watchdog(8000, 5350);
     levels = '{127, 6, 45, 17, 127, 90, 33, 2};
     note("readback: back-to-back blocks of 8 pulses");
     set_len(LEN_MIN);
@@ -2077,4 +2153,188 @@
     note($sformatf("readback: %0d reads in %0d cycles, %0d pclk edges skipped", BLOCK_CYCLES * MEDIAN_WORDS / BEATS, edges - start, skipped));
   endtask
 
+  // RESULT across a write, FREEZE, HIST_CLEAR and both resets
+  task automatic test_result();
+    bit [31:0] data;
+    bit [31:0] previous;
+    bit [31:0] status;
+    bit [31:0] rdata;
+    bit err;
+    bit gone;
+    int number;
+    int cut;
+    int ratio;
+    int seen;
+    int lead;
+    longint target;
+    set_watchdog(6490, 1430);
+    note("result: reset value, and a write before any result");
+    report_result(data);
+    if (data != 0)
+      fail($sformatf("result: RESULT 0x%08h after reset, expected 0", data));
+    apb_transfer(1, ADDR_RESULT, 32'hFFFF_FFFF, rdata, err, 0, gone);
+    if (!err)
+      fail("result: a write to RESULT ended without apb_slverr");
+    read_reg(ADDR_RESULT, data);
+    if (data != 0)
+      fail($sformatf("result: RESULT 0x%08h after a write of 0xFFFFFFFF, expected 0", data));
+
+    note("result: traffic in blocks of 8");
+    set_len(LEN_MIN);
+    write_reg(ADDR_OFFSET, 8);
+    channel(17, 70, 11, 40, 10);
+    pattern = PAT_CHANNEL;
+    random_pol = 1;
+    set_traffic(3, 3, 0, LEN_MIN, 0, 0);
+    traffic_start();
+    wait_blocks(6);
+    for (int i = 0; i < 4; i++) begin
+      read_reg(ADDR_RESULT, data);
+      wait_cycles(pick(0, 30));
+    end
+
+    // Reads timed against the results, so that some are first served in the very cycle in which a new result
+    // comes, and must return it: a copy of the result fields one cycle late fails there. Random samples make each
+    // result differ from the one before it, and results come every BLOCK_CYCLES cycles. Each read starts a number of
+    // cycles after a result that aims its first serving cycle at the result after the next one; half of each read's
+    // miss corrects the aim, which is spread over a pclk cycle, since the pclk edge that samples the access phase
+    // moves the first serving cycle by up to one pclk cycle.
+    note("result: reads first served as a new result comes");
+    pattern = PAT_RANDOM;
+    number = result_edge_reads;
+    ratio = int'($ceil(pclk_ns / clk_ns));
+    lead = 2 * ratio + 3;
+    for (int i = 0; i < RESULT_EDGE_READS; i++) begin
+      seen = results_seen;
+      while (results_seen == seen)
+        @(posedge clk);
+      target = result_cycle + 2 * BLOCK_CYCLES;
+      wait_cycles(2 * BLOCK_CYCLES - lead + pick(-ratio / 2, ratio / 2));
+      read_reg(ADDR_RESULT, data);
+      lead = lead + int'(result_first - target) / 2;
+      if (lead < 3 || lead > 2 * BLOCK_CYCLES - ratio)
+        lead = 2 * ratio + 3;
+    end
+    if (result_edge_reads - number < RESULT_EDGE_MIN)
+      fail($sformatf("bench error: %0d of %0d RESULT reads first served as a new result came, expected %0d or more",
+                     result_edge_reads - number, RESULT_EDGE_READS, RESULT_EDGE_MIN));
+    note($sformatf("result: %0d of %0d reads first served as a new result came", result_edge_reads - number,
+                   RESULT_EDGE_READS));
+    pattern = PAT_CHANNEL;
+    wait_blocks(6);
+
+    note("result: writes end with apb_slverr and change nothing");
+    wait_idle();
+    report_result(previous);
+    if (previous == 0)
+      fail("result: RESULT 0 after six blocks of traffic");
+    apb_transfer(1, ADDR_RESULT, ~previous, rdata, err, 0, gone);
+    if (!err)
+      fail("result: a write to RESULT ended without apb_slverr");
+    apb_transfer(1, 8'(ADDR_RESULT + 3), 32'hFFFF_FFFF, rdata, err, 0, gone);
+    if (!err)
+      fail("result: a write to 0x17 ended without apb_slverr");
+    read_all_registers();
+    read_reg(8'(ADDR_RESULT + 2), data);
+    if (data != previous)
+      fail($sformatf("result: RESULT 0x%08h after the writes, 0x%08h before", data, previous));
+
+    // A new channel moves the peak from tap 17 to tap 34 while the copy stays frozen.
+    note("result: RESULT follows the results while FREEZE is set");
+    write_reg(ADDR_CTRL, 32'h2);
+    traffic_start();
+    wait_blocks(2);
+    read_reg(ADDR_STATUS, status);
+    read_reg(ADDR_RESULT, previous);
+    channel(34, 90, 28, 50, 10);
+    for (int b = 0; b < 7; b++) begin
+      wait_blocks(1);
+      wait_cycles(pick(0, 20));
+      read_reg(ADDR_RESULT, data);
+    end
+    read_reg(ADDR_STATUS, rdata);
+    if (rdata[15:8] != status[15:8])
+      fail($sformatf("result: STATUS.sequence moved from %0d to %0d with FREEZE set", status[15:8], rdata[15:8]));
+    if (data[13:8] != 34 || previous[13:8] != 17)
+      fail($sformatf("result: RESULT.peak_tap %0d and then %0d with FREEZE set, expected 17 and then 34",
+                     previous[13:8], data[13:8]));
+    frozen_readback(number);
+
+    note("result: HIST_CLEAR leaves RESULT as it is");
+    write_reg(ADDR_CTRL, 32'h0);
+    wait_idle();
+    read_reg(ADDR_RESULT, previous);
+    if (previous == 0)
+      fail("result: RESULT 0 after traffic, before HIST_CLEAR");
+    write_reg(ADDR_CTRL, 32'h1);
+    wait_cycles(SETTING_MARGIN + 4);
+    read_reg(ADDR_STATUS, status);
+    if (status[2:0] != 0)
+      fail($sformatf("result: STATUS.rows %0d after HIST_CLEAR", status[2:0]));
+    report_result(data);
+    if (data != previous)
+      fail($sformatf("result: RESULT 0x%08h after HIST_CLEAR, 0x%08h before", data, previous));
+
+    note("result: HIST_CLEAR during traffic");
+    traffic_start();
+    for (int i = 0; i < 4; i++) begin
+      wait_blocks(2);
+      wait_cycles(pick(0, 20));
+      write_reg(ADDR_CTRL, 32'h1);
+      read_reg(ADDR_RESULT, data);
+    end
+    wait_blocks(6);
+
+    // The first read after each reset may end with apb_slverr, and gives 0 when it does not.
+    note("result: core resets in mid-traffic");
+    for (int i = 0; i < 4; i++) begin
+      report_result(previous);
+      if (previous == 0)
+        fail("result: RESULT 0 before the core reset, with five blocks in the history");
+      wait_cycles(pick(0, 3 * LEN_MIN));
+      fork
+        core_reset(i == 0 ? 40.0 : 0.4 + 2.0 * i);
+        if (i == 0) begin
+          wait_cycles(2);
+          apb_transfer(0, ADDR_RESULT, 0, data, err, 0, gone);
+        end
+      join
+      traffic_stop();
+      apb_transfer(0, ADDR_RESULT, 0, data, err, 0, gone);
+      if (!err && data != 0)
+        fail($sformatf("result: RESULT 0x%08h in the first read after the core reset", data));
+      pclk_cycles(9);
+      report_result(data);
+      if (data != 0)
+        fail($sformatf("result: RESULT 0x%08h after the core reset, before any result", data));
+      set_len(LEN_MIN);
+      write_reg(ADDR_OFFSET, 8);
+      traffic_start();
+      wait_blocks(6);
+    end
+
+    // Resets from the access phase to the answer's return, with results in every read
+    note("result: APB resets during RESULT reads");
+    cut = 0;
+    for (int i = 0; i < 4; i++) begin
+      fork
+        apb_transfer(0, ADDR_RESULT, 0, data, err, 0, gone);
+        begin
+          repeat (1 + i) @(posedge pclk);
+          apb_reset(1 + 2 * (i % 2));
+        end
+      join
+      if (gone)
+        cut++;
+      read_reg(ADDR_RESULT, data);
+      if (data == 0)
+        fail("result: RESULT 0 after the APB reset, with five blocks in the history");
+      read_reg(ADDR_STATUS, status);
+      wait_cycles(pick(10, 40));
+    end
+    if (cut < 4)
+      fail($sformatf("result: only %0d of 4 RESULT reads were open when preset_n fell", cut));
+    wait_blocks(2);
+  endtask
+
 endmodule
