Release 3.1: fragments accepted before a CMD invalidate of their Port-ID
leave as late drops, and the aligner orders its heads by superframe.

* Each invalidate toggles the Port-ID's epoch bit in the expected table,
  and every descriptor takes its Port-ID's epoch into the store at its
  write, in the bit that the store's single channel leaves free. At I1 a
  fragment with an old epoch is late.
  Fragments in I1, in I2 and in the window at the invalidate are marked by
  their Port-ID, and no fragment commits in that cycle.
* A Port-ID invalidated again while the stores still hold fragments from
  before its earlier invalidate joins a barrier set. The aligner counts the
  descriptors it held at the barrier, and those of a Port-ID in the set are
  late as well. The epoch and set bits are clock gated by sixteen Port-IDs
  and load only at an invalidate, the set's close and reset.
* A loss search whose Port-ID is invalidated leaves the table and the window
  as they are. No waiting slot of an invalid Port-ID is left, so the
  clean-up behind a first fragment and the restart of an unknown Port-ID in
  a loss go.
* Each channel counts its held descriptors in four age classes of 32
  superframes, and the head whose epoch and low five superframe bits are
  older goes first.

The testbench gets a run of each case (invalidate_ahead, invalidate_stored,
stall_skewed). invalidate_waiting expects every waiting fragment to leave as
late, the model's invalidate turns the Port-ID's waiting fragments into late
ones, a later test of a chained run clears the unchecked Port-IDs and draws
from a seed of its own.
--- a/rtl/cbr_aligner.sv
+++ b/rtl/cbr_aligner.sv
@@ -5,18 +5,24 @@
 // when the other channel has reached S, has gone quiet or is disabled, or is
 // empty while the window has room to spare. Of two releasable heads the older
 // superframe goes first, otherwise the channels alternate. Descriptors carry
-// only 6 bits of S, so each channel also counts its descriptors by age class
-// to tell a head that has waited 32 superframes or more from a new one.
+// only 6 bits of S, so each channel also counts its descriptors in four age
+// classes of 32 superframes, which place each head's superframe against the
+// other channel's.
 
 module cbr_aligner (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
 
+  // The writers' channel bit gives way to the epoch in the store.
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        st_we0,
   input  logic [63:0] st_wdata0,
+  input  logic        st_stamp0,
   input  logic        st_we1,
   input  logic [63:0] st_wdata1,
+  input  logic        st_stamp1,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic        st_full0,
   output logic        st_full1,
   output logic        store_full_any,
@@ -37,7 +43,12 @@
   input  logic [6:0]  win_free,
   input  logic        in_ready,
   output logic        out_valid,
-  output logic [63:0] out_desc
+  output logic [63:0] out_desc,
+  output logic        out_stamp,
+  output logic        out_before,
+
+  input  logic        barrier_load,
+  output logic        barrier_pending
 );
 
   localparam int DEPTH    = 64;
@@ -49,10 +60,12 @@
   logic        frame_valid [2];
   logic [5:0]  frame_sfc   [2];
 
+  // The store keeps the Port-ID's invalidate epoch in the channel bit, since
+  // each store holds one channel and the aligner puts the bit back.
   assign store_we[0]    = st_we0;
   assign store_we[1]    = st_we1;
-  assign store_wdata[0] = st_wdata0;
-  assign store_wdata[1] = st_wdata1;
+  assign store_wdata[0] = {st_wdata0[63:15], st_stamp0, st_wdata0[13:0]};
+  assign store_wdata[1] = {st_wdata1[63:15], st_stamp1, st_wdata1[13:0]};
   assign frame_valid[0] = sfc_valid0;
   assign frame_valid[1] = sfc_valid1;
   assign frame_sfc[0]   = sfc0[5:0];
@@ -73,10 +86,23 @@
 
   logic [5:0]  current_sfc [2];
   logic        sfc_seen [2];
-  logic        head_old [2];
+  logic [1:0]  head_class [2];
+  logic [6:0]  before_count [2];
   logic [19:0] quiet_cycles [2];
   logic        quiet [2];
 
