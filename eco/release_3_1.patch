Release 3.1: integrated clock gates (rtl/cbr_clock_gate.sv, test enable on
scan_en) on the SRAM clock pins and on the register groups whose load
enable comes early, which then load without their hold multiplexer.
Applied by flow/1250_lp.mk after eco/release_1_1.patch, with patch -p1.

diff -ruN a/rtl/cbr_aligner.sv b/rtl/cbr_aligner.sv
--- a/rtl/cbr_aligner.sv
+++ b/rtl/cbr_aligner.sv
@@ -9,6 +9,7 @@
 module cbr_aligner (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        st_we0,
   input  logic [63:0] st_wdata0,
@@ -88,6 +89,7 @@
                                 < 3'(PREFETCH));
 
     cbr_regfile_64x64 u_store (
+      .scan_en (scan_en),
       .wr_clk  (clk),
       .wr_en   (write_accept[channel]),
       .wr_addr (write_pointer[channel][5:0]),
diff -ruN a/rtl/cbr_block_pool.sv b/rtl/cbr_block_pool.sv
--- a/rtl/cbr_block_pool.sv
+++ b/rtl/cbr_block_pool.sv
@@ -7,6 +7,7 @@
 module cbr_block_pool (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_en,
 
   output logic [1:0] blk_avail,
   output logic [7:0] blk_num0,
@@ -167,14 +168,33 @@
   logic       end_flag   [256];
   logic       abort_flag [256];
 
-  always_ff @(posedge clk) begin
+  logic [255:0] link_hit0;
+  logic [255:0] link_hit1;
+
+  always_comb begin
     for (int block = 0; block < 256; block++) begin
-      if (link_we[0] && link_from0 == 8'(block)) begin
-        link[block] <= link_to0;
-      end else if (link_we[1] && link_from1 == 8'(block)) begin
-        link[block] <= link_to1;
-      end
+      link_hit0[block] = link_we[0] && link_from0 == 8'(block);
+      link_hit1[block] = link_we[1] && link_from1 == 8'(block);
+    end
+  end
+
+  // link entries, clock gated per block
+  for (genvar block = 0; block < 256; block++) begin : g_link
+    logic       link_clk;
+    logic [7:0] value;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (link_hit0[block] || link_hit1[block]),
+      .test_enable (scan_en),
+      .clk_out     (link_clk)
+    );
+
+    always_ff @(posedge link_clk) begin
+      value <= link_hit0[block] ? link_to0 : link_to1;
     end
+
+    assign link[block] = value;
   end
 
   logic [255:0] taken;
@@ -204,8 +224,7 @@
       for (int block = 0; block < 256; block++) begin
         if (taken[block] || freed[block]) begin
           link_valid[block] <= 1'b0;
-        end else if ((link_we[0] && link_from0 == 8'(block))
-                  || (link_we[1] && link_from1 == 8'(block))) begin
+        end else if (link_hit0[block] || link_hit1[block]) begin
           link_valid[block] <= 1'b1;
         end
 
diff -ruN a/rtl/cbr_buffer.sv b/rtl/cbr_buffer.sv
--- a/rtl/cbr_buffer.sv
+++ b/rtl/cbr_buffer.sv
@@ -8,6 +8,7 @@
 module cbr_buffer (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         stg_valid0,
   input  logic [1:0]   stg_bank0,
@@ -81,16 +82,28 @@
       end else if (write1_hit) begin
         bank_row[bank] <= stg_row1;
       end
-      if (write0_hit) begin
-        bank_data[bank] <= stg_data0;
-      end else if (write1_hit) begin
-        bank_data[bank] <= stg_data1;
-      end
     end
 
+    logic         data_clk;
+    logic [127:0] data;
+
+    cbr_clock_gate u_data_gate (
+      .clk_in      (clk),
+      .enable      (write0_hit || write1_hit),
+      .test_enable (scan_en),
+      .clk_out     (data_clk)
+    );
+
+    always_ff @(posedge data_clk) begin
+      data <= write0_hit ? stg_data0 : stg_data1;
+    end
+
+    assign bank_data[bank] = data;
+
     // bits 127:64 in the high macro, 63:0 in the low one
     cbr_sram_256x64 u_high (
       .clk     (clk),
+      .scan_en (scan_en),
       .en      (bank_enable[bank]),
       .wr_en   (bank_write[bank]),
       .addr    (bank_row[bank]),
@@ -100,6 +113,7 @@
 
     cbr_sram_256x64 u_low (
       .clk     (clk),
+      .scan_en (scan_en),
       .en      (bank_enable[bank]),
       .wr_en   (bank_write[bank]),
       .addr    (bank_row[bank]),
diff -ruN a/rtl/cbr_clock_gate.sv b/rtl/cbr_clock_gate.sv
--- a/rtl/cbr_clock_gate.sv
+++ b/rtl/cbr_clock_gate.sv
@@ -0,0 +1,17 @@
+// Integrated clock gate from the kit, with the scan override on test_enable
+
+module cbr_clock_gate (
+  input  logic clk_in,
+  input  logic enable,
+  input  logic test_enable,
+  output logic clk_out
+);
+
+  ICGx1_ASAP7_75t_R u_cell (
+    .CLK  (clk_in),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (clk_out)
+  );
+
+endmodule
diff -ruN a/rtl/cbr_csr.sv b/rtl/cbr_csr.sv
--- a/rtl/cbr_csr.sv
+++ b/rtl/cbr_csr.sv
@@ -7,6 +7,7 @@
 module cbr_csr (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        rst_cfg_n,
 
   input  logic        copy_req,
@@ -120,16 +121,27 @@
   // counters
   logic [31:0] counter [COUNTERS];
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      for (int index = 0; index < COUNTERS; index++) begin
-        counter[index] <= 32'd0;
-      end
-    end else begin
-      for (int index = 0; index < COUNTERS; index++) begin
-        counter[index] <= counter[index] + {30'd0, increment[index]};
+  // Each counter clocks only on a count or during reset, which it must see.
+  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
+    logic        counter_clk;
+    logic [31:0] count;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (!rst_n || increment[index] != 2'd0),
+      .test_enable (scan_en),
+      .clk_out     (counter_clk)
+    );
+
+    always_ff @(posedge counter_clk) begin
+      if (!rst_n) begin
+        count <= 32'd0;
+      end else begin
+        count <= count + {30'd0, increment[index]};
       end
     end
+
+    assign counter[index] = count;
   end
 
   // snapshot and command
diff -ruN a/rtl/cbr_gearbox.sv b/rtl/cbr_gearbox.sv
--- a/rtl/cbr_gearbox.sv
+++ b/rtl/cbr_gearbox.sv
@@ -9,6 +9,7 @@
 module cbr_gearbox (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic [1:0]   root_phase,
   input  logic [7:0]   cfg_port_base,
@@ -226,10 +227,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (in_push) begin
-      in_mem[in_tail] <= arriving;
+  // input queue entries, clock gated per entry
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_in_entry
+    logic  entry_clk;
+    beat_t beat;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (in_push && in_tail == 2'(entry)),
+      .test_enable (scan_en),
+      .clk_out     (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      beat <= arriving;
     end
+
+    assign in_mem[entry] = beat;
   end
 
   // rotate stage
@@ -330,10 +344,21 @@
   assign spill_bytes = m_bytes & spill_mask;
   assign closing     = '{data: merged, start: m_start, finish: m_end, empty: m_empty, port: m_port};
 
-  always_ff @(posedge clk) begin
+  // The open word has a synchronous reset, so its gate also opens for
+  // rst_n, or the word would keep its bytes through a reset.
+  logic word_clk;
+
+  cbr_clock_gate u_word_gate (
+    .clk_in      (clk),
+    .enable      (!rst_n || (m_valid && advance)),
+    .test_enable (scan_en),
+    .clk_out     (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
     if (!rst_n) begin
       word <= '0;
-    end else if (m_valid && advance) begin
+    end else begin
       word <= m_close ? spill_bytes : merged;
     end
   end
@@ -381,10 +406,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (out_push) begin
-      out_mem[out_tail] <= closing;
+  // output queue entries, clock gated per entry
+  for (genvar entry = 0; entry < 2; entry++) begin : g_out_entry
+    logic  entry_clk;
+    word_t held;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (out_push && out_tail == 1'(entry)),
+      .test_enable (scan_en),
+      .clk_out     (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      held <= closing;
     end
+
+    assign out_mem[entry] = held;
+  end
+
+  // The transfer register is read on clk_d4 and stays on the ungated clock.
+  always_ff @(posedge clk) begin
     if (take_queue || take_direct) begin
       xfer_data    <= sending.data;
       xfer_start   <= sending.start;
diff -ruN a/rtl/cbr_merge.sv b/rtl/cbr_merge.sv
--- a/rtl/cbr_merge.sv
+++ b/rtl/cbr_merge.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        in_valid,
   // Descriptor bits 7:0 are always zero
@@ -112,12 +113,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (accept) begin
-      i1_port <= in_desc[63:56];
-      i1_seq <= in_desc[55:40];
-      i1_rest <= in_desc[39:8];
-    end
+  logic i1_clk;
+
+  cbr_clock_gate u_i1_gate (
+    .clk_in      (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .clk_out     (i1_clk)
+  );
+
+  always_ff @(posedge i1_clk) begin
+    i1_port <= in_desc[63:56];
+    i1_seq <= in_desc[55:40];
+    i1_rest <= in_desc[39:8];
   end
 
   // Expected table, read by I1 and by the loss search
@@ -130,6 +138,7 @@
   cbr_merge_table u_table (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .read_port     (table_port),
     .read_known    (table_known),
     .read_expected (table_expected),
@@ -161,16 +170,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (i1_valid) begin
-      i2_port <= i1_port;
-      i2_seq <= i1_seq;
-      i2_seq_prev <= i1_seq - 16'd1;
-      i2_seq_next <= i1_seq + 16'd1;
-      i2_rest <= i1_rest;
-      i2_known <= table_known;
-      i2_expected <= table_expected;
-    end
+  logic i2_clk;
+
+  cbr_clock_gate u_i2_gate (
+    .clk_in      (clk),
+    .enable      (i1_valid),
+    .test_enable (scan_en),
+    .clk_out     (i2_clk)
+  );
+
+  always_ff @(posedge i2_clk) begin
+    i2_port <= i1_port;
+    i2_seq <= i1_seq;
+    i2_seq_prev <= i1_seq - 16'd1;
+    i2_seq_next <= i1_seq + 16'd1;
+    i2_rest <= i1_rest;
+    i2_known <= table_known;
+    i2_expected <= table_expected;
   end
 
   // Decision against the table as it stands after this cycle's writes. A
@@ -294,13 +310,43 @@
     end
   end
 
+  // slot contents and age stamp, clock gated per slot
+  logic [WINDOW-1:0][19:0] entry_stamp;
+  logic [19:0]             clock_count;
+
+  for (genvar i = 0; i < WINDOW; i++) begin : g_slot
+    logic        slot_clk;
+    logic [7:0]  port;
+    logic [15:0] seq;
+    logic [31:0] rest;
+    logic        drop;
+    logic [19:0] stamp;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (i2_valid && insert_slot[i]),
+      .test_enable (scan_en),
+      .clk_out     (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      port <= i2_port;
+      seq <= i2_seq;
+      rest <= i2_rest;
+      drop <= late;
+      stamp <= clock_count;
+    end
+
+    assign entry_port[i] = port;
+    assign entry_seq[i] = seq;
+    assign entry_rest[i] = rest;
+    assign entry_drop[i] = drop;
+    assign entry_stamp[i] = stamp;
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < WINDOW; i++) begin
       if (i2_valid && insert_slot[i]) begin
-        entry_port[i] <= i2_port;
-        entry_seq[i] <= i2_seq;
-        entry_rest[i] <= i2_rest;
-        entry_drop[i] <= late;
         entry_first[i] <= fresh;
       end else if (loss_done && !base_known && loss_slot[i]) begin
         entry_first[i] <= 1'b1;
@@ -403,8 +449,6 @@
 
   // Loss detection
 
-  logic [19:0]       clock_count;
-  logic [WINDOW-1:0][19:0] entry_stamp;
   logic [WINDOW-1:0] waiting;
   logic [WINDOW-1:0] oldest;
   logic              pressure;
@@ -418,14 +462,6 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < WINDOW; i++) begin
-      if (i2_valid && insert_slot[i]) begin
-        entry_stamp[i] <= clock_count;
-      end
-    end
-  end
-
   assign waiting = entry_valid & ~entry_in_order;
 
   always_comb begin
diff -ruN a/rtl/cbr_merge_table.sv b/rtl/cbr_merge_table.sv
--- a/rtl/cbr_merge_table.sv
+++ b/rtl/cbr_merge_table.sv
@@ -3,6 +3,7 @@
 module cbr_merge_table (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic [7:0]  read_port,
   output logic        read_known,
@@ -41,12 +42,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int p = 0; p < 256; p++) begin
-      if (write_hot[p]) begin
-        expected[p] <= write_expected;
-      end
+  // expected number, clock gated per Port-ID
+  for (genvar p = 0; p < 256; p++) begin : g_port
+    logic        port_clk;
+    logic [15:0] value;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (write_hot[p]),
+      .test_enable (scan_en),
+      .clk_out     (port_clk)
+    );
+
+    always_ff @(posedge port_clk) begin
+      value <= write_expected;
     end
+
+    assign expected[p] = value;
   end
 
   // Read through the write of this cycle
diff -ruN a/rtl/cbr_parser.sv b/rtl/cbr_parser.sv
--- a/rtl/cbr_parser.sv
+++ b/rtl/cbr_parser.sv
@@ -10,6 +10,7 @@
 module cbr_parser (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic [127:0] ch_data,
   input  logic         ch_valid,
@@ -134,8 +135,19 @@
     end else begin
       locked    <= locked & ~kill;
     end
-    if (in_valid)
-      tail <= in_data[31:0];
+  end
+
+  logic tail_clk;
+
+  cbr_clock_gate u_tail_gate (
+    .clk_in      (clk),
+    .enable      (in_valid),
+    .test_enable (scan_en),
+    .clk_out     (tail_clk)
+  );
+
+  always_ff @(posedge tail_clk) begin
+    tail <= in_data[31:0];
   end
 
   // Word register of the header stage
@@ -171,10 +183,20 @@
     word_cw_fail <= in_cw_fail;
     header[0]    <= window[159 - 32 * position[1:0] -: 64];
     header[1]    <= window[95 - 32 * position[0] -: 64];
-    if (word_valid) begin
-      prior_data    <= word_data[95:0];
-      prior_cw_fail <= word_cw_fail;
-    end
+  end
+
+  logic prior_clk;
+
+  cbr_clock_gate u_prior_gate (
+    .clk_in      (clk),
+    .enable      (word_valid),
+    .test_enable (scan_en),
+    .clk_out     (prior_clk)
+  );
+
+  always_ff @(posedge prior_clk) begin
+    prior_data    <= word_data[95:0];
+    prior_cw_fail <= word_cw_fail;
   end
 
   // Header check
@@ -449,12 +471,22 @@
     end
     fragment_left <= left_next;
     slot_lane     <= lane_next;
-    if (accept) begin
-      fragment_port <= new_port;
-      fragment_seq  <= new_seq;
-      fragment_pli  <= new_pli;
-      fragment_lf   <= new_lf;
-    end
+  end
+
+  logic fragment_clk;
+
+  cbr_clock_gate u_fragment_gate (
+    .clk_in      (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .clk_out     (fragment_clk)
+  );
+
+  always_ff @(posedge fragment_clk) begin
+    fragment_port <= new_port;
+    fragment_seq  <= new_seq;
+    fragment_pli  <= new_pli;
+    fragment_lf   <= new_lf;
   end
 
   // Slot realignment
@@ -518,18 +550,41 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < QUEUE_DEPTH; i++) begin
-      if (write_enable[i]) begin
-        queue_flags[i] <= write_flags[i];
-        queue_port[i]  <= write_header_new[i] ? new_port : fragment_port;
-        queue_seq[i]   <= write_header_new[i] ? new_seq : fragment_seq;
-        queue_pli[i]   <= write_header_new[i] ? new_pli : fragment_pli;
-        queue_lf[i]    <= write_header_new[i] ? new_lf : fragment_lf;
-        queue_data[i]  <= write_slot_second[i] ? slot_second_data : slot_first_data;
-        queue_sfc[i]   <= word_sfc;
-      end
-    end
+  // queue words, clock gated per entry
+  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
+    logic         queue_clk;
+    logic [5:0]   flags;
+    logic [7:0]   port;
+    logic [15:0]  seq;
+    logic [13:0]  pli;
+    logic         lf;
+    logic [127:0] data;
+    logic [15:0]  sfc_word;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (write_enable[i]),
+      .test_enable (scan_en),
+      .clk_out     (queue_clk)
+    );
+
+    always_ff @(posedge queue_clk) begin
+      flags    <= write_flags[i];
+      port     <= write_header_new[i] ? new_port : fragment_port;
+      seq      <= write_header_new[i] ? new_seq : fragment_seq;
+      pli      <= write_header_new[i] ? new_pli : fragment_pli;
+      lf       <= write_header_new[i] ? new_lf : fragment_lf;
+      data     <= write_slot_second[i] ? slot_second_data : slot_first_data;
+      sfc_word <= word_sfc;
+    end
+
+    assign queue_flags[i] = flags;
+    assign queue_port[i]  = port;
+    assign queue_seq[i]   = seq;
+    assign queue_pli[i]   = pli;
+    assign queue_lf[i]    = lf;
+    assign queue_data[i]  = data;
+    assign queue_sfc[i]   = sfc_word;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/cbr_reassembly.sv b/rtl/cbr_reassembly.sv
--- a/rtl/cbr_reassembly.sv
+++ b/rtl/cbr_reassembly.sv
@@ -7,6 +7,7 @@
 module cbr_reassembly (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic [15:0]  cfg_max_sdu,
 
@@ -286,6 +287,7 @@
 
   cbr_sram_256x32 u_context (
     .clk     (clk),
+    .scan_en (scan_en),
     .en      (sram_enable),
     .wr_en   (wb_dirty),
     .addr    (sram_address),
diff -ruN a/rtl/cbr_regfile_64x64.sv b/rtl/cbr_regfile_64x64.sv
--- a/rtl/cbr_regfile_64x64.sv
+++ b/rtl/cbr_regfile_64x64.sv
@@ -1,6 +1,8 @@
 // Descriptor store (fakeregfile_64x64), whole words only
 
 module cbr_regfile_64x64 (
+  input  logic        scan_en,
+
   input  logic        wr_clk,
   input  logic        wr_en,
   input  logic [5:0]  wr_addr,
@@ -11,13 +13,32 @@
   output logic [63:0] rd_data
 );
 
+  // Each port runs its clock only with its enable, since the macro ignores
+  // an edge without it.
+  logic write_clk;
+  logic read_clk;
+
+  cbr_clock_gate u_write_gate (
+    .clk_in      (wr_clk),
+    .enable      (wr_en),
+    .test_enable (scan_en),
+    .clk_out     (write_clk)
+  );
+
+  cbr_clock_gate u_read_gate (
+    .clk_in      (rd_clk),
+    .enable      (rd_en),
+    .test_enable (scan_en),
+    .clk_out     (read_clk)
+  );
+
   fakeregfile_64x64 u_regfile (
-    .wclk      (wr_clk),
+    .wclk      (write_clk),
     .wen_in    (wr_en),
     .waddr_in  (wr_addr),
     .wdata_in  (wr_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (rd_clk),
+    .rclk      (read_clk),
     .ren_in    (rd_en),
     .raddr_in  (rd_addr),
     .rdata_out (rd_data)
diff -ruN a/rtl/cbr_sram_256x32.sv b/rtl/cbr_sram_256x32.sv
--- a/rtl/cbr_sram_256x32.sv
+++ b/rtl/cbr_sram_256x32.sv
@@ -2,6 +2,7 @@
 
 module cbr_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        wr_en,
   input  logic [7:0]  addr,
@@ -9,8 +10,19 @@
   output logic [31:0] rd_data
 );
 
+  // The macro does nothing on an edge without ce, so its clock runs only
+  // with ce and saves the clock-pin energy of every idle cycle.
+  logic ram_clk;
+
+  cbr_clock_gate u_gate (
+    .clk_in      (clk),
+    .enable      (en),
+    .test_enable (scan_en),
+    .clk_out     (ram_clk)
+  );
+
   fakeram7_256x32 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (en),
     .we_in   (wr_en),
     .addr_in (addr),
diff -ruN a/rtl/cbr_sram_256x64.sv b/rtl/cbr_sram_256x64.sv
--- a/rtl/cbr_sram_256x64.sv
+++ b/rtl/cbr_sram_256x64.sv
@@ -2,6 +2,7 @@
 
 module cbr_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        en,
   input  logic        wr_en,
   input  logic [7:0]  addr,
@@ -9,8 +10,19 @@
   output logic [63:0] rd_data
 );
 
+  // The macro does nothing on an edge without ce, so its clock runs only
+  // with ce and saves the clock-pin energy of every idle cycle.
+  logic ram_clk;
+
+  cbr_clock_gate u_gate (
+    .clk_in      (clk),
+    .enable      (en),
+    .test_enable (scan_en),
+    .clk_out     (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (en),
     .we_in   (wr_en),
     .addr_in (addr),
diff -ruN a/rtl/cbr_writer.sv b/rtl/cbr_writer.sv
--- a/rtl/cbr_writer.sv
+++ b/rtl/cbr_writer.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   // Only the low bit of the divider phase marks a clk_d2 edge.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]   root_phase,
@@ -311,14 +312,40 @@
     end
   end
 
+  // FIFO words, clock gated per entry
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic         entry_clk;
+    logic [1:0]   bank;
+    logic [7:0]   row;
+    logic [127:0] data;
+    logic [7:0]   tag;
+    logic [9:0]   index;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (push && write_pointer == 3'(entry)),
+      .test_enable (scan_en),
+      .clk_out     (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      bank  <= bank_pointer;
+      row   <= new_push ? blk_num : current_row;
+      data  <= cap_data;
+      tag   <= new_push ? blk_num : current_tag;
+      index <= new_push ? 10'd0 : slot_index;
+    end
+
+    assign fifo_bank[entry]  = bank;
+    assign fifo_row[entry]   = row;
+    assign fifo_data[entry]  = data;
+    assign fifo_tag[entry]   = tag;
+    assign fifo_index[entry] = index;
+  end
+
   always_ff @(posedge clk) begin
     if (push) begin
-      fifo_bank[write_pointer]  <= bank_pointer;
-      fifo_row[write_pointer]   <= new_push ? blk_num : current_row;
-      fifo_data[write_pointer]  <= cap_data;
-      fifo_tag[write_pointer]   <= new_push ? blk_num : current_tag;
-      fifo_index[write_pointer] <= new_push ? 10'd0 : slot_index;
-      fifo_last[write_pointer]  <= cap_last;
+      fifo_last[write_pointer] <= cap_last;
     end
     if (fragment_abort && tail_live) begin
       fifo_last[tail_pointer] <= 1'b1;
diff -ruN a/rtl/vicosa_cbr.sv b/rtl/vicosa_cbr.sv
--- a/rtl/vicosa_cbr.sv
+++ b/rtl/vicosa_cbr.sv
@@ -40,12 +40,13 @@
   output logic         ahb_hreadyout,
   output logic         ahb_hresp,
 
-  // The scan chains are stitched in the layout flow, so scan_en and scan_in
-  // have no load here and scan_out is tied low until then.
+  // The scan chains are stitched in the layout flow, so scan_in has no load
+  // here and scan_out is tied low until then. scan_en opens every clock gate
+  // so that each flop shifts.
   input  logic         scan_clk,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic         scan_en,
   input  logic         scan_mode,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0]  scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [15:0]  scan_out
@@ -137,6 +138,7 @@
   cbr_parser u_parser0 (
     .clk                 (clk_d2_g),
     .rst_n               (rst_d2_n),
+    .scan_en             (scan_en),
     .ch_data             (ch0_data),
     .ch_valid            (ch0_valid),
     .ch_frame_start      (ch0_frame_start),
@@ -166,6 +168,7 @@
   cbr_parser u_parser1 (
     .clk                 (clk_d2_g),
     .rst_n               (rst_d2_n),
+    .scan_en             (scan_en),
     .ch_data             (ch1_data),
     .ch_valid            (ch1_valid),
     .ch_frame_start      (ch1_frame_start),
@@ -251,6 +254,7 @@
   ) u_writer0 (
     .clk           (clk_root_g),
     .rst_n         (rst_root_n),
+    .scan_en       (scan_en),
     .root_phase    (root_phase),
     .hd_valid      (hd_valid0),
     .hd_port       (hd_port0),
@@ -303,6 +307,7 @@
   ) u_writer1 (
     .clk           (clk_root_g),
     .rst_n         (rst_root_n),
+    .scan_en       (scan_en),
     .root_phase    (root_phase),
     .hd_valid      (hd_valid1),
     .hd_port       (hd_port1),
@@ -369,6 +374,7 @@
   cbr_block_pool u_block_pool (
     .clk           (clk_root_g),
     .rst_n         (rst_root_n),
+    .scan_en       (scan_en),
     .blk_avail     (blk_avail),
     .blk_num0      (blk_num0),
     .blk_num1      (blk_num1),
@@ -406,6 +412,7 @@
   cbr_buffer u_buffer (
     .clk           (clk_root_g),
     .rst_n         (rst_root_n),
+    .scan_en       (scan_en),
     .stg_valid0    (stg_valid0),
     .stg_bank0     (stg_bank0),
     .stg_row0      (stg_row0),
@@ -433,6 +440,7 @@
   cbr_aligner u_aligner (
     .clk               (clk_root_g),
     .rst_n             (rst_root_n),
+    .scan_en           (scan_en),
     .st_we0            (st_we0),
     .st_wdata0         (st_wdata0),
     .st_we1            (st_we1),
@@ -468,6 +476,7 @@
   ) u_merge (
     .clk              (clk_root_g),
     .rst_n            (rst_root_n),
+    .scan_en          (scan_en),
     .in_valid         (release_valid),
     .in_desc          (release_desc),
     .in_ready         (in_ready),
@@ -569,6 +578,7 @@
   cbr_reassembly u_reassembly (
     .clk           (clk_root_g),
     .rst_n         (rst_root_n),
+    .scan_en       (scan_en),
     .cfg_max_sdu   (cfg_max_sdu),
     .bt_valid      (bt_valid),
     .bt_kind       (bt_kind),
@@ -617,6 +627,7 @@
   cbr_gearbox u_gearbox (
     .clk           (clk_root_g),
     .rst_n         (rst_root_n),
+    .scan_en       (scan_en),
     .root_phase    (root_phase),
     .cfg_port_base (cfg_port_base),
     .gb_valid      (gb_valid),
@@ -712,6 +723,7 @@
   cbr_csr u_csr (
     .clk                  (clk_root_g),
     .rst_n                (rst_root_n),
+    .scan_en              (scan_en),
     .rst_cfg_n            (rst_cfg_n),
     .copy_req             (copy_req),
     .copy_ack             (copy_ack),
