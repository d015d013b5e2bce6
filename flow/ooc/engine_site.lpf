FREQUENCY PORT "clk_tx" 166.7 MHZ;
FREQUENCY PORT "clk_core" 104.2 MHZ;
