// XGEM ingress parser of one channel.
// The pointer stage follows the header chain from the frame start and marks
// the headers that end in each word, at most two. A stage later the HEC and
// the Port-ID decide what each header is, and the payload of an accepted
// fragment is cut into 16-byte slot words by whole 4-byte lanes. Each cycle's
// results go into a short queue of output cycles, because one word can finish
// two slots while the writer takes one a cycle, and a fragment's header leaves
// together with its first slot.

module cbr_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ch_data,
  input  logic         ch_valid,
  input  logic         ch_frame_start,
  input  logic [15:0]  ch_sfc,
  input  logic         ch_cw_fail,

  input  logic         cfg_enable,
  input  logic [7:0]   cfg_port_base,
  input  logic [11:0]  cfg_payload_timeout,

  output logic         hd_valid,
  output logic [7:0]   hd_port,
  output logic [15:0]  hd_seq,
  output logic [13:0]  hd_pli,
  output logic         hd_lf,
  output logic         sl_valid,
  output logic [127:0] sl_data,
  output logic         sl_first,
  output logic         sl_last,
  /* verilator lint_off SYMRSVDWORD */
  output logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic         sfc_valid,
  output logic [15:0]  sfc,
  output logic         hec_fail,
  output logic         filtered,
  output logic         no_room
);

  localparam int QUEUE_DEPTH = 8;

  // Input register

  logic [127:0] in_data;
  logic         in_valid;
  logic         in_frame_start;
  logic [15:0]  in_sfc;
  logic         in_cw_fail;
  logic         enable;
  logic [7:0]   port_base;
  logic [11:0]  payload_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_frame_start <= 1'b0;
      enable         <= 1'b0;
    end else begin
      in_valid       <= ch_valid;
      in_frame_start <= ch_valid & ch_frame_start;
      enable         <= cfg_enable;
    end
    in_data         <= ch_data;
    in_sfc          <= ch_sfc;
    in_cw_fail      <= ch_cw_fail;
    port_base       <= cfg_port_base;
    payload_timeout <= cfg_payload_timeout;
  end

  // Header pointer
  //
  // The window is the last lane of the previous word followed by the current
  // word, so a header that ends in the current word starts at window lane 0
  // to 3. next_lane counts lanes from the start of the next window to the next
  // header. The lane counts of every possible header position are formed from
  // the data alone, which leaves only a compare and a select in the loop.

  logic [31:0]  tail;
  logic         locked;
  logic [12:0]  next_lane;
  logic         kill;

  logic [159:0] window;
  logic [13:0]  window_pli [4];
  logic [3:0]   window_idle;
  logic [12:0]  span [4];
  logic [12:0]  after [4];

  assign window = {tail, in_data};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      window_pli[q]  = window[159 - 32 * q -: 14];
      window_idle[q] = window_pli[q] == 14'd0;
      if (window_idle[q])
        span[q] = 13'd0;
      else if (window_pli[q] <= 14'd8)
        span[q] = 13'd2;
      else
        span[q] = {1'b0, window_pli[q][13:2]} + {12'd0, |window_pli[q][1:0]};
    end
  end

  // An idle header in lane 0 or 1 is followed by a second one in lane 2 or 3.
  assign after[0] = window_idle[0] ? span[2] : span[0] - 13'd2;
  assign after[1] = window_idle[1] ? span[3] + 13'd1 : span[1] - 13'd1;
  assign after[2] = window_idle[2] ? 13'd0 : span[2];
  assign after[3] = window_idle[3] ? 13'd1 : span[3] + 13'd1;

  logic        start;
  logic        active;
  logic [12:0] position;
  logic        found;

  assign start    = in_valid & in_frame_start;
  assign active   = start | (locked & ~kill);
  assign position = start ? 13'd1 : next_lane;
  assign found    = in_valid & active & (position < 13'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      next_lane <= 13'd0;
    end else if (in_valid) begin
      locked    <= active;
      next_lane <= found ? after[position[1:0]] : position - 13'd4;
    end else begin
      locked    <= locked & ~kill;
    end
    if (in_valid)
      tail <= in_data[31:0];
  end

  // Word register of the header stage

  logic [127:0] word_data;
  logic         word_valid;
  logic         word_start;
  logic [15:0]  word_sfc;
  logic         word_cw_fail;
  logic         first_found;
  logic         second_found;
  logic [1:0]   first_lane;
  logic [63:0]  header [2];
  logic [95:0]  prior_data;
  logic         prior_cw_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      word_start   <= 1'b0;
      first_found  <= 1'b0;
      second_found <= 1'b0;
      first_lane   <= 2'd0;
    end else begin
      word_valid   <= in_valid;
      word_start   <= start;
      first_found  <= found;
      second_found <= found & window_idle[position[1:0]] & ~position[1];
      first_lane   <= position[1:0];
    end
    word_data    <= in_data;
    word_sfc     <= in_sfc;
    word_cw_fail <= in_cw_fail;
    header[0]    <= window[159 - 32 * position[1:0] -: 64];
    header[1]    <= window[95 - 32 * position[0] -: 64];
    if (word_valid) begin
      prior_data    <= word_data[95:0];
      prior_cw_fail <= word_cw_fail;
    end
  end

  // Header check

  logic [223:0] pair;
  logic [1:0]   second_lane;
  logic         header_found [2];
  logic         header_clean [2];
  logic         header_broken [2];
  logic [13:0]  header_pli [2];
  logic [15:0]  header_port [2];
  logic [2:0]   payload_lane [2];

  assign pair        = {prior_data, word_data};
  assign second_lane = {1'b1, first_lane[0]};

  assign header_found[0] = first_found;
  assign header_found[1] = second_found;

  // A header in window lane 0 began in the previous word.
  assign header_broken[0] = (first_lane == 2'd0) ? prior_cw_fail : word_cw_fail;
  assign header_broken[1] = word_cw_fail;

  assign payload_lane[0] = {1'b0, first_lane} + 3'd1;
  assign payload_lane[1] = {1'b0, second_lane} + 3'd1;

  cbr_hec u_hec_first (
    .header (header[0]),
    .ok     (header_clean[0])
  );

  cbr_hec u_hec_second (
    .header (header[1]),
    .ok     (header_clean[1])
  );

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      header_pli[k]  = header[k][63:50];
      header_port[k] = header[k][47:32];
    end
  end

  // The second header is there only behind an idle first one, so it is the
  // one a new fragment can come from.
  logic [7:0]  new_port;
  logic [15:0] new_seq;
  logic [13:0] new_pli;
  logic        new_lf;

  assign new_port = header[second_found][39:32];
  assign new_seq  = header[second_found][29:14];
  assign new_pli  = header[second_found][63:50];
  assign new_lf   = header[second_found][13];

  // Fragment state and output cycles
  //
  // slot_lane is the lane of the pair where the fragment's next slot starts
  // once the next word has arrived (1 to 4). A word can finish two slots: a
  // full one and the last one of the running fragment, or the running
  // fragment's last slot and the whole payload of a new fragment with a PLI
  // of 4 or less. The second of the two always comes from lanes 5 to 7.
  //
  // The queue counts the header of a fragment that has not sent its first
  // slot yet as taken. When it fills, new headers are refused first (the
  // fragment is skipped whole), and a running fragment is aborted only when
  // not even its slots fit. These limits leave one entry free at every cycle
  // start, which the abort, frame start and timeout entries need.

  logic        fragment_active;
  logic        fragment_sent;
  logic [7:0]  fragment_port;
  logic [15:0] fragment_seq;
  logic [13:0] fragment_pli;
  logic        fragment_lf;
  logic [13:0] fragment_left;
  logic [2:0]  slot_lane;
  logic [11:0] gap_count;

  logic        active_next;
  logic        sent_next;
  logic [13:0] left_next;
  logic [2:0]  lane_next;
  logic [11:0] gap_next;
  logic        accept;
  logic        hec_event;
  logic        filter_event;
  logic        refuse_event;

  logic [3:0]  used;
  logic [3:0]  reserved;
  logic        slot_room;
  logic        header_room;

  logic [1:0]  entry_count;
  logic        entry_header [4];
  logic        entry_header_new [4];
  logic        entry_slot [4];
  logic        entry_slot_second [4];
  logic        entry_first [4];
  logic        entry_last [4];
  logic        entry_abort [4];
  logic        entry_sfc [4];
  logic [1:0]  second_slot_lane;

  assign reserved    = used + {3'd0, fragment_active & ~fragment_sent};
  assign slot_room   = reserved <= 4'(QUEUE_DEPTH - 2);
  assign header_room = reserved <= 4'(QUEUE_DEPTH - 3);

  logic sfc_alone;

  always_comb begin
    logic proceed;

    entry_count = 2'd0;
    for (int e = 0; e < 4; e++) begin
      entry_header[e]      = 1'b0;
      entry_header_new[e]  = 1'b0;
      entry_slot[e]        = 1'b0;
      entry_slot_second[e] = 1'b0;
      entry_first[e]       = 1'b0;
      entry_last[e]        = 1'b0;
      entry_abort[e]       = 1'b0;
      entry_sfc[e]         = 1'b0;
    end
    second_slot_lane = slot_lane[1:0];

    active_next   = fragment_active;
    sent_next     = fragment_sent;
    left_next     = fragment_left;
    lane_next     = slot_lane;
    gap_next      = 12'd0;
    accept        = 1'b0;
    kill          = 1'b0;
    hec_event     = 1'b0;
    filter_event  = 1'b0;
    refuse_event  = 1'b0;
    sfc_alone     = 1'b0;

    // payload timeout
    if (!word_valid) begin
      if (fragment_active) begin
        if ({1'b0, gap_count} + 13'd1 >= {1'b0, payload_timeout}) begin
          if (!fragment_sent) begin
            entry_header[entry_count] = 1'b1;
            entry_count = entry_count + 2'd1;
          end
          entry_abort[entry_count] = 1'b1;
          entry_count = entry_count + 2'd1;
          active_next = 1'b0;
          kill = 1'b1;
        end else begin
          gap_next = gap_count + 12'd1;
        end
      end
    end

    // frame start, or the running fragment's slots
    if (word_valid) begin
      if (word_start) begin
        if (fragment_active && !fragment_sent) begin
          entry_header[entry_count] = 1'b1;
          entry_count = entry_count + 2'd1;
        end
        if (fragment_active) begin
          entry_abort[entry_count] = 1'b1;
          entry_sfc[entry_count] = 1'b1;
          entry_count = entry_count + 2'd1;
        end else begin
          sfc_alone = 1'b1;
        end
        active_next = 1'b0;
      end else if (fragment_active) begin
        if (word_cw_fail || !slot_room) begin
          if (!fragment_sent) begin
            entry_header[entry_count] = 1'b1;
            entry_count = entry_count + 2'd1;
          end
          entry_abort[entry_count] = 1'b1;
          entry_count = entry_count + 2'd1;
          active_next = 1'b0;
        end else begin
          entry_header[entry_count] = !fragment_sent;
          entry_slot[entry_count] = 1'b1;
          entry_first[entry_count] = !fragment_sent;
          entry_last[entry_count] = fragment_left <= 14'd16;
          entry_count = entry_count + 2'd1;
          sent_next = 1'b1;
          if (fragment_left <= 14'd16) begin
            active_next = 1'b0;
          end else if (fragment_left <= 14'd32 - {9'd0, slot_lane, 2'b00}) begin
            entry_slot[entry_count] = 1'b1;
            entry_slot_second[entry_count] = 1'b1;
            entry_last[entry_count] = 1'b1;
            entry_count = entry_count + 2'd1;
            active_next = 1'b0;
          end else begin
            left_next = fragment_left - 14'd16;
          end
        end
      end
    end

    // headers that end in this word
    // A disabled channel keeps delineation and skips each header with its
    // payload, which lets it take the next header once it is enabled again.
    proceed = word_valid;
    for (int k = 0; k < 2; k++) begin
      if (proceed && header_found[k]) begin
        if (header_broken[k] || !header_clean[k]) begin
          hec_event = 1'b1;
          kill = 1'b1;
          proceed = 1'b0;
        end else if (header_pli[k] == 14'd0 || header_port[k] == 16'hffff) begin
          // idle, skipped
        end else if (!enable) begin
          // disabled, skipped
        end else if (header_port[k][15:8] != port_base) begin
          filter_event = 1'b1;
        end else if (!header_room) begin
          refuse_event = 1'b1;
        end else begin
          accept = 1'b1;
          active_next = 1'b1;
          sent_next = 1'b0;
          left_next = header_pli[k];
          lane_next = payload_lane[k];
          if (payload_lane[k] != 3'd4) begin
            if (word_cw_fail) begin
              entry_header[entry_count] = 1'b1;
              entry_header_new[entry_count] = 1'b1;
              entry_count = entry_count + 2'd1;
              entry_abort[entry_count] = 1'b1;
              entry_count = entry_count + 2'd1;
              active_next = 1'b0;
            end else if (header_pli[k] <= 14'd16 - {9'd0, payload_lane[k], 2'b00}) begin
              second_slot_lane = payload_lane[k][1:0];
              entry_header[entry_count] = 1'b1;
              entry_header_new[entry_count] = 1'b1;
              entry_slot[entry_count] = 1'b1;
              entry_slot_second[entry_count] = 1'b1;
              entry_first[entry_count] = 1'b1;
              entry_last[entry_count] = 1'b1;
              entry_count = entry_count + 2'd1;
              active_next = 1'b0;
              sent_next = 1'b1;
            end
          end
        end
      end
    end

    // A frame start with no fragment to abort rides on the word's first
    // entry. An entry of its own would cost an output cycle at every frame
    // start, which a fully loaded channel never gives back.
    if (sfc_alone) begin
      entry_sfc[0] = 1'b1;
      if (entry_count == 2'd0)
        entry_count = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_active <= 1'b0;
      fragment_sent   <= 1'b0;
      gap_count       <= 12'd0;
    end else begin
      fragment_active <= active_next;
      fragment_sent   <= sent_next;
      gap_count       <= gap_next;
    end
    fragment_left <= left_next;
    slot_lane     <= lane_next;
    if (accept) begin
      fragment_port <= new_port;
      fragment_seq  <= new_seq;
      fragment_pli  <= new_pli;
      fragment_lf   <= new_lf;
    end
  end

  // Slot realignment
  //
  // The running fragment's slot starts at pair lane 1 to 4 and the second
  // slot of a word at lane 5 to 7, which second_slot_lane keeps as 1 to 3.
  // Lanes past the end of the pair are past the PLI and are filled with
  // zeros.

  logic [127:0] slot_first_data;
  logic [127:0] slot_second_data;

  always_comb begin
    case (slot_lane[1:0])
      2'd1:    slot_first_data = pair[223:96];
      2'd2:    slot_first_data = pair[191:64];
      2'd3:    slot_first_data = pair[159:32];
      default: slot_first_data = pair[127:0];
    endcase
    case (second_slot_lane)
      2'd1:    slot_second_data = {pair[95:0], 32'd0};
      2'd2:    slot_second_data = {pair[63:0], 64'd0};
      default: slot_second_data = {pair[31:0], 96'd0};
    endcase
  end

  // Output queue
  //
  // Entry e of this cycle goes to queue word write_pointer + e. Flags are
  // {header, slot, first, last, abort, sfc}.

  logic [QUEUE_DEPTH-1:0][5:0]   queue_flags;
  logic [QUEUE_DEPTH-1:0][7:0]   queue_port;
  logic [QUEUE_DEPTH-1:0][15:0]  queue_seq;
  logic [QUEUE_DEPTH-1:0][13:0]  queue_pli;
  logic [QUEUE_DEPTH-1:0]        queue_lf;
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_DEPTH-1:0][15:0]  queue_sfc;

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        pop;
  logic [5:0]  entry_flags [4];
  logic [QUEUE_DEPTH-1:0] write_enable;
  logic [QUEUE_DEPTH-1:0] write_header_new;
  logic [QUEUE_DEPTH-1:0] write_slot_second;
  logic [5:0]  write_flags [QUEUE_DEPTH];

  assign pop = used != 4'd0;

  always_comb begin
    for (int e = 0; e < 4; e++)
      entry_flags[e] = {entry_header[e], entry_slot[e], entry_first[e], entry_last[e], entry_abort[e], entry_sfc[e]};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [2:0] offset;
      offset = 3'(i) - write_pointer;
      write_enable[i]      = offset < {1'b0, entry_count};
      write_header_new[i]  = entry_header_new[offset[1:0]];
      write_slot_second[i] = entry_slot_second[offset[1:0]];
      write_flags[i]       = entry_flags[offset[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (write_enable[i]) begin
        queue_flags[i] <= write_flags[i];
        queue_port[i]  <= write_header_new[i] ? new_port : fragment_port;
        queue_seq[i]   <= write_header_new[i] ? new_seq : fragment_seq;
        queue_pli[i]   <= write_header_new[i] ? new_pli : fragment_pli;
        queue_lf[i]    <= write_header_new[i] ? new_lf : fragment_lf;
        queue_data[i]  <= write_slot_second[i] ? slot_second_data : slot_first_data;
        queue_sfc[i]   <= word_sfc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used          <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      used          <= used + {2'd0, entry_count} - {3'd0, pop};
      write_pointer <= write_pointer + {1'b0, entry_count};
      read_pointer  <= read_pointer + {2'd0, pop};
    end
  end

  // Output register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_valid  <= 1'b0;
      sl_valid  <= 1'b0;
      abort     <= 1'b0;
      sfc_valid <= 1'b0;
      hec_fail  <= 1'b0;
      filtered  <= 1'b0;
      no_room   <= 1'b0;
    end else begin
      hd_valid  <= pop & queue_flags[read_pointer][5];
      sl_valid  <= pop & queue_flags[read_pointer][4];
      abort     <= pop & queue_flags[read_pointer][1];
      sfc_valid <= pop & queue_flags[read_pointer][0];
      hec_fail  <= hec_event;
      filtered  <= filter_event;
      no_room   <= refuse_event;
    end
    hd_port  <= queue_port[read_pointer];
    hd_seq   <= queue_seq[read_pointer];
    hd_pli   <= queue_pli[read_pointer];
    hd_lf    <= queue_lf[read_pointer];
    sl_data  <= queue_data[read_pointer];
    sl_first <= queue_flags[read_pointer][3];
    sl_last  <= queue_flags[read_pointer][2];
    sfc      <= queue_sfc[read_pointer];
  end

endmodule
