FREQUENCY PORT "clk_core" 104.2 MHZ;
