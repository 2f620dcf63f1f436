// Reassembly context memory (fakeram7_256x32)

module cbr_sram_256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
