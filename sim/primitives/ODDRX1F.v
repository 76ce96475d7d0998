// Behavioural model of the 2:1 output DDR register. D0 and D1 are taken on
// a rising SCLK edge, D0 is driven while SCLK is high and D1 while it is low,
// so D0 = 1 and D1 = 0 forward SCLK itself.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule
