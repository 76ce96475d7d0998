// Behavioural model of the configuration clock access. The clock leaves on
// the cclk net below, high impedance while USRMCLKTS is high. Define
// USRMCLK_NET as a hierarchical net name (for example tb.flash_clk) to have
// the model drive that net too, so a flash model can reach the clock in the
// RTL and in the flattened netlist alike.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off UNUSEDSIGNAL */
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  wire cclk = (USRMCLKTS === 1'b1) ? 1'bz : USRMCLKI;

`ifdef USRMCLK_NET
  assign `USRMCLK_NET = cclk;
`endif

endmodule
