// Deskew aligner between the channel writers and the merge engine.
// Each writer fills its own circular descriptor store, and the aligner keeps
// up to three descriptors of each channel prefetched in registers so that the
// head of a channel can leave every cycle. A head of superframe S is released
// when the other channel has reached S, has gone quiet or is disabled, or is
// empty while the window has room to spare. Of two releasable heads the older
// superframe goes first, otherwise the channels alternate.

module cbr_aligner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        st_we0,
  input  logic [63:0] st_wdata0,
  input  logic        st_we1,
  input  logic [63:0] st_wdata1,
  output logic        st_full0,
  output logic        st_full1,
  output logic        store_full_any,

  // Descriptors carry the low six bits of the superframe count, and only
  // these are compared.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        sfc_valid0,
  input  logic [15:0] sfc0,
  input  logic        sfc_valid1,
  input  logic [15:0] sfc1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]  cfg_ch_enable,
  input  logic [19:0] cfg_align_timeout,
  input  logic [5:0]  cfg_lead_free,

  input  logic [6:0]  win_free,
  input  logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_desc
);

  localparam int DEPTH    = 64;
  localparam int PREFETCH = 3;

  // per-channel inputs as arrays
  logic        store_we    [2];
  logic [63:0] store_wdata [2];
  logic        frame_valid [2];
  logic [5:0]  frame_sfc   [2];

  assign store_we[0]    = st_we0;
  assign store_we[1]    = st_we1;
  assign store_wdata[0] = st_wdata0;
  assign store_wdata[1] = st_wdata1;
  assign frame_valid[0] = sfc_valid0;
  assign frame_valid[1] = sfc_valid1;
  assign frame_sfc[0]   = sfc0[5:0];
  assign frame_sfc[1]   = sfc1[5:0];

  logic        write_accept [2];
  logic [6:0]  write_pointer [2];
  logic [6:0]  fetch_pointer [2];
  logic [6:0]  held [2];
  logic [6:0]  held_next [2];
  logic        fetch [2];
  logic        fetch_pending [2];
  // The low byte of a descriptor is always zero and is not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  queue_count [2];
  logic [55:0] queue [2][PREFETCH];
  logic        pop [2];
  logic        full [2];

  logic [5:0]  current_sfc [2];
  logic        sfc_seen [2];
  logic [19:0] quiet_cycles [2];
  logic        quiet [2];

  // descriptor stores
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    assign write_accept[channel] = store_we[channel] && (held[channel] != 7'(DEPTH));

    // A written entry is fetched at the earliest one edge after its write,
    // so the store never sees a read and a write of one row at the same edge.
    assign fetch[channel] = (write_pointer[channel] != fetch_pointer[channel])
                            && ({1'b0, queue_count[channel]} + {1'b0, 1'b0, fetch_pending[channel]}
                                < 3'(PREFETCH));

    cbr_regfile_64x64 u_store (
      .wr_clk  (clk),
      .wr_en   (write_accept[channel]),
      .wr_addr (write_pointer[channel][5:0]),
      .wr_data (store_wdata[channel]),
      .rd_clk  (clk),
      .rd_en   (fetch[channel]),
      .rd_addr (fetch_pointer[channel][5:0]),
      .rd_data (read_data[channel])
    );

    // pointers and occupancy
    assign held_next[channel] = held[channel] + {6'd0, write_accept[channel]}
                                - {6'd0, pop[channel]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[channel] <= 7'd0;
        fetch_pointer[channel] <= 7'd0;
        held[channel]          <= 7'd0;
        full[channel]          <= 1'b0;
        fetch_pending[channel] <= 1'b0;
      end else begin
        write_pointer[channel] <= write_pointer[channel] + {6'd0, write_accept[channel]};
        fetch_pointer[channel] <= fetch_pointer[channel] + {6'd0, fetch[channel]};
        held[channel]          <= held_next[channel];
        full[channel]          <= (held_next[channel] == 7'(DEPTH));
        fetch_pending[channel] <= fetch[channel];
      end
    end

    // head prefetch queue, entry 0 is the head
    logic [1:0] push_slot;

    assign push_slot = queue_count[channel] - {1'b0, pop[channel]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[channel] <= 2'd0;
      end else begin
        queue_count[channel] <= push_slot + {1'b0, fetch_pending[channel]};
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < PREFETCH - 1; slot++) begin
        if (fetch_pending[channel] && (push_slot == 2'(slot))) begin
          queue[channel][slot] <= read_data[channel][63:8];
        end else if (pop[channel]) begin
          queue[channel][slot] <= queue[channel][slot+1];
        end
      end
      if (fetch_pending[channel] && (push_slot == 2'(PREFETCH - 1))) begin
        queue[channel][PREFETCH-1] <= read_data[channel][63:8];
      end
    end

    // superframe tracking
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sfc_seen[channel]     <= 1'b0;
        quiet_cycles[channel] <= 20'd0;
        quiet[channel]        <= 1'b0;
      end else begin
        if (frame_valid[channel]) begin
          sfc_seen[channel]     <= 1'b1;
          quiet_cycles[channel] <= 20'd0;
        end else if (quiet_cycles[channel] != 20'hFFFFF) begin
          quiet_cycles[channel] <= quiet_cycles[channel] + 20'd1;
        end
        quiet[channel] <= !frame_valid[channel] && (quiet_cycles[channel] >= cfg_align_timeout);
      end
    end

    always_ff @(posedge clk) begin
      if (frame_valid[channel]) begin
        current_sfc[channel] <= frame_sfc[channel];
      end
    end

  end

  // release rules
  logic       head_valid [2];
  logic [5:0] head_sfc [2];
  logic       reached [2];
  logic       other_gone [2];
  logic       other_empty [2];
  logic       releasable [2];
  logic       lead_room;

  assign lead_room = (win_free > {1'b0, cfg_lead_free});

  for (genvar channel = 0; channel < 2; channel++) begin : g_rule
    localparam int OTHER = 1 - channel;

    logic [5:0] distance;

    assign head_valid[channel]  = (queue_count[channel] != 2'd0);
    assign head_sfc[channel]    = queue[channel][0][5:0];
    assign distance             = current_sfc[OTHER] - head_sfc[channel];
    assign reached[channel]     = sfc_seen[OTHER] && (distance < 6'd32);
    assign other_gone[channel]  = !cfg_ch_enable[OTHER] || quiet[OTHER];
    assign other_empty[channel] = (held[OTHER] == 7'd0) && lead_room;
    assign releasable[channel]  = head_valid[channel]
                                  && (reached[channel] || other_gone[channel] || other_empty[channel]);
  end

  // choice between the channels
  logic [5:0] age;
  logic       select;
  logic       last_select;

  assign age = head_sfc[1] - head_sfc[0];

  always_comb begin
    if (releasable[0] && releasable[1]) begin
      if (age == 6'd0) begin
        select = !last_select;
      end else begin
        select = age[5];
      end
    end else begin
      select = releasable[1];
    end
  end

  assign out_valid = (releasable[0] || releasable[1]) && in_ready;
  assign out_desc  = {queue[select][0], 8'd0};
  assign pop[0]    = out_valid && !select;
  assign pop[1]    = out_valid && select;

  // channel 0 wins the first tie after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_select    <= 1'b1;
      store_full_any <= 1'b0;
    end else begin
      if (out_valid) begin
        last_select <= select;
      end
      store_full_any <= (held_next[0] == 7'(DEPTH)) || (held_next[1] == 7'(DEPTH));
    end
  end

  assign st_full0 = full[0];
  assign st_full1 = full[1];

endmodule
