// Every unit of the switch and the register decoder between them.
module switch_core
  import tsn_pkg::*;
(
  input  logic            clk_core,
  input  logic            clk_tx,
  input  logic            arst,                // RESET_N low or PLL unlocked

  input  logic [7:0]      rx_clk,
  input  logic [7:0][7:0] rx_data,
  input  logic [7:0]      rx_dv,
  input  logic [7:0]      rx_ctl_fall,

  output logic [7:0][7:0] tx_data,
  output logic [7:0]      tx_en,
  output logic [7:0]      tx_err,

  output logic [7:0]      phy_reset_n,
  input  logic [7:0]      phy_int_n,
  output logic [1:0]      mdc,
  output logic [1:0]      mdio_o,
  output logic [1:0]      mdio_oe,
  input  logic [1:0]      mdio_i,

  input  logic            qspi_sck,
  input  logic            qspi_cs_n,
  input  logic [3:0]      qspi_io_i,
  output logic [3:0]      qspi_io_o,
  output logic            qspi_io_oe,

  output logic            host_irq_n,
  output logic            pps_out,
  input  logic            pps_in
);

  // RESETS AND CONFIGURATION
  logic        rst_core, rst_core_local;
  logic        rst_tx, rst_tx_local;
  logic [7:0]  host_rx_reset;
  logic [15:0] ct_delay;

  // REGISTER BUS
  logic        m_req, m_we, m_ack;
  logic [23:0] m_addr;
  logic [31:0] m_wdata, m_rdata;

  localparam int NSLAVE = 5 * NPORTS + 8 + 2;  // five port units, stream tables, cycle and time blocks
  localparam int SL_STREAM = 5 * NPORTS;
  localparam int SL_CYCLE  = SL_STREAM + NPORTS;
  localparam int SL_TIME   = SL_CYCLE + 1;

  logic [NSLAVE-1:0]       s_req;
  logic                    s_we;
  logic [15:0]             s_addr;
  logic [3:0]              s_port;             // port of a port-block access, for the fabric
  logic [31:0]             s_wdata;
  logic [NSLAVE-1:0]       s_ack;
  logic [NSLAVE-1:0][31:0] s_rdata;

  // DATAPATH
  logic   [7:0]        sfd_toggle;
  logic   [7:0][3:0]   sfd_tag;
  logic   [7:0]        ts_valid, ts_pop;
  ts_rec_t [7:0]       ts_rec;
  ticks_t              ticks_tx;
  logic   [7:0][3:0]   gate_tx;
  ticks_t              core_now;
  logic                core_bank, core_swap_pending;
  logic   [7:0][3:0]   gate_open;
  ticks_t [7:0][3:0]   gate_close;
  logic                holdover, irq_pps_in, irq_swap_done;
  logic                time_err_swap_refused, time_err_shadow_write;
  logic   [7:0]        cls_err_shadow_write;
  logic   [7:0]        buf_err_uncorrectable;
  logic   [7:0]        rx_clock_ok;

  logic   [7:0]        lane_valid;
  lane_t  [7:0]        lane;
  logic   [7:0][3:0]   lane_tag;
  rx_status_t [7:0]    lane_status;

  logic   [7:0]        buf_valid;
  lane_t  [7:0]        buf_lane;
  rx_status_t [7:0]    buf_status;
  logic   [7:0]        buf_drop;
  logic   [7:0]        cls_valid;
  cls_t   [7:0]        cls;

  logic [8:0][8:0][2:0]       sf_head_valid;
  logic [8:0][7:0][2:0]       sf_pick;
  logic [8:0][7:0][10:0]      sf_pick_len;
