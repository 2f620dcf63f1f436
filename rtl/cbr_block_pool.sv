// Block pool of the reorder buffer. A bitmap marks the free blocks, and a
// two-stage find-first scan (first free block of each 16-block group, then the
// first group) keeps one prefetched block ready for each writer, serving them
// alternately. The pool also holds the link table and the end and abort flags
// by tag, which the reader reads combinationally.

module cbr_block_pool (
  input  logic       clk,
  input  logic       rst_n,

  output logic [1:0] blk_avail,
  output logic [7:0] blk_num0,
  output logic [7:0] blk_num1,
  input  logic [1:0] blk_take,

  input  logic [1:0] link_we,
  input  logic [7:0] link_from0,
  input  logic [7:0] link_to0,
  input  logic [7:0] link_from1,
  input  logic [7:0] link_to1,
  input  logic [7:0] rd_blk,
  output logic [7:0] rd_link,
  output logic       rd_link_valid,

  input  logic [1:0] end_set,
  input  logic [7:0] end_tag0,
  input  logic [7:0] end_tag1,
  input  logic [1:0] abort_set,
  input  logic [7:0] abort_tag0,
  input  logic [7:0] abort_tag1,
  input  logic [7:0] rd_tag,
  output logic       rd_end,
  output logic       rd_abort,

  input  logic       free_valid,
  input  logic [7:0] free_blk,
  output logic [8:0] free_count,
  output logic       pool_low
);

  localparam int GROUPS = 16;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = 4'(i);
      end
    end
  endfunction

  logic [255:0] free_map;
  logic [1:0]   held_valid;
  logic [7:0]   held_num [2];
  logic         turn;

  assign blk_avail = held_valid;
  assign blk_num0  = held_num[0];
  assign blk_num1  = held_num[1];

  // scan stage 2: first group with a free block
  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_first [GROUPS];
  logic              pick_valid;
  logic [3:0]        pick_group;
  logic [7:0]        pick;

  assign pick_valid = |group_any;
  assign pick_group = first_set(group_any);
  assign pick       = {pick_group, group_first[pick_group]};

  // hand the pick to a writer whose prefetch is empty or being taken
  logic [1:0] take;
  logic [1:0] need;
  logic [1:0] give;

  assign take    = blk_take & held_valid;
  assign need    = ~held_valid | take;
  assign give[0] = pick_valid && need[0] && (!need[1] || !turn);
  assign give[1] = pick_valid && need[1] && (!need[0] || turn);

  // scan stage 1: first free block of each group
  // The current pick is masked whether or not it is handed out. Its bitmap
  // bit is cleared only at the end of this cycle, and stage 2 would otherwise
  // offer it again next cycle.
  logic [255:0] scan_map;

  always_comb begin
    scan_map = free_map;
    if (pick_valid) begin
      scan_map[pick] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] <= first_set(scan_map[group*16 +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] <= |scan_map[group*16 +: 16];
      end
    end
  end

  // bitmap and prefetch registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map   <= '1;
      held_valid <= '0;
      turn       <= 1'b0;
    end else begin
      if (|give) begin
        free_map[pick] <= 1'b0;
      end
      if (free_valid) begin
        free_map[free_blk] <= 1'b1;
      end
      for (int writer = 0; writer < 2; writer++) begin
        if (give[writer]) begin
          held_valid[writer] <= 1'b1;
        end else if (take[writer]) begin
          held_valid[writer] <= 1'b0;
        end
      end
      if (pick_valid && need[0] && need[1]) begin
        turn <= !turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int writer = 0; writer < 2; writer++) begin
      if (give[writer]) begin
        held_num[writer] <= pick;
      end
    end
  end

  // free count, prefetched blocks included
  logic [8:0] free_count_next;
  logic [1:0] held_valid_next;
  logic [8:0] held_next;

  assign free_count_next = free_count + 9'(free_valid) - 9'(take[0]) - 9'(take[1]);
  assign held_valid_next = held_valid & ~take | give;
  assign held_next       = 9'(held_valid_next[0]) + 9'(held_valid_next[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'd256;
      pool_low   <= 1'b0;
    end else begin
      free_count <= free_count_next;
      pool_low   <= (free_count_next - held_next) < 9'd8;
    end
  end

  // link table and flags
  logic [7:0] link       [256];
  logic       link_valid [256];
  logic       end_flag   [256];
  logic       abort_flag [256];

  always_ff @(posedge clk) begin
    for (int block = 0; block < 256; block++) begin
      if (link_we[0] && link_from0 == 8'(block)) begin
        link[block] <= link_to0;
      end else if (link_we[1] && link_from1 == 8'(block)) begin
        link[block] <= link_to1;
      end
    end
  end

  logic [255:0] taken;
  logic [255:0] freed;

  always_comb begin
    taken = '0;
    freed = '0;
    for (int writer = 0; writer < 2; writer++) begin
      if (take[writer]) begin
        taken[held_num[writer]] = 1'b1;
      end
    end
    if (free_valid) begin
      freed[free_blk] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int block = 0; block < 256; block++) begin
        link_valid[block] <= 1'b0;
        end_flag[block]   <= 1'b0;
        abort_flag[block] <= 1'b0;
      end
    end else begin
      for (int block = 0; block < 256; block++) begin
        if (taken[block] || freed[block]) begin
          link_valid[block] <= 1'b0;
        end else if ((link_we[0] && link_from0 == 8'(block))
                  || (link_we[1] && link_from1 == 8'(block))) begin
          link_valid[block] <= 1'b1;
        end

        if (taken[block]) begin
          end_flag[block]   <= 1'b0;
          abort_flag[block] <= 1'b0;
        end else begin
          if ((end_set[0] && end_tag0 == 8'(block)) || (end_set[1] && end_tag1 == 8'(block))) begin
            end_flag[block] <= 1'b1;
          end
          if ((abort_set[0] && abort_tag0 == 8'(block)) || (abort_set[1] && abort_tag1 == 8'(block))) begin
            abort_flag[block] <= 1'b1;
          end
        end
      end
    end
  end

  // reader ports
  assign rd_link       = link[rd_blk];
  assign rd_link_valid = link_valid[rd_blk];
  assign rd_end        = end_flag[rd_tag];
  assign rd_abort      = abort_flag[rd_tag];

endmodule
