// Unknown-value check of the control outputs after reset, for the RTL and the netlist
`timescale 1ps/1fs

module vicosa_cbr_xcheck_tb;

  localparam realtime ROOT_HALF   = 444.45;
  localparam realtime HCLK_HALF   = 2000.0;
  localparam realtime RESET_TIME  = 23000.0;
  localparam realtime TIME_LIMIT  = 5000000.0;
  localparam int      CHECK_ROOT_CYCLES = 1024;
  localparam int      REPORT_LIMIT = 3;
  localparam logic [31:0] ID_VALUE = 32'h4342_5201;

  // clocks
  logic clk_root = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;

  always #(ROOT_HALF) clk_root = ~clk_root;
  always #(HCLK_HALF) hclk = ~hclk;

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

  // Every sample is taken on the falling edge, half a cycle after the
  // outputs were launched, because the netlist runs with zero delays and a
  // rising-edge sample would race its registers.
  bit checking;
  int root_samples;
  int hclk_samples;
  int valid_words;
  int idle_field_unknowns;

  // egress, every clk_root cycle
  always @(negedge clk_root) begin
    if (checking) begin
      root_samples++;
      if ($isunknown(eg_valid)) begin
        report_unknown("eg_valid", $sformatf("%b", eg_valid));
      end else if (eg_valid) begin
        valid_words++;
        if ($isunknown(eg_start))
          report_unknown("eg_start", $sformatf("%b", eg_start));
        if ($isunknown(eg_end))
          report_unknown("eg_end", $sformatf("%b", eg_end));
        if ($isunknown(eg_empty))
          report_unknown("eg_empty", $sformatf("%b", eg_empty));
      end else if ($isunknown({eg_start, eg_end, eg_empty})) begin
        idle_field_unknowns++;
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

  // single AHB read, with ahb_hready held at 1, which suits zero-wait registers only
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

  // stimulus and checks
  bit          skip_reset;
  logic [31:0] id_data;
  logic        id_response;
  bit          id_done;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    skip_reset = $test$plusargs("no_reset");
    rst_n   = skip_reset;
    hresetn = skip_reset;
    if (skip_reset)
      $display("xcheck: +no_reset, rst_n and hresetn are never asserted");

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
    checking = 1'b1;
    $display("xcheck: checking from %t", $realtime);

    // ID register
    repeat (16) @(negedge hclk);
    read_register(12'h000, id_data, id_response, id_done);
    if (!id_done) begin
      $error("ID read: ahb_hreadyout not 1 within 32 hclk cycles (%b) at %t", ahb_hreadyout, $realtime);
      failures++;
    end else if ($isunknown({id_data, id_response})) begin
      $error("ID read: unknown data %h or response %b at %t", id_data, id_response, $realtime);
      failures++;
    end else if (id_data !== ID_VALUE || id_response !== 1'b0) begin
      $error("ID read: %h with response %b, expected %h OKAY at %t", id_data, id_response, ID_VALUE,
             $realtime);
      failures++;
    end else begin
      $display("xcheck: ID read %h OKAY at %t", id_data, $realtime);
    end

    while (root_samples < CHECK_ROOT_CYCLES)
      @(negedge clk_root);
    checking = 1'b0;

    // summary
    $display("xcheck: %0d clk_root and %0d hclk samples, %0d valid egress words", root_samples,
             hclk_samples, valid_words);
    if (idle_field_unknowns > 0)
      $display("xcheck: eg_start, eg_end or eg_empty unknown in %0d samples with eg_valid 0 (not counted)",
               idle_field_unknowns);
    if ($isunknown(scan_out))
      $display("xcheck: scan_out %b in functional mode (not counted)", scan_out);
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
