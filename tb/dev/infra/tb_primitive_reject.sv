// Unsupported primitive settings must stop the simulation
`timescale 1ps/1ps
module tb_primitive_reject;

`ifdef REJECT_MULT_C_REGISTER
  MULT18X18D #(.REG_INPUTC_CLK("CLK0")) u_mult ();
`elsif REJECT_MULT_SHIFT
  MULT18X18D u_mult (.SOURCEA(1'b1));
`elsif REJECT_PLL_VCO
  logic clk25 = 1'b0;
  always #20000 clk25 = ~clk25;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(2)) u_pll (.CLKI(clk25), .RST(1'b0));
`elsif REJECT_CLKDIVF
  CLKDIVF #(.DIV("3.5")) u_divider ();
`elsif REJECT_DELAYF
  DELAYF #(.DEL_VALUE(200)) u_delay ();
`elsif REJECT_DELAYG
  DELAYG #(.DEL_VALUE(128)) u_delay ();
`elsif REJECT_OSCG
  OSCG #(.DIV(1)) u_osc ();
`elsif REJECT_DP16KD_WIDTH
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(36)) u_ram ();
`elsif REJECT_DP16KD_MUX
  DP16KD #(.WEAMUX("1")) u_ram ();
`endif

  initial begin
    #2_000_000;
    $display("NOT REJECTED");
    $finish;
  end

endmodule
