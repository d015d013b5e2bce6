// Behavioural model of the ECP5 DDR input register, both halves out on the rising edge.
`timescale 1ns / 1ps
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */        // global set/reset is not modelled
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,                             // sampled on the rising edge
  output logic Q1                              // sampled on the falling edge after it
);

  logic rise;
  logic fall;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else     rise <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end

endmodule
