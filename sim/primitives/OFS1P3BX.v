// Behavioural model of the I/O cell output register with asynchronous preset.
// It starts at 1, as after configuration.
// Netlist simulations define NETLIST and take Yosys's own model from
// netlist/yosys_cells.v instead.
`ifndef NETLIST
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input      PD,
  input      D,
  input      SP,
  input      SCLK,
  output reg Q = 1'b1
);

  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
`endif
