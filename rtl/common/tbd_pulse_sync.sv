// Single pulse across clocks through a toggle
module tbd_pulse_sync (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_pulse,
  input  logic target_clk,
  input  logic target_reset,
  output logic target_pulse
);

  logic source_toggle;
  logic target_level;
  logic target_last;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) source_toggle <= 1'b0;
    else if (source_pulse) source_toggle <= ~source_toggle;

  tbd_bit_sync sync (.clk(target_clk), .reset(target_reset), .d(source_toggle), .q(target_level));

  always_ff @(posedge target_clk or posedge target_reset)
    if (target_reset) target_last <= 1'b0;
    else target_last <= target_level;

  assign target_pulse = target_level ^ target_last;

endmodule
