// Out-of-context harness of one Ethernet port on the pins of PHY A. The
// clocks come from the project's PLL, commands loop back as replies through
// the same crossing FIFO as in the top level, and the port addresses shift in
// serially from one pin per clock so that the address compares stay real
// logic.
module eth_ooc
  import tbd_pkg::*;
(
  input  logic       clk25,
  output logic       eth_a_txc,
  output logic       eth_a_tx_ctl,
  output logic [3:0] eth_a_txd,
  input  logic       eth_a_rxc,
  input  logic       eth_a_rx_ctl,
  input  logic [3:0] eth_a_rxd,
  output logic       eth_a_mdc,
  inout  wire        eth_a_mdio,
  output logic       eth_a_phy_reset_n,
  input  logic       eth_a_phy_int_n,

  input  logic       reset_pin,
  input  logic       config_tx_pin,
  input  logic       config_rx_pin,
  input  logic       payload_close,
  input  logic       payload_valid,
  output logic       payload_ready,
  input  logic [7:0] payload_data,
  input  logic       payload_last,
  output logic       link_up,
`ifdef ETH_PORT_PINS
  output logic       command_valid,
  input  logic       command_ready,
  output logic [7:0] command_data,
  output logic       command_last,
  input  logic       reply_valid,
  output logic       reply_ready,
  input  logic [7:0] reply_data,
  input  logic       reply_last,
`endif
  output logic [2:0] pulses
);

  logic clk_update, clk_sdram, clk_tx, clk_control, update_locked, system_locked;

  clock_pll u_pll (.clk25, .clk_update, .clk_sdram, .clk_tx, .clk_control, .update_locked, .system_locked);

  logic clk_rx, reset_tx, reset_rx, reset_control;

  tbd_reset_sync u_tx_reset (.clk(clk_tx), .reset_in(reset_pin || !system_locked), .reset_out(reset_tx));
  tbd_reset_sync u_rx_reset (.clk(clk_rx), .reset_in(reset_pin || !system_locked), .reset_out(reset_rx));
  tbd_reset_sync u_control_reset (.clk(clk_control), .reset_in(reset_pin || !system_locked), .reset_out(reset_control));

  port_config_t tx_config, rx_config;

  always_ff @(posedge clk_tx) tx_config <= {tx_config[$bits(port_config_t)-2:0], config_tx_pin};
  always_ff @(posedge clk_rx) rx_config <= {rx_config[$bits(port_config_t)-2:0], config_rx_pin};

`ifndef ETH_PORT_PINS
  logic       command_valid, command_ready, command_last;
  logic [7:0] command_data;
  logic       reply_valid, reply_ready, reply_last;
  logic [7:0] reply_data;
`endif

  // With ETH_PAYLOAD_FIFO the packets arrive through the payload FIFO,
  // written on the update clock as in tbd_top
  logic       port_payload_valid, port_payload_ready, port_payload_last;
  logic [7:0] port_payload_data;

`ifdef ETH_PAYLOAD_FIFO
  logic reset_update;

  tbd_reset_sync u_update_reset (.clk(clk_update), .reset_in(reset_pin || !update_locked), .reset_out(reset_update));

  tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(12), .SPLIT_DECODE(1)) u_payload_fifo (
    .write_clk(clk_update), .write_reset(reset_update), .write_close(1'b0),
    .write_valid(payload_valid), .write_ready(payload_ready), .write_ready_copy(), .write_data({payload_last, payload_data}),
    .write_free(),
    .read_clk(clk_tx), .read_reset(reset_tx), .read_close(1'b0),
    .read_valid(port_payload_valid), .read_ready(port_payload_ready),
    .read_data({port_payload_last, port_payload_data}), .read_count());
`else
  assign port_payload_valid = payload_valid;
  assign port_payload_data = payload_data;
  assign port_payload_last = payload_last;
  assign payload_ready = port_payload_ready;
`endif

  eth_port u_eth (
    .tx_clk(clk_tx), .tx_reset(reset_tx), .rx_clk(clk_rx), .rx_reset(reset_rx),
    .control_clk(clk_control), .control_reset(reset_control),
    .txc(eth_a_txc), .tx_ctl(eth_a_tx_ctl), .txd(eth_a_txd),
    .rxc(eth_a_rxc), .rx_ctl(eth_a_rx_ctl), .rxd(eth_a_rxd),
    .mdc(eth_a_mdc), .mdio(eth_a_mdio), .phy_reset_n(eth_a_phy_reset_n), .phy_int_n(eth_a_phy_int_n),
    .rx_clk_out(clk_rx), .mdio_write(1'b0), .mdio_write_data('0), .mdio_command(), .mdio_status(),
    .tx_config, .rx_config,
    .payload_close, .payload_valid(port_payload_valid), .payload_ready(port_payload_ready),
    .payload_data(port_payload_data), .payload_last(port_payload_last),
    .reply_valid, .reply_ready, .reply_data, .reply_last,
    .command_valid, .command_ready, .command_data, .command_last,
    .link_up, .tx_packets_pulse(pulses[0]), .rx_packets_pulse(pulses[1]), .rx_dropped_pulse(pulses[2]));

  // With ETH_PORT_PINS the command and reply streams go to pins instead,
  // so that only the port's own paths are timed
`ifndef ETH_PORT_PINS
  tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) u_loop (
    .write_clk(clk_rx), .write_reset(reset_rx), .write_close(1'b0),
    .write_valid(command_valid), .write_ready(command_ready), .write_ready_copy(), .write_data({command_last, command_data}),
    .write_free(),
    .read_clk(clk_tx), .read_reset(reset_tx), .read_close(1'b0),
    .read_valid(reply_valid), .read_ready(reply_ready), .read_data({reply_last, reply_data}), .read_count());
`endif

endmodule
