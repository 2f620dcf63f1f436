Release 3.1: the aligner orders its heads by marks placed at each write,
and a CMD write of one Port-ID is answered at once.

* Every descriptor write marks the last descriptor of the other store that
  is in age class 2 or 3, which is older than the new one. A head goes
  before the other channel's head while the other's mark is held, however
  long both wait. Writes that find the same descriptor share its mark, a
  write that finds none counts as a mark already passed, and each channel
  counts the passed and the left-over marks of its descriptors. Otherwise
  the two heads were written less than 96 superframes apart, and their
  8-bit counts decide, so the aligner keeps bits 6 and 7 only. Once the
  other channel has passed a quiet channel's count, every descriptor of the
  quiet channel counts as old.
* A CMD invalidate of one Port-ID takes one of eight slots, with the rows
  of each store written before it and not yet fetched. The stores are
  searched in passes that take every slot waiting at their start, each
  fetch is checked against every slot, and the register block answers the
  write at once unless every slot is taken.

The testbench gets a run of each case (stall_apart, invalidate_wait), a
first invalidate in the fifth slot with a store held full
(invalidate_slots), slots that outlive the rows written before their
writes while either channel flows (invalidate_flowing), and the write
limits of invalidate_full and invalidate_random at 4 wait states.
--- a/rtl/cbr_aligner.sv
+++ b/rtl/cbr_aligner.sv
@@ -4,10 +4,12 @@
 // head of a channel can leave every cycle. A head of superframe S is released
 // when the other channel has reached S, has gone quiet or is disabled, or is
 // empty while the window has room to spare. Of two releasable heads the older
