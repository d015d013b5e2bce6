// Behavioural model of the ECP5 global clock buffer with its enable.
`timescale 1ns / 1ps
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
