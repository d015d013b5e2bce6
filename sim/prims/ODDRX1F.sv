// Behavioural model of the ECP5 DDR output register: D0 after the rising edge, D1 after the falling edge.
`timescale 1ns / 1ps
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */        // global set/reset is not modelled
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first;
  logic second;
  logic second_held;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  always_ff @(negedge SCLK or posedge RST)
    if (RST) second_held <= 1'b0;
    else     second_held <= second;

  assign Q = SCLK ? first : second_held;

endmodule
