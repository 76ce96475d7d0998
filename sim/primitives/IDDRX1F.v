// Behavioural model of the 2:1 input DDR register. Q0 is the bit taken on
// a rising SCLK edge and Q1 the bit taken on the falling edge after it, and
// both are presented together on the next rising edge.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  reg rise_bit = 1'b0;
  reg fall_bit = 1'b0;
  reg q0 = 1'b0;
  reg q1 = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) rise_bit <= 1'b0;
    else rise_bit <= D;

  always @(negedge SCLK or posedge RST)
    if (RST === 1'b1) fall_bit <= 1'b0;
    else fall_bit <= D;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      q0 <= 1'b0;
      q1 <= 1'b0;
    end else begin
      q0 <= rise_bit;
      q1 <= fall_bit;
    end

  assign Q0 = q0;
  assign Q1 = q1;

endmodule
