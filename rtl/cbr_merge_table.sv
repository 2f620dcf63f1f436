// Expected sequence number and valid bit of every Port-ID

module cbr_merge_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  read_port,
  output logic        read_known,
  output logic [15:0] read_expected,

  input  logic        write_valid,
  input  logic        write_known,
  input  logic [7:0]  write_port,
  input  logic [15:0] write_expected,

  input  logic        clear_valid,
  input  logic        clear_all,
  input  logic [7:0]  clear_port
);

  logic [255:0]       known;
  logic [255:0][15:0] expected;
  logic [255:0]       write_hot;
  logic [255:0]       clear_hot;

  // Predecoded port selects
  always_comb begin
    for (int p = 0; p < 256; p++) begin
      write_hot[p] = write_valid && write_port[7:4] == 4'(p / 16) && write_port[3:0] == 4'(p % 16);
      clear_hot[p] = clear_valid && (clear_all || (clear_port[7:4] == 4'(p / 16) && clear_port[3:0] == 4'(p % 16)));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 256; p++) begin
      if (!rst_n || clear_hot[p]) begin
        known[p] <= 1'b0;
      end else if (write_hot[p] && write_known) begin
        known[p] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 256; p++) begin
      if (write_hot[p]) begin
        expected[p] <= write_expected;
      end
    end
  end

  // Read through the write of this cycle
  always_comb begin
    read_known = known[read_port];
    read_expected = expected[read_port];
    if (write_valid && write_port == read_port) begin
      read_known = read_known || write_known;
      read_expected = write_expected;
    end
    if (clear_valid && (clear_all || clear_port == read_port)) begin
      read_known = 1'b0;
    end
  end

endmodule
