// Declarations of the ECP5 I/O cell primitives that the SDRAM pins use
//
// The cells_bb.v that read_slang takes as a library does not declare these
// four, so they are declared here for synthesis only. synth_ecp5 replaces
// each with its own definition and maps it onto TRELLIS_FF and TRELLIS_IO.
// Simulation and lint use the models in sim/primitives instead.
`ifdef SYNTHESIS
(* blackbox *)
module OFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module OFS1P3BX (input PD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module IFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
`endif
