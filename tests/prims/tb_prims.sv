// Self-checking testbench of the primitive models with the settings of marsala_top.
`timescale 1ns / 1ps
module tb_prims;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t: %s", $time, text);
  endtask

  // PLL
  logic clk_ref = 1'b0;
  logic ref_on = 1'b1;
  logic clk_tx, clk_tx90, clk_core, lock;

  always begin
    #20;
    if (ref_on) clk_ref = !clk_ref;
  end

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(7), .CLKOS2_FPHASE(0)
  ) u_pll (
    .CLKI(clk_ref), .CLKFB(clk_tx), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(clk_tx), .CLKOS(clk_tx90), .CLKOS2(clk_core), .CLKOS3(),
    .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  realtime tx_rise, tx90_rise, core_rise, tx_period, core_period;
  always @(posedge clk_tx) begin
    if (tx_rise > 0) tx_period = $realtime - tx_rise;
    tx_rise = $realtime;
  end
  always @(posedge clk_tx90) tx90_rise = $realtime;
  always @(posedge clk_core) begin
    if (core_rise > 0) core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

  task automatic check_clocks();
    repeat (20) @(posedge clk_core);
    @(posedge clk_tx90);
    #0.1;
    if (tx_period < 7.999 || tx_period > 8.001) fail($sformatf("clk_tx period %f ns", tx_period));
    if (core_period < 12.799 || core_period > 12.801) fail($sformatf("clk_core period %f ns", core_period));
    if (tx90_rise - tx_rise < 1.999 || tx90_rise - tx_rise > 2.001)
      fail($sformatf("clk_tx90 %f ns after clk_tx", tx90_rise - tx_rise));
  endtask

  // DDR INPUT
  logic rxc = 1'b0;
  logic pad = 1'b0;
  logic delayed, q0, q1;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(39)) u_delay (.A(pad), .Z(delayed));
  IDDRX1F u_iddr (.D(delayed), .SCLK(rxc), .RST(1'b0), .Q0(q0), .Q1(q1));

  // DDR OUTPUT AND PAD
  logic txc = 1'b0;
  logic d0 = 1'b0;
  logic d1 = 1'b0;
  logic q;
  logic pad_o = 1'b0;
  logic pad_t = 1'b1;
  logic pad_i;
  wire  pad_b;
  logic drive = 1'b0;

  ODDRX1F u_oddr (.SCLK(txc), .RST(1'b0), .D0(d0), .D1(d1), .Q(q));
  BB u_bb (.I(pad_o), .T(pad_t), .O(pad_i), .B(pad_b));
  assign pad_b = drive ? 1'b0 : 1'bz;

  // SEQUENCE
  initial begin
    tx_rise = 0; tx90_rise = 0; core_rise = 0; tx_period = 0; core_period = 0;

    wait (lock);
    if ($realtime > 2000) fail($sformatf("lock after %0t", $time));
    check_clocks();

    ref_on = 1'b0;
    #200;
    if (lock) fail("lock held without a reference");
    ref_on = 1'b1;
    wait (lock);
    check_clocks();

    // RGMII-ID receive: data changes 2 ns before each RXC edge
    begin
      logic [3:0] nibbles [8];
      for (int i = 0; i < 8; i++) nibbles[i] = 4'(i * 5 + 3);
      for (int i = 0; i < 8; i++) begin
        pad = nibbles[i][0];
        #2 rxc = !rxc;
        #2;
      end
      // Q0 holds the rising-edge bit of the pair and Q1 the falling-edge bit after it
      #2 rxc = 1'b1;
      #0.1;
      if ({q1, q0} !== {nibbles[7][0], nibbles[6][0]}) fail($sformatf("IDDR pair %b%b", q1, q0));
    end

    pad = 1'b1;
    #0.5;
    if (delayed !== 1'b0) fail("DELAYG passed the edge in 0.5 ns");
    #0.5;
    if (delayed !== 1'b1) fail("DELAYG held the edge for 1.0 ns");

    // ODDR: D0 in the high half, D1 in the low half
    d0 = 1'b1; d1 = 1'b0;
    #1 txc = 1'b1;
    #1 txc = 1'b0;
    #1 d0 = 1'b0; d1 = 1'b1;
    #1 txc = 1'b1;
    #0.5 if (q !== 1'b0) fail("ODDR high half is not D0");
    #0.5 txc = 1'b0;
    #0.5 if (q !== 1'b1) fail("ODDR low half is not D1");

    // BB
    pad_t = 1'b1; drive = 1'b1;
    #1 if (pad_i !== 1'b0) fail("BB does not read the pad");
    drive = 1'b0; pad_t = 1'b0; pad_o = 1'b1;
    #1 if (pad_b !== 1'b1 || pad_i !== 1'b1) fail("BB does not drive the pad");
    pad_t = 1'b1;
    #1 if (pad_b !== 1'bz) fail("BB does not release the pad");

    if (errors == 0) $display("tb_prims: PASS");
    else $display("tb_prims: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("tb_prims: FAIL, timed out");
    $finish;
  end

endmodule
