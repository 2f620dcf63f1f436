// Unknown-value check of every output after reset, for the RTL and the netlist
`timescale 1ps/1fs

module vicosa_cbr_xcheck_tb;

  localparam realtime ROOT_HALF   = 444.45;
  localparam realtime HCLK_HALF   = 2000.0;
  localparam realtime SCAN_HALF   = 5000.0;
  localparam realtime RESET_TIME  = 23000.0;
  localparam realtime TIME_LIMIT  = 40000000.0;
  localparam int      CHECK_ROOT_CYCLES = 2048;
  localparam int      REPORT_LIMIT = 3;
  localparam logic [31:0] ID_VALUE = 32'h4342_5201;
  localparam logic [11:0] SDU_OUT_ADDRESS = 12'h064;

  // The longest chain of the routed netlist has 1,523 flops and two lockup
  // latches, so 2,048 shift cycles flush every chain with room to spare.
  localparam int SCAN_SHIFT_CYCLES = 2048;
  localparam int SCAN_CHECK_CYCLES = 64;
  localparam logic [15:0] SCAN_PATTERN = 16'hA5C3;

  // burst of ingress traffic
  localparam int FRAME_WORDS = 32;
  localparam int SDUS_SENT   = 5;

  // clocks
  logic clk_root = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;
  bit   scan_running;

  always #(ROOT_HALF) clk_root = ~clk_root;
  always #(HCLK_HALF) hclk = ~hclk;
  always #(SCAN_HALF) scan_clk = scan_running ? ~scan_clk : 1'b0;

  // ports
  logic         div_sync = 1'b0;
  logic         rst_n;
  logic         hresetn;

  logic [127:0] ch0_data        = '0;
  logic         ch0_valid       = 1'b0;
  logic         ch0_frame_start = 1'b0;
  logic [15:0]  ch0_sfc         = '0;
  logic         ch0_cw_fail     = 1'b0;
  logic [127:0] ch1_data        = '0;
  logic         ch1_valid       = 1'b0;
  logic         ch1_frame_start = 1'b0;
  logic [15:0]  ch1_sfc         = '0;
  logic         ch1_cw_fail     = 1'b0;

  logic [511:0] eg_data;
  logic         eg_valid;
  logic         eg_ready = 1'b1;
  logic         eg_start;
  logic         eg_end;
  logic [5:0]   eg_empty;
  logic [15:0]  eg_port_id;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  vicosa_cbr dut (.*);

  // unknown-value bookkeeping
  int      unknown_count [string];
  realtime first_unknown [string];
  int      failures;

  function automatic void report_unknown(string name, string value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    if (unknown_count[name] < REPORT_LIMIT)
      $error("%s unknown (%s) at %t", name, value, $realtime);
    unknown_count[name]++;
    failures++;
  endfunction

  // XGEM frames
  typedef logic [7:0] byte_queue_t [$];

  byte_queue_t frame_bytes [2];

  function automatic logic [63:0] xgem_header(int pli, logic [15:0] port_id, logic [15:0] sequence_number,
                                              logic last_fragment);
    logic [63:0] header;
    logic [11:0] remainder;
    header = {pli[13:0], 2'b00, port_id, 2'b00, sequence_number, last_fragment, 13'd0};
    remainder = '0;
    for (int i = 63; i >= 13; i--)
      remainder = {remainder[10:0], 1'b0} ^ ((remainder[11] ^ header[i]) ? 12'h539 : 12'h000);
    header[12:1] = remainder;
    header[0] = ^header[63:1];
    return header;
  endfunction

  // fragment with numbered payload bytes
  function automatic void add_fragment(int channel, logic [15:0] port_id, logic [15:0] sequence_number,
                                       int pli, logic last_fragment);
    logic [63:0] header;
    int padded;
    header = xgem_header(pli, port_id, sequence_number, last_fragment);
    for (int i = 0; i < 8; i++)
      frame_bytes[channel].push_back(header[63 - 8 * i -: 8]);
    padded = pli < 8 ? 8 : (pli + 3) / 4 * 4;
    for (int i = 0; i < padded; i++)
      frame_bytes[channel].push_back(i < pli ? 8'(sequence_number * 7 + i + 1) : 8'h00);
  endfunction

  // Every Port-ID starts invalid and drops up to and including its first LF
  // fragment, so each one begins with a short LF fragment that never leaves.
  // Five SDUs reach the egress, two of 0x0011, two of 0x0012 and one of
  // 0x0013, whose fragments are striped over both channels.
  function automatic void fill_phy_frame(int index);
    frame_bytes[0].delete();
    frame_bytes[1].delete();
    case (index)
      0: begin
        add_fragment(0, 16'h0011, 16'd100, 8, 1'b1);
        add_fragment(0, 16'h0011, 16'd101, 40, 1'b0);
        add_fragment(0, 16'h0011, 16'd102, 104, 1'b1);
        add_fragment(0, 16'h0011, 16'd103, 29, 1'b1);
        add_fragment(0, 16'h0013, 16'd500, 8, 1'b1);
        add_fragment(1, 16'h0012, 16'd7, 12, 1'b1);
        add_fragment(1, 16'h0012, 16'd8, 64, 1'b1);
        add_fragment(1, 16'h0012, 16'd9, 70, 1'b0);
        add_fragment(1, 16'h0012, 16'd10, 5, 1'b1);
      end
      1: begin
        add_fragment(0, 16'h0013, 16'd501, 20, 1'b0);
        add_fragment(1, 16'h0013, 16'd502, 24, 1'b0);
        add_fragment(0, 16'h0013, 16'd503, 37, 1'b1);
      end
      default: ;
    endcase
  endfunction

  // ingress drive
  // Each word is held for two clk_root cycles from a falling edge, so exactly
  // one clk_d2 edge takes it whatever the divider phase. Zero bytes after the
  // fragments read as idle frames with PLI 0.
  bit traffic_on;
  bit d2_toggle;
  int word_index;
  int phy_frame;

  function automatic logic [127:0] next_word(int channel);
    logic [127:0] word;
    for (int i = 0; i < 16; i++)
      word[127 - 8 * i -: 8] = frame_bytes[channel].size() > 0 ? frame_bytes[channel].pop_front() : 8'h00;
    return word;
  endfunction

  always @(negedge clk_root) begin
    d2_toggle <= !d2_toggle;
    if (traffic_on && d2_toggle) begin
      if (word_index == 0)
        fill_phy_frame(phy_frame);
      ch0_valid       <= 1'b1;
      ch1_valid       <= 1'b1;
      ch0_frame_start <= word_index == 0;
      ch1_frame_start <= word_index == 0;
      ch0_sfc         <= 16'h0100 + 16'(phy_frame);
      ch1_sfc         <= 16'h0100 + 16'(phy_frame);
      ch0_data        <= next_word(0);
      ch1_data        <= next_word(1);
      if (word_index == FRAME_WORDS - 1) begin
        word_index <= 0;
        phy_frame  <= phy_frame + 1;
      end else begin
        word_index <= word_index + 1;
      end
    end else if (!traffic_on) begin
      ch0_valid <= 1'b0;
      ch1_valid <= 1'b0;
    end
  end

  // Every sample is taken on the falling edge, half a cycle after the
  // outputs were launched, because the netlist runs with zero delays and a
  // rising-edge sample would race its registers.
  bit checking;
  int root_samples;
  int hclk_samples;
  int egress_words;
  int start_words;
  int end_words;
  int data_samples;
  bit data_armed;
  bit [1:0] word_phase;

  // egress, every clk_root cycle
  // eg_ready stays 1, so each clk_d4 cycle shows a new word or none, and one
  // sample in four counts it.
  always @(negedge clk_root) begin
    if (checking) begin
      root_samples++;
      word_phase++;
      if ($isunknown(eg_valid))
        report_unknown("eg_valid", $sformatf("%b", eg_valid));
      if ($isunknown(eg_start))
        report_unknown("eg_start", $sformatf("%b", eg_start));
      if ($isunknown(eg_end))
        report_unknown("eg_end", $sformatf("%b", eg_end));
      if ($isunknown(eg_empty))
        report_unknown("eg_empty", $sformatf("%b", eg_empty));
      if ($isunknown(eg_port_id))
        report_unknown("eg_port_id", $sformatf("%h", eg_port_id));

      if (eg_valid === 1'b1)
        data_armed = 1'b1;
      if (data_armed) begin
        data_samples++;
        if ($isunknown(eg_data))
          report_unknown("eg_data", $sformatf("%h", eg_data));
      end

      if (word_phase == 2'd0 && eg_valid === 1'b1) begin
        egress_words++;
        start_words += int'(eg_start === 1'b1);
        end_words   += int'(eg_end === 1'b1);
      end
    end
  end

  // AHB responses, every hclk cycle
  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
      if (ahb_hreadyout === 1'b1 && $isunknown(ahb_hrdata))
        report_unknown("ahb_hrdata", $sformatf("%h", ahb_hrdata));
    end
  end

  // scan_out after the chains are flushed
  int scan_cycles;
  int scan_samples;

  always @(negedge scan_clk) begin
    if (scan_running) begin
      scan_cycles++;
      if (scan_cycles > SCAN_SHIFT_CYCLES) begin
        scan_samples++;
        if ($isunknown(scan_out))
          report_unknown("scan_out", $sformatf("%b", scan_out));
      end
    end
  end

  // single AHB read, with ahb_hready held at 1
  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic response, output bit done);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 32) begin
      @(negedge hclk);
      waits++;
    end
    done     = (ahb_hreadyout === 1'b1);
    data     = ahb_hrdata;
    response = ahb_hresp;
  endtask

  task automatic check_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        response;
    bit          done;
    read_register(address, data, response, done);
    if (!done) begin
      $error("%s read: ahb_hreadyout not 1 within 32 hclk cycles (%b) at %t", name, ahb_hreadyout,
             $realtime);
      failures++;
    end else if ($isunknown({data, response})) begin
      $error("%s read: unknown data %h or response %b at %t", name, data, response, $realtime);
      failures++;
    end else if (data !== expected || response !== 1'b0) begin
      $error("%s read: %h with response %b, expected %h OKAY at %t", name, data, response, expected,
             $realtime);
      failures++;
    end else begin
      $display("xcheck: %s read %h OKAY at %t", name, data, $realtime);
    end
  endtask

  // stimulus and checks
  bit          skip_reset;
  bit          skip_traffic;
  logic [15:0] functional_scan_out;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    skip_reset   = $test$plusargs("no_reset");
    skip_traffic = $test$plusargs("no_traffic");
    rst_n   = skip_reset;
    hresetn = skip_reset;
    if (skip_reset)
      $display("xcheck: +no_reset, rst_n and hresetn are never asserted");
    if (skip_traffic)
      $display("xcheck: +no_traffic, no ingress frames are sent");

    // divider phase pulse, once after power-up
    repeat (2) @(negedge clk_root);
    div_sync = 1'b1;
    @(negedge clk_root);
    div_sync = 1'b0;

    // The AHB fabric releases hresetn on an hclk edge. It is moved to the
    // falling edge here so that the zero-delay netlist sees no race.
    #(RESET_TIME - $realtime);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_root);
    rst_n = 1'b1;
    if (!skip_reset)
      $display("xcheck: resets released at %t", $realtime);

    // two clk_d4 edges for the datapath synchronizers, three hclk for STATUS
    repeat (8) @(posedge clk_root);
    repeat (3) @(posedge hclk);
    @(negedge clk_root);
    word_phase = 2'd0;
    checking   = 1'b1;
    traffic_on = !skip_traffic;
    $display("xcheck: checking from %t", $realtime);

    repeat (16) @(negedge hclk);
    check_read("ID", 12'h000, ID_VALUE);

    while (root_samples < CHECK_ROOT_CYCLES - 256)
      @(negedge clk_root);
    check_read("SDU_OUT", SDU_OUT_ADDRESS, end_words);
    while (root_samples < CHECK_ROOT_CYCLES)
      @(negedge clk_root);
    checking = 1'b0;
    functional_scan_out = scan_out;

    // Scan shift with the resets held inactive. The functional output checks
    // end here, because the shift carries unreset register contents through
    // the outputs. scan_clk is low while scan_mode changes, so the clock muxes
    // give no rising edge.
    traffic_on = 1'b0;
    @(negedge clk_root);
    scan_in = SCAN_PATTERN;
    scan_en = 1'b1;
    @(negedge clk_root);
    scan_mode = 1'b1;
    @(negedge clk_root);
    scan_running = 1'b1;
    wait (scan_cycles == SCAN_SHIFT_CYCLES + SCAN_CHECK_CYCLES);
    scan_running = 1'b0;

    // summary
    $display("xcheck: %0d clk_root and %0d hclk samples, %0d valid egress words, %0d with eg_start, %0d with eg_end",
             root_samples, hclk_samples, egress_words, start_words, end_words);
    $display("xcheck: eg_data checked in %0d clk_root samples from the first egress word", data_samples);
    if ($isunknown(functional_scan_out))
      $display("xcheck: scan_out %b in functional mode (not counted)", functional_scan_out);
    $display("xcheck: scan_out checked in %0d scan_clk samples after %0d shift cycles", scan_samples,
             SCAN_SHIFT_CYCLES);
    if (end_words < SDUS_SENT || data_samples == 0) begin
      $error("eg_data not exercised: %0d of %0d SDUs ended at the egress", end_words, SDUS_SENT);
      failures++;
    end
    foreach (unknown_count[name])
      $display("xcheck: %s unknown in %0d samples, first at %t", name, unknown_count[name],
               first_unknown[name]);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "XCHECK FAIL: time limit %t reached", $realtime);
  end

endmodule
