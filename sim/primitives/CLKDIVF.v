// Behavioural model of the edge clock divider, DIV "2.0" only
//
// CDIVX toggles on every rising CLKI edge, 1 ps late, so IDDRX2F outputs and
// SCLK logic never race in simulation. RST holds CDIVX low, and the first
// rising CLKI edge after RST falls sets it high. A rising ALIGNWD, seen on a
// rising CLKI edge, holds CDIVX for that edge and slips it by one CLKI cycle.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  initial
    if (DIV != "2.0") $fatal(1, "CLKDIVF %m: DIV \"%0s\" is not modelled", DIV);

  reg divided = 1'b0;
  reg align_last = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST === 1'b1) begin
      divided <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= (ALIGNWD === 1'b1);
      if (!((ALIGNWD === 1'b1) && !align_last)) divided <= ~divided;
    end

  assign #1 CDIVX = divided;

endmodule
