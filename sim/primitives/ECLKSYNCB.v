// Behavioural model of the edge clock synchronizer. STOP is taken on a
// falling ECLKI edge, so ECLKO stops low and restarts without a runt pulse.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg enable = 1'b0;

  always @(negedge ECLKI)
    enable <= (STOP !== 1'b1);

  assign ECLKO = ECLKI & enable;

endmodule
