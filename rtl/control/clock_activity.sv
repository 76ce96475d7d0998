// Clock activity monitor. A counter bit in the watched clock is sampled in
// the control clock, and the clock is seen stopped when that bit has not
// moved for WINDOW control cycles. Bit 3 is used so that a watched clock
// that is an exact multiple of the control clock cannot alias to a level.
module clock_activity #(
  parameter int WINDOW = 256
) (
  input  logic watched_clk,
  input  logic watched_reset,
  input  logic clk,
  input  logic reset,
  output logic stopped
);

  // Watched side
  logic [3:0] divider;

  always_ff @(posedge watched_clk or posedge watched_reset)
    if (watched_reset) divider <= '0;
    else divider <= divider + 1'b1;

  // Control side
  logic                       level;
  logic                       level_last;
  logic [$clog2(WINDOW)-1:0]  quiet;

  tbd_bit_sync u_level_sync (.clk, .reset, .d(divider[3]), .q(level));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      level_last <= 1'b0;
      quiet <= '0;
      stopped <= 1'b1;
    end else begin
      level_last <= level;
      if (level != level_last) begin
        quiet <= '0;
        stopped <= 1'b0;
      end else if (quiet == $clog2(WINDOW)'(WINDOW - 1)) begin
        stopped <= 1'b1;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end

endmodule
