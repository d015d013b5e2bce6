// Behavioural model of the ECP5 PLL with CLKOP as the feedback output.
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */          // the primitive's full parameter list, not all modelled
module EHXPLLL #(
  parameter CLKI_DIV        = 1,
  parameter CLKFB_DIV       = 1,
  parameter CLKOP_DIV       = 8,
  parameter CLKOS_DIV       = 8,
  parameter CLKOS2_DIV      = 8,
  parameter CLKOS3_DIV      = 8,
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS3_ENABLE   = "DISABLED",
  parameter CLKOP_CPHASE    = 0,
  parameter CLKOS_CPHASE    = 0,
  parameter CLKOS2_CPHASE   = 0,
  parameter CLKOS3_CPHASE   = 0,
  parameter CLKOP_FPHASE    = 0,
  parameter CLKOS_FPHASE    = 0,
  parameter CLKOS2_FPHASE   = 0,
  parameter CLKOS3_FPHASE   = 0,
  parameter FEEDBK_PATH     = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLLRST_ENA      = "DISABLED",
  parameter INTFB_WAKE      = "DISABLED",
  parameter STDBY_ENABLE    = "DISABLED",
  parameter DPHASE_SOURCE   = "DISABLED",
  parameter LOCK_CYCLES     = 16             // stable reference periods before LOCK
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic CLKI,
  /* verilator lint_off UNUSEDSIGNAL */       // feedback and phase controls are not modelled
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic RST,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Zero phase is CPHASE = DIV - 1, and FPHASE adds eighths of a VCO period.
  function automatic real phase_steps(input integer div, input integer cphase, input integer fphase);
    return (cphase - (div - 1)) + fphase / 8.0;
  endfunction

  // REFERENCE MEASUREMENT
  realtime last_edge;
  realtime ref_period;
  realtime vco_period;
  integer  stable;
  integer  epoch;
  logic    locked;
  logic    ref_lost;
  logic    op_clk;
  logic    os_clk;
  logic    os2_clk;
  logic    os3_clk;

  initial begin
    last_edge  = 0.0;
    ref_period = 0.0;
    vco_period = 1.0;
    stable     = 0;
    epoch      = 0;
    locked     = 1'b0;
    ref_lost   = 1'b0;
    op_clk     = 1'b0;
    os_clk     = 1'b0;
    os2_clk    = 1'b0;
    os3_clk    = 1'b0;
  end

  /* verilator lint_off BLKSEQ */              // behavioural model, never synthesized
  /* verilator lint_off ZERODLY */             // delays follow the measured reference period
  always @(posedge CLKI) begin
    if (RST || ref_lost) begin
      locked = 1'b0;
      stable = 0;
    end else if (ref_period > 0.0 && ($realtime - last_edge) > 0.99 * ref_period &&
                 ($realtime - last_edge) < 1.01 * ref_period) begin
      stable = stable + 1;
    end else begin
      stable = 0;
    end
    if (last_edge > 0.0) ref_period = $realtime - last_edge;
    last_edge = $realtime;
    if (!locked && stable >= LOCK_CYCLES) begin
      vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      epoch      = epoch + 1;
      locked     = 1'b1;
    end
  end

  // Lock drops within one reference period once the reference stops for 2.5 periods.
  always begin
    #(ref_period > 0.0 ? ref_period : 10.0);
    ref_lost = last_edge > 0.0 && ($realtime - last_edge) > 2.5 * ref_period;
  end

  assign LOCK    = locked && !ref_lost && !RST;
  assign INTLOCK = LOCK;
  assign REFCLK  = CLKI;

  // OUTPUT DIVIDERS
  always @(posedge LOCK) begin : op_gen
    integer mine;
    mine = epoch;
    while (LOCK && mine == epoch) begin
      op_clk = 1'b1;
      #(vco_period * CLKOP_DIV / 2.0);
      op_clk = 1'b0;
      #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  always @(posedge LOCK) begin : os_gen
    integer mine;
    real    lead;
    mine = epoch;
    lead = phase_steps(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) - phase_steps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    while (lead < 0.0) lead = lead + CLKOS_DIV;
    #(lead * vco_period);
    while (LOCK && mine == epoch) begin
      os_clk = 1'b1;
      #(vco_period * CLKOS_DIV / 2.0);
      os_clk = 1'b0;
      #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  always @(posedge LOCK) begin : os2_gen
    integer mine;
    real    lead;
    mine = epoch;
    lead = phase_steps(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) - phase_steps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    while (lead < 0.0) lead = lead + CLKOS2_DIV;
    #(lead * vco_period);
    while (LOCK && mine == epoch) begin
      os2_clk = 1'b1;
      #(vco_period * CLKOS2_DIV / 2.0);
      os2_clk = 1'b0;
      #(vco_period * CLKOS2_DIV / 2.0);
    end
  end

  always @(posedge LOCK) begin : os3_gen
    integer mine;
    real    lead;
    mine = epoch;
    lead = phase_steps(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) - phase_steps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    while (lead < 0.0) lead = lead + CLKOS3_DIV;
    #(lead * vco_period);
    while (LOCK && mine == epoch) begin
      os3_clk = 1'b1;
      #(vco_period * CLKOS3_DIV / 2.0);
      os3_clk = 1'b0;
      #(vco_period * CLKOS3_DIV / 2.0);
    end
  end

  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

  assign CLKOP    = (CLKOP_ENABLE  == "ENABLED") && op_clk;
  assign CLKOS    = (CLKOS_ENABLE  == "ENABLED") && os_clk;
  assign CLKOS2   = (CLKOS2_ENABLE == "ENABLED") && os2_clk;
  assign CLKOS3   = (CLKOS3_ENABLE == "ENABLED") && os3_clk;
  assign CLKINTFB = op_clk;

endmodule
