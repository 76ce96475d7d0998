// Clocks, per-domain resets and the close handshake of every crossing. Two
// PLLs make the fabric clocks from the board oscillator, and PLL lock loss
// resets every domain at once. Any other reset goes through reset_sequencer,
// which closes the neighbour sides of the domain's crossings first, and
// through link_relock when the video link has to be brought up again. An
// SDRAM domain's controller is drained before its reset, so that no bank
// stays open through it.
module clock_reset #(
  parameter int CONTROL_HZ = 50_000_000
) (
  input  logic clk25,
  output logic clk_update,
  output logic clk_sdram,
  output logic clk_tx,
  output logic clk_control,
  output logic pll_locked,

  input  logic link_sclk,
  input  logic clk_rx_a,
  input  logic clk_rx_b,

  input  logic request_update,
  input  logic request_sdram_a,
  input  logic request_sdram_b,
  input  logic request_link,
  input  logic request_eth_a,
  input  logic request_eth_b,

  input  logic watchdog_expired,
  input  logic link_locked,
  input  logic refresh_tick_a,
  input  logic refresh_tick_b,
  input  logic drained_a,
  input  logic drained_b,

  output logic reset_update,
  output logic reset_sdram_a,
  output logic reset_sdram_b,
  output logic reset_link,
  output logic reset_tx_a,
  output logic reset_tx_b,
  output logic reset_rx_a,
  output logic reset_rx_b,
  output logic reset_control,

  output logic drain_sdram_a,
  output logic drain_sdram_b,

  output logic eclk_stop,
  output logic divider_reset,

  output logic close_update_link,
  output logic close_update_sdram_a,
  output logic close_update_sdram_b,
  output logic close_update_eth_a,
  output logic close_update_eth_b,
  output logic close_link_update,
  output logic close_sdram_a_update,
  output logic close_sdram_b_update,
  output logic close_tx_a_update,
  output logic close_tx_b_update,
  output logic close_control_update,
  output logic close_control_eth_a,
  output logic close_control_eth_b,
  output logic close_rx_a_control,
  output logic close_rx_b_control,
  output logic close_tx_a_control,
  output logic close_tx_b_control,
  output logic close_control_sdram_b,

  output logic sdram_a_lost,
  output logic sdram_b_lost,
  output logic sdram_b_lost_control,
  output logic link_relock_pulse
);

  // Domains that can be reset alone
  localparam int UPDATE = 0;
  localparam int SDRAM_A = 1;
  localparam int SDRAM_B = 2;
  localparam int LINK = 3;
  localparam int ETH_A = 4;
  localparam int ETH_B = 5;
  localparam int DOMAINS = 6;

  // Crossing sides, numbered in the order of the close ports
  localparam int SIDES = 18;
  localparam logic [SIDES-1:0] CLOSE_FOR_UPDATE = 18'b00_0000_0111_1110_0000;  // sides 5 to 10
  localparam logic [SIDES-1:0] CLOSE_FOR_SDRAM_A = 18'b00_0000_0000_0000_0010;
  localparam logic [SIDES-1:0] CLOSE_FOR_SDRAM_B = 18'b10_0000_0000_0000_0100;  // sides 2 and 17
  localparam logic [SIDES-1:0] CLOSE_FOR_LINK = 18'b00_0000_0000_0000_0001;
  localparam logic [SIDES-1:0] CLOSE_FOR_ETH_A = 18'b00_0000_1000_0000_1000;   // sides 3 and 11
  localparam logic [SIDES-1:0] CLOSE_FOR_ETH_B = 18'b00_0001_0000_0001_0000;   // sides 4 and 12
  localparam logic [DOMAINS*SIDES-1:0] CLOSE_MASK = {
    CLOSE_FOR_ETH_B, CLOSE_FOR_ETH_A, CLOSE_FOR_LINK, CLOSE_FOR_SDRAM_B, CLOSE_FOR_SDRAM_A, CLOSE_FOR_UPDATE};

  // Domain that owns each side, none for the control sides
  localparam logic [SIDES*DOMAINS-1:0] SIDE_OWNER = {
    6'b000000,                                             // 17
    6'b100000, 6'b010000, 6'b100000, 6'b010000,            // 16 to 13
    6'b000000, 6'b000000, 6'b000000,                       // 12 to 10
    6'b100000, 6'b010000, 6'b000100, 6'b000010, 6'b001000, // 9 to 5
    {5{6'b000001}}                                         // 4 to 0
  };

  localparam int HOLD_CYCLES = 128;
  localparam int DRAIN_CYCLES = 256;
  localparam longint GAP_CYCLES = longint'(CONTROL_HZ) * 3 / 100;

  // Link lock takes the full-size eye training and then alignment and one
  // good sweep within two sweep periods. The timeout counts real 20 ns
  // control cycles and is not scaled with CONTROL_HZ, because training
  // keeps the link's own pace in a scaled simulation too. It is the worst
  // case rounded up to the next whole millisecond, 6 ms.
  localparam longint TRAINING_NS =
    longint'(tbd_pkg::link_eye_training_cycles(tbd_pkg::LINK_EYE_DWELL_WORDS, tbd_pkg::LINK_EYE_RUN_WORDS)) * 25 / 3;
  localparam longint LOCK_WORST_NS = TRAINING_NS + 500_000;
  localparam longint LOCK_TIMEOUT = (LOCK_WORST_NS / 1_000_000 + 1) * 1_000_000 / 20;

  // PLLs
  logic update_locked, system_locked, global_reset;

  clock_pll u_pll (
    .clk25, .clk_update, .clk_sdram, .clk_tx, .clk_control, .update_locked, .system_locked);

  // Lock loss resets everything, asynchronously
  assign global_reset = !(update_locked && system_locked);

  tbd_reset_sync u_control_reset (.clk(clk_control), .reset_in(global_reset), .reset_out(reset_control));
  tbd_bit_sync u_lock_sync (.clk(clk_control), .reset(reset_control), .d(!global_reset), .q(pll_locked));

  // Domain resets
  logic [DOMAINS-1:0] reset_request;

  tbd_reset_sync u_update_reset (.clk(clk_update), .reset_in(global_reset || reset_request[UPDATE]), .reset_out(reset_update));
  tbd_reset_sync u_sdram_a_reset (.clk(clk_sdram), .reset_in(global_reset || reset_request[SDRAM_A]), .reset_out(reset_sdram_a));
  tbd_reset_sync u_sdram_b_reset (.clk(clk_sdram), .reset_in(global_reset || reset_request[SDRAM_B]), .reset_out(reset_sdram_b));
  tbd_reset_sync u_link_reset (.clk(link_sclk), .reset_in(global_reset || reset_request[LINK]), .reset_out(reset_link));
  tbd_reset_sync u_tx_a_reset (.clk(clk_tx), .reset_in(global_reset || reset_request[ETH_A]), .reset_out(reset_tx_a));
  tbd_reset_sync u_rx_a_reset (.clk(clk_rx_a), .reset_in(global_reset || reset_request[ETH_A]), .reset_out(reset_rx_a));
  tbd_reset_sync u_tx_b_reset (.clk(clk_tx), .reset_in(global_reset || reset_request[ETH_B]), .reset_out(reset_tx_b));
  tbd_reset_sync u_rx_b_reset (.clk(clk_rx_b), .reset_in(global_reset || reset_request[ETH_B]), .reset_out(reset_rx_b));

  // Reset levels seen in the control clock
  logic seen_update, seen_sdram_a, seen_sdram_b, seen_link, seen_tx_a, seen_rx_a, seen_tx_b, seen_rx_b;

  tbd_bit_sync #(.WIDTH(8), .RESET_VALUE(8'hFF)) u_reset_seen (
    .clk(clk_control), .reset(reset_control),
    .d({reset_update, reset_sdram_a, reset_sdram_b, reset_link, reset_tx_a, reset_rx_a, reset_tx_b, reset_rx_b}),
    .q({seen_update, seen_sdram_a, seen_sdram_b, seen_link, seen_tx_a, seen_rx_a, seen_tx_b, seen_rx_b}));

  // Activity of the clocks that come from outside, and of the SDRAM clock.
  // The SDRAM clock runs whenever the PLLs are locked, but a drain or a
  // release that waited on a stopped one would never end.
  logic link_monitor_reset, rx_a_monitor_reset, rx_b_monitor_reset, sdram_monitor_reset;
  logic link_stopped, rx_a_stopped, rx_b_stopped, sdram_stopped;

  tbd_reset_sync u_link_monitor_reset (.clk(link_sclk), .reset_in(global_reset), .reset_out(link_monitor_reset));
  tbd_reset_sync u_rx_a_monitor_reset (.clk(clk_rx_a), .reset_in(global_reset), .reset_out(rx_a_monitor_reset));
  tbd_reset_sync u_rx_b_monitor_reset (.clk(clk_rx_b), .reset_in(global_reset), .reset_out(rx_b_monitor_reset));

  clock_activity u_link_activity (
    .watched_clk(link_sclk), .watched_reset(link_monitor_reset),
    .clk(clk_control), .reset(reset_control), .stopped(link_stopped));
  clock_activity u_rx_a_activity (
    .watched_clk(clk_rx_a), .watched_reset(rx_a_monitor_reset),
    .clk(clk_control), .reset(reset_control), .stopped(rx_a_stopped));
  clock_activity u_rx_b_activity (
    .watched_clk(clk_rx_b), .watched_reset(rx_b_monitor_reset),
    .clk(clk_control), .reset(reset_control), .stopped(rx_b_stopped));

  tbd_reset_sync u_sdram_monitor_reset (.clk(clk_sdram), .reset_in(global_reset), .reset_out(sdram_monitor_reset));

  clock_activity u_sdram_activity (
    .watched_clk(clk_sdram), .watched_reset(sdram_monitor_reset),
    .clk(clk_control), .reset(reset_control), .stopped(sdram_stopped));

  // Handshake state per domain
  logic [DOMAINS-1:0] domain_asserted, domain_released;
  assign domain_asserted = {seen_tx_b && seen_rx_b, seen_tx_a && seen_rx_a,
                            seen_link, seen_sdram_b, seen_sdram_a, seen_update};
  assign domain_released = {!seen_tx_b && (!seen_rx_b || rx_b_stopped),
                            !seen_tx_a && (!seen_rx_a || rx_a_stopped),
                            !seen_link || link_stopped,
                            !seen_sdram_b || sdram_stopped, !seen_sdram_a || sdram_stopped, !seen_update};

  logic [SIDES-1:0] close_request, side_closed, side_stopped;
  assign side_stopped = {1'b0, 1'b0, 1'b0, rx_b_stopped, rx_a_stopped, 3'b000, 2'b00, {2{sdram_stopped}}, link_stopped, 5'b00000};

  // Link relock
  logic watchdog_seen, link_locked_seen;
  logic relock_reset_request, relock_hold;
  logic [DOMAINS-1:0] holding;

  tbd_bit_sync #(.WIDTH(2)) u_link_status_sync (
    .clk(clk_control), .reset(reset_control),
    .d({watchdog_expired, link_locked}), .q({watchdog_seen, link_locked_seen}));

  link_relock #(.TIMEOUT_CYCLES(int'(LOCK_TIMEOUT))) u_relock (
    .clk(clk_control), .reset(reset_control),
    .request(request_link), .watchdog_expired(watchdog_seen), .link_locked(link_locked_seen),
    .reset_request(relock_reset_request), .hold(relock_hold), .holding(holding[LINK]),
    .eclk_stop, .divider_reset, .relock_pulse(link_relock_pulse));

  // Drain handshake of the SDRAM controllers
  localparam logic [DOMAINS-1:0] DRAIN_MASK = (DOMAINS'(1) << SDRAM_A) | (DOMAINS'(1) << SDRAM_B);

  logic [DOMAINS-1:0] drain_request;
  logic               drained_a_seen, drained_b_seen;

  tbd_bit_sync u_drain_a (.clk(clk_sdram), .reset(reset_sdram_a), .d(drain_request[SDRAM_A]), .q(drain_sdram_a));
  tbd_bit_sync u_drain_b (.clk(clk_sdram), .reset(reset_sdram_b), .d(drain_request[SDRAM_B]), .q(drain_sdram_b));
  tbd_bit_sync #(.WIDTH(2)) u_drained_seen (
    .clk(clk_control), .reset(reset_control), .d({drained_b, drained_a}), .q({drained_b_seen, drained_a_seen}));

  reset_sequencer #(
    .DOMAINS(DOMAINS), .SIDES(SIDES), .CLOSE_MASK(CLOSE_MASK), .SIDE_OWNER(SIDE_OWNER),
    .DRAIN_MASK(DRAIN_MASK), .DRAIN_CYCLES(DRAIN_CYCLES), .HOLD_CYCLES(HOLD_CYCLES)
  ) u_sequencer (
    .clk(clk_control), .reset(reset_control),
    .request({request_eth_b, request_eth_a, relock_reset_request, request_sdram_b, request_sdram_a, request_update}),
    .hold({2'b00, relock_hold, 3'b000}), .holding,
    .side_closed, .side_stopped, .domain_asserted, .domain_released,
    .drained({3'b000, drained_b_seen, drained_a_seen, 1'b0}),
    .close_request, .drain_request, .reset_request);

  // Close levels into the clock of each side, closed while that side is in reset
  tbd_bit_sync #(.WIDTH(5), .RESET_VALUE(5'h1F)) u_close_update (
    .clk(clk_update), .reset(reset_update), .d(close_request[4:0]),
    .q({close_update_eth_b, close_update_eth_a, close_update_sdram_b, close_update_sdram_a, close_update_link}));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_link (
    .clk(link_sclk), .reset(reset_link), .d(close_request[5]), .q(close_link_update));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_sdram_a (
    .clk(clk_sdram), .reset(reset_sdram_a), .d(close_request[6]), .q(close_sdram_a_update));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_sdram_b (
    .clk(clk_sdram), .reset(reset_sdram_b), .d(close_request[7]), .q(close_sdram_b_update));
  tbd_bit_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_close_tx_a (
    .clk(clk_tx), .reset(reset_tx_a), .d({close_request[15], close_request[8]}),
    .q({close_tx_a_control, close_tx_a_update}));
  tbd_bit_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_close_tx_b (
    .clk(clk_tx), .reset(reset_tx_b), .d({close_request[16], close_request[9]}),
    .q({close_tx_b_control, close_tx_b_update}));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_rx_a (
    .clk(clk_rx_a), .reset(reset_rx_a), .d(close_request[13]), .q(close_rx_a_control));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_rx_b (
    .clk(clk_rx_b), .reset(reset_rx_b), .d(close_request[14]), .q(close_rx_b_control));

  assign close_control_update = close_request[10];
  assign close_control_eth_a = close_request[11];
  assign close_control_eth_b = close_request[12];
  assign close_control_sdram_b = close_request[17];

  // Closed state back into the control clock, where the control sides already are
  logic [13:0] close_seen;

  tbd_bit_sync #(.WIDTH(14), .RESET_VALUE(14'h3FFF)) u_close_seen (
    .clk(clk_control), .reset(reset_control),
    .d({close_tx_b_control, close_tx_a_control, close_rx_b_control, close_rx_a_control,
        close_tx_b_update, close_tx_a_update, close_sdram_b_update, close_sdram_a_update,
        close_link_update, close_update_eth_b, close_update_eth_a, close_update_sdram_b,
        close_update_sdram_a, close_update_link}),
    .q(close_seen));

  assign side_closed = {close_request[17], close_seen[13:10], close_request[12:10], close_seen[9:0]};

  // Refresh pause and controller reset of each bus
  // Only bus B's loss is needed in the control clock, for the mask pages
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sdram_monitor #(.GAP_CYCLES(int'(GAP_CYCLES))) u_sdram_a_monitor (
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram_a), .refresh_tick(refresh_tick_a),
    .clk(clk_control), .reset(reset_control), .sdram_in_reset(seen_sdram_a),
    .update_clk(clk_update), .update_reset(reset_update), .lost_pulse(sdram_a_lost), .loss_pulse());
  /* verilator lint_on PINCONNECTEMPTY */

  reset_sdram_monitor #(.GAP_CYCLES(int'(GAP_CYCLES))) u_sdram_b_monitor (
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram_b), .refresh_tick(refresh_tick_b),
    .clk(clk_control), .reset(reset_control), .sdram_in_reset(seen_sdram_b),
    .update_clk(clk_update), .update_reset(reset_update), .lost_pulse(sdram_b_lost),
    .loss_pulse(sdram_b_lost_control));

endmodule
