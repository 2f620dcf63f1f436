Release 1.1: CW_FAIL0 and CW_FAIL1 count the ingress words taken with
chN_cw_fail, and ID reads 0x43425202. Applied by eco/eco.mk to a copy of
rtl/ and tb/ with patch -p1.

diff -ruN a/rtl/cbr_ahb.sv b/rtl/cbr_ahb.sv
--- a/rtl/cbr_ahb.sv
+++ b/rtl/cbr_ahb.sv
@@ -45,7 +45,7 @@
   input  logic [31:0] access_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4342_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4342_5202;
 
   localparam logic [1:0]  CTRL_RESET            = 2'b11;
   localparam logic [7:0]  PORT_BASE_RESET       = 8'd0;
@@ -67,7 +67,7 @@
   localparam logic [3:0] INDEX_CMD             = 4'd8;
   localparam logic [3:0] INDEX_STATUS          = 4'd9;
 
-  localparam logic [3:0] COUNTER_LAST = 4'd10;
+  localparam logic [3:0] COUNTER_LAST = 4'd12;
 
   typedef enum logic [1:0] {
     IDLE,
diff -ruN a/rtl/cbr_csr.sv b/rtl/cbr_csr.sv
--- a/rtl/cbr_csr.sv
+++ b/rtl/cbr_csr.sv
@@ -38,6 +38,8 @@
   input  logic        ev_committed,
   input  logic        ev_sdu_out,
   input  logic        ev_dropped,
+  input  logic        ev_cw_fail0,
+  input  logic        ev_cw_fail1,
 
   output logic [1:0]  cfg_ch_enable,
   output logic [7:0]  cfg_port_base,
@@ -52,7 +54,7 @@
   output logic [7:0]  cmd_port
 );
 
-  localparam int COUNTERS = 11;
+  localparam int COUNTERS = 13;
 
   // configuration copy
   logic copy_req_sync;