`ifndef SYNTHESIS
  logic [8:0][8:0][2:0][10:0] sf_head_len;
`endif
  logic [8:0]                 ct_head_valid;
  logic [8:0][8:0]            ct_head_mask;
  logic [8:0]                 start_valid, start_sched;
  logic [8:0][3:0]            start_dest;
  logic [8:0][1:0]            start_class;
  logic [8:0]                 ct_done, sf_done;
  xword_t [8:0]               xin, xout;
  logic [8:0]                 lane_ready_in, lane_ready_out;

  // HOST INTERFACE
  host_if u_host (
    .qspi_sck, .qspi_cs_n, .qspi_io_i, .qspi_io_o, .qspi_io_oe,
    .arst, .clk_core, .clk_tx, .rx_clk,
    .rst_core(rst_core_local), .rst_tx(rst_tx_local), .host_rx_reset,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata,
    .ct_delay, .phy_reset_n, .phy_int_n, .rx_clock_ok,
    .holdover, .irq_pps_in, .irq_swap_done,
    .err_swap_refused (time_err_swap_refused),
    .err_shadow_write (time_err_shadow_write | (|cls_err_shadow_write)),
    .err_uncorrectable(|buf_err_uncorrectable),
    .host_irq_n, .mdc, .mdio_o, .mdio_oe, .mdio_i
  );

  // RESET DISTRIBUTION
  // The core and transmit resets reach about 15,600 and 6,300 flip-flops. They
  // go through global buffers so that they can take global networks, because on
  // general routing they were the nets with the most overused wires of the chip.
  DCCA u_rst_core_global (.CLKI(rst_core_local), .CE(1'b1), .CLKO(rst_core));
  DCCA u_rst_tx_global   (.CLKI(rst_tx_local),   .CE(1'b1), .CLKO(rst_tx));

  // REGISTER DECODER
  // Requests and replies are registered once each way, so the slaves see a
  // request one cycle after the master and the master an ack one cycle late.
  logic [NSLAVE-1:0] sel;
  logic [NSLAVE-1:0] sel_held;
  logic              miss;
  logic              pending;

  always_comb begin
    sel  = '0;
    miss = 1'b0;
    unique case (m_addr[23:16])
      BLK_PORT:
        if (m_addr[15:12] < 4'(NPORTS) && m_addr[11:8] < 4'd5)
          sel[5 * m_addr[14:12] + 32'(m_addr[10:8])] = 1'b1;
        else
          miss = 1'b1;
      BLK_STREAM:
        if (m_addr[15:12] < 4'(NPORTS)) sel[SL_STREAM + 32'(m_addr[14:12])] = 1'b1;
        else miss = 1'b1;
      BLK_CYCLE: sel[SL_CYCLE] = 1'b1;
      BLK_TIME:  sel[SL_TIME]  = 1'b1;
      default:   miss = 1'b1;
    endcase
  end

  // REPLY GATHERING
  // The replies are ORed under sel_held, one group per port and one for the
  // time and cycle blocks, instead of a priority chain over all slaves. The
  // group terms are kept so that the mapper cannot fold the 50 slaves back into
  // one long chain, which set the slowest clk_core path of the whole chip.
  (* keep *) logic [NPORTS:0]       reply_ack;
  (* keep *) logic [NPORTS:0][31:0] reply_rdata;

  always_comb begin
    reply_ack   = '0;
    reply_rdata = '0;
    for (int p = 0; p < NPORTS; p++) begin
      for (int u = 0; u < 5; u++) begin
        reply_ack[p]   = reply_ack[p] | (s_ack[5*p+u] & sel_held[5*p+u]);
        reply_rdata[p] = reply_rdata[p] | (s_rdata[5*p+u] & {32{sel_held[5*p+u]}});
      end
      reply_ack[p]   = reply_ack[p] | (s_ack[SL_STREAM+p] & sel_held[SL_STREAM+p]);
      reply_rdata[p] = reply_rdata[p] | (s_rdata[SL_STREAM+p] & {32{sel_held[SL_STREAM+p]}});
    end
    reply_ack[NPORTS]   = (s_ack[SL_CYCLE] & sel_held[SL_CYCLE]) | (s_ack[SL_TIME] & sel_held[SL_TIME]);
    reply_rdata[NPORTS] = (s_rdata[SL_CYCLE] & {32{sel_held[SL_CYCLE]}})
                        | (s_rdata[SL_TIME] & {32{sel_held[SL_TIME]}});
  end

  logic [31:0] reply_word;

  always_comb begin
    reply_word = '0;
    for (int g = 0; g <= NPORTS; g++) reply_word |= reply_rdata[g];
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      s_req    <= '0;
      s_we     <= 1'b0;
      s_addr   <= '0;
      s_port   <= '0;
      s_wdata  <= '0;
      sel_held <= '0;
      pending  <= 1'b0;
      m_ack    <= 1'b0;
      m_rdata  <= '0;
    end else begin
      s_req <= '0;
      m_ack <= 1'b0;
      if (m_req && !pending) begin
        s_we    <= m_we;
        s_wdata <= m_wdata;
        s_addr  <= (m_addr[23:16] == BLK_PORT) ? {8'd0, m_addr[7:0]} : m_addr[15:0];
        s_port  <= m_addr[15:12];
        if (miss) begin
          m_ack   <= 1'b1;
          m_rdata <= '0;
        end else begin
          s_req    <= sel;
          sel_held <= sel;
          pending  <= 1'b1;
        end
      end
      if (pending && |reply_ack) begin
        pending <= 1'b0;
        m_ack   <= 1'b1;
        m_rdata <= reply_word;
      end
    end

  // TIME AND SCHEDULE
  time_unit u_time (
    .clk_tx, .rst_tx, .arst, .clk_core, .rst_core, .ct_delay,
    .sfd_toggle, .sfd_tag,
    .ts_valid, .ts_rec, .ts_pop,
    .ticks_tx, .gate_tx,
    .core_now, .core_bank, .core_swap_pending,
    .gate_open, .gate_close,
    .holdover, .irq_pps_in, .irq_swap_done,
    .err_swap_refused(time_err_swap_refused),
    .err_shadow_write(time_err_shadow_write),
    .pps_out, .pps_in,
    .time_reg_req(s_req[SL_TIME]), .time_reg_we(s_we), .time_reg_addr(s_addr), .time_reg_wdata(s_wdata),
    .time_reg_ack(s_ack[SL_TIME]), .time_reg_rdata(s_rdata[SL_TIME]),
    .cyc_reg_req(s_req[SL_CYCLE]), .cyc_reg_we(s_we), .cyc_reg_addr(s_addr), .cyc_reg_wdata(s_wdata),
    .cyc_reg_ack(s_ack[SL_CYCLE]), .cyc_reg_rdata(s_rdata[SL_CYCLE])
  );

  // PORTS
  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    rx_port #(.PORT(p)) u_rx (
      .rx_clk(rx_clk[p]), .rx_data(rx_data[p]), .rx_dv(rx_dv[p]), .rx_ctl_fall(rx_ctl_fall[p]),
      .clk_tx, .rst_tx, .arst, .clk_core, .rst_core,
      .host_rx_reset(host_rx_reset[p]),
      .sfd_toggle(sfd_toggle[p]), .sfd_tag(sfd_tag[p]),
      .lane_valid(lane_valid[p]), .lane(lane[p]), .lane_tag(lane_tag[p]), .lane_status(lane_status[p]),
      .rx_clock_ok(rx_clock_ok[p]),
      .reg_req(s_req[5*p+1]), .reg_we(s_we), .reg_addr(s_addr), .reg_wdata(s_wdata),
      .reg_ack(s_ack[5*p+1]), .reg_rdata(s_rdata[5*p+1])
    );

    classifier #(.PORT(p)) u_cls (
      .clk_core, .rst_core, .arst,
      .lane_valid(lane_valid[p]), .lane(lane[p]), .lane_tag(lane_tag[p]), .lane_status(lane_status[p]),
      .ts_valid(ts_valid[p]), .ts_rec(ts_rec[p]), .ts_pop(ts_pop[p]),
      .ct_delay, .core_bank, .core_swap_pending,
      .out_valid(buf_valid[p]), .out_lane(buf_lane[p]), .out_status(buf_status[p]),
      .cls_valid(cls_valid[p]), .cls(cls[p]), .out_drop(buf_drop[p]),
      .err_shadow_write(cls_err_shadow_write[p]),
      .st_reg_req(s_req[SL_STREAM+p]), .st_reg_we(s_we), .st_reg_addr(s_addr), .st_reg_wdata(s_wdata),
      .st_reg_ack(s_ack[SL_STREAM+p]), .st_reg_rdata(s_rdata[SL_STREAM+p]),
      .port_reg_req(s_req[5*p]), .port_reg_we(s_we), .port_reg_addr(s_addr), .port_reg_wdata(s_wdata),
      .port_reg_ack(s_ack[5*p]), .port_reg_rdata(s_rdata[5*p])
    );

    ingress_buffer #(.PORT(p)) u_buf (
      .clk_core, .rst_core, .arst,
      .in_valid(buf_valid[p]), .in_lane(buf_lane[p]), .in_status(buf_status[p]),
      .cls_valid(cls_valid[p]), .cls(cls[p]), .in_drop(buf_drop[p]),
      .sf_head_valid(sf_head_valid[p]),
`ifndef SYNTHESIS
      .sf_head_len(sf_head_len[p]),
`endif
      .sf_pick(sf_pick[p]), .sf_pick_len(sf_pick_len[p]),
      .ct_head_valid(ct_head_valid[p]), .ct_head_mask(ct_head_mask[p]),
      .start_valid(start_valid[p]), .start_sched(start_sched[p]),
      .start_dest(start_dest[p]), .start_class(start_class[p]),
      .ct_done(ct_done[p]), .sf_done(sf_done[p]),
      .lane_ready(lane_ready_out), .xout(xin[p]),
      .err_uncorrectable(buf_err_uncorrectable[p]),
      .reg_req(s_req[5*p+2]), .reg_we(s_we), .reg_addr(s_addr), .reg_wdata(s_wdata),
      .reg_ack(s_ack[5*p+2]), .reg_rdata(s_rdata[5*p+2])
    );

    tx_port #(.PORT(p), .GATE_LEAD_TICKS(GATE_LEAD_TICKS + GATE_PIPE_TICKS)) u_tx (
      .clk_core, .rst_core, .clk_tx, .rst_tx, .arst,
      .xin(xout[p]), .lane_ready(lane_ready_in[p]),
      .ticks_tx, .gate_tx(gate_tx[p]),
      .tx_data(tx_data[p]), .tx_en(tx_en[p]), .tx_err(tx_err[p]),
      .reg_req(s_req[5*p+3]), .reg_we(s_we), .reg_addr(s_addr), .reg_wdata(s_wdata),
      .reg_ack(s_ack[5*p+3]), .reg_rdata(s_rdata[5*p+3])
`ifndef SYNTHESIS
      , .ticks_reference(ticks_tx)
`endif
    );
  end

  // HOST FRAME PATH
  // The host's own source and lane are not built: the source never requests
  // and the lane drains whatever reaches it.
  assign sf_head_valid[HOST] = '0;
  assign sf_pick_len[HOST]   = '0;
`ifndef SYNTHESIS
  assign sf_head_len[HOST]   = '0;
`endif
  assign ct_head_valid[HOST] = 1'b0;
  assign ct_head_mask[HOST]  = '0;
  assign ct_done[HOST]       = 1'b0;
  assign sf_done[HOST]       = 1'b0;
  assign xin[HOST]           = '0;
  assign lane_ready_in[HOST] = 1'b1;

  // The host's start signals and lane words have no consumer yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic host_unused;
  assign host_unused = ^{start_valid[HOST], start_sched[HOST], start_dest[HOST], start_class[HOST], xout[HOST],
                         sf_pick[HOST]};
  /* verilator lint_on UNUSEDSIGNAL */

  // FABRIC
  // One slave serves unit 4 of every port, so the per-port requests are merged.
  logic fabric_req, fabric_ack;
  logic [31:0] fabric_rdata;

  always_comb begin
    fabric_req = 1'b0;
    for (int p = 0; p < NPORTS; p++) fabric_req |= s_req[5*p+4];
  end

  for (genvar p = 0; p < NPORTS; p++) begin : g_fabric_reply
    assign s_ack[5*p+4]   = fabric_ack;
    assign s_rdata[5*p+4] = fabric_rdata;
  end

  fabric u_fabric (
    .clk_core, .rst_core, .core_now, .gate_open, .gate_close,
    .sf_head_valid,
`ifndef SYNTHESIS
    .sf_head_len,
`endif
    .sf_pick, .sf_pick_len, .ct_head_valid, .ct_head_mask,
    .start_valid, .start_sched, .start_dest, .start_class,
    .ct_done, .sf_done,
    .xin, .xout, .lane_ready_in, .lane_ready_out,
    .reg_req(fabric_req), .reg_we(s_we), .reg_addr({s_port, 4'd0, s_addr[7:0]}), .reg_wdata(s_wdata),
    .reg_ack(fabric_ack), .reg_rdata(fabric_rdata)
  );

endmodule
