// Gearbox. Beats of up to 16 bytes are packed into 64-byte words in three
// stages: the control stage keeps the word's fill level and decides where
// each beat goes and when the word closes, the rotate stage moves the bytes
// to their lanes, and the merge stage ORs them into the word. A beat may need
// more than one pass: a filler that closes the old SDU before its bytes, or
// a closing pass when its bytes spill into a second word that must close too.
// Closed words wait in a two-word queue for the clk_d4 transfer register.

module cbr_gearbox (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   root_phase,
  input  logic [7:0]   cfg_port_base,

  // beats from reassembly
  input  logic         gb_valid,
  input  logic [7:0]   gb_port,
  input  logic [127:0] gb_data,
  input  logic [4:0]   gb_count,
  input  logic         gb_start,
  input  logic         gb_end,
  input  logic         gb_filler,
  input  logic         gb_next_valid,
  input  logic [7:0]   gb_next_port,
  input  logic         gb_next_break,
  output logic [2:0]   gb_fill,

  // transfer register toward clk_d4
  output logic         xfer_valid,
  output logic [511:0] xfer_data,
  output logic         xfer_start,
  output logic         xfer_end,
  output logic [5:0]   xfer_empty,
  output logic [15:0]  xfer_port_id,
  input  logic         eg_room,

  output logic         ev_sdu_out
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [7:0]   port;
    logic [127:0] data;
    logic [4:0]   count;
    logic         start;
    logic         finish;
    logic         filler;
  } beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic         start;
    logic         finish;
    logic [5:0]   empty;
    logic [7:0]   port;
  } word_t;

  function automatic logic [511:0] lanes_to_bits(input logic [63:0] lanes);
    for (int lane = 0; lane < 64; lane++) begin
      lanes_to_bits[511 - 8*lane -: 8] = {8{lanes[lane]}};
    end
  endfunction

  logic advance;

  // input queue
  beat_t      in_mem [DEPTH];
  logic [1:0] in_head;
  logic [1:0] in_tail;
  logic [2:0] in_count;
  beat_t      arriving;
  logic [1:0] second;

  assign gb_fill  = in_count;
  assign arriving = '{port: gb_port, data: gb_data, count: gb_count, start: gb_start,
                      finish: gb_end, filler: gb_filler};
  assign second   = in_head + 2'd1;

  // source beat and the one after it
  logic       from_queue;
  logic       source_valid;
  beat_t      source;
  logic       follow_valid;
  logic [7:0] follow_port;
  logic       follow_break;

  assign from_queue   = in_count != 3'd0;
  assign source_valid = from_queue || gb_valid;
  assign source       = from_queue ? in_mem[in_head] : arriving;

  always_comb begin
    if (from_queue && in_count > 3'd1) begin
      follow_valid = 1'b1;
      follow_port  = in_mem[second].port;
      follow_break = in_mem[second].start && !in_mem[second].filler;
    end else if (from_queue && gb_valid) begin
      follow_valid = 1'b1;
      follow_port  = gb_port;
      follow_break = gb_start && !gb_filler;
    end else begin
      follow_valid = gb_next_valid;
      follow_port  = gb_next_port;
      follow_break = gb_next_break;
    end
  end

  // control stage
  logic [5:0] fill;
  logic       word_start;
  logic [7:0] word_port;
  logic       filler_done;
  logic       close_pending;
  logic       pending_end;

  logic       close_pass;
  logic       filler_pass;
  logic       payload_pass;
  logic [6:0] sum;
  logic       close_after;
  logic       wrap;
  logic       full;
  logic       beat_done;
  logic       take;

  // A closing pass for spilled bytes runs on its own, after its beat has
  // left the queue, so that no adder sits in the queue's pop.
  assign close_pass   = close_pending;
  assign filler_pass  = !close_pending && source.filler && !filler_done;
  assign payload_pass = !close_pass && !filler_pass;
  assign sum          = 7'(fill) + 7'(source.count);
  assign close_after  = source.finish || !follow_valid || follow_port != source.port || follow_break;
  assign wrap         = sum > 7'd64;
  assign full         = sum >= 7'd64;
  assign beat_done    = !close_pass && !(filler_pass && source.count != 5'd0);
  assign take         = (source_valid || close_pending) && advance;

  // pass for the rotate stage
  logic [127:0] pass_data;
  logic [4:0]   pass_count;
  logic         pass_close;
  logic         pass_start;
  logic         pass_end;
  logic [5:0]   pass_empty;
  logic [7:0]   pass_port;

  always_comb begin
    pass_data  = source.data;
    pass_count = source.count;
    pass_close = full || close_after;
    pass_start = source.start || word_start;
    pass_end   = source.finish && !wrap;
    pass_empty = full ? 6'd0 : 6'(7'd64 - sum);
    pass_port  = source.port;
    if (close_pass) begin
      pass_count = 5'd0;
      pass_close = 1'b1;
      pass_start = word_start;
      pass_end   = pending_end;
      pass_empty = 6'(7'd64 - 7'(fill));
      pass_port  = word_port;
    end else if (filler_pass) begin
      // The filler is byte 0x00 placed at the fill level.
      pass_data  = '0;
      pass_count = 5'd1;
      pass_close = 1'b1;
      pass_start = fill != 6'd0 && word_start;
      pass_end   = 1'b1;
      pass_empty = 6'd63 - fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 6'd0;
      word_start    <= 1'b0;
      filler_done   <= 1'b0;
      close_pending <= 1'b0;
    end else if (take) begin
      if (close_pass) begin
        fill          <= 6'd0;
        word_start    <= 1'b0;
        close_pending <= 1'b0;
      end else if (payload_pass && wrap) begin
        fill          <= 6'(sum - 7'd64);
        word_start    <= 1'b0;
        close_pending <= close_after;
      end else if (payload_pass && !full && !close_after) begin
        fill       <= 6'(sum);
        word_start <= source.start || word_start;
      end else begin
        fill          <= 6'd0;
        word_start    <= 1'b0;
        close_pending <= 1'b0;
      end
      if (!close_pass) begin
        filler_done <= !beat_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && payload_pass) begin
      word_port   <= source.port;
      pending_end <= source.finish;
    end
  end

  // input queue pointers
  logic in_pop;
  logic in_push;

  assign in_pop  = take && beat_done && from_queue;
  assign in_push = gb_valid && !(take && beat_done && !from_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head  <= 2'd0;
      in_tail  <= 2'd0;
      in_count <= 3'd0;
    end else begin
      in_head  <= in_head + 2'(in_pop);
      in_tail  <= in_tail + 2'(in_push);
      in_count <= in_count + 3'(in_push) - 3'(in_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_mem[in_tail] <= arriving;
    end
  end

  // rotate stage
  logic         r_valid;
  logic [127:0] r_data;
  logic [5:0]   r_offset;
  logic [4:0]   r_count;
  logic         r_close;
  logic         r_start;
  logic         r_end;
  logic [5:0]   r_empty;
  logic [7:0]   r_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (advance) begin
      r_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r_data   <= pass_data;
      r_offset <= fill;
      r_count  <= pass_count;
      r_close  <= pass_close;
      r_start  <= pass_start;
      r_end    <= pass_end;
      r_empty  <= pass_empty;
      r_port   <= pass_port;
    end
  end

  // byte rotator, lane 0 in bits 511:504
  logic [511:0] rotate_level [7];
  logic [63:0]  lane_used;
  logic [63:0]  lane_spill;

  assign rotate_level[0] = {r_data, 384'd0};

  for (genvar level = 0; level < 6; level++) begin : g_rotate
    localparam int SHIFT = 8 << level;
    assign rotate_level[level + 1] = r_offset[level]
      ? {rotate_level[level][SHIFT-1:0], rotate_level[level][511:SHIFT]}
      : rotate_level[level];
  end

  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [5:0] distance;
    assign distance         = 6'(lane) - r_offset;
    assign lane_used[lane]  = distance < 6'(r_count);
    if (lane == 63) begin : g_last
      assign lane_spill[lane] = 1'b0;
    end else begin : g_other
      assign lane_spill[lane] = lane_used[lane] && 6'(lane) < r_offset;
    end
  end

  // merge stage
  logic         m_valid;
  logic [511:0] m_bytes;
  logic [63:0]  m_spill;
  logic         m_close;
  logic         m_start;
  logic         m_end;
  logic [5:0]   m_empty;
  logic [7:0]   m_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else if (advance) begin
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_bytes <= rotate_level[6] & lanes_to_bits(lane_used);
      m_spill <= lane_spill;
      m_close <= r_close;
      m_start <= r_start;
      m_end   <= r_end;
      m_empty <= r_empty;
      m_port  <= r_port;
    end
  end

  logic [511:0] word;
  logic [511:0] merged;
  logic [511:0] spill_bytes;
  logic [511:0] spill_mask;
  word_t        closing;

  assign spill_mask  = lanes_to_bits(m_spill);
  assign merged      = word | (m_bytes & ~spill_mask);
  assign spill_bytes = m_bytes & spill_mask;
  assign closing     = '{data: merged, start: m_start, finish: m_end, empty: m_empty, port: m_port};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (m_valid && advance) begin
      word <= m_close ? spill_bytes : merged;
    end
  end

  // output queue and transfer register
  word_t out_mem [2];
  logic  out_head;
  logic  out_tail;
  logic  [1:0] out_count;
  logic  room;
  logic  window;
  logic  closes;
  logic  take_queue;
  logic  take_direct;
  logic  out_push;
  word_t sending;

  assign window      = root_phase == 2'd2 && room;
  assign closes      = m_valid && m_close;
  assign take_queue  = window && out_count != 2'd0;
  assign take_direct = window && out_count == 2'd0 && closes;
  assign advance     = !(closes && !take_direct && out_count == 2'd2 && !take_queue);
  assign out_push    = closes && !take_direct && advance;
  assign sending     = take_queue ? out_mem[out_head] : closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head   <= 1'b0;
      out_tail   <= 1'b0;
      out_count  <= 2'd0;
      room       <= 1'b0;
      xfer_valid <= 1'b0;
      ev_sdu_out <= 1'b0;
    end else begin
      out_head   <= out_head ^ take_queue;
      out_tail   <= out_tail ^ out_push;
      out_count  <= out_count + 2'(out_push) - 2'(take_queue);
      ev_sdu_out <= closes && advance && m_end;
      if (root_phase == 2'd0) begin
        room <= eg_room;
      end
      if (root_phase == 2'd2) begin
        xfer_valid <= take_queue || take_direct;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_mem[out_tail] <= closing;
    end
    if (take_queue || take_direct) begin
      xfer_data    <= sending.data;
      xfer_start   <= sending.start;
      xfer_end     <= sending.finish;
      xfer_empty   <= sending.empty;
      xfer_port_id <= {cfg_port_base, sending.port};
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_push && in_count == 3'(DEPTH) && !in_pop))
        else $error("gearbox input overflow");
      assert (!(take && payload_pass && source.start && fill != 6'd0))
        else $error("SDU start inside an open word");
    end
  end

endmodule