@@ -110,6 +112,8 @@
       increment[8]  <= {1'b0, ev_committed};
       increment[9]  <= {1'b0, ev_sdu_out};
       increment[10] <= {1'b0, ev_dropped};
+      increment[11] <= {1'b0, ev_cw_fail0};
+      increment[12] <= {1'b0, ev_cw_fail1};
     end
   end
 
diff -ruN a/rtl/cbr_parser.sv b/rtl/cbr_parser.sv
--- a/rtl/cbr_parser.sv
+++ b/rtl/cbr_parser.sv
@@ -37,7 +37,8 @@
   output logic [15:0]  sfc,
   output logic         hec_fail,
   output logic         filtered,
-  output logic         no_room
+  output logic         no_room,
+  output logic         cw_fail
 );
 
   localparam int QUEUE_DEPTH = 8;
@@ -70,6 +71,9 @@
     payload_timeout <= cfg_payload_timeout;
   end
 
+  // codeword failure of the word just taken, counted in clk_root
+  assign cw_fail = in_valid && in_cw_fail;
+
   // Header pointer
   //
   // The window is the last lane of the previous word followed by the current
diff -ruN a/rtl/cbr_writer.sv b/rtl/cbr_writer.sv
--- a/rtl/cbr_writer.sv
+++ b/rtl/cbr_writer.sv
@@ -32,6 +32,7 @@
   input  logic         hec_fail,
   input  logic         filtered,
   input  logic         no_room,
+  input  logic         cw_fail,
 
   // block pool
   input  logic         blk_avail,
@@ -68,7 +69,8 @@
   output logic         ev_hec_fail,
   output logic         ev_filtered,
   output logic         ev_no_room,
-  output logic         ev_aborted
+  output logic         ev_aborted,
+  output logic         ev_cw_fail
 );
 
   localparam int DEPTH = 8;
@@ -90,6 +92,7 @@
   logic         cap_hec_fail;
   logic         cap_filtered;
   logic         cap_no_room;
+  logic         cap_cw_fail;
 
   assign capture = !root_phase[0];
 
@@ -102,6 +105,7 @@
       cap_hec_fail  <= 1'b0;
       cap_filtered  <= 1'b0;
       cap_no_room   <= 1'b0;
+      cap_cw_fail   <= 1'b0;
     end else begin
       cap_hd_valid  <= capture && hd_valid;
       cap_sl_valid  <= capture && sl_valid;
@@ -110,6 +114,7 @@
       cap_hec_fail  <= capture && hec_fail;
       cap_filtered  <= capture && filtered;
       cap_no_room   <= capture && no_room;
+      cap_cw_fail   <= capture && cw_fail;
     end
   end
 
@@ -130,6 +135,7 @@
   assign sfc_out       = cap_sfc;
   assign ev_hec_fail   = cap_hec_fail;
   assign ev_filtered   = cap_filtered;
+  assign ev_cw_fail    = cap_cw_fail;
 
   // fragment state
   logic       open;
diff -ruN a/rtl/vicosa_cbr.sv b/rtl/vicosa_cbr.sv
--- a/rtl/vicosa_cbr.sv
+++ b/rtl/vicosa_cbr.sv
@@ -113,6 +113,7 @@
   logic         frame_valid0;
   logic [15:0]  frame_sfc0;
   logic         hec_fail0;
+  logic         cw_fail0;
   logic         filtered0;
   logic         no_room0;
 
@@ -129,6 +130,7 @@
   logic         frame_valid1;
   logic [15:0]  frame_sfc1;
   logic         hec_fail1;
+  logic         cw_fail1;
   logic         filtered1;
   logic         no_room1;
 
@@ -157,7 +159,8 @@
     .sfc                 (frame_sfc0),
     .hec_fail            (hec_fail0),
     .filtered            (filtered0),
-    .no_room             (no_room0)
+    .no_room             (no_room0),
+    .cw_fail             (cw_fail0)
   );
 
   cbr_parser u_parser1 (
@@ -185,7 +188,8 @@
     .sfc                 (frame_sfc1),
     .hec_fail            (hec_fail1),
     .filtered            (filtered1),
-    .no_room             (no_room1)
+    .no_room             (no_room1),
+    .cw_fail             (cw_fail1)
   );
 
   // writers
@@ -239,6 +243,8 @@
   logic [1:0]   ev_filtered;
   logic [1:0]   ev_no_room;
   logic [1:0]   ev_aborted;
+  logic         ev_cw_fail0;
+  logic         ev_cw_fail1;
 
   cbr_writer #(
     .CHANNEL (0)
@@ -261,6 +267,7 @@
     .hec_fail      (hec_fail0),
     .filtered      (filtered0),
     .no_room       (no_room0),
+    .cw_fail       (cw_fail0),
     .blk_avail     (blk_avail[0]),
     .blk_num       (blk_num0),
     .blk_take      (blk_take[0]),
@@ -287,7 +294,8 @@
     .ev_hec_fail   (ev_hec_fail0),
     .ev_filtered   (ev_filtered[0]),
     .ev_no_room    (ev_no_room[0]),
-    .ev_aborted    (ev_aborted[0])
+    .ev_aborted    (ev_aborted[0]),
+    .ev_cw_fail    (ev_cw_fail0)
   );
 
   cbr_writer #(
@@ -311,6 +319,7 @@
     .hec_fail      (hec_fail1),
     .filtered      (filtered1),
     .no_room       (no_room1),
+    .cw_fail       (cw_fail1),
     .blk_avail     (blk_avail[1]),
     .blk_num       (blk_num1),
     .blk_take      (blk_take[1]),
@@ -337,7 +346,8 @@
     .ev_hec_fail   (ev_hec_fail1),
     .ev_filtered   (ev_filtered[1]),
     .ev_no_room    (ev_no_room[1]),
-    .ev_aborted    (ev_aborted[1])
+    .ev_aborted    (ev_aborted[1]),
+    .ev_cw_fail    (ev_cw_fail1)
   );
 
   // block pool
@@ -730,6 +740,8 @@
     .ev_committed         (ev_committed),
     .ev_sdu_out           (ev_sdu_out),
     .ev_dropped           (ev_dropped),
+    .ev_cw_fail0          (ev_cw_fail0),
+    .ev_cw_fail1          (ev_cw_fail1),
     .cfg_ch_enable        (cfg_ch_enable),
     .cfg_port_base        (cfg_port_base),
     .cfg_loss_timeout     (cfg_loss_timeout),
