Pin and bank plan
=================

The switch uses 127 of the 259 user I/O of the LFE5U-85F in CABGA554. Every RGMII port keeps its 14 pins in one bank, with its receive clock on a PCLKT pin of that bank. Ports 0 to 3 are on the left edge of the die and ports 4 to 7 on the right edge. The host, PPS, reset and reference clock pins share bank 1 on the top edge.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
     - Pins used
   * - 7
     - left, upper
     - 2.5 V
     - ports 0 and 1
     - 28 of 32
   * - 6
     - left, lower
     - 2.5 V
     - ports 2 and 3, MDC and MDIO of the left PHYs
     - 30 of 48
   * - 2
     - right, upper
     - 2.5 V
     - ports 4 and 5
     - 28 of 32
   * - 3
     - right, lower
     - 2.5 V
     - ports 6 and 7, MDC and MDIO of the right PHYs
     - 30 of 48
   * - 1
     - top
     - 3.3 V
     - QSPI, HOST_IRQ_N, PPS_OUT, PPS_IN, RESET_N, 25 MHz reference
     - 11 of 40

Banks 0, 4 and 8 are not used. Bank 8 holds the configuration pins.

Ports 0 and 4 are the redundant pair. Port 0 sits in bank 7 on the left edge and port 4 in bank 2 on the right edge, so a fault of one bank or one side of the board cannot cut both paths.

Placement rules
---------------

We kept a port's receive pins in the rows next to its RXC pin where the bank allows, and its transmit pins in the neighbouring rows. Both PCLKT pins of a bank sit in the same row, so the second port of banks 7 and 2 has its data pins further up the edge than its clock. The receive clock reaches the IDDRX1F cells through the primary clock network in either case.

The VREF pins of the RGMII banks are left free. So are the PCLKT and PLL input pins that the plan does not need, apart from PCLKC pins used as ordinary inputs.

Clocks and PLL
--------------

The 25 MHz reference enters on URC_GPLL1T_IN (A24), the dedicated input of the upper right PLL. One EHXPLLL makes every internal clock. CLKOP is the feedback output.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Result
   * - ``CLKI_DIV``
     - 1
     - 25 MHz at the phase detector (range 3.125 to 400 MHz)
   * - ``CLKFB_DIV``, ``FEEDBK_PATH``
     - 5, CLKOP
     - VCO at 25 x 5 x ``CLKOP_DIV`` = 625 MHz (range 400 to 800 MHz)
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 5, 4, 0
     - ``clk_tx``, 125 MHz
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - 5, 5, 2
     - ``clk_tx90``, 125 MHz, 90 degrees after ``clk_tx``
   * - ``CLKOS2_DIV``, ``CLKOS2_CPHASE``, ``CLKOS2_FPHASE``
     - 8, 7, 0
     - ``clk_core``, 78.125 MHz

An output is in phase with the VCO reference when its CPHASE is its divider minus one. Each further CPHASE step delays it by one VCO period (1.6 ns) and each FPHASE step by an eighth of that. CLKOS is one step and two eighths later than CLKOP, which is 2.0 ns or 90 degrees at 125 MHz.

``arst`` is asserted while RESET_N is low or the PLL is not locked.

Receive timing
--------------

The PHYs add the receive clock delay (RGMII-ID), so data reaches the FPGA centred on RXC. Each RXD and RX_CTL pin goes through a DELAYG into an IDDRX1F clocked by the port's RXC. The delay makes up for the insertion delay of the primary clock network, which would otherwise move the sampling point late in the data eye. We set 39 taps (about 0.98 ns at 25 ps a tap), the value that nextpnr writes for the device's own SCLK_CENTERED mode, because the data sheet characterizes centred DDR inputs with a PCLK clock at that setting. The tap count is the ``RX_DELAY_TAPS`` parameter of ``marsala_top``.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
   * - Data valid around RXC at the PHY pins, RGMII 2.0 with internal delay, minimum
     - 1.2
     - 1.2
   * - RXC to RXD trace mismatch on the board (assumed)
     - -0.1
     - -0.1
   * - Window at the FPGA pins
     - 1.1
     - 1.1
   * - Centred DDR input with a PCLK clock, grade 8 (assumed, to be confirmed in the ECP5 data sheet)
     - 0.5
     - 0.5
   * - Margin
     - 0.6
     - 0.6

