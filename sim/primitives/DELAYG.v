// Behavioural model of the static input delay
//
// USER_DEFINED mode delays A by DEL_VALUE taps of 25 ps. The clock-compensated
// modes give no delay, because their insertion delay has no meaning in a
// zero-delay simulation.
`timescale 1ps/1ps
// Initial values and string widths are intended in a simulation model
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam integer TAP_PS = 25;
  localparam integer TAPS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  initial begin
    if (DEL_MODE != "USER_DEFINED" && DEL_MODE != "SCLK_ZEROHOLD" && DEL_MODE != "ECLK_ALIGNED" &&
        DEL_MODE != "ECLK_CENTERED" && DEL_MODE != "SCLK_ALIGNED" && DEL_MODE != "SCLK_CENTERED")
      $fatal(1, "DELAYG %m: DEL_MODE \"%0s\" is not modelled", DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYG %m: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);
  end

  reg delayed = 1'b0;

  always @(A) delayed <= #(TAPS * TAP_PS) A;

  assign Z = delayed;

endmodule
