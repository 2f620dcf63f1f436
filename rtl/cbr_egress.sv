// Egress register on clk_d4 with a two-entry skid buffer. The gearbox offers
// a word only after seeing eg_room, which promises space at the next edge
// whatever eg_ready does, so every offered word is taken.

module cbr_egress (
  input  logic         clk,
  input  logic         rst_n,

  // transfer register, clk_root
  input  logic         xfer_valid,
  input  logic [511:0] xfer_data,
  input  logic         xfer_start,
  input  logic         xfer_end,
  input  logic [5:0]   xfer_empty,
  input  logic [15:0]  xfer_port_id,
  output logic         eg_room,

  // egress port
  output logic         eg_valid,
  output logic [511:0] eg_data,
  output logic         eg_start,
  output logic         eg_end,
  output logic [5:0]   eg_empty,
  output logic [15:0]  eg_port_id,
  input  logic         eg_ready
);

  typedef struct packed {
    logic [511:0] data;
    logic         start;
    logic         finish;
    logic [5:0]   empty;
    logic [15:0]  port_id;
  } word_t;

  word_t incoming;
  word_t out_word;
  word_t skid_word;
  logic  skid_valid;

  assign incoming = '{data: xfer_data, start: xfer_start, finish: xfer_end, empty: xfer_empty,
                      port_id: xfer_port_id};

  assign eg_data    = out_word.data;
  assign eg_start   = out_word.start;
  assign eg_end     = out_word.finish;
  assign eg_empty   = out_word.empty;
  assign eg_port_id = out_word.port_id;

  // occupancy
  logic out_free;
  logic out_valid_next;
  logic skid_valid_next;

  assign out_free        = !eg_valid || eg_ready;
  assign out_valid_next  = out_free ? skid_valid || xfer_valid : 1'b1;
  assign skid_valid_next = out_free ? skid_valid && xfer_valid : skid_valid || xfer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid   <= 1'b0;
      skid_valid <= 1'b0;
      eg_room    <= 1'b0;
    end else begin
      eg_valid   <= out_valid_next;
      skid_valid <= skid_valid_next;
      eg_room    <= !(out_valid_next && skid_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        out_word <= skid_word;
      end else if (xfer_valid) begin
        out_word <= incoming;
      end
    end
    if (xfer_valid && (skid_valid || !out_free)) begin
      skid_word <= incoming;
    end

    // The framing fields are reset so that they read 0, never unknown, until
    // the first word. The data field has no reset.
    if (!rst_n) begin
      out_word.start   <= 1'b0;
      out_word.finish  <= 1'b0;
      out_word.empty   <= '0;
      out_word.port_id <= '0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(xfer_valid && skid_valid && !out_free))
        else $error("egress word offered without room");
    end
  end

endmodule
