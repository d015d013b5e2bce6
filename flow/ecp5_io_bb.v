(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule

(* blackbox *)
module PFUMX (input ALUT, input BLUT, input C0, output Z);
endmodule
