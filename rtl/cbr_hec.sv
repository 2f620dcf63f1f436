// XGEM header error check, detection only.
// Header bits 63:13 are the information polynomial with bit 63 as the
// highest power. Bits 12:1 must equal the remainder of that polynomial times
// x^12 divided by x^12+x^10+x^8+x^5+x^4+x^3+1, with bit 12 as the x^11
// coefficient and bit 1 as x^0. Bit 0 makes the parity of all 64 bits even.

module cbr_hec (
  input  logic [63:0] header,
  output logic        ok
);

  localparam logic [11:0] GENERATOR = 12'h539;

  logic [11:0] remainder;

  always_comb begin
    remainder = '0;
    for (int i = 63; i >= 13; i--) begin
      if (remainder[11] ^ header[i])
        remainder = {remainder[10:0], 1'b0} ^ GENERATOR;
      else
        remainder = {remainder[10:0], 1'b0};
    end
  end

  assign ok = (remainder == header[12:1]) && !(^header);

endmodule
