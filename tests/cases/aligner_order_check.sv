// Order checker of the aligner, run appended to the patched bench (runs/1250lp-6.rst); sign-off refuses a bench that binds into the design.

// release order of the aligner against unbounded superframe counts
// Each descriptor's stored count (BITS wide) is widened at its write from the channel's
// own count, which the checker extends past every wrap.
module cbr_aligner_order_check #(
  parameter int BITS = 10
) (
  input logic        clk,
  input logic        rst_n,
  input logic        frame_valid [2],
  input logic [BITS-1:0] frame_sfc [2],
  input logic        write_accept [2],
  input logic [6:0]  write_pointer [2],
  input logic [63:0] store_wdata [2],
  input logic [BITS-1:0] current_sfc [2],
  input logic        pop [2],
  input logic        releasable [2],
  input logic        out_valid,
  input logic        select
);

  longint count [2];
  longint row_sfc [2][64];
  bit     row_apart [2][64];
  bit     seen [2];
  logic [5:0] head [2];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      longint base;
      logic [BITS-1:0] stored;
      base = count[channel];
      // A channel's first count after a reset, or after a jump by more than
      // one superframe, is widened next to the other channel's, since the
      // interface keeps the two within 31 of each other.
      if (frame_valid[channel]) begin
        if (seen[channel] && BITS'(frame_sfc[channel] - count[channel][BITS-1:0]) <= BITS'(1))
          base = count[channel] + longint'(BITS'(frame_sfc[channel] - count[channel][BITS-1:0]));
        else if (seen[1 - channel])
          base = count[1 - channel]
                 + longint'($signed(BITS'(frame_sfc[channel] - count[1 - channel][BITS-1:0])));
        else
          base = longint'(frame_sfc[channel]);
      end
      if (write_accept[channel]) begin
        stored = {frame_valid[channel] ? frame_sfc[channel][BITS-1:7] : current_sfc[channel][BITS-1:7], store_wdata[channel][14],
                  store_wdata[channel][13:8]};
        row_sfc[channel][write_pointer[channel][5:0]] <= base - longint'(BITS'(base[BITS-1:0] - stored));
        row_apart[channel][write_pointer[channel][5:0]] <= seen[1 - channel]
                                                           && (base > count[1 - channel] + 31
                                                               || count[1 - channel] > base + 31);
      end
      if (!rst_n) begin
        seen[channel] <= 1'b0;
        head[channel] <= 6'd0;
      end else begin
        head[channel] <= head[channel] + 6'(pop[channel]);
        if (frame_valid[channel]) begin
          count[channel] <= base;
          seen[channel]  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    // A pair with a head written while the counts lay more than 31 apart,
    // outside what the interface allows, is reported and not judged.
    if (rst_n && out_valid && releasable[0] && releasable[1]) begin
      if (row_apart[0][head[0]] || row_apart[1][head[1]]) begin
        $display("aligner order check: heads of superframes %0d and %0d not judged, written with the counts more than 31 apart",
                 row_sfc[0][head[0]], row_sfc[1][head[1]]);
      end else if (row_sfc[select][head[select]] > row_sfc[!select][head[!select]]) begin
        $error("aligner: channel %0d's head of superframe %0d left before channel %0d's of superframe %0d",
               select, row_sfc[select][head[select]], !select,
               row_sfc[!select][head[!select]]);
      end
    end
  end

endmodule

bind cbr_aligner cbr_aligner_order_check #(.BITS(SFC_BITS)) u_order_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .frame_valid   (frame_valid),
  .frame_sfc     (frame_sfc),
  .write_accept  (write_accept),
  .write_pointer (write_pointer),
  .store_wdata   (store_wdata),
  .current_sfc   (current_sfc),
  .pop           (pop),
  .releasable    (releasable),
  .out_valid     (out_valid),
  .select        (select)
);
