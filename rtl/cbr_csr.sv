// clk_root side of the register block.
// The configuration copy is loaded from the slave's transfer register in one
// cycle when its request arrives, and only hresetn (rst_cfg_n) returns it to
// the defaults. The counters, the snapshot for counter reads and the CMD path
// belong to the datapath and are cleared by rst_n.

module cbr_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_cfg_n,

  input  logic        copy_req,
  output logic        copy_ack,
  input  logic [1:0]  copy_ch_enable,
  input  logic [7:0]  copy_port_base,
  input  logic [19:0] copy_loss_timeout,
  input  logic [19:0] copy_align_timeout,
  input  logic [5:0]  copy_lead_free,
  input  logic [11:0] copy_payload_timeout,
  input  logic [15:0] copy_max_sdu,

  input  logic        access_req,
  output logic        access_ack,
  input  logic        access_cmd,
  input  logic [3:0]  access_index,
  input  logic        access_all,
  input  logic [7:0]  access_port,
  output logic [31:0] access_rdata,

  input  logic        ev_hec_fail0,
  input  logic        ev_hec_fail1,
  input  logic [1:0]  ev_filtered,
  input  logic [1:0]  ev_no_room,
  input  logic [1:0]  ev_aborted,
  input  logic        ev_late,
  input  logic        ev_loss,
  input  logic        ev_truncated,
  input  logic        ev_committed,
  input  logic        ev_sdu_out,
  input  logic        ev_dropped,

  output logic [1:0]  cfg_ch_enable,
  output logic [7:0]  cfg_port_base,
  output logic [19:0] cfg_loss_timeout,
  output logic [19:0] cfg_align_timeout,
  output logic [5:0]  cfg_lead_free,
  output logic [11:0] cfg_payload_timeout,
  output logic [15:0] cfg_max_sdu,

  output logic        cmd_valid,
  output logic        cmd_all,
  output logic [7:0]  cmd_port
);

  localparam int COUNTERS = 11;

  // configuration copy
  logic copy_req_sync;

  cbr_sync u_sync_copy (
    .clk   (clk),
    .rst_n (rst_cfg_n),
    .d     (copy_req),
    .q     (copy_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_cfg_n) begin
      copy_ack            <= 1'b0;
      cfg_ch_enable       <= 2'b11;
      cfg_port_base       <= 8'd0;
      cfg_loss_timeout    <= 20'd11250;
      cfg_align_timeout   <= 20'd281250;
      cfg_lead_free       <= 6'd8;
      cfg_payload_timeout <= 12'd64;
      cfg_max_sdu         <= 16'd16383;
    end else if (copy_req_sync && !copy_ack) begin
      copy_ack            <= 1'b1;
      cfg_ch_enable       <= copy_ch_enable;
      cfg_port_base       <= copy_port_base;
      cfg_loss_timeout    <= copy_loss_timeout;
      cfg_align_timeout   <= copy_align_timeout;
      cfg_lead_free       <= copy_lead_free;
      cfg_payload_timeout <= copy_payload_timeout;
      cfg_max_sdu         <= copy_max_sdu;
    end else if (!copy_req_sync && copy_ack) begin
      copy_ack            <= 1'b0;
    end
  end

  // event inputs
  // The events come from units spread over the floorplan, so they are
  // registered here before the adders.
  logic [1:0] increment [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        increment[index] <= 2'd0;
      end
    end else begin
      increment[0]  <= {1'b0, ev_hec_fail0};
      increment[1]  <= {1'b0, ev_hec_fail1};
      increment[2]  <= {ev_filtered[0] && ev_filtered[1], ev_filtered[0] ^ ev_filtered[1]};
      increment[3]  <= {ev_no_room[0] && ev_no_room[1], ev_no_room[0] ^ ev_no_room[1]};
      increment[4]  <= {ev_aborted[0] && ev_aborted[1], ev_aborted[0] ^ ev_aborted[1]};
      increment[5]  <= {1'b0, ev_late};
      increment[6]  <= {1'b0, ev_loss};
      increment[7]  <= {1'b0, ev_truncated};
      increment[8]  <= {1'b0, ev_committed};
      increment[9]  <= {1'b0, ev_sdu_out};
      increment[10] <= {1'b0, ev_dropped};
    end
  end

  // counters
  logic [31:0] counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= 32'd0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= counter[index] + {30'd0, increment[index]};
      end
    end
  end

  // snapshot and command
  logic access_req_sync;

  cbr_sync u_sync_access (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (access_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
      cmd_valid  <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      if (access_req_sync && !access_ack) begin
        access_ack <= 1'b1;
        cmd_valid  <= access_cmd;
      end else if (!access_req_sync && access_ack) begin
        access_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_req_sync && !access_ack) begin
      cmd_all  <= access_all;
      cmd_port <= access_port;
      if (access_index < 4'(COUNTERS)) begin
        access_rdata <= counter[access_index];
      end else begin
        access_rdata <= 32'd0;
      end
    end
  end

endmodule