A change of ten taps moves the window by about 0.25 ns, which stays inside the margin. The grade 7 figures must be checked before release 2.

Transmit timing
---------------

TXD and TX_CTL leave through ODDRX1F cells clocked by ``clk_tx``. TXC leaves through an ODDRX1F clocked by ``clk_tx90`` with D0 high and D1 low, so each TXC edge is 2.0 ns after a data edge and 2.0 ns before the next one. The PHYs must have their own transmit clock delay switched off.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
   * - TXC edge against the data edges at the ODDR
     - 2.0
     - 2.0
   * - Skew between ODDR outputs on two primary clocks (assumed)
     - -0.3
     - -0.3
   * - PLL static phase error between CLKOP and CLKOS (assumed)
     - -0.1
     - -0.1
   * - TXC to TXD trace mismatch on the board (assumed)
     - -0.1
     - -0.1
   * - PHY input requirement, RGMII 2.0 without internal delay
     - -1.0
     - -1.0
   * - Margin
     - 0.5
     - 0.5

I/O standards
-------------

Banks 2, 3, 6 and 7 run LVCMOS25 and bank 1 runs LVCMOS33. RGMII outputs use fast slew. Trellis can set a drive strength only on 3.3 V pins, so the 2.5 V outputs keep the default drive. Open-drain style inputs (PHY_INT_N, MDIO, QSPI_CS_N and RESET_N) have pull-ups. PPS_IN has a pull-down so that an open input reads low.

Pins
----

``make check-pinout`` compares this table and ``constraints/marsala.lpf`` with the Trellis database of the device and with the bank plan, and fails on any difference.

