// Chip top: the PLL, the RGMII and host I/O cells, and switch_core.
module marsala_top #(
  parameter int RX_DELAY_TAPS = 39             // DELAYG taps on RXD and RX_CTL, about 25 ps each
) (
  input  logic        clk_ref,
  input  logic        reset_n,
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [7:0]  phy_reset_n,
  input  logic [7:0]  phy_int_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq_n,
  output logic        pps_out,
  input  logic        pps_in
);

  // CLOCKS
  logic clk_tx_pll;                            // 125 MHz, CLKOP and PLL feedback
  logic clk_tx90_pll;                          // 125 MHz, 90 degrees after clk_tx
  logic clk_core_pll;                          // 78.125 MHz
  logic clk_tx;
  logic clk_tx90;
  logic clk_core;
  logic pll_lock;
  logic arst;

  // The 90 degree shift of CLKOS is CPHASE 5 against CLKOP's 4 plus FPHASE 2, that is 1.25 VCO
  // periods of 1.6 ns. Zero phase on each output is CPHASE = DIV - 1.
  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (2),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOS2_DIV      (8),
    .CLKOS2_CPHASE   (7),
    .CLKOS2_FPHASE   (0),
    .CLKOS3_ENABLE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) u_pll (
    /* verilator lint_off PINCONNECTEMPTY */    // CLKOS3 and the internal lock and feedback outputs are unused
    .CLKI         (clk_ref),
    .CLKFB        (clk_tx_pll),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx_pll),
    .CLKOS        (clk_tx90_pll),
    .CLKOS2       (clk_core_pll),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // GLOBAL CLOCK BUFFERS
  // Every clock enters its global network through a buffer of its own, so that the flow can fix
  // the buffer sites and the order of global assignment (flow/clock_buffers.tsv).
  DCCA u_glb_clk_tx   (.CLKI(clk_tx_pll),   .CE(1'b1), .CLKO(clk_tx));
  DCCA u_glb_clk_tx90 (.CLKI(clk_tx90_pll), .CE(1'b1), .CLKO(clk_tx90));
  DCCA u_glb_clk_core (.CLKI(clk_core_pll), .CE(1'b1), .CLKO(clk_core));

  // GLOBAL RESET
  assign arst = !reset_n || !pll_lock;

  // RGMII RECEIVE
  logic [7:0]      rx_clk;
  logic [7:0][7:0] rx_data;                    // {falling nibble, rising nibble}
  logic [7:0]      rx_dv;
  logic [7:0]      rx_ctl_fall;

  for (genvar p = 0; p < 8; p++) begin : g_rx_clk
    DCCA u_glb (.CLKI(rgmii_rxc[p]), .CE(1'b1), .CLKO(rx_clk[p]));
  end

  for (genvar p = 0; p < 8; p++) begin : g_rx
    logic [4:0] pad;
    logic [4:0] delayed;
    logic [4:0] rise;
    logic [4:0] fall;

    assign pad = {rgmii_rx_ctl[p], rgmii_rxd[4*p +: 4]};

    for (genvar b = 0; b < 5; b++) begin : g_bit
      DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (RX_DELAY_TAPS)
      ) u_delay (
        .A (pad[b]),
        .Z (delayed[b])
      );

      IDDRX1F u_iddr (
        .D    (delayed[b]),
        .SCLK (rx_clk[p]),
        .RST  (1'b0),
        .Q0   (rise[b]),
        .Q1   (fall[b])
      );
    end

    assign rx_data[p]     = {fall[3:0], rise[3:0]};
    assign rx_dv[p]       = rise[4];
    assign rx_ctl_fall[p] = fall[4];
  end

  // RGMII TRANSMIT
  logic [7:0][7:0] tx_data;                    // {falling nibble, rising nibble}
  logic [7:0]      tx_en;
  logic [7:0]      tx_err;

  for (genvar p = 0; p < 8; p++) begin : g_tx
    logic [4:0] first;
    logic [4:0] second;
    logic [4:0] pad;

    assign first  = {tx_en[p], tx_data[p][3:0]};
    assign second = {tx_en[p] ^ tx_err[p], tx_data[p][7:4]};

    for (genvar b = 0; b < 5; b++) begin : g_bit
      ODDRX1F u_oddr (
        .SCLK (clk_tx),
        .RST  (1'b0),
        .D0   (first[b]),
        .D1   (second[b]),
        .Q    (pad[b])
      );
    end

    assign rgmii_txd[4*p +: 4] = pad[3:0];
    assign rgmii_tx_ctl[p]     = pad[4];

    ODDRX1F u_txc (
      .SCLK (clk_tx90),
      .RST  (1'b0),
      .D0   (1'b1),
      .D1   (1'b0),
      .Q    (rgmii_txc[p])
    );
  end

  // MDIO AND QSPI PADS
  logic       qspi_sck_global;
  logic [1:0] mdio_o, mdio_oe, mdio_i;
  logic [3:0] qspi_io_o, qspi_io_i;
  logic       qspi_io_oe;

  for (genvar m = 0; m < 2; m++) begin : g_mdio
    BB u_pad (.I(mdio_o[m]), .T(!mdio_oe[m]), .O(mdio_i[m]), .B(mdio[m]));
  end

  DCCA u_glb_qspi_sck (.CLKI(qspi_sck), .CE(1'b1), .CLKO(qspi_sck_global));

  for (genvar q = 0; q < 4; q++) begin : g_qspi
    BB u_pad (.I(qspi_io_o[q]), .T(!qspi_io_oe), .O(qspi_io_i[q]), .B(qspi_io[q]));
  end

  // CORE
  switch_core u_core (
    .clk_core    (clk_core),
    .clk_tx      (clk_tx),
    .arst        (arst),
    .rx_clk      (rx_clk),
    .rx_data     (rx_data),
    .rx_dv       (rx_dv),
    .rx_ctl_fall (rx_ctl_fall),
    .tx_data     (tx_data),
    .tx_en       (tx_en),
    .tx_err      (tx_err),
    .phy_reset_n (phy_reset_n),
    .phy_int_n   (phy_int_n),
    .mdc         (mdc),
    .mdio_o      (mdio_o),
    .mdio_oe     (mdio_oe),
    .mdio_i      (mdio_i),
    .qspi_sck    (qspi_sck_global),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io_i   (qspi_io_i),
    .qspi_io_o   (qspi_io_o),
    .qspi_io_oe  (qspi_io_oe),
    .host_irq_n  (host_irq_n),
    .pps_out     (pps_out),
    .pps_in      (pps_in)
  );

endmodule
