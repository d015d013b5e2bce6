// Every unit of the switch and the register bus between them.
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

  logic [NPORTS-1:0][4:0]       port_req, port_ack;   // port units 0 to 3, then the stream table
  logic [NPORTS-1:0]            port_we;
  logic [NPORTS-1:0][15:0]      port_addr, stream_addr;
  logic [NPORTS-1:0][31:0]      port_wdata;
  logic [NPORTS-1:0][4:0][31:0] port_rdata;
  logic                         fabric_req, fabric_we, fabric_ack;
  logic [15:0]                  fabric_addr;
  logic [31:0]                  fabric_wdata, fabric_rdata;
  logic                         cycle_req, time_req, time_group_we, cycle_ack, time_ack;
  logic [15:0]                  time_group_addr;
  logic [31:0]                  time_group_wdata, cycle_rdata, time_rdata;
  logic                         frer_req, frer_we, frer_ack;
  logic [15:0]                  frer_addr;
  logic [31:0]                  frer_wdata, frer_rdata;
  logic                         hostq_req, hostq_we, hostq_ack;
  logic [15:0]                  hostq_addr;
  logic [31:0]                  hostq_wdata, hostq_rdata;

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
  logic   [31:0]       ptp_ns_tx;
  logic   [7:0]        host_sfd;
  logic                host_irq_rx, host_irq_ts, host_irq_drop;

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
  logic [8:0][7:0][2:0]       sf_head_mc;
  logic [8:0][7:0][2:0]       sf_mc_wait;
  logic [8:0][7:0][2:0]       sf_head_replicate;
  logic [8:0][7:0][2:0]       sf_pick;
  logic [8:0][7:0][10:0]      sf_pick_len;
