// Refresh pause monitor of one SDRAM bus. Refresh ticks are timed in the
// control clock, and a gap over GAP_CYCLES or a reset of the controller
// raises one lost pulse in the update clock. The pulse goes through a
// request and acknowledge pair, so it is given again if the update domain is
// reset before it has taken it. A loss while a pulse is on its way gives a
// second pulse after it.
module reset_sdram_monitor #(
  parameter int GAP_CYCLES = 1_500_000
) (
  input  logic sdram_clk,
  input  logic sdram_reset,
  input  logic refresh_tick,

  input  logic clk,
  input  logic reset,
  input  logic sdram_in_reset,

  input  logic update_clk,
  input  logic update_reset,
  output logic lost_pulse,
  output logic loss_pulse
);

  localparam int GAP_BITS = $clog2(GAP_CYCLES + 1);

  // Refresh ticks into the control clock
  logic tick;

  tbd_pulse_sync u_tick_sync (
    .source_clk(sdram_clk), .source_reset(sdram_reset), .source_pulse(refresh_tick),
    .target_clk(clk), .target_reset(reset), .target_pulse(tick));

  // Gap timer and reset edge. The timer starts at the first tick after a
  // reset, because the controller's initialisation has no refresh and the
  // reset has already counted as a loss.
  logic [GAP_BITS-1:0] gap;
  logic                armed;
  logic                in_reset_last;
  logic                loss;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      gap <= '0;
      armed <= 1'b0;
      in_reset_last <= 1'b1;
    end else begin
      in_reset_last <= sdram_in_reset;
      if (sdram_in_reset) armed <= 1'b0;
      else if (tick) armed <= 1'b1;
      if (tick || sdram_in_reset || !armed) gap <= '0;
      else if (gap != GAP_BITS'(GAP_CYCLES)) gap <= gap + 1'b1;
    end

  assign loss = (sdram_in_reset && !in_reset_last) ||
                (armed && !tick && !sdram_in_reset && gap == GAP_BITS'(GAP_CYCLES - 1));

  // The loss as seen in the control clock, for the mask pages
  always_ff @(posedge clk or posedge reset)
    if (reset) loss_pulse <= 1'b0;
    else loss_pulse <= loss;

  // Request towards the update domain. Power-up counts as a loss.
  logic request;
  logic again;
  logic acknowledge_seen;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      request <= 1'b1;
      again <= 1'b0;
    end else begin
      if (!request && !acknowledge_seen && (again || loss)) begin
        request <= 1'b1;
        again <= 1'b0;
      end else begin
        if (request && acknowledge_seen) request <= 1'b0;
        if (loss) again <= 1'b1;
      end
    end

  // Update side
  logic request_seen;
  logic taken;

  tbd_bit_sync u_request_sync (.clk(update_clk), .reset(update_reset), .d(request), .q(request_seen));

  always_ff @(posedge update_clk or posedge update_reset)
    if (update_reset) begin
      taken <= 1'b0;
      lost_pulse <= 1'b0;
    end else begin
      lost_pulse <= request_seen && !taken;
      taken <= request_seen;
    end

  tbd_bit_sync u_acknowledge_sync (.clk, .reset, .d(taken), .q(acknowledge_seen));

endmodule
