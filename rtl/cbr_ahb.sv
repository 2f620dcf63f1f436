// AHB-Lite slave with the configuration registers.
// Configuration, ID and STATUS accesses complete with no wait state, and all
// three response outputs come from registers. Counter reads and CMD writes are
// passed to clk_root by a four-phase request/acknowledge handshake and answer
// with ERROR while the datapath is in reset. After every configuration write
// and after the datapath leaves reset, the whole configuration is copied to
// clk_root by a second handshake from a transfer register that holds still.

module cbr_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_dp_h,

  // Word accesses only, so the byte address bits, htrans[0] and the upper
  // write data bits are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        copy_req,
  input  logic        copy_ack,
  output logic [1:0]  copy_ch_enable,
  output logic [7:0]  copy_port_base,
  output logic [19:0] copy_loss_timeout,
  output logic [19:0] copy_align_timeout,
  output logic [5:0]  copy_lead_free,
  output logic [11:0] copy_payload_timeout,
  output logic [15:0] copy_max_sdu,

  output logic        access_req,
  input  logic        access_ack,
  output logic        access_cmd,
  output logic [3:0]  access_index,
  output logic        access_all,
  output logic [7:0]  access_port,
  input  logic [31:0] access_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4342_5201;

  localparam logic [1:0]  CTRL_RESET            = 2'b11;
  localparam logic [7:0]  PORT_BASE_RESET       = 8'd0;
  localparam logic [19:0] LOSS_TIMEOUT_RESET    = 20'd11250;
  localparam logic [19:0] ALIGN_TIMEOUT_RESET   = 20'd281250;
  localparam logic [5:0]  LEAD_FREE_RESET       = 6'd8;
  localparam logic [11:0] PAYLOAD_TIMEOUT_RESET = 12'd64;
  localparam logic [15:0] MAX_SDU_RESET         = 16'd16383;

  // word indices below 0x040
  localparam logic [3:0] INDEX_ID              = 4'd0;
  localparam logic [3:0] INDEX_CTRL            = 4'd1;
  localparam logic [3:0] INDEX_PORT_BASE       = 4'd2;
  localparam logic [3:0] INDEX_LOSS_TIMEOUT    = 4'd3;
  localparam logic [3:0] INDEX_ALIGN_TIMEOUT   = 4'd4;
  localparam logic [3:0] INDEX_LEAD_FREE       = 4'd5;
  localparam logic [3:0] INDEX_PAYLOAD_TIMEOUT = 4'd6;
  localparam logic [3:0] INDEX_MAX_SDU         = 4'd7;
  localparam logic [3:0] INDEX_CMD             = 4'd8;
  localparam logic [3:0] INDEX_STATUS          = 4'd9;

  localparam logic [3:0] COUNTER_LAST = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR
  } state_t;

  state_t state;

  // handshake acknowledges
  logic access_ack_sync;
  logic copy_ack_sync;

  cbr_sync u_sync_access (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  cbr_sync u_sync_copy (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (copy_ack),
    .q     (copy_ack_sync)
  );

  // address phase decode
  logic       transfer;
  logic       size_ok;
  logic       low_page;
  logic [3:0] word_index;
  logic       counter_read;
  logic       cmd_write;
  logic       handshake_access;

  assign transfer         = ahb_hsel && ahb_htrans[1] && ahb_hready && (state == IDLE);
  assign size_ok          = (ahb_hsize == 3'd2);
  assign low_page         = (ahb_haddr[11:6] == 6'd0);
  assign word_index       = ahb_haddr[5:2];
  assign counter_read     = !ahb_hwrite && (ahb_haddr[11:7] == 5'd0) && ahb_haddr[6]
                            && (ahb_haddr[5:2] <= COUNTER_LAST);
  assign cmd_write        = ahb_hwrite && low_page && (word_index == INDEX_CMD);
  assign handshake_access = counter_read || cmd_write;

  // configuration registers
  logic [1:0]  ctrl;
  logic [7:0]  port_base;
  logic [19:0] loss_timeout;
  logic [19:0] align_timeout;
  logic [5:0]  lead_free;
  logic [11:0] payload_timeout;
  logic [15:0] max_sdu;

  logic        write_pending;
  logic [3:0]  write_index;

  logic [1:0]  ctrl_next;
  logic [7:0]  port_base_next;
  logic [19:0] loss_timeout_next;
  logic [19:0] align_timeout_next;
  logic [5:0]  lead_free_next;
  logic [11:0] payload_timeout_next;
  logic [15:0] max_sdu_next;
  logic        config_write;

  // The write lands at the end of its data phase, so a read in the same cycle
  // sees the next values to return the data just written.
  always_comb begin
    ctrl_next            = ctrl;
    port_base_next       = port_base;
    loss_timeout_next    = loss_timeout;
    align_timeout_next   = align_timeout;
    lead_free_next       = lead_free;
    payload_timeout_next = payload_timeout;
    max_sdu_next         = max_sdu;
    config_write         = 1'b0;
    if (write_pending) begin
      config_write = 1'b1;
      case (write_index)
        INDEX_CTRL:            ctrl_next            = ahb_hwdata[1:0];
        INDEX_PORT_BASE:       port_base_next       = ahb_hwdata[7:0];
        INDEX_LOSS_TIMEOUT:    loss_timeout_next    = ahb_hwdata[19:0];
        INDEX_ALIGN_TIMEOUT:   align_timeout_next   = ahb_hwdata[19:0];
        INDEX_LEAD_FREE:       lead_free_next       = ahb_hwdata[5:0];
        INDEX_PAYLOAD_TIMEOUT: payload_timeout_next = ahb_hwdata[11:0];
        INDEX_MAX_SDU:         max_sdu_next         = ahb_hwdata[15:0];
        default:               config_write         = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl            <= CTRL_RESET;
      port_base       <= PORT_BASE_RESET;
      loss_timeout    <= LOSS_TIMEOUT_RESET;
      align_timeout   <= ALIGN_TIMEOUT_RESET;
      lead_free       <= LEAD_FREE_RESET;
      payload_timeout <= PAYLOAD_TIMEOUT_RESET;
      max_sdu         <= MAX_SDU_RESET;
    end else begin
      ctrl            <= ctrl_next;
      port_base       <= port_base_next;
      loss_timeout    <= loss_timeout_next;
      align_timeout   <= align_timeout_next;
      lead_free       <= lead_free_next;
      payload_timeout <= payload_timeout_next;
      max_sdu         <= max_sdu_next;
    end
  end

  // configuration copy to clk_root
  logic copy_pending;
  logic datapath_reset_q;
  logic copy_launch;

  assign copy_launch = copy_pending && !copy_req && !copy_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_pending     <= 1'b0;
      copy_req         <= 1'b0;
      datapath_reset_q <= 1'b1;
    end else begin
      datapath_reset_q <= rst_dp_h;
      if (config_write || (datapath_reset_q && !rst_dp_h)) begin
        copy_pending <= 1'b1;
      end else if (copy_launch) begin
        copy_pending <= 1'b0;
      end
      if (copy_launch) begin
        copy_req <= 1'b1;
      end else if (copy_ack_sync) begin
        copy_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_launch) begin
      copy_ch_enable       <= ctrl;
      copy_port_base       <= port_base;
      copy_loss_timeout    <= loss_timeout;
      copy_align_timeout   <= align_timeout;
      copy_lead_free       <= lead_free;
      copy_payload_timeout <= payload_timeout;
      copy_max_sdu         <= max_sdu;
    end
  end

  // read data of the zero-wait registers
  logic [31:0] read_value;
  logic [31:0] status;

  // A configuration write in its data phase already counts as pending,
  // because a STATUS read in that cycle must see bit 1 set.
  assign status = {30'd0, config_write || copy_pending || copy_req, rst_dp_h};

  always_comb begin
    read_value = 32'd0;
    if (low_page) begin
      case (word_index)
        INDEX_ID:              read_value = ID_VALUE;
        INDEX_CTRL:            read_value = {30'd0, ctrl_next};
        INDEX_PORT_BASE:       read_value = {24'd0, port_base_next};
        INDEX_LOSS_TIMEOUT:    read_value = {12'd0, loss_timeout_next};
        INDEX_ALIGN_TIMEOUT:   read_value = {12'd0, align_timeout_next};
        INDEX_LEAD_FREE:       read_value = {26'd0, lead_free_next};
        INDEX_PAYLOAD_TIMEOUT: read_value = {20'd0, payload_timeout_next};
        INDEX_MAX_SDU:         read_value = {16'd0, max_sdu_next};
        INDEX_STATUS:          read_value = status;
        default:               read_value = 32'd0;
      endcase
    end
  end

  // transfer state and responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      write_pending <= 1'b0;
      write_index   <= 4'd0;
      access_req    <= 1'b0;
      access_cmd    <= 1'b0;
      access_index  <= 4'd0;
    end else begin
      write_pending <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          ahb_hrdata    <= 32'd0;
          if (transfer) begin
            if (!size_ok || (handshake_access && rst_dp_h)) begin
              state         <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (handshake_access) begin
              state         <= WAIT;
              ahb_hreadyout <= 1'b0;
              access_cmd    <= ahb_hwrite;
              access_index  <= word_index;
            end else if (ahb_hwrite) begin
              write_pending <= low_page;
              write_index   <= word_index;
            end else begin
              ahb_hrdata    <= read_value;
            end
          end
        end

        // A request goes out only once the previous acknowledge has returned
        // to zero, which also holds after rst_n cleared the clk_root side.
        WAIT: begin
          if (rst_dp_h) begin
            state         <= ERROR;
            ahb_hresp     <= 1'b1;
            access_req    <= 1'b0;
          end else if (!access_req && !access_ack_sync) begin
            access_req    <= 1'b1;
          end else if (access_req && access_ack_sync) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            access_req    <= 1'b0;
            ahb_hrdata    <= access_cmd ? 32'd0 : access_rdata;
          end
        end

        ERROR: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command word, held through the request
  always_ff @(posedge clk) begin
    if (state == WAIT && !access_req && access_cmd) begin
      access_all  <= ahb_hwdata[16];
      access_port <= ahb_hwdata[7:0];
    end
  end

endmodule