.. csv-table::
   :header: "Signal", "Pin", "Bank", "Function", "I/O standard"

   ``rgmii_rxc[0]``, N6, 7, PCLKT7_0, LVCMOS25
   ``rgmii_rx_ctl[0]``, N5, 7, PCLKC7_0, LVCMOS25
   ``rgmii_rxd[0]``, M6, 7, GR_PCLK7_0, LVCMOS25
   ``rgmii_rxd[1]``, M4, 7, -, LVCMOS25
   ``rgmii_rxd[2]``, K5, 7, GR_PCLK7_1, LVCMOS25
   ``rgmii_rxd[3]``, J4, 7, -, LVCMOS25
   ``rgmii_txc[0]``, J6, 7, -, LVCMOS25
   ``rgmii_tx_ctl[0]``, K6, 7, -, LVCMOS25
   ``rgmii_txd[0]``, H4, 7, -, LVCMOS25
   ``rgmii_txd[1]``, L5, 7, -, LVCMOS25
   ``rgmii_txd[2]``, F5, 7, -, LVCMOS25
   ``rgmii_txd[3]``, F4, 7, -, LVCMOS25
   ``phy_reset_n[0]``, H6, 7, -, LVCMOS25
   ``phy_int_n[0]``, L4, 7, PCLKC7_1, LVCMOS25
   ``rgmii_rxc[1]``, K4, 7, PCLKT7_1, LVCMOS25
   ``rgmii_rx_ctl[1]``, F2, 7, -, LVCMOS25
   ``rgmii_rxd[4]``, F1, 7, -, LVCMOS25
   ``rgmii_rxd[5]``, E4, 7, -, LVCMOS25
   ``rgmii_rxd[6]``, F3, 7, -, LVCMOS25
   ``rgmii_rxd[7]``, D2, 7, -, LVCMOS25
   ``rgmii_txc[1]``, E1, 7, -, LVCMOS25
   ``rgmii_tx_ctl[1]``, E3, 7, -, LVCMOS25
   ``rgmii_txd[4]``, D1, 7, -, LVCMOS25
   ``rgmii_txd[5]``, D4, 7, -, LVCMOS25
   ``rgmii_txd[6]``, D3, 7, -, LVCMOS25
   ``rgmii_txd[7]``, B1, 7, -, LVCMOS25
   ``phy_reset_n[1]``, C4, 7, -, LVCMOS25
   ``phy_int_n[1]``, C3, 7, -, LVCMOS25
   ``rgmii_rxc[2]``, H2, 6, PCLKT6_0, LVCMOS25
   ``rgmii_rx_ctl[2]``, H1, 6, PCLKC6_0, LVCMOS25
   ``rgmii_rxd[8]``, K2, 6, GR_PCLK6_0, LVCMOS25
   ``rgmii_rxd[9]``, J1, 6, -, LVCMOS25
   ``rgmii_rxd[10]``, K3, 6, GR_PCLK6_1, LVCMOS25
   ``rgmii_rxd[11]``, L3, 6, -, LVCMOS25
   ``rgmii_txc[2]``, L2, 6, -, LVCMOS25
   ``rgmii_tx_ctl[2]``, M1, 6, -, LVCMOS25
   ``rgmii_txd[8]``, K1, 6, -, LVCMOS25
   ``rgmii_txd[9]``, L1, 6, -, LVCMOS25
   ``rgmii_txd[10]``, N1, 6, -, LVCMOS25
   ``rgmii_txd[11]``, N3, 6, -, LVCMOS25
   ``phy_reset_n[2]``, M3, 6, -, LVCMOS25
   ``phy_int_n[2]``, J3, 6, PCLKC6_1, LVCMOS25
   ``rgmii_rxc[3]``, H3, 6, PCLKT6_1, LVCMOS25
   ``rgmii_rx_ctl[3]``, P4, 6, -, LVCMOS25
   ``rgmii_rxd[12]``, P5, 6, -, LVCMOS25
   ``rgmii_rxd[13]``, P6, 6, -, LVCMOS25
   ``rgmii_rxd[14]``, N4, 6, -, LVCMOS25
   ``rgmii_rxd[15]``, R4, 6, -, LVCMOS25
   ``rgmii_txc[3]``, T5, 6, -, LVCMOS25
   ``rgmii_tx_ctl[3]``, R6, 6, -, LVCMOS25
   ``rgmii_txd[12]``, T4, 6, -, LVCMOS25
   ``rgmii_txd[13]``, V4, 6, -, LVCMOS25
   ``rgmii_txd[14]``, U5, 6, -, LVCMOS25
   ``rgmii_txd[15]``, U6, 6, -, LVCMOS25
   ``phy_reset_n[3]``, U4, 6, -, LVCMOS25
   ``phy_int_n[3]``, W4, 6, -, LVCMOS25
   ``rgmii_rxc[4]``, N21, 2, PCLKT2_0, LVCMOS25
   ``rgmii_rx_ctl[4]``, N22, 2, PCLKC2_0, LVCMOS25
   ``rgmii_rxd[16]``, M21, 2, GR_PCLK2_0, LVCMOS25
   ``rgmii_rxd[17]``, M23, 2, -, LVCMOS25
   ``rgmii_rxd[18]``, K22, 2, GR_PCLK2_1, LVCMOS25
   ``rgmii_rxd[19]``, J23, 2, -, LVCMOS25
   ``rgmii_txc[4]``, J21, 2, -, LVCMOS25
   ``rgmii_tx_ctl[4]``, K21, 2, -, LVCMOS25
   ``rgmii_txd[16]``, H23, 2, -, LVCMOS25
   ``rgmii_txd[17]``, L22, 2, -, LVCMOS25
   ``rgmii_txd[18]``, F22, 2, -, LVCMOS25
   ``rgmii_txd[19]``, F23, 2, -, LVCMOS25
   ``phy_reset_n[4]``, H21, 2, -, LVCMOS25
   ``phy_int_n[4]``, L23, 2, PCLKC2_1, LVCMOS25
   ``rgmii_rxc[5]``, K23, 2, PCLKT2_1, LVCMOS25
   ``rgmii_rx_ctl[5]``, F25, 2, -, LVCMOS25
   ``rgmii_rxd[20]``, F26, 2, -, LVCMOS25
   ``rgmii_rxd[21]``, E23, 2, -, LVCMOS25
   ``rgmii_rxd[22]``, F24, 2, -, LVCMOS25
   ``rgmii_rxd[23]``, D25, 2, -, LVCMOS25
   ``rgmii_txc[5]``, E26, 2, -, LVCMOS25
   ``rgmii_tx_ctl[5]``, E24, 2, -, LVCMOS25
   ``rgmii_txd[20]``, D26, 2, -, LVCMOS25
   ``rgmii_txd[21]``, D23, 2, -, LVCMOS25
   ``rgmii_txd[22]``, D24, 2, -, LVCMOS25
   ``rgmii_txd[23]``, B26, 2, -, LVCMOS25
   ``phy_reset_n[5]``, C23, 2, -, LVCMOS25
   ``phy_int_n[5]``, C24, 2, -, LVCMOS25
   ``rgmii_rxc[6]``, H25, 3, PCLKT3_0, LVCMOS25
   ``rgmii_rx_ctl[6]``, H26, 3, PCLKC3_0, LVCMOS25
   ``rgmii_rxd[24]``, K25, 3, GR_PCLK3_0, LVCMOS25
   ``rgmii_rxd[25]``, J26, 3, -, LVCMOS25
   ``rgmii_rxd[26]``, K24, 3, GR_PCLK3_1, LVCMOS25
   ``rgmii_rxd[27]``, L24, 3, -, LVCMOS25
   ``rgmii_txc[6]``, L25, 3, -, LVCMOS25
   ``rgmii_tx_ctl[6]``, M26, 3, -, LVCMOS25
   ``rgmii_txd[24]``, K26, 3, -, LVCMOS25
   ``rgmii_txd[25]``, L26, 3, -, LVCMOS25
   ``rgmii_txd[26]``, N26, 3, -, LVCMOS25
   ``rgmii_txd[27]``, N24, 3, -, LVCMOS25
   ``phy_reset_n[6]``, M24, 3, -, LVCMOS25
   ``phy_int_n[6]``, J24, 3, PCLKC3_1, LVCMOS25
   ``rgmii_rxc[7]``, H24, 3, PCLKT3_1, LVCMOS25
   ``rgmii_rx_ctl[7]``, P23, 3, -, LVCMOS25
   ``rgmii_rxd[28]``, P22, 3, -, LVCMOS25
   ``rgmii_rxd[29]``, P21, 3, -, LVCMOS25
   ``rgmii_rxd[30]``, N23, 3, -, LVCMOS25
   ``rgmii_rxd[31]``, R23, 3, -, LVCMOS25
   ``rgmii_txc[7]``, T22, 3, -, LVCMOS25
   ``rgmii_tx_ctl[7]``, R21, 3, -, LVCMOS25
   ``rgmii_txd[28]``, T23, 3, -, LVCMOS25
   ``rgmii_txd[29]``, V23, 3, -, LVCMOS25
   ``rgmii_txd[30]``, U22, 3, -, LVCMOS25
   ``rgmii_txd[31]``, U21, 3, -, LVCMOS25
   ``phy_reset_n[7]``, U23, 3, -, LVCMOS25
   ``phy_int_n[7]``, W23, 3, -, LVCMOS25
   ``mdc[0]``, V6, 6, -, LVCMOS25
   ``mdio[0]``, W5, 6, -, LVCMOS25
   ``mdc[1]``, V21, 3, -, LVCMOS25
   ``mdio[1]``, W22, 3, -, LVCMOS25
   ``clk_ref``, A24, 1, URC_GPLL1T_IN, LVCMOS33
   ``reset_n``, A16, 1, -, LVCMOS33
   ``qspi_sck``, D13, 1, PCLKT1_0, LVCMOS33
   ``qspi_cs_n``, C13, 1, GR_PCLK1_0, LVCMOS33
   ``qspi_io[0]``, B13, 1, -, LVCMOS33
   ``qspi_io[1]``, B14, 1, -, LVCMOS33
   ``qspi_io[2]``, A14, 1, -, LVCMOS33
   ``qspi_io[3]``, A15, 1, -, LVCMOS33
   ``host_irq_n``, D16, 1, -, LVCMOS33
   ``pps_out``, B16, 1, -, LVCMOS33
   ``pps_in``, C16, 1, -, LVCMOS33
