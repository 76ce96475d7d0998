// Behavioural model of the I/O cell input register with asynchronous clear.
// It starts at 0, as after configuration.
// Netlist simulations define NETLIST and take Yosys's own model from
// netlist/yosys_cells.v instead.
`ifndef NETLIST
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input      CD,
  input      D,
  input      SP,
  input      SCLK,
  output reg Q = 1'b0
);

  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
`endif
