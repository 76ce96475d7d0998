// Track-before-detect integrator for the LFE5U-85F. The top level holds the
// units of each clock domain and every crossing between domains, so every
// unit below works on one clock. Each crossing FIFO side is closed by the
// reset controller before the domain on its other side is reset.
module tbd_top #(
  parameter int AZ_BITS = 11,
  parameter int RANGE_BITS = 10,
  parameter bit GOLDEN = 1'b1,
  parameter int CONTROL_HZ = 50_000_000,
  parameter int PHY_RESET_CYCLES = CONTROL_HZ / 100,
  parameter int BOOT_TIMEOUT_S = 120
) (
  input  logic        clk25,

  // Video link and antenna
  input  logic        link_clk,
  input  logic [1:0]  link_data,
  input  logic        acp,
  input  logic        arp,

  // Ethernet port A
  output logic        eth_a_txc,
  output logic        eth_a_tx_ctl,
  output logic [3:0]  eth_a_txd,
  input  logic        eth_a_rxc,
  input  logic        eth_a_rx_ctl,
  input  logic [3:0]  eth_a_rxd,
  output logic        eth_a_mdc,
  inout  wire         eth_a_mdio,
  output logic        eth_a_phy_reset_n,
  input  logic        eth_a_phy_int_n,

  // Ethernet port B
  output logic        eth_b_txc,
  output logic        eth_b_tx_ctl,
  output logic [3:0]  eth_b_txd,
  input  logic        eth_b_rxc,
  input  logic        eth_b_rx_ctl,
  input  logic [3:0]  eth_b_rxd,
  output logic        eth_b_mdc,
  inout  wire         eth_b_mdio,
  output logic        eth_b_phy_reset_n,
  input  logic        eth_b_phy_int_n,

  // SDRAM A, score planes
  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  // SDRAM B, backpointers and clutter map
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  // Boot flash and reconfiguration
  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_dq,
  output logic        programn_out
);

  import tbd_pkg::*;

  // Unused FIFO levels and handshake outputs are left open on purpose
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int ADDRESS_BITS = 27;
  localparam int WORDS_BITS = 15;
  localparam int CLIENTS_A = 2;
  localparam int CLIENTS_B = 5;
  // Bus B's controller also serves the two mask clients of the control-side
  // crossing, after the update-side ones, and takes a power of two
  localparam int CLIENTS_B_CONTROL = 2;
  localparam int CLIENTS_B_ALL = 1 << $clog2(CLIENTS_B + CLIENTS_B_CONTROL);

  // Clocks and resets
  logic clk_update, clk_sdram, clk_tx, clk_control, clk_rx_a, clk_rx_b, link_sclk;
  logic pll_locked;
  logic reset_update, reset_sdram_a, reset_sdram_b, reset_link;
  logic reset_tx_a, reset_tx_b, reset_rx_a, reset_rx_b, reset_control;
  logic eclk_stop, divider_reset;

  // Close levels, each in the clock of the side it closes
  logic close_update_link, close_update_sdram_a, close_update_sdram_b;
  logic close_update_eth_a, close_update_eth_b;
  logic close_link_update, close_sdram_a_update, close_sdram_b_update;
  logic close_tx_a_update, close_tx_b_update;
  logic close_control_update, close_control_eth_a, close_control_eth_b;
  logic close_rx_a_control, close_rx_b_control, close_tx_a_control, close_tx_b_control;
  logic close_control_sdram_b;

  logic request_update, request_sdram_a, request_sdram_b, request_link, request_eth_a, request_eth_b;
  logic watchdog_expired, link_locked;
  logic refresh_tick_a, refresh_tick_b;
  logic drain_sdram_a, drain_sdram_b, drained_a, drained_b;
  logic sdram_a_lost, sdram_b_lost, sdram_b_lost_control;
  logic link_relock_pulse;

  clock_reset #(.CONTROL_HZ(CONTROL_HZ)) u_clock_reset (
    .clk25,
    .clk_update, .clk_sdram, .clk_tx, .clk_control, .pll_locked,
    .link_sclk, .clk_rx_a, .clk_rx_b,
    .request_update, .request_sdram_a, .request_sdram_b, .request_link, .request_eth_a, .request_eth_b,
    .watchdog_expired, .link_locked, .refresh_tick_a, .refresh_tick_b, .drained_a, .drained_b,
    .reset_update, .reset_sdram_a, .reset_sdram_b, .reset_link,
    .reset_tx_a, .reset_tx_b, .reset_rx_a, .reset_rx_b, .reset_control,
    .drain_sdram_a, .drain_sdram_b,
    .eclk_stop, .divider_reset,
    .close_update_link, .close_update_sdram_a, .close_update_sdram_b, .close_update_eth_a, .close_update_eth_b,
    .close_link_update, .close_sdram_a_update, .close_sdram_b_update, .close_tx_a_update, .close_tx_b_update,
    .close_control_update, .close_control_eth_a, .close_control_eth_b,
    .close_rx_a_control, .close_rx_b_control, .close_tx_a_control, .close_tx_b_control,
    .close_control_sdram_b,
    .sdram_a_lost, .sdram_b_lost, .sdram_b_lost_control, .link_relock_pulse);

  // Each unit of the update domain takes its own registered copy of the
  // reset, because one net to every flop of the domain is routed on general
  // wires and its rip-ups set the route time. Every copy is set with
  // reset_update and released on the next edge, so the units still leave
  // reset together. The lane array takes reset_update and makes one copy for
  // each lane itself. Yosys merges the copies unless they are kept.
  logic reset_binner, reset_sequencer, reset_normalizer, reset_lanes, reset_extractor, reset_tee;
  logic reset_crossing_a, reset_crossing_b, reset_counters;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_binner <= 1'b1;
    else reset_binner <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_sequencer <= 1'b1;
    else reset_sequencer <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_normalizer <= 1'b1;
    else reset_normalizer <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_lanes <= 1'b1;
    else reset_lanes <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_extractor <= 1'b1;
    else reset_extractor <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_tee <= 1'b1;
    else reset_tee <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_crossing_a <= 1'b1;
    else reset_crossing_a <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_crossing_b <= 1'b1;
    else reset_crossing_b <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_counters <= 1'b1;
    else reset_counters <= 1'b0;

  // Close copies in the update clock, one per destination unit, so that no
  // close net crosses the die to several units. Each starts closed like its
  // level and is kept from merging with the others.
  logic close_link_binner;
  logic close_sdram_a_crossing, close_sdram_a_lanes, close_sdram_b_crossing, close_sdram_b_slices;
  logic close_sdram_b_normalizer, close_sdram_b_mask;
  logic close_eth_a_tee, close_eth_b_tee;

  (* keep *) always_ff @(posedge clk_update or posedge reset_binner)
    if (reset_binner) close_link_binner <= 1'b1;
    else close_link_binner <= close_update_link;

  (* keep *) always_ff @(posedge clk_update or posedge reset_crossing_a)
    if (reset_crossing_a) close_sdram_a_crossing <= 1'b1;
    else close_sdram_a_crossing <= close_update_sdram_a;

  (* keep *) always_ff @(posedge clk_update or posedge reset_lanes)
    if (reset_lanes) close_sdram_a_lanes <= 1'b1;
    else close_sdram_a_lanes <= close_update_sdram_a;

  (* keep *) always_ff @(posedge clk_update or posedge reset_crossing_b)
    if (reset_crossing_b) close_sdram_b_crossing <= 1'b1;
    else close_sdram_b_crossing <= close_update_sdram_b;

  (* keep *) always_ff @(posedge clk_update or posedge reset_crossing_b)
    if (reset_crossing_b) close_sdram_b_slices <= 1'b1;
    else close_sdram_b_slices <= close_update_sdram_b;

  (* keep *) always_ff @(posedge clk_update or posedge reset_normalizer)
    if (reset_normalizer) close_sdram_b_normalizer <= 1'b1;
    else close_sdram_b_normalizer <= close_update_sdram_b;

  (* keep *) always_ff @(posedge clk_update or posedge reset_normalizer)
    if (reset_normalizer) close_sdram_b_mask <= 1'b1;
    else close_sdram_b_mask <= close_update_sdram_b;

  (* keep *) always_ff @(posedge clk_update or posedge reset_tee)
    if (reset_tee) close_eth_a_tee <= 1'b1;
    else close_eth_a_tee <= close_update_eth_a;

  (* keep *) always_ff @(posedge clk_update or posedge reset_tee)
    if (reset_tee) close_eth_b_tee <= 1'b1;
    else close_eth_b_tee <= close_update_eth_b;

  // Loss pulses of the SDRAM buses, copied for the sequencer
  logic sdram_a_lost_sequencer, sdram_b_lost_sequencer;

  (* keep *) always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) {sdram_a_lost_sequencer, sdram_b_lost_sequencer} <= '0;
    else {sdram_a_lost_sequencer, sdram_b_lost_sequencer} <= {sdram_a_lost, sdram_b_lost};

  // Video link
  logic        link_sample_valid, link_sample_ready, link_sample_first, link_sample_last;
  logic [15:0] link_sample_data;
  logic        link_crc_error_pulse;

  link_receiver #(.EYE_DWELL_WORDS(tbd_pkg::link_eye_dwell_words(1 << RANGE_BITS))) u_link (
    .link_clk, .link_data,
    .eclk_stop, .divider_reset,
    .sclk(link_sclk), .reset(reset_link),
    .sample_valid(link_sample_valid), .sample_ready(link_sample_ready),
    .sample_data(link_sample_data), .sample_first(link_sample_first), .sample_last(link_sample_last),
    .locked(link_locked), .crc_error_pulse(link_crc_error_pulse),
    .eye_trained(), .eye_narrow(), .eye_tap(), .eye_width());

  logic        sweep_valid, sweep_ready, sweep_first, sweep_last;
  logic [15:0] sweep_data;
  logic        sweep_fifo_valid, sweep_fifo_ready;
  logic [17:0] sweep_fifo_data;

  tbd_async_fifo #(.WIDTH(18), .DEPTH_LOG2(9)) u_sweep_fifo (
    .write_clk(link_sclk), .write_reset(reset_link), .write_close(close_link_update),
    .write_valid(link_sample_valid), .write_ready(link_sample_ready), .write_ready_copy(),
    .write_data({link_sample_first, link_sample_last, link_sample_data}), .write_free(),
    .read_clk(clk_update), .read_reset(reset_binner), .read_close(close_link_binner),
    .read_valid(sweep_fifo_valid), .read_ready(sweep_fifo_ready),
    .read_data(sweep_fifo_data), .read_count());

  // The block RAM's clock-to-out leaves too little of the cycle for the
  // binner, so its words are registered once more. Words held here are
  // dropped with the FIFO's own when the link side closes.
  tbd_register_slice #(.WIDTH(18)) u_sweep_slice (
    .clk(clk_update), .reset(reset_binner), .clear(close_link_binner),
    .in_valid(sweep_fifo_valid), .in_ready(sweep_fifo_ready), .in_ready_copy(), .in_data(sweep_fifo_data),
    .out_valid(sweep_valid), .out_ready(sweep_ready), .out_data({sweep_first, sweep_last, sweep_data}));

  // Mask setting and report between the domains
  mask_setting_t mask_setting_control;
  logic [1:0]    mask_loss_count_control;
  mask_report_t  mask_report_control;
  logic          mask_north;

  // Antenna
  antenna_state_t antenna_control, antenna_update;
  logic           antenna_update_valid, azimuth_unlock_pulse;
  logic           antenna_send, antenna_send_ready;
  antenna_state_t antenna_sent;
  logic           antenna_sent_valid;

  antenna_sync #(.AZ_BITS(AZ_BITS)) u_antenna (
    .clk(clk_control), .reset(reset_control),
    .acp, .arp,
    .mask_setting(mask_setting_control), .mask_loss_count(mask_loss_count_control),
    .state(antenna_control), .changed(), .north(mask_north), .unlock_pulse(azimuth_unlock_pulse));

  // The state is sent whenever it differs from the last word sent, so a
  // loss count or setting that changes while a transfer is in flight goes
  // out after it. A close of the update side forgets the last word, so the
  // state is sent again once the update domain returns from reset.
  always_ff @(posedge clk_control or posedge reset_control)
    if (reset_control) begin
      antenna_sent_valid <= 1'b0;
      antenna_sent <= '0;
    end else if (close_control_update) begin
      antenna_sent_valid <= 1'b0;
    end else if (antenna_send && antenna_send_ready) begin
      antenna_sent_valid <= 1'b1;
      antenna_sent <= antenna_control;
    end

  assign antenna_send = !antenna_sent_valid || antenna_control != antenna_sent;

  tbd_bus_sync #(.WIDTH($bits(antenna_state_t))) u_antenna_sync (
    .source_clk(clk_control), .source_reset(reset_control || close_control_update),
    .source_valid(antenna_send), .source_ready(antenna_send_ready),
    .source_data(antenna_control),
    .target_clk(clk_update), .target_reset(reset_update),
    .target_valid(antenna_update_valid), .target_data(antenna_update));

  // The unlock leaves the antenna crossing from a flop of its own, and only
  // the sequencer takes it. The extractor gets it from the sequencer, in
  // order with the row starts.
  logic azimuth_unlock, azimuth_unlock_sequencer;

  always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) azimuth_unlock <= 1'b0;
    else azimuth_unlock <= antenna_update_valid && !antenna_update.locked;

  (* keep *) always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) azimuth_unlock_sequencer <= 1'b0;
    else azimuth_unlock_sequencer <= azimuth_unlock;

  // Loss count last received with the antenna state, one copy for each unit
  // that compares it
  logic [1:0] loss_count_sequencer, loss_count_normalizer;

  (* keep *) always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) loss_count_sequencer <= '0;
    else loss_count_sequencer <= antenna_update.loss_count;

  (* keep *) always_ff @(posedge clk_update or posedge reset_normalizer)
    if (reset_normalizer) loss_count_normalizer <= '0;
    else loss_count_normalizer <= antenna_update.loss_count;

  // Configuration into the update domain
  update_config_t config_control, config_update;
  logic           config_update_valid;

  tbd_bus_sync #(.WIDTH($bits(update_config_t))) u_config_sync (
    .source_clk(clk_control), .source_reset(reset_control || close_control_update),
    .source_valid(1'b1), .source_ready(), .source_data(config_control),
    .target_clk(clk_update), .target_reset(reset_update),
    .target_valid(config_update_valid), .target_data(config_update));

  update_config_t config_row;
  always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) config_row <= '{integrate: 1'b1, alpha: DEFAULT_ALPHA, zbias: DEFAULT_ZBIAS,
                                      zclip: DEFAULT_ZCLIP, clutter_shift: DEFAULT_CLUTTER_SHIFT,
                                      threshold: DEFAULT_THRESHOLD, video_shift: DEFAULT_VIDEO_SHIFT,
                                      link_watchdog: DEFAULT_LINK_WATCHDOG};
    else if (config_update_valid) config_row <= config_update;

  // Each unit gets its own copy of the fields it uses
  logic        integrate_sequencer;
  logic [23:0] link_watchdog_binner;
  logic [15:0] zbias_normalizer, zclip_normalizer;
  logic [2:0]  clutter_shift_normalizer;
  logic [7:0]  alpha_lanes;
  logic [15:0] threshold_extractor;
  logic [3:0]  video_shift_extractor;

  (* keep *) always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) integrate_sequencer <= 1'b1;
    else integrate_sequencer <= config_row.integrate;

  (* keep *) always_ff @(posedge clk_update or posedge reset_binner)
    if (reset_binner) link_watchdog_binner <= DEFAULT_LINK_WATCHDOG;
    else link_watchdog_binner <= config_row.link_watchdog;

  (* keep *) always_ff @(posedge clk_update or posedge reset_normalizer)
    if (reset_normalizer) {zbias_normalizer, zclip_normalizer, clutter_shift_normalizer}
                        <= {DEFAULT_ZBIAS, DEFAULT_ZCLIP, DEFAULT_CLUTTER_SHIFT};
    else {zbias_normalizer, zclip_normalizer, clutter_shift_normalizer}
           <= {config_row.zbias, config_row.zclip, config_row.clutter_shift};

  (* keep *) always_ff @(posedge clk_update or posedge reset_lanes)
    if (reset_lanes) alpha_lanes <= DEFAULT_ALPHA;
    else alpha_lanes <= config_row.alpha;

  (* keep *) always_ff @(posedge clk_update or posedge reset_extractor)
    if (reset_extractor) {threshold_extractor, video_shift_extractor} <= {DEFAULT_THRESHOLD, DEFAULT_VIDEO_SHIFT};
    else {threshold_extractor, video_shift_extractor} <= {config_row.threshold, config_row.video_shift};

  // SDRAM clients in the update domain. Each client uses only one
  // direction, so the other direction's handshake is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS_A-1:0]                   a_command_valid, a_command_ready, a_command_write;
  logic [CLIENTS_A-1:0][ADDRESS_BITS-1:0] a_command_address;
  logic [CLIENTS_A-1:0][WORDS_BITS-1:0]   a_command_words;
  logic [CLIENTS_A-1:0]                   a_write_valid, a_write_ready, a_read_valid, a_read_ready, a_done;
  logic [CLIENTS_A-1:0][31:0]             a_write_data, a_read_data;

  logic [CLIENTS_B-1:0]                   b_command_valid, b_command_ready, b_command_write;
  logic [CLIENTS_B-1:0][ADDRESS_BITS-1:0] b_command_address;
  logic [CLIENTS_B-1:0][WORDS_BITS-1:0]   b_command_words;
  logic [CLIENTS_B-1:0]                   b_write_valid, b_write_ready, b_read_valid, b_read_ready, b_done;
  logic [CLIENTS_B-1:0][31:0]             b_write_data, b_read_data;

  // The same streams at the crossings
  logic [CLIENTS_A-1:0]                   ax_write_valid, ax_write_ready, ax_read_valid, ax_read_ready;
  logic [CLIENTS_A-1:0][31:0]             ax_write_data, ax_read_data;
  logic [CLIENTS_B-1:0]                   bx_write_valid, bx_write_ready, bx_read_valid, bx_read_ready;
  logic [CLIENTS_B-1:0][31:0]             bx_write_data, bx_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Data slices between the crossings and their clients, which sit far
  // apart on the die. The lane load and the clutter and mask reads have
  // their slices inside their clients, whose ready is logic.
  sdram_client_slices #(.CLIENTS(CLIENTS_A), .READS(2'b00), .WRITES(2'b10)) u_slices_a (
    .clk(clk_update), .reset(reset_crossing_a), .close(1'b0),
    .write_valid(a_write_valid), .write_ready(a_write_ready), .write_data(a_write_data),
    .read_valid(a_read_valid), .read_ready(a_read_ready), .read_data(a_read_data),
    .crossing_write_valid(ax_write_valid), .crossing_write_ready(ax_write_ready),
    .crossing_write_data(ax_write_data), .crossing_read_valid(ax_read_valid),
    .crossing_read_ready(ax_read_ready), .crossing_read_data(ax_read_data));

  sdram_client_slices #(.CLIENTS(CLIENTS_B), .READS(5'b01000), .WRITES(5'b00101)) u_slices_b (
    .clk(clk_update), .reset(reset_crossing_b), .close(close_sdram_b_slices),
    .write_valid(b_write_valid), .write_ready(b_write_ready), .write_data(b_write_data),
    .read_valid(b_read_valid), .read_ready(b_read_ready), .read_data(b_read_data),
    .crossing_write_valid(bx_write_valid), .crossing_write_ready(bx_write_ready),
    .crossing_write_data(bx_write_data), .crossing_read_valid(bx_read_valid),
    .crossing_read_ready(bx_read_ready), .crossing_read_data(bx_read_data));

  // Binner
  logic        row_closed, row_good;
  logic [15:0] row_rotation;
  logic [10:0] row_azimuth;
  mask_setting_t row_mask;
  logic [1:0]  row_loss_count;
  logic        x_valid, x_ready, x_last;
  logic [15:0] x_data;
  logic        binned_valid, binned_ready, binned_last;
  logic [15:0] binned_data;
  logic        sweeps_good_pulse, sweeps_extra_pulse;

  sweep_binner #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) u_binner (
    .clk(clk_update), .reset(reset_binner),
    .sweep_valid, .sweep_ready, .sweep_data, .sweep_first, .sweep_last,
    .antenna_valid(antenna_update_valid), .antenna(antenna_update),
    .link_watchdog(link_watchdog_binner), .watchdog_expired,
    .row_closed, .row_rotation, .row_azimuth, .row_good, .row_mask, .row_loss_count,
    .x_valid(binned_valid), .x_ready(binned_ready), .x_data(binned_data), .x_last(binned_last),
    .sweeps_good_pulse, .sweeps_extra_pulse);

  // Closed rows, copied twice on the way to the sequencer. With one copy the
  // placer kept the flop by the binner and the sequencer's slot logic sat
  // at the far end of the wire.
  logic        row_closed_carry, row_good_carry;
  logic [15:0] row_rotation_carry;
  logic [10:0] row_azimuth_carry;
  mask_setting_t row_mask_carry, row_mask_sequencer;
  logic [1:0]  row_loss_count_carry, row_loss_count_sequencer;
  logic        row_closed_sequencer, row_good_sequencer;
  logic [15:0] row_rotation_sequencer;
  logic [10:0] row_azimuth_sequencer;

  (* keep *) always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) begin
      {row_closed_carry, row_closed_sequencer} <= '0;
      {row_good_carry, row_rotation_carry, row_azimuth_carry} <= '0;
      {row_good_sequencer, row_rotation_sequencer, row_azimuth_sequencer} <= '0;
      {row_mask_carry, row_loss_count_carry, row_mask_sequencer, row_loss_count_sequencer} <= '0;
    end else begin
      {row_closed_carry, row_closed_sequencer} <= {row_closed, row_closed_carry};
      {row_good_carry, row_rotation_carry, row_azimuth_carry} <= {row_good, row_rotation, row_azimuth};
      {row_good_sequencer, row_rotation_sequencer, row_azimuth_sequencer}
        <= {row_good_carry, row_rotation_carry, row_azimuth_carry};
      {row_mask_carry, row_loss_count_carry} <= {row_mask, row_loss_count};
      {row_mask_sequencer, row_loss_count_sequencer} <= {row_mask_carry, row_loss_count_carry};
    end

  // The binner sits by the link on the left and the normalizer by SDRAM B,
  // so the streams between units are registered on the way
  tbd_register_slice #(.WIDTH(17)) u_x_slice (
    .clk(clk_update), .reset(reset_binner), .clear(1'b0),
    .in_valid(binned_valid), .in_ready(binned_ready), .in_ready_copy(), .in_data({binned_last, binned_data}),
    .out_valid(x_valid), .out_ready(x_ready), .out_data({x_last, x_data}));

  // Row sequencer
  logic                  normalize_start, normalize_seed, normalize_update, normalize_done;
  logic [AZ_BITS-1:0]    normalize_azimuth;
  mask_setting_t         normalize_mask;
  logic [1:0]            normalize_loss_count;
  logic                  mask_finished;
  mask_report_t          mask_report_update;
  logic                  lanes_start, lanes_shift, lanes_busy, lanes_done, lanes_error;
  logic [4:0]            lanes_window_valid;
  logic                  extract_row_start, extract_row_valid, extract_unlock;
  logic [15:0]           extract_row_rotation;
  logic [AZ_BITS-1:0]    extract_row_azimuth;
  logic [1:0]            extract_row_pointer_slot;
  logic [4:0]            extract_row_window;
  logic                  tag_query_valid, tag_answer_valid, tag_answer_match;
  logic [AZ_BITS-1:0]    tag_query_azimuth;
  logic [1:0]            tag_query_slot;
  logic [7:0]            tag_query_rotation;
  logic                  rows_valid_pulse, rows_invalid_pulse, rows_overrun_pulse, tag_clears_pulse;
  logic [31:0]           lane_busy_cycles, row_period_cycles;

  // Pulses into the sequencer leave their source from a flop here, and the
  // sequencer takes each into a flop of its own before any logic
  logic                  prefetch_word_taken, score_done_source, pointer_done_source, clutter_done_source;
  logic                  clutter_issued_source;
  logic                  lanes_load_taken;
  logic                  tag_query_source;
  logic [AZ_BITS-1:0]    tag_query_azimuth_source;
  logic [1:0]            tag_query_slot_source;
  logic [7:0]            tag_query_rotation_source;

  (* keep *) always_ff @(posedge clk_update or posedge reset_lanes)
    if (reset_lanes) prefetch_word_taken <= 1'b0;
    else prefetch_word_taken <= lanes_load_taken;

  (* keep *) always_ff @(posedge clk_update or posedge reset_crossing_a)
    if (reset_crossing_a) score_done_source <= 1'b0;
    else score_done_source <= a_done[1];

  (* keep *) always_ff @(posedge clk_update or posedge reset_crossing_b)
    if (reset_crossing_b) {pointer_done_source, clutter_done_source, clutter_issued_source} <= '0;
    else {pointer_done_source, clutter_done_source, clutter_issued_source}
           <= {b_done[0], b_done[2], b_command_valid[2] && b_command_ready[2]};

  always_ff @(posedge clk_update or posedge reset_extractor)
    if (reset_extractor) begin
      tag_query_source <= 1'b0;
      {tag_query_azimuth_source, tag_query_slot_source, tag_query_rotation_source} <= '0;
    end else begin
      tag_query_source <= tag_query_valid;
      {tag_query_azimuth_source, tag_query_slot_source, tag_query_rotation_source}
        <= {tag_query_azimuth, tag_query_slot, tag_query_rotation};
    end

  row_sequencer #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) u_sequencer (
    .clk(clk_update), .reset(reset_sequencer),
    .integrate(integrate_sequencer),
    .row_closed(row_closed_sequencer), .row_rotation(row_rotation_sequencer),
    .row_azimuth(row_azimuth_sequencer), .row_good(row_good_sequencer),
    .row_mask(row_mask_sequencer), .row_loss_count(row_loss_count_sequencer),
    .azimuth_unlock(azimuth_unlock_sequencer),
    .sdram_a_lost(sdram_a_lost_sequencer), .sdram_b_lost(sdram_b_lost_sequencer),
    .normalize_start, .normalize_azimuth, .normalize_seed, .normalize_update,
    .normalize_mask, .normalize_loss_count, .normalize_done,
    .clutter_issued(clutter_issued_source), .clutter_done(clutter_done_source), .mask_finished,
    .loss_count(loss_count_sequencer), .mask_report(mask_report_update),
    .lanes_start, .lanes_shift, .lanes_window_valid, .lanes_busy, .lanes_done, .lanes_error,
    .prefetch_command_valid(a_command_valid[0]), .prefetch_command_ready(a_command_ready[0]),
    .prefetch_command_address(a_command_address[0]), .prefetch_command_words(a_command_words[0]),
    .prefetch_read_count_valid(prefetch_word_taken),
    .score_command_valid(a_command_valid[1]), .score_command_ready(a_command_ready[1]),
    .score_command_address(a_command_address[1]), .score_command_words(a_command_words[1]),
    .score_done(score_done_source),
    .pointer_command_valid(b_command_valid[0]), .pointer_command_ready(b_command_ready[0]),
    .pointer_command_address(b_command_address[0]), .pointer_command_words(b_command_words[0]),
    .pointer_done(pointer_done_source),
    .extract_row_start, .extract_row_valid, .extract_row_rotation, .extract_row_azimuth, .extract_row_pointer_slot,
    .extract_row_window, .extract_unlock,
    .tag_query_valid(tag_query_source), .tag_query_azimuth(tag_query_azimuth_source),
    .tag_query_slot(tag_query_slot_source), .tag_query_rotation(tag_query_rotation_source),
    .tag_answer_valid, .tag_answer_match,
    .rows_valid_pulse, .rows_invalid_pulse, .rows_overrun_pulse, .tag_clears_pulse,
    .lane_busy_cycles, .row_period_cycles);

  assign a_command_write[0] = 1'b0;
  assign a_command_write[1] = 1'b1;
  assign b_command_write[0] = 1'b1;
  assign a_write_valid[0] = 1'b0;
  assign a_write_data[0] = '0;
  assign b_write_valid[1] = 1'b0;
  assign b_write_data[1] = '0;
  assign b_write_valid[3] = 1'b0;
  assign b_write_data[3] = '0;
  assign b_write_valid[4] = 1'b0;
  assign b_write_data[4] = '0;
  assign a_read_ready[1] = 1'b1;
  assign b_read_ready[0] = 1'b1;
  assign b_read_ready[2] = 1'b1;

  // Sequencer outputs, each taken into a flop at its destination
  logic                  normalize_start_copy, normalize_seed_copy, normalize_update_copy;
  logic [AZ_BITS-1:0]    normalize_azimuth_copy;
  mask_setting_t         normalize_mask_copy;
  logic [1:0]            normalize_loss_count_copy;
  logic                  lanes_start_copy, lanes_shift_copy;
  logic [4:0]            lanes_window_valid_copy;
  logic                  extract_row_start_copy, extract_row_valid_copy, extract_unlock_copy;
  logic [15:0]           extract_row_rotation_copy;
  logic [AZ_BITS-1:0]    extract_row_azimuth_copy;
  logic [1:0]            extract_row_pointer_slot_copy;
  logic [4:0]            extract_row_window_copy;
  logic                  tag_answer_valid_copy, tag_answer_match_copy;

  always_ff @(posedge clk_update or posedge reset_normalizer)
    if (reset_normalizer) begin
      normalize_start_copy <= 1'b0;
      {normalize_azimuth_copy, normalize_seed_copy, normalize_update_copy} <= '0;
      {normalize_mask_copy, normalize_loss_count_copy} <= '0;
    end else begin
      normalize_start_copy <= normalize_start;
      {normalize_azimuth_copy, normalize_seed_copy, normalize_update_copy}
        <= {normalize_azimuth, normalize_seed, normalize_update};
      {normalize_mask_copy, normalize_loss_count_copy} <= {normalize_mask, normalize_loss_count};
    end

  always_ff @(posedge clk_update or posedge reset_lanes)
    if (reset_lanes) {lanes_start_copy, lanes_shift_copy, lanes_window_valid_copy} <= '0;
    else {lanes_start_copy, lanes_shift_copy, lanes_window_valid_copy} <= {lanes_start, lanes_shift, lanes_window_valid};

  // The unlock and the row starts share one stage, so the extractor sees them
  // in the order the sequencer gave
  always_ff @(posedge clk_update or posedge reset_extractor)
    if (reset_extractor) begin
      {extract_row_start_copy, extract_unlock_copy, tag_answer_valid_copy} <= '0;
      {extract_row_valid_copy, extract_row_rotation_copy, extract_row_azimuth_copy,
       extract_row_pointer_slot_copy, extract_row_window_copy, tag_answer_match_copy} <= '0;
    end else begin
      {extract_row_start_copy, extract_unlock_copy, tag_answer_valid_copy}
        <= {extract_row_start, extract_unlock, tag_answer_valid};
      {extract_row_valid_copy, extract_row_rotation_copy, extract_row_azimuth_copy,
       extract_row_pointer_slot_copy, extract_row_window_copy, tag_answer_match_copy}
        <= {extract_row_valid, extract_row_rotation, extract_row_azimuth,
            extract_row_pointer_slot, extract_row_window, tag_answer_match};
    end

  // Normalizer
  logic        z_valid, z_last, normalized_valid, normalized_last, normalized_done;
  logic [15:0] z_data, normalized_data;
  logic        normalized_mask_finished;

  clutter_normalizer #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) u_normalizer (
    .clk(clk_update), .reset(reset_normalizer),
    .start(normalize_start_copy), .azimuth(normalize_azimuth_copy), .seed(normalize_seed_copy),
    .update(normalize_update_copy), .done(normalized_done),
    .zbias(zbias_normalizer), .zclip(zclip_normalizer), .clutter_shift(clutter_shift_normalizer),
    .mask_setting(normalize_mask_copy), .mask_loss_count(normalize_loss_count_copy),
    .loss_count(loss_count_normalizer), .mask_finished(normalized_mask_finished),
    .x_valid, .x_ready, .x_data, .x_last,
    .read_command_valid(b_command_valid[1]), .read_command_ready(b_command_ready[1]),
    .read_command_address(b_command_address[1]), .read_command_words(b_command_words[1]),
    .read_valid(b_read_valid[1]), .read_ready(b_read_ready[1]), .read_data(b_read_data[1]),
    .read_close(close_sdram_b_normalizer),
    .write_command_valid(b_command_valid[2]), .write_command_ready(b_command_ready[2]),
    .write_command_address(b_command_address[2]), .write_command_words(b_command_words[2]),
    .write_valid(b_write_valid[2]), .write_ready(b_write_ready[2]), .write_data(b_write_data[2]),
    .mask_command_valid(b_command_valid[4]), .mask_command_ready(b_command_ready[4]),
    .mask_command_address(b_command_address[4]), .mask_command_words(b_command_words[4]),
    .mask_read_valid(b_read_valid[4]), .mask_read_ready(b_read_ready[4]), .mask_read_data(b_read_data[4]),
    .mask_read_close(close_sdram_b_mask),
    .z_valid(normalized_valid), .z_data(normalized_data), .z_last(normalized_last));

  // Done is delayed with the z stream, so the lanes never start a row
  // before its last z value is in their buffer. The end of the mask read
  // takes the same stage, so the sequencer sees it no later than done.
  always_ff @(posedge clk_update or posedge reset_normalizer)
    if (reset_normalizer) begin
      z_valid <= 1'b0;
      z_last <= 1'b0;
      z_data <= '0;
      normalize_done <= 1'b0;
      mask_finished <= 1'b0;
    end else begin
      z_valid <= normalized_valid;
      z_last <= normalized_last;
      z_data <= normalized_data;
      normalize_done <= normalized_done;
      mask_finished <= normalized_mask_finished;
    end

  assign b_command_write[1] = 1'b0;
  assign b_command_write[2] = 1'b1;
  assign b_command_write[4] = 1'b0;

  // Mask report into the control domain. It is sent again whenever it
  // differs from the last word sent, and once after every update reset so
  // that the control domain sees the report restart at 0.
  mask_report_t mask_report_sent;
  logic         mask_report_fresh, mask_report_send, mask_report_ready;

  assign mask_report_send = mask_report_fresh || mask_report_update != mask_report_sent;

  always_ff @(posedge clk_update or posedge reset_sequencer)
    if (reset_sequencer) begin
      mask_report_sent <= '0;
      mask_report_fresh <= 1'b1;
    end else if (mask_report_send && mask_report_ready) begin
      mask_report_sent <= mask_report_update;
      mask_report_fresh <= 1'b0;
    end

  tbd_bus_sync #(.WIDTH($bits(mask_report_t))) u_mask_report_sync (
    .source_clk(clk_update), .source_reset(reset_sequencer),
    .source_valid(mask_report_send), .source_ready(mask_report_ready), .source_data(mask_report_update),
    .target_clk(clk_control), .target_reset(reset_control),
    .target_valid(), .target_data(mask_report_control));

  // Lanes
  logic                  best_valid, lane_best_valid;
  logic [RANGE_BITS-1:0] best_range, lane_best_range;
  logic [15:0]           best_score, lane_best_score;
  logic [3:0]            best_hypothesis, lane_best_hypothesis;
  logic [7:0]            best_pointer, lane_best_pointer;

  lane_array #(.RANGE_BITS(RANGE_BITS)) u_lanes (
    .clk(clk_update), .reset(reset_update),
    .alpha(alpha_lanes),
    .row_start(lanes_start_copy), .window_shift(lanes_shift_copy), .window_valid(lanes_window_valid_copy),
    .row_busy(lanes_busy), .row_done(lanes_done), .row_error(lanes_error),
    .z_valid, .z_data, .z_last,
    .load_valid(a_read_valid[0]), .load_ready(a_read_ready[0]), .load_data(a_read_data[0]),
    .load_close(close_sdram_a_lanes), .load_taken(lanes_load_taken),
    .score_valid(a_write_valid[1]), .score_ready(a_write_ready[1]), .score_data(a_write_data[1]),
    .pointer_valid(b_write_valid[0]), .pointer_ready(b_write_ready[0]), .pointer_data(b_write_data[0]),
    .best_valid(lane_best_valid), .best_range(lane_best_range), .best_score(lane_best_score),
    .best_hypothesis(lane_best_hypothesis), .best_pointer(lane_best_pointer));

  always_ff @(posedge clk_update or posedge reset_extractor)
    if (reset_extractor) begin
      best_valid <= 1'b0;
      {best_range, best_score, best_hypothesis, best_pointer} <= '0;
    end else begin
      best_valid <= lane_best_valid;
      {best_range, best_score, best_hypothesis, best_pointer} <=
        {lane_best_range, lane_best_score, lane_best_hypothesis, lane_best_pointer};
    end

  // Extractor and packet copies for both ports
  logic        packet_valid, packet_ready, packet_last;
  logic [7:0]  packet_data;
  logic [10:0] packet_length;
  logic        detections_pulse, dropped_row_pulse, dropped_queue_pulse, dropped_scan_pulse;

  plot_extractor #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) u_extractor (
    .clk(clk_update), .reset(reset_extractor),
    .threshold(threshold_extractor), .video_shift(video_shift_extractor),
    .azimuth_unlock(extract_unlock_copy),
    .row_start(extract_row_start_copy), .row_valid(extract_row_valid_copy),
    .row_rotation(extract_row_rotation_copy), .row_azimuth(extract_row_azimuth_copy),
    .row_pointer_slot(extract_row_pointer_slot_copy), .row_window(extract_row_window_copy),
    .best_valid, .best_range, .best_score, .best_hypothesis, .best_pointer,
    .read_command_valid(b_command_valid[3]), .read_command_ready(b_command_ready[3]),
    .read_command_address(b_command_address[3]), .read_command_words(b_command_words[3]),
    .read_valid(b_read_valid[3]), .read_ready(b_read_ready[3]), .read_data(b_read_data[3]),
    .tag_query_valid, .tag_query_azimuth, .tag_query_slot, .tag_query_rotation,
    .tag_answer_valid(tag_answer_valid_copy), .tag_answer_match(tag_answer_match_copy),
    .packet_valid, .packet_ready, .packet_data, .packet_last, .packet_length,
    .detections_pulse, .dropped_row_pulse, .dropped_queue_pulse, .dropped_scan_pulse);

  assign b_command_write[3] = 1'b0;

  logic [1:0]       copy_valid, copy_ready, copy_last, copy_dropped_pulse;
  logic [1:0][7:0]  copy_data;
  logic [1:0][12:0] copy_free;
  logic [1:0]       link_up_tee;

  packet_tee u_tee (
    .clk(clk_update), .reset(reset_tee),
    .packet_valid, .packet_ready, .packet_data, .packet_last, .packet_length,
    .copy_open({!close_eth_b_tee, !close_eth_a_tee}), .copy_link(link_up_tee),
    .copy_free, .copy_valid, .copy_ready, .copy_data, .copy_last,
    .copy_dropped_pulse);

  logic [1:0]      payload_valid, payload_ready, payload_last;
  logic [1:0][7:0] payload_data;
  logic [1:0]      fifo_payload_valid, fifo_payload_ready, fifo_payload_last;
  logic [1:0][7:0] fifo_payload_data;

  // Transmit-side closes, one copy for each payload FIFO and one for each
  // payload slice, which also discards the packet head held in its port. The
  // FIFO sits at its blocks and the slice at its port, so a single close flop
  // between them reached the FIFO's issue over the die (116.27 MHz on grade 7
  // seed 4).
  logic close_tx_a_fifo, close_tx_a_slice, close_tx_b_fifo, close_tx_b_slice;

  (* keep *) always_ff @(posedge clk_tx or posedge reset_tx_a)
    if (reset_tx_a) close_tx_a_fifo <= 1'b1;
    else close_tx_a_fifo <= close_tx_a_update;

  (* keep *) always_ff @(posedge clk_tx or posedge reset_tx_a)
    if (reset_tx_a) close_tx_a_slice <= 1'b1;
    else close_tx_a_slice <= close_tx_a_update;

  (* keep *) always_ff @(posedge clk_tx or posedge reset_tx_b)
    if (reset_tx_b) close_tx_b_fifo <= 1'b1;
    else close_tx_b_fifo <= close_tx_b_update;

  (* keep *) always_ff @(posedge clk_tx or posedge reset_tx_b)
    if (reset_tx_b) close_tx_b_slice <= 1'b1;
    else close_tx_b_slice <= close_tx_b_update;

  tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(12), .SPLIT_DECODE(1)) u_payload_fifo_a (
    .write_clk(clk_update), .write_reset(reset_tee), .write_close(close_eth_a_tee),
    .write_valid(copy_valid[0]), .write_ready(copy_ready[0]), .write_ready_copy(), .write_data({copy_last[0], copy_data[0]}),
    .write_free(copy_free[0]),
    .read_clk(clk_tx), .read_reset(reset_tx_a), .read_close(close_tx_a_fifo),
    .read_valid(fifo_payload_valid[0]), .read_ready(fifo_payload_ready[0]),
    .read_data({fifo_payload_last[0], fifo_payload_data[0]}), .read_count());

  tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(12), .SPLIT_DECODE(1)) u_payload_fifo_b (
    .write_clk(clk_update), .write_reset(reset_tee), .write_close(close_eth_b_tee),
    .write_valid(copy_valid[1]), .write_ready(copy_ready[1]), .write_ready_copy(), .write_data({copy_last[1], copy_data[1]}),
    .write_free(copy_free[1]),
    .read_clk(clk_tx), .read_reset(reset_tx_b), .read_close(close_tx_b_fifo),
    .read_valid(fifo_payload_valid[1]), .read_ready(fifo_payload_ready[1]),
    .read_data({fifo_payload_last[1], fifo_payload_data[1]}), .read_count());

  // Each port takes its payload through a slice. The payload FIFO sits at
  // its block RAM, which the placer can put across the die from the port,
  // and the transmitter's ready is logic of its own state, so without the
  // slice the FIFO's pop was a round trip over the die (98.41 MHz on the
  // transmit clock, grade 8 seed 2). The slice drops its word at the read
  // close, on a copy that closes in the same cycle as the FIFO's.
  tbd_register_slice #(.WIDTH(9)) u_payload_slice_a (
    .clk(clk_tx), .reset(reset_tx_a), .clear(close_tx_a_slice),
    .in_valid(fifo_payload_valid[0]), .in_ready(fifo_payload_ready[0]), .in_ready_copy(),
    .in_data({fifo_payload_last[0], fifo_payload_data[0]}),
    .out_valid(payload_valid[0]), .out_ready(payload_ready[0]), .out_data({payload_last[0], payload_data[0]}));

  tbd_register_slice #(.WIDTH(9)) u_payload_slice_b (
    .clk(clk_tx), .reset(reset_tx_b), .clear(close_tx_b_slice),
    .in_valid(fifo_payload_valid[1]), .in_ready(fifo_payload_ready[1]), .in_ready_copy(),
    .in_data({fifo_payload_last[1], fifo_payload_data[1]}),
    .out_valid(payload_valid[1]), .out_ready(payload_ready[1]), .out_data({payload_last[1], payload_data[1]}));

  // SDRAM crossings and controllers
  logic [CLIENTS_A-1:0]                   sa_command_valid, sa_command_ready, sa_command_write;
  logic [CLIENTS_A-1:0][ADDRESS_BITS-1:0] sa_command_address;
  logic [CLIENTS_A-1:0][WORDS_BITS-1:0]   sa_command_words;
  logic [CLIENTS_A-1:0]                   sa_write_valid, sa_write_ready, sa_read_valid, sa_read_ready, sa_done;
  logic [CLIENTS_A-1:0][31:0]             sa_write_data, sa_read_data;
  logic                                   sdram_a_ready;

  sdram_crossing #(.CLIENTS(CLIENTS_A), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_crossing_a (
    .update_clk(clk_update), .update_reset(reset_crossing_a), .update_close(close_sdram_a_crossing),
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram_a), .sdram_close(close_sdram_a_update),
    .command_valid(a_command_valid), .command_ready(a_command_ready), .command_write(a_command_write),
    .command_address(a_command_address), .command_words(a_command_words),
    .write_valid(ax_write_valid), .write_ready(ax_write_ready), .write_data(ax_write_data),
    .read_valid(ax_read_valid), .read_ready(ax_read_ready), .read_data(ax_read_data),
