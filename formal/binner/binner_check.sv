// Small binner for bounded checks of its own assertions
module binner_check (
  input  logic clk, reset, sweep_valid, sweep_first, sweep_last, antenna_valid, x_ready,
  input  logic [15:0] sweep_data,
  input  tbd_pkg::antenna_state_t antenna,
  input  logic [23:0] link_watchdog,
  output logic sweep_ready, watchdog_expired, row_closed, row_good, x_valid, x_last,
  output logic sweeps_good_pulse, sweeps_extra_pulse,
  output logic [15:0] row_rotation, x_data,
  output logic [10:0] row_azimuth,
  output tbd_pkg::mask_setting_t row_mask,
  output logic [1:0] row_loss_count
);

  sweep_binner #(.AZ_BITS(4), .RANGE_BITS(2)) dut (.*);

  logic initial_cycle = 1'b1;

  always @(posedge clk) initial_cycle <= 1'b0;
  always @* if (initial_cycle) assume (reset);

endmodule
