FREQUENCY PORT "clk_tx" 166.7 MHZ;
