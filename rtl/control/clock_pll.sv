// Board oscillator to the four fabric clocks
/* verilator lint_off PINCONNECTEMPTY */
module clock_pll (
  input  logic clk25,
  output logic clk_update,
  output logic clk_sdram,
  output logic clk_tx,
  output logic clk_control,
  output logic update_locked,
  output logic system_locked
);

  // Unused PLL outputs are left open on purpose

  // 25 MHz / 5 x 22 x 5 = 550 MHz VCO, CLKOP / 5 = 110 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "110" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(5),
    .CLKFB_DIV(22),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) u_update_pll (
    .CLKI(clk25), .CLKFB(clk_update), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_update), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(update_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // 25 MHz x 4 x 5 = 500 MHz VCO, the one VCO that 100, 125 and 50 MHz all divide
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(4),
    .CLKOS_CPHASE(2),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(10),
    .CLKOS2_CPHASE(2),
    .CLKOS2_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) u_system_pll (
    .CLKI(clk25), .CLKFB(clk_sdram), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram), .CLKOS(clk_tx), .CLKOS2(clk_control), .CLKOS3(),
    .LOCK(system_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());

endmodule
/* verilator lint_on PINCONNECTEMPTY */
