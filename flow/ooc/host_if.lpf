FREQUENCY PORT "qspi_sck" 66.7 MHZ;
FREQUENCY PORT "clk_core" 104.2 MHZ;
FREQUENCY PORT "clk_tx" 166.7 MHZ;
FREQUENCY PORT "rx_clk[0]" 166.7 MHZ;
FREQUENCY PORT "rx_clk[1]" 166.7 MHZ;
FREQUENCY PORT "rx_clk[2]" 166.7 MHZ;
FREQUENCY PORT "rx_clk[3]" 166.7 MHZ;
FREQUENCY PORT "rx_clk[4]" 166.7 MHZ;
FREQUENCY PORT "rx_clk[5]" 166.7 MHZ;
FREQUENCY PORT "rx_clk[6]" 166.7 MHZ;
FREQUENCY PORT "rx_clk[7]" 166.7 MHZ;
