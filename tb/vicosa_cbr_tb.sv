// Self-checking top-level testbench of vicosa_cbr
`timescale 1ns/1ps

package cbr_stimulus;
  import cbr_ref_model::*;

  localparam int FLAG_CW    = 1;
  localparam int FLAG_MARK  = 2;
  localparam int FLAG_STALL = 4;
  localparam int FLAG_DEAD  = 8;
  localparam int FLAG_REAL  = 16;

  class XgemFrame;
    bit [15:0] port_id;
    bit [15:0] seq;
    bit lf;
    int pli;
    bit [7:0] payload[$];
    bit [1:0] key;
    bit [1:0] options_high;
    int flip_bit = -1;
    bit cw_header;
    int cw_payload_at = -1;
    int stall_at = -1;
    int stall_slots;
    int dead_frames;
    bit cut;
    int cut_room = 48;
    bit new_frame;
    bit fill_after;
    int align = -1;
    bit mark;
    bit idle;

    function int length();
      return 8 + padded_length(pli);
    endfunction

    function void encode(ref bit [7:0] bytes[$], ref int flags[$]);
      bit [63:0] header;
      int flag;
      header = make_header(pli[13:0], key, port_id, {options_high, seq}, lf);
      if (flip_bit >= 0)
        header[flip_bit] = ~header[flip_bit];
      for (int i = 0; i < 8; i++) begin
        flag = idle ? 0 : FLAG_REAL;
        if (i == 0 && cw_header)
          flag |= FLAG_CW;
        if (i == 0 && mark)
          flag |= FLAG_MARK;
        bytes.push_back(header[63 - 8 * i -: 8]);
        flags.push_back(flag);
      end
      for (int i = 0; i < padded_length(pli); i++) begin
        flag = idle ? 0 : FLAG_REAL;
        if (i == cw_payload_at)
          flag |= FLAG_CW;
        if (i == stall_at)
          flag |= dead_frames > 0 ? (FLAG_DEAD | (dead_frames << 8)) : (FLAG_STALL | (stall_slots << 8));
        bytes.push_back(i < pli ? payload[i] : 8'h00);
        flags.push_back(flag);
      end
    endfunction
  endclass

  // One ingress channel. PHY frames start on a fixed schedule of clk_d2 slots,
  // so both channels keep their superframe counts in step whatever they carry.
  class ChannelSource;
    int channel;
    XgemFrame pending[$];
    bit [7:0] line[$];
    int line_flags[$];
    int frame_words = 128;
    int period = 136;
    int gap_percent;
    bit noisy_idle = 1;
    bit running;
    longint next_start;
    int frame_index;
    bit [15:0] sfc_base;
    int words_left;
    int room;
    int stall_left;
    int skip_starts;
    int faults;
    bit [127:0] stray_word;
    int stray_words;

    function new(int index);
      channel = index;
    endfunction

    function void start(longint slot, bit [15:0] base, int first_index);
      running = 1;
      next_start = slot;
      sfc_base = base;
      frame_index = first_index;
      words_left = 0;
      stall_left = 0;
      skip_starts = 0;
      stray_words = 0;
      line.delete();
      line_flags.delete();
    endfunction

    function void stop();
      running = 0;
      stray_words = 0;
      words_left = 0;
      stall_left = 0;
      line.delete();
      line_flags.delete();
      pending.delete();
    endfunction

    function bit busy();
      if (pending.size() > 0)
        return 1;
      foreach (line_flags[i])
        if (line_flags[i] & FLAG_REAL)
          return 1;
      return 0;
    endfunction

    function void append(XgemFrame frame);
      frame.encode(line, line_flags);
      room -= frame.length();
    endfunction

    function void append_idle(int length);
      XgemFrame filler;
      filler = new();
      filler.idle = 1;
      filler.port_id = 16'hFFFF;
      filler.pli = length == 8 ? 0 : length - 8;
      filler.seq = $urandom;
      filler.key = $urandom;
      filler.lf = $urandom;
      repeat (filler.pli)
        filler.payload.push_back(8'h00);
      append(filler);
    endfunction

    function void idle_step();
      append_idle(room % 8 == 4 ? 20 : 8);
    endfunction

    function void fill_rest();
      while (room > 0)
        idle_step();
    endfunction

    // a remainder of 4 or 12 bytes could not be closed with idle frames
    function bit fits(int length);
      return length <= room && room - length != 4 && room - length != 12;
    endfunction

    function void refill();
      XgemFrame frame;
      int cursor;
      int padding;
      int filler;
      while (line.size() < 16 && room > 0) begin
        if (pending.size() == 0) begin
          idle_step();
          continue;
        end
        frame = pending[0];
        if (frame.new_frame && room != frame_words * 16) begin
          fill_rest();
          continue;
        end
        if (frame.cut) begin
          if (room > frame.cut_room) begin
            idle_step();
            continue;
          end
          append(frame);
          void'(pending.pop_front());
          room = 0;
          continue;
        end
        if (frame.align >= 0) begin
          cursor = frame_words * 16 - room;
          padding = (frame.align - cursor) & 15;
          if (padding != 0) begin
            filler = padding == 8 ? 8 : padding + 16;
            if (!fits(filler + frame.length())) begin
              fill_rest();
              continue;
            end
            append_idle(filler);
          end
        end
        if (!fits(frame.length())) begin
          if (frame.length() > frame_words * 16) begin
            faults++;
            $display("[%0t] BENCH ERROR stimulus: frame of %0d bytes exceeds the PHY frame", $time,
                     frame.length());
            void'(pending.pop_front());
            continue;
          end
          fill_rest();
          continue;
        end
        append(frame);
        void'(pending.pop_front());
        if (frame.fill_after)
          fill_rest();
      end
    endfunction

    function void next_word(longint slot, output bit valid, output bit [127:0] data, output bit frame_start,
                            output bit [15:0] sfc, output bit cw_fail, output bit mark);
      valid = 0;
      mark = 0;
      data = {$urandom, $urandom, $urandom, $urandom};
      sfc = $urandom;
      frame_start = noisy_idle ? $urandom_range(1, 0) : 0;
      cw_fail = noisy_idle ? $urandom_range(1, 0) : 0;
      if (!running && stray_words > 0) begin
        stray_words--;
        valid = 1;
        data = stray_word;
        frame_start = 0;
        cw_fail = 0;
        return;
      end
      if (!running)
        return;
      if (slot >= next_start) begin
        next_start += period;
        line.delete();
        line_flags.delete();
        if (skip_starts > 0) begin
          skip_starts--;
          frame_index++;
          words_left = 0;
          return;
        end
        words_left = frame_words;
        room = frame_words * 16;
        stall_left = 0;
        sfc = sfc_base + frame_index[15:0];
        frame_index++;
        refill();
        frame_start = 1;
      end else begin
        frame_start = noisy_idle ? $urandom_range(1, 0) : 0;
        if (words_left == 0)
          return;
        if (stall_left > 0) begin
          stall_left--;
          return;
        end
        if (gap_percent > 0 && words_left < next_start - slot && $urandom_range(99, 0) < gap_percent)
          return;
        refill();
        for (int i = 0; i < 16; i++) begin
          if (line_flags[i] & FLAG_DEAD) begin
            skip_starts = line_flags[i] >> 8;
            words_left = 0;
            line.delete();
            line_flags.delete();
            return;
          end
          if (line_flags[i] & FLAG_STALL) begin
            stall_left = (line_flags[i] >> 8) - 1;
            line_flags[i] &= ~FLAG_STALL;
            return;
          end
        end
        frame_start = 0;
      end
      cw_fail = 0;
      for (int i = 0; i < 16; i++) begin
        data[127 - 8 * i -: 8] = line.pop_front();
        if (line_flags[0] & FLAG_CW)
          cw_fail = 1;
        if (line_flags[0] & FLAG_MARK)
          mark = 1;
        void'(line_flags.pop_front());
      end
      valid = 1;
      words_left--;
    endfunction
  endclass

endpackage

module vicosa_cbr_tb;
  import cbr_ref_model::*;
  import cbr_stimulus::*;

  // register map
  localparam bit [11:0] ADDR_ID              = 12'h000;
  localparam bit [11:0] ADDR_CTRL            = 12'h004;
  localparam bit [11:0] ADDR_PORT_BASE       = 12'h008;
  localparam bit [11:0] ADDR_LOSS_TIMEOUT    = 12'h00C;
  localparam bit [11:0] ADDR_ALIGN_TIMEOUT   = 12'h010;
  localparam bit [11:0] ADDR_LEAD_FREE       = 12'h014;
  localparam bit [11:0] ADDR_PAYLOAD_TIMEOUT = 12'h018;
  localparam bit [11:0] ADDR_MAX_SDU         = 12'h01C;
  localparam bit [11:0] ADDR_CMD             = 12'h020;
  localparam bit [11:0] ADDR_STATUS          = 12'h024;
  localparam bit [11:0] ADDR_HEC_FAIL0       = 12'h040;
  localparam bit [11:0] ADDR_HEC_FAIL1       = 12'h044;
  localparam bit [11:0] ADDR_FILTERED        = 12'h048;
  localparam bit [11:0] ADDR_NO_ROOM         = 12'h04C;
  localparam bit [11:0] ADDR_ABORTED         = 12'h050;
  localparam bit [11:0] ADDR_LATE            = 12'h054;
  localparam bit [11:0] ADDR_LOSS            = 12'h058;
  localparam bit [11:0] ADDR_TRUNCATED       = 12'h05C;
  localparam bit [11:0] ADDR_COMMITTED       = 12'h060;
  localparam bit [11:0] ADDR_SDU_OUT         = 12'h064;
  localparam bit [11:0] ADDR_DROPPED         = 12'h068;

  localparam bit [31:0] ID_VALUE = 32'h4342_5201;

  localparam int RESPONSE_OKAY    = 0;
  localparam int RESPONSE_ERROR   = 1;
  localparam int RESPONSE_RESET   = 2;
  localparam int RESPONSE_TIMEOUT = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  logic clk_root;
  logic div_sync;
  logic rst_n;
  logic [127:0] ch0_data;
  logic ch0_valid;
  logic ch0_frame_start;
  logic [15:0] ch0_sfc;
  logic ch0_cw_fail;
  logic [127:0] ch1_data;
  logic ch1_valid;
  logic ch1_frame_start;
  logic [15:0] ch1_sfc;
  logic ch1_cw_fail;
  logic [511:0] eg_data;
  logic eg_valid;
  logic eg_ready;
  logic eg_start;
  logic eg_end;
  logic [5:0] eg_empty;
  logic [15:0] eg_port_id;
  logic hclk;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_clk;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vicosa_cbr dut (
    .clk_root(clk_root),
    .div_sync(div_sync),
    .rst_n(rst_n),
    .ch0_data(ch0_data),
    .ch0_valid(ch0_valid),
    .ch0_frame_start(ch0_frame_start),
    .ch0_sfc(ch0_sfc),
    .ch0_cw_fail(ch0_cw_fail),
    .ch1_data(ch1_data),
    .ch1_valid(ch1_valid),
    .ch1_frame_start(ch1_frame_start),
    .ch1_sfc(ch1_sfc),
    .ch1_cw_fail(ch1_cw_fail),
    .eg_data(eg_data),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_start(eg_start),
    .eg_end(eg_end),
    .eg_empty(eg_empty),
    .eg_port_id(eg_port_id),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  Model model;
  ChannelSource source[2];
  string test_name;
  int seed;
  int watchdog_us;
  real period_ns;
  int root_high_ps;
  int root_low_ps;
  int hclk_phase_ps;

  // clk_root phase: 0 when the last rising edge was a clk_d4 edge
  longint root_edges;
  int phase;
  longint d2_slot;
  longint hclk_edges;
  bit started;
  bit monitor_on;

  // egress monitor state
  int ready_mode;
  int ready_percent;
  bit holding;
  bit [511:0] held_data;
  bit [24:0] held_fields;
  longint last_egress_edge;
  longint reset_edge;
  bit [15:0] latency_port;
  bit latency_armed;
  longint latency_present;
  longint mark_capture[2];
  longint start_capture[2];
  logic [536:0] egress_after_edge;
  bit egress_after_valid;

  // AHB master state
  bit ahb_lock;
  bit [31:0] config_value[bit [11:0]];

  // sender numbering per Port-ID
  int unsigned next_seq[int];

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(root_low_ps / 1000.0) clk_root = 1'b1;
        #(root_high_ps / 1000.0) clk_root = 1'b0;
      end
      begin
        #(hclk_phase_ps / 1000.0);
        forever begin
          #2.0 hclk = 1'b1;
          #2.0 hclk = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk_root) begin
    root_edges = root_edges + 1;
    phase = (phase + 1) & 3;
  end

  always @(posedge hclk)
    hclk_edges = hclk_edges + 1;

  // Inputs change on the falling edge of clk_root, half a period away from any
  // divided-clock edge, so the capture never races the drive.
  always @(negedge clk_root) begin
    if (started) begin
      if (phase == 0 || phase == 2)
        drive_ingress();
      watch_egress();
      if (phase == 3)
        sample_egress();
      model.tick(root_edges);
    end
  end

  // errors
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // ingress drive
  function automatic void drive_ingress();
    bit valid;
    bit [127:0] data;
    bit frame_start;
    bit [15:0] sfc;
    bit cw_fail;
    bit mark;
    d2_slot++;
    for (int ch = 0; ch < 2; ch++) begin
      source[ch].next_word(d2_slot, valid, data, frame_start, sfc, cw_fail, mark);
      if (ch == 0) begin
        ch0_valid = valid;
        ch0_data = data;
        ch0_frame_start = frame_start;
        ch0_sfc = sfc;
        ch0_cw_fail = cw_fail;
      end else begin
        ch1_valid = valid;
        ch1_data = data;
        ch1_frame_start = frame_start;
        ch1_sfc = sfc;
        ch1_cw_fail = cw_fail;
      end
      model.ingress_word(ch, valid, data, frame_start, cw_fail, root_edges + 2);
      if (mark)
        mark_capture[ch] = root_edges + 2;
      if (valid && frame_start)
        start_capture[ch] = root_edges + 2;
    end
  endfunction

  // egress sample, just before the clk_d4 edge that takes the word
  function automatic bit choose_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
      default: return 1'b0;
    endcase
  endfunction

  // The egress outputs come from clk_d4 registers, so they must keep the value
  // seen half a clk_root period after the bench's clk_d4 edge until just before
  // the next one. A divider out of phase with div_sync shows up here.
  function automatic void watch_egress();
    logic [536:0] outputs;
    outputs = {eg_valid, eg_start, eg_end, eg_empty, eg_port_id, eg_data};
    if (!monitor_on || rst_n !== 1'b1) begin
      egress_after_valid = 0;
      return;
    end
    if (phase == 0) begin
      egress_after_edge = outputs;
      egress_after_valid = 1;
    end else if (egress_after_valid && outputs !== egress_after_edge) begin
      fail($sformatf("egress outputs changed %0d clk_root cycles after a clk_d4 edge (eg_valid %b, eg_port_id %04h)",
                     phase, eg_valid, eg_port_id));
      egress_after_valid = 0;
    end
  endfunction

  function automatic void sample_egress();
    bit ready;
    bit [24:0] fields;
    ready = choose_ready();
    eg_ready = ready;
    if (!monitor_on)
      return;
    if (rst_n !== 1'b1) begin
      holding = 0;
      if (root_edges - 3 > reset_edge && eg_valid !== 1'b0)
        fail("eg_valid is not 0 during rst_n");
      return;
    end
    if ($isunknown(eg_valid)) begin
      fail("eg_valid is unknown");
      return;
    end
    fields = {eg_start, eg_end, eg_empty, eg_port_id, 1'b1};
    if (eg_valid) begin
      if ($isunknown({eg_data, fields}))
        fail("egress word or fields unknown while eg_valid");
      if (holding && (eg_data !== held_data || fields !== held_fields))
        fail($sformatf("egress word of Port-ID %04h changed while eg_ready was low (was %04h)", eg_port_id,
                       held_fields[16:1]));
      if (latency_armed && eg_port_id == latency_port) begin
        latency_armed = 0;
        latency_present = root_edges - 3;
      end
      if (ready)
        model.egress_word(eg_data, eg_empty, eg_start, eg_end, eg_port_id, root_edges - 3);
      holding = !ready;
      held_data = eg_data;
      held_fields = fields;
      last_egress_edge = root_edges;
    end else begin
      if (holding)
        fail("eg_valid fell while eg_ready was low");
      holding = 0;
    end
  endfunction

  // AHB master, driven and sampled on the falling edge of hclk
  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                              input bit [31:0] wdata, output bit [31:0] rdata, output int response,
                              output int waits);
    bit ready_at_edge;
    bit error_first;
    rdata = 0;
    waits = 0;
    error_first = 0;
    forever begin
      @(negedge hclk);
      if (!ahb_lock)
        break;
    end
    ahb_lock = 1;
    if (hresetn !== 1'b1) begin
      response = RESPONSE_RESET;
      ahb_lock = 0;
      return;
    end
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      ready_at_edge = ahb_hreadyout === 1'b1;
      @(negedge hclk);
      if (hresetn !== 1'b1)
        break;
    end while (!ready_at_edge);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom;
    ahb_hwrite = $urandom;
    ahb_hsize = 3'd2;
    ahb_hwdata = write ? wdata : $urandom;
    response = RESPONSE_TIMEOUT;
    forever begin
      if (hresetn !== 1'b1) begin
        response = RESPONSE_RESET;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        if (ahb_hresp === 1'b1) begin
          response = RESPONSE_ERROR;
          if (!error_first)
            fail($sformatf("ERROR response at %03h without its first cycle", address));
        end else begin
          response = RESPONSE_OKAY;
        end
        break;
      end
      error_first = ahb_hresp === 1'b1;
      waits++;
      if (waits > 64) begin
        fail($sformatf("AHB access to %03h did not end within 64 hclk cycles", address));
        break;
      end
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hwdata = $urandom;
    ahb_lock = 0;
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, output int response);
    int waits;
    ahb_transfer(0, address, 3'd2, 0, data, response, waits);
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data, output int response);
    bit [31:0] unused;
    int waits;
    ahb_transfer(1, address, 3'd2, data, unused, response, waits);
  endtask

  task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input string label);
    bit [31:0] data;
    int response;
    ahb_read(address, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("%s: read of %03h gave response %0d", label, address, response));
    else if (data !== expected)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", label, address, data, expected));
  endtask

  function automatic bit [31:0] field_mask(bit [11:0] address);
    case (address)
      ADDR_CTRL: return 32'h3;
      ADDR_PORT_BASE: return 32'hFF;
      ADDR_LOSS_TIMEOUT: return 32'hF_FFFF;
      ADDR_ALIGN_TIMEOUT: return 32'hF_FFFF;
      ADDR_LEAD_FREE: return 32'h3F;
      ADDR_PAYLOAD_TIMEOUT: return 32'hFFF;
      ADDR_MAX_SDU: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void config_defaults();
    config_value[ADDR_CTRL] = 32'h3;
    config_value[ADDR_PORT_BASE] = 32'h0;
    config_value[ADDR_LOSS_TIMEOUT] = 11250;
    config_value[ADDR_ALIGN_TIMEOUT] = 281250;
    config_value[ADDR_LEAD_FREE] = 8;
    config_value[ADDR_PAYLOAD_TIMEOUT] = 64;
    config_value[ADDR_MAX_SDU] = 16383;
    model.port_base = 0;
    model.channel_enable = 2'b11;
    model.loss_timeout = 11250;
    model.payload_timeout = 64;
    model.max_sdu = 16383;
  endfunction

  function automatic void apply_config(bit [11:0] address, bit [31:0] value);
    value &= field_mask(address);
    config_value[address] = value;
    case (address)
      ADDR_CTRL: model.channel_enable = value[1:0];
      ADDR_PORT_BASE: model.port_base = value[7:0];
      ADDR_LOSS_TIMEOUT: model.loss_timeout = value;
      ADDR_PAYLOAD_TIMEOUT: model.payload_timeout = value;
      ADDR_MAX_SDU: model.max_sdu = value;
      default: ;
    endcase
  endfunction

  // a write with a STATUS read in the next address phase
  task automatic ahb_write_then_status(input bit [11:0] address, input bit [31:0] value, output bit [31:0] status);
    forever begin
      @(negedge hclk);
      if (!ahb_lock)
        break;
    end
    ahb_lock = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = value;
    ahb_haddr = ADDR_STATUS;
    ahb_hwrite = 0;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("configuration write of %03h not answered at once with OKAY", address));
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    status = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("STATUS read after a configuration write not answered at once with OKAY");
    @(negedge hclk);
    ahb_lock = 0;
  endtask

  // write and wait for the copy into clk_root
  task automatic config_write(bit [11:0] address, bit [31:0] value, bit expect_pending = 0);
    int response;
    bit [31:0] status;
    int polls;
    if (expect_pending) begin
      ahb_write_then_status(address, value, status);
      if (!status[1])
        fail($sformatf("STATUS reads %08h in the cycle after a configuration write, bit 1 not set", status));
    end else begin
      ahb_write(address, value, response);
      if (response != RESPONSE_OKAY)
        fail($sformatf("configuration write of %03h gave response %0d", address, response));
    end
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status, response);
      polls++;
    end while (status[1] && polls < 40);
    if (status[1])
      fail("configuration copy still pending after 40 STATUS reads");

    // the parsers take the copy a few clk_d2 cycles after clk_root
    cycles(16);
    apply_config(address, value);
  endtask

  task automatic command_invalidate(int index, bit all);
    int response;
    ahb_write(ADDR_CMD, all ? 32'h1_0000 : index, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("CMD write gave response %0d", response));
    if (all)
      for (int i = 0; i < 256; i++)
        model.invalidate(i);
    else
      model.invalidate(index);
  endtask

  task automatic read_counter(bit [11:0] address, output bit [31:0] value);
    int response;
    ahb_read(address, value, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("counter read of %03h gave response %0d", address, response));
  endtask

  task automatic check_counter(bit [11:0] address, string name, int expected);
    bit [31:0] value;
    read_counter(address, value);
    if (value != expected)
      fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
  endtask

  // counters against the model, once the datapath is quiet
  task automatic check_counters(string label);
    bit [31:0] aborted;
    bit [31:0] no_room;
    int extra;
    int truncated;
    check_counter(ADDR_HEC_FAIL0, "HEC_FAIL0", model.hec_fail[0]);
    check_counter(ADDR_HEC_FAIL1, "HEC_FAIL1", model.hec_fail[1]);
    check_counter(ADDR_FILTERED, "FILTERED", model.filtered);
    check_counter(ADDR_LATE, "LATE", model.late);
    check_counter(ADDR_LOSS, "LOSS", model.loss);
    check_counter(ADDR_DROPPED, "DROPPED", model.dropped);
    read_counter(ADDR_ABORTED, aborted);
    read_counter(ADDR_NO_ROOM, no_room);
    extra = int'(aborted) - model.aborted;
    if (extra < model.flood_truncated || extra > model.flood_truncated + model.missing[OPTIONAL_FLOOD])
      fail($sformatf("counter ABORTED reads %0d, expected %0d plus %0d..%0d flood aborts", aborted,
                     model.aborted, model.flood_truncated, model.flood_truncated + model.missing[OPTIONAL_FLOOD]));
    check_counter(ADDR_NO_ROOM, "NO_ROOM", model.missing[OPTIONAL_ROOM] + model.missing[OPTIONAL_FLOOD] -
                  (extra - model.flood_truncated));
    truncated = model.truncated + model.flood_truncated + model.trunc_uncertain - model.missing[OPTIONAL_ABORT];
    check_counter(ADDR_TRUNCATED, "TRUNCATED", truncated);
    check_counter(ADDR_COMMITTED, "COMMITTED", model.committed - int'(no_room));
    check_counter(ADDR_SDU_OUT, "SDU_OUT", model.received_sdus);
    $display("[%0t] counters checked (%s): committed %0d, SDUs %0d, no room %0d, aborted %0d, loss %0d",
             $time, label, model.committed - int'(no_room), model.received_sdus, no_room, aborted, model.loss);
  endtask

  // traffic
  function automatic XgemFrame make_frame(bit [15:0] port_id, int pli, bit lf);
    XgemFrame frame;
    frame = new();
    frame.port_id = port_id;
    frame.pli = pli;
    frame.lf = lf;
    if (!next_seq.exists(port_id))
      next_seq[port_id] = $urandom_range(65535, 0);
    frame.seq = next_seq[port_id];
    next_seq[port_id] = (next_seq[port_id] + 1) & 16'hFFFF;
    frame.key = $urandom;
    frame.options_high = $urandom;
    repeat (pli)
      frame.payload.push_back($urandom);
    return frame;
  endfunction

  // a fragment with a number of its own, leaving the sender's numbering alone
  function automatic XgemFrame make_frame_seq(bit [15:0] port_id, int pli, bit lf, bit [15:0] seq);
    XgemFrame frame;
    int unsigned saved;
    saved = next_seq.exists(port_id) ? next_seq[port_id] : $urandom_range(65535, 0);
    frame = make_frame(port_id, pli, lf);
    frame.seq = seq;
    next_seq[port_id] = saved;
    return frame;
  endfunction

  function automatic XgemFrame send(int ch, bit [15:0] port_id, int pli, bit lf);
    XgemFrame frame;
    frame = make_frame(port_id, pli, lf);
    source[ch].pending.push_back(frame);
    return frame;
  endfunction

  // a fragment with cw_fail on the word that holds payload byte at, and
  // filler after it up to the next frame start
  function automatic XgemFrame send_cw_payload(int ch, bit [15:0] port_id, int pli, bit lf, int at);
    XgemFrame frame;
    frame = make_frame(port_id, pli, lf);
    frame.cw_payload_at = at;
    frame.fill_after = 1;
    source[ch].pending.push_back(frame);
    return frame;
  endfunction

  function automatic int queued_bytes(int ch);
    int total;
    total = source[ch].line.size();
    foreach (source[ch].pending[i])
      total += source[ch].pending[i].length();
    return total;
  endfunction

  // Channel 2 sends each fragment on the channel with less queued, so a Port-ID
  // striped over both never runs further out of order than the window holds.
  function automatic void send_sdu(int ch, bit [15:0] port_id, int length, int largest);
    int pli;
    int target;
    int difference;
    while (length > 0) begin
      pli = $urandom_range(largest, 1);
      if (pli > length)
        pli = length;
      length -= pli;
      target = ch;
      if (ch == 2) begin
        difference = queued_bytes(0) - queued_bytes(1);
        target = difference > 64 ? 1 : difference < -64 ? 0 : $urandom_range(1, 0);
      end
      void'(send(target, port_id, pli, length == 0));
    end
  endfunction

  function automatic void skip_seq(bit [15:0] port_id);
    next_seq[port_id] = (next_seq[port_id] + 1) & 16'hFFFF;
  endfunction

  function automatic XgemFrame idle_frame(int length);
    XgemFrame frame;
    frame = make_frame_seq(16'hFFFF, length - 8, 0, 0);
    frame.idle = 1;
    return frame;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_root);
  endtask

  function automatic void start_sources(int skew);
    bit [15:0] base;
    base = $urandom;
    source[0].start(d2_slot + 2, base, 0);
    source[1].start(d2_slot + 2 + skew, base, 0);
  endfunction

  function automatic void frame_shape(int words, int period, int gap_percent);
    for (int ch = 0; ch < 2; ch++) begin
      source[ch].frame_words = words;
      source[ch].period = period;
      source[ch].gap_percent = gap_percent;
    end
  endfunction

  task automatic wait_sent();
    longint begin_edge;
    begin_edge = root_edges;
    while (source[0].busy() || source[1].busy()) begin
      cycles(16);
      if (root_edges - begin_edge > 100000) begin
        fail("ingress traffic not sent within 100,000 cycles");
        return;
      end
    end
  endtask

  // wait until everything sent has come out, then settle the scoreboard
  task automatic drain(string label);
    longint begin_edge;
    wait_sent();
    begin_edge = root_edges;
    while (!model.quiet() || root_edges - last_egress_edge < 400 || root_edges - begin_edge < 400 ||
           (model.outstanding() > 0 && root_edges - last_egress_edge < 3000)) begin
      cycles(16);
      if (root_edges - begin_edge > 100000) begin
        fail($sformatf("%s: datapath not quiet within 100,000 cycles", label));
        break;
      end
    end
    model.finalize();
  endtask

  // power-up and resets
  task automatic datapath_reset_assert();
    rst_n = 0;
    reset_edge = root_edges;
    holding = 0;
    model.reset_assert();
    source[0].stop();
    source[1].stop();
  endtask

  task automatic datapath_reset_release();
    rst_n = 1;
    model.reset_release();
  endtask

  // A header {half, half} is clean at every 4-byte lane of a word made of the
  // same 32-bit half, so a parser that kept its delineation across a reset
  // takes fragments from such words wherever its pointer stands.
  function automatic bit [127:0] stray_word(bit [7:0] base);
    bit [31:0] half;
    for (int pli = 1; pli < 64; pli++)
      for (int low = 0; low < 1024; low++) begin
        half = {pli[13:0], low[9:8], base, low[7:0]};
        if (half[15:0] != 16'hFFFF && header_clean({half, half}))
          return {4{half}};
      end
    fail($sformatf("no stray header word for PORT_BASE %02h", base));
    return '0;
  endfunction

  // Words without a frame start right after the release must be ignored. Then
  // ingress restarts with a frame start on both channels.
  task automatic restart_traffic();
    for (int ch = 0; ch < 2; ch++) begin
      source[ch].stray_word = stray_word(config_value[ADDR_PORT_BASE][7:0]);
      source[ch].stray_words = 16;
    end
    cycles(40);
    start_sources(0);
    cycles(8);
  endtask

  task automatic wait_status_clear();
    bit [31:0] status;
    int response;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status, response);
      polls++;
    end while ((response != RESPONSE_OKAY || status[1:0] != 0) && polls < 40);
    if (status[1:0] != 0)
      fail($sformatf("STATUS stays %08h after reset", status));
  endtask

  task automatic power_up();
    rst_n = 0;
    hresetn = 0;
    repeat (3) @(negedge clk_root);
    div_sync = 1;
    phase = 2;
    @(negedge clk_root);
    div_sync = 0;
    reset_edge = root_edges + 4;
    started = 1;
    monitor_on = 1;
    #($urandom_range(20000, 8000) / 1000.0);
    hresetn = 1;
    #($urandom_range(30000, 16000) / 1000.0);
    datapath_reset_release();
    wait_status_clear();
  endtask

  // An invalid Port-ID drops up to and including its first LF fragment, and its
  // first fragment must come alone on one channel, so every Port-ID starts with
  // a lone LF fragment that is expected to be dropped.
  task automatic prime(bit [15:0] port_id, int ch);
    void'(send(ch, port_id, $urandom_range(40, 8), 1));
  endtask

  task automatic finish_run();
    int total;
    if (model.sdus_in_run == 0)
      fail("no SDU reached the egress in this run");
    total = model.errors + source[0].faults + source[1].faults;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", total, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // A fragment held out of order keeps every block it takes. One of HELD_BYTES
  // leaves a few blocks above the eight below which the loss rule fires, so a
  // buffer that lost blocks to earlier aborts and drops shows a loss or an abort.
  localparam int HELD_BYTES = 15680;

  // Late and aborted fragments that wait unread are freed by walking their
  // links. Fragments of most of the buffer take nearly every block number,
  // once late and once aborted while held out of order, on each channel.
  task automatic long_walks(bit [15:0] port_id);
    bit [15:0] port;
    XgemFrame missing;
    XgemFrame frame;
    for (int ch = 0; ch < 2; ch++) begin
      port = port_id + ch;
      prime(port, ch);
      drain("priming for long walks");
      $display("[%0t] case: late and held aborted fragments of 15,000 bytes on channel %0d", $time, ch);
      frame = make_frame_seq(port, 15000, 1, next_seq[port] - 1);
      frame.new_frame = 1;
      source[ch].pending.push_back(frame);
      drain("late fragment of 15,000 bytes");

      missing = make_frame(port, 40, 0);
      frame = make_frame(port, 15000, 1);
      frame.new_frame = 1;
      frame.cw_payload_at = 14000;
      frame.fill_after = 1;
      source[ch].pending.push_back(frame);
      source[ch].pending.push_back(missing);
      drain("held fragment of 15,000 bytes aborted");
    end
  endtask

  task automatic check_buffer_free(bit [15:0] port_id);
    bit [11:0] addresses[3];
    bit [31:0] first_count[3];
    bit [31:0] last_count[3];
    string names[3];
    XgemFrame missing;
    XgemFrame held;
    addresses = '{ADDR_NO_ROOM, ADDR_ABORTED, ADDR_LOSS};
    names = '{"NO_ROOM", "ABORTED", "LOSS"};
    drain("before the free buffer check");
    frame_shape(1100, 1180, 0);
    config_write(ADDR_LOSS_TIMEOUT, 11250);
    long_walks(port_id + 1);
    prime(port_id, 0);
    drain("priming the free buffer check");
    foreach (addresses[i])
      read_counter(addresses[i], first_count[i]);

    $display("[%0t] case: whole buffer free, %0d bytes held out of order", $time, HELD_BYTES);
    missing = make_frame(port_id, 40, 0);
    held = make_frame(port_id, HELD_BYTES, 1);
    held.new_frame = 1;
    source[0].pending.push_back(held);
    source[0].pending.push_back(missing);
    drain("free buffer check");
    foreach (addresses[i]) begin
      read_counter(addresses[i], last_count[i]);
      if (last_count[i] != first_count[i])
        fail($sformatf("buffer not free: %s went from %0d to %0d with %0d bytes held", names[i], first_count[i],
                       last_count[i], HELD_BYTES));
    end
  endtask

  // workload: striped 16-byte frames at one fragment per clk_root cycle
  task automatic test_workload();
    bit [15:0] port_id;
    bit [31:0] count_before;
    bit [31:0] count_after;
    int offered;
    int sdu_left;
    int ch;
    XgemFrame frame;
    real rate;
    power_up();
    frame_shape(256, 256, 0);
    start_sources(0);
    port_id = 16'h002A;
    prime(port_id, 0);
    cycles(300);
    read_counter(ADDR_COMMITTED, count_before);

    // R1 bank conflicts: both writers run in lockstep, one slot per fragment, so
    // their bank pointers stay together and the reader follows them through the
    // same banks. A two-slot fragment on channel 1 moves its pointer by one bank,
    // and after four of them every pairing of writer and reader banks has run.
    $display("[%0t] case R1: bank conflicts under sustained striped traffic", $time);
    offered = 6000;
    sdu_left = $urandom_range(160, 40);
    for (int n = 0; n < offered; n++) begin
      ch = (n + 1) % 2;
      sdu_left--;
      frame = make_frame(port_id, (ch == 1 && n % 1500 == 1498) ? 24 : 8, sdu_left == 0 || n == offered - 1);
      source[ch].pending.push_back(frame);
      if (sdu_left == 0)
        sdu_left = $urandom_range(160, 40);
    end
    drain("workload");
    read_counter(ADDR_COMMITTED, count_after);
    rate = real'(count_after - count_before) / real'(offered);
    $display("FIGURE commits_per_cycle %0.2f", rate);
    if (count_after - count_before < offered)
      fail($sformatf("%0d of %0d offered fragments committed", count_after - count_before, offered));
    check_counters("workload");
  endtask

  // One marked 64-byte fragment that starts a frame on a channel, timed from
  // its capture to its first egress word. Returns once it has left or after
  // the given cycles, with latency_armed still 1 in that case.
  task automatic send_marked(int channel, bit [15:0] port_id, int timeout);
    XgemFrame frame;
    frame = make_frame(port_id, 64, 1);
    frame.new_frame = 1;
    frame.mark = 1;
    mark_capture[channel] = -1;
    latency_port = port_id;
    latency_armed = 1;
    source[channel].pending.push_back(frame);
    // the inner fork keeps disable fork away from the clock processes
    fork
      begin
        fork
          cycles(timeout);
          wait (!latency_armed);
        join_any
        disable fork;
      end
    join
  endtask

  // latency of a lone in-order fragment, channels aligned and then skewed
  task automatic test_latency();
    int worst;
    int latency;
    bit [15:0] port_id;
    power_up();
    frame_shape(64, 80, 0);
    start_sources(0);

    // the measured fragment is the second of its Port-ID, after a dropped one
    for (int step = 0; step < 4; step++)
      prime(16'h0060 + step, step % 2);
    drain("priming");
    cycles(300);
    worst = 0;
    for (int step = 0; step < 4; step++) begin
      // channel 1 then lags by 20 clk_d2 cycles in frame starts and superframe count
      if (step == 2) begin
        source[1].next_start += 20;
        cycles(400);
      end
      port_id = 16'h0060 + step;
      send_marked(step % 2, port_id, 600);
      if (latency_armed || mark_capture[step % 2] < 0) begin
        fail($sformatf("lone fragment on channel %0d never reached the egress", step % 2));
        latency_armed = 0;
        continue;
      end
      latency = latency_present - mark_capture[step % 2];
      $display("[%0t] latency %s channel %0d: %0d cycles", $time, step < 2 ? "aligned" : "skewed", step % 2,
               latency);
      if (latency > worst)
        worst = latency;
      cycles(200);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 40)
      fail($sformatf("lone fragment latency %0d cycles exceeds 40", worst));

    // ALIGN_TIMEOUT, with LEAD_FREE at its largest so that the lead rule never
    // releases, once per quiet channel and with two values
    config_write(ADDR_LEAD_FREE, 63);
    config_write(ADDR_ALIGN_TIMEOUT, 1500);
    align_timeout(1, 16'h0060);
    config_write(ADDR_ALIGN_TIMEOUT, 2600);
    align_timeout(0, 16'h0061);
    config_write(ADDR_ALIGN_TIMEOUT, 281250);
    config_write(ADDR_LEAD_FREE, 8);
    drain("latency");
    check_counters("latency");
  endtask

  // One channel stops sending frame starts just after one, and the other sends
  // a fragment in its next superframe, which the skew rule holds. The fragment
  // may leave only once the quiet channel has been silent for ALIGN_TIMEOUT
  // cycles, and must then reach the egress within the lone-fragment latency.
  task automatic align_timeout(int quiet, bit [15:0] port_id);
    int sender;
    int limit;
    longint silent_from;
    longint held;
    sender = 1 - quiet;
    limit = config_value[ADDR_ALIGN_TIMEOUT];
    $display("[%0t] case: ALIGN_TIMEOUT %0d with channel %0d quiet", $time, limit, quiet);
    silent_from = start_capture[quiet];
    while (start_capture[quiet] == silent_from)
      cycles(1);
    silent_from = start_capture[quiet];
    source[quiet].skip_starts = (limit + 1000) / (2 * source[quiet].period) + 1;

    // the sender's frame of the same superframe must pass first
    while (start_capture[sender] <= silent_from - source[sender].period)
      cycles(1);
    send_marked(sender, port_id, limit + 1000);
    if (latency_armed || mark_capture[sender] < 0) begin
      fail($sformatf("fragment on channel %0d not released %0d cycles after channel %0d went quiet", sender,
                     limit + 1000, quiet));
      latency_armed = 0;
      return;
    end
    if (mark_capture[sender] + 40 >= silent_from + limit) begin
      model.bench_fault("fragment for the ALIGN_TIMEOUT case captured too late to show an early release");
      return;
    end
    held = latency_present - silent_from;
    $display("[%0t] released %0d cycles after the last frame start on channel %0d", $time, held, quiet);
    if (held < limit || held > limit + 40)
      fail($sformatf("fragment released %0d cycles after the last frame start of the quiet channel, expected %0d..%0d",
                     held, limit, limit + 40));
    while (start_capture[quiet] == silent_from)
      cycles(16);
  endtask

  // A channel that has sent no frame start for longer than its 20-bit quiet
  // counter reaches must still count as quiet. A fragment of a newer
  // superframe on the other channel, captured after 1,048,576 quiet cycles,
  // must then leave within the lone-fragment latency.
  task automatic quiet_past_range(int quiet, bit [15:0] port_id);
    int sender;
    int last_index;
    int latency;
    longint silent_from;
    longint range_end;
    sender = 1 - quiet;
    $display("[%0t] case: channel %0d quiet past the range of its counter", $time, quiet);
    silent_from = start_capture[quiet];
    while (start_capture[quiet] == silent_from)
      cycles(1);
    silent_from = start_capture[quiet];
    last_index = source[quiet].frame_index - 1;
    source[quiet].skip_starts = 1 << 30;
    range_end = silent_from + (64'd1 << 20);
    while (root_edges < range_end + 200)
      cycles(1000);

    // Superframes are compared by their low 6 bits, so the fragment goes 8
    // superframes ahead of the quiet channel's last one, not a multiple of 64.
    while (((source[sender].frame_index - last_index) & 63) != 8)
      cycles(16);
    send_marked(sender, port_id, 3000);
    if (latency_armed || mark_capture[sender] < 0) begin
      fail($sformatf("fragment on channel %0d held with channel %0d quiet for %0d cycles", sender, quiet,
                     root_edges - silent_from));
      latency_armed = 0;
    end else if (mark_capture[sender] < range_end) begin
      model.bench_fault("fragment for the quiet channel case captured inside the counter's range");
    end else begin
      latency = latency_present - mark_capture[sender];
      $display("[%0t] released after %0d quiet cycles, latency %0d cycles", $time,
               mark_capture[sender] - silent_from, latency);
      if (latency > 40)
        fail($sformatf("fragment beside a channel quiet past its counter's range took %0d cycles", latency));
    end
    source[quiet].skip_starts = 0;
    while (start_capture[quiet] == silent_from)
      cycles(16);
  endtask

  // quiet channels past the counter's range, run outside the sign-off bench
  task automatic test_quiet();
    power_up();
    frame_shape(64, 80, 0);
    start_sources(0);
    prime(16'h00E0, 1);
    prime(16'h00E1, 0);
    drain("priming");
    config_write(ADDR_LEAD_FREE, 63);
    config_write(ADDR_ALIGN_TIMEOUT, 20'hF_FFFF);
    quiet_past_range(0, 16'h00E0);
    quiet_past_range(1, 16'h00E1);
    config_write(ADDR_ALIGN_TIMEOUT, 281250);
    config_write(ADDR_LEAD_FREE, 8);
    drain("quiet");
    check_counters("quiet");
  endtask

  // mixed sizes and Port-IDs, largest fragments, split SDUs
  task automatic test_mixed();
    bit [15:0] ports[8];
    bit [15:0] split_port;
    power_up();
    frame_shape(1100, 1180, 0);
    start_sources(0);
    foreach (ports[i]) begin
      ports[i] = 16'h0010 + i;
      prime(ports[i], i % 2);
    end
    split_port = 16'h0030;
    prime(split_port, 0);
    cycles(300);

    // R2: largest fragments into an empty buffer
    drain("before R2");
    $display("[%0t] case R2: 16,383 and 9,000-byte fragments into an empty buffer", $time);
    void'(send(0, ports[0], 16383, 1));
    drain("R2 16,383 bytes");
    void'(send(1, ports[1], 9000, 1));
    drain("R2 9,000 bytes");

    // back-to-back 9,000-byte fragments on one channel
    for (int i = 0; i < 3; i++)
      void'(send(0, ports[2], 9000, 1));
    drain("9,000-byte fragments back to back");

    // R3: a split SDU with 45 SDUs of other Port-IDs between its fragments
    $display("[%0t] case R3: split SDU around 45 SDUs of other Port-IDs", $time);
    void'(send(0, split_port, 300, 0));
    for (int i = 0; i < 45; i++)
      send_sdu(2, ports[1 + i % 7], $urandom_range(200, 20), 120);
    void'(send(1, split_port, 200, 1));
    drain("R3 split SDU");

    // mixed traffic with gaps
    frame_shape(1100, 1180, 4);
    for (int i = 0; i < 80; i++)
      send_sdu(2, ports[$urandom_range(7, 0)], $urandom_range(1200, 1), 600);
    drain("mixed");
    check_counters("mixed");
  endtask

  // striped single-fragment SDUs, short PLIs at every offset, idle words
  task automatic test_striped();
    bit [15:0] port_id;
    bit [15:0] small_port;
    int pli;
    XgemFrame frame;
    power_up();
    frame_shape(128, 136, 0);
    start_sources(0);
    port_id = 16'h0044;
    small_port = 16'h0045;
    prime(port_id, 0);
    prime(small_port, 1);
    cycles(300);

    // R4: both channels start a fragment of one Port-ID in the same clk_d2 cycle
    $display("[%0t] case R4: striped single-fragment SDUs at zero skew", $time);
    for (int pair = 0; pair < 200; pair++) begin
      pli = $urandom_range(40, 8);
      frame = make_frame(port_id, pli, 1);
      frame.new_frame = pair == 0;
      source[pair % 3 == 0 ? 1 : 0].pending.push_back(frame);
      frame = make_frame(port_id, pli, 1);
      frame.new_frame = pair == 0;
      source[pair % 3 == 0 ? 0 : 1].pending.push_back(frame);
      // idle frames keep the load below the workload's full rate
      if (pair % 2 == 1) begin
        source[0].pending.push_back(idle_frame(48));
        source[1].pending.push_back(idle_frame(48));
      end
    end

    // the neighbour repeats its divider pulse in phase, which must change nothing
    for (int i = 0; i < 3; i++) begin
      cycles($urandom_range(300, 100));
      @(negedge clk_root);
      while (phase != 2)
        @(negedge clk_root);
      div_sync = 1;
      @(negedge clk_root);
      div_sync = 0;
    end
    drain("R4");
    check_counters("R4");

    // PLI 1 to 8 with the header at each 4-byte offset of a word
    for (int offset = 0; offset < 16; offset += 4)
      for (pli = 1; pli <= 8; pli++) begin
        frame = make_frame(small_port, pli, $urandom_range(3, 0) != 0 || pli == 8);
        frame.align = offset;
        source[1].pending.push_back(frame);
      end
    for (pli = 1; pli <= 8; pli++) begin
      prime(16'h0046 + pli, 0);
      frame = make_frame(16'h0046 + pli, pli, 1);
      frame.align = 4 * (pli % 4);
      source[0].pending.push_back(frame);
    end
    cycles(600);
    drain("short fragments");

    // An SDU's two fragments wait behind a long fragment of another Port-ID,
    // with the first fragments of two new Port-IDs between them. The SDU's
    // state is read ahead while the long fragment is read, and is stale once
    // its first fragment has gone through.
    $display("[%0t] case: SDU around two new Port-IDs behind a long fragment", $time);
    frame = make_frame(small_port, 1000, 1);
    frame.new_frame = 1;
    frame.mark = 1;
    mark_capture[1] = -1;
    source[1].pending.push_back(frame);
    while (mark_capture[1] < 0)
      cycles(1);
    cycles(16);
    void'(send(0, port_id, 20, 0));
    void'(send(0, 16'h0040, 8, 1));
    void'(send(0, 16'h0041, 8, 1));
    void'(send(0, port_id, 20, 1));
    drain("SDU around new Port-IDs");
    check_counters("striped");
  endtask

  // header failures, codeword failures, filtering and aborts
  task automatic test_errors();
    bit [15:0] normal;
    bit [15:0] ghost;
    bit [15:0] codeword_port;
    bit [15:0] timeout_port;
    bit [15:0] cut_port;
    XgemFrame frame;
    int flips[3];
    power_up();
    frame_shape(128, 136, 0);
    start_sources(0);
    normal = 16'h0050;
    ghost = 16'h0051;
    codeword_port = 16'h0052;
    timeout_port = 16'h0053;
    cut_port = 16'h0054;
    prime(normal, 0);
    prime(codeword_port, 0);
    prime(timeout_port, 1);
    prime(cut_port, 0);
    prime(16'h005A, 0);
    prime(16'h005B, 1);
    cycles(300);

    // The pool hands out its lowest free blocks, so a fragment held out of
    // order on channel 0 takes the lowest ones, and the next fragment on
    // channel 1 leaves its writer with a tag just above them. The aborted
    // fragment after it then has that tag.
    for (int blocks = 20; blocks < 24; blocks++)
      abort_after_held(blocks, 16'h005A, 16'h005B);
    check_counters("aborts after held blocks");

    // HEC failure in the PLI, in the check bits and in the parity bit
    flips = '{40, 5, 0};
    for (int i = 0; i < 3; i++) begin
      frame = make_frame(ghost, 40, 1);
      frame.flip_bit = flips[i];
      frame.new_frame = 1;
      source[i % 2].pending.push_back(frame);
      void'(send(i % 2, ghost, 24, 1));
      void'(send(i % 2, ghost, 100, 0));
      frame = make_frame(normal, 30, 1);
      frame.new_frame = 1;
      source[i % 2].pending.push_back(frame);
    end

    // codeword failure on a header word, on each channel
    for (int ch = 0; ch < 2; ch++) begin
      frame = make_frame(ghost, 40, 1);
      frame.cw_header = 1;
      frame.align = 0;
      source[ch].pending.push_back(frame);
      void'(send(ch, ghost, 16, 1));
      frame = make_frame(normal, 20, 1);
      frame.new_frame = 1;
      source[ch].pending.push_back(frame);
    end
    drain("header failures");

    // codeword failure on a payload word inside an open SDU
    void'(send(0, codeword_port, 100, 0));
    void'(send_cw_payload(0, codeword_port, 120, 0, 60));
    void'(send(0, codeword_port, 50, 1));
    void'(send(0, codeword_port, 70, 1));
    drain("payload codeword failure");

    // Port-ID filter, interleaved with served traffic
    for (int i = 0; i < 20; i++) begin
      void'(send(i % 2, 16'h3300 + i, $urandom_range(60, 1), 1));
      void'(send(0, normal, $urandom_range(60, 1), 1));
    end
    drain("filter");

    // channel 1 stops in mid-payload for three frames while channel 0 flows
    void'(send(1, timeout_port, 80, 0));
    frame = make_frame(timeout_port, 200, 0);
    frame.new_frame = 1;
    frame.stall_at = 40;
    frame.dead_frames = 2;
    source[1].pending.push_back(frame);
    void'(send(1, timeout_port, 40, 1));
    void'(send(1, timeout_port, 60, 1));
    for (int i = 0; i < 60; i++)
      void'(send(0, normal, $urandom_range(120, 8), 1));
    drain("payload timeout");

    // a frame start cuts a payload short
    void'(send(0, cut_port, 90, 0));
    frame = make_frame(cut_port, 200, 0);
    frame.cut = 1;
    source[0].pending.push_back(frame);
    void'(send(0, cut_port, 30, 1));
    void'(send(0, cut_port, 44, 1));

    // a gap shorter than PAYLOAD_TIMEOUT inside a payload is harmless
    frame = make_frame(normal, 100, 1);
    frame.stall_at = 50;
    frame.stall_slots = 20;
    source[1].pending.push_back(frame);
    drain("frame start cut");
    check_counters("aborts without LF");

    // An aborted fragment with LF ends its SDU, so the fragment after it begins
    // the next SDU instead of being dropped.
    $display("[%0t] case: aborted LF fragments end their SDU", $time);
    void'(send(0, codeword_port, 100, 0));
    void'(send_cw_payload(0, codeword_port, 120, 1, 60));
    void'(send(0, codeword_port, 50, 1));
    void'(send(0, codeword_port, 70, 0));
    void'(send(0, codeword_port, 30, 1));
    drain("payload codeword failure on an LF fragment");

    frame = make_frame(timeout_port, 200, 1);
    frame.new_frame = 1;
    frame.stall_at = 40;
    frame.dead_frames = 2;
    source[1].pending.push_back(frame);
    void'(send(1, timeout_port, 40, 1));
    void'(send(1, timeout_port, 60, 0));
    void'(send(1, timeout_port, 20, 1));
    for (int i = 0; i < 30; i++)
      void'(send(0, normal, $urandom_range(120, 8), 1));
    drain("payload timeout on a lone LF fragment");

    void'(send(0, cut_port, 90, 0));
    frame = make_frame(cut_port, 200, 1);
    frame.cut = 1;
    source[0].pending.push_back(frame);
    void'(send(0, cut_port, 30, 1));
    void'(send(0, cut_port, 44, 1));
    drain("frame start cuts an LF fragment");

    // Long fragments are aborted on one channel while the other holds
    // multi-block fragments out of order, whose links then wait unread.
    for (int held_ch = 0; held_ch < 2; held_ch++)
      aborts_beside_held(held_ch, 16'h0055 + held_ch, 16'h0057 + held_ch);
    check_counters("long aborts");
    check_buffer_free(16'h005D);
    check_counters("errors");
  endtask

  task automatic abort_after_held(int blocks, bit [15:0] held_port, bit [15:0] abort_port);
    XgemFrame missing;
    XgemFrame held;
    $display("[%0t] case: fragment aborted on channel 1 after %0d blocks held on channel 0", $time, blocks);
    drain("before held blocks");
    missing = make_frame(held_port, 40, 0);
    held = make_frame(held_port, 64 * blocks - 8, 1);
    source[0].pending.push_back(held);
    wait_sent();
    cycles(40);
    void'(send(1, abort_port, 30, 1));
    void'(send_cw_payload(1, abort_port, 200, 1, 100));
    void'(send(1, abort_port, 30, 1));
    wait_sent();
    cycles(100);
    source[0].pending.push_back(missing);
    drain("fragment aborted after held blocks");
  endtask

  task automatic aborts_beside_held(int held_ch, bit [15:0] held_port, bit [15:0] abort_port);
    int aborting;
    XgemFrame first;
    XgemFrame frame;
    aborting = 1 - held_ch;
    $display("[%0t] case: long aborts on channel %0d beside held fragments on channel %0d", $time, aborting,
             held_ch);
    prime(held_port, held_ch);
    prime(abort_port, aborting);
    drain("priming for long aborts");

    first = make_frame(held_port, 120, 0);
    for (int i = 0; i < 3; i++)
      void'(send(held_ch, held_port, 500 + 200 * i, i == 2));

    // codeword failure, frame start and payload timeout, each several blocks in
    void'(send(aborting, abort_port, 300, 0));
    void'(send_cw_payload(aborting, abort_port, 900, 0, 650));
    void'(send(aborting, abort_port, 200, 1));
    frame = make_frame(abort_port, 1000, 1);
    frame.cut = 1;
    frame.cut_room = 700;
    source[aborting].pending.push_back(frame);
    void'(send(aborting, abort_port, 600, 0));
    frame = make_frame(abort_port, 1200, 0);
    frame.new_frame = 1;
    frame.stall_at = 800;
    frame.dead_frames = 2;
    source[aborting].pending.push_back(frame);
    void'(send(aborting, abort_port, 100, 1));
    void'(send(aborting, abort_port, 700, 1));
    wait_sent();
    source[held_ch].pending.push_back(first);
    drain("long aborts beside held fragments");
  endtask

  // loss, late fragments, wrap, restart after invalidate, truncation
  task automatic test_loss();
    bit [15:0] lossy;
    bit [15:0] wrap_port;
    bit [15:0] wrap_loss;
    bit [15:0] restart_port;
    bit [15:0] waiting_port;
    bit [15:0] long_port;
    bit [15:0] full_word;
    bit [15:0] skipped;
    XgemFrame frame;
    int hold;
    power_up();
    frame_shape(128, 136, 0);
    start_sources(0);
    config_write(ADDR_LOSS_TIMEOUT, 600);
    hold = 600 + LOSS_LAG + 2 * LOSS_GUARD;
    lossy = 16'h0070;
    wrap_port = 16'h0071;
    wrap_loss = 16'h0072;
    restart_port = 16'h0073;
    waiting_port = 16'h0074;
    long_port = 16'h0075;
    full_word = 16'h0076;

    // priming
    prime(lossy, 0);
    next_seq[wrap_loss] = 65533;
    prime(wrap_loss, 1);
    next_seq[waiting_port] = 599;
    prime(waiting_port, 0);
    prime(long_port, 1);
    prime(full_word, 0);
    cycles(300);

    // a missing fragment inside an SDU, then R5: the skipped one comes late
    $display("[%0t] case R5: late fragment after a loss skip", $time);
    void'(send(0, lossy, 60, 0));
    skipped = next_seq[lossy];
    skip_seq(lossy);
    void'(send(0, lossy, 40, 0));
    void'(send(0, lossy, 40, 1));
    cycles(hold);
    frame = make_frame_seq(lossy, 50, 1, skipped);
    source[1].pending.push_back(frame);
    void'(send(0, lossy, 50, 1));
    drain("loss in an SDU");

    // sequence wrap with fragments on both sides, striped
    next_seq[wrap_port] = 65530;
    prime(wrap_port, 0);
    cycles(300);
    for (int i = 0; i < 9; i++)
      void'(send(i % 2, wrap_port, $urandom_range(60, 8), i == 2 || i == 6 || i == 8));
    drain("wrap");

    // a loss across the wrap
    void'(send(1, wrap_loss, 30, 1));
    skip_seq(wrap_loss);
    void'(send(1, wrap_loss, 30, 1));
    void'(send(1, wrap_loss, 30, 1));
    cycles(hold);
    drain("loss across the wrap");

    // The first fragment of the Port-ID has no LF, so the rest of its SDU is
    // dropped too. The sender then restarts its numbering after a CMD invalidate.
    $display("[%0t] case: first fragments of a Port-ID dropped up to LF", $time);
    next_seq[restart_port] = 1000;
    void'(send(1, restart_port, 30, 0));
    void'(send(1, restart_port, 30, 1));
    void'(send(1, restart_port, 30, 1));
    drain("before restart");
    command_invalidate(restart_port[7:0], 0);
    next_seq[restart_port] = 0;
    void'(send(1, restart_port, 30, 1));
    void'(send(1, restart_port, 30, 0));
    void'(send(1, restart_port, 30, 1));
    drain("restart");

    // a fragment numbered before the first one but arriving after it is late
    command_invalidate(restart_port[7:0], 0);
    frame = make_frame_seq(restart_port, 30, 1, 20);
    source[1].pending.push_back(frame);
    frame = make_frame_seq(restart_port, 30, 1, 19);
    source[1].pending.push_back(frame);
    next_seq[restart_port] = 21;
    void'(send(1, restart_port, 30, 0));
    void'(send(1, restart_port, 30, 1));
    drain("late after a first fragment");
    check_counters("first fragments");

    // an invalidate while a fragment waits in the window
    void'(send(0, waiting_port, 30, 1));
    skip_seq(waiting_port);
    void'(send(0, waiting_port, 30, 1));
    wait_sent();
    cycles(60);
    command_invalidate(waiting_port[7:0], 0);
    frame = make_frame_seq(waiting_port, 30, 1, 500);
    source[0].pending.push_back(frame);
    cycles(hold);
    void'(send(0, waiting_port, 30, 1));
    drain("invalidate with a waiting fragment");

    // MAX_SDU truncation on the LF fragment, then the next SDU as usual
    $display("[%0t] case: SDUs past MAX_SDU", $time);
    config_write(ADDR_MAX_SDU, 100);
    void'(send(1, long_port, 48, 0));
    void'(send(1, long_port, 48, 0));
    void'(send(1, long_port, 48, 1));
    void'(send(1, long_port, 40, 1));

    // passed in mid-fragment: the rest of the SDU is dropped up to its LF fragment
    void'(send(1, long_port, 60, 0));
    void'(send(1, long_port, 80, 0));
    void'(send(1, long_port, 30, 0));
    void'(send(1, long_port, 20, 1));
    void'(send(1, long_port, 40, 1));

    // one fragment longer than MAX_SDU, then an SDU of exactly MAX_SDU
    void'(send(1, long_port, 150, 1));
    void'(send(1, long_port, 50, 0));
    void'(send(1, long_port, 50, 1));
    drain("MAX_SDU");
    check_counters("MAX_SDU");
    config_write(ADDR_MAX_SDU, 16383);

    // a loss when the open bytes fill their word, so the filler takes a word alone
    void'(send(0, full_word, 32, 0));
    void'(send(0, full_word, 32, 0));
    skip_seq(full_word);
    void'(send(0, full_word, 40, 1));
    cycles(hold);
    void'(send(0, full_word, 40, 1));
    drain("filler alone");
    check_counters("filler alone");

    // late multi-block fragments are freed unread while the other channel
    // holds multi-block fragments out of order
    config_write(ADDR_LOSS_TIMEOUT, 11250);
    for (int held_ch = 0; held_ch < 2; held_ch++)
      late_beside_held(held_ch, 16'h0077 + held_ch, 16'h0079 + held_ch);
    check_counters("late long fragments");
    check_buffer_free(16'h007D);
    check_counters("loss");
  endtask

  task automatic late_beside_held(int held_ch, bit [15:0] held_port, bit [15:0] late_port);
    int late_ch;
    XgemFrame first;
    XgemFrame frame;
    late_ch = 1 - held_ch;
    $display("[%0t] case: late long fragments on channel %0d beside held fragments on channel %0d", $time,
             late_ch, held_ch);
    prime(held_port, held_ch);
    prime(late_port, late_ch);
    drain("priming for late long fragments");

    first = make_frame(held_port, 100, 0);
    for (int i = 0; i < 3; i++)
      void'(send(held_ch, held_port, 600 + 150 * i, i == 2));
    void'(send(late_ch, late_port, 400, 0));
    void'(send(late_ch, late_port, 500, 1));
    frame = make_frame_seq(late_port, 900, 0, next_seq[late_port] - 2);
    source[late_ch].pending.push_back(frame);
    frame = make_frame_seq(late_port, 1300, 1, next_seq[late_port] - 1);
    source[late_ch].pending.push_back(frame);
    void'(send(late_ch, late_port, 300, 1));
    wait_sent();
    source[held_ch].pending.push_back(first);
    drain("late long fragments beside held fragments");
  endtask

  // full buffer and descriptor stores under a stalled egress
  task automatic test_full();
    bit [15:0] heavy;
    bit [15:0] lossy;
    longint hold_start;
    int difference;
    power_up();
    frame_shape(128, 136, 0);
    start_sources(0);
    for (int i = 0; i < 200; i++)
      prime(16'h0020 + i, i % 2);
    drain("priming");

    // descriptor stores fill with one-block fragments of 200 Port-IDs
    ready_mode = READY_LOW;
    hold_start = root_edges;
    model.optional_next = OPTIONAL_ROOM;
    for (int i = 0; i < 200; i++)
      void'(send(i % 2, 16'h0020 + i, $urandom_range(64, 40), 1));
    wait_sent();
    model.optional_next = OPTIONAL_NONE;
    cycles(4000 - (root_edges - hold_start));
    ready_mode = READY_HIGH;
    drain("stores full");
    check_counters("stores full");
    if (model.missing[OPTIONAL_ROOM] == 0)
      fail("no fragment was dropped for room with the egress stalled");

    // A fragment dropped for room leaves a gap in its Port-ID's numbers that
    // the bench cannot see, so the Port-IDs are invalidated before their later
    // traffic, which must then be delivered.
    command_invalidate(0, 1);
    for (int i = 0; i < 200; i++) begin
      prime(16'h0020 + i, i % 2);
      void'(send(i % 2, 16'h0020 + i, $urandom_range(64, 1), 1));
    end
    drain("after stores full");

    // the buffer fills with four-block fragments
    ready_mode = READY_LOW;
    hold_start = root_edges;
    model.optional_next = OPTIONAL_FLOOD;
    for (int i = 0; i < 90; i++)
      void'(send(i % 2, 16'h0020 + i, 256, 1));
    wait_sent();
    model.optional_next = OPTIONAL_NONE;
    cycles(3000 - (root_edges - hold_start));
    ready_mode = READY_HIGH;
    drain("buffer full");
    check_counters("buffer full");
    if (model.missing[OPTIONAL_FLOOD] == 0)
      fail("no four-block fragment was dropped with the egress stalled");

    // one missing fragment while another Port-ID runs at full rate
    config_write(ADDR_LOSS_TIMEOUT, 800);
    heavy = 16'h00F0;
    lossy = 16'h00F1;
    prime(heavy, 0);
    prime(lossy, 1);
    cycles(300);
    void'(send(0, lossy, 40, 1));
    skip_seq(lossy);
    void'(send(0, lossy, 40, 1));
    void'(send(0, lossy, 40, 1));

    // Each fragment goes to the channel with fewer bytes queued. Plain
    // alternation lets random lengths walk the channels apart by more than the
    // window holds, which then ends in losses and drops for room.
    for (int i = 0; i < 1500; i++) begin
      difference = queued_bytes(0) - queued_bytes(1);
      void'(send(difference > 0 ? 1 : difference < 0 ? 0 : (i + 1) % 2, heavy, $urandom_range(24, 8),
                 i % 10 == 9 || i == 1499));
    end
    drain("loss under load");
    check_counters("loss under load");
    last_blocks(16'h00F4, 16'h00F5);
    check_buffer_free(16'h00FA);
    check_counters("full");
  endtask

  // With the egress stalled, a fragment waits at the reader, and the long one
  // behind it takes every block left, up to the highest numbers, where it is
  // aborted. Its walk must free every block that it linked, which the free
  // buffer check after it sees.
  task automatic last_blocks(bit [15:0] first_port, bit [15:0] long_port);
    XgemFrame first;
    XgemFrame long_frame;
    frame_shape(1100, 1180, 0);
    prime(first_port, 0);
    prime(long_port, 0);
    drain("priming for the last blocks");
    $display("[%0t] case: fragment aborted at the last free block behind a stalled one", $time);
    ready_mode = READY_LOW;
    first = make_frame(first_port, 1000, 1);
    first.new_frame = 1;
    first.mark = 1;
    mark_capture[0] = -1;
    long_frame = make_frame(long_port, 16383, 1);
    source[0].pending.push_back(first);
    source[0].pending.push_back(long_frame);
    while (mark_capture[0] < 0)
      cycles(1);
    model.optional_next = OPTIONAL_FLOOD;
    wait_sent();
    model.optional_next = OPTIONAL_NONE;
    cycles(200);
    ready_mode = READY_HIGH;
    drain("last blocks");
    check_counters("last blocks");
  endtask

  // registers, access sizes, reads and writes under traffic
  task automatic test_ahb();
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] last;
    int response;
    int waits;
    bit [11:0] address;
    bit [11:0] config_addresses[7];
    bit [11:0] counter_addresses[11];
    bit [11:0] unused_addresses[5];
    bit [15:0] port_id;
    bit stop_reads;
    config_addresses = '{ADDR_CTRL, ADDR_PORT_BASE, ADDR_LOSS_TIMEOUT, ADDR_ALIGN_TIMEOUT, ADDR_LEAD_FREE,
                         ADDR_PAYLOAD_TIMEOUT, ADDR_MAX_SDU};
    counter_addresses = '{ADDR_HEC_FAIL0, ADDR_HEC_FAIL1, ADDR_FILTERED, ADDR_NO_ROOM, ADDR_ABORTED, ADDR_LATE,
                          ADDR_LOSS, ADDR_TRUNCATED, ADDR_COMMITTED, ADDR_SDU_OUT, ADDR_DROPPED};
    unused_addresses = '{12'h028, 12'h03C, 12'h06C, 12'h100, 12'hFFC};

    // reset values, with the datapath still in reset
    rst_n = 0;
    hresetn = 0;
    repeat (3) @(negedge clk_root);
    div_sync = 1;
    phase = 2;
    @(negedge clk_root);
    div_sync = 0;
    reset_edge = root_edges + 4;
    started = 1;
    monitor_on = 1;
    #13.0 hresetn = 1;
    repeat (6) @(negedge hclk);
    read_expect(ADDR_STATUS, 32'h1, "STATUS in rst_n");
    ahb_read(ADDR_COMMITTED, data, response);
    if (response != RESPONSE_ERROR)
      fail($sformatf("counter read during rst_n gave response %0d, expected ERROR", response));
    ahb_write(ADDR_CMD, 32'h1_0000, response);
    if (response != RESPONSE_ERROR)
      fail($sformatf("CMD write during rst_n gave response %0d, expected ERROR", response));
    #20.0 datapath_reset_release();
    wait_status_clear();
    read_expect(ADDR_ID, ID_VALUE, "reset value");
    foreach (config_addresses[i])
      read_expect(config_addresses[i], config_value[config_addresses[i]], "reset value");
    foreach (counter_addresses[i])
      read_expect(counter_addresses[i], 0, "counter after reset");

    // zero wait states for registers without clk_root, some for counters
    ahb_transfer(0, ADDR_MAX_SDU, 3'd2, 0, data, response, waits);
    if (waits != 0)
      fail($sformatf("MAX_SDU read took %0d wait states", waits));
    ahb_transfer(0, ADDR_LOSS, 3'd2, 0, data, response, waits);
    if (response != RESPONSE_OKAY || waits < 1 || waits > 30)
      fail($sformatf("counter read: response %0d after %0d wait states", response, waits));

    // read and write every field
    for (int round = 0; round < 3; round++)
      foreach (config_addresses[i]) begin
        address = config_addresses[i];
        value = $urandom;
        ahb_write(address, value, response);
        if (response != RESPONSE_OKAY)
          fail($sformatf("write of %03h gave response %0d", address, response));
        read_expect(address, value & field_mask(address), "read back");
      end
    config_defaults();
    foreach (config_addresses[i])
      config_write(config_addresses[i], config_value[config_addresses[i]], 1);

    // read-only and unused addresses
    ahb_write(ADDR_ID, 32'h1234_5678, response);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (unused_addresses[i]) begin
      ahb_write(unused_addresses[i], 32'hFFFF_FFFF, response);
      if (response != RESPONSE_OKAY)
        fail($sformatf("write of unused %03h gave response %0d", unused_addresses[i], response));
      read_expect(unused_addresses[i], 0, "unused address");
    end

    // any size but a word gets ERROR, and a write of another size changes nothing
    foreach (config_addresses[i]) begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_transfer(size % 2, config_addresses[i], size, $urandom, data, response, waits);
        if (response != RESPONSE_ERROR)
          fail($sformatf("access of size %0d to %03h gave response %0d", size, config_addresses[i], response));
      end
      read_expect(config_addresses[i], config_value[config_addresses[i]], "after accesses of other sizes");
    end
    foreach (counter_addresses[i]) begin
      ahb_transfer(0, counter_addresses[i], i % 2 == 0 ? 3'd1 : 3'd0, 0, data, response, waits);
      if (response != RESPONSE_ERROR)
        fail($sformatf("byte or halfword counter read of %03h gave response %0d", counter_addresses[i], response));
    end
    ahb_transfer(1, ADDR_CMD, 3'd0, 32'h1_0000, data, response, waits);
    if (response != RESPONSE_ERROR)
      fail("byte write of CMD not answered with ERROR");
    ahb_transfer(0, 12'h100, 3'd3, 0, data, response, waits);
    if (response != RESPONSE_ERROR)
      fail("doubleword read of an unused address not answered with ERROR");

    // a write and a read of the same register in back-to-back address phases
    @(negedge hclk);
    while (ahb_lock)
      @(negedge hclk);
    ahb_lock = 1;
    value = 32'h0000_2345;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = ADDR_LOSS_TIMEOUT;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = value;
    ahb_haddr = ADDR_LOSS_TIMEOUT;
    ahb_hwrite = 0;
    if (ahb_hreadyout !== 1'b1)
      fail("write data phase of LOSS_TIMEOUT has a wait state");
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== value)
      fail($sformatf("read right after a write of LOSS_TIMEOUT gave %08h (ready %b, resp %b), expected %08h",
                     ahb_hrdata, ahb_hreadyout, ahb_hresp, value));
    @(negedge hclk);
    ahb_lock = 0;
    config_write(ADDR_LOSS_TIMEOUT, 11250);

    // traffic with counter reads and configuration writes running beside it
    frame_shape(128, 136, 3);
    start_sources(0);
    port_id = 16'h0066;
    prime(port_id, 0);
    cycles(300);
    for (int i = 0; i < 150; i++)
      send_sdu(2, port_id, $urandom_range(300, 1), 100);
    stop_reads = 0;
    fork
      begin
        last = 0;
        while (!stop_reads) begin
          read_counter(ADDR_COMMITTED, data);
          if (data < last || data > model.committed)
            fail($sformatf("COMMITTED read %0d under traffic, previous %0d, model %0d", data, last,
                           model.committed));
          last = data;
          read_counter(counter_addresses[$urandom_range(10, 0)], data);
        end
      end
      begin
        cycles(500);
        config_write(ADDR_LOSS_TIMEOUT, 20000, 1);
        config_write(ADDR_LEAD_FREE, 12, 1);
        config_write(ADDR_ALIGN_TIMEOUT, 100000, 1);
        config_write(ADDR_PORT_BASE, 0, 1);
        config_write(ADDR_PAYLOAD_TIMEOUT, 200, 1);
        wait_sent();
        stop_reads = 1;
      end
    join
    drain("traffic with register accesses");
    check_counters("under traffic");

    // CMD invalidate of every Port-ID: a number behind the expected one is then
    // first and dropped, and the next SDU is delivered
    command_invalidate(0, 1);
    next_seq[port_id] = (next_seq[port_id] - 100) & 16'hFFFF;
    void'(send(0, port_id, 40, 1));
    void'(send(0, port_id, 40, 1));
    drain("after invalidate");

    // PORT_BASE selects the served Port-IDs. It is written while the copy of
    // the write before it is still under way, and must reach clk_root as well.
    ahb_write_then_status(ADDR_MAX_SDU, config_value[ADDR_MAX_SDU], data);
    if (!data[1])
      fail($sformatf("STATUS reads %08h in the cycle after a configuration write, bit 1 not set", data));
    config_write(ADDR_PORT_BASE, 32'h5A);
    for (int i = 0; i < 10; i++) begin
      prime(16'h5A40 + i, i % 2);
      void'(send(i % 2, 16'h5A40 + i, $urandom_range(80, 1), 1));
      void'(send(i % 2, 16'h0040 + i, $urandom_range(80, 1), 1));
    end
    drain("PORT_BASE");
    config_write(ADDR_PORT_BASE, 0);

    // a disabled channel takes no fragment, the other runs alone
    config_write(ADDR_CTRL, 1);
    for (int i = 0; i < 10; i++) begin
      void'(send(1, 16'h0077, $urandom_range(80, 1), 1));
      void'(send(0, 16'h0078, $urandom_range(80, 1), 1));
    end
    drain("channel 1 disabled");
    config_write(ADDR_CTRL, 3);
    for (int i = 0; i < 6; i++)
      void'(send(1, 16'h0079, $urandom_range(80, 1), 1));
    drain("channel 1 enabled");
    check_counters("ahb");
  endtask

  // R6: datapath reset alone, in mid-traffic and against counter reads
  task automatic test_reset_datapath();
    bit [15:0] ports[4];
    bit [31:0] data;
    int response;
    longint asserted;
    int waits;
    power_up();
    frame_shape(128, 136, 3);
    config_write(ADDR_PORT_BASE, 32'h37);
    config_write(ADDR_LEAD_FREE, 5);
    start_sources(0);
    foreach (ports[i]) begin
      ports[i] = 16'h3780 + i;
      prime(ports[i], i % 2);
    end
    cycles(300);
    for (int round = 0; round < 2; round++) begin
      ready_mode = round == 0 ? READY_HIGH : READY_RANDOM;
      ready_percent = 50;
      for (int i = 0; i < 60; i++)
        send_sdu(2, ports[$urandom_range(3, 0)], $urandom_range(400, 1), 200);
      cycles($urandom_range(1500, 800));

      // rst_n asserts in the hclk cycle after the address phase of a counter read
      $display("[%0t] case R6: rst_n in mid-traffic against a waiting counter read", $time);
      fork
        begin
          ahb_transfer(0, ADDR_COMMITTED, 3'd2, 0, data, response, waits);
        end
        begin
          @(posedge hclk);
          while (!(ahb_htrans == 2'b10 && ahb_haddr == ADDR_COMMITTED))
            @(posedge hclk);
          #0.5;
          asserted = hclk_edges;
          datapath_reset_assert();
        end
      join
      if (response != RESPONSE_ERROR)
        fail($sformatf("counter read waiting when rst_n asserts gave response %0d, expected ERROR", response));
      else if (hclk_edges - asserted > 5)
        fail($sformatf("counter read ended %0d hclk cycles after rst_n asserted", hclk_edges - asserted));
      repeat (5) @(negedge hclk);
      read_expect(ADDR_STATUS, 32'h1, "STATUS in rst_n");
      ahb_transfer(0, ADDR_SDU_OUT, 3'd2, 0, data, response, waits);
      if (response != RESPONSE_ERROR || waits > 2)
        fail($sformatf("counter read during rst_n: response %0d after %0d wait states", response, waits));
      ahb_write(ADDR_CMD, 32'h1_0000, response);
      if (response != RESPONSE_ERROR)
        fail($sformatf("CMD write during rst_n gave response %0d", response));
      read_expect(ADDR_PORT_BASE, 32'h37, "PORT_BASE in rst_n");
      #($urandom_range(40000, 5000) / 1000.0);

      // an access in the first hclk cycle after the release
      @(posedge hclk);
      #($urandom_range(1900, 100) / 1000.0);
      datapath_reset_release();
      ahb_read(ADDR_COMMITTED, data, response);
      if (response == RESPONSE_OKAY && data != 0)
        fail($sformatf("first counter read after rst_n gave %0d, expected 0 or ERROR", data));
      else if (response != RESPONSE_OKAY && response != RESPONSE_ERROR)
        fail($sformatf("first counter read after rst_n gave response %0d", response));
      repeat (4) @(negedge hclk);
      ahb_read(ADDR_STATUS, data, response);
      if (data[0])
        fail("STATUS bit 0 still set 4 hclk cycles after rst_n release");
      wait_status_clear();
      read_expect(ADDR_PORT_BASE, 32'h37, "PORT_BASE after rst_n");
      read_expect(ADDR_LEAD_FREE, 5, "LEAD_FREE after rst_n");
      check_counter(ADDR_COMMITTED, "COMMITTED after rst_n", 0);

      // The senders go on from their old numbers, two of them in mid-SDU, and
      // each Port-ID drops up to and including its first LF fragment.
      restart_traffic();
      foreach (ports[i]) begin
        if (i % 2 == 0)
          repeat ($urandom_range(2, 1))
            void'(send(i % 2, ports[i], $urandom_range(200, 8), 0));
        prime(ports[i], i % 2);
      end
      cycles(300);
      for (int i = 0; i < 40; i++)
        send_sdu(2, ports[$urandom_range(3, 0)], $urandom_range(400, 1), 200);
      ready_mode = READY_HIGH;
      drain("after rst_n");
      check_counters("after rst_n");
    end
  endtask

  // AHB and configuration reset alone, in mid-traffic
  task automatic test_reset_ahb();
    bit [15:0] port_id;
    bit [31:0] data;
    int response;
    int waits;
    bit [11:0] config_addresses[7];
    config_addresses = '{ADDR_CTRL, ADDR_PORT_BASE, ADDR_LOSS_TIMEOUT, ADDR_ALIGN_TIMEOUT, ADDR_LEAD_FREE,
                         ADDR_PAYLOAD_TIMEOUT, ADDR_MAX_SDU};
    power_up();
    frame_shape(256, 272, 3);
    start_sources(0);
    for (int round = 0; round < 2; round++) begin
      config_write(ADDR_CTRL, 1);
      config_write(ADDR_MAX_SDU, 2000);
      config_write(ADDR_LOSS_TIMEOUT, 5000);
      config_write(ADDR_LEAD_FREE, 5);
      config_write(ADDR_ALIGN_TIMEOUT, 9999);
      config_write(ADDR_PAYLOAD_TIMEOUT, 100);
      port_id = 16'h0090 + round;
      prime(port_id, 0);
      for (int i = 0; i < 80; i++)
        send_sdu(0, port_id, $urandom_range(1500, 1), 400);
      cycles($urandom_range(1200, 600));

      // the second round resets in the middle of a counter read
      fork
        begin
          if (round == 1) begin
            ahb_transfer(0, ADDR_COMMITTED, 3'd2, 0, data, response, waits);
            if (response != RESPONSE_RESET)
              fail($sformatf("counter read under hresetn ended with response %0d", response));
          end
        end
        begin
          if (round == 1) begin
            @(posedge hclk);
            while (!(ahb_htrans == 2'b10))
              @(posedge hclk);
            #($urandom_range(7000, 500) / 1000.0);
          end
          hresetn = 0;
          config_defaults();
          repeat (2) @(negedge hclk);
          #($urandom_range(20000, 1000) / 1000.0);
          if (ahb_hreadyout !== 1'b1)
            fail("ahb_hreadyout is not 1 during hresetn");

          // an access in the first hclk cycle after the release
          @(posedge hclk);
          #($urandom_range(1900, 100) / 1000.0);
          hresetn = 1;
        end
      join
      ahb_transfer(0, ADDR_ID, 3'd2, 0, data, response, waits);
      if (response != RESPONSE_OKAY || data !== ID_VALUE)
        fail($sformatf("ID read in the first hclk cycle after hresetn gave %08h, response %0d", data, response));
      foreach (config_addresses[i])
        read_expect(config_addresses[i], config_value[config_addresses[i]], "default after hresetn");

      // channel 1 enabled and MAX_SDU back to 16,383 in clk_root
      prime(16'h00A0 + round, 1);
      for (int i = 0; i < 4; i++)
        void'(send(1, 16'h00A0 + round, 3000, 1));
      drain("after hresetn");
      check_counters("after hresetn");
      if (round == 0)
        align_default(16'h0090, 16'h00A0);
      else
        align_default(16'h0091, 16'h00A1, 1500);
    end
  endtask

  // Each channel carries a fragment of a superframe that the other has not
  // reached, 32 apart, and then both stop sending frame starts. Neither store
  // is empty, so only ALIGN_TIMEOUT can release them, and after hresetn it is
  // back at 281,250 in clk_root whatever was written before.
  // With a written value, hresetn asserts while the fragments wait on it and
  // is released once the quiet time has passed it. The value that clk_root
  // had before the reset must not come back after the release.
  task automatic align_default(bit [15:0] port0, bit [15:0] port1, int written = 0);
    XgemFrame frame;
    longint egress_before;
    longint quiet_from;
    int gap_percent;
    int limit;
    limit = 12000;
    if (written > 0) begin
      config_write(ADDR_ALIGN_TIMEOUT, written);
      $display("[%0t] case: channels 32 superframes apart, hresetn across ALIGN_TIMEOUT %0d", $time, written);
    end else begin
      $display("[%0t] case: channels 32 superframes apart after hresetn, ALIGN_TIMEOUT at its default", $time);
    end
    egress_before = last_egress_edge;

    // A gap after one header word would delay that fragment, and the other
    // one would then leave by the lead rule before it arrives.
    gap_percent = source[0].gap_percent;
    frame_shape(source[0].frame_words, source[0].period, 0);
    source[1].sfc_base += 32;
    for (int ch = 0; ch < 2; ch++) begin
      frame = make_frame(ch == 0 ? port0 : port1, $urandom_range(60, 20), 1);
      frame.new_frame = 1;
      frame.mark = 1;
      mark_capture[ch] = -1;
      source[ch].pending.push_back(frame);
    end
    while (mark_capture[0] < 0 || mark_capture[1] < 0)
      cycles(1);
    if (mark_capture[0] != mark_capture[1])
      model.bench_fault("fragments of the superframe skew case not in the same clk_d2 cycle");
    source[0].skip_starts = 1000;
    source[1].skip_starts = 1000;
    quiet_from = start_capture[0] > start_capture[1] ? start_capture[0] : start_capture[1];

    // hresetn from half the written value to one and a half times it
    if (written > 0) begin
      cycles(written / 2 - int'(root_edges - quiet_from));
      hresetn = 0;
      config_defaults();
      cycles(written);
      @(posedge hclk);
      #($urandom_range(1900, 100) / 1000.0);
      hresetn = 1;
    end
    cycles(limit - int'(root_edges - quiet_from));
    if (last_egress_edge != egress_before)
      fail($sformatf("fragment held by the superframe skew left within %0d cycles of the last frame start", limit));

    // frame starts of one superframe on both channels release both
    start_sources(0);
    drain("superframe skew");
    frame_shape(source[0].frame_words, source[0].period, gap_percent);
  endtask

  // both resets at their minimum lengths, at every clk_root phase of a clk_d4 cycle
  task automatic test_reset_min();
    bit [15:0] ports[6];
    int kind;
    int target;
    bit [31:0] data;
    int response;
    bit stop_reads;
    power_up();
    frame_shape(96, 104, 4);
    start_sources(0);
    foreach (ports[i])
      ports[i] = 16'h00C0 + i;
    for (int round = 0; round < 12; round++) begin
      kind = round % 3;
      target = (round / 3) % 4;

      // random start state: traffic of every Port-ID, a stalling neighbour, counter reads
      foreach (ports[i])
        prime(ports[i], i % 2);
      cycles(200);
      ready_mode = READY_RANDOM;
      ready_percent = $urandom_range(90, 20);
      for (int i = 0; i < 30; i++)
        send_sdu(2, ports[$urandom_range(5, 0)], $urandom_range(300, 1), 160);
      stop_reads = 0;
      fork
        begin
          while (!stop_reads)
            ahb_read(ADDR_COMMITTED, data, response);
        end
        begin
          cycles($urandom_range(900, 200));
          @(negedge clk_root);
          while (phase != (target + 3) % 4)
            @(negedge clk_root);
          @(posedge clk_root);
          #($urandom_range(root_high_ps + root_low_ps - 1, 0) / 1000.0);
          if (kind != 1)
            datapath_reset_assert();
          if (kind == 2)
            #($urandom_range(8000, 0) / 1000.0);
          if (kind != 0) begin
            hresetn = 0;
            config_defaults();
            #8.0 hresetn = 1;
          end
          if (kind != 1) begin
            if (kind == 2)
              #($urandom_range(8000, 0) / 1000.0);
            else
              #8.0;
            #8.0 datapath_reset_release();
          end
          stop_reads = 1;
        end
      join
      $display("[%0t] minimum reset %s at clk_root phase %0d", $time,
               kind == 0 ? "rst_n" : kind == 1 ? "hresetn" : "rst_n with hresetn", target);
      cycles(20);
      wait_status_clear();
      if (kind != 1)
        restart_traffic();

      // after the reset every SDU must come out whole
      ready_mode = READY_HIGH;
      if (kind != 1) begin
        foreach (ports[i])
          prime(ports[i], i % 2);
        cycles(200);
      end
      for (int i = 0; i < 12; i++)
        send_sdu(2, ports[$urandom_range(5, 0)], $urandom_range(300, 1), 160);
      drain("after a minimum reset");
      check_counters($sformatf("minimum reset %0d", round));
    end
    scan_mode_reset(ports);
  endtask

  // Switch clocks only where clk_root, clk_d2, clk_d4, hclk and scan_clk are all
  // low, so that the clock muxes make no edge of their own.
  task automatic wait_clocks_low();
    @(negedge clk_root);
    while (phase != 3 || hclk !== 1'b0)
      @(negedge clk_root);
  endtask

  task automatic scan_pulses(int count);
    repeat (count) begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  endtask

  // In scan mode every register runs on scan_clk and rst_n reaches each of
  // them without its synchronizer. An egress word is held, rst_n clears it on
  // the next scan_clk edge, and after the return to functional clocks the
  // parsers must have lost their delineation and the block must run as usual.
  task automatic scan_mode_reset(bit [15:0] ports[6]);
    int waited;
    bit valid_before;
    $display("[%0t] case: rst_n in scan mode with an egress word held", $time);
    ready_mode = READY_LOW;
    void'(send(0, ports[0], 200, 1));
    wait_sent();
    source[0].stop();
    source[1].stop();
    waited = 0;
    while (eg_valid !== 1'b1 && waited < 400) begin
      cycles(4);
      waited += 4;
    end
    if (eg_valid !== 1'b1) begin
      fail("no egress word held before the scan mode reset");
      return;
    end
    cycles(100);

    monitor_on = 0;
    wait_clocks_low();
    scan_en = 0;
    scan_mode = 1;
    #2.0;
    scan_pulses(3);
    if (eg_valid !== 1'b1)
      fail("held egress word lost on scan_clk with eg_ready low");

    #2.0 datapath_reset_assert();
    #1.0 valid_before = eg_valid;
    #2.0 scan_clk = 1'b1;
    #1.0;
    $display("[%0t] eg_valid %b before and %b after the first scan_clk edge in rst_n", $time, valid_before, eg_valid);
    if (eg_valid !== 1'b0)
      fail("eg_valid not 0 after a scan_clk edge with rst_n asserted in scan mode");
    #4.0 scan_clk = 1'b0;
    scan_pulses(3);
    #2.0 datapath_reset_release();
    #3.0;
    scan_pulses(4);

    wait_clocks_low();
    scan_mode = 0;
    @(negedge clk_root);
    while (phase != 2)
      @(negedge clk_root);
    div_sync = 1;
    @(negedge clk_root);
    div_sync = 0;
    reset_edge = root_edges;
    ready_mode = READY_HIGH;
    monitor_on = 1;
    wait_status_clear();
    restart_traffic();
    foreach (ports[i])
      prime(ports[i], i % 2);
    cycles(200);
    for (int i = 0; i < 12; i++)
      send_sdu(2, ports[$urandom_range(5, 0)], $urandom_range(300, 1), 160);
    drain("after the scan mode reset");
    check_counters("scan mode reset");
  endtask

  // random backpressure, gaps, skew and sizes
  task automatic test_backpressure();
    bit [15:0] ports[16];
    power_up();
    frame_shape(160, 176, 6);
    start_sources(10);
    foreach (ports[i]) begin
      ports[i] = 16'h0080 + 3 * i;
      prime(ports[i], i % 2);
    end
    cycles(300);
    ready_mode = READY_RANDOM;

    // each burst fits the buffer and the stores, so a slow neighbour costs no fragment
    for (int burst = 0; burst < 6; burst++) begin
      ready_percent = $urandom_range(90, 20);
      for (int i = 0; i < 25; i++)
        send_sdu(2, ports[$urandom_range(15, 0)], $urandom_range(700, 1), 300);
      drain("backpressure burst");
    end
    ready_mode = READY_HIGH;
    check_counters("backpressure");
  endtask

  // run selection
  initial begin
    clk_root = 0;
    hclk = 0;
    div_sync = 0;
    rst_n = 0;
    hresetn = 0;
    ch0_data = 0;
    ch0_valid = 0;
    ch0_frame_start = 0;
    ch0_sfc = 0;
    ch0_cw_fail = 0;
    ch1_data = 0;
    ch1_valid = 0;
    ch1_frame_start = 0;
    ch1_sfc = 0;
    ch1_cw_fail = 0;
    eg_ready = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    scan_clk = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    root_edges = 0;
    phase = 0;
    d2_slot = 0;
    hclk_edges = 0;
    started = 0;
    monitor_on = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    holding = 0;
    last_egress_edge = 0;
    reset_edge = 0;
    latency_armed = 0;
    ahb_lock = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    model = new();
    model.trace = $test$plusargs("trace");
    void'($urandom(seed));
    root_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    root_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - root_high_ps;
    hclk_phase_ps = $urandom_range(3999, 0);
    source[0] = new(0);
    source[1] = new(1);
    config_defaults();
    $display("run %s, seed %0d, clk_root %0d ps, hclk phase %0d ps", test_name, seed,
             root_high_ps + root_low_ps, hclk_phase_ps);
    run_clocks();

    // watchdog
    watchdog_us = test_name == "quiet" ? 2500 : 400;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mixed": test_mixed();
      "striped": test_striped();
      "errors": test_errors();
      "loss": test_loss();
      "full": test_full();
      "ahb": test_ahb();
      "reset_datapath": test_reset_datapath();
      "reset_ahb": test_reset_ahb();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "quiet": test_quiet();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("run %s ended at %0t, %0d clk_root cycles", test_name, $time, root_edges);
    finish_run();
  end

endmodule
