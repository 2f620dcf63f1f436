// Commit queue and reader. Events from the merge engine wait in an 8-entry
// queue, and the reader works through them one at a time: a commit reads its
// slots in order as the writer publishes them, a drop and an aborted fragment
// walk the link table once the writer has ended them, and a loss goes on to
// reassembly. The fragment's first block is held until the fragment is done,
// because its end and abort flags are read by that block number.

module cbr_reader (
  input  logic        clk,
  input  logic        rst_n,

  // merge engine
  input  logic        ev_valid,
  input  logic [1:0]  ev_kind,
  // Descriptor bits 55:40 (sequence), 13:0 (superframe count and zero) are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ev_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ev_first,
  output logic        queue_room,

  // block pool
  output logic [7:0]  rd_tag,
  input  logic        rd_end,
  input  logic        rd_abort,
  output logic [7:0]  rd_blk,
  input  logic [7:0]  rd_link,
  input  logic        rd_link_valid,
  output logic        free_valid,
  output logic [7:0]  free_blk,

  // writer publish
  input  logic        pub_valid0,
  input  logic [7:0]  pub_tag0,
  input  logic [9:0]  pub_count0,
  input  logic        pub_valid1,
  input  logic [7:0]  pub_tag1,
  input  logic [9:0]  pub_count1,

  // bank read
  output logic        rd_req,
  output logic [1:0]  rd_bank,
  output logic [7:0]  rd_row,

  // beats to reassembly
  output logic        bt_valid,
  output logic [1:0]  bt_kind,
  output logic [7:0]  bt_port,
  output logic [4:0]  bt_count,
  output logic        bt_first,
  output logic        bt_last,
  output logic        bt_lf,
  output logic        bt_new,
  output logic        bt_read,
  input  logic        bt_ready,

  // context look-ahead
  output logic        cur_ctx,
  output logic [7:0]  cur_port,
  output logic        cur_new,
  output logic        cur_load,
  output logic        next_ctx,
  output logic [7:0]  next_port,
  output logic        next_new
);

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_DROP = 2'd1;
  localparam logic [1:0] KIND_LOSS = 2'd2;

  localparam logic [1:0] BEAT_SLOT = 2'd0;
  localparam logic [1:0] BEAT_ABORT = 2'd1;
  localparam logic [1:0] BEAT_LOSS = 2'd2;

  localparam int QUEUE_DEPTH = 8;
  localparam int FREE_DEPTH = 4;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] port;
    logic [7:0] tag;
    logic [1:0] rot;
    logic       lf;
    logic       channel;
    logic       first;
    logic       empty;
    logic [9:0] last_slot;
    logic [4:0] last_bytes;
  } event_t;

  typedef enum logic [2:0] {
    READ,
    LOSS,
    WAIT_END,
    FREE_TAG,
    WALK
  } state_t;

  // event decode
  // The slot count and the bytes of the last slot are worked out once, on
  // the way into the queue, to keep the adder out of the reader's loop.
  event_t incoming;
  logic [13:0] pli;

  assign pli = ev_desc[39:26];

  always_comb begin
    incoming.kind       = ev_kind;
    incoming.port       = ev_desc[63:56];
    incoming.tag        = ev_desc[25:18];
    incoming.rot        = ev_desc[17:16];
    incoming.lf         = ev_desc[15];
    incoming.channel    = ev_desc[14];
    incoming.first      = ev_first;
    incoming.empty      = pli == 14'd0;
    incoming.last_slot  = pli[13:4] - 10'(pli[3:0] == 4'd0);
    incoming.last_bytes = pli[3:0] == 4'd0 ? 5'd16 : {1'b0, pli[3:0]};
  end

  // commit queue
  event_t     queue_mem [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  event_t     following;

  assign following = queue_count != 4'd0 ? queue_mem[queue_head] : incoming;

  // current event
  event_t     current;
  logic       current_valid;
  state_t     state;
  logic [9:0] slot;
  logic [7:0] block;
  logic [9:0] published;
  logic       started;
  logic       last;
  logic       crossing;

  // pool look-up, one cycle ahead
  // The flags and the link are read for the tag and block that we hold in
  // the next cycle and used from registers. While a fragment holds its
  // blocks, its flags and links only go from unset to set, so a value one
  // cycle old can only delay us.
  logic       end_seen;
  logic       abort_seen;
  logic [7:0] link;
  logic       link_valid;

  always_ff @(posedge clk) begin
    end_seen   <= rd_end;
    abort_seen <= rd_abort;
    link       <= rd_link;
    link_valid <= rd_link_valid;
  end

  // free queue
  // Each entry holds the blocks freed by one action, up to three, and gives
  // one a cycle to the pool.
  logic [2:0] group_valid [FREE_DEPTH];
  logic [7:0] group_block [FREE_DEPTH][3];
  logic [1:0] group_head;
  logic [1:0] group_tail;
  logic [2:0] group_count;
  logic       group_room;

  assign group_room = group_count < 3'(FREE_DEPTH - 1);

  // fresh publish
  // A writer's publish register keeps its last value, which may name a tag
  // that has since been freed and taken again. Only a value that changed
  // while we watch is taken as news of the current fragment.
  logic [18:0] pub_last [2];
  logic [1:0]  pub_fresh;

  assign pub_fresh[0] = pub_valid0 && {1'b1, pub_tag0, pub_count0} != pub_last[0];
  assign pub_fresh[1] = pub_valid1 && {1'b1, pub_tag1, pub_count1} != pub_last[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pub_last[0] <= '0;
      pub_last[1] <= '0;
    end else begin
      pub_last[0] <= {pub_valid0, pub_tag0, pub_count0};
      pub_last[1] <= {pub_valid1, pub_tag1, pub_count1};
    end
  end

  // slot readiness
  logic       pub_hit;
  logic [9:0] pub_slots;
  logic [7:0] row;
  logic       written;
  logic       link_ready;

  assign pub_hit       = current.channel ? pub_fresh[1] && pub_tag1 == current.tag
                                         : pub_fresh[0] && pub_tag0 == current.tag;
  assign pub_slots     = current.channel ? pub_count1 : pub_count0;
  assign row           = crossing ? link : block;
  assign link_ready    = !crossing || link_valid;

  // The last slot waits for the end flag even when it is published, so
  // that the writer is done with the tag before the tag is freed.
  assign written = end_seen || (!last && slot < published);

  // blocks freed by a slot read
  logic       free_previous;
  logic       free_row;
  logic       free_tag;

  assign free_previous = crossing && block != current.tag;
  assign free_row      = last && row != current.tag;
  assign free_tag      = last;

  // actions
  logic in_read;
  logic slot_go;
  logic abort_go;
  logic loss_go;
  logic walk_go;
  logic tag_go;
  logic done;
  logic load;

  assign in_read  = current_valid && state == READ;
  assign slot_go  = in_read && !abort_seen && written && link_ready && bt_ready
                 && (group_room || !(free_previous || last));
  assign abort_go = in_read && abort_seen && bt_ready;
  assign loss_go  = current_valid && state == LOSS && bt_ready;
  assign tag_go   = current_valid && state == FREE_TAG && group_room;
  assign walk_go  = current_valid && state == WALK && group_room;
  assign done     = (slot_go && last) || loss_go || (walk_go && !link_valid);
  assign load     = !current_valid || done;

  // pool and bank ports
  logic [7:0] block_next;

  always_comb begin
    if (load) begin
      block_next = following.tag;
    end else if (slot_go) begin
      block_next = row;
    end else if (walk_go) begin
      block_next = link;
    end else begin
      block_next = block;
    end
  end

  assign rd_tag  = load ? following.tag : current.tag;
  assign rd_blk  = block_next;
  assign rd_req  = slot_go && !current.empty;
  assign rd_bank = current.rot + slot[1:0];
  assign rd_row  = row;

  // beats
  assign bt_valid = slot_go || abort_go || loss_go;
  assign bt_kind  = abort_go ? BEAT_ABORT : (loss_go ? BEAT_LOSS : BEAT_SLOT);
  assign bt_port  = current.port;
  assign bt_count = current.empty ? 5'd0 : (last ? current.last_bytes : 5'd16);
  assign bt_first = !started;
  assign bt_last  = last;
  assign bt_lf    = current.lf;
  assign bt_new   = cur_new;
  assign bt_read  = rd_req;

  // look-ahead for the context memory
  assign cur_ctx   = current_valid && (state == READ || state == LOSS);
  assign cur_port  = current.port;
  assign cur_new   = current.first && current.kind == KIND_COMMIT;
  assign cur_load  = load;
  assign next_ctx  = (queue_count != 4'd0 || ev_valid) && following.kind != KIND_DROP;
  assign next_port = following.port;
  assign next_new  = following.first && following.kind == KIND_COMMIT;

  // queue
  logic push;
  logic pop;

  assign pop  = load && queue_count != 4'd0;
  assign push = ev_valid && !(load && queue_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
      queue_room  <= 1'b0;
    end else begin
      queue_head  <= queue_head + 3'(pop);
      queue_tail  <= queue_tail + 3'(push);
      queue_count <= queue_count + 4'(push) - 4'(pop);
      queue_room  <= queue_count + 4'(push) - 4'(pop) <= 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_mem[queue_tail] <= incoming;
    end
  end

  // current event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      state         <= READ;
      started       <= 1'b0;
    end else if (load) begin
      current_valid <= queue_count != 4'd0 || ev_valid;
      started       <= 1'b0;
      case (following.kind)
        KIND_DROP: state <= WAIT_END;
        KIND_LOSS: state <= LOSS;
        default:   state <= READ;
      endcase
    end else begin
      if (bt_valid) begin
        started <= 1'b1;
      end
      if (abort_go) begin
        state <= WAIT_END;
      end else if (state == WAIT_END && end_seen) begin
        state <= block != current.tag ? FREE_TAG : WALK;
      end else if (tag_go) begin
        state <= WALK;
      end
    end
  end

  always_ff @(posedge clk) begin
    block <= block_next;
    if (load) begin
      current   <= following;
      slot      <= 10'd0;
      published <= 10'd0;
      last      <= following.empty || following.last_slot == 10'd0;
      crossing  <= 1'b0;
    end else begin
      if (pub_hit) begin
        published <= pub_slots;
      end
      if (slot_go) begin
        slot     <= slot + 10'd1;
        last     <= slot + 10'd1 == current.last_slot;
        crossing <= slot[1:0] == 2'd3;
      end
    end
  end

  // free queue
  logic       group_push;
  logic [2:0] push_valid;
  logic [7:0] push_block [3];
  logic [2:0] head_valid;
  logic [1:0] head_pick;
  logic       group_pop;

  always_comb begin
    push_valid[0] = (slot_go && free_previous) || tag_go || walk_go;
    push_block[0] = tag_go ? current.tag : block;
    push_valid[1] = slot_go && free_row;
    push_block[1] = row;
    push_valid[2] = slot_go && free_tag;
    push_block[2] = current.tag;
    group_push    = |push_valid;
  end

  assign head_valid = group_count != 3'd0 ? group_valid[group_head] : 3'd0;
  assign head_pick  = head_valid[0] ? 2'd0 : (head_valid[1] ? 2'd1 : 2'd2);
  assign free_valid = |head_valid;
  assign free_blk   = group_block[group_head][head_pick];
  assign group_pop  = free_valid && (head_valid & (head_valid - 3'd1)) == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_head  <= 2'd0;
      group_tail  <= 2'd0;
      group_count <= 3'd0;
    end else begin
      group_head  <= group_head + 2'(group_pop);
      group_tail  <= group_tail + 2'(group_push);
      group_count <= group_count + 3'(group_push) - 3'(group_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (group_push) begin
      group_valid[group_tail] <= push_valid;
      group_block[group_tail] <= push_block;
    end
    if (free_valid && !group_pop) begin
      group_valid[group_head][head_pick] <= 1'b0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queue_count == 4'(QUEUE_DEPTH)))
        else $error("commit queue overflow");
    end
  end

endmodule
