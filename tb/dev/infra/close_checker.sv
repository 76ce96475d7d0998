// Order of one crossing side's close against the reset of the domain across
// the crossing. The side must be closed before that reset rises, must stay
// closed until it has fallen, and both must overlap by at least four cycles
// of the slower clock. PLL lock loss resets everything at once and is exempt.
`timescale 1ps/1ps
module close_checker #(
  parameter string NAME = "",
  parameter real SLOW_PERIOD = 20000.0,
  parameter real SIDE_PERIOD = 10000.0
) (
  input logic close,
  input logic side_reset,
  input logic domain_reset,
  input logic exempt
);

  int      errors = 0;
  int      resets = 0;
  realtime close_rise = 0.0;
  realtime reset_rise = 0.0;
  realtime reset_fall = 0.0;
  logic    closed;

  assign closed = close || side_reset;

  always @(posedge closed) close_rise = $realtime;

  always @(posedge domain_reset) begin
    reset_rise = $realtime;
    if (!exempt) begin
      resets++;
      if (!closed || $realtime - close_rise < SIDE_PERIOD) begin
        errors++;
        $display("FAIL %0t %s: domain reset without the side closed first", $time, NAME);
      end
    end
  end

  always @(negedge domain_reset) reset_fall = $realtime;

  always @(negedge closed)
    if (!exempt) begin
      if (domain_reset) begin
        errors++;
        $display("FAIL %0t %s: side reopened while the domain is in reset", $time, NAME);
      end else if (reset_fall > close_rise) begin
        if (reset_fall - ((reset_rise > close_rise) ? reset_rise : close_rise) < 4.0 * SLOW_PERIOD) begin
          errors++;
          $display("FAIL %0t %s: closed and reset overlap for %0.0f ps", $time, NAME,
                   reset_fall - ((reset_rise > close_rise) ? reset_rise : close_rise));
        end
        if ($realtime - reset_fall < SIDE_PERIOD) begin
          errors++;
          $display("FAIL %0t %s: side reopened %0.0f ps after the domain reset fell", $time, NAME,
                   $realtime - reset_fall);
        end
      end
    end

endmodule
