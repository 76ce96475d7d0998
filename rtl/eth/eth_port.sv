// Gigabit Ethernet port: RGMII pins, receive and transmit MACs, ARP, IPv4
// and UDP. Receive runs on the PHY's own RXC, transmit on the common 125 MHz
// clock, and PHY management on the control clock. Inside the port only the
// ARP request (receive to transmit) and its release (back), the link status
// (receive to control) and the MDIO pin (into control) cross clocks.
module eth_port
  import tbd_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 500_000
) (
  input  logic         tx_clk,
  input  logic         tx_reset,
  input  logic         rx_clk,
  input  logic         rx_reset,
  input  logic         control_clk,
  input  logic         control_reset,

  output logic         txc,
  output logic         tx_ctl,
  output logic [3:0]   txd,
  input  logic         rxc,
  input  logic         rx_ctl,
  input  logic [3:0]   rxd,
  output logic         mdc,
  inout  wire          mdio,
  output logic         phy_reset_n,
  // The host polls the PHY, so its interrupt is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         phy_int_n,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         rx_clk_out,

  input  logic         mdio_write,
  input  mdio_command_t mdio_write_data,
  output mdio_command_t mdio_command,
  output logic [31:0]  mdio_status,

  input  port_config_t tx_config,
  // Receive filters on our own addresses, so the host fields are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  port_config_t rx_config,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         payload_close,
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [7:0]   payload_data,
  input  logic         payload_last,

  input  logic         reply_valid,
  output logic         reply_ready,
  input  logic [7:0]   reply_data,
  input  logic         reply_last,

  output logic         command_valid,
  input  logic         command_ready,
  output logic [7:0]   command_data,
  output logic         command_last,

  output logic         link_up,
  output logic         tx_packets_pulse,
  output logic         rx_packets_pulse,
  output logic         rx_dropped_pulse
);

  // RXC is promoted to a global clock by the placer
  assign rx_clk_out = rxc;

  // Receive
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;

  eth_rgmii_rx u_rgmii_rx (
    .rx_clk, .reset(rx_reset), .rx_ctl, .rxd,
    .valid(rx_valid), .error(rx_error), .data(rx_data));

  logic        arp_request_valid, arp_request_ready, arp_request_taken;
  logic [79:0] arp_request;
  logic        inband_link, frame_pulse;

  eth_rx u_rx (
    .clk(rx_clk), .reset(rx_reset),
    .in_valid(rx_valid), .in_error(rx_error), .in_data(rx_data),
    .mac(rx_config.mac), .ip(rx_config.ip),
    .command_valid, .command_ready, .command_data, .command_last,
    .arp_valid(arp_request_valid), .arp_ready(arp_request_ready), .arp_target(arp_request),
    .arp_taken(arp_request_taken),
    .inband_link, .frame_pulse, .rx_packets_pulse, .rx_dropped_pulse);

  // ARP request into the transmit clock
  logic        arp_reply_valid;
  logic [79:0] arp_reply;

  tbd_bus_sync #(.WIDTH(80)) u_arp_sync (
    .source_clk(rx_clk), .source_reset(rx_reset),
    .source_valid(arp_request_valid), .source_ready(arp_request_ready), .source_data(arp_request),
    .target_clk(tx_clk), .target_reset(tx_reset),
    .target_valid(arp_reply_valid), .target_data(arp_reply));

  // Transmit
  logic       out_enable;
  logic [7:0] out_data;
  logic       arp_reply_taken;

  eth_tx u_tx (
    .clk(tx_clk), .reset(tx_reset), .tx_config,
    .payload_close, .payload_valid, .payload_ready, .payload_data, .payload_last,
    .reply_valid, .reply_ready, .reply_data, .reply_last,
    .arp_valid(arp_reply_valid), .arp_target(arp_reply), .arp_taken(arp_reply_taken),
    .out_enable, .out_data, .tx_packets_pulse);

  // ARP release back into the receive clock
  tbd_pulse_sync u_arp_taken_sync (
    .source_clk(tx_clk), .source_reset(tx_reset), .source_pulse(arp_reply_taken),
    .target_clk(rx_clk), .target_reset(rx_reset), .target_pulse(arp_request_taken));

  eth_rgmii_tx u_rgmii_tx (
    .tx_clk, .reset(tx_reset), .enable(out_enable), .data(out_data), .txc, .tx_ctl, .txd);

  // MDIO pin, released whenever the master does not drive it
  logic mdio_out, mdio_enable, mdio_in;

  assign mdio = mdio_enable ? mdio_out : 1'bz;

  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_mdio_sync (.clk(control_clk), .reset(control_reset), .d(mdio), .q(mdio_in));

  // PHY management and link status
  eth_management #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_management (
    .clk(control_clk), .reset(control_reset),
    .rx_clk, .rx_reset, .inband_link, .frame_pulse,
    .mdio_write, .mdio_write_data, .mdio_command, .mdio_status,
    .mdc, .mdio_in, .mdio_out, .mdio_enable, .phy_reset_n, .link_up);

endmodule