+  // class of the oldest held descriptor
+  function automatic logic [1:0] oldest_class(logic [6:0] count [4]);
+    if (count[3] != 7'd0) begin
+      return 2'd3;
+    end else if (count[2] != 7'd0) begin
+      return 2'd2;
+    end else if (count[1] != 7'd0) begin
+      return 2'd1;
+    end
+    return 2'd0;
+  endfunction
+
   // descriptor stores
   for (genvar channel = 0; channel < 2; channel++) begin : g_channel
 
@@ -171,61 +197,77 @@
 
     // age classes of the held descriptors
     // A class turns over each time the channel's count crosses a multiple of
-    // 32. Recent descriptors were written since the last turn, previous ones
-    // in the 32 superframes before it, and stale ones earlier still, so a
-    // stale one is at least 33 superframes behind its channel and every other
-    // one at most 63. The oldest class gives up a descriptor at each pop.
+    // 32. Class k holds the descriptors written k turns ago and the last class
+    // every older one, so a head of class k is of the 32-superframe epoch k
+    // below its channel's. The oldest class gives up a descriptor at each pop.
     logic       epoch_turn;
-    logic [6:0] recent_count;
-    logic [6:0] previous_count;
-    logic [6:0] stale_count;
-    logic [6:0] recent_left;
-    logic [6:0] previous_left;
-    logic [6:0] stale_left;
-    logic [6:0] recent_next;
-    logic [6:0] previous_next;
-    logic [6:0] stale_next;
+    logic [6:0] class_count [4];
+    logic [6:0] class_kept [4];
+    logic [6:0] class_popped [4];
+    logic [1:0] class_kept_head;
+    logic [1:0] class_popped_head;
 
     assign epoch_turn = frame_valid[channel] && sfc_seen[channel]
                         && (frame_sfc[channel][5] != current_sfc[channel][5]);
 
+    // The counts after this cycle are formed both without and with a pop,
+    // so that the pop, late in the cycle, only selects between them.
     always_comb begin
-      recent_left   = recent_count;
-      previous_left = previous_count;
-      stale_left    = stale_count;
-      if (pop[channel]) begin
-        if (stale_count != 7'd0) begin
-          stale_left = stale_count - 7'd1;
-        end else if (previous_count != 7'd0) begin
-          previous_left = previous_count - 7'd1;
-        end else begin
-          recent_left = recent_count - 7'd1;
-        end
+      logic [6:0] left [4];
+
+      left = class_count;
+      if (class_count[3] != 7'd0) begin
+        left[3] = class_count[3] - 7'd1;
+      end else if (class_count[2] != 7'd0) begin
+        left[2] = class_count[2] - 7'd1;
+      end else if (class_count[1] != 7'd0) begin
+        left[1] = class_count[1] - 7'd1;
+      end else begin
+        left[0] = class_count[0] - 7'd1;
       end
 
       // A descriptor written with the frame start is of the new superframe.
       if (epoch_turn) begin
-        stale_next    = stale_left + previous_left;
-        previous_next = recent_left;
-        recent_next   = {6'd0, write_accept[channel]};
+        class_kept[3]   = class_count[3] + class_count[2];
+        class_kept[2]   = class_count[1];
+        class_kept[1]   = class_count[0];
+        class_kept[0]   = {6'd0, write_accept[channel]};
+        class_popped[3] = left[3] + left[2];
+        class_popped[2] = left[1];
+        class_popped[1] = left[0];
+        class_popped[0] = {6'd0, write_accept[channel]};
       end else begin
-        stale_next    = stale_left;
-        previous_next = previous_left;
-        recent_next   = recent_left + {6'd0, write_accept[channel]};
+        class_kept      = class_count;
+        class_kept[0]   = class_count[0] + {6'd0, write_accept[channel]};
+        class_popped    = left;
+        class_popped[0] = left[0] + {6'd0, write_accept[channel]};
       end
     end
 
+    assign class_kept_head   = oldest_class(class_kept);
+    assign class_popped_head = oldest_class(class_popped);
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        recent_count      <= 7'd0;
-        previous_count    <= 7'd0;
-        stale_count       <= 7'd0;
-        head_old[channel] <= 1'b0;
+        class_count         <= '{default: 7'd0};
+        head_class[channel] <= 2'd0;
+      end else if (pop[channel]) begin
+        class_count         <= class_popped;
+        head_class[channel] <= class_popped_head;
       end else begin
-        recent_count      <= recent_next;
-        previous_count    <= previous_next;
-        stale_count       <= stale_next;
-        head_old[channel] <= stale_next != 7'd0;
+        class_count         <= class_kept;
+        head_class[channel] <= class_kept_head;
+      end
+    end
+
+    // descriptors held at the last invalidate barrier
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        before_count[channel] <= 7'd0;
+      end else if (barrier_load) begin
+        before_count[channel] <= held_next[channel];
+      end else if (pop[channel] && before_count[channel] != 7'd0) begin
+        before_count[channel] <= before_count[channel] - 7'd1;
       end
     end
 
@@ -259,7 +301,7 @@
     assign distance             = current_sfc[OTHER] - head_sfc[channel];
     assign lag                  = current_sfc[channel] - head_sfc[channel];
     assign lead                 = current_sfc[OTHER] - current_sfc[channel];
-    assign far[channel]         = head_old[channel] || (lag >= 6'd32);
+    assign far[channel]         = head_class[channel][1] || (lag >= 6'd32);
     assign reached[channel]     = sfc_seen[OTHER]
                                   && ((distance < 6'd32) || (lead < 6'd32) || far[channel]);
     assign other_gone[channel]  = !cfg_ch_enable[OTHER] || quiet[OTHER];
@@ -269,32 +311,47 @@
   end
 
   // choice between the channels
-  logic [5:0] age;
+  // Head c lies in the 32-superframe epoch E(c) - k(c), with E its channel's
+  // count over 32 and k its class. The two counts lie within 31, so E(1) and
+  // E(0) differ by at most one, in the direction of the counts' 6-bit
+  // difference when their bit 5 differs. The epoch difference of the heads
+  // and then their low five bits order them by superframe.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [5:0] count_lead;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [1:0] epoch_lead;
+  logic [3:0] epoch_gap;
+  logic       older_one;
+  logic       same_sfc;
   logic       select;
   logic       last_select;
 
-  assign age = head_sfc[1] - head_sfc[0];
+  assign count_lead = current_sfc[1] - current_sfc[0];
+  assign epoch_lead = current_sfc[1][5] == current_sfc[0][5] ? 2'd0 : {count_lead[5], 1'b1};
+  assign epoch_gap  = {{2{epoch_lead[1]}}, epoch_lead} - {2'd0, head_class[1]} + {2'd0, head_class[0]};
+  assign older_one  = epoch_gap[3] || (epoch_gap == 4'd0 && head_sfc[1][4:0] < head_sfc[0][4:0]);
+  assign same_sfc   = epoch_gap == 4'd0 && head_sfc[1][4:0] == head_sfc[0][4:0];
 
-  // A head 32 or more behind its channel goes ahead of one that is not,
-  // because the 6-bit age of the two can wrap.
   always_comb begin
     if (releasable[0] && releasable[1]) begin
-      if (far[0] != far[1]) begin
-        select = far[1];
-      end else if (age == 6'd0) begin
+      if (same_sfc) begin
         select = !last_select;
       end else begin
-        select = age[5];
+        select = older_one;
       end
     end else begin
       select = releasable[1];
     end
   end
 
-  assign out_valid = (releasable[0] || releasable[1]) && in_ready;
-  assign out_desc  = queue[select][0];
-  assign pop[0]    = out_valid && !select;
-  assign pop[1]    = out_valid && select;
+  assign out_valid  = (releasable[0] || releasable[1]) && in_ready;
+  assign out_desc   = {queue[select][0][63:15], select, queue[select][0][13:0]};
+  assign out_stamp  = queue[select][0][14];
+  assign out_before = before_count[select] != 7'd0;
+  assign pop[0]     = out_valid && !select;
+  assign pop[1]     = out_valid && select;
+
+  assign barrier_pending = before_count[0] != 7'd0 || before_count[1] != 7'd0;
 
   // channel 0 wins the first tie after reset
   always_ff @(posedge clk) begin
--- a/rtl/cbr_merge.sv
+++ b/rtl/cbr_merge.sv
@@ -4,9 +4,9 @@
 // an event, and the successor matrix makes the next fragment of its Port-ID
 // in order with no arithmetic in the loop. When the oldest waiting slot has
 // waited too long, or the window is stuck, a loss skips its Port-ID ahead to
-// the nearest waiting fragment. Waiting fragments that fall behind the
-// expected number, after a first fragment or in a loss search, leave as late
-// drops.
+// the nearest waiting fragment, and its waiting fragments behind the
+// expected number leave as late drops. So does every fragment accepted
+// before a CMD invalidate of its Port-ID.
 
 module cbr_merge #(
   parameter int WINDOW = 32
@@ -17,6 +17,8 @@
 
   input  logic        in_valid,
   input  logic [63:0] in_desc,
+  input  logic        in_stamp,
+  input  logic        in_before,
   output logic        in_ready,
   output logic [6:0]  win_free,
 
@@ -28,6 +30,13 @@
   input  logic        cmd_all,
   input  logic [7:0]  cmd_port,
 
+  input  logic [7:0]  stamp_port0,
+  output logic        stamp0,
+  input  logic [7:0]  stamp_port1,
+  output logic        stamp1,
+  output logic        barrier_load,
+  input  logic        barrier_pending,
+
   input  logic        queue_room,
   output logic        ev_valid,
   output logic [1:0]  ev_kind,
@@ -84,7 +93,6 @@
 
   // Loss search results
   logic [7:0]        loss_port;
-  logic [15:0]       loss_own_seq;
   logic [WINDOW-1:0] loss_slot;
   logic [SCAN_BITS-1:0] scan_index;
   logic              loss_emit;
@@ -94,12 +102,13 @@
   logic [WINDOW-1:0] loss_mark;
   logic [WINDOW-1:0] loss_drop;
   logic [WINDOW-1:0] behind_slot;
+  logic              loss_cancel;
+  logic              cancelled;
 
   // Slots turned into late drops, and all in-order marks outside the commit
   logic [WINDOW-1:0] drop_mark;
   logic [WINDOW-1:0] order_mark;
   logic [15:0]       chosen_seq;
-  logic              base_known;
 
   // Stage I1
 
@@ -108,9 +117,18 @@
   logic [7:0]  i1_port;
   logic [15:0] i1_seq;
   logic [39:0] i1_rest;
+  logic        i1_stamp;
+  logic        i1_before;
+  logic        i1_stale;
 
   assign accept = in_valid && in_ready;
 
+  // Fragments inside the engine at an invalidate are marked by their Port-ID.
+  // Those still in the aligner show it by their epoch at I1.
+  logic hit_in;
+
+  assign hit_in = cmd_valid && (cmd_all || cmd_port == in_desc[63:56]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       i1_valid <= 1'b0;
@@ -132,12 +150,17 @@
     i1_port <= in_desc[63:56];
     i1_seq <= in_desc[55:40];
     i1_rest <= in_desc[39:0];
+    i1_stamp <= in_stamp;
+    i1_before <= in_before;
+    i1_stale <= hit_in;
   end
 
   // Expected table, read by I1 and by the loss search
   logic [7:0]  table_port;
   logic        table_known;
   logic [15:0] table_expected;
+  logic        table_epoch;
+  logic        table_barrier;
 
   assign table_port = (loss_state == LOSS_SCAN) ? loss_port : i1_port;
 
@@ -154,7 +177,15 @@
     .write_expected(set_valid ? set_seq : step_seq + 16'd1),
     .clear_valid   (cmd_valid),
     .clear_all     (cmd_all),
-    .clear_port    (cmd_port)
+    .clear_port    (cmd_port),
+    .read_epoch    (table_epoch),
+    .read_barrier  (table_barrier),
+    .stamp_port0   (stamp_port0),
+    .stamp0        (stamp0),
+    .stamp_port1   (stamp_port1),
+    .stamp1        (stamp1),
+    .barrier_load  (barrier_load),
+    .barrier_pending (barrier_pending)
   );
 
   // Stage I2
@@ -167,6 +198,12 @@
   logic [39:0] i2_rest;
   logic        i2_known;
   logic [15:0] i2_expected;
+  logic        i2_stale;
+  logic        hit_i1;
+  logic        hit_i2;
+
+  assign hit_i1 = cmd_valid && (cmd_all || cmd_port == i1_port);
+  assign hit_i2 = cmd_valid && (cmd_all || cmd_port == i2_port);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -193,6 +230,8 @@
     i2_rest <= i1_rest;
     i2_known <= table_known;
     i2_expected <= table_expected;
+    i2_stale <= i1_stale || hit_i1 || i1_stamp != table_epoch
+                || (i1_before && table_barrier);
   end
 
   // Decision against the table as it stands after this cycle's writes. A
@@ -228,13 +267,15 @@
     end
   end
 
+  logic stale;
   logic fresh;
   logic on_time;
   logic late;
 
-  assign fresh = i2_valid && !known_now;
-  assign on_time = i2_valid && known_now && in_step;
-  assign late = i2_valid && known_now && !in_step && behind;
+  assign stale = i2_stale || hit_i2;
+  assign fresh = i2_valid && !stale && !known_now;
+  assign on_time = i2_valid && !stale && known_now && in_step;
+  assign late = i2_valid && (stale || (known_now && !in_step && behind));
 
   // Links of the new fragment. Two fragments with the same Port-ID and
   // sequence number are both kept and both delivered, and the later commit
@@ -275,8 +316,10 @@
   logic              insert_in_order;
 
   // A first fragment in I2 writes the table in the next cycle. No commit is
-  // made in this cycle, so that the table never takes two writes at once.
-  assign commit_enable = queue_room && loss_state == LOSS_IDLE && !(i2_valid && !i2_known);
+  // made in this cycle, so that the table never takes two writes at once, and
+  // none in the cycle of an invalidate, which turns the Port-ID's slots into
+  // drops.
+  assign commit_enable = queue_room && loss_state == LOSS_IDLE && !(i2_valid && !i2_known) && !cmd_valid;
 
   always_comb begin
     for (int i = 0; i < WINDOW; i++) begin
@@ -294,7 +337,7 @@
   end
 
   // A fragment whose predecessor commits in this very cycle is in order at once
-  assign takeover = (predecessor & commit) != '0;
+  assign takeover = !stale && (predecessor & commit) != '0;
 
   // A late fragment takes a slot as a drop entry that is in order from the
   // start. Its event then leaves through the commit pick and waits for queue
@@ -355,9 +398,6 @@
         entry_first[i] <= fresh;
         entry_drop[i] <= late;
       end else begin
-        if (loss_done && !base_known && loss_slot[i]) begin
-          entry_first[i] <= 1'b1;
-        end
         if (drop_mark[i]) begin
           entry_drop[i] <= 1'b1;
         end
@@ -560,14 +600,11 @@
   logic [15:0]       best_seq;
   logic [SLOT_BITS-1:0] best_index;
   logic [7:0]        oldest_port;
-  logic [15:0]       oldest_seq;
 
   always_comb begin
     oldest_port = '0;
-    oldest_seq = '0;
     for (int i = 0; i < WINDOW; i++) begin
       oldest_port = oldest_port | ({8{loss_slot[i]}} & entry_port[i]);
-      oldest_seq = oldest_seq | ({16{loss_slot[i]}} & entry_seq[i]);
     end
   end
 
@@ -603,6 +640,21 @@
     end
   end
 
+  // An invalidate of the Port-ID during the search leaves the table and the
+  // window as they are, since its waiting fragments have turned into drops.
+  logic hit_oldest;
+
+  assign hit_oldest = cmd_valid && (cmd_all || cmd_port == oldest_port);
+  assign cancelled = loss_cancel || hit_oldest;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || loss_state == LOSS_IDLE) begin
+      loss_cancel <= 1'b0;
+    end else if (hit_oldest) begin
+      loss_cancel <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     case (loss_state)
       LOSS_IDLE: begin
@@ -610,7 +662,6 @@
       end
       LOSS_DRAIN: begin
         loss_port <= oldest_port;
-        loss_own_seq <= oldest_seq;
         scan_index <= '0;
         probe_valid <= 1'b0;
         rank_valid <= 1'b0;
@@ -619,7 +670,6 @@
       end
       LOSS_SCAN: begin
         if (scan_index == '0) begin
-          base_known <= table_known;
           base_expected <= table_expected;
         end
 
@@ -660,17 +710,16 @@
     endcase
   end
 
-  // Apply the skip. An unknown Port-ID simply restarts at the oldest slot.
-  // Slots of a known Port-ID behind its expected number leave as late drops.
+  // Apply the skip. Slots of the Port-ID behind its expected number leave as
+  // late drops. The Port-ID is valid here, since its slots wait and an
+  // invalidate turns them into drops and cancels the search.
   logic [WINDOW-1:0] chosen_slot;
-  logic              use_best;
 
-  assign use_best = base_known && best_found;
-  assign chosen_seq = use_best ? best_seq : loss_own_seq;
+  assign chosen_seq = best_seq;
 
   always_comb begin
     for (int i = 0; i < WINDOW; i++) begin
-      chosen_slot[i] = use_best ? best_index == SLOT_BITS'(i) : !base_known && loss_slot[i];
+      chosen_slot[i] = best_found && best_index == SLOT_BITS'(i);
     end
   end
 
@@ -678,37 +727,23 @@
   // above was a cycle late. The loss then only marks it in order, without an
   // event, so that reassembly truncates nothing. With nothing ahead of the
   // expected number there is nothing to skip to either.
-  assign skip_needed = !base_known || (best_found && best_distance != '0);
-  assign loss_done = loss_state == LOSS_APPLY && (queue_room || !skip_needed);
-  assign loss_emit = loss_done && skip_needed;
-  assign loss_set = loss_done && (!base_known || best_found);
-  assign loss_mark = loss_done ? chosen_slot : '0;
-  assign loss_drop = loss_done && base_known ? behind_slot & waiting : '0;
-
-  // Clean-up behind a first fragment
-  // A first fragment, or the restart of an unknown Port-ID, sets the expected
-  // number, and slots of that Port-ID still waiting behind it would never be
-  // in order. The cycle after the table write compares every waiting slot
-  // with it, and the cycle after that turns the ones behind into late drops.
-  // Both stages are off the commit loop, and a slot that has gone in order
-  // meanwhile is left alone.
-  logic              clean_valid;
-  logic [WINDOW-1:0] clean_slot;
+  assign skip_needed = best_found && best_distance != '0;
+  assign loss_done = loss_state == LOSS_APPLY && (queue_room || !skip_needed || cancelled);
+  assign loss_emit = loss_done && skip_needed && !cancelled;
+  assign loss_set = loss_done && !cancelled && best_found;
+  assign loss_mark = loss_done && !cancelled ? chosen_slot : '0;
+  assign loss_drop = loss_done && !cancelled ? behind_slot & waiting : '0;
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      clean_valid <= 1'b0;
-      clean_slot <= '0;
-    end else begin
-      clean_valid <= fresh || (loss_done && !base_known);
-      for (int i = 0; i < WINDOW; i++) begin
-        clean_slot[i] <= clean_valid && waiting[i] && entry_port[i] == set_port
-                         && (entry_seq[i] - set_seq) >= 16'h8000;
-      end
+  // every slot of an invalidated Port-ID, in order or waiting
+  logic [WINDOW-1:0] flush_slot;
+
+  always_comb begin
+    for (int i = 0; i < WINDOW; i++) begin
+      flush_slot[i] = entry_valid[i] && cmd_valid && (cmd_all || cmd_port == entry_port[i]);
     end
   end
 
-  assign drop_mark = loss_drop | (clean_slot & waiting);
+  assign drop_mark = loss_drop | flush_slot;
   assign order_mark = loss_mark | drop_mark;
 
   // Table set writes: a first fragment, or the skip of a loss
--- a/rtl/cbr_merge_table.sv
+++ b/rtl/cbr_merge_table.sv
@@ -1,4 +1,10 @@
-// Expected sequence number and valid bit of every Port-ID
+// Expected sequence number, valid bit and invalidate epoch of every Port-ID.
+// Each invalidate toggles the Port-ID's epoch bit, which every descriptor
+// takes at its store write, so a fragment accepted before the invalidate
+// shows an old epoch. A Port-ID invalidated again while the stores still
+// hold fragments from before an earlier invalidate has two epochs back in
+// flight, so it joins the barrier set, whose fragments held at the barrier
+// are late as well.
 
 module cbr_merge_table (
   input  logic        clk,
@@ -16,7 +22,17 @@
 
   input  logic        clear_valid,
   input  logic        clear_all,
-  input  logic [7:0]  clear_port
+  input  logic [7:0]  clear_port,
+
+  output logic        read_epoch,
+  output logic        read_barrier,
+  input  logic [7:0]  stamp_port0,
+  output logic        stamp0,
+  input  logic [7:0]  stamp_port1,
+  output logic        stamp1,
+
+  output logic        barrier_load,
+  input  logic        barrier_pending
 );
 
   logic [255:0]       known;
@@ -42,6 +58,47 @@
     end
   end
 
+  // barrier set
+  // A barrier opens at an invalidate with none open, and is moved to the
+  // present when a Port-ID already in the set is invalidated again. It closes
+  // once the aligner holds no descriptor from before it.
+  logic [255:0] epoch;
+  logic [255:0] barrier;
+  logic         barrier_open;
+  logic         repeated;
+  logic         barrier_close;
+
+  assign repeated      = (barrier & clear_hot) != '0;
+  assign barrier_load  = clear_valid && (!barrier_open || repeated);
+  assign barrier_close = barrier_open && !barrier_pending && !clear_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      barrier_open <= 1'b0;
+    end else begin
+      barrier_open <= (barrier_open && !barrier_close) || clear_valid;
+    end
+  end
+
+  // set bits, clock gated by sixteen Port-IDs
+  for (genvar g = 0; g < 16; g++) begin : g_barrier
+    logic        group_clk;
+    logic [15:0] bits;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (clear_valid || barrier_close || !rst_n),
+      .test_enable (scan_en),
+      .clk_out     (group_clk)
+    );
+
+    always_ff @(posedge group_clk) begin
+      bits <= rst_n && !barrier_close ? bits | clear_hot[16*g +: 16] : '0;
+    end
+
+    assign barrier[16*g +: 16] = bits;
+  end
+
   // expected number, clock gated per Port-ID
   for (genvar p = 0; p < 256; p++) begin : g_port
     logic        port_clk;
@@ -61,6 +118,30 @@
     assign expected[p] = value;
   end
 
+  // epoch bits, clock gated by sixteen Port-IDs
+  for (genvar g = 0; g < 16; g++) begin : g_epoch
+    logic        group_clk;
+    logic [15:0] bits;
+
+    cbr_clock_gate u_gate (
+      .clk_in      (clk),
+      .enable      (clear_valid || !rst_n),
+      .test_enable (scan_en),
+      .clk_out     (group_clk)
+    );
+
+    always_ff @(posedge group_clk) begin
+      bits <= rst_n ? bits ^ clear_hot[16*g +: 16] : '0;
+    end
+
+    assign epoch[16*g +: 16] = bits;
+  end
+
+  assign read_epoch   = epoch[read_port];
+  assign read_barrier = barrier[read_port];
+  assign stamp0       = epoch[stamp_port0];
+  assign stamp1       = epoch[stamp_port1];
+
   // Read through the write of this cycle
   always_comb begin
     read_known = known[read_port];
--- a/rtl/vicosa_cbr.sv
+++ b/rtl/vicosa_cbr.sv
@@ -434,8 +434,14 @@
   logic        store_full_any;
   logic        release_valid;
   logic [63:0] release_desc;
+  logic        release_stamp;
+  logic        release_before;
   logic        in_ready;
   logic [6:0]  win_free;
+  logic        st_stamp0;
+  logic        st_stamp1;
+  logic        barrier_load;
+  logic        barrier_pending;
 
   cbr_aligner u_aligner (
     .clk               (clk_root_g),
@@ -443,8 +449,10 @@
     .scan_en           (scan_en),
     .st_we0            (st_we0),
     .st_wdata0         (st_wdata0),
+    .st_stamp0         (st_stamp0),
     .st_we1            (st_we1),
     .st_wdata1         (st_wdata1),
+    .st_stamp1         (st_stamp1),
     .st_full0          (st_full0),
     .st_full1          (st_full1),
     .store_full_any    (store_full_any),
@@ -458,7 +466,11 @@
     .win_free          (win_free),
     .in_ready          (in_ready),
     .out_valid         (release_valid),
-    .out_desc          (release_desc)
+    .out_desc          (release_desc),
+    .out_stamp         (release_stamp),
+    .out_before        (release_before),
+    .barrier_load      (barrier_load),
+    .barrier_pending   (barrier_pending)
   );
 
   // sequence merge engine
@@ -479,6 +491,8 @@
     .scan_en          (scan_en),
     .in_valid         (release_valid),
     .in_desc          (release_desc),
+    .in_stamp         (release_stamp),
+    .in_before        (release_before),
     .in_ready         (in_ready),
     .win_free         (win_free),
     .cfg_loss_timeout (cfg_loss_timeout),
@@ -487,6 +501,12 @@
     .cmd_valid        (cmd_valid),
     .cmd_all          (cmd_all),
     .cmd_port         (cmd_port),
+    .stamp_port0      (st_wdata0[63:56]),
+    .stamp0           (st_stamp0),
+    .stamp_port1      (st_wdata1[63:56]),
+    .stamp1           (st_stamp1),
+    .barrier_load     (barrier_load),
+    .barrier_pending  (barrier_pending),
     .queue_room       (queue_room),
     .ev_valid         (commit_valid),
     .ev_kind          (commit_kind),
--- a/tb/cbr_ref_model.sv
+++ b/tb/cbr_ref_model.sv
@@ -351,16 +351,6 @@
         state.first_cycle = now;
         state.first_channel = fragment.channel;
         fragment.first = 1;
-
-        // waiting fragments that the first one leaves behind are late
-        for (int i = state.waiting.size() - 1; i >= 0; i--) begin
-          distance = state.waiting[i].seq - state.expected;
-          if (distance[15]) begin
-            late++;
-            total_waiting--;
-            state.waiting.delete(i);
-          end
-        end
       end else if (now - state.first_cycle < PRIME_GUARD && fragment.channel != state.first_channel) begin
         bench_fault($sformatf("Port-ID %04h has two first fragments on both channels", fragment.port_id));
       end
@@ -470,8 +460,13 @@
       commit_chain(state);
     endfunction
 
+    // Fragments taken before an invalidate never commit after it, so those
+    // that wait leave as late at once.
     function void invalidate(int index);
       contexts[index].valid = 0;
+      late += contexts[index].waiting.size();
+      total_waiting -= contexts[index].waiting.size();
+      contexts[index].waiting.delete();
     endfunction
 
     // reassembly
--- a/tb/vicosa_cbr_tb.sv
+++ b/tb/vicosa_cbr_tb.sv
@@ -1122,6 +1122,8 @@
     drain("end of the earlier test");
     log_egress = 0;
     egress_log.delete();
+    for (int i = 0; i < 256; i++)
+      model.unchecked[i] = 0;
     datapath_reset_assert();
     @(posedge hclk);
     #1;
@@ -3054,8 +3056,8 @@
   endtask
 
   // Fragments wait behind a missing one when their Port-ID is invalidated.
-  // Those that the first fragment after the invalidate leaves behind the
-  // expected number are late. Those ahead of it still commit in order.
+  // They must all leave as late, whatever number the first fragment after
+  // the invalidate has, and none of them may come out after it.
   task automatic test_invalidate_waiting();
     bit [15:0] port_id;
     bit [15:0] second;
@@ -3111,8 +3113,11 @@
     drain("invalidate with fragments waiting");
     expect_sdus(port_id, sent, "waiting fragments behind the expected number after an invalidate");
 
-    // With e expected, e + 1, e + 3, e + 4 and e + 5 wait. The first fragment
-    // after the invalidate is e + 2, so e + 1 is late and e + 3 is next.
+    // With e expected, e + 1, e + 3, e + 4 and e + 5 wait, and the first
+    // fragment after the invalidate is e + 2. Every waiting fragment leaves as
+    // late, even those that follow e + 2, so e + 6 and e + 7 wait for e + 3
+    // until LOSS_TIMEOUT and are dropped after the loss. Only the SDUs sent
+    // after that come out.
     $display("[%0t] case: CMD invalidate of Port-ID %04h, waiting fragments on both sides of the first one", $time,
              second);
     sent.delete();
@@ -3121,13 +3126,9 @@
     frame = make_frame_seq(second, 50, 1, base + 16'd1);
     frame.mark = 1;
     source[0].pending.push_back(frame);
-    sent.push_back(sent_sdu(second));
     for (int i = 3; i <= 5; i++) begin
       frame = make_frame_seq(second, $urandom_range(120, 10), i != 3, base + i[15:0]);
       source[0].pending.push_back(frame);
-      if (i == 5)
-        sent.push_back(sent_sdu(second));
-      add_bytes(sent[i == 5 ? 1 : 0], frame);
     end
     wait_sent();
     waiting_from = mark_capture[0];
@@ -3135,11 +3136,9 @@
     command_invalidate(second[7:0], 0);
     frame = make_frame_seq(second, 30, 1, base + 16'd2);
     source[0].pending.push_back(frame);
-    sent.push_back(sent_sdu(second));
     for (int i = 6; i <= 7; i++) begin
       frame = make_frame_seq(second, $urandom_range(120, 10), i == 7, base + i[15:0]);
       source[0].pending.push_back(frame);
-      add_bytes(sent[2], frame);
     end
     next_seq[second] = base + 16'd8;
     wait_sent();
@@ -3147,6 +3146,14 @@
       model.bench_fault("traffic after the invalidate not sent well inside LOSS_TIMEOUT of fragment e + 1");
     while (root_edges < waiting_from + 3 * 1000)
       cycles(16);
+
+    // SDUs e + 8 to e + 9 and e + 10 after the loss
+    sent.push_back(sent_sdu(second));
+    sent.push_back(sent_sdu(second));
+    for (int i = 8; i <= 10; i++) begin
+      frame = send(0, second, $urandom_range(120, 10), i != 8);
+      add_bytes(sent[i == 10 ? 1 : 0], frame);
+    end
     drain("invalidate with fragments on both sides");
     expect_sdus(second, sent, "waiting fragments around the first one after an invalidate");
     check_counters("invalidate waiting");
@@ -3222,6 +3229,191 @@
     end
   endtask
 
+  // The Port-ID is invalidated, alone or with every Port-ID after the served
+  // base moves to that of the new flow.
+  task automatic restart_port_id(bit [15:0] port_id, bit [15:0] next_port);
+    if (next_port == port_id) begin
+      command_invalidate(port_id[7:0], 0);
+    end else begin
+      config_write(ADDR_PORT_BASE, {24'h0, next_port[15:8]});
+      command_invalidate(0, 1);
+    end
+  endtask
+
+  // Fragments 2 to 4 wait for 1 when the Port-ID is invalidated, and its new
+  // flow pauses for three LOSS_TIMEOUTs halfway. The waiting fragments must
+  // leave as late without moving the expected number, so every SDU of the new
+  // flow after its first comes out, and nothing sent before the invalidate.
+  task automatic invalidate_ahead(bit [15:0] port_id, bit [15:0] next_port, bit [15:0] restart);
+    ReceivedSdu sent[$];
+    XgemFrame frame;
+    longint waiting_from;
+    int parts;
+    $display("[%0t] case: CMD invalidate with fragments 2 to 4 of Port-ID %04h waiting, new flow on %04h from %0d",
+             $time, port_id, next_port, restart);
+    egress_log.delete();
+    skip_seq(port_id);
+    mark_capture[0] = -1;
+    for (int i = 2; i <= 4; i++) begin
+      frame = send(0, port_id, $urandom_range(120, 40), i == 4);
+      frame.mark = i == 2;
+    end
+    wait_sent();
+    waiting_from = mark_capture[0];
+    cycles(40);
+    restart_port_id(port_id, next_port);
+
+    // the first SDU is dropped, then six SDUs, the pause and six more
+    next_seq[next_port] = restart;
+    void'(send(0, next_port, $urandom_range(120, 10), 1));
+    for (int sdu = 0; sdu < 12; sdu++) begin
+      if (sdu == 6) begin
+        wait_sent();
+        if (waiting_from < 0 || root_edges > waiting_from + config_value[ADDR_LOSS_TIMEOUT] - 300)
+          model.bench_fault("new flow not sent well inside LOSS_TIMEOUT of fragment 2");
+        cycles(3 * config_value[ADDR_LOSS_TIMEOUT]);
+      end
+      sent.push_back(sent_sdu(next_port));
+      parts = $urandom_range(3, 1);
+      for (int part = 0; part < parts; part++) begin
+        frame = send(0, next_port, $urandom_range(120, 10), part == parts - 1);
+        add_bytes(sent[sdu], frame);
+      end
+    end
+    drain("invalidate ahead of the new flow");
+    expect_sdus(next_port, sent, "new flow after an invalidate with fragments waiting ahead of it");
+    check_counters($sformatf("invalidate ahead, new flow on %04h", next_port));
+  endtask
+
+  task automatic test_invalidate_ahead();
+    power_up();
+    frame_shape(128, 136, 0);
+    start_sources(0);
+    config_write(ADDR_CTRL, 1);
+    config_write(ADDR_LOSS_TIMEOUT, 988);
+    next_seq[16'h0034] = 0;
+    next_seq[16'h0035] = 0;
+    prime(16'h0034, 0);
+    prime(16'h0035, 0);
+    drain("priming");
+    log_egress = 1;
+    invalidate_ahead(16'h0034, 16'h0034, 16'd40449);
+    invalidate_ahead(16'h0035, 16'hCC35, 16'd35541);
+  endtask
+
+  // With the egress stalled, 33 SDUs of one fragment fill the window and
+  // channel 0's descriptor store when the Port-ID is invalidated. The old
+  // SDUs that leave must be the first ones sent, ahead of the new flow, which
+  // must come out from its second SDU on. Which old SDUs commit in time
+  // depends on the pipeline, so the model skips the Port-ID and its counts
+  // are added from the egress log.
+  task automatic invalidate_stored(bit [15:0] port_id, bit [15:0] next_port, bit [15:0] restart);
+    ReceivedSdu old[$];
+    ReceivedSdu sent[$];
+    ReceivedSdu seen[$];
+    ReceivedSdu expected[$];
+    XgemFrame frame;
+    string label;
+    int parts;
+    int fragments;
+    int first_parts;
+    int kept;
+    int newer;
+    int misplaced;
+    label = $sformatf("invalidate with fragments stored, new flow on %04h", next_port);
+    $display("[%0t] case: CMD invalidate with 33 SDUs of Port-ID %04h behind the stalled egress, new flow on %04h from %0d",
+             $time, port_id, next_port, restart);
+    egress_log.delete();
+    model.unchecked[port_id[7:0]] = 1;
+    ready_mode = READY_LOW;
+    for (int i = 0; i < 33; i++) begin
+      old.push_back(sent_sdu(port_id));
+      frame = send(0, port_id, $urandom_range(60, 10), 1);
+      add_bytes(old[i], frame);
+    end
+    wait_sent();
+    cycles(40);
+    restart_port_id(port_id, next_port);
+
+    // eight SDUs, the first of them dropped
+    next_seq[next_port] = restart;
+    fragments = 0;
+    for (int sdu = 0; sdu < 8; sdu++) begin
+      parts = $urandom_range(3, 1);
+      if (sdu == 0)
+        first_parts = parts;
+      else
+        sent.push_back(sent_sdu(next_port));
+      for (int part = 0; part < parts; part++) begin
+        frame = send(0, next_port, $urandom_range(120, 10), part == parts - 1);
+        if (sdu > 0)
+          add_bytes(sent[sdu - 1], frame);
+      end
+      fragments += parts;
+    end
+    wait_sent();
+    cycles(200);
+    ready_percent = 80;
+    ready_mode = READY_RANDOM;
+    drain(label);
+    ready_mode = READY_HIGH;
+
+    // old SDUs only as a prefix of those sent, ahead of every new one
+    logged_sdus(port_id[7:0], label, seen);
+    kept = 0;
+    while (kept < seen.size() && kept < old.size() && same_bytes(seen[kept].bytes, old[kept].bytes))
+      kept++;
+    newer = 0;
+    misplaced = 0;
+    for (int i = kept; i < seen.size(); i++) begin
+      foreach (sent[j])
+        if (same_bytes(seen[i].bytes, sent[j].bytes)) begin
+          newer++;
+          break;
+        end
+      foreach (old[j])
+        if (same_bytes(seen[i].bytes, old[j].bytes)) begin
+          if (misplaced == 0)
+            fail($sformatf("%s: SDU %0d sent before the invalidate left at cycle %0d, after %0d of the new flow and %0d older ones",
+                           label, j + 1, seen[i].end_cycle, newer, kept));
+          misplaced++;
+          break;
+        end
+    end
+    if (misplaced > 0)
+      fail($sformatf("%s: %0d SDUs sent before the invalidate left out of order", label, misplaced));
+    $display("[%0t] %0d of the 33 SDUs sent before the invalidate left ahead of the new flow", $time, kept);
+    for (int i = 0; i < kept; i++)
+      expected.push_back(old[i]);
+    foreach (sent[i])
+      expected.push_back(sent[i]);
+    expect_sdus(next_port, expected, label);
+
+    // The old fragments either committed before the invalidate or left as
+    // late. The new flow commits whole, and its first SDU is dropped.
+    model.committed += kept + fragments;
+    model.late += old.size() - kept;
+    model.dropped += first_parts;
+    model.unchecked[port_id[7:0]] = 0;
+    check_counters(label);
+  endtask
+
+  task automatic test_invalidate_stored();
+    power_up();
+    frame_shape(128, 136, 0);
+    start_sources(0);
+    config_write(ADDR_CTRL, 1);
+    config_write(ADDR_LOSS_TIMEOUT, 963);
+    next_seq[16'h003A] = 0;
+    next_seq[16'h003B] = 0;
+    prime(16'h003A, 0);
+    prime(16'h003B, 0);
+    drain("priming");
+    log_egress = 1;
+    invalidate_stored(16'h003A, 16'h003A, 16'd38529);
+    invalidate_stored(16'h003B, 16'hCC3B, 16'd45667);
+  endtask
+
   // Each channel starts frame index k of the source at the same slot, so
   // this returns just after frame k has started on both.
   task automatic wait_frame(int index);
@@ -3314,6 +3506,64 @@
     stall_round(flood, measured, 44);
   endtask
 
+  // Channel 1 sends each superframe count the given skew after channel 0, and
+  // one Port-ID is striped over both, one SDU of two fragments in each
+  // superframe. After 36 superframes eg_ready is low for the given stall
+  // while the traffic goes on. The heads must leave in superframe order after
+  // the stall too, so every SDU comes out whole, and nothing is lost, late or
+  // dropped for room.
+  task automatic skewed_round(bit [15:0] port_id, int skew, int stall);
+    XgemFrame frame;
+    int first_frame;
+    int delivered;
+    string label;
+    label = $sformatf("skew of %0d superframes, stall of %0d", skew, stall);
+    power_up();
+    frame_shape(100, 128, 0);
+    start_sources(skew * 128);
+    config_write(ADDR_LOSS_TIMEOUT, 400000);
+    config_write(ADDR_LEAD_FREE, 15);
+    prime(port_id, 0);
+    drain("priming");
+    log_egress = 1;
+    $display("[%0t] case: channel 1 %0d superframes behind channel 0, eg_ready low for %0d superframes", $time, skew,
+             stall);
+
+    // Channel 1's frames are held back by idle ones until it reaches the
+    // count of channel 0's next frame.
+    first_frame = source[0].frame_index;
+    repeat (first_frame - source[1].frame_index) begin
+      frame = idle_frame(8);
+      frame.new_frame = 1;
+      source[1].pending.push_back(frame);
+    end
+    for (int sdu = 0; sdu < 36 + 79; sdu++)
+      for (int part = 0; part < 2; part++) begin
+        frame = make_frame(port_id, $urandom_range(60, 10), part == 1);
+        frame.new_frame = 1;
+        source[part].pending.push_back(frame);
+      end
+    wait_frame(first_frame + 36);
+    ready_mode = READY_LOW;
+    wait_frame(first_frame + 36 + stall);
+    ready_mode = READY_HIGH;
+
+    // the scoreboard checks each SDU whole and in order
+    drain(label);
+    check_counters(label);
+    delivered = 0;
+    foreach (egress_log[i])
+      if (egress_log[i].port_id == port_id && egress_log[i].last)
+        delivered++;
+    if (delivered != 36 + 79)
+      fail($sformatf("%s: %0d of %0d SDUs left", label, delivered, 36 + 79));
+  endtask
+
+  task automatic test_stall_skewed();
+    skewed_round(16'h00C6, 28, 39);
+    skewed_round(16'h00C7, 30, 35);
+  endtask
+
   // MAX_SDU shorter than one 16-byte slot
   task automatic test_max_sdu_small();
     bit [15:0] port_id;
@@ -3464,8 +3714,12 @@
         rest = rest.substr(comma + 1, rest.len() - 1);
       end
     end
+    // Each later test of a run draws from a seed of its own, so a change in
+    // one test leaves the stimulus of the tests after it alone.
     foreach (tests[position]) begin
       current_test = tests[position];
+      if (position > 0)
+        void'($urandom(seed + 1000 * position));
       case (current_test)
         "workload": test_workload();
         "latency": test_latency();
@@ -3485,8 +3739,13 @@
         "invalidate_open": test_invalidate_open();
         "stall_long": test_stall_long();
         "max_sdu_small": test_max_sdu_small();
+        "invalidate_ahead": test_invalidate_ahead();
+        "invalidate_stored": test_invalidate_stored();
+        "stall_skewed": test_stall_skewed();
         default: fail($sformatf("unknown test %s", current_test));
       endcase
+      if (tests.size() > 1)
+        $display("[%0t] test %s done, %0d errors in the run so far", $time, current_test, model.errors);
     end
     $display("run %s ended at %0t, %0d clk_root cycles", test_name, $time, root_edges);
     finish_run();
