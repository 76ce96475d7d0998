// Developer testbench of the host path: two Ethernet ports, their crossing
// FIFOs as in the top level, the register bus and boot control. It replays
// the register model's cases end to end, including a port reset requested by
// a command on that same port.
`timescale 1ns/1ps
module tb_host;
  import tbd_pkg::*;

  logic tx_clk = 1'b0, control_clk = 1'b0;
  always #4 tx_clk = ~tx_clk;
  always #10 control_clk = ~control_clk;

  logic control_reset = 1'b1;
  logic [1:0] tx_reset = 2'b11, rx_reset = 2'b11;
  logic [1:0] close_control = 2'b00, close_rx = 2'b00, close_tx = 2'b00;

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Pins and hosts
  logic [1:0]       txc, tx_ctl, rxc, rx_ctl, mdc, phy_reset_n, rx_clk, link_up;
  logic [1:0][3:0]  txd, rxd;
  wire  [1:0]       mdio;

  host_phy #(.IMAGE_MAC(48'h02_00_00_00_00_0A), .IMAGE_IP(32'hC0A8_010A), .PPM(0.0)) host_a (
    .rxc(rxc[0]), .rx_ctl(rx_ctl[0]), .rxd(rxd[0]), .txc(txc[0]), .tx_ctl(tx_ctl[0]), .txd(txd[0]));
  host_phy #(.IMAGE_MAC(48'h02_00_00_00_00_0B), .IMAGE_IP(32'hC0A8_020A), .HOST_IP(32'hC0A8_0264), .PPM(100.0)) host_b (
    .rxc(rxc[1]), .rx_ctl(rx_ctl[1]), .rxd(rxd[1]), .txc(txc[1]), .tx_ctl(tx_ctl[1]), .txd(txd[1]));

  // Register bus and boot control
  logic [1:0]       command_valid, command_ready, command_last;
  logic [1:0][7:0]  command_data;
  logic [1:0]       reply_valid, reply_ready, reply_last;
  logic [1:0][7:0]  reply_data;
  update_config_t   update_config;
  port_config_t     port_config [2];
  logic [1:0]       mdio_write;
  mdio_command_t    mdio_write_data;
  mdio_command_t [1:0] mdio_command;
  logic [1:0][31:0] mdio_status;
  logic request_update, request_sdram_a, request_sdram_b, request_link, request_eth_a, request_eth_b;
  logic        boot_write, boot_read, host_answered;
  logic [2:0]  boot_address;
  logic [31:0] boot_write_data, boot_read_data;
  logic        flash_cs_n, programn_out;
  wire  [3:0]  flash_dq;

  register_bus #(.GOLDEN(1'b1)) u_registers (
    .clk(control_clk), .reset(control_reset),
    .command_valid, .command_ready, .command_data, .command_last,
    .reply_valid, .reply_ready, .reply_data, .reply_last,
    .status({link_up, 5'b11111}), .counters('0), .port_counters('0),
    .update_config, .port_config, .mdio_write, .mdio_write_data, .mdio_command, .mdio_status,
    .request_update, .request_sdram_a, .request_sdram_b, .request_link, .request_eth_a, .request_eth_b,
    .boot_write, .boot_read, .boot_address, .boot_write_data, .boot_read_data, .host_answered);

  boot_control #(.GOLDEN(1'b1), .CONTROL_HZ(500)) u_boot (
    .clk(control_clk), .reset(control_reset),
    .register_write(boot_write), .register_read(boot_read), .register_address(boot_address),
    .register_write_data(boot_write_data), .register_read_data(boot_read_data),
    .host_answered, .flash_cs_n, .flash_dq, .programn_out);

  spi_flash #(.PROGRAM_NS(5000.0), .ERASE_NS(20000.0)) u_flash (.sck(u_boot.sck), .cs_n(flash_cs_n), .dq(flash_dq));

  // Ports and crossings. The port addresses go straight across here, where
  // the top level passes them through a bus handshake.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic       rx_command_valid, rx_command_ready, rx_command_last;
    logic [7:0] rx_command_data;
    logic       tx_reply_valid, tx_reply_ready, tx_reply_last;
    logic [7:0] tx_reply_data;
    logic       payload_ready, tx_packets_pulse, rx_packets_pulse, rx_dropped_pulse;

    eth_port #(.PHY_RESET_CYCLES(100)) u_eth (
      .tx_clk, .tx_reset(tx_reset[p]), .rx_clk(rx_clk[p]), .rx_reset(rx_reset[p]),
      .control_clk, .control_reset,
      .txc(txc[p]), .tx_ctl(tx_ctl[p]), .txd(txd[p]), .rxc(rxc[p]), .rx_ctl(rx_ctl[p]), .rxd(rxd[p]),
      .mdc(mdc[p]), .mdio(mdio[p]), .phy_reset_n(phy_reset_n[p]), .phy_int_n(1'b1),
      .rx_clk_out(rx_clk[p]), .tx_config(port_config[p]), .rx_config(port_config[p]),
      .mdio_write(mdio_write[p]), .mdio_write_data, .mdio_command(mdio_command[p]), .mdio_status(mdio_status[p]),
      .payload_close(1'b0), .payload_valid(1'b0), .payload_ready, .payload_data(8'h00), .payload_last(1'b0),
      .reply_valid(tx_reply_valid), .reply_ready(tx_reply_ready), .reply_data(tx_reply_data), .reply_last(tx_reply_last),
      .command_valid(rx_command_valid), .command_ready(rx_command_ready), .command_data(rx_command_data),
      .command_last(rx_command_last),
      .link_up(link_up[p]), .tx_packets_pulse, .rx_packets_pulse, .rx_dropped_pulse);

    tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) u_command_fifo (
      .write_clk(rx_clk[p]), .write_reset(rx_reset[p]), .write_close(close_rx[p]),
      .write_valid(rx_command_valid), .write_ready(rx_command_ready), .write_ready_copy(), .write_data({rx_command_last, rx_command_data}),
      .write_free(),
      .read_clk(control_clk), .read_reset(control_reset), .read_close(close_control[p]),
      .read_valid(command_valid[p]), .read_ready(command_ready[p]), .read_data({command_last[p], command_data[p]}),
      .read_count());

    tbd_async_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) u_reply_fifo (
      .write_clk(control_clk), .write_reset(control_reset), .write_close(close_control[p]),
      .write_valid(reply_valid[p]), .write_ready(reply_ready[p]), .write_ready_copy(), .write_data({reply_last[p], reply_data[p]}),
      .write_free(),
      .read_clk(tx_clk), .read_reset(tx_reset[p]), .read_close(close_tx[p]),
      .read_valid(tx_reply_valid), .read_ready(tx_reply_ready), .read_data({tx_reply_last, tx_reply_data}),
      .read_count());
  end

  // Port reset as the reset sequencer does it: close, reset, release, reopen
  int eth_requests [2] = '{0, 0};

  task automatic port_reset(input int p);
    @(posedge control_clk) close_control[p] = 1'b1;
    close_rx[p] = 1'b1;
    close_tx[p] = 1'b1;
    repeat (8) @(posedge control_clk);
    rx_reset[p] = 1'b1;
    tx_reset[p] = 1'b1;
    #3000;
    @(posedge rx_clk[p]) rx_reset[p] = 1'b0;
    @(posedge tx_clk) tx_reset[p] = 1'b0;
    repeat (8) @(posedge control_clk);
    close_control[p] = 1'b0;
    close_rx[p] = 1'b0;
    close_tx[p] = 1'b0;
  endtask

  always @(posedge control_clk) begin
    if (request_eth_a) begin
      eth_requests[0]++;
      fork port_reset(0); join_none
    end
    if (request_eth_b) begin
      eth_requests[1]++;
      fork port_reset(1); join_none
    end
  end

  // Commands
  function automatic void command(output logic [7:0] bytes [$], input logic [15:0] sequence_number,
                                  input logic [7:0] opcode, input logic [31:0] address,
                                  input logic [31:0] data [$], input bit resync = 1'b0, input logic [7:0] count = 1);
    bytes = {8'h54, 8'h43, sequence_number[15:8], sequence_number[7:0], opcode, count, 8'h00, 8'(resync),
             address[31:24], address[23:16], address[15:8], address[7:0]};
    foreach (data[k]) bytes = {bytes, data[k][31:24], data[k][23:16], data[k][15:8], data[k][7:0]};
  endfunction

  task automatic wait_reply(input int p, input int limit_ns = 40000);
    int waited = 0;
    while (((p == 0) ? host_a.replies.size() : host_b.replies.size()) == 0 && waited < limit_ns) begin
      #10;
      waited += 10;
    end
  endtask

  task automatic expect_reply(input int p, input logic [15:0] sequence_number, input int status_expected,
                              input logic [31:0] value, input string name);
    logic [7:0] r [$];
    wait_reply(p);
    if (p == 0 && host_a.replies.size() > 0) r = host_a.replies.pop_front();
    else if (p == 1 && host_b.replies.size() > 0) r = host_b.replies.pop_front();
    if (r.size() == 0) begin
      check(0, {name, ": no reply"});
      return;
    end
    check({r[0], r[1]} == 16'h5443 && {r[2], r[3]} == sequence_number, $sformatf("%s: magic or sequence", name));
    check({r[6], r[7]} == 16'(status_expected), $sformatf("%s: status %0d, expected %0d", name, {r[6], r[7]}, status_expected));
    if (status_expected <= 1 && r.size() >= 16)
      check({r[12], r[13], r[14], r[15]} == value, $sformatf("%s: value %08h", name, {r[12], r[13], r[14], r[15]}));
  endtask

  logic [7:0] bytes [$];
  logic [7:0] first [$], second [$];

  initial begin
    #200;
    control_reset = 1'b0;
    @(posedge tx_clk) tx_reset = 2'b00;
    rx_reset = 2'b00;
    wait (phy_reset_n == 2'b11);

    // Resync read on port A
    command(bytes, 16'd40, 8'd1, 32'h000, '{}, 1'b1);
    host_a.send_command(bytes);
    expect_reply(0, 16'd40, 0, IMAGE_ID, "resync read");

    // One write sent on both ports, executed once
    command(bytes, 16'd41, 8'd2, 32'h010, '{32'd100});
    host_a.send_command(bytes);
    host_b.send_command(bytes);
    wait_reply(0);
    wait_reply(1);
    check(host_a.replies.size() == 1 && host_b.replies.size() == 1, "a reply on each port");
    if (host_a.replies.size() == 1 && host_b.replies.size() == 1) begin
      first = host_a.replies.pop_front();
      second = host_b.replies.pop_front();
      check({first[7], second[7]} == 16'h0001 || {first[7], second[7]} == 16'h0100,
            $sformatf("statuses %0d and %0d, expected one executed and one duplicate", first[7], second[7]));
    end
    check(update_config.alpha == 8'd100, "ALPHA after the duplicated write");

    // Port B reset requested on port B; its reply may be lost with the port
    command(bytes, 16'd42, 8'd2, 32'h003, '{32'h0000_2001});
    host_b.send_command(bytes);
    wait (eth_requests[1] == 1 || $time > 200_000);
    check(eth_requests[1] == 1, "Ethernet B reset not requested");
    #8000;
    void'(host_b.replies.size());
    host_b.replies.delete();

    // Retransmitted on port A it is a duplicate and does not reset B again
    host_a.send_command(bytes);
    expect_reply(0, 16'd42, 1, 32'h1, "retransmitted reset command");
    #2000;
    check(eth_requests[1] == 1, "Ethernet B reset executed twice");

    // Port B answers again after its reset
    command(bytes, 16'd43, 8'd1, 32'h010, '{});
    host_b.send_command(bytes);
    expect_reply(1, 16'd43, 0, 32'd100, "port B after its reset");

    // A late copy of the older write does not undo a newer one
    command(bytes, 16'd44, 8'd2, 32'h010, '{32'd150});
    host_a.send_command(bytes);
    expect_reply(0, 16'd44, 0, 32'd150, "newer write");
    command(bytes, 16'd41, 8'd2, 32'h010, '{32'd100});
    host_b.send_command(bytes);
    expect_reply(1, 16'd41, 1, 32'd150, "late copy of the older write");
    check(update_config.alpha == 8'd150, "late copy undid the newer write");

    check(host_a.bad_frames == 0 && host_b.bad_frames == 0,
          $sformatf("bad frames on the wire: %0d and %0d", host_a.bad_frames, host_b.bad_frames));
    if (errors == 0) $display("tb_host: PASS");
    else $display("tb_host: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("tb_host: FAIL, time-out");
    $finish;
  end

endmodule
