// Behavioural model of the ECP5 slice multiplexer of two LUT4 outputs.
`timescale 1ns / 1ps
module PFUMX (
  input  logic ALUT,
  input  logic BLUT,
  input  logic C0,
  output logic Z
);

  assign Z = C0 ? ALUT : BLUT;

endmodule
