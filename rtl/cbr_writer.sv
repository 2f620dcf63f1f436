// Channel writer. We capture each parser word once, in the clk_root cycle
// after its clk_d2 edge, and handle it in that cycle: the slot of the older
// fragment and any abort first, then a header with its descriptor and its own
// slot. Slot words go through an 8-entry staging FIFO to the bank scheduler,
// and blocks come from the pool's prefetch register as the payload arrives.

module cbr_writer #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  // Only the low bit of the divider phase marks a clk_d2 edge.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   root_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // parser, clk_d2
  input  logic         hd_valid,
  input  logic [7:0]   hd_port,
  input  logic [15:0]  hd_seq,
  input  logic [13:0]  hd_pli,
  input  logic         hd_lf,
  input  logic         sl_valid,
  input  logic [127:0] sl_data,
  input  logic         sl_first,
  input  logic         sl_last,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         sfc_valid,
  input  logic [15:0]  sfc,
  input  logic         hec_fail,
  input  logic         filtered,
  input  logic         no_room,

  // block pool
  input  logic         blk_avail,
  input  logic [7:0]   blk_num,
  output logic         blk_take,
  output logic         link_we,
  output logic [7:0]   link_from,
  output logic [7:0]   link_to,
  output logic         end_set,
  output logic [7:0]   end_tag,
  output logic         abort_set,
  output logic [7:0]   abort_tag,

  // descriptor store and superframe count
  input  logic         st_full,
  output logic         st_we,
  output logic [63:0]  st_wdata,
  output logic         sfc_out_valid,
  output logic [15:0]  sfc_out,

  // staging head
  output logic         stg_valid,
  output logic [1:0]   stg_bank,
  output logic [7:0]   stg_row,
  output logic [127:0] stg_data,
  input  logic         stg_grant,

  // publish
  output logic         pub_valid,
  output logic [7:0]   pub_tag,
  output logic [9:0]   pub_count,

  // events
  output logic         ev_hec_fail,
  output logic         ev_filtered,
  output logic         ev_no_room,
  output logic         ev_aborted
);

  localparam int DEPTH = 8;

  // capture from clk_d2
  logic         capture;
  logic         cap_hd_valid;
  logic [7:0]   cap_port;
  logic [15:0]  cap_seq;
  logic [13:0]  cap_pli;
  logic         cap_lf;
  logic         cap_sl_valid;
  logic [127:0] cap_data;
  logic         cap_first;
  logic         cap_last;
  logic         cap_abort;
  logic         cap_sfc_valid;
  logic [15:0]  cap_sfc;
  logic         cap_hec_fail;
  logic         cap_filtered;
  logic         cap_no_room;

  assign capture = !root_phase[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_hd_valid  <= 1'b0;
      cap_sl_valid  <= 1'b0;
      cap_abort     <= 1'b0;
      cap_sfc_valid <= 1'b0;
      cap_hec_fail  <= 1'b0;
      cap_filtered  <= 1'b0;
      cap_no_room   <= 1'b0;
    end else begin
      cap_hd_valid  <= capture && hd_valid;
      cap_sl_valid  <= capture && sl_valid;
      cap_abort     <= capture && abort;
      cap_sfc_valid <= capture && sfc_valid;
      cap_hec_fail  <= capture && hec_fail;
      cap_filtered  <= capture && filtered;
      cap_no_room   <= capture && no_room;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cap_port  <= hd_port;
      cap_seq   <= hd_seq;
      cap_pli   <= hd_pli;
      cap_lf    <= hd_lf;
      cap_data  <= sl_data;
      cap_first <= sl_first;
      cap_last  <= sl_last;
      cap_sfc   <= sfc;
    end
  end

  assign sfc_out_valid = cap_sfc_valid;
  assign sfc_out       = cap_sfc;
  assign ev_hec_fail   = cap_hec_fail;
  assign ev_filtered   = cap_filtered;

  // fragment state
  logic       open;
  logic [7:0] current_tag;
  logic [7:0] current_row;
  logic [9:0] slot_index;
  logic [1:0] bank_pointer;
  logic [5:0] frame_sfc;

  // staging FIFO
  logic [1:0]   fifo_bank  [DEPTH];
  logic [7:0]   fifo_row   [DEPTH];
  logic [127:0] fifo_data  [DEPTH];
  logic [7:0]   fifo_tag   [DEPTH];
  logic [9:0]   fifo_index [DEPTH];
  logic         fifo_last  [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   tail_pointer;
  logic [3:0]   fifo_count;
  logic         fifo_full;
  logic         pop;

  assign fifo_full    = fifo_count == 4'(DEPTH);
  assign tail_pointer = write_pointer - 3'd1;

  // older fragment: its slot, then an abort
  // A header that arrives while the older fragment still waits for slots
  // cuts that fragment, as a parser abort would.
  logic old_slot;
  logic new_slot;
  logic cut;
  logic old_try;
  logic block_end;
  logic old_fail;
  logic old_push;
  logic old_take;
  logic fragment_abort;

  // The next block is taken with the last slot of a block, not with the
  // first slot of the next one. A word then never needs two blocks, because
  // a header only shares a word with the last slot of the older fragment.
  assign old_slot       = cap_sl_valid && !(cap_hd_valid && cap_first);
  assign new_slot       = cap_sl_valid && cap_hd_valid && cap_first;
  assign cut            = open && (cap_abort || (cap_hd_valid && !(old_slot && cap_last)));
  assign old_try        = open && old_slot && !cut;
  assign block_end      = slot_index[1:0] == 2'd3 && !cap_last;
  assign old_fail       = old_try && (fifo_full || (block_end && !blk_avail));
  assign old_push       = old_try && !old_fail;
  assign old_take       = old_push && block_end;
  assign fragment_abort = cut || old_fail;

  // header
  // A header whose own slot finds the FIFO full is dropped like one that
  // finds no room, so that a word never aborts two fragments.
  logic accept;
  logic new_push;
  logic push;
  logic [1:0] rotation;

  assign accept   = cap_hd_valid && blk_avail && !st_full && !(new_slot && fifo_full);
  assign new_push = new_slot && accept;
  assign push     = old_push || new_push;
  assign blk_take = old_take || accept;
  assign rotation = bank_pointer + 2'(old_push);

  // descriptor
  logic [5:0] header_sfc;

  assign header_sfc = cap_sfc_valid ? cap_sfc[5:0] : frame_sfc;
  assign st_we      = accept;
  assign st_wdata   = {cap_port, cap_seq, cap_pli, blk_num, rotation, cap_lf, 1'(CHANNEL),
                       header_sfc, 8'h00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open         <= 1'b0;
      bank_pointer <= 2'd0;
      frame_sfc    <= 6'd0;
    end else begin
      if (cap_sfc_valid) begin
        frame_sfc <= cap_sfc[5:0];
      end
      bank_pointer <= bank_pointer + 2'(push);
      if (cap_hd_valid) begin
        open <= accept && !(new_push && cap_last);
      end else if (fragment_abort || (old_push && cap_last)) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      current_tag <= blk_num;
      current_row <= blk_num;
      slot_index  <= 10'(new_push);
    end else if (old_push) begin
      slot_index <= slot_index + 10'd1;
      if (old_take) begin
        current_row <= blk_num;
      end
    end
  end

  // link, abort and event outputs
  logic refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_we    <= 1'b0;
      abort_set  <= 1'b0;
      refused    <= 1'b0;
      ev_aborted <= 1'b0;
    end else begin
      link_we    <= old_take;
      abort_set  <= fragment_abort;
      refused    <= cap_hd_valid && !accept;
      ev_aborted <= fragment_abort;
    end
  end

  // Our own refusal is registered a cycle after its capture, while the
  // parser's is passed on in the capture cycle itself. Captures are two cycles
  // apart, which keeps the two out of one cycle, and one bit counts both.
  assign ev_no_room = refused || cap_no_room;

  always_ff @(posedge clk) begin
    link_from <= current_row;
    link_to   <= blk_num;
    abort_tag <= current_tag;
  end

  // end of an aborted fragment
  // The last staged slot of the fragment is marked so that its end follows
  // the drain. With none left in the FIFO, the end goes out on its own in the
  // next cycle, and a marked head waits for that cycle.
  logic       tail_live;
  logic       end_pending;
  logic [7:0] end_pending_tag;

  assign tail_live = fifo_count != 4'd0 && !(fifo_count == 4'd1 && pop)
                  && fifo_tag[tail_pointer] == current_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= fragment_abort && !tail_live;
    end
  end

  always_ff @(posedge clk) begin
    end_pending_tag <= current_tag;
  end

  // staging FIFO
  assign stg_valid = fifo_count != 4'd0 && !(end_pending && fifo_last[read_pointer]);
  assign stg_bank  = fifo_bank[read_pointer];
  assign stg_row   = fifo_row[read_pointer];
  assign stg_data  = fifo_data[read_pointer];
  assign pop       = stg_valid && stg_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer  <= read_pointer + 3'(pop);
      fifo_count    <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_bank[write_pointer]  <= bank_pointer;
      fifo_row[write_pointer]   <= new_push ? blk_num : current_row;
      fifo_data[write_pointer]  <= cap_data;
      fifo_tag[write_pointer]   <= new_push ? blk_num : current_tag;
      fifo_index[write_pointer] <= new_push ? 10'd0 : slot_index;
      fifo_last[write_pointer]  <= cap_last;
    end
    if (fragment_abort && tail_live) begin
      fifo_last[tail_pointer] <= 1'b1;
    end
  end

  // publish and end
  // A new fragment can get the block that was the tag of the fragment last
  // published, once the reader has freed it. The publish is withdrawn then,
  // or the reader would take the old count for the new fragment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pub_valid <= 1'b0;
      end_set   <= 1'b0;
    end else begin
      if (pop) begin
        pub_valid <= 1'b1;
      end else if (accept && pub_tag == blk_num) begin
        pub_valid <= 1'b0;
      end
      end_set <= end_pending || (pop && fifo_last[read_pointer]);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pub_tag   <= fifo_tag[read_pointer];
      pub_count <= fifo_index[read_pointer] + 10'd1;
    end
    end_tag <= end_pending ? end_pending_tag : fifo_tag[read_pointer];
  end

endmodule