diff -ruN a/tb/vicosa_cbr_tb.sv b/tb/vicosa_cbr_tb.sv
--- a/tb/vicosa_cbr_tb.sv
+++ b/tb/vicosa_cbr_tb.sv
@@ -21,6 +21,7 @@
     int flip_bit = -1;
     bit cw_header;
     int cw_payload_at = -1;
+    bit cw_whole;
     int stall_at = -1;
     int stall_slots;
     int dead_frames;
@@ -44,7 +45,7 @@
         header[flip_bit] = ~header[flip_bit];
       for (int i = 0; i < 8; i++) begin
         flag = idle ? 0 : FLAG_REAL;
-        if (i == 0 && cw_header)
+        if ((i == 0 && cw_header) || cw_whole)
           flag |= FLAG_CW;
         if (i == 0 && mark)
           flag |= FLAG_MARK;
@@ -53,7 +54,7 @@
       end
       for (int i = 0; i < padded_length(pli); i++) begin
         flag = idle ? 0 : FLAG_REAL;
-        if (i == cw_payload_at)
+        if (i == cw_payload_at || cw_whole)
           flag |= FLAG_CW;
         if (i == stall_at)
           flag |= dead_frames > 0 ? (FLAG_DEAD | (dead_frames << 8)) : (FLAG_STALL | (stall_slots << 8));
@@ -314,8 +315,10 @@
   localparam bit [11:0] ADDR_COMMITTED       = 12'h060;
   localparam bit [11:0] ADDR_SDU_OUT         = 12'h064;
   localparam bit [11:0] ADDR_DROPPED         = 12'h068;
+  localparam bit [11:0] ADDR_CW_FAIL0        = 12'h06C;
+  localparam bit [11:0] ADDR_CW_FAIL1        = 12'h070;
 
-  localparam bit [31:0] ID_VALUE = 32'h4342_5201;
+  localparam bit [31:0] ID_VALUE = 32'h4342_5202;
 
   localparam int RESPONSE_OKAY    = 0;
   localparam int RESPONSE_ERROR   = 1;
@@ -448,6 +451,12 @@
   // sender numbering per Port-ID
   int unsigned next_seq[int];
 
+  // Flags in cw_next are forced onto the next valid words of a channel.
+  // cw_sent counts the words driven with cw_fail and valid since rst_n.
+  bit cw_next[2][$];
+  bit cw_on_invalid;
+  int cw_sent[2];
+
   // clocks
   task automatic run_clocks();
     fork
@@ -502,6 +511,12 @@
     d2_slot++;
     for (int ch = 0; ch < 2; ch++) begin
       source[ch].next_word(d2_slot, valid, data, frame_start, sfc, cw_fail, mark);
