// Reorder buffer banks and their scheduler. Each cycle the reader gets the
// bank it asks for, and each writer's staging head is written if its bank is
// free, the writers alternating when they want the same bank. The granted
// accesses are registered in front of the SRAMs, so every macro input comes
// straight from a register. Read data leaves from the macro's own output
// register through the bank mux, two cycles after the request.

module cbr_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stg_valid0,
  input  logic [1:0]   stg_bank0,
  input  logic [7:0]   stg_row0,
  input  logic [127:0] stg_data0,
  output logic         stg_grant0,
  input  logic         stg_valid1,
  input  logic [1:0]   stg_bank1,
  input  logic [7:0]   stg_row1,
  input  logic [127:0] stg_data1,
  output logic         stg_grant1,

  input  logic         rd_req,
  input  logic [1:0]   rd_bank,
  input  logic [7:0]   rd_row,
  output logic [127:0] rd_data,
  output logic         rd_data_valid
);

  // scheduling
  logic free0;
  logic free1;
  logic tie;
  logic turn;

  assign free0      = stg_valid0 && !(rd_req && rd_bank == stg_bank0);
  assign free1      = stg_valid1 && !(rd_req && rd_bank == stg_bank1);
  assign tie        = free0 && free1 && stg_bank0 == stg_bank1;
  assign stg_grant0 = free0 && !(tie && turn);
  assign stg_grant1 = free1 && !(tie && !turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (tie) begin
      turn <= !turn;
    end
  end

  // bank request registers
  logic         bank_enable [4];
  logic         bank_write  [4];
  logic [7:0]   bank_row    [4];
  logic [127:0] bank_data   [4];
  logic [127:0] bank_rdata  [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_hit;
    logic write0_hit;
    logic write1_hit;

    assign read_hit   = rd_req && rd_bank == 2'(bank);
    assign write0_hit = stg_grant0 && stg_bank0 == 2'(bank);
    assign write1_hit = stg_grant1 && stg_bank1 == 2'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
      end else begin
        bank_enable[bank] <= read_hit || write0_hit || write1_hit;
        bank_write[bank]  <= write0_hit || write1_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit) begin
        bank_row[bank] <= rd_row;
      end else if (write0_hit) begin
        bank_row[bank] <= stg_row0;
      end else if (write1_hit) begin
        bank_row[bank] <= stg_row1;
      end
      if (write0_hit) begin
        bank_data[bank] <= stg_data0;
      end else if (write1_hit) begin
        bank_data[bank] <= stg_data1;
      end
    end

    // bits 127:64 in the high macro, 63:0 in the low one
    cbr_sram_256x64 u_high (
      .clk     (clk),
      .en      (bank_enable[bank]),
      .wr_en   (bank_write[bank]),
      .addr    (bank_row[bank]),
      .wr_data (bank_data[bank][127:64]),
      .rd_data (bank_rdata[bank][127:64])
    );

    cbr_sram_256x64 u_low (
      .clk     (clk),
      .en      (bank_enable[bank]),
      .wr_en   (bank_write[bank]),
      .addr    (bank_row[bank]),
      .wr_data (bank_data[bank][63:0]),
      .rd_data (bank_rdata[bank][63:0])
    );
  end

  // read return
  logic       read_valid [2];
  logic [1:0] read_bank  [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= rd_req;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= rd_bank;
    read_bank[1] <= read_bank[0];
  end

  assign rd_data       = bank_rdata[read_bank[1]];
  assign rd_data_valid = read_valid[1];

endmodule
