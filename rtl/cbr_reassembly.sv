// Reassembly. We decide each beat's fate in the cycle the reader issues it,
// from the SDU state of its Port-ID, and carry the decision two cycles along
// to meet the bank data. The state of the Port-ID in use is held in
// registers, the one before it waits in a write-back register for its cycle
// on the context memory, and the next Port-ID's word is read ahead.

module cbr_reassembly (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  cfg_max_sdu,

  // beats from the reader
  input  logic         bt_valid,
  input  logic [1:0]   bt_kind,
  input  logic [7:0]   bt_port,
  input  logic [4:0]   bt_count,
  input  logic         bt_first,
  input  logic         bt_last,
  input  logic         bt_lf,
  input  logic         bt_new,
  input  logic         bt_read,
  output logic         bt_ready,

  // context look-ahead
  input  logic         cur_ctx,
  input  logic [7:0]   cur_port,
  input  logic         cur_new,
  input  logic         cur_load,
  input  logic         next_ctx,
  input  logic [7:0]   next_port,
  input  logic         next_new,

  // bank read data
  input  logic [127:0] rd_data,
  input  logic         rd_data_valid,

  // beats to the gearbox
  input  logic [2:0]   gb_fill,
  output logic         gb_valid,
  output logic [7:0]   gb_port,
  output logic [127:0] gb_data,
  output logic [4:0]   gb_count,
  output logic         gb_start,
  output logic         gb_end,
  output logic         gb_filler,
  output logic         gb_next_valid,
  output logic [7:0]   gb_next_port,
  output logic         gb_next_break,

  output logic         ev_truncated,
  output logic         ev_dropped
);

  localparam logic [1:0] BEAT_SLOT = 2'd0;
  localparam logic [1:0] BEAT_ABORT = 2'd1;

  localparam int GEARBOX_DEPTH = 4;

  // context word: open, dropping, spare, byte count
  typedef struct packed {
    logic        open;
    logic        dropping;
    logic [13:0] spare;
    logic [15:0] count;
  } context_t;

  // state in registers
  logic       ctx_valid;
  logic [7:0] ctx_port;
  context_t   ctx_word;

  logic       wb_valid;
  logic       wb_dirty;
  logic [7:0] wb_port;
  context_t   wb_word;

  logic       read_pending;
  logic [7:0] read_port;
  context_t   read_word;

  logic       ahead_valid;
  logic [7:0] ahead_port;
  context_t   ahead_word;

  logic       change;
  logic       sram_read;
  logic [7:0] sram_address;

  // sources for the current Port-ID
  logic hit_ctx;
  logic hit_wb;
  logic hit_read;
  logic hit_ahead;
  logic ctx_ready;
  logic settled;

  // The hits are registered one cycle ahead, below.
  assign ctx_ready = hit_ctx || cur_new || hit_wb || hit_read || hit_ahead;
  assign settled   = !cur_ctx || hit_ctx || cur_new;

  // gearbox credit
  // The credit for the next cycle is taken from this cycle's count, the
  // beats in flight and this cycle's beat, leaving out the gearbox's pops.
  logic       s1_valid;
  logic       s2_valid;
  logic [2:0] in_flight;
  logic       credit;

  assign in_flight = 3'(gb_fill) + 3'(s1_valid) + 3'(s2_valid);
  assign bt_ready  = ctx_ready && credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= bt_valid ? in_flight < 3'(GEARBOX_DEPTH - 1) : in_flight < 3'(GEARBOX_DEPTH);
    end
  end

  // state of the beat's Port-ID
  context_t loaded;
  context_t base;

  always_comb begin
    if (hit_wb) begin
      loaded = wb_word;
    end else if (hit_read) begin
      loaded = read_word;
    end else begin
      loaded = ahead_word;
    end
    // A first fragment may come from the middle of an SDU, so the Port-ID
    // starts out dropping and the stored word is not used.
    if (bt_first && bt_new) begin
      base          = '0;
      base.dropping = 1'b1;
    end else if (hit_ctx) begin
      base = ctx_word;
    end else begin
      base = loaded;
    end
  end

  // decision
  logic [16:0] total;
  logic        over;
  logic        lf_end;
  logic        abort_lf;
  context_t    updated;
  logic        out_valid;
  logic        out_start;
  logic        out_end;
  logic        out_filler;
  logic        truncate;
  logic        drop_count;

  assign total    = 17'(base.count) + 17'(bt_count);
  assign over     = base.open && total > {1'b0, cfg_max_sdu};
  assign lf_end   = bt_last && bt_lf;
  assign abort_lf = bt_kind == BEAT_ABORT && bt_lf;

  always_comb begin
    updated    = base;
    out_valid  = 1'b0;
    out_start  = 1'b0;
    out_end    = 1'b0;
    out_filler = 1'b0;
    truncate   = 1'b0;
    drop_count = 1'b0;
    if (bt_kind != BEAT_SLOT) begin
      // abort or loss
      out_valid        = base.open;
      out_filler       = base.open;
      truncate         = base.open;
      drop_count       = bt_kind == BEAT_ABORT && bt_first && base.dropping;
      updated.open     = 1'b0;
      updated.dropping = !abort_lf;
      updated.count    = 16'd0;
    end else if (base.dropping) begin
      drop_count       = bt_first;
      updated.dropping = !lf_end;
    end else if (bt_count == 5'd0) begin
      // A fragment without payload can only end an SDU with a filler.
      if (lf_end && base.open) begin
        out_valid     = 1'b1;
        out_filler    = 1'b1;
        truncate      = 1'b1;
        updated.open  = 1'b0;
        updated.count = 16'd0;
      end
    end else begin
      // The slot that would pass MAX_SDU carries only the filler, and its
      // count is cleared a stage later to keep it off this path. The rest
      // of the SDU is dropped, and the fragment in hand is not counted
      // because dropping counts a fragment at its first beat.
      out_valid        = 1'b1;
      out_filler       = over;
      truncate         = over;
      out_start        = !base.open;
      out_end          = lf_end && !over;
      updated.open     = !lf_end && !over;
      updated.dropping = !lf_end && over;
      updated.count    = lf_end || over ? 16'd0 : (base.open ? total[15:0] : 16'(bt_count));
    end
  end

  // context registers
  assign change = bt_valid && !hit_ctx;

  // hits one cycle ahead
  // We compare the registers' next values with the Port-ID that the reader
  // holds in the next cycle (the current one, or the following one if the
  // reader moves on), and register the hits. They equal compares made in
  // that cycle, and keep the port compares out of the issue path.
  logic       ctx_valid_next;
  logic [7:0] ctx_port_next;
  logic       wb_valid_next;
  logic [7:0] wb_port_next;
  logic       ahead_valid_next;
  logic [7:0] ahead_port_next;
  logic [7:0] target_port;

  assign ctx_valid_next  = ctx_valid || bt_valid;
  assign ctx_port_next   = bt_valid ? bt_port : ctx_port;
  assign wb_valid_next   = wb_valid || (change && ctx_valid);
  assign wb_port_next    = change ? ctx_port : wb_port;
  assign ahead_port_next = read_pending ? read_port : ahead_port;
  assign target_port     = cur_load ? next_port : cur_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ctx   <= 1'b0;
      hit_wb    <= 1'b0;
      hit_read  <= 1'b0;
      hit_ahead <= 1'b0;
    end else begin
      hit_ctx   <= ctx_valid_next && ctx_port_next == target_port;
      hit_wb    <= wb_valid_next && wb_port_next == target_port;
      hit_read  <= sram_read && sram_address == target_port;
      hit_ahead <= ahead_valid_next && ahead_port_next == target_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= 1'b0;
      wb_valid  <= 1'b0;
      wb_dirty  <= 1'b0;
    end else begin
      ctx_valid <= ctx_valid_next;
      wb_valid  <= wb_valid_next;
      wb_dirty  <= change && ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bt_valid) begin
      ctx_port <= bt_port;
      ctx_word <= updated;
    end
    if (change) begin
      wb_port <= ctx_port;
      wb_word <= ctx_word;
    end
  end

  // context memory
  // The write-back goes first, so a word is never read while its newer
  // copy waits in the write-back register.
  logic       need_cur;
  logic       next_hit;
  logic       need_next;
  logic       sram_enable;
  context_t   sram_data;

  assign need_cur     = cur_ctx && !settled && !hit_wb && !hit_read && !hit_ahead;
  assign next_hit     = (ctx_valid && next_port == ctx_port)
                     || (cur_ctx && next_port == cur_port)
                     || (read_pending && next_port == read_port)
                     || (ahead_valid && next_port == ahead_port);
  assign need_next    = next_ctx && !next_new && settled && !next_hit;
  assign sram_read    = !wb_dirty && (need_cur || need_next);
  assign sram_enable  = wb_dirty || sram_read;
  assign sram_address = wb_dirty ? wb_port : (need_cur ? cur_port : next_port);

  cbr_sram_256x32 u_context (
    .clk     (clk),
    .en      (sram_enable),
    .wr_en   (wb_dirty),
    .addr    (sram_address),
    .wr_data (wb_word),
    .rd_data (sram_data)
  );

  assign read_word = sram_data;

  // read-ahead register
  always_comb begin
    if (read_pending) begin
      ahead_valid_next = !(change && bt_port == read_port);
    end else begin
      ahead_valid_next = ahead_valid && !(change && bt_port == ahead_port);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      ahead_valid  <= 1'b0;
    end else begin
      read_pending <= sram_read;
      ahead_valid  <= ahead_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      read_port <= sram_address;
    end
    if (read_pending) begin
      ahead_port <= read_port;
      ahead_word <= read_word;
    end
  end

  // beat pipeline, two stages to meet the bank data
  logic [7:0] s1_port;
  logic [4:0] s1_count;
  logic       s1_start;
  logic       s1_end;
  logic       s1_filler;
  logic       s1_read;
  logic [7:0] s2_port;
  logic [4:0] s2_count;
  logic       s2_start;
  logic       s2_end;
  logic       s2_filler;
  logic       s2_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_read      <= 1'b0;
      s2_valid     <= 1'b0;
      s2_read      <= 1'b0;
      ev_truncated <= 1'b0;
      ev_dropped   <= 1'b0;
    end else begin
      s1_valid     <= bt_valid && out_valid;
      s1_read      <= bt_read;
      s2_valid     <= s1_valid;
      s2_read      <= s1_read;
      ev_truncated <= bt_valid && truncate;
      ev_dropped   <= bt_valid && drop_count;
    end
  end

  always_ff @(posedge clk) begin
    s1_port   <= bt_port;
    s1_count  <= bt_kind == BEAT_SLOT ? bt_count : 5'd0;
    s1_start  <= out_start;
    s1_end    <= out_end;
    s1_filler <= out_filler;
    s2_port   <= s1_port;
    s2_count  <= s1_filler ? 5'd0 : s1_count;
    s2_start  <= s1_start;
    s2_end    <= s1_end;
    s2_filler <= s1_filler;
  end

  assign gb_valid      = s2_valid;
  assign gb_port       = s2_port;
  assign gb_data       = rd_data;
  assign gb_count      = s2_count;
  assign gb_start      = s2_start;
  assign gb_end        = s2_end;
  assign gb_filler     = s2_filler;
  assign gb_next_valid = s1_valid;
  assign gb_next_port  = s1_port;
  assign gb_next_break = s1_start && !s1_filler;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rd_data_valid == s2_read)
        else $error("bank data out of step with its beat");
      assert (!(bt_valid && !bt_ready))
        else $error("beat issued without room or context");
      assert (hit_ctx == (ctx_valid && ctx_port == cur_port)
           && hit_wb == (wb_valid && wb_port == cur_port)
           && hit_read == (read_pending && read_port == cur_port)
           && hit_ahead == (ahead_valid && ahead_port == cur_port))
        else $error("registered context hits out of step");
    end
  end

endmodule
