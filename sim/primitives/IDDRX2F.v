// Behavioural model of the 4:1 input DDR register
//
// D is taken on both ECLK edges, and every rising SCLK edge presents the
// last four bits with Q0 the oldest. SCLK must come from a CLKDIVF on the
// same ECLK, whose 1 ps output delay puts the SCLK edge after the ECLK
// edge. Each SCLK cycle with ALIGNWD high moves the word boundary by one
// bit. That slip is the model's own reading of the port and has not been
// compared with the device, so the design ties ALIGNWD low.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  reg [6:0] history = 7'b0;
  reg [1:0] slip = 2'd0;
  reg [3:0] word = 4'b0;

  always @(posedge ECLK or negedge ECLK)
    history <= {history[5:0], D};

  // History bit 0 is the newest
  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      word <= 4'b0;
      slip <= 2'd0;
    end else begin
      word <= history[slip +: 4];
      if (ALIGNWD === 1'b1) slip <= slip + 2'd1;
    end

  assign Q0 = word[3];
  assign Q1 = word[2];
  assign Q2 = word[1];
  assign Q3 = word[0];

endmodule
