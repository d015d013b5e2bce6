// Behavioural model of the ECP5 fixed input delay.
`timescale 1ns / 1ps
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0,
  parameter real   TAP_NS = 0.025               // nominal tap
) (
  input  logic A,
  output logic Z
);

  // Predefined modes use the tap counts that nextpnr writes for them.
  string mode;
  int    taps;

  initial begin
    mode = DEL_MODE;
    taps = DEL_VALUE;
    if (mode == "SCLK_CENTERED") taps = 39;
    if (mode == "SCLK_ALIGNED")  taps = 50;
    if (mode == "SCLK_ZEROHOLD") taps = 59;
    Z = 1'b0;
  end

  // Transport delay, so pulses shorter than the delay still pass.
  /* verilator lint_off ZERODLY */             // zero taps is a legal setting
  always @(A) Z <= #(taps * TAP_NS) A;
  /* verilator lint_on ZERODLY */

endmodule