`ifndef SYNTHESIS
  logic [8:0][8:0][2:0][10:0] sf_head_len;
`endif
  logic [8:0]                 ct_head_valid;
  logic [8:0][8:0]            ct_head_mask;
  logic [8:0]                 start_valid, start_sched;
  logic [8:0][8:0]            start_lanes;
  logic [8:0][1:0]            start_class;
  logic [8:0]                 ct_done, sf_done;
  xword_t [8:0]               xin, xout;
  logic [8:0]                 lane_ready_in, lane_ready_out;
  logic [7:0][ROOM_W-1:0]     lane_room;

  // HOST INTERFACE
  host_if u_host (
    .qspi_sck, .qspi_cs_n, .qspi_io_i, .qspi_io_o, .qspi_io_oe,
    .arst, .clk_core, .clk_tx, .rx_clk,
    .rst_core(rst_core_local), .rst_tx(rst_tx_local), .host_rx_reset,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata,
    .ct_delay, .phy_reset_n, .phy_int_n, .rx_clock_ok,
    .holdover, .irq_pps_in, .irq_swap_done,
    .irq_rx(host_irq_rx), .irq_ts(host_irq_ts), .irq_drop(host_irq_drop),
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

  // REGISTER BUS TREE
  register_tree u_regs (
    .clk_core, .rst_core,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_rdata,
    .port_req, .port_we, .port_addr, .stream_addr, .port_wdata, .port_ack, .port_rdata,
    .fabric_req, .fabric_we, .fabric_addr, .fabric_wdata, .fabric_ack, .fabric_rdata,
    .cycle_req, .time_req, .time_group_we, .time_group_addr, .time_group_wdata,
    .cycle_ack, .time_ack, .cycle_rdata, .time_rdata,
    .frer_req, .frer_we, .frer_addr, .frer_wdata, .frer_ack, .frer_rdata,
    .hostq_req, .hostq_we, .hostq_addr, .hostq_wdata, .hostq_ack, .hostq_rdata
  );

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
    .pps_out, .pps_in, .ptp_ns_tx,
    .time_reg_req(time_req), .time_reg_we(time_group_we), .time_reg_addr(time_group_addr),
    .time_reg_wdata(time_group_wdata), .time_reg_ack(time_ack), .time_reg_rdata(time_rdata),
    .cyc_reg_req(cycle_req), .cyc_reg_we(time_group_we), .cyc_reg_addr(time_group_addr),
    .cyc_reg_wdata(time_group_wdata), .cyc_reg_ack(cycle_ack), .cyc_reg_rdata(cycle_rdata)
  );

  // 802.1CB
  // Index 0 of the request and result arrays is port 0, index 1 is port 4.
  logic [NPORTS-1:0]        cb_lookup, cb_end, cb_good;
  logic [NPORTS-1:0][5:0]   cb_stream;
  logic [NPORTS-1:0][15:0]  cb_seq;
  logic [1:0]               cb_res_valid, cb_rel_valid, cb_rel_forward;
  logic [1:0][1:0]          cb_res_code;
  logic [NPORTS-1:0]        cb_seq_valid;
  logic [NPORTS-1:0][15:0]  cb_number;

  frer_unit u_frer (
    .clk_core, .rst_core,
    .cls_valid, .cls,
    .seq_valid(cb_seq_valid), .seq(cb_number),
    .cb_lookup({cb_lookup[RED_PORT_B], cb_lookup[RED_PORT_A]}),
    .cb_end   ({cb_end[RED_PORT_B],    cb_end[RED_PORT_A]}),
    .cb_stream({cb_stream[RED_PORT_B], cb_stream[RED_PORT_A]}),
    .cb_seq   ({cb_seq[RED_PORT_B],    cb_seq[RED_PORT_A]}),
    .cb_good  ({cb_good[RED_PORT_B],   cb_good[RED_PORT_A]}),
    .res_valid(cb_res_valid), .res_code(cb_res_code),
    .rel_valid(cb_rel_valid), .rel_forward(cb_rel_forward),
    .reg_req(frer_req), .reg_we(frer_we), .reg_addr(frer_addr), .reg_wdata(frer_wdata),
    .reg_ack(frer_ack), .reg_rdata(frer_rdata)
  );

  // The classifiers of the other ports make no lookup.
  /* verilator lint_off UNUSEDSIGNAL */
  logic cb_unused;
  assign cb_unused = ^{cb_lookup, cb_end, cb_good, cb_stream, cb_seq};
  /* verilator lint_on UNUSEDSIGNAL */

  // PORTS
  for (genvar p = 0; p < NPORTS; p++) begin : g_port
    localparam int RED = p == RED_PORT_A ? 0 : 1;
    localparam bit REDUNDANT = p == RED_PORT_A || p == RED_PORT_B;

    rx_port #(.PORT(p)) u_rx (
      .rx_clk(rx_clk[p]), .rx_data(rx_data[p]), .rx_dv(rx_dv[p]), .rx_ctl_fall(rx_ctl_fall[p]),
      .clk_tx, .rst_tx, .arst, .clk_core, .rst_core,
      .host_rx_reset(host_rx_reset[p]),
      .sfd_toggle(sfd_toggle[p]), .sfd_tag(sfd_tag[p]),
      .lane_valid(lane_valid[p]), .lane(lane[p]), .lane_tag(lane_tag[p]), .lane_status(lane_status[p]),
      .rx_clock_ok(rx_clock_ok[p]),
      .reg_req(port_req[p][1]), .reg_we(port_we[p]), .reg_addr(port_addr[p]), .reg_wdata(port_wdata[p]),
      .reg_ack(port_ack[p][1]), .reg_rdata(port_rdata[p][1])
    );

    classifier #(.PORT(p)) u_cls (
      .clk_core, .rst_core, .arst,
      .lane_valid(lane_valid[p]), .lane(lane[p]), .lane_tag(lane_tag[p]), .lane_status(lane_status[p]),
      .ts_valid(ts_valid[p]), .ts_rec(ts_rec[p]), .ts_pop(ts_pop[p]),
      .ct_delay, .core_bank, .core_swap_pending,
      .out_valid(buf_valid[p]), .out_lane(buf_lane[p]), .out_status(buf_status[p]),
      .cls_valid(cls_valid[p]), .cls(cls[p]), .out_drop(buf_drop[p]),
      .err_shadow_write(cls_err_shadow_write[p]),
      .cb_lookup(cb_lookup[p]), .cb_end(cb_end[p]), .cb_stream(cb_stream[p]), .cb_seq(cb_seq[p]),
      .cb_good(cb_good[p]),
      .st_reg_req(port_req[p][4]), .st_reg_we(port_we[p]), .st_reg_addr(stream_addr[p]),
      .st_reg_wdata(port_wdata[p]), .st_reg_ack(port_ack[p][4]), .st_reg_rdata(port_rdata[p][4]),
      .port_reg_req(port_req[p][0]), .port_reg_we(port_we[p]), .port_reg_addr(port_addr[p]),
      .port_reg_wdata(port_wdata[p]), .port_reg_ack(port_ack[p][0]), .port_reg_rdata(port_rdata[p][0])
    );

    ingress_buffer #(.PORT(p)) u_buf (
      .clk_core, .rst_core, .arst,
      .in_valid(buf_valid[p]), .in_lane(buf_lane[p]), .in_status(buf_status[p]),
      .cls_valid(cls_valid[p]), .cls(cls[p]), .in_drop(buf_drop[p]),
      .cb_res_valid  (REDUNDANT && cb_res_valid[RED]),
      .cb_res_code   (REDUNDANT ? cb_res_code[RED] : 2'd0),
      .cb_rel_valid  (REDUNDANT && cb_rel_valid[RED]),
      .cb_rel_forward(REDUNDANT && cb_rel_forward[RED]),
      .cb_seq_valid  (cb_seq_valid[p]), .cb_seq(cb_number[p]),
      .sf_head_valid(sf_head_valid[p]), .sf_head_mc(sf_head_mc[p]), .sf_head_replicate(sf_head_replicate[p]),
      .sf_mc_wait(sf_mc_wait[p]),
`ifndef SYNTHESIS
      .sf_head_len(sf_head_len[p]),
`endif
      .sf_pick(sf_pick[p]), .sf_pick_len(sf_pick_len[p]),
      .ct_head_valid(ct_head_valid[p]), .ct_head_mask(ct_head_mask[p]),
      .start_valid(start_valid[p]), .start_sched(start_sched[p]),
      .start_lanes(start_lanes[p]), .start_class(start_class[p]),
      .ct_done(ct_done[p]), .sf_done(sf_done[p]),
      .lane_ready(lane_ready_out), .lane_room, .xout(xin[p]),
      .err_uncorrectable(buf_err_uncorrectable[p]),
      .reg_req(port_req[p][2]), .reg_we(port_we[p]), .reg_addr(port_addr[p]), .reg_wdata(port_wdata[p]),
      .reg_ack(port_ack[p][2]), .reg_rdata(port_rdata[p][2])
    );

    tx_port #(.PORT(p), .GATE_LEAD_TICKS(GATE_LEAD_TICKS + GATE_PIPE_TICKS)) u_tx (
      .clk_core, .rst_core, .clk_tx, .rst_tx, .arst,
      .xin(xout[p]), .lane_ready(lane_ready_in[p]),
      .ticks_tx, .gate_tx(gate_tx[p]),
      .tx_data(tx_data[p]), .tx_en(tx_en[p]), .tx_err(tx_err[p]),
      .host_sfd(host_sfd[p]),
      .reg_req(port_req[p][3]), .reg_we(port_we[p]), .reg_addr(port_addr[p]), .reg_wdata(port_wdata[p]),
      .reg_ack(port_ack[p][3]), .reg_rdata(port_rdata[p][3])
