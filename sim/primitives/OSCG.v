// Behavioural model of the internal oscillator, nominal 310 MHz / DIV
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
module OSCG #(
  parameter DIV = 128
) (
  output OSC
);

  localparam real HALF_PERIOD_PS = 0.5e6 * DIV / 310.0;

  initial
    if (DIV < 2 || DIV > 128) $fatal(1, "OSCG %m: DIV %0d outside 2 to 128", DIV);

  reg clock = 1'b0;
  realtime next_edge = HALF_PERIOD_PS;

  always begin
    #(next_edge - $realtime);
    clock = ~clock;
    next_edge = next_edge + HALF_PERIOD_PS;
  end

  assign OSC = clock;

endmodule