+      if (valid && cw_next[ch].size() > 0)
+        cw_fail |= cw_next[ch].pop_front();
+      if (!valid && cw_on_invalid)
+        cw_fail = 1;
+      if (valid && cw_fail && rst_n === 1'b1)
+        cw_sent[ch]++;
       if (ch == 0) begin
         ch0_valid = valid;
         ch0_data = data;
@@ -832,6 +847,45 @@
              $time, label, model.committed - int'(no_room), model.received_sdus, no_room, aborted, model.loss);
   endtask
 
+  // runs of failed words, each followed by a few clean ones
+  function automatic void queue_cw_runs(int ch, int count, int length);
+    repeat (count) begin
+      repeat (length)
+        cw_next[ch].push_back(1'b1);
+      repeat ($urandom_range(12, 2))
+        cw_next[ch].push_back(1'b0);
+    end
+  endfunction
+
+  task automatic wait_cw_sent();
+    longint begin_edge;
+    begin_edge = root_edges;
+    while (cw_next[0].size() > 0 || cw_next[1].size() > 0) begin
+      cycles(16);
+      if (root_edges - begin_edge > 20000) begin
+        model.bench_fault("codeword failure flags not sent within 20,000 cycles");
+        return;
+      end
+    end
+    cycles(16);
+  endtask
+
+  // CW_FAIL0 and CW_FAIL1 against the words sent, once the flags are out
+  task automatic check_codewords(string label);
+    wait_cw_sent();
+    check_counter(ADDR_CW_FAIL0, "CW_FAIL0", cw_sent[0]);
+    check_counter(ADDR_CW_FAIL1, "CW_FAIL1", cw_sent[1]);
+    $display("[%0t] codeword failures checked (%s): %0d on channel 0, %0d on channel 1", $time, label,
+             cw_sent[0], cw_sent[1]);
+  endtask
+
+  function automatic void expect_cw_sent(int sent_before[2], int planned[2], string label);
+    for (int ch = 0; ch < 2; ch++)
+      if (cw_sent[ch] - sent_before[ch] != planned[ch])
+        model.bench_fault($sformatf("%s: %0d failed words sent on channel %0d, %0d planned", label,
+                                    cw_sent[ch] - sent_before[ch], ch, planned[ch]));
+  endfunction
+
   // traffic
   function automatic XgemFrame make_frame(bit [15:0] port_id, int pli, bit lf);
     XgemFrame frame;
@@ -973,6 +1027,9 @@
     model.reset_assert();
     source[0].stop();
     source[1].stop();
+    cw_next[0].delete();
+    cw_next[1].delete();
+    cw_sent = '{0, 0};
   endtask
 
   task automatic datapath_reset_release();
@@ -1613,6 +1670,83 @@
     check_counters("long aborts");
     check_buffer_free(16'h005D);
     check_counters("errors");
+    codeword_counts(ghost);
+  endtask
+
+  // CW_FAIL0 and CW_FAIL1, first over idle PHY frames and then under traffic
+  task automatic codeword_counts(bit [15:0] ghost);
+    bit [15:0] ports[2];
+    bit [15:0] abort_ports[2];
+    int sent_before[2];
+    XgemFrame frame;
+    frame_shape(128, 136, 0);
+    check_codewords("header and payload failures");
+
+    // the run of 150 is longer than a PHY frame and goes on across the gap
+    $display("[%0t] case: isolated codeword failures and runs of them on both channels", $time);
+    sent_before = cw_sent;
+    for (int ch = 0; ch < 2; ch++) begin
+      queue_cw_runs(ch, 6 + ch, 1);
+      queue_cw_runs(ch, 1, 2 + ch);
+      queue_cw_runs(ch, 1, 9);
+      queue_cw_runs(ch, 1, 150);
+    end
+    wait_cw_sent();
+    expect_cw_sent(sent_before, '{167, 169}, "isolated words and runs");
+    check_codewords("isolated words and runs");
+
+    $display("[%0t] case: cw_fail with valid low on both channels", $time);
+    sent_before = cw_sent;
+    frame_shape(128, 136, 25);
+    cw_on_invalid = 1;
+    for (int ch = 0; ch < 2; ch++)
+      queue_cw_runs(ch, 4 + ch, 1);
+    cycles(1200);
+    cw_on_invalid = 0;
+    frame_shape(128, 136, 0);
+    wait_cw_sent();
+    expect_cw_sent(sent_before, '{4, 5}, "cw_fail with valid low");
+    check_codewords("cw_fail with valid low");
+
+    // Each channel carries its own Port-IDs, so that a PHY frame cut short by
+    // a failed header delays only them. The failed run starts at a word
+    // boundary, and the failed payload word lies inside its payload, so that
+    // neither holds a byte of another frame.
+    $display("[%0t] case: codeword failures during traffic", $time);
+    sent_before = cw_sent;
+    for (int ch = 0; ch < 2; ch++) begin
+      ports[ch] = 16'h0060 + ch;
+      abort_ports[ch] = 16'h0062 + ch;
+      prime(ports[ch], ch);
+      prime(abort_ports[ch], ch);
+    end
+    cycles(300);
+    for (int round = 0; round < 3; round++)
+      for (int ch = 0; ch < 2; ch++) begin
+        for (int i = 0; i < 6; i++)
+          send_sdu(ch, ports[ch], $urandom_range(300, 1), 100);
+        frame = make_frame(ghost, $urandom_range(100, 20), 1);
+        frame.cw_whole = 1;
+        frame.align = 0;
+        source[ch].pending.push_back(frame);
+        void'(send(ch, ghost, 30, 1));
+        frame = idle_frame(8);
+        frame.new_frame = 1;
+        source[ch].pending.push_back(frame);
+        for (int i = 0; i < 4; i++)
+          send_sdu(ch, ports[ch], $urandom_range(300, 1), 100);
+        void'(send(ch, abort_ports[ch], 100, 0));
+        void'(send_cw_payload(ch, abort_ports[ch], 120, 0, $urandom_range(100, 16)));
+        void'(send(ch, abort_ports[ch], 50, 1));
+        void'(send(ch, abort_ports[ch], 70, 1));
+      end
+    drain("codeword failures during traffic");
+    for (int ch = 0; ch < 2; ch++)
+      if (cw_sent[ch] - sent_before[ch] < 9)
+        model.bench_fault($sformatf("only %0d failed words sent on channel %0d during traffic",
+                                    cw_sent[ch] - sent_before[ch], ch));
+    check_counters("codeword failures during traffic");
+    check_codewords("during traffic");
   endtask
 
   task automatic abort_after_held(int blocks, bit [15:0] held_port, bit [15:0] abort_port);
@@ -1963,15 +2097,16 @@
     int waits;
     bit [11:0] address;
     bit [11:0] config_addresses[7];
-    bit [11:0] counter_addresses[11];
+    bit [11:0] counter_addresses[13];
     bit [11:0] unused_addresses[5];
     bit [15:0] port_id;
     bit stop_reads;
     config_addresses = '{ADDR_CTRL, ADDR_PORT_BASE, ADDR_LOSS_TIMEOUT, ADDR_ALIGN_TIMEOUT, ADDR_LEAD_FREE,
                          ADDR_PAYLOAD_TIMEOUT, ADDR_MAX_SDU};
     counter_addresses = '{ADDR_HEC_FAIL0, ADDR_HEC_FAIL1, ADDR_FILTERED, ADDR_NO_ROOM, ADDR_ABORTED, ADDR_LATE,
-                          ADDR_LOSS, ADDR_TRUNCATED, ADDR_COMMITTED, ADDR_SDU_OUT, ADDR_DROPPED};
-    unused_addresses = '{12'h028, 12'h03C, 12'h06C, 12'h100, 12'hFFC};
+                          ADDR_LOSS, ADDR_TRUNCATED, ADDR_COMMITTED, ADDR_SDU_OUT, ADDR_DROPPED, ADDR_CW_FAIL0,
+                          ADDR_CW_FAIL1};
+    unused_addresses = '{12'h028, 12'h03C, 12'h074, 12'h100, 12'hFFC};
 
     // reset values, with the datapath still in reset
     rst_n = 0;
@@ -2101,7 +2236,7 @@
             fail($sformatf("COMMITTED read %0d under traffic, previous %0d, model %0d", data, last,
                            model.committed));
           last = data;
-          read_counter(counter_addresses[$urandom_range(10, 0)], data);
+          read_counter(counter_addresses[$urandom_range(12, 0)], data);
         end
       end
       begin
@@ -2152,6 +2287,63 @@
       void'(send(1, 16'h0079, $urandom_range(80, 1), 1));
     drain("channel 1 enabled");
     check_counters("ahb");
