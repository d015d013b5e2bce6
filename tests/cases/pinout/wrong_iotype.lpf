# CLOCKS
FREQUENCY PORT "clk_ref" 25 MHZ;
FREQUENCY NET "clk_tx" 125 MHZ;
FREQUENCY NET "clk_tx90" 125 MHZ;
FREQUENCY NET "clk_core" 78.125 MHZ;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;
FREQUENCY PORT "qspi_sck" 50 MHZ;

# REFERENCE CLOCK AND RESET, BANK 1
LOCATE COMP "clk_ref" SITE "A24";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "A16";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# RGMII PORT 0, BANK 7
LOCATE COMP "rgmii_rxc[0]" SITE "N6";
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[0]" SITE "N5";
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "M6";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "M4";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "K5";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "J4";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[0]" SITE "J6";
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]" SITE "K6";
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "H4";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "L5";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "F5";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "F4";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[0]" SITE "H6";
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[0]" SITE "L4";
IOBUF PORT "phy_int_n[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII PORT 1, BANK 7
LOCATE COMP "rgmii_rxc[1]" SITE "K4";
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[1]" SITE "F2";
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[4]" SITE "F1";
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[5]" SITE "E4";
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[6]" SITE "F3";
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[7]" SITE "D2";
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[1]" SITE "E1";
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]" SITE "E3";
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]" SITE "D1";
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]" SITE "D4";
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]" SITE "D3";
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]" SITE "B1";
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[1]" SITE "C4";
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[1]" SITE "C3";
IOBUF PORT "phy_int_n[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII PORT 2, BANK 6
LOCATE COMP "rgmii_rxc[2]" SITE "H2";
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[2]" SITE "H1";
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[8]" SITE "K2";
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[9]" SITE "J1";
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[10]" SITE "K3";
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[11]" SITE "L3";
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[2]" SITE "L2";
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]" SITE "M1";
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]" SITE "K1";
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]" SITE "L1";
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]" SITE "N1";
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]" SITE "N3";
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[2]" SITE "M3";
IOBUF PORT "phy_reset_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[2]" SITE "J3";
IOBUF PORT "phy_int_n[2]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII PORT 3, BANK 6
LOCATE COMP "rgmii_rxc[3]" SITE "H3";
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[3]" SITE "P4";
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[12]" SITE "P5";
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[13]" SITE "P6";
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[14]" SITE "N4";
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[15]" SITE "R4";
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[3]" SITE "T5";
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]" SITE "R6";
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]" SITE "T4";
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]" SITE "V4";
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]" SITE "U5";
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]" SITE "U6";
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[3]" SITE "U4";
IOBUF PORT "phy_reset_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[3]" SITE "W4";
IOBUF PORT "phy_int_n[3]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII PORT 4, BANK 2
LOCATE COMP "rgmii_rxc[4]" SITE "N21";
IOBUF PORT "rgmii_rxc[4]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[4]" SITE "N22";
IOBUF PORT "rgmii_rx_ctl[4]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[16]" SITE "M21";
IOBUF PORT "rgmii_rxd[16]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[17]" SITE "M23";
IOBUF PORT "rgmii_rxd[17]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[18]" SITE "K22";
IOBUF PORT "rgmii_rxd[18]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[19]" SITE "J23";
IOBUF PORT "rgmii_rxd[19]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[4]" SITE "J21";
IOBUF PORT "rgmii_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[4]" SITE "K21";
IOBUF PORT "rgmii_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[16]" SITE "H23";
IOBUF PORT "rgmii_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[17]" SITE "L22";
IOBUF PORT "rgmii_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[18]" SITE "F22";
IOBUF PORT "rgmii_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[19]" SITE "F23";
IOBUF PORT "rgmii_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[4]" SITE "H21";
IOBUF PORT "phy_reset_n[4]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[4]" SITE "L23";
IOBUF PORT "phy_int_n[4]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII PORT 5, BANK 2
LOCATE COMP "rgmii_rxc[5]" SITE "K23";
IOBUF PORT "rgmii_rxc[5]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[5]" SITE "F25";
IOBUF PORT "rgmii_rx_ctl[5]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[20]" SITE "F26";
IOBUF PORT "rgmii_rxd[20]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[21]" SITE "E23";
IOBUF PORT "rgmii_rxd[21]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[22]" SITE "F24";
IOBUF PORT "rgmii_rxd[22]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[23]" SITE "D25";
IOBUF PORT "rgmii_rxd[23]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[5]" SITE "E26";
IOBUF PORT "rgmii_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[5]" SITE "E24";
IOBUF PORT "rgmii_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[20]" SITE "D26";
IOBUF PORT "rgmii_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[21]" SITE "D23";
IOBUF PORT "rgmii_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[22]" SITE "D24";
IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[23]" SITE "B26";
IOBUF PORT "rgmii_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[5]" SITE "C23";
IOBUF PORT "phy_reset_n[5]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[5]" SITE "C24";
IOBUF PORT "phy_int_n[5]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII PORT 6, BANK 3
LOCATE COMP "rgmii_rxc[6]" SITE "H25";
IOBUF PORT "rgmii_rxc[6]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[6]" SITE "H26";
IOBUF PORT "rgmii_rx_ctl[6]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[24]" SITE "K25";
IOBUF PORT "rgmii_rxd[24]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[25]" SITE "J26";
IOBUF PORT "rgmii_rxd[25]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[26]" SITE "K24";
IOBUF PORT "rgmii_rxd[26]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[27]" SITE "L24";
IOBUF PORT "rgmii_rxd[27]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[6]" SITE "L25";
IOBUF PORT "rgmii_txc[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[6]" SITE "M26";
IOBUF PORT "rgmii_tx_ctl[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[24]" SITE "K26";
IOBUF PORT "rgmii_txd[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[25]" SITE "L26";
IOBUF PORT "rgmii_txd[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[26]" SITE "N26";
IOBUF PORT "rgmii_txd[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[27]" SITE "N24";
IOBUF PORT "rgmii_txd[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[6]" SITE "M24";
IOBUF PORT "phy_reset_n[6]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[6]" SITE "J24";
IOBUF PORT "phy_int_n[6]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# RGMII PORT 7, BANK 3
LOCATE COMP "rgmii_rxc[7]" SITE "H24";
IOBUF PORT "rgmii_rxc[7]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl[7]" SITE "P23";
IOBUF PORT "rgmii_rx_ctl[7]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[28]" SITE "P22";
IOBUF PORT "rgmii_rxd[28]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[29]" SITE "P21";
IOBUF PORT "rgmii_rxd[29]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[30]" SITE "N23";
IOBUF PORT "rgmii_rxd[30]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[31]" SITE "R23";
IOBUF PORT "rgmii_rxd[31]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc[7]" SITE "T22";
IOBUF PORT "rgmii_txc[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[7]" SITE "R21";
IOBUF PORT "rgmii_tx_ctl[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[28]" SITE "T23";
IOBUF PORT "rgmii_txd[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[29]" SITE "V23";
IOBUF PORT "rgmii_txd[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[30]" SITE "U22";
IOBUF PORT "rgmii_txd[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[31]" SITE "U21";
IOBUF PORT "rgmii_txd[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_reset_n[7]" SITE "U23";
IOBUF PORT "phy_reset_n[7]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_int_n[7]" SITE "W23";
IOBUF PORT "phy_int_n[7]" IO_TYPE=LVCMOS25 PULLMODE=UP;

# MDIO, LEFT PHYS IN BANK 6 AND RIGHT PHYS IN BANK 3
LOCATE COMP "mdc[0]" SITE "V6";
IOBUF PORT "mdc[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio[0]" SITE "W5";
IOBUF PORT "mdio[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "mdc[1]" SITE "V21";
IOBUF PORT "mdc[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio[1]" SITE "W22";
IOBUF PORT "mdio[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

# QSPI HOST PORT, BANK 1
LOCATE COMP "qspi_sck" SITE "D13";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "qspi_cs_n" SITE "C13";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "qspi_io[0]" SITE "B13";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "qspi_io[1]" SITE "B14";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "qspi_io[2]" SITE "A14";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "qspi_io[3]" SITE "A15";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# HOST INTERRUPT AND PPS, BANK 1
LOCATE COMP "host_irq_n" SITE "D16";
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "pps_out" SITE "B16";
IOBUF PORT "pps_out" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "pps_in" SITE "C16";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
