// Top-level testbench: the chip top with its pins driven by RGMII, QSPI and clock models.
`timescale 1ns / 1fs
`ifndef TB_TICKS
`define TB_TICKS dut.u_core.ticks_tx
`endif
module tb_top;

  import tb_dpi::*;

  // PINS
  logic        clk_ref;
  logic        reset_n;
  logic [7:0]  rgmii_rxc;
  logic [7:0]  rgmii_rx_ctl;
  logic [31:0] rgmii_rxd;
  logic [7:0]  rgmii_txc;
  logic [7:0]  rgmii_tx_ctl;
  logic [31:0] rgmii_txd;
  logic [7:0]  phy_reset_n;
  logic [1:0]  mdc;
  wire  [1:0]  mdio;
  logic        qspi_sck;
  logic        qspi_cs_n;
  wire  [3:0]  qspi_io;
  logic        host_irq_n;
  logic        pps_out;
  logic        pps_in;

  // REFERENCE CLOCK
  initial begin
    clk_ref = 1'b0;
    forever #20.0 clk_ref = ~clk_ref;
  end

  // TICK COUNT
  // The free-running count is read inside the time unit, the only internal signal the
  // testbench uses, to place pin events on ticks.
  longint tick;
  longint tick_fs;
  logic [31:0] tick_raw;

  initial begin
    tick    = 0;
    tick_fs = 0;
  end

  assign tick_raw = `TB_TICKS;

  // The count must step by one on every clk_tx edge once it runs, through every soft reset.
  logic tick_running;
  initial tick_running = 1'b0;

  always @(tick_raw) begin
    if (tick_running && tick_raw != tick[31:0] + 32'd1)
      tb_error($sformatf("tick count stepped from %0d to %0d", tick[31:0], tick_raw), now_fs());
    tick_running = reset_n;
    if (tick_raw < tick[31:0] && tick[31:0] - tick_raw > 32'h8000_0000)
      tick = {tick[63:32] + 32'd1, tick_raw};
    else
      tick = {tick[63:32], tick_raw};
    tick_fs = now_fs();
  end

  // DEVICE
  marsala_top dut (
    .clk_ref      (clk_ref),
    .reset_n      (reset_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (8'hFF),
    .mdc          (mdc),
    .mdio         (mdio),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .host_irq_n   (host_irq_n),
    .pps_out      (pps_out),
    .pps_in       (pps_in)
  );

  // PORT MODELS
  for (genvar p = 0; p < 8; p++) begin : g_port
    rgmii_rx_bfm #(.PORT(p)) u_rx (
      .rxc     (rgmii_rxc[p]),
      .rx_ctl  (rgmii_rx_ctl[p]),
      .rxd     (rgmii_rxd[4*p +: 4]),
      .tick    (tick),
      .tick_fs (tick_fs)
    );

    rgmii_tx_mon #(.PORT(p)) u_tx (
      .txc    (rgmii_txc[p]),
      .tx_ctl (rgmii_tx_ctl[p]),
      .txd    (rgmii_txd[4*p +: 4]),
      .tick   (tick)
    );
  end

  // HOST
  host_model u_host (
    .qspi_sck  (qspi_sck),
    .qspi_cs_n (qspi_cs_n),
    .qspi_io   (qspi_io),
    .reset_n   (reset_n),
    .pps_in    (pps_in),
    .tick      (tick),
    .tick_fs   (tick_fs)
  );

  // MANAGEMENT BUSES
  // The left PHYs answer at the clause 22 limit of 300 ns after MDC rises, the right ones after 10 ns.
  pullup (mdio[0]);
  pullup (mdio[1]);

  mdio_phy #(.BUS(0), .PHYS(32'h0000_000F), .DELAY_NS(300.0)) u_phy_left  (.mdc(mdc[0]), .mdio(mdio[0]));
  mdio_phy #(.BUS(1), .PHYS(32'h0000_00F0), .DELAY_NS(10.0))  u_phy_right (.mdc(mdc[1]), .mdio(mdio[1]));

  // PPS AND INTERRUPT PINS
  // Each edge is reported a picosecond late, so the tick count of the same clk_tx edge has settled.
  logic [1:0] watched;

  assign watched[PIN_PPS_OUT] = pps_out;
  assign watched[PIN_IRQ_N]   = host_irq_n;

  for (genvar k = 0; k < 2; k++) begin : g_pin
    always @(watched[k]) begin
      automatic longint edge_fs = now_fs();
      automatic logic level = watched[k];
      #0.001;
      tb_pin_edge(k, int'(level), tick, tick_fs, edge_fs);
    end
  end

`ifdef TB_GRANT_PROBE
  // GRANT PROBE
  // Reads the fabric's start registers (u_fabric.start_valid, start_sched, start_lanes, start_class), the
  // grant of a reader. Each start is reported a picosecond after its core edge, so the tick count of a
  // coincident clk_tx edge has settled. A store-and-forward start on several lanes is reported once for
  // each, and a cut-through start, which names no lane, once with lane 15.
  initial forever begin
    @(posedge dut.u_core.clk_core);
    #0.001;
    for (int i = 0; i < 8; i++)
      if (dut.u_core.u_fabric.start_valid[i]) begin
        if (dut.u_core.u_fabric.start_lanes[i] == '0)
          tb_fabric_start(i, 15, int'(dut.u_core.u_fabric.start_class[i]),
                          int'(dut.u_core.u_fabric.start_sched[i]), tick, tick_fs, now_fs());
        for (int e = 0; e < 9; e++)
          if (dut.u_core.u_fabric.start_lanes[i][e])
            tb_fabric_start(i, e, int'(dut.u_core.u_fabric.start_class[i]),
                            int'(dut.u_core.u_fabric.start_sched[i]), tick, tick_fs, now_fs());
      end
  end
`endif

endmodule
