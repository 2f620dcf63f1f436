// Sequence merge engine. A released descriptor reads its Port-ID's expected
// sequence number in I1 and is judged in I2, then waits in one of WINDOW
// slots until it is in order. Every cycle the oldest in-order slot leaves as
// an event, and the successor matrix makes the next fragment of its Port-ID
// in order with no arithmetic in the loop. When the oldest waiting slot has
// waited too long, or the window is stuck, a loss skips its Port-ID ahead to
// the nearest waiting fragment.

module cbr_merge #(
  parameter int WINDOW = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  // Descriptor bits 7:0 are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        in_ready,
  output logic [6:0]  win_free,

  input  logic [19:0] cfg_loss_timeout,
  input  logic        store_full_any,
  input  logic        pool_low,

  input  logic        cmd_valid,
  input  logic        cmd_all,
  input  logic [7:0]  cmd_port,

  input  logic        queue_room,
  output logic        ev_valid,
  output logic [1:0]  ev_kind,
  output logic [63:0] ev_desc,
  output logic        ev_first,

  output logic        ev_late,
  output logic        ev_loss,
  output logic        ev_committed
);

  localparam int SLOT_BITS = $clog2(WINDOW);
  localparam int SCAN_BITS = $clog2(WINDOW + 1);

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd1;
  localparam logic [1:0] KIND_LOSS = 2'd2;

  typedef enum logic [1:0] {
    LOSS_IDLE,
    LOSS_DRAIN,
    LOSS_SCAN,
    LOSS_APPLY
  } loss_state_t;

  loss_state_t loss_state;

  // Window slots
  logic [WINDOW-1:0] entry_valid;
  logic [WINDOW-1:0] entry_in_order;
  logic [WINDOW-1:0] entry_drop;
  logic [WINDOW-1:0] entry_first;
  logic [WINDOW-1:0][7:0]  entry_port;
  logic [WINDOW-1:0][15:0] entry_seq;
  logic [WINDOW-1:0][31:0] entry_rest;

  // Row i, bit j: slot j is older than slot i
  logic [WINDOW-1:0][WINDOW-1:0] older;

  // Row i, bit j: slot i carries the Port-ID of slot j and its sequence + 1
  logic [WINDOW-1:0][WINDOW-1:0] follows;

  // Table writes of this cycle
  logic        set_valid;
  logic [7:0]  set_port;
  logic [15:0] set_seq;
  logic        step_valid;
  logic [7:0]  step_port;
  logic [15:0] step_seq;

  assign step_valid = ev_valid && ev_kind == KIND_COMMIT;
  assign step_port = ev_desc[63:56];
  assign step_seq = ev_desc[55:40];

  // Loss search results
  logic [7:0]        loss_port;
  logic [15:0]       loss_own_seq;
  logic [WINDOW-1:0] loss_slot;
  logic [SCAN_BITS-1:0] scan_index;
  logic              loss_emit;
  logic              loss_done;
  logic              skip_needed;
  logic [WINDOW-1:0] loss_mark;
  logic [15:0]       chosen_seq;
  logic              base_known;

  // Stage I1

  logic        accept;
  logic        i1_valid;
  logic [7:0]  i1_port;
  logic [15:0] i1_seq;
  logic [31:0] i1_rest;

  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      i1_port <= in_desc[63:56];
      i1_seq <= in_desc[55:40];
      i1_rest <= in_desc[39:8];
    end
  end

  // Expected table, read by I1 and by the loss search
  logic [7:0]  table_port;
  logic        table_known;
  logic [15:0] table_expected;

  assign table_port = (loss_state == LOSS_SCAN) ? loss_port : i1_port;

  cbr_merge_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_port     (table_port),
    .read_known    (table_known),
    .read_expected (table_expected),
    .write_valid   (set_valid || step_valid),
    .write_known   (set_valid),
    .write_port    (set_valid ? set_port : step_port),
    .write_expected(set_valid ? set_seq : step_seq + 16'd1),
    .clear_valid   (cmd_valid),
    .clear_all     (cmd_all),
    .clear_port    (cmd_port)
  );

  // Stage I2

  logic        i2_valid;
  logic [7:0]  i2_port;
  logic [15:0] i2_seq;
  logic [15:0] i2_seq_prev;
  logic [15:0] i2_seq_next;
  logic [31:0] i2_rest;
  logic        i2_known;
  logic [15:0] i2_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (i1_valid) begin
      i2_port <= i1_port;
      i2_seq <= i1_seq;
      i2_seq_prev <= i1_seq - 16'd1;
      i2_seq_next <= i1_seq + 16'd1;
      i2_rest <= i1_rest;
      i2_known <= table_known;
      i2_expected <= table_expected;
    end
  end

  // Decision against the table as it stands after this cycle's writes. A
  // commit step is compared as seq - 1 against the committed number, so no
  // incrementer sits in front of the comparators.
  logic        set_hit;
  logic        step_hit;
  logic        known_now;
  logic        behind_set;
  logic        behind_step;
  logic        behind_table;
  logic        in_step;
  logic        behind;

  assign set_hit = set_valid && set_port == i2_port;
  assign step_hit = step_valid && step_port == i2_port;
  assign known_now = set_hit || i2_known;

  assign behind_set = (i2_seq - set_seq) >= 16'h8000;
  assign behind_step = (i2_seq_prev - step_seq) >= 16'h8000;
  assign behind_table = (i2_seq - i2_expected) >= 16'h8000;

  always_comb begin
    if (set_hit) begin
      in_step = i2_seq == set_seq;
      behind = behind_set;
    end else if (step_hit) begin
      in_step = i2_seq_prev == step_seq;
      behind = behind_step;
    end else begin
      in_step = i2_seq == i2_expected;
      behind = behind_table;
    end
  end

  logic fresh;
  logic on_time;
  logic late;

  assign fresh = i2_valid && !known_now;
  assign on_time = i2_valid && known_now && in_step;
  assign late = i2_valid && known_now && !in_step && behind;

  // Links of the new fragment. Two fragments with the same Port-ID and
  // sequence number are both kept and both delivered, and the later commit
  // writes the table again, which can take the expected value back.
  logic [WINDOW-1:0] predecessor;
  logic [WINDOW-1:0] successor;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      predecessor[i] = entry_valid[i] && !entry_drop[i] && entry_port[i] == i2_port
                       && entry_seq[i] == i2_seq_prev;
      successor[i] = entry_valid[i] && !entry_drop[i] && entry_port[i] == i2_port
                     && entry_seq[i] == i2_seq_next;
    end
  end

  // Free slot, chosen a cycle ahead. Slots freed by the commit of that cycle
  // are not seen yet, but the window credit still leaves one free slot for
  // every fragment in I2.
  logic [WINDOW-1:0] insert_slot;
  logic [WINDOW-1:0] taken;

  assign taken = entry_valid | (i2_valid ? insert_slot : '0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      insert_slot[i] <= !taken[i] && ((~taken & ((WINDOW'(1) << i) - WINDOW'(1))) == '0);
    end
  end

  // Commit pick
  logic              commit_enable;
  logic [WINDOW-1:0] pick;
  logic [WINDOW-1:0] commit;
  logic              commit_any;
  logic [WINDOW-1:0] advance;
  logic              takeover;
  logic              insert_in_order;

  // A first fragment in I2 writes the table in the next cycle. No commit is
  // made in this cycle, so that the table never takes two writes at once.
  assign commit_enable = queue_room && loss_state == LOSS_IDLE && !(i2_valid && !i2_known);

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      pick[i] = entry_in_order[i] && ((entry_in_order & older[i]) == '0);
    end
  end

  assign commit = commit_enable ? pick : '0;
  assign commit_any = commit_enable && entry_in_order != '0;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      advance[i] = (follows[i] & commit) != '0;
    end
  end

  // A fragment whose predecessor commits in this very cycle is in order at once
  assign takeover = (predecessor & commit) != '0;

  // A late fragment takes a slot as a drop entry that is in order from the
  // start. Its event then leaves through the commit pick and waits for queue
  // room like any other, so only one event can leave per cycle.
  assign insert_in_order = fresh || on_time || late || takeover;

  // Slot state

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_in_order[i] <= 1'b0;
      end else begin
        entry_valid[i] <= (entry_valid[i] && !commit[i]) || (i2_valid && insert_slot[i]);
        entry_in_order[i] <= (entry_in_order[i] && !commit[i]) || (advance[i] && entry_valid[i])
                             || (i2_valid && insert_slot[i] && insert_in_order) || loss_mark[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (i2_valid && insert_slot[i]) begin
        entry_port[i] <= i2_port;
        entry_seq[i] <= i2_seq;
        entry_rest[i] <= i2_rest;
        entry_drop[i] <= late;
        entry_first[i] <= fresh;
      end else if (loss_done && !base_known && loss_slot[i]) begin
        entry_first[i] <= 1'b1;
      end
    end
  end

  // Age matrix
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int j = 0; j < WINDOW; j++) begin
        if (i2_valid && insert_slot[i]) begin
          older[i][j] <= entry_valid[j];
        end else if (i2_valid && insert_slot[j]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Successor matrix. The row of a free slot keeps stale bits, so a wake-up
  // above is taken only by a valid slot. A duplicate predecessor that commits
  // after its successor would else wake the free slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int j = 0; j < WINDOW; j++) begin
        if (i2_valid && insert_slot[i]) begin
          follows[i][j] <= predecessor[j] && !late;
        end else if (i2_valid && insert_slot[j]) begin
          follows[i][j] <= successor[i] && !late;
        end
      end
    end
  end

  // Events

  logic [7:0]  pick_port;
  logic [15:0] pick_seq;
  logic [31:0] pick_rest;
  logic        pick_drop;
  logic        pick_first;

  always_comb begin
    pick_port = '0;
    pick_seq = '0;
    pick_rest = '0;
    pick_drop = 1'b0;
    pick_first = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      pick_port = pick_port | ({8{pick[i]}} & entry_port[i]);
      pick_seq = pick_seq | ({16{pick[i]}} & entry_seq[i]);
      pick_rest = pick_rest | ({32{pick[i]}} & entry_rest[i]);
      pick_drop = pick_drop | (pick[i] & entry_drop[i]);
      pick_first = pick_first | (pick[i] & entry_first[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_committed <= 1'b0;
      ev_late <= 1'b0;
      ev_loss <= 1'b0;
    end else begin
      ev_valid <= commit_any || loss_emit;
      ev_committed <= commit_any && !pick_drop;
      ev_late <= commit_any && pick_drop;
      ev_loss <= loss_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (loss_emit) begin
      ev_kind <= KIND_LOSS;
      ev_desc[63:8] <= {loss_port, 48'd0};
      ev_first <= 1'b0;
    end else begin
      ev_kind <= pick_drop ? KIND_DROP : KIND_COMMIT;
      ev_desc[63:8] <= {pick_port, pick_seq, pick_rest};
      ev_first <= pick_first;
    end
  end

  assign ev_desc[7:0] = 8'd0;

  // Window credit, counting the fragments in I1 and I2
  logic [6:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 7'(WINDOW);
    end else begin
      credit <= credit - 7'(accept) + 7'(commit_any);
    end
  end

  assign win_free = credit;
  assign in_ready = credit != 7'd0 && loss_state == LOSS_IDLE;

  // Loss detection

  logic [19:0]       clock_count;
  logic [WINDOW-1:0][19:0] entry_stamp;
  logic [WINDOW-1:0] waiting;
  logic [WINDOW-1:0] oldest;
  logic              pressure;
  logic              loss_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_count <= '0;
    end else begin
      clock_count <= clock_count + 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (i2_valid && insert_slot[i]) begin
        entry_stamp[i] <= clock_count;
      end
    end
  end

  assign waiting = entry_valid & ~entry_in_order;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      oldest[i] = waiting[i] && ((waiting & older[i]) == '0);
    end
  end

  // Age of the oldest waiting slot, pipelined over three cycles. A slot that
  // is still waiting is still the oldest one, because a slot never goes back
  // from in order to waiting and new slots are younger.
  logic [WINDOW-1:0] watch_slot;
  logic [WINDOW-1:0] watch_slot_late;
  logic [WINDOW-1:0] watch_slot_last;
  logic [19:0]       watch_stamp;
  logic [7:0]        watch_port;
  logic              watch_expired;
  logic [WINDOW-1:0] watch_same_port;
  logic              watch_busy;
  logic              timed_out;

  always_ff @(posedge clk) begin
    watch_slot <= oldest;
    watch_slot_late <= watch_slot;
    watch_slot_last <= watch_slot_late;
  end

  logic [19:0] watch_stamp_next;
  logic [7:0]  watch_port_next;

  always_comb begin
    watch_stamp_next = '0;
    watch_port_next = '0;
    for (int i = 0; i < WINDOW; i++) begin
      watch_stamp_next = watch_stamp_next | ({20{watch_slot[i]}} & entry_stamp[i]);
      watch_port_next = watch_port_next | ({8{watch_slot[i]}} & entry_port[i]);
    end
  end

  always_ff @(posedge clk) begin
    watch_stamp <= watch_stamp_next;
    watch_port <= watch_port_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_expired <= 1'b0;
    end else begin
      watch_expired <= watch_slot_late != '0 && (clock_count - watch_stamp) >= cfg_loss_timeout;
    end
  end

  // While a fragment of the same Port-ID is in order the skip is put off,
  // since the chain behind it may still reach the waiting slot. The port match
  // is a cycle old. A slot filled in that cycle can be missed, and the search
  // then ends without an event (below).
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      watch_same_port[i] <= entry_port[i] == watch_port;
    end
  end

  assign watch_busy = (entry_in_order & watch_same_port) != '0;
  assign timed_out = watch_expired && (watch_slot_last & waiting) != '0 && !watch_busy;

  assign pressure = (&entry_valid) || store_full_any || pool_low;
  assign loss_request = timed_out || (entry_in_order == '0 && waiting != '0 && pressure);

  // Loss search

  logic              probe_valid;
  logic              probe_hit;
  logic [15:0]       probe_seq;
  logic [SLOT_BITS-1:0] probe_index;
  logic [15:0]       base_expected;
  logic              best_found;
  logic [15:0]       best_distance;
  logic [15:0]       best_seq;
  logic [SLOT_BITS-1:0] best_index;
  logic [15:0]       probe_distance;
  logic [7:0]        oldest_port;
  logic [15:0]       oldest_seq;

  always_comb begin
    oldest_port = '0;
    oldest_seq = '0;
    for (int i = 0; i < WINDOW; i++) begin
      oldest_port = oldest_port | ({8{loss_slot[i]}} & entry_port[i]);
      oldest_seq = oldest_seq | ({16{loss_slot[i]}} & entry_seq[i]);
    end
  end

  assign probe_distance = probe_seq - base_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_state <= LOSS_IDLE;
    end else begin
      case (loss_state)
        LOSS_IDLE: begin
          if (loss_request) begin
            loss_state <= LOSS_DRAIN;
          end
        end
        LOSS_DRAIN: begin
          if (!i1_valid && !i2_valid) begin
            loss_state <= loss_request ? LOSS_SCAN : LOSS_IDLE;
          end
        end
        LOSS_SCAN: begin
          if (scan_index == SCAN_BITS'(WINDOW)) begin
            loss_state <= LOSS_APPLY;
          end
        end
        default: begin
          if (loss_done) begin
            loss_state <= LOSS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (loss_state)
      LOSS_IDLE: begin
        loss_slot <= oldest;
      end
      LOSS_DRAIN: begin
        loss_port <= oldest_port;
        loss_own_seq <= oldest_seq;
        scan_index <= '0;
        probe_valid <= 1'b0;
        best_found <= 1'b0;
      end
      LOSS_SCAN: begin
        if (scan_index == '0) begin
          base_known <= table_known;
          base_expected <= table_expected;
        end

        // Probe one slot a cycle
        if (scan_index != SCAN_BITS'(WINDOW)) begin
          scan_index <= scan_index + SCAN_BITS'(1);
          probe_valid <= 1'b1;
          probe_hit <= entry_valid[scan_index[SLOT_BITS-1:0]] && !entry_drop[scan_index[SLOT_BITS-1:0]]
                       && entry_port[scan_index[SLOT_BITS-1:0]] == loss_port;
          probe_seq <= entry_seq[scan_index[SLOT_BITS-1:0]];
          probe_index <= scan_index[SLOT_BITS-1:0];
        end else begin
          probe_valid <= 1'b0;
        end

        // Keep the nearest one ahead
        if (probe_valid && probe_hit && (!best_found || probe_distance < best_distance)) begin
          best_found <= 1'b1;
          best_distance <= probe_distance;
          best_seq <= probe_seq;
          best_index <= probe_index;
        end
      end
      default: begin
      end
    endcase
  end

  // Apply the skip. An unknown Port-ID simply restarts at the oldest slot.
  logic [WINDOW-1:0] chosen_slot;
  logic              use_best;

  assign use_best = base_known && best_found;
  assign chosen_seq = use_best ? best_seq : loss_own_seq;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      chosen_slot[i] = use_best ? best_index == SLOT_BITS'(i) : loss_slot[i];
    end
  end

  // The expected fragment can already be in the window, when the port match
  // above was a cycle late or a Port-ID was invalidated while its fragments
  // waited. The loss then only marks it in order, without an event, so that
  // reassembly truncates nothing.
  assign skip_needed = !(use_best && best_distance == '0);
  assign loss_done = loss_state == LOSS_APPLY && (queue_room || !skip_needed);
  assign loss_emit = loss_done && skip_needed;
  assign loss_mark = loss_done ? chosen_slot : '0;

  // Table set writes: a first fragment, or the skip of a loss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= fresh || loss_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      set_port <= i2_port;
      set_seq <= i2_seq;
    end else if (loss_done) begin
      set_port <= loss_port;
      set_seq <= chosen_seq;
    end
  end

endmodule