+    codeword_reads();
+  endtask
+
+  // CW_FAIL0 and CW_FAIL1 with a channel disabled and read while they count
+  task automatic codeword_reads();
+    int sent_before[2];
+    int lower[2];
+    int upper[2];
+    bit [31:0] value[2];
+    bit [11:0] addresses[2];
+    addresses = '{ADDR_CW_FAIL0, ADDR_CW_FAIL1};
+    frame_shape(128, 136, 0);
+    check_codewords("ahb");
+
+    // a disabled channel skips its headers but counts its failed words
+    $display("[%0t] case: codeword failures on a channel disabled in CTRL", $time);
+    config_write(ADDR_CTRL, 2);
+    sent_before = cw_sent;
+    for (int ch = 0; ch < 2; ch++) begin
+      queue_cw_runs(ch, 5 - 2 * ch, 1);
+      queue_cw_runs(ch, 1, 20);
+    end
+    for (int i = 0; i < 6; i++)
+      void'(send(0, 16'h007A, $urandom_range(80, 1), 1));
+    wait_cw_sent();
+    wait_sent();
+    expect_cw_sent(sent_before, '{25, 23}, "channel 0 disabled");
+    check_codewords("channel 0 disabled");
+    config_write(ADDR_CTRL, 3);
+
+    // A snapshot may fall between increments, so each read must lie between
+    // the words sent at least 8 clk_root cycles before its address phase,
+    // which have all reached the counter, and those sent by the end of the
+    // reads.
+    $display("[%0t] case: counter reads while a run of failed words is counted", $time);
+    for (int ch = 0; ch < 2; ch++)
+      queue_cw_runs(ch, 1, 130 - 10 * ch);
+    while (cw_next[1].size() > 100)
+      cycles(2);
+    lower = cw_sent;
+    cycles(8);
+    foreach (addresses[ch])
+      read_counter(addresses[ch], value[ch]);
+    upper = cw_sent;
+    if (cw_next[0].size() == 0 || cw_next[1].size() == 0)
+      model.bench_fault("run of failed words ended before the counter reads");
+    foreach (value[ch]) begin
+      $display("[%0t] CW_FAIL%0d read %0d while counting, %0d to %0d allowed", $time, ch, value[ch], lower[ch],
+               upper[ch]);
+      if (value[ch] < lower[ch] || value[ch] > upper[ch])
+        fail($sformatf("CW_FAIL%0d read %0d while counting, expected %0d to %0d", ch, value[ch], lower[ch],
+                       upper[ch]));
+    end
+    check_codewords("after reads while counting");
+    read_expect(12'h074, 0, "unused address after the counters");
+    drain("codeword reads");
+    check_counters("codeword reads");
   endtask
 
   // R6: datapath reset alone, in mid-traffic and against counter reads
@@ -2242,6 +2434,112 @@
       drain("after rst_n");
       check_counters("after rst_n");
     end
+    codeword_reset(ports);
+  endtask
+
+  // rst_n alone while CW_FAIL0 and CW_FAIL1 count
+  task automatic codeword_reset(bit [15:0] ports[4]);
+    bit [31:0] data;
+    int response;
+    int waits;
+    int sent_before[2];
+    bit [11:0] addresses[2];
+    XgemFrame frame;
+    addresses = '{ADDR_CW_FAIL0, ADDR_CW_FAIL1};
+    frame_shape(128, 136, 0);
+    check_codewords("traffic after rst_n");
+
+    $display("[%0t] case: rst_n in the middle of a run of failed words", $time);
+    for (int ch = 0; ch < 2; ch++)
+      queue_cw_runs(ch, 1, 300);
+    while (cw_next[1].size() > 200)
+      cycles(2);
+    read_counter(ADDR_CW_FAIL1, data);
+    if (data == 0)
+      fail("CW_FAIL1 reads 0 in the middle of a run of failed words");
+    datapath_reset_assert();
+    repeat (5) @(negedge hclk);
+    foreach (addresses[i]) begin
+      ahb_transfer(0, addresses[i], 3'd2, 0, data, response, waits);
+      if (response != RESPONSE_ERROR || waits > 2)
+        fail($sformatf("read of %03h during rst_n: response %0d after %0d wait states", addresses[i], response,
+                       waits));
+    end
+    read_expect(12'h074, 0, "unused address during rst_n");
+
+    // failed words taken during rst_n are not counted
+    for (int ch = 0; ch < 2; ch++) begin
+      source[ch].stray_word = stray_word(config_value[ADDR_PORT_BASE][7:0]);
+      source[ch].stray_words = 40;
+      repeat (40)
+        cw_next[ch].push_back(1'b1);
+    end
+    wait_cw_sent();
+    datapath_reset_release();
+    wait_status_clear();
+    check_codewords("after rst_n in a run");
+
+    // The failed words stop both parsers, so the traffic after them starts
+    // with the next PHY frame.
+    $display("[%0t] case: codeword failures counted again after rst_n", $time);
+    restart_traffic();
+    foreach (ports[i])
+      prime(ports[i], i % 2);
+    cycles(300);
+    sent_before = cw_sent;
+    for (int ch = 0; ch < 2; ch++) begin
+      queue_cw_runs(ch, 3 + ch, 1);
+      queue_cw_runs(ch, 1, 12);
+    end
+    wait_cw_sent();
+    for (int ch = 0; ch < 2; ch++) begin
+      frame = idle_frame(8);
+      frame.new_frame = 1;
+      source[ch].pending.push_back(frame);
+    end
+    for (int i = 0; i < 10; i++)
+      send_sdu(2, ports[$urandom_range(3, 0)], $urandom_range(400, 1), 200);
+    drain("codeword failures after rst_n");
+    expect_cw_sent(sent_before, '{15, 16}, "counting after rst_n");
+    check_counters("codeword failures after rst_n");
+    check_codewords("counting after rst_n");
+
+    // hresetn alone leaves the counters as they are
+    hresetn = 0;
+    config_defaults();
+    repeat (3) @(negedge hclk);
+    hresetn = 1;
+    check_codewords("after hresetn");
+
+    // A word is taken at every clk_d2 edge after the release. Those at the
+    // first two edges are never counted and the third may be, so the third is
+    // sent clean and all the others fail. The release comes just after a
+    // clk_d4 edge, and the first word is taken two clk_root cycles later.
+    $display("[%0t] case: failed words at the first clk_d2 edges after the release of rst_n", $time);
+    datapath_reset_assert();
+    repeat (6) @(negedge hclk);
+    @(negedge clk_root);
+    while (phase != 3)
+      @(negedge clk_root);
+    @(posedge clk_root);
+    #0.1;
+    datapath_reset_release();
+    for (int ch = 0; ch < 2; ch++) begin
+      source[ch].stray_word = stray_word(config_value[ADDR_PORT_BASE][7:0]);
+      source[ch].stray_words = 3 + 20 + ch;
+      cw_next[ch] = '{1'b1, 1'b1, 1'b0};
+      repeat (20 + ch)
+        cw_next[ch].push_back(1'b1);
+    end
+    wait_cw_sent();
+    for (int ch = 0; ch < 2; ch++) begin
+      cw_sent[ch] -= 2;
+      if (cw_sent[ch] != 20 + ch)
+        model.bench_fault($sformatf("%0d failed words counted on channel %0d after the release, %0d planned",
+                                    cw_sent[ch], ch, 20 + ch));
+    end
+    wait_status_clear();
+    check_codewords("first words after rst_n");
   endtask
 
   // AHB and configuration reset alone, in mid-traffic
diff -ruN a/tb/vicosa_cbr_xcheck_tb.sv b/tb/vicosa_cbr_xcheck_tb.sv
--- a/tb/vicosa_cbr_xcheck_tb.sv
+++ b/tb/vicosa_cbr_xcheck_tb.sv
@@ -10,8 +10,10 @@
   localparam realtime TIME_LIMIT  = 40000000.0;
   localparam int      CHECK_ROOT_CYCLES = 2048;
   localparam int      REPORT_LIMIT = 3;
-  localparam logic [31:0] ID_VALUE = 32'h4342_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4342_5202;
   localparam logic [11:0] SDU_OUT_ADDRESS = 12'h064;
+  localparam logic [11:0] CW_FAIL0_ADDRESS = 12'h06C;
+  localparam logic [11:0] CW_FAIL1_ADDRESS = 12'h070;
 
   // The longest chain of the routed netlist has 1,523 flops and two lockup
   // latches, so 2,048 shift cycles flush every chain with room to spare.
@@ -352,6 +354,8 @@
 
     repeat (16) @(negedge hclk);
     check_read("ID", 12'h000, ID_VALUE);
+    check_read("CW_FAIL0", CW_FAIL0_ADDRESS, 32'd0);
+    check_read("CW_FAIL1", CW_FAIL1_ADDRESS, 32'd0);
 
     while (root_samples < CHECK_ROOT_CYCLES - 256)
       @(negedge clk_root);