`ifndef SYNTHESIS
      , .ticks_reference(ticks_tx)
`endif
    );
  end

  // HOST FRAME PATH
  // The host source shows only store-and-forward heads for the eight ports.
  logic [8:0][2:0]   host_head_valid;
  logic [7:0]        host_sfd_mid;

  // Each port's SFD pulse gets one register between its tx_port and the host
  // path, because the two sit at opposite edges of the die. The eight are kept
  // apart, or synthesis would see equal inputs in ports that never send.
  (* keep *)
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) host_sfd_mid <= '0;
    else        host_sfd_mid <= host_sfd;

  // The host source shows unicast heads only, so each of its starts names one lane.
  logic [3:0] host_start_dest;

  always_comb begin
    host_start_dest = '0;
    for (int e = 0; e < 9; e++)
      if (start_lanes[HOST][e]) host_start_dest = 4'(e);
  end

  assign sf_head_mc[HOST]        = '0;
  assign sf_mc_wait[HOST]        = '0;
  assign sf_head_replicate[HOST] = '0;

  host_frames u_host_frames (
    .clk_core, .rst_core, .clk_tx, .rst_tx,
    .ptp_ns_tx,
    .lane_in(xout[HOST]), .lane_ready(lane_ready_in[HOST]),
    .sf_head_valid(host_head_valid), .sf_pick(sf_pick[HOST]), .sf_pick_len(sf_pick_len[HOST]),
`ifndef SYNTHESIS
    .sf_head_len(sf_head_len[HOST]),
`endif
    .start_valid(start_valid[HOST]), .start_dest(host_start_dest), .start_class(start_class[HOST]),
    .sf_done(sf_done[HOST]), .lane_ready_out, .source_out(xin[HOST]),
    .host_sfd(host_sfd_mid),
    .irq_rx(host_irq_rx), .irq_ts(host_irq_ts), .irq_drop(host_irq_drop),
    .reg_req(hostq_req), .reg_we(hostq_we), .reg_addr(hostq_addr), .reg_wdata(hostq_wdata),
    .reg_ack(hostq_ack), .reg_rdata(hostq_rdata)
  );

  // The host source has no cut-through reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic host_unused;
  assign host_unused = start_sched[HOST];
  /* verilator lint_on UNUSEDSIGNAL */

  assign sf_head_valid[HOST] = host_head_valid;
  assign ct_head_valid[HOST] = 1'b0;
  assign ct_head_mask[HOST]  = '0;
  assign ct_done[HOST]       = 1'b0;

