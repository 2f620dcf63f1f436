// Vicosa-CBR top: clocks, both ingress channels, reorder path, egress and registers

module vicosa_cbr #(
  parameter int WINDOW = 16
) (
  input  logic         clk_root,
  input  logic         div_sync,
  input  logic         rst_n,

  input  logic [127:0] ch0_data,
  input  logic         ch0_valid,
  input  logic         ch0_frame_start,
  input  logic [15:0]  ch0_sfc,
  input  logic         ch0_cw_fail,

  input  logic [127:0] ch1_data,
  input  logic         ch1_valid,
  input  logic         ch1_frame_start,
  input  logic [15:0]  ch1_sfc,
  input  logic         ch1_cw_fail,

  output logic [511:0] eg_data,
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic         eg_start,
  output logic         eg_end,
  output logic [5:0]   eg_empty,
  output logic [15:0]  eg_port_id,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // The scan chains are stitched in the layout flow, so scan_en and scan_in
  // have no load here and scan_out is tied low until then.
  input  logic         scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // clocks and resets
  logic       clk_root_g;
  logic       clk_d2_g;
  logic       clk_d4_g;
  logic       hclk_g;
  logic       rst_root_n;
  logic       rst_d2_n;
  logic       rst_d4_n;
  logic       rst_h_n;
  logic       rst_cfg_n;
  logic       rst_dp_h;
  logic [1:0] root_phase;

  cbr_clock_reset u_clock_reset (
    .clk_root   (clk_root),
    .div_sync   (div_sync),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .clk_root_g (clk_root_g),
    .clk_d2_g   (clk_d2_g),
    .clk_d4_g   (clk_d4_g),
    .hclk_g     (hclk_g),
    .rst_root_n (rst_root_n),
    .rst_d2_n   (rst_d2_n),
    .rst_d4_n   (rst_d4_n),
    .rst_h_n    (rst_h_n),
    .rst_cfg_n  (rst_cfg_n),
    .rst_dp_h   (rst_dp_h),
    .root_phase (root_phase)
  );

  // configuration in clk_root
  logic [1:0]  cfg_ch_enable;
  logic [7:0]  cfg_port_base;
  logic [19:0] cfg_loss_timeout;
  logic [19:0] cfg_align_timeout;
  logic [5:0]  cfg_lead_free;
  logic [11:0] cfg_payload_timeout;
  logic [15:0] cfg_max_sdu;
  logic        cmd_valid;
  logic        cmd_all;
  logic [7:0]  cmd_port;

  // parsers, clk_d2
  logic         hd_valid0;
  logic [7:0]   hd_port0;
  logic [15:0]  hd_seq0;
  logic [13:0]  hd_pli0;
  logic         hd_lf0;
  logic         sl_valid0;
  logic [127:0] sl_data0;
  logic         sl_first0;
  logic         sl_last0;
  logic         sl_abort0;
  logic         frame_valid0;
  logic [15:0]  frame_sfc0;
  logic         hec_fail0;
  logic         filtered0;
  logic         no_room0;

  logic         hd_valid1;
  logic [7:0]   hd_port1;
  logic [15:0]  hd_seq1;
  logic [13:0]  hd_pli1;
  logic         hd_lf1;
  logic         sl_valid1;
  logic [127:0] sl_data1;
  logic         sl_first1;
  logic         sl_last1;
  logic         sl_abort1;
  logic         frame_valid1;
  logic [15:0]  frame_sfc1;
  logic         hec_fail1;
  logic         filtered1;
  logic         no_room1;

  cbr_parser u_parser0 (
    .clk                 (clk_d2_g),
    .rst_n               (rst_d2_n),
    .ch_data             (ch0_data),
    .ch_valid            (ch0_valid),
    .ch_frame_start      (ch0_frame_start),
    .ch_sfc              (ch0_sfc),
    .ch_cw_fail          (ch0_cw_fail),
    .cfg_enable          (cfg_ch_enable[0]),
    .cfg_port_base       (cfg_port_base),
    .cfg_payload_timeout (cfg_payload_timeout),
    .hd_valid            (hd_valid0),
    .hd_port             (hd_port0),
    .hd_seq              (hd_seq0),
    .hd_pli              (hd_pli0),
    .hd_lf               (hd_lf0),
    .sl_valid            (sl_valid0),
    .sl_data             (sl_data0),
    .sl_first            (sl_first0),
    .sl_last             (sl_last0),
    .abort               (sl_abort0),
    .sfc_valid           (frame_valid0),
    .sfc                 (frame_sfc0),
    .hec_fail            (hec_fail0),
    .filtered            (filtered0),
    .no_room             (no_room0)
  );

  cbr_parser u_parser1 (
    .clk                 (clk_d2_g),
    .rst_n               (rst_d2_n),
    .ch_data             (ch1_data),
    .ch_valid            (ch1_valid),
    .ch_frame_start      (ch1_frame_start),
    .ch_sfc              (ch1_sfc),
    .ch_cw_fail          (ch1_cw_fail),
    .cfg_enable          (cfg_ch_enable[1]),
    .cfg_port_base       (cfg_port_base),
    .cfg_payload_timeout (cfg_payload_timeout),
    .hd_valid            (hd_valid1),
    .hd_port             (hd_port1),
    .hd_seq              (hd_seq1),
    .hd_pli              (hd_pli1),
    .hd_lf               (hd_lf1),
    .sl_valid            (sl_valid1),
    .sl_data             (sl_data1),
    .sl_first            (sl_first1),
    .sl_last             (sl_last1),
    .abort               (sl_abort1),
    .sfc_valid           (frame_valid1),
    .sfc                 (frame_sfc1),
    .hec_fail            (hec_fail1),
    .filtered            (filtered1),
    .no_room             (no_room1)
  );

  // writers
  logic [1:0]   blk_avail;
  logic [7:0]   blk_num0;
  logic [7:0]   blk_num1;
  logic [1:0]   blk_take;
  logic [1:0]   link_we;
  logic [7:0]   link_from0;
  logic [7:0]   link_to0;
  logic [7:0]   link_from1;
  logic [7:0]   link_to1;
  logic [1:0]   end_set;
  logic [7:0]   end_tag0;
  logic [7:0]   end_tag1;
  logic [1:0]   abort_set;
  logic [7:0]   abort_tag0;
  logic [7:0]   abort_tag1;

  logic         st_full0;
  logic         st_full1;
  logic         st_we0;
  logic         st_we1;
  logic [63:0]  st_wdata0;
  logic [63:0]  st_wdata1;
  logic         sfc_valid0;
  logic         sfc_valid1;
  logic [15:0]  sfc0;
  logic [15:0]  sfc1;

  logic         stg_valid0;
  logic [1:0]   stg_bank0;
  logic [7:0]   stg_row0;
  logic [127:0] stg_data0;
  logic         stg_grant0;
  logic         stg_valid1;
  logic [1:0]   stg_bank1;
  logic [7:0]   stg_row1;
  logic [127:0] stg_data1;
  logic         stg_grant1;

  logic         pub_valid0;
  logic [7:0]   pub_tag0;
  logic [9:0]   pub_count0;
  logic         pub_valid1;
  logic [7:0]   pub_tag1;
  logic [9:0]   pub_count1;

  logic         ev_hec_fail0;
  logic         ev_hec_fail1;
  logic [1:0]   ev_filtered;
  logic [1:0]   ev_no_room;
  logic [1:0]   ev_aborted;

  cbr_writer #(
    .CHANNEL (0)
  ) u_writer0 (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .root_phase    (root_phase),
    .hd_valid      (hd_valid0),
    .hd_port       (hd_port0),
    .hd_seq        (hd_seq0),
    .hd_pli        (hd_pli0),
    .hd_lf         (hd_lf0),
    .sl_valid      (sl_valid0),
    .sl_data       (sl_data0),
    .sl_first      (sl_first0),
    .sl_last       (sl_last0),
    .abort         (sl_abort0),
    .sfc_valid     (frame_valid0),
    .sfc           (frame_sfc0),
    .hec_fail      (hec_fail0),
    .filtered      (filtered0),
    .no_room       (no_room0),
    .blk_avail     (blk_avail[0]),
    .blk_num       (blk_num0),
    .blk_take      (blk_take[0]),
    .link_we       (link_we[0]),
    .link_from     (link_from0),
    .link_to       (link_to0),
    .end_set       (end_set[0]),
    .end_tag       (end_tag0),
    .abort_set     (abort_set[0]),
    .abort_tag     (abort_tag0),
    .st_full       (st_full0),
    .st_we         (st_we0),
    .st_wdata      (st_wdata0),
    .sfc_out_valid (sfc_valid0),
    .sfc_out       (sfc0),
    .stg_valid     (stg_valid0),
    .stg_bank      (stg_bank0),
    .stg_row       (stg_row0),
    .stg_data      (stg_data0),
    .stg_grant     (stg_grant0),
    .pub_valid     (pub_valid0),
    .pub_tag       (pub_tag0),
    .pub_count     (pub_count0),
    .ev_hec_fail   (ev_hec_fail0),
    .ev_filtered   (ev_filtered[0]),
    .ev_no_room    (ev_no_room[0]),
    .ev_aborted    (ev_aborted[0])
  );

  cbr_writer #(
    .CHANNEL (1)
  ) u_writer1 (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .root_phase    (root_phase),
    .hd_valid      (hd_valid1),
    .hd_port       (hd_port1),
    .hd_seq        (hd_seq1),
    .hd_pli        (hd_pli1),
    .hd_lf         (hd_lf1),
    .sl_valid      (sl_valid1),
    .sl_data       (sl_data1),
    .sl_first      (sl_first1),
    .sl_last       (sl_last1),
    .abort         (sl_abort1),
    .sfc_valid     (frame_valid1),
    .sfc           (frame_sfc1),
    .hec_fail      (hec_fail1),
    .filtered      (filtered1),
    .no_room       (no_room1),
    .blk_avail     (blk_avail[1]),
    .blk_num       (blk_num1),
    .blk_take      (blk_take[1]),
    .link_we       (link_we[1]),
    .link_from     (link_from1),
    .link_to       (link_to1),
    .end_set       (end_set[1]),
    .end_tag       (end_tag1),
    .abort_set     (abort_set[1]),
    .abort_tag     (abort_tag1),
    .st_full       (st_full1),
    .st_we         (st_we1),
    .st_wdata      (st_wdata1),
    .sfc_out_valid (sfc_valid1),
    .sfc_out       (sfc1),
    .stg_valid     (stg_valid1),
    .stg_bank      (stg_bank1),
    .stg_row       (stg_row1),
    .stg_data      (stg_data1),
    .stg_grant     (stg_grant1),
    .pub_valid     (pub_valid1),
    .pub_tag       (pub_tag1),
    .pub_count     (pub_count1),
    .ev_hec_fail   (ev_hec_fail1),
    .ev_filtered   (ev_filtered[1]),
    .ev_no_room    (ev_no_room[1]),
    .ev_aborted    (ev_aborted[1])
  );

  // block pool
  logic [7:0] rd_blk;
  logic [7:0] rd_link;
  logic       rd_link_valid;
  logic [7:0] rd_tag;
  logic       rd_end;
  logic       rd_abort;
  logic       free_valid;
  logic [7:0] free_blk;
  logic       pool_low;

  // The merge engine takes only the low-pool flag, so the free count has no load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] free_count;
  /* verilator lint_on UNUSEDSIGNAL */

  cbr_block_pool u_block_pool (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .blk_avail     (blk_avail),
    .blk_num0      (blk_num0),
    .blk_num1      (blk_num1),
    .blk_take      (blk_take),
    .link_we       (link_we),
    .link_from0    (link_from0),
    .link_to0      (link_to0),
    .link_from1    (link_from1),
    .link_to1      (link_to1),
    .rd_blk        (rd_blk),
    .rd_link       (rd_link),
    .rd_link_valid (rd_link_valid),
    .end_set       (end_set),
    .end_tag0      (end_tag0),
    .end_tag1      (end_tag1),
    .abort_set     (abort_set),
    .abort_tag0    (abort_tag0),
    .abort_tag1    (abort_tag1),
    .rd_tag        (rd_tag),
    .rd_end        (rd_end),
    .rd_abort      (rd_abort),
    .free_valid    (free_valid),
    .free_blk      (free_blk),
    .free_count    (free_count),
    .pool_low      (pool_low)
  );

  // reorder buffer banks
  logic         rd_req;
  logic [1:0]   rd_bank;
  logic [7:0]   rd_row;
  logic [127:0] rd_data;
  logic         rd_data_valid;

  cbr_buffer u_buffer (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .stg_valid0    (stg_valid0),
    .stg_bank0     (stg_bank0),
    .stg_row0      (stg_row0),
    .stg_data0     (stg_data0),
    .stg_grant0    (stg_grant0),
    .stg_valid1    (stg_valid1),
    .stg_bank1     (stg_bank1),
    .stg_row1      (stg_row1),
    .stg_data1     (stg_data1),
    .stg_grant1    (stg_grant1),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid)
  );

  // deskew aligner
  logic        store_full_any;
  logic        release_valid;
  logic [63:0] release_desc;
  logic        in_ready;
  logic [6:0]  win_free;

  cbr_aligner u_aligner (
    .clk               (clk_root_g),
    .rst_n             (rst_root_n),
    .st_we0            (st_we0),
    .st_wdata0         (st_wdata0),
    .st_we1            (st_we1),
    .st_wdata1         (st_wdata1),
    .st_full0          (st_full0),
    .st_full1          (st_full1),
    .store_full_any    (store_full_any),
    .sfc_valid0        (sfc_valid0),
    .sfc0              (sfc0),
    .sfc_valid1        (sfc_valid1),
    .sfc1              (sfc1),
    .cfg_ch_enable     (cfg_ch_enable),
    .cfg_align_timeout (cfg_align_timeout),
    .cfg_lead_free     (cfg_lead_free),
    .win_free          (win_free),
    .in_ready          (in_ready),
    .out_valid         (release_valid),
    .out_desc          (release_desc)
  );

  // sequence merge engine
  logic        queue_room;
  logic        commit_valid;
  logic [1:0]  commit_kind;
  logic [63:0] commit_desc;
  logic        commit_first;
  logic        ev_late;
  logic        ev_loss;
  logic        ev_committed;

  cbr_merge #(
    .WINDOW (WINDOW)
  ) u_merge (
    .clk              (clk_root_g),
    .rst_n            (rst_root_n),
    .in_valid         (release_valid),
    .in_desc          (release_desc),
    .in_ready         (in_ready),
    .win_free         (win_free),
    .cfg_loss_timeout (cfg_loss_timeout),
    .store_full_any   (store_full_any),
    .pool_low         (pool_low),
    .cmd_valid        (cmd_valid),
    .cmd_all          (cmd_all),
    .cmd_port         (cmd_port),
    .queue_room       (queue_room),
    .ev_valid         (commit_valid),
    .ev_kind          (commit_kind),
    .ev_desc          (commit_desc),
    .ev_first         (commit_first),
    .ev_late          (ev_late),
    .ev_loss          (ev_loss),
    .ev_committed     (ev_committed)
  );

  // commit queue and reader
  logic       bt_valid;
  logic [1:0] bt_kind;
  logic [7:0] bt_port;
  logic [4:0] bt_count;
  logic       bt_first;
  logic       bt_last;
  logic       bt_lf;
  logic       bt_new;
  logic       bt_read;
  logic       bt_ready;
  logic       cur_ctx;
  logic [7:0] cur_port;
  logic       cur_new;
  logic       cur_load;
  logic       next_ctx;
  logic [7:0] next_port;
  logic       next_new;

  cbr_reader u_reader (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .ev_valid      (commit_valid),
    .ev_kind       (commit_kind),
    .ev_desc       (commit_desc),
    .ev_first      (commit_first),
    .queue_room    (queue_room),
    .rd_tag        (rd_tag),
    .rd_end        (rd_end),
    .rd_abort      (rd_abort),
    .rd_blk        (rd_blk),
    .rd_link       (rd_link),
    .rd_link_valid (rd_link_valid),
    .free_valid    (free_valid),
    .free_blk      (free_blk),
    .pub_valid0    (pub_valid0),
    .pub_tag0      (pub_tag0),
    .pub_count0    (pub_count0),
    .pub_valid1    (pub_valid1),
    .pub_tag1      (pub_tag1),
    .pub_count1    (pub_count1),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .bt_valid      (bt_valid),
    .bt_kind       (bt_kind),
    .bt_port       (bt_port),
    .bt_count      (bt_count),
    .bt_first      (bt_first),
    .bt_last       (bt_last),
    .bt_lf         (bt_lf),
    .bt_new        (bt_new),
    .bt_read       (bt_read),
    .bt_ready      (bt_ready),
    .cur_ctx       (cur_ctx),
    .cur_port      (cur_port),
    .cur_new       (cur_new),
    .cur_load      (cur_load),
    .next_ctx      (next_ctx),
    .next_port     (next_port),
    .next_new      (next_new)
  );

  // reassembly
  logic [2:0]   gb_fill;
  logic         gb_valid;
  logic [7:0]   gb_port;
  logic [127:0] gb_data;
  logic [4:0]   gb_count;
  logic         gb_start;
  logic         gb_end;
  logic         gb_filler;
  logic         gb_next_valid;
  logic [7:0]   gb_next_port;
  logic         gb_next_break;
  logic         ev_truncated;
  logic         ev_dropped;

  cbr_reassembly u_reassembly (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .cfg_max_sdu   (cfg_max_sdu),
    .bt_valid      (bt_valid),
    .bt_kind       (bt_kind),
    .bt_port       (bt_port),
    .bt_count      (bt_count),
    .bt_first      (bt_first),
    .bt_last       (bt_last),
    .bt_lf         (bt_lf),
    .bt_new        (bt_new),
    .bt_read       (bt_read),
    .bt_ready      (bt_ready),
    .cur_ctx       (cur_ctx),
    .cur_port      (cur_port),
    .cur_new       (cur_new),
    .cur_load      (cur_load),
    .next_ctx      (next_ctx),
    .next_port     (next_port),
    .next_new      (next_new),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .gb_fill       (gb_fill),
    .gb_valid      (gb_valid),
    .gb_port       (gb_port),
    .gb_data       (gb_data),
    .gb_count      (gb_count),
    .gb_start      (gb_start),
    .gb_end        (gb_end),
    .gb_filler     (gb_filler),
    .gb_next_valid (gb_next_valid),
    .gb_next_port  (gb_next_port),
    .gb_next_break (gb_next_break),
    .ev_truncated  (ev_truncated),
    .ev_dropped    (ev_dropped)
  );

  // gearbox and egress
  logic         xfer_valid;
  logic [511:0] xfer_data;
  logic         xfer_start;
  logic         xfer_end;
  logic [5:0]   xfer_empty;
  logic [15:0]  xfer_port_id;
  logic         eg_room;
  logic         ev_sdu_out;

  cbr_gearbox u_gearbox (
    .clk           (clk_root_g),
    .rst_n         (rst_root_n),
    .root_phase    (root_phase),
    .cfg_port_base (cfg_port_base),
    .gb_valid      (gb_valid),
    .gb_port       (gb_port),
    .gb_data       (gb_data),
    .gb_count      (gb_count),
    .gb_start      (gb_start),
    .gb_end        (gb_end),
    .gb_filler     (gb_filler),
    .gb_next_valid (gb_next_valid),
    .gb_next_port  (gb_next_port),
    .gb_next_break (gb_next_break),
    .gb_fill       (gb_fill),
    .xfer_valid    (xfer_valid),
    .xfer_data     (xfer_data),
    .xfer_start    (xfer_start),
    .xfer_end      (xfer_end),
    .xfer_empty    (xfer_empty),
    .xfer_port_id  (xfer_port_id),
    .eg_room       (eg_room),
    .ev_sdu_out    (ev_sdu_out)
  );

  cbr_egress u_egress (
    .clk          (clk_d4_g),
    .rst_n        (rst_d4_n),
    .xfer_valid   (xfer_valid),
    .xfer_data    (xfer_data),
    .xfer_start   (xfer_start),
    .xfer_end     (xfer_end),
    .xfer_empty   (xfer_empty),
    .xfer_port_id (xfer_port_id),
    .eg_room      (eg_room),
    .eg_valid     (eg_valid),
    .eg_data      (eg_data),
    .eg_start     (eg_start),
    .eg_end       (eg_end),
    .eg_empty     (eg_empty),
    .eg_port_id   (eg_port_id),
    .eg_ready     (eg_ready)
  );

  // register block
  logic        copy_req;
  logic        copy_ack;
  logic [1:0]  copy_ch_enable;
  logic [7:0]  copy_port_base;
  logic [19:0] copy_loss_timeout;
  logic [19:0] copy_align_timeout;
  logic [5:0]  copy_lead_free;
  logic [11:0] copy_payload_timeout;
  logic [15:0] copy_max_sdu;
  logic        access_req;
  logic        access_ack;
  logic        access_cmd;
  logic [3:0]  access_index;
  logic        access_all;
  logic [7:0]  access_port;
  logic [31:0] access_rdata;

  cbr_ahb u_ahb (
    .clk                  (hclk_g),
    .rst_n                (rst_h_n),
    .rst_dp_h             (rst_dp_h),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .copy_req             (copy_req),
    .copy_ack             (copy_ack),
    .copy_ch_enable       (copy_ch_enable),
    .copy_port_base       (copy_port_base),
    .copy_loss_timeout    (copy_loss_timeout),
    .copy_align_timeout   (copy_align_timeout),
    .copy_lead_free       (copy_lead_free),
    .copy_payload_timeout (copy_payload_timeout),
    .copy_max_sdu         (copy_max_sdu),
    .access_req           (access_req),
    .access_ack           (access_ack),
    .access_cmd           (access_cmd),
    .access_index         (access_index),
    .access_all           (access_all),
    .access_port          (access_port),
    .access_rdata         (access_rdata)
  );

  cbr_csr u_csr (
    .clk                  (clk_root_g),
    .rst_n                (rst_root_n),
    .rst_cfg_n            (rst_cfg_n),
    .copy_req             (copy_req),
    .copy_ack             (copy_ack),
    .copy_ch_enable       (copy_ch_enable),
    .copy_port_base       (copy_port_base),
    .copy_loss_timeout    (copy_loss_timeout),
    .copy_align_timeout   (copy_align_timeout),
    .copy_lead_free       (copy_lead_free),
    .copy_payload_timeout (copy_payload_timeout),
    .copy_max_sdu         (copy_max_sdu),
    .access_req           (access_req),
    .access_ack           (access_ack),
    .access_cmd           (access_cmd),
    .access_index         (access_index),
    .access_all           (access_all),
    .access_port          (access_port),
    .access_rdata         (access_rdata),
    .ev_hec_fail0         (ev_hec_fail0),
    .ev_hec_fail1         (ev_hec_fail1),
    .ev_filtered          (ev_filtered),
    .ev_no_room           (ev_no_room),
    .ev_aborted           (ev_aborted),
    .ev_late              (ev_late),
    .ev_loss              (ev_loss),
    .ev_truncated         (ev_truncated),
    .ev_committed         (ev_committed),
    .ev_sdu_out           (ev_sdu_out),
    .ev_dropped           (ev_dropped),
    .cfg_ch_enable        (cfg_ch_enable),
    .cfg_port_base        (cfg_port_base),
    .cfg_loss_timeout     (cfg_loss_timeout),
    .cfg_align_timeout    (cfg_align_timeout),
    .cfg_lead_free        (cfg_lead_free),
    .cfg_payload_timeout  (cfg_payload_timeout),
    .cfg_max_sdu          (cfg_max_sdu),
    .cmd_valid            (cmd_valid),
    .cmd_all              (cmd_all),
    .cmd_port             (cmd_port)
  );

endmodule