-// superframe goes first, otherwise the channels alternate. Each channel also
-// counts its descriptors in four age classes of 32 superframes, which tell a
-// head that has waited long from a new one. A CMD invalidate marks every held
-// descriptor of its Port-ID late, searching the store through its read port.
+// superframe goes first, otherwise the channels alternate. Each channel counts
+// its descriptors in four age classes of 32 superframes, and every write marks
+// the last descriptor of the other channel that is two classes old or more, so
+// that a head written long before the other one is known to be older however
+// long both have waited. A CMD invalidate marks every held descriptor of its
+// Port-ID late, searching the stores through their read ports.
 
 module cbr_aligner (
   input  logic        clk,
@@ -26,8 +28,8 @@
   output logic        store_full_any,
 
   // Descriptors carry the low six bits of the superframe count, and the
-  // aligner keeps four more of each, the first in the store's channel bit
-  // and the others beside the store.
+  // aligner keeps two more of each, bit 6 in the store's channel bit and
+  // bit 7 beside the store.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        sfc_valid0,
   input  logic [15:0] sfc0,
@@ -42,7 +44,7 @@
   input  logic        cmd_valid,
   input  logic        cmd_all,
   input  logic [7:0]  cmd_port,
-  output logic        search_busy,
+  output logic        search_full,
 
   input  logic [6:0]  win_free,
   input  logic        in_ready,
@@ -53,8 +55,9 @@
 
   localparam int DEPTH    = 64;
   localparam int PREFETCH = 3;
-  localparam int HIGH     = 3;
+  localparam int HIGH     = 1;
   localparam int SFC_BITS = 7 + HIGH;
+  localparam int SLOTS    = 8;
 
   // per-channel inputs as arrays
   logic        store_we    [2];
@@ -95,7 +98,17 @@
 
   logic        searching [2];
   logic        search_pending [2];
-  logic        fetch_checked [2];
+
+  logic [6:0]  pop_pointer [2];
+  logic [6:0]  old_count [2];
+  logic [6:0]  mark_row [2];
+  logic        mark_real [2];
+  logic        mark_popping [2];
+  logic        mark_new [2];
+  logic [6:0]  over_count [2];
+  logic [DEPTH-1:0] marked [2];
+  logic [DEPTH-1:0] fresh [2];
+  logic        overtaken [2];
 
   // class of the oldest held descriptor
   function automatic logic [1:0] oldest_class(logic [6:0] count [4]);
@@ -109,17 +122,79 @@
     return 2'd0;
   endfunction
 
-  // Port-ID of the invalidate being searched
-  logic [7:0] search_port;
+  // pending invalidates
+  // Each CMD invalidate of one Port-ID takes a slot with the number of rows
+  // of each store written before it and not yet fetched. The stores are
+  // searched in passes, and a pass takes every slot waiting at its start, so
+  // that a command is answered at once and a later one waits for the next
+  // pass only.
+  logic [SLOTS-1:0] slot_valid;
+  logic [SLOTS-1:0] slot_active;
+  logic [7:0]       slot_port [SLOTS];
+  logic [6:0]       slot_left [SLOTS][2];
+  logic             slot_take;
+  logic [SLOTS-1:0] slot_new;
+  logic             pass_on;
+  logic             pass_start;
+  logic             pass_end;
+  logic [6:0]       write_end [2];
+  logic [6:0]       fetch_next [2];
+
+  assign slot_take = cmd_valid && !cmd_all;
+
+  always_comb begin
+    slot_new = '0;
+    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
+      if (!slot_valid[slot]) begin
+        slot_new = '0;
+        slot_new[slot] = slot_take;
+      end
+    end
+  end
+
+  assign pass_start = !pass_on && |(slot_valid & ~slot_active);
+  assign pass_end   = pass_on && !searching[0] && !searching[1] && !search_pending[0] && !search_pending[1];
 
   always_ff @(posedge clk) begin
-    if (cmd_valid && !cmd_all) begin
-      search_port <= cmd_port;
+    if (!rst_n) begin
+      slot_valid  <= '0;
+      slot_active <= '0;
+      pass_on     <= 1'b0;
+    end else begin
+      if (pass_end) begin
+        slot_valid  <= (slot_valid & ~slot_active) | slot_new;
+        slot_active <= '0;
+        pass_on     <= 1'b0;
+      end else begin
+        slot_valid <= slot_valid | slot_new;
+        if (pass_start) begin
+          slot_active <= slot_valid;
+          pass_on     <= 1'b1;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      for (int channel = 0; channel < 2; channel++) begin
+        if (slot_new[slot]) begin
+          slot_left[slot][channel] <= write_end[channel] - fetch_next[channel];
+        end else if (fetch[channel] && slot_left[slot][channel] != 7'd0) begin
+          slot_left[slot][channel] <= slot_left[slot][channel] - 7'd1;
+        end
+      end
+      if (slot_new[slot]) begin
+        slot_port[slot] <= cmd_port;
+      end
     end
   end
 
+  assign search_full = &slot_valid;
+
   // descriptor stores
   for (genvar channel = 0; channel < 2; channel++) begin : g_channel
+    localparam int OTHER = 1 - channel;
 
     assign write_accept[channel] = store_we[channel] && (held[channel] != 7'(DEPTH));
 
@@ -130,24 +205,39 @@
                                 < 3'(PREFETCH));
 
     // invalidate search
-    // An invalidate of one Port-ID reads every entry written up to its cycle
-    // and not yet fetched, the fetches from the front and the search from the
-    // back, and marks those of the Port-ID late. The CMD write is answered
-    // once the two meet.
-    logic [6:0] search_end;
-    logic [6:0] search_end_next;
-    logic [6:0] fetch_pointer_next;
-    logic       search_read;
-    logic [5:0] search_row;
-    logic       search_hit;
-
-    assign search_read        = searching[channel] && !fetch[channel];
-    assign fetch_pointer_next = fetch_pointer[channel] + {6'd0, fetch[channel]};
+    // A pass reads every entry written before its start and not yet fetched,
+    // the fetches from the front and the search from the back, and marks
+    // those of a pending Port-ID late where they were written before its
+    // command. Each fetch is checked against the pending slots on its way
+    // into the queue.
+    logic [6:0]       search_end;
+    logic [6:0]       search_end_next;
+    logic             search_read;
+    logic [5:0]       search_row;
+    logic             search_hit;
+    logic [SLOTS-1:0] search_range;
+    logic [SLOTS-1:0] fetch_range;
+    logic [SLOTS-1:0] fetch_range_next;
+    logic [SLOTS-1:0] search_range_next;
+    logic             fetch_match;
+
+    assign search_read         = searching[channel] && !fetch[channel];
+    assign fetch_next[channel] = fetch_pointer[channel] + {6'd0, fetch[channel]};
+    assign write_end[channel]  = write_pointer[channel] + {6'd0, write_accept[channel]};
 
     always_comb begin
       search_end_next = search_end - {6'd0, search_read};
-      if (cmd_valid && !cmd_all) begin
-        search_end_next = write_pointer[channel] + {6'd0, write_accept[channel]};
+      if (pass_start) begin
+        search_end_next = write_end[channel];
+      end
+    end
+
+    // a row is in a slot's range when it was written before the slot's command
+    always_comb begin
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        search_range_next[slot] = slot_valid[slot]
+                                  && (search_end - fetch_pointer[channel] - 7'd1 < slot_left[slot][channel]);
+        fetch_range_next[slot]  = (slot_valid[slot] && slot_left[slot][channel] != 7'd0) || slot_new[slot];
       end
     end
 
@@ -155,24 +245,34 @@
       if (!rst_n) begin
         searching[channel]      <= 1'b0;
         search_pending[channel] <= 1'b0;
-        fetch_checked[channel]  <= 1'b0;
         search_end              <= 7'd0;
+        fetch_range             <= '0;
       end else begin
         search_end              <= search_end_next;
-        searching[channel]      <= (searching[channel] || (cmd_valid && !cmd_all))
-                                   && (fetch_pointer_next != search_end_next);
+        searching[channel]      <= (searching[channel] || pass_start)
+                                   && (fetch_next[channel] != search_end_next);
         search_pending[channel] <= search_read;
-        fetch_checked[channel]  <= fetch[channel] && (searching[channel] || (cmd_valid && !cmd_all));
+        fetch_range             <= fetch[channel] ? fetch_range_next : '0;
       end
     end
 
     always_ff @(posedge clk) begin
       if (search_read) begin
-        search_row <= search_end[5:0] - 6'd1;
+        search_row   <= search_end[5:0] - 6'd1;
+        search_range <= search_range_next;
       end
     end
 
-    assign search_hit = search_pending[channel] && read_data[channel][63:56] == search_port;
+    always_comb begin
+      search_hit  = 1'b0;
+      fetch_match = 1'b0;
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        if (read_data[channel][63:56] == slot_port[slot]) begin
+          search_hit  = search_hit || (search_pending[channel] && search_range[slot]);
+          fetch_match = fetch_match || fetch_range[slot];
+        end
+      end
+    end
 
     cbr_regfile_64x64 u_store (
       .scan_en (scan_en),
@@ -197,12 +297,14 @@
         held[channel]          <= 7'd0;
         full[channel]          <= 1'b0;
         fetch_pending[channel] <= 1'b0;
+        pop_pointer[channel]   <= 7'd0;
       end else begin
         write_pointer[channel] <= write_pointer[channel] + {6'd0, write_accept[channel]};
-        fetch_pointer[channel] <= fetch_pointer_next;
+        fetch_pointer[channel] <= fetch_next[channel];
         held[channel]          <= held_next[channel];
         full[channel]          <= (held_next[channel] == 7'(DEPTH));
         fetch_pending[channel] <= fetch[channel];
+        pop_pointer[channel]   <= pop_pointer[channel] + {6'd0, pop[channel]};
       end
     end
 
@@ -250,7 +352,7 @@
 
     assign push_slot = queue_count[channel] - {1'b0, pop[channel]};
     assign push_late = fetch_late || (cmd_valid && (cmd_all || cmd_port == read_data[channel][63:56]))
-                       || (fetch_checked[channel] && read_data[channel][63:56] == search_port);
+                       || fetch_match;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -389,10 +491,118 @@
       end
     end
 
+    // marks of the old descriptors
+    // Every write marks the last descriptor of the other store that is in
+    // class 2 or 3, which is older than the new one, so a head stays older
+    // than every descriptor the other channel wrote while its mark is held.
+    // Writes that mark the same descriptor share the mark, and a write that
+    // finds no old descriptor counts as a mark already passed.
+    logic [6:0] over;
+    logic [6:0] stale;
+    logic [6:0] over_popped;
+    logic [6:0] stale_popped;
+    logic [6:0] over_next;
+    logic [6:0] stale_next;
+    logic [6:0] last_row;
+    logic       last_real;
+    logic       shares;
+    logic       consumed;
+    logic       released;
+    logic       reused;
+
+    // A quiet channel's count stands still, so once the other channel has
+    // passed it every descriptor of the channel is older than a new write.
+    always_ff @(posedge clk) begin
+      if (!rst_n || frame_valid[channel]) begin
+        overtaken[channel] <= 1'b0;
+      end else if (quiet[channel] && sfc_seen[OTHER]
+                   && current_sfc[OTHER][5:0] - current_sfc[channel][5:0] - 6'd1 < 6'd31) begin
+        overtaken[channel] <= 1'b1;
+      end
+    end
+
+    assign old_count[channel]    = (quiet[channel] && overtaken[channel]) ? held[channel]
+                                                                          : class_kept[2] + class_kept[3];
+    assign mark_row[channel]     = pop_pointer[channel] + old_count[channel] - 7'd1;
+    assign mark_real[channel]    = old_count[channel] != 7'd0;
+    assign mark_popping[channel] = pop[channel] && old_count[channel] == 7'd1;
+
+    assign shares = (held[channel] > {6'd0, pop[channel]}) && last_real == mark_real[OTHER]
+                    && (!mark_real[OTHER] || last_row == mark_row[OTHER]);
+    assign mark_new[channel] = write_accept[channel] && !shares;
+
+    // marks on this store's rows, placed by the other channel
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        marked[channel] <= '0;
+      end else begin
+        for (int row = 0; row < DEPTH; row++) begin
+          if (pop[channel] && pop_pointer[channel][5:0] == 6'(row)) begin
+            marked[channel][row] <= 1'b0;
+          end else if (mark_new[OTHER] && mark_real[channel] && !mark_popping[channel]
+                       && mark_row[channel][5:0] == 6'(row)) begin
+            marked[channel][row] <= 1'b1;
+          end
+        end
+      end
+    end
+
+    // marks of this channel's descriptors in the other store
+    // over counts the distinct marks of held descriptors that are passed, and
+    // stale the marks left by descriptors already released.
+    assign consumed = pop[OTHER] && marked[OTHER][pop_pointer[OTHER][5:0]];
+    assign released = pop[channel]
+                      && !(held[channel] >= 7'd2 && !fresh[channel][pop_pointer[channel][5:0] + 6'd1]);
+    // A new mark on the row of the last released one takes that stale mark.
+    assign reused   = mark_new[channel] && mark_real[OTHER] && !mark_popping[OTHER] && last_real
+                      && last_row == mark_row[OTHER];
+
+    always_comb begin
+      over_popped  = over + {6'd0, consumed && stale == 7'd0};
+      stale_popped = stale - {6'd0, consumed && stale != 7'd0};
+      over_next    = over_popped;
+      stale_next   = stale_popped;
+      if (released) begin
+        if (over_popped != 7'd0) begin
+          over_next = over_popped - 7'd1;
+        end else begin
+          stale_next = stale_popped + 7'd1;
+        end
+      end
+      if (mark_new[channel] && (!mark_real[OTHER] || mark_popping[OTHER])) begin
+        over_next = over_next + 7'd1;
+      end
+      if (reused) begin
+        stale_next = stale_next - 7'd1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        over      <= 7'd0;
+        stale     <= 7'd0;
+        last_real <= 1'b0;
+        last_row  <= 7'd0;
+      end else begin
+        over  <= over_next;
+        stale <= stale_next;
+        if (write_accept[channel]) begin
+          last_real <= mark_real[OTHER];
+          last_row  <= mark_row[OTHER];
+        end
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (write_accept[channel]) begin
+        fresh[channel][write_pointer[channel][5:0]] <= !shares;
+      end
+    end
+
+    assign over_count[channel] = over;
+
   end
 
-  assign search_busy = searching[0] || searching[1] || search_pending[0] || search_pending[1]
-                       || fetch_checked[0] || fetch_checked[1];
 
   // release rules
   logic       head_valid [2];
@@ -432,9 +642,9 @@
   end
 
   // choice between the channels
-  // The heads are ordered by their 10-bit superframe counts, which is exact
-  // within 511 superframes. A head of the last class is older than one of
-  // the first two whatever the distance, because the two counts lie within 31.
+  // A head is older than the other when the other's descriptor holds a mark
+  // not yet passed. Otherwise the two were written within two classes of
+  // each other, at most 95 superframes apart, and their 8-bit counts decide.
   logic [SFC_BITS-1:0] head_gap;
   logic       first_older;
   logic       second_older;
@@ -444,8 +654,8 @@
   logic       last_select;
 
   assign head_gap     = head_sfc[1] - head_sfc[0];
-  assign first_older  = head_class[0] == 2'd3 && !head_class[1][1];
-  assign second_older = head_class[1] == 2'd3 && !head_class[0][1];
+  assign first_older  = over_count[1] == 7'd0;
+  assign second_older = over_count[0] == 7'd0;
   assign older_one    = second_older || (!first_older && head_gap[SFC_BITS-1]);
   assign same_sfc     = !first_older && !second_older && head_gap == '0;
 
--- a/rtl/cbr_csr.sv
+++ b/rtl/cbr_csr.sv
@@ -53,7 +53,7 @@
   output logic        cmd_valid,
   output logic        cmd_all,
   output logic [7:0]  cmd_port,
-  input  logic        search_busy
+  input  logic        search_full
 );
 
   localparam int COUNTERS = 13;
@@ -155,24 +155,20 @@
     .q     (access_req_sync)
   );
 
-  // A CMD write is answered once the aligner has searched its stores, at the
-  // earliest two cycles after the command.
-  logic cmd_taken;
+  // A CMD write of one Port-ID waits here only while every slot of the
+  // aligner's invalidate list is taken.
+  logic access_take;
+
+  assign access_take = access_req_sync && !access_ack && !(access_cmd && !access_all && search_full);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       access_ack <= 1'b0;
       cmd_valid  <= 1'b0;
-      cmd_taken  <= 1'b0;
     end else begin
-      cmd_valid <= 1'b0;
-      if (access_req_sync && !access_ack && !cmd_taken) begin
-        access_ack <= !access_cmd;
-        cmd_valid  <= access_cmd;
-        cmd_taken  <= access_cmd;
-      end else if (cmd_taken && !cmd_valid && !search_busy) begin
+      cmd_valid <= access_take && access_cmd;
+      if (access_take) begin
         access_ack <= 1'b1;
-        cmd_taken  <= 1'b0;
       end else if (!access_req_sync && access_ack) begin
         access_ack <= 1'b0;
       end
@@ -180,7 +176,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (access_req_sync && !access_ack && !cmd_taken) begin
+    if (access_take) begin
       cmd_all  <= access_all;
       cmd_port <= access_port;
       if (access_index < 4'(COUNTERS)) begin
--- a/rtl/vicosa_cbr.sv
+++ b/rtl/vicosa_cbr.sv
@@ -435,7 +435,7 @@
   logic        release_valid;
   logic [63:0] release_desc;
   logic        release_late;
-  logic        search_busy;
+  logic        search_full;
   logic        in_ready;
   logic [6:0]  win_free;
 
@@ -460,7 +460,7 @@
     .cmd_valid         (cmd_valid),
     .cmd_all           (cmd_all),
     .cmd_port          (cmd_port),
-    .search_busy       (search_busy),
+    .search_full       (search_full),
     .win_free          (win_free),
     .in_ready          (in_ready),
     .out_valid         (release_valid),
@@ -768,7 +768,7 @@
     .cmd_valid            (cmd_valid),
     .cmd_all              (cmd_all),
     .cmd_port             (cmd_port),
-    .search_busy          (search_busy)
+    .search_full          (search_full)
   );
 
 endmodule
--- a/tb/vicosa_cbr_tb.sv
+++ b/tb/vicosa_cbr_tb.sv
@@ -3893,6 +3893,116 @@
     held_round(16'h00CD, 29, 480, 16, 1);
   endtask
 
+  localparam int APART_HELD = 36;
+  localparam int APART_QUIET = 547;
+  localparam int APART_SPLIT = 24;
+  localparam int APART_AGED = 100;
+
+  // Channel 1 lags channel 0 by one superframe. With eg_ready low, SDUs of
+  // one fragment of the held Port-ID and then one of the split Port-ID back
+  // up into channel 0's store. Channel 1 carries no fragment for 547
+  // superframes and then the split Port-ID's next numbers, which wait in its
+  // own store. After 100 more superframes both heads have waited past two
+  // turns and lie more than 511 superframes apart. They must still leave in
+  // superframe order, so nothing is lost, late or dropped for room.
+  task automatic test_stall_apart();
+    bit [15:0] held_port;
+    bit [15:0] split_port;
+    bit [31:0] committed_before;
+    bit [31:0] committed_stalled;
+    bit [31:0] no_room;
+    bit [31:0] loss;
+    bit [31:0] late;
+    XgemFrame frame;
+    int first_frame;
+    int stall_from;
+    int taken;
+    int delivered[2];
+    string label;
+    held_port = 16'h00CB;
+    split_port = 16'h00CA;
+    label = $sformatf("heads %0d superframes apart after a stall", APART_QUIET);
+    power_up();
+    frame_shape(100, 128, 0);
+    start_sources(1 * 128);
+    config_write(ADDR_LOSS_TIMEOUT, 400000);
+    config_write(ADDR_LEAD_FREE, 15);
+    prime(split_port, 0);
+    prime(held_port, 0);
+    drain("priming");
+    log_egress = 1;
+    egress_log.delete();
+    $display("[%0t] case: channel 1 one superframe behind, %0d SDUs of Port-ID %04h and one of %04h held on channel 0, %0d of %04h on channel 1 after %0d superframes without a fragment",
+             $time, APART_HELD, held_port, split_port, APART_SPLIT, split_port, APART_QUIET);
+    read_counter(ADDR_COMMITTED, committed_before);
+
+    first_frame = source[0].frame_index;
+    repeat (first_frame - source[1].frame_index) begin
+      frame = idle_frame(8);
+      frame.new_frame = 1;
+      source[1].pending.push_back(frame);
+    end
+
+    // channel 0
+    for (int sdu = 0; sdu <= APART_HELD; sdu++) begin
+      frame = make_frame(sdu < APART_HELD ? held_port : split_port, $urandom_range(60, 10), 1);
+      frame.new_frame = sdu == 0;
+      source[0].pending.push_back(frame);
+    end
+
+    // Channel 1 is numbered after channel 0's fragment of the split Port-ID,
+    // because make_frame keeps one count per Port-ID.
+    repeat (APART_QUIET) begin
+      frame = idle_frame(8);
+      frame.new_frame = 1;
+      source[1].pending.push_back(frame);
+    end
+    for (int sdu = 0; sdu < APART_SPLIT; sdu++) begin
+      frame = make_frame(split_port, $urandom_range(60, 10), 1);
+      frame.new_frame = sdu == 0;
+      source[1].pending.push_back(frame);
+    end
+
+    ready_mode = READY_LOW;
+    stall_from = source[0].frame_index;
+    wait_frame(first_frame + 4);
+    read_counter(ADDR_COMMITTED, committed_stalled);
+
+    // the window and the two insertion stages
+    taken = committed_stalled - committed_before + 16 + 2;
+    if (taken >= APART_HELD)
+      model.bench_fault($sformatf("%0d fragments committed behind the stalled egress, so the fragment of %04h may not wait in channel 0's store",
+                                  committed_stalled - committed_before, split_port));
+
+    wait_frame(first_frame + APART_QUIET + APART_AGED);
+    $display("[%0t] eg_ready low for %0d superframes, %0d fragments committed in it", $time,
+             source[0].frame_index - stall_from, committed_stalled - committed_before);
+    ready_percent = 80;
+    ready_mode = READY_RANDOM;
+    drain(label);
+    ready_mode = READY_HIGH;
+
+    read_counter(ADDR_NO_ROOM, no_room);
+    read_counter(ADDR_LOSS, loss);
+    read_counter(ADDR_LATE, late);
+    if (no_room != 0 || loss != 0 || late != 0)
+      fail($sformatf("%s: NO_ROOM %0d, LOSS %0d, LATE %0d, expected 0 each, so a store overflowed or the heads left out of superframe order",
+                     label, no_room, loss, late));
+    check_counters(label);
+    delivered = '{0, 0};
+    foreach (egress_log[i])
+      if (egress_log[i].last) begin
+        if (egress_log[i].port_id == held_port)
+          delivered[0]++;
+        else if (egress_log[i].port_id == split_port)
+          delivered[1]++;
+      end
+    if (delivered[0] != APART_HELD)
+      fail($sformatf("%s: %0d of %0d SDUs of Port-ID %04h left", label, delivered[0], APART_HELD, held_port));
+    if (delivered[1] != APART_SPLIT + 1)
+      fail($sformatf("%s: %0d of %0d SDUs of Port-ID %04h left", label, delivered[1], APART_SPLIT + 1, split_port));
+  endtask
+
   // MAX_SDU shorter than one 16-byte slot
   task automatic test_max_sdu_small();
     bit [15:0] port_id;
@@ -4068,7 +4178,7 @@
     if (stored < STORE_DEPTH + WINDOW_ENTRIES)
       model.bench_fault($sformatf("%0d fragments held, fewer than the window and a full store hold", stored));
 
-    limit = all ? 5 : 18;
+    limit = 4;
     timed_invalidate(other[7:0], all, waits);
     $display("[%0t] %s: CMD write answered after %0d wait states", $time, label, waits);
     if (waits > limit)
@@ -4277,7 +4387,7 @@
         ready_mode = READY_LOW;
       end
     join
-    limit = all ? 5 : 18;
+    limit = 4;
     if (waits > limit)
       fail($sformatf("%s: CMD write took %0d wait states, more than %0d", label, waits, limit));
 
@@ -4378,6 +4488,369 @@
              $time, writes[0], most[0], writes[1], most[1]);
   endtask
 
+  // CMD writes of one Port-ID each, back to back. The address phase of each
+  // write is driven in the data phase of the one before, so the slave takes
+  // it at the edge that ends that data phase. Each write returns the hclk
+  // cycles of its data phase with ahb_hreadyout low.
+  task automatic invalidate_burst(bit [7:0] indices[$], output int waits[$]);
+    bit ready_at_edge;
+    int count;
+    waits.delete();
+    forever begin
+      @(negedge hclk);
+      if (!ahb_lock)
+        break;
+    end
+    ahb_lock = 1;
+    ahb_hsel = 1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = ADDR_CMD;
+    ahb_hwrite = 1;
+    ahb_hsize = 3'd2;
+    do begin
+      ready_at_edge = ahb_hreadyout === 1'b1;
+      @(negedge hclk);
+    end while (!ready_at_edge);
+
+    foreach (indices[i]) begin
+      ahb_hwdata = indices[i];
+      if (i == indices.size() - 1) begin
+        ahb_hsel = 0;
+        ahb_htrans = 2'b00;
+        ahb_haddr = $urandom;
+        ahb_hwrite = $urandom;
+      end
+      count = 0;
+      while (ahb_hreadyout !== 1'b1 && count <= 64) begin
+        count++;
+        @(negedge hclk);
+      end
+      if (count > 64)
+        fail($sformatf("back-to-back CMD write %0d did not end within 64 hclk cycles", i));
+      else if (ahb_hresp === 1'b1)
+        fail($sformatf("back-to-back CMD write %0d of Port-ID %02h gave ERROR", i, indices[i]));
+      waits.push_back(count);
+      model.invalidate(indices[i]);
+      @(negedge hclk);
+    end
+    ahb_hwdata = $urandom;
+    ahb_lock = 0;
+  endtask
+
+  function automatic string wait_list(int waits[$]);
+    string text;
+    text = "";
+    foreach (waits[i])
+      text = $sformatf("%s %0d", text, waits[i]);
+    return text;
+  endfunction
+
+  localparam int WAIT_WRITES = 12;
+  localparam int WAIT_ALONE = 4;
+  localparam int WAIT_FOLLOWING = 5;
+
+  // With eg_ready low, channel 0's store holds fragments behind a full
+  // window while CMD writes of Port-IDs without traffic come, first each alone
+  // on the bus and then back to back. Every write must be answered within the
+  // wait states of an ordinary handshake access, and the held Port-ID must
+  // come out whole once eg_ready returns.
+  task automatic test_invalidate_wait();
+    bit [15:0] port_id;
+    bit [7:0] indices[$];
+    int waits[$];
+    int alone[$];
+    ReceivedSdu sent[$];
+    XgemFrame frame;
+    bit [31:0] committed_before;
+    bit [31:0] committed_stalled;
+    bit [31:0] no_room;
+    bit [31:0] late;
+    bit [31:0] loss;
+    string label;
+    int count;
+    int stored;
+    int waited;
+    power_up();
+    frame_shape(128, 136, 0);
+    start_sources(0);
+    port_id = 16'h00CC;
+    prime(port_id, 0);
+    drain("priming");
+    log_egress = 1;
+    egress_log.delete();
+    count = 52;
+    label = $sformatf("CMD writes while %0d SDUs of Port-ID %04h wait", count, port_id);
+    $display("[%0t] case: %0d CMD writes of one Port-ID alone and %0d back to back, %0d SDUs of Port-ID %04h behind the stalled egress",
+             $time, WAIT_WRITES, WAIT_WRITES, count, port_id);
+    read_counter(ADDR_COMMITTED, committed_before);
+
+    // held SDUs
+    ready_mode = READY_LOW;
+    for (int i = 0; i < count; i++) begin
+      frame = send(0, port_id, $urandom_range(60, 10), 1);
+      sent.push_back(sent_sdu(port_id));
+      add_bytes(sent[i], frame);
+    end
+    wait_sent();
+    cycles(200);
+
+    // each write alone
+    for (int i = 0; i < WAIT_WRITES; i++) begin
+      if (i > 0)
+        cycles($urandom_range(24, 5));
+      timed_invalidate(8'h40 + i[7:0], 0, waited);
+      alone.push_back(waited);
+      if (waited > WAIT_ALONE)
+        fail($sformatf("%s: CMD write %0d of Port-ID %02h alone held ahb_hreadyout low for %0d hclk cycles, limit %0d",
+                       label, i, 8'h40 + i[7:0], waited, WAIT_ALONE));
+    end
+    $display("[%0t] CMD writes alone, hclk cycles with ahb_hreadyout low:%s", $time, wait_list(alone));
+
+    // back to back
+    cycles(20);
+    for (int i = 0; i < WAIT_WRITES; i++)
+      indices.push_back(8'h50 + i[7:0]);
+    invalidate_burst(indices, waits);
+    foreach (waits[i])
+      if (waits[i] > WAIT_FOLLOWING)
+        fail($sformatf("%s: back-to-back CMD write %0d of Port-ID %02h held ahb_hreadyout low for %0d hclk cycles, limit %0d",
+                       label, i, indices[i], waits[i], WAIT_FOLLOWING));
+    $display("[%0t] CMD writes back to back, hclk cycles with ahb_hreadyout low:%s", $time, wait_list(waits));
+
+    // Nothing commits while eg_ready is low, so the count read after the
+    // writes tells how many fragments the store held through them. The
+    // window, the two insertion stages and three prefetched heads hold the
+    // others.
+    read_counter(ADDR_COMMITTED, committed_stalled);
+    stored = count - (committed_stalled - committed_before) - 16 - 2 - 3;
+    if (stored < 16)
+      model.bench_fault($sformatf("%0d fragments committed behind the stalled egress, so only about %0d waited in channel 0's store",
+                                  committed_stalled - committed_before, stored));
+    $display("[%0t] %0d fragments committed and about %0d held in channel 0's store during the writes", $time,
+             committed_stalled - committed_before, stored);
+    cycles(40);
+    ready_mode = READY_HIGH;
+    drain(label);
+    read_counter(ADDR_NO_ROOM, no_room);
+    read_counter(ADDR_LATE, late);
+    read_counter(ADDR_LOSS, loss);
+    if (no_room != 0 || late != 0 || loss != 0)
+      fail($sformatf("%s: NO_ROOM %0d, LATE %0d, LOSS %0d, expected 0 each", label, no_room, late, loss));
+    expect_sdus(port_id, sent, label);
+    check_counters(label);
+  endtask
+
+  // Invalidates that share the search slots: a store held full of
+  // one-fragment SDUs of 24 Port-IDs, then one CMD write of each, back to
+  // back. A pass then searches about 61 rows, so that at the grade's period
+  // as at the nominal one five slots are taken at once and a first
+  // invalidate lands in the fifth. Only the SDUs committed ahead of the
+  // writes may leave; the last ones sent may be dropped for room, and every
+  // other one is late.
+  localparam int SLOT_PORTS = 24;
+  localparam int SLOT_SDUS = 4;
+
+  task automatic test_invalidate_slots();
+    bit [15:0] ports[SLOT_PORTS];
+    bit [7:0] indices[$];
+    int waits[$];
+    int order[$];
+    ReceivedSdu held[$];
+    ReceivedSdu expected[$];
+    XgemFrame frame;
+    bit [31:0] committed_before;
+    bit [31:0] committed_stalled;
+    bit [31:0] late_before;
+    bit [31:0] late_after;
+    bit [31:0] no_room_before;
+    bit [31:0] no_room_after;
+    string label;
+    int committed;
+    int dropped;
+    int late;
+    power_up();
+    frame_shape(128, 136, 0);
+    start_sources(0);
+    config_write(ADDR_CTRL, 1);
+    foreach (ports[p]) begin
+      ports[p] = 16'h0068 + p[15:0];
+      prime(ports[p], 0);
+    end
+    drain("priming");
+    log_egress = 1;
+    egress_log.delete();
+    label = $sformatf("%0d SDUs of %0d Port-IDs held, a CMD write of each back to back", SLOT_PORTS * SLOT_SDUS,
+                      SLOT_PORTS);
+    $display("[%0t] case: %s", $time, label);
+    foreach (ports[p])
+      model.unchecked[ports[p][7:0]] = 1;
+    read_counter(ADDR_COMMITTED, committed_before);
+    read_counter(ADDR_LATE, late_before);
+    read_counter(ADDR_NO_ROOM, no_room_before);
+    ready_mode = READY_LOW;
+
+    // held SDUs, round robin
+    for (int sdu = 0; sdu < SLOT_SDUS; sdu++)
+      foreach (ports[p]) begin
+        frame = send(0, ports[p], $urandom_range(60, 10), 1);
+        held.push_back(sent_sdu(ports[p]));
+        add_bytes(held[held.size() - 1], frame);
+        order.push_back(p);
+      end
+    wait_sent();
+    cycles(200);
+    read_counter(ADDR_COMMITTED, committed_stalled);
+    committed = committed_stalled - committed_before;
+
+    // one write of each Port-ID
+    foreach (ports[p])
+      indices.push_back(ports[p][7:0]);
+    invalidate_burst(indices, waits);
+    foreach (waits[i])
+      if (waits[i] > WAIT_FOLLOWING)
+        fail($sformatf("%s: back-to-back CMD write %0d of Port-ID %02h held ahb_hreadyout low for %0d hclk cycles, limit %0d",
+                       label, i, indices[i], waits[i], WAIT_FOLLOWING));
+    $display("[%0t] %0d SDUs committed ahead of the writes, hclk cycles with ahb_hreadyout low:%s", $time, committed,
+             wait_list(waits));
+    cycles(40);
+    ready_mode = READY_HIGH;
+    drain(label);
+
+    // The committed SDUs leave in the order sent, the rest are late. The
+    // SDUs stand in one queue, since the simulator that sign-off runs makes
+    // an array of queues into one.
+    foreach (ports[p]) begin
+      expected.delete();
+      for (int i = 0; i < committed && i < order.size(); i++)
+        if (order[i] == p)
+          expected.push_back(held[i]);
+      expect_sdus(ports[p], expected, $sformatf("%s: SDUs of Port-ID %04h", label, ports[p]));
+    end
+    read_counter(ADDR_LATE, late_after);
+    read_counter(ADDR_NO_ROOM, no_room_after);
+    dropped = no_room_after - no_room_before;
+    if (dropped > 8)
+      fail($sformatf("%s: %0d SDUs dropped for room, expected at most 8", label, dropped));
+    late = SLOT_PORTS * SLOT_SDUS - committed - dropped;
+    if (late_after - late_before != late)
+      fail($sformatf("%s: LATE rose by %0d, expected %0d", label, late_after - late_before, late));
+    model.committed += committed + dropped;
+    model.missing[OPTIONAL_ROOM] += dropped;
+    model.late += late;
+    foreach (ports[p])
+      model.unchecked[ports[p][7:0]] = 0;
+    check_counters(label);
+  endtask
+
+  // A CMD invalidate whose slot outlives every row written before it. One
+  // channel runs FLOW_SKEW superframes behind the other, so the leading
+  // channel's store holds about 50 descriptors of one Port-ID, which every
+  // search pass reads, while the lagging channel carries short SDUs of
+  // another Port-ID that are fetched as they come. In each round zero to
+  // three CMD writes of Port-IDs without traffic start passes and queue
+  // more, and the last write, of a Port-ID that has been quiet since its
+  // priming, takes the first, second or third slot and waits for a later
+  // pass. Its new flow is sent on the lagging channel as the write ends, so
+  // that channel fetches every row written before the write, and then the
+  // new fragments, while the slot is still pending. They are judged as
+  // usual: the first is dropped and the SDUs after it leave whole. The case
+  // runs with each channel lagging in turn.
+  localparam int FLOW_SKEW = 18;
+  localparam int FLOW_ROUNDS = 4;
+  localparam int FLOW_SDUS = 6;
+
+  bit flow_feeding;
+
+  // two short one-fragment SDUs on a channel about every 24 cycles
+  task automatic feed_channel(int ch, bit [15:0] port_id);
+    while (flow_feeding) begin
+      if (source[ch].pending.size() == 0)
+        repeat (2)
+          void'(send(ch, port_id, $urandom_range(12, 5), 1));
+      cycles(24);
+    end
+  endtask
+
+  task automatic flowing_case(int lag);
+    bit [15:0] held_port;
+    bit [15:0] busy_port;
+    bit [15:0] port_id;
+    bit [15:0] base;
+    bit [7:0] indices[$];
+    int waits[$];
+    XgemFrame frame;
+    int first_frame;
+    int delivered;
+    string label;
+    power_up();
+    frame_shape(100, 128, 0);
+    base = $urandom;
+    source[1 - lag].start(d2_slot + 2, base, 0);
+    source[lag].start(d2_slot + 2 + FLOW_SKEW * 128, base, 0);
+    config_write(ADDR_LEAD_FREE, 63);
+    held_port = 16'h00B0;
+    busy_port = 16'h00B1;
+    prime(held_port, 1 - lag);
+    prime(busy_port, lag);
+    for (int round = 0; round < FLOW_ROUNDS; round++)
+      prime(16'h00B2 + round[15:0], lag);
+    drain("priming");
+    log_egress = 1;
+    egress_log.delete();
+    label = $sformatf("invalidates while channel %0d flows", lag);
+    $display("[%0t] case: channel %0d %0d superframes behind channel %0d, %0d rounds of CMD writes back to back, the last of a Port-ID whose new flow follows on channel %0d",
+             $time, lag, FLOW_SKEW, 1 - lag, FLOW_ROUNDS, lag);
+
+    // three SDUs of the held Port-ID in each of the leading channel's superframes
+    first_frame = source[1 - lag].frame_index;
+    for (int count = 0; count < 60; count++)
+      for (int i = 0; i < 3; i++) begin
+        frame = send(1 - lag, held_port, $urandom_range(16, 5), 1);
+        frame.new_frame = i == 0;
+      end
+    flow_feeding = 1;
+    fork
+      feed_channel(lag, busy_port);
+    join_none
+    while (source[1 - lag].frame_index <= first_frame + FLOW_SKEW + 6)
+      cycles(16);
+
+    for (int round = 0; round < FLOW_ROUNDS; round++) begin
+      port_id = 16'h00B2 + round[15:0];
+      indices.delete();
+      for (int i = 0; i < round; i++)
+        indices.push_back(8'h40 + 8'(4 * round + i));
+      indices.push_back(port_id[7:0]);
+      invalidate_burst(indices, waits);
+      foreach (waits[i])
+        if (waits[i] > WAIT_FOLLOWING)
+          fail($sformatf("%s, round %0d: back-to-back CMD write %0d held ahb_hreadyout low for %0d hclk cycles, limit %0d",
+                         label, round, i, waits[i], WAIT_FOLLOWING));
+      // the new flow: its first fragment is dropped, the SDUs after it leave
+      for (int i = 0; i <= FLOW_SDUS; i++)
+        void'(send(lag, port_id, $urandom_range(12, 5), 1));
+      cycles(1200 + $urandom_range(255, 0));
+    end
+    flow_feeding = 0;
+    drain(label);
+    check_counters(label);
+    for (int round = 0; round < FLOW_ROUNDS; round++) begin
+      port_id = 16'h00B2 + round[15:0];
+      delivered = 0;
+      foreach (egress_log[i])
+        if (egress_log[i].port_id == port_id && egress_log[i].last)
+          delivered++;
+      if (delivered != FLOW_SDUS)
+        fail($sformatf("%s, round %0d: %0d of the %0d SDUs of Port-ID %04h sent after its CMD write left", label,
+                       round, delivered, FLOW_SDUS, port_id));
+    end
+  endtask
+
+  task automatic test_invalidate_flowing();
+    flowing_case(1);
+    flowing_case(0);
+  endtask
+
   // run selection
   initial begin
     clk_root = 0;
@@ -4513,8 +4986,12 @@
         "invalidate_repeat": test_invalidate_repeat();
         "stall_held": test_stall_held();
         "stall_held_long": test_stall_held_long();
+        "stall_apart": test_stall_apart();
         "invalidate_full": test_invalidate_full();
         "invalidate_random": test_invalidate_random();
+        "invalidate_wait": test_invalidate_wait();
+        "invalidate_slots": test_invalidate_slots();
+        "invalidate_flowing": test_invalidate_flowing();
         default: fail($sformatf("unknown test %s", current_test));
       endcase
       if (tests.size() > 1)
