// Behavioural model of the bidirectional pad buffer. T high releases the pad.
// Netlist simulations define NETLIST and take Yosys's own model from
// netlist/yosys_cells.v instead.
`ifndef NETLIST
`timescale 1ps/1ps
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
`endif