`ifndef SYNTHESIS
  // The host path takes the PTP time of a host frame's SFD pin tick P in tick
  // P + 2, 11 ticks after the MAC raised host_sfd.
  logic [10:0]       host_sfd_line;
  logic [NPORTS-1:0] host_sfd_raised;

  for (genvar p = 0; p < NPORTS; p++) begin : g_sfd_reference
    assign host_sfd_raised[p] = g_port[p].u_tx.host_sfd_mac;
  end

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) host_sfd_line <= '0;
    else        host_sfd_line <= {host_sfd_line[9:0], |host_sfd_raised};

  always_ff @(posedge clk_tx)
    if (!rst_tx && !u_host_frames.xrst_tx)
      assert (host_sfd_line[10] == u_host_frames.stamp_take)
        else $error("switch_core: host path takes the egress time %s", host_sfd_line[10] ? "late" : "early");

  // The lane number given to the host path assumes a single lane per start.
  always_ff @(posedge clk_core)
    if (!rst_core && start_valid[HOST])
      assert ($onehot(start_lanes[HOST]))
        else $error("switch_core: host source started on lanes %b", start_lanes[HOST]);

  // The fabric never starts a store-and-forward frame for the host's own lane
  // from the host source, because no host head names it.
  always_ff @(posedge clk_core)
    if (!rst_core)
      assert (host_head_valid[HOST] == '0)
        else $error("switch_core: host source shows a head for the host lane");
`endif

  // FABRIC
  fabric u_fabric (
    .clk_core, .rst_core, .core_now, .gate_open, .gate_close,
    .sf_head_valid, .sf_head_mc, .sf_head_replicate, .sf_mc_wait,
`ifndef SYNTHESIS
    .sf_head_len,
`endif
    .sf_pick, .sf_pick_len, .ct_head_valid, .ct_head_mask,
    .start_valid, .start_sched, .start_lanes, .start_class,
    .ct_done, .sf_done,
    .xin, .xout, .lane_ready_in, .lane_ready_out, .lane_room,
    .reg_req(fabric_req), .reg_we(fabric_we), .reg_addr(fabric_addr), .reg_wdata(fabric_wdata),
    .reg_ack(fabric_ack), .reg_rdata(fabric_rdata)
  );

endmodule