.done(a_done), .room(),
    .sdram_command_valid(sa_command_valid), .sdram_command_ready(sa_command_ready),
    .sdram_command_write(sa_command_write), .sdram_command_address(sa_command_address),
    .sdram_command_words(sa_command_words),
    .sdram_write_valid(sa_write_valid), .sdram_write_ready(sa_write_ready), .sdram_write_data(sa_write_data),
    .sdram_read_valid(sa_read_valid), .sdram_read_ready(sa_read_ready), .sdram_read_data(sa_read_data),
    .sdram_done(sa_done));

  sdram_controller #(.CLIENTS(CLIENTS_A), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_sdram_a (
    .clk(clk_sdram), .reset(reset_sdram_a), .drain(drain_sdram_a), .drained(drained_a),
    .command_valid(sa_command_valid), .command_ready(sa_command_ready), .command_write(sa_command_write),
    .command_address(sa_command_address), .command_words(sa_command_words),
    .write_valid(sa_write_valid), .write_ready(sa_write_ready), .write_data(sa_write_data),
    .read_valid(sa_read_valid), .read_ready(sa_read_ready), .read_data(sa_read_data),
    .done(sa_done), .ready(sdram_a_ready), .refresh_tick(refresh_tick_a),
    .sdram_clk(sdram_a_clk), .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n),
    .sdram_ras_n(sdram_a_ras_n), .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n),
    .sdram_ba(sdram_a_ba), .sdram_addr(sdram_a_addr), .sdram_dqm(sdram_a_dqm), .sdram_dq(sdram_a_dq));

  // The idle controller places and each mask client's other direction are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS_B_ALL-1:0]                   sb_command_valid, sb_command_ready, sb_command_write;
  logic [CLIENTS_B_ALL-1:0][ADDRESS_BITS-1:0] sb_command_address;
  logic [CLIENTS_B_ALL-1:0][WORDS_BITS-1:0]   sb_command_words;
  logic [CLIENTS_B_ALL-1:0]                   sb_write_valid, sb_write_ready, sb_read_valid, sb_read_ready, sb_done;
  logic [CLIENTS_B_ALL-1:0][31:0]             sb_write_data, sb_read_data;
  logic [CLIENTS_B_ALL-1:0]                   sb_write_ready_all, sb_read_valid_all;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                       sdram_b_ready;

  sdram_crossing #(.CLIENTS(CLIENTS_B), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_crossing_b (
    .update_clk(clk_update), .update_reset(reset_crossing_b), .update_close(close_sdram_b_crossing),
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram_b), .sdram_close(close_sdram_b_update),
    .command_valid(b_command_valid), .command_ready(b_command_ready), .command_write(b_command_write),
    .command_address(b_command_address), .command_words(b_command_words),
    .write_valid(bx_write_valid), .write_ready(bx_write_ready), .write_data(bx_write_data),
    .read_valid(bx_read_valid), .read_ready(bx_read_ready), .read_data(bx_read_data),
    .done(b_done), .room(),
    .sdram_command_valid(sb_command_valid[CLIENTS_B-1:0]), .sdram_command_ready(sb_command_ready[CLIENTS_B-1:0]),
    .sdram_command_write(sb_command_write[CLIENTS_B-1:0]),
    .sdram_command_address(sb_command_address[CLIENTS_B-1:0]),
    .sdram_command_words(sb_command_words[CLIENTS_B-1:0]),
    .sdram_write_valid(sb_write_valid[CLIENTS_B-1:0]), .sdram_write_ready(sb_write_ready[CLIENTS_B-1:0]),
    .sdram_write_data(sb_write_data[CLIENTS_B-1:0]),
    .sdram_read_valid(sb_read_valid[CLIENTS_B-1:0]), .sdram_read_ready(sb_read_ready[CLIENTS_B-1:0]),
    .sdram_read_data(sb_read_data[CLIENTS_B-1:0]),
    .sdram_done(sb_done[CLIENTS_B-1:0]));

  // Mask load and read-back cross from the control clock in a crossing of
  // their own. Its SDRAM side never closes, because the control domain is
  // reset only together with every other domain. Its control side is closed
  // before an SDRAM B reset like the update side, through a copy beside it.
  localparam int MASK_CLIENT = CLIENTS_B;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS_B_CONTROL-1:0]                   mask_command_valid, mask_command_ready, mask_command_write;
  logic [CLIENTS_B_CONTROL-1:0][ADDRESS_BITS-1:0] mask_command_address;
  logic [CLIENTS_B_CONTROL-1:0][WORDS_BITS-1:0]   mask_command_words;
  logic [CLIENTS_B_CONTROL-1:0]                   mask_write_valid, mask_write_ready, mask_read_valid, mask_read_ready;
  logic [CLIENTS_B_CONTROL-1:0]                   mask_done, mask_room;
  logic [CLIENTS_B_CONTROL-1:0][31:0]             mask_write_data, mask_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                           close_control_crossing;

  (* keep *) always_ff @(posedge clk_control or posedge reset_control)
    if (reset_control) close_control_crossing <= 1'b1;
    else close_control_crossing <= close_control_sdram_b;

  sdram_crossing #(.CLIENTS(CLIENTS_B_CONTROL), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS),
                   .ROOM_WORDS((1 << RANGE_BITS) / 16)) u_crossing_b_control (
    .update_clk(clk_control), .update_reset(reset_control), .update_close(close_control_crossing),
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram_b), .sdram_close(1'b0),
    .command_valid(mask_command_valid), .command_ready(mask_command_ready), .command_write(mask_command_write),
    .command_address(mask_command_address), .command_words(mask_command_words),
    .write_valid(mask_write_valid), .write_ready(mask_write_ready), .write_data(mask_write_data),
    .read_valid(mask_read_valid), .read_ready(mask_read_ready), .read_data(mask_read_data),
    .done(mask_done), .room(mask_room),
    .sdram_command_valid(sb_command_valid[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_ready(sb_command_ready[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_write(sb_command_write[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_address(sb_command_address[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_words(sb_command_words[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_write_valid(sb_write_valid[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_write_ready(sb_write_ready[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_write_data(sb_write_data[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_read_valid(sb_read_valid[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_read_ready(sb_read_ready[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_read_data(sb_read_data[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_done(sb_done[MASK_CLIENT +: CLIENTS_B_CONTROL]));

`ifndef SYNTHESIS
  // A row that opens just before bus B's update side reopens after an SDRAM
  // B reset must already see the new loss count, or it could read a page
  // that the control domain has emptied. The reset sequence holds far longer
  // than the antenna transfer, and this checks that it does.
  logic close_b_before, close_b_armed;

  always @(posedge clk_update or posedge reset_update)
    if (reset_update) begin
      close_b_before <= 1'b1;
      close_b_armed <= 1'b0;
    end else begin
      close_b_before <= close_update_sdram_b;
      if (close_update_sdram_b && !close_b_before) close_b_armed <= 1'b1;
      if (!close_update_sdram_b && close_b_before && close_b_armed) begin
        close_b_armed <= 1'b0;
        assert (antenna_update.loss_count == mask_loss_count_control)
          else $error("tbd_top: bus B reopened with loss count %0d in the update domain, %0d in the control domain",
                      antenna_update.loss_count, mask_loss_count_control);
      end
    end

  // Both mask crossings send their word again until the far side holds it,
  // so while both sides run neither far side may lag its source for long.
  // An open after a loss relies on the loss count going across and back
  // within the 40 control cycles checked here.
  localparam int CROSSING_BOUND = 40;
  int   antenna_behind, report_behind, loss_behind;
  logic antenna_paused, report_paused;

  assign antenna_paused = reset_control || reset_update || close_control_update;
  assign report_paused = reset_control || reset_update || reset_sequencer;

  always @(posedge clk_control) begin
    antenna_behind <= (antenna_paused || antenna_update == antenna_control) ? 0 : antenna_behind + 1;
    report_behind <= (report_paused || mask_report_control == mask_report_update) ? 0 : report_behind + 1;
    loss_behind <= (antenna_paused || report_paused || mask_report_control.loss_count == mask_loss_count_control)
                   ? 0 : loss_behind + 1;

    assert (antenna_behind != CROSSING_BOUND)
      else $error("tbd_top: antenna state %h not in the update domain %0d control cycles after it was set",
                  antenna_control, CROSSING_BOUND);
    assert (report_behind != CROSSING_BOUND)
      else $error("tbd_top: mask report %h not in the control domain %0d control cycles after it was set",
                  mask_report_update, CROSSING_BOUND);
    assert (loss_behind != CROSSING_BOUND)
      else $error("tbd_top: loss count %0d not reported back %0d control cycles after it was counted",
                  mask_loss_count_control, CROSSING_BOUND);
  end
`endif

  // Controller places beyond the clients stay idle
  localparam int CLIENTS_B_USED = CLIENTS_B + CLIENTS_B_CONTROL;

  if (CLIENTS_B_ALL > CLIENTS_B_USED) begin : g_idle_b
    assign sb_command_valid[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
    assign sb_command_write[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
    assign sb_command_address[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
    assign sb_command_words[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
    assign sb_write_valid[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
    assign sb_write_data[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
    assign sb_read_ready[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
  end

  // Each place moves words one way only. The other way is tied off between
  // the crossings and the controller, because Yosys cannot see that it is
  // idle behind a crossing and keeps its write buffer or FIFOs, which set
  // the SDRAM clock on grade 7 out of context
  localparam logic [CLIENTS_B_ALL-1:0] WRITES_B = CLIENTS_B_ALL'(BUS_B_WRITES);
  localparam logic [CLIENTS_B_ALL-1:0] READS_B = CLIENTS_B_ALL'(BUS_B_READS);

  assign sb_write_ready = sb_write_ready_all & WRITES_B;
  assign sb_read_valid = sb_read_valid_all & READS_B;

`ifndef SYNTHESIS
  always @(posedge clk_sdram)
    assert (!(|(sb_write_valid & ~WRITES_B)) && !(|(sb_read_valid_all & ~READS_B)))
      else $error("tbd_top: bus B moved a word the way its place does not use (write %b, read %b)",
                  sb_write_valid, sb_read_valid_all);
`endif

  sdram_controller #(.CLIENTS(CLIENTS_B_ALL), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_sdram_b (
    .clk(clk_sdram), .reset(reset_sdram_b), .drain(drain_sdram_b), .drained(drained_b),
    .command_valid(sb_command_valid), .command_ready(sb_command_ready), .command_write(sb_command_write),
    .command_address(sb_command_address), .command_words(sb_command_words),
    .write_valid(sb_write_valid & WRITES_B), .write_ready(sb_write_ready_all), .write_data(sb_write_data),
    .read_valid(sb_read_valid_all), .read_ready(sb_read_ready), .read_data(sb_read_data),
    .done(sb_done), .ready(sdram_b_ready), .refresh_tick(refresh_tick_b),
    .sdram_clk(sdram_b_clk), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n),
    .sdram_ras_n(sdram_b_ras_n), .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n),
    .sdram_ba(sdram_b_ba), .sdram_addr(sdram_b_addr), .sdram_dqm(sdram_b_dqm), .sdram_dq(sdram_b_dq));

  // Ethernet ports
  port_config_t    port_config_control [2];
  port_config_t    port_config_tx [2];
  port_config_t    port_config_rx [2];
  logic [1:0]      command_valid, command_ready, command_last;
  logic [1:0][7:0] command_data;
  logic [1:0]      reply_valid, reply_ready, reply_last;
  logic [1:0][7:0] reply_data;
  logic [1:0]      rx_command_valid, rx_command_ready, rx_command_last;
  logic [1:0][7:0] rx_command_data;
  logic [1:0]      tx_reply_valid, tx_reply_ready, tx_reply_last;
  logic [1:0][7:0] tx_reply_data;
  logic [1:0]      eth_link_up_rx, eth_link_up;
  logic [1:0]      tx_packets_pulse, rx_packets_pulse, rx_dropped_pulse;
  logic [1:0]      mdio_write;
  mdio_command_t   mdio_write_data;
  mdio_command_t [1:0] mdio_command;
  logic [1:0][31:0] mdio_status;

  eth_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_eth_a (
    .tx_clk(clk_tx), .tx_reset(reset_tx_a), .rx_clk(clk_rx_a), .rx_reset(reset_rx_a),
    .control_clk(clk_control), .control_reset(reset_control),
    .txc(eth_a_txc), .tx_ctl(eth_a_tx_ctl), .txd(eth_a_txd),
    .rxc(eth_a_rxc), .rx_ctl(eth_a_rx_ctl), .rxd(eth_a_rxd),
    .mdc(eth_a_mdc), .mdio(eth_a_mdio), .phy_reset_n(eth_a_phy_reset_n), .phy_int_n(eth_a_phy_int_n),
    .rx_clk_out(clk_rx_a),
    .mdio_write(mdio_write[0]), .mdio_write_data, .mdio_command(mdio_command[0]), .mdio_status(mdio_status[0]),
    .tx_config(port_config_tx[0]), .rx_config(port_config_rx[0]),
    .payload_close(close_tx_a_slice), .payload_valid(payload_valid[0]), .payload_ready(payload_ready[0]),
    .payload_data(payload_data[0]), .payload_last(payload_last[0]),
    .reply_valid(tx_reply_valid[0]), .reply_ready(tx_reply_ready[0]),
    .reply_data(tx_reply_data[0]), .reply_last(tx_reply_last[0]),
    .command_valid(rx_command_valid[0]), .command_ready(rx_command_ready[0]),
    .command_data(rx_command_data[0]), .command_last(rx_command_last[0]),
    .link_up(eth_link_up_rx[0]),
    .tx_packets_pulse(tx_packets_pulse[0]), .rx_packets_pulse(rx_packets_pulse[0]),
    .rx_dropped_pulse(rx_dropped_pulse[0]));

  eth_port #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_eth_b (
    .tx_clk(clk_tx), .tx_reset(reset_tx_b), .rx_clk(clk_rx_b), .rx_reset(reset_rx_b),
    .control_clk(clk_control), .control_reset(reset_control),
    .txc(eth_b_txc), .tx_ctl(eth_b_tx_ctl), .txd(eth_b_txd),
    .rxc(eth_b_rxc), .rx_ctl(eth_b_rx_ctl), .rxd(eth_b_rxd),
    .mdc(eth_b_mdc), .mdio(eth_b_mdio), .phy_reset_n(eth_b_phy_reset_n), .phy_int_n(eth_b_phy_int_n),
    .rx_clk_out(clk_rx_b),
    .mdio_write(mdio_write[1]), .mdio_write_data, .mdio_command(mdio_command[1]), .mdio_status(mdio_status[1]),
    .tx_config(port_config_tx[1]), .rx_config(port_config_rx[1]),
    .payload_close(close_tx_b_slice), .payload_valid(payload_valid[1]), .payload_ready(payload_ready[1]),
    .payload_data(payload_data[1]), .payload_last(payload_last[1]),
    .reply_valid(tx_reply_valid[1]), .reply_ready(tx_reply_ready[1]),
    .reply_data(tx_reply_data[1]), .reply_last(tx_reply_last[1]),
    .command_valid(rx_command_valid[1]), .command_ready(rx_command_ready[1]),
    .command_data(rx_command_data[1]), .command_last(rx_command_last[1]),
    .link_up(eth_link_up_rx[1]),
    .tx_packets_pulse(tx_packets_pulse[1]), .rx_packets_pulse(rx_packets_pulse[1]),
    .rx_dropped_pulse(rx_dropped_pulse[1]));

  // Command and reply crossings, port configuration
  logic [1:0] rx_reset_each, tx_reset_each, rx_clock_each, close_rx_control_each, close_tx_control_each;
  logic [1:0] close_control_eth_each;
  assign rx_reset_each = {reset_rx_b, reset_rx_a};
  assign tx_reset_each = {reset_tx_b, reset_tx_a};
  assign rx_clock_each = {clk_rx_b, clk_rx_a};
  assign close_rx_control_each = {close_rx_b_control, close_rx_a_control};
  assign close_tx_control_each = {close_tx_b_control, close_tx_a_control};
  assign close_control_eth_each = {close_control_eth_b, close_control_eth_a};

  for (genvar port = 0; port < 2; port++) begin : g_port
    // Close levels taken into flops of their own beside the FIFOs, so the
    // synchronizers in the clock and reset controller drive one flop each
    logic close_rx_copy, close_tx_copy, close_control_copy;

    (* keep *) always_ff @(posedge rx_clock_each[port] or posedge rx_reset_each[port])
      if (rx_reset_each[port]) close_rx_copy <= 1'b1;
      else close_rx_copy <= close_rx_control_each[port];

    (* keep *) always_ff @(posedge clk_tx or posedge tx_reset_each[port])
      if (tx_reset_each[port]) close_tx_copy <= 1'b1;
      else close_tx_copy <= close_tx_control_each[port];

    (* keep *) always_ff @(posedge clk_control or posedge reset_control)
      if (reset_control) close_control_copy <= 1'b1;
      else close_control_copy <= close_control_eth_each[port];

    // The port's command bytes enter a slice first, so its valid meets no
    // logic of the FIFO's write side. The slice is shut and emptied with the
    // FIFO's side.
    logic       command_slice_valid, command_slice_ready, command_slice_open;
    logic [8:0] command_slice_data;

    tbd_register_slice #(.WIDTH(9)) u_command_slice (
      .clk(rx_clock_each[port]), .reset(rx_reset_each[port]), .clear(close_rx_copy),
      .in_valid(rx_command_valid[port] && !close_rx_copy), .in_ready(command_slice_open), .in_ready_copy(),
      .in_data({rx_command_last[port], rx_command_data[port]}),
      .out_valid(command_slice_valid), .out_ready(command_slice_ready), .out_data(command_slice_data));

    assign rx_command_ready[port] = command_slice_open && !close_rx_copy;

    tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) u_command_fifo (
      .write_clk(rx_clock_each[port]), .write_reset(rx_reset_each[port]), .write_close(close_rx_copy),
      .write_valid(command_slice_valid), .write_ready(command_slice_ready), .write_ready_copy(),
      .write_data(command_slice_data), .write_free(),
      .read_clk(clk_control), .read_reset(reset_control), .read_close(close_control_copy),
      .read_valid(command_valid[port]), .read_ready(command_ready[port]),
      .read_data({command_last[port], command_data[port]}), .read_count());

    // The reply FIFO's read side is on the transmit clock beside the
    // payload FIFOs, and its single decode register came next in line there
    tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(9), .SPLIT_DECODE(1)) u_reply_fifo (
      .write_clk(clk_control), .write_reset(reset_control), .write_close(close_control_copy),
      .write_valid(reply_valid[port]), .write_ready(reply_ready[port]), .write_ready_copy(),
      .write_data({reply_last[port], reply_data[port]}), .write_free(),
      .read_clk(clk_tx), .read_reset(tx_reset_each[port]), .read_close(close_tx_copy),
      .read_valid(tx_reply_valid[port]), .read_ready(tx_reply_ready[port]),
      .read_data({tx_reply_last[port], tx_reply_data[port]}), .read_count());

    tbd_bus_sync #(.WIDTH($bits(port_config_t))) u_tx_config_sync (
      .source_clk(clk_control), .source_reset(reset_control), .source_valid(1'b1), .source_ready(),
      .source_data(port_config_control[port]),
      .target_clk(clk_tx), .target_reset(tx_reset_each[port]),
      .target_valid(), .target_data(port_config_tx[port]));

    tbd_bus_sync #(.WIDTH($bits(port_config_t))) u_rx_config_sync (
      .source_clk(clk_control), .source_reset(reset_control), .source_valid(1'b1), .source_ready(),
      .source_data(port_config_control[port]),
      .target_clk(rx_clock_each[port]), .target_reset(rx_reset_each[port]),
      .target_valid(), .target_data(port_config_rx[port]));
  end

  tbd_bit_sync #(.WIDTH(2)) u_link_up_sync (
    .clk(clk_control), .reset(reset_control), .d(eth_link_up_rx), .q(eth_link_up));

  // Link state for the packet tee, which skips a port whose link is down
  tbd_bit_sync #(.WIDTH(2)) u_link_up_tee_sync (
    .clk(clk_update), .reset(reset_tee), .d(eth_link_up_rx), .q(link_up_tee));

  // Counters
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][31:0] update_counts;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]       tx_a_packets, tx_b_packets;
  logic [1:0][31:0]  rx_a_counts, rx_b_counts;
  logic [31:0]       sweeps_crc_error_count;

  tbd_counter_bank #(.COUNTERS(16)) u_update_counters (
    .clk(clk_update), .reset(reset_counters),
    .event_pulse({1'b0, 1'b0, 1'b0, 1'b0, copy_dropped_pulse, dropped_scan_pulse, dropped_queue_pulse,
                  dropped_row_pulse, detections_pulse, rows_overrun_pulse, rows_invalid_pulse,
                  rows_valid_pulse, sweeps_extra_pulse, tag_clears_pulse, sweeps_good_pulse}),
    .value_mode(16'b0011_0000_0000_0000),
    .value({32'd0, 32'd0, row_period_cycles, lane_busy_cycles, {12{32'd0}}}),
    .control_clk(clk_control), .control_reset(reset_control),
    .snapshot(update_counts));

  tbd_counter_bank #(.COUNTERS(1)) u_link_counters (
    .clk(link_sclk), .reset(reset_link),
    .event_pulse(link_crc_error_pulse), .value_mode(1'b0), .value('0),
    .control_clk(clk_control), .control_reset(reset_control),
    .snapshot(sweeps_crc_error_count));

  tbd_counter_bank #(.COUNTERS(1)) u_tx_a_counters (
    .clk(clk_tx), .reset(reset_tx_a), .event_pulse(tx_packets_pulse[0]), .value_mode(1'b0), .value('0),
    .control_clk(clk_control), .control_reset(reset_control), .snapshot(tx_a_packets));

  tbd_counter_bank #(.COUNTERS(1)) u_tx_b_counters (
    .clk(clk_tx), .reset(reset_tx_b), .event_pulse(tx_packets_pulse[1]), .value_mode(1'b0), .value('0),
    .control_clk(clk_control), .control_reset(reset_control), .snapshot(tx_b_packets));

  tbd_counter_bank #(.COUNTERS(2)) u_rx_a_counters (
    .clk(clk_rx_a), .reset(reset_rx_a), .event_pulse({rx_dropped_pulse[0], rx_packets_pulse[0]}),
    .value_mode(2'b00), .value('0),
    .control_clk(clk_control), .control_reset(reset_control), .snapshot(rx_a_counts));

  tbd_counter_bank #(.COUNTERS(2)) u_rx_b_counters (
    .clk(clk_rx_b), .reset(reset_rx_b), .event_pulse({rx_dropped_pulse[1], rx_packets_pulse[1]}),
    .value_mode(2'b00), .value('0),
    .control_clk(clk_control), .control_reset(reset_control), .snapshot(rx_b_counts));

  // Control-domain counters
  logic [31:0] link_relocks, azimuth_unlocks;
  always_ff @(posedge clk_control or posedge reset_control)
    if (reset_control) begin
      link_relocks <= '0;
      azimuth_unlocks <= '0;
    end else begin
      if (link_relock_pulse) link_relocks <= link_relocks + 1'b1;
      if (azimuth_unlock_pulse) azimuth_unlocks <= azimuth_unlocks + 1'b1;
    end

  logic [15:0][31:0] counters;
  always_comb begin
    counters = '0;
    counters[COUNT_SWEEPS_GOOD] = update_counts[0];
    counters[COUNT_SWEEPS_CRC_ERROR] = sweeps_crc_error_count;
    counters[COUNT_SWEEPS_EXTRA] = update_counts[2];
    counters[COUNT_ROWS_VALID] = update_counts[3];
    counters[COUNT_ROWS_INVALID] = update_counts[4];
    counters[COUNT_ROWS_OVERRUN] = update_counts[5];
    counters[COUNT_DETECTIONS] = update_counts[6];
    counters[COUNT_DROPPED_ROW] = update_counts[7];
    counters[COUNT_DROPPED_QUEUE] = update_counts[8];
    counters[COUNT_DROPPED_SCAN] = update_counts[9];
    counters[COUNT_LINK_RELOCKS] = link_relocks;
    counters[COUNT_AZIMUTH_UNLOCKS] = azimuth_unlocks;
    counters[COUNT_LANE_BUSY] = update_counts[12];
    counters[COUNT_ROW_PERIOD] = update_counts[13];
    counters[COUNT_ROTATION] = 32'(antenna_control.rotation);
    counters[COUNT_TAG_CLEARS] = update_counts[1];
  end

  logic [1:0][3:0][31:0] port_counters;
  assign port_counters[0] = {rx_a_counts[1], rx_a_counts[0], update_counts[10], tx_a_packets};
  assign port_counters[1] = {rx_b_counts[1], rx_b_counts[0], update_counts[11], tx_b_packets};

  // Register bus and boot control
  logic        boot_write, boot_read;
  logic [2:0]  boot_address;
  logic [31:0] boot_write_data, boot_read_data;
  logic        host_answered;
  logic [6:0]  status;

  logic link_locked_control;
  logic sdram_a_ready_control, sdram_b_ready_control;
  assign status = {eth_link_up, sdram_b_ready_control, sdram_a_ready_control, antenna_control.locked, link_locked_control, pll_locked};

  tbd_bit_sync u_link_locked_sync (.clk(clk_control), .reset(reset_control), .d(link_locked), .q(link_locked_control));

  tbd_bit_sync #(.WIDTH(2)) u_sdram_ready_sync (
    .clk(clk_control), .reset(reset_control), .d({sdram_b_ready, sdram_a_ready}),
    .q({sdram_b_ready_control, sdram_a_ready_control}));

  logic        mask_register_write, mask_register_read;
  logic [2:0]  mask_register_address;
  logic [31:0] mask_register_write_data, mask_register_read_data;

  register_bus #(.GOLDEN(GOLDEN)) u_registers (
    .clk(clk_control), .reset(reset_control),
    .command_valid, .command_ready, .command_data, .command_last,
    .reply_valid, .reply_ready, .reply_data, .reply_last,
    .status, .counters, .port_counters,
    .update_config(config_control), .port_config(port_config_control),
    .mdio_write, .mdio_write_data, .mdio_command, .mdio_status,
    .request_update, .request_sdram_a, .request_sdram_b, .request_link, .request_eth_a, .request_eth_b,
    .boot_write, .boot_read, .boot_address, .boot_write_data, .boot_read_data,
    .mask_write(mask_register_write), .mask_read(mask_register_read), .mask_address(mask_register_address),
    .mask_write_data(mask_register_write_data), .mask_read_data(mask_register_read_data),
    .host_answered);

  boot_control #(.GOLDEN(GOLDEN), .CONTROL_HZ(CONTROL_HZ), .BOOT_TIMEOUT_S(BOOT_TIMEOUT_S)) u_boot (
    .clk(clk_control), .reset(reset_control),
    .register_write(boot_write), .register_read(boot_read), .register_address(boot_address),
    .register_write_data(boot_write_data), .register_read_data(boot_read_data),
    .host_answered,
    .flash_cs_n, .flash_dq, .programn_out);

  // Mask pages, client 0 of the control crossing loads and client 1 reads back
  mask_control #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) u_mask (
    .clk(clk_control), .reset(reset_control),
    .register_write(mask_register_write), .register_read(mask_register_read),
    .register_address(mask_register_address), .register_write_data(mask_register_write_data),
    .register_read_data(mask_register_read_data),
    .north(mask_north), .setting(mask_setting_control), .loss_count(mask_loss_count_control),
    .report(mask_report_control), .loss(sdram_b_lost_control),
    .load_command_valid(mask_command_valid[0]), .load_command_ready(mask_command_ready[0]),
    .load_command_address(mask_command_address[0]), .load_command_words(mask_command_words[0]),
    .load_write_valid(mask_write_valid[0]), .load_write_ready(mask_write_ready[0]),
    .load_write_data(mask_write_data[0]), .load_done(mask_done[0]), .load_room(mask_room[0]),
    .readback_command_valid(mask_command_valid[1]), .readback_command_ready(mask_command_ready[1]),
    .readback_command_address(mask_command_address[1]), .readback_command_words(mask_command_words[1]),
    .readback_read_valid(mask_read_valid[1]), .readback_read_ready(mask_read_ready[1]),
    .readback_read_data(mask_read_data[1]),
    .crossing_close(close_control_crossing));

  assign mask_command_write = 2'b01;
  assign mask_write_valid[1] = 1'b0;
  assign mask_write_data[1] = '0;
  assign mask_read_ready[0] = 1'b1;

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
