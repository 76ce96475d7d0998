// Developer testbench of eth_port: RGMII frames from a host model, commands
// out, replies, ARP and plot packets back, checked byte by byte.
`timescale 1ns/1ps
module tb_eth_port;
  import tbd_pkg::*;

  localparam logic [47:0] IMAGE_MAC = 48'h02_00_00_00_00_0A;
  localparam logic [31:0] IMAGE_IP = 32'hC0A8_010A;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_01_0A;
  localparam logic [31:0] HOST_IP = 32'hC0A8_0164;

  // Clocks: transmit and control from the board, RXC from the PHY 100 ppm fast
  logic tx_clk = 1'b0, control_clk = 1'b0;
  always #4 tx_clk = ~tx_clk;
  always #10 control_clk = ~control_clk;

  logic tx_reset = 1'b1, rx_reset = 1'b1, control_reset = 1'b1;

  logic       txc, tx_ctl, rxc = 1'b0, rx_ctl = 1'b0, mdc, phy_reset_n, rx_clk_out;
  logic [3:0] txd, rxd = 4'hD;
  wire        mdio;
  port_config_t tx_config, rx_config;
  logic       payload_close = 1'b0, payload_valid = 1'b0, payload_ready, payload_last = 1'b0;
  logic [7:0] payload_data = '0;
  logic       reply_valid = 1'b0, reply_ready, reply_last = 1'b0;
  logic [7:0] reply_data = '0;
  logic       command_valid, command_ready = 1'b1;
  logic [7:0] command_data;
  logic       command_last;
  logic       link_up, tx_packets_pulse, rx_packets_pulse, rx_dropped_pulse;

  assign tx_config = {IMAGE_MAC, IMAGE_IP, HOST_MAC, HOST_IP, DATA_PORT};
  assign rx_config = tx_config;

  eth_port #(.PHY_RESET_CYCLES(200)) dut (
    .tx_clk, .tx_reset, .rx_clk(rx_clk_out), .rx_reset, .control_clk, .control_reset,
    .txc, .tx_ctl, .txd, .rxc, .rx_ctl, .rxd, .mdc, .mdio, .phy_reset_n, .phy_int_n(1'b1),
    .rx_clk_out, .mdio_write(1'b0), .mdio_write_data('0), .mdio_command(), .mdio_status(), .tx_config, .rx_config,
    .payload_close, .payload_valid, .payload_ready, .payload_data, .payload_last,
    .reply_valid, .reply_ready, .reply_data, .reply_last,
    .command_valid, .command_ready, .command_data, .command_last,
    .link_up, .tx_packets_pulse, .rx_packets_pulse, .rx_dropped_pulse);

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Reference FCS, written out separately from the RTL
  function automatic logic [31:0] fcs(input logic [7:0] bytes [$]);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      value = value ^ {24'd0, bytes[i]};
      repeat (8) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  function automatic logic [15:0] ones_sum(input logic [7:0] bytes [$], input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2) sum += {bytes[first + i], bytes[first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // Host frames
  logic [7:0] frame [$];

  function automatic void put(input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[8*i +: 8]);
  endfunction

  function automatic void udp_frame(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] port,
                                    input logic [7:0] payload [$]);
    logic [15:0] sum;
    frame.delete();
    put(mac, 6); put(HOST_MAC, 6); put(16'h0800, 2);
    put(16'h4500, 2); put(28 + payload.size(), 2); put(16'h1234, 2); put(16'h4000, 2); put(16'h4011, 2);
    put(16'h0000, 2); put(HOST_IP, 4); put(ip, 4);
    sum = ones_sum(frame, 14, 20);
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    put(16'd7000, 2); put(port, 2); put(8 + payload.size(), 2); put(16'h0000, 2);
    foreach (payload[i]) frame.push_back(payload[i]);
  endfunction

  function automatic void arp_frame(input logic [31:0] target);
    frame.delete();
    put(48'hFFFF_FFFF_FFFF, 6); put(HOST_MAC, 6); put(16'h0806, 2);
    put(64'h0001_0800_0604_0001, 8); put(HOST_MAC, 6); put(HOST_IP, 4); put(48'h0, 6); put(target, 4);
  endfunction

  // RGMII receive side: data changes, RXC follows 2 ns later. Each wire
  // byte is {RX_ER, RX_DV, data}, and RX_CTL carries DV xor ER in the
  // falling half.
  bit         rx_enabled = 1'b1;
  logic [9:0] wire_bytes [$];
  real        half = 4.0 * (1.0 - 100.0e-6);

  task automatic send_frame(input bit corrupt = 1'b0, input int error_byte = -1);
    logic [31:0] check_value;
    int          first;
    while (frame.size() < 60) frame.push_back(8'h00);
    check_value = fcs(frame);
    for (int i = 0; i < 4; i++) frame.push_back(check_value[8*i +: 8]);
    if (corrupt) frame[45] = frame[45] ^ 8'h10;
    first = wire_bytes.size();
    for (int i = 0; i < 7; i++) wire_bytes.push_back({2'b01, 8'h55});
    wire_bytes.push_back({2'b01, 8'hD5});
    foreach (frame[i]) wire_bytes.push_back({2'b01, frame[i]});
    if (error_byte >= 0) wire_bytes[first + error_byte][9] = 1'b1;
    for (int i = 0; i < 12; i++) wire_bytes.push_back({2'b00, 8'hDD});
  endtask

  initial forever begin
    logic [9:0] next;
    next = (wire_bytes.size() > 0 && rx_enabled) ? wire_bytes.pop_front() : {2'b00, 8'hDD};
    rx_ctl = next[8];
    rxd = next[3:0];
    #2 rxc = 1'b1;
    #(half - 2.0);
    rxd = next[7:4];
    rx_ctl = next[8] ^ next[9];
    #2 rxc = 1'b0;
    #(half - 2.0);
  end

  task automatic wait_sent_wire();
    while (wire_bytes.size() > 0) #100;
    #2000;
  endtask

  // Commands out of the port, in the receive clock
  logic [7:0] commands [$][$];
  logic [7:0] command_bytes [$];
  int         rx_packets = 0, rx_dropped = 0;

  int ready_percent = 75;

  always @(posedge rx_clk_out) begin
    command_ready <= $urandom_range(0, 99) < ready_percent;
    if (command_valid && command_ready) begin
      command_bytes.push_back(command_data);
      if (command_last) begin
        commands.push_back(command_bytes);
        command_bytes.delete();
      end
    end
    if (rx_packets_pulse) rx_packets++;
    if (rx_dropped_pulse) rx_dropped++;
  end

  // RGMII transmit side, sampled 2 ns after each TXC edge
  logic [7:0] sent [$][$];
  logic [7:0] sent_bytes [$];
  logic [3:0] low_nibble;
  logic       low_control, in_frame = 1'b0;
  int         tx_packets = 0;
  realtime    last_end = 0;

  always @(posedge txc) begin
    #2;
    low_nibble = txd;
    low_control = tx_ctl;
  end

  always @(negedge txc) begin
    #2;
    if (low_control) begin
      if (!in_frame) check($realtime - last_end >= 95.0, $sformatf("inter-frame gap %0.1f ns", $realtime - last_end));
      in_frame = 1'b1;
      check(tx_ctl == 1'b1, "TX_CTL halves differ");
      sent_bytes.push_back({txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 1'b0;
      last_end = $realtime;
      sent.push_back(sent_bytes);
      sent_bytes.delete();
    end
  end

  always @(posedge tx_clk) if (tx_packets_pulse) tx_packets++;

  // Frame checks on what the port sent, returning the frame without preamble and FCS
  task automatic take_frame(output logic [7:0] body [$], input string name);
    logic [7:0] raw [$];
    logic [31:0] value;
    int waited = 0;
    body.delete();
    while (sent.size() == 0 && waited < 200000) begin
      #8;
      waited++;
    end
    if (sent.size() == 0) begin
      check(0, {name, ": no frame sent"});
      return;
    end
    raw = sent.pop_front();
    check(raw.size() >= 72, $sformatf("%s: %0d bytes on the wire", name, raw.size()));
    for (int i = 0; i < 7; i++) check(raw[i] == 8'h55, {name, ": preamble"});
    check(raw[7] == 8'hD5, {name, ": SFD"});
    for (int i = 8; i < raw.size() - 4; i++) body.push_back(raw[i]);
    value = fcs(body);
    check({raw[raw.size() - 1], raw[raw.size() - 2], raw[raw.size() - 3], raw[raw.size() - 4]} == value, {name, ": FCS"});
  endtask

  task automatic check_udp(input logic [7:0] body [$], input logic [47:0] mac, input logic [31:0] ip,
                           input logic [15:0] source_port, input logic [15:0] port,
                           input logic [7:0] payload [$], input string name);
    if (body.size() < 42) return;
    check({body[0], body[1], body[2], body[3], body[4], body[5]} == mac, {name, ": destination MAC"});
    check({body[6], body[7], body[8], body[9], body[10], body[11]} == IMAGE_MAC, {name, ": source MAC"});
    check({body[12], body[13]} == 16'h0800 && body[14] == 8'h45 && body[22] == 8'd64 && body[23] == 8'd17,
          {name, ": IPv4 fields"});
    check(ones_sum(body, 14, 20) == 16'hFFFF, {name, ": IPv4 checksum"});
    check({body[16], body[17]} == 16'(28 + payload.size()), {name, ": IPv4 length"});
    check({body[26], body[27], body[28], body[29]} == IMAGE_IP, {name, ": source IP"});
    check({body[30], body[31], body[32], body[33]} == ip, {name, ": destination IP"});
    check({body[34], body[35]} == source_port && {body[36], body[37]} == port, {name, ": ports"});
    check({body[38], body[39]} == 16'(8 + payload.size()) && {body[40], body[41]} == 0, {name, ": UDP length"});
    check(body.size() == ((42 + payload.size() < 60) ? 60 : 42 + payload.size()), $sformatf("%s: frame %0d bytes", name, body.size()));
    foreach (payload[i]) if (42 + i < body.size()) check(body[42 + i] == payload[i], $sformatf("%s: payload byte %0d", name, i));
  endtask

  task automatic wait_commands(input int count);
    int waited = 0;
    while (commands.size() < count && waited < 100000) begin
      #8;
      waited++;
    end
    check(commands.size() == count, $sformatf("%0d commands out, expected %0d", commands.size(), count));
  endtask

  task automatic expect_command(input logic [7:0] payload [$], input string name);
    logic [7:0] c [$];
    logic [7:0] expected [$];
    if (commands.size() == 0) return;
    c = commands.pop_front();
    for (int i = 5; i >= 0; i--) expected.push_back(HOST_MAC[8*i +: 8]);
    for (int i = 3; i >= 0; i--) expected.push_back(HOST_IP[8*i +: 8]);
    expected.push_back(8'h1B); expected.push_back(8'h58);
    foreach (payload[i]) expected.push_back(payload[i]);
    check(c.size() == expected.size(), $sformatf("%s: %0d bytes, expected %0d", name, c.size(), expected.size()));
    foreach (expected[i]) if (i < c.size()) check(c[i] == expected[i], $sformatf("%s: byte %0d", name, i));
  endtask

  // Reply and payload streams in the transmit clock
  task automatic push_stream(input bit reply, input logic [7:0] bytes [$], input bit cut = 1'b0);
    foreach (bytes[i]) begin
      @(negedge tx_clk);
      if (reply) begin
        reply_valid = 1'b1; reply_data = bytes[i]; reply_last = (i == bytes.size() - 1);
        @(posedge tx_clk);
        while (!reply_ready) @(posedge tx_clk);
      end else begin
        payload_valid = 1'b1; payload_data = bytes[i]; payload_last = !cut && (i == bytes.size() - 1);
        @(posedge tx_clk);
        while (!payload_ready) @(posedge tx_clk);
      end
    end
    @(negedge tx_clk);
    if (reply) reply_valid = 1'b0;
    else payload_valid = 1'b0;
  endtask

  function automatic void reply_bytes(output logic [7:0] bytes [$], input logic [7:0] words);
    bytes.delete();
    for (int i = 5; i >= 0; i--) bytes.push_back(HOST_MAC[8*i +: 8] ^ 8'h01);
    for (int i = 3; i >= 0; i--) bytes.push_back(HOST_IP[8*i +: 8] ^ 8'h01);
    bytes.push_back(8'h1B); bytes.push_back(8'h59);
    bytes = {bytes, 8'h54, 8'h43, 8'h00, 8'h07, 8'h81, words, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h20};
    for (int i = 0; i < 4 * words; i++) bytes.push_back(8'(i));
  endfunction

  function automatic void video_bytes(output logic [7:0] bytes [$], input int count);
    bytes = {8'h54, 8'h42, 8'h02, 8'h01, 8'h00, 8'h03, 8'h00, 8'h04, 8'(count >> 8), 8'(count), 8'h00, 8'h01};
    for (int i = 0; i < count; i++) bytes.push_back(8'(i * 3));
  endfunction

  logic [7:0] payload [$];
  int         payload_error_bytes [3] = '{0, 3, 7};
  logic [7:0] body [$];
  logic [7:0] bytes [$];
  logic [7:0] stripped [$];

  initial begin
    #100;
    control_reset = 1'b0;
    #50;
    @(posedge tx_clk) tx_reset = 1'b0;
    @(posedge rx_clk_out) rx_reset = 1'b0;

    // Command in the first cycle after the receive reset
    payload = {8'h54, 8'h43, 8'h00, 8'h01, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, payload);
    send_frame();
    wait_commands(1);
    expect_command(payload, "first command");

    // PHY reset, MDC and link
    wait (phy_reset_n == 1'b1);
    check($time > 4000 && $time < 6000, $sformatf("PHY reset released at %0t", $time));
    repeat (2) @(posedge mdc);
    begin
      realtime rise;
      rise = $realtime;
      @(posedge mdc);
      check($realtime - rise == 400.0, $sformatf("MDC period %0.1f ns", $realtime - rise));
    end
    check(mdio === 1'bz, "MDIO driven");
    check(link_up == 1'b1, "link not up with in-band status");

    // Dropped frames: bad FCS, other MAC, other IP, other port, short payload, broadcast UDP
    udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, payload);
    send_frame(1'b1);
    udp_frame(IMAGE_MAC ^ 48'h1, IMAGE_IP, COMMAND_PORT, payload);
    send_frame();
    udp_frame(IMAGE_MAC, IMAGE_IP ^ 32'h1, COMMAND_PORT, payload);
    send_frame();
    udp_frame(IMAGE_MAC, IMAGE_IP, DATA_PORT, payload);
    send_frame();
    udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, '{8'h54, 8'h43, 8'h00, 8'h01, 8'h01, 8'h01, 8'h00});
    send_frame();
    udp_frame(48'hFFFF_FFFF_FFFF, IMAGE_IP, COMMAND_PORT, payload);
    send_frame();

    // Then two back-to-back commands, the longest one first
    payload.delete();
    for (int i = 0; i < 76; i++) payload.push_back(8'(i + 1));
    udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, payload);
    send_frame();
    udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, '{8'h54, 8'h43, 8'h00, 8'h02, 8'h01, 8'h01, 8'h00, 8'h00});
    send_frame();
    wait_commands(2);
    expect_command(payload, "76-byte command");
    expect_command('{8'h54, 8'h43, 8'h00, 8'h02, 8'h01, 8'h01, 8'h00, 8'h00}, "8-byte command");
    #200;
    check(rx_packets == 3, $sformatf("RX_PACKETS %0d", rx_packets));
    check(rx_dropped == 6, $sformatf("RX_DROPPED %0d", rx_dropped));

    // ARP for our address is answered, for another is not
    arp_frame(IMAGE_IP ^ 32'h0000_00FF);
    send_frame();
    arp_frame(IMAGE_IP);
    send_frame();
    take_frame(body, "ARP reply");
    if (body.size() >= 42) begin
      check({body[0], body[1], body[2], body[3], body[4], body[5]} == HOST_MAC, "ARP destination");
      check({body[12], body[13]} == 16'h0806 && {body[20], body[21]} == 16'd2, "ARP opcode");
      check({body[22], body[23], body[24], body[25], body[26], body[27]} == IMAGE_MAC, "ARP sender MAC");
      check({body[28], body[29], body[30], body[31]} == IMAGE_IP, "ARP sender IP");
      check({body[38], body[39], body[40], body[41]} == HOST_IP, "ARP target IP");
      check(body.size() == 60, "ARP reply length");
    end
    #2000;
    check(sent.size() == 0, "ARP for another address answered");

    // A reply goes to the address in its header
    reply_bytes(bytes, 8'd2);
    push_stream(1'b1, bytes);
    take_frame(body, "reply");
    stripped = bytes[12:$];
    check_udp(body, HOST_MAC ^ 48'h01_01_01_01_01_01, HOST_IP ^ 32'h01_01_01_01, COMMAND_PORT, 16'h1B59, stripped, "reply");

    // A reply cut by a reset is not sent: wrong length, then wrong magic
    reply_bytes(bytes, 8'd2);
    void'(bytes.pop_back());
    push_stream(1'b1, bytes);
    reply_bytes(bytes, 8'd1);
    bytes[12] = 8'h00;
    push_stream(1'b1, bytes);
    #3000;
    check(sent.size() == 0, "cut reply was sent");

    // Video packet to the host address, and a packet with a wrong count dropped
    video_bytes(bytes, 40);
    push_stream(1'b0, bytes);
    take_frame(body, "video");
    check_udp(body, HOST_MAC, HOST_IP, DATA_PORT, DATA_PORT, bytes, "video");
    video_bytes(bytes, 40);
    bytes[9] = 8'd41;
    push_stream(1'b0, bytes);
    #3000;
    check(sent.size() == 0, "packet with a wrong count was sent");

    // A packet cut by a close of the FIFO's transmit side is dropped, and the
    // next one goes out whole
    video_bytes(bytes, 600);
    payload = bytes[0:299];
    push_stream(1'b0, payload, 1'b1);
    payload_close = 1'b1;
    repeat (16) @(negedge tx_clk);
    payload_close = 1'b0;
    video_bytes(bytes, 40);
    push_stream(1'b0, bytes);
    take_frame(body, "packet after a cut one");
    check_udp(body, HOST_MAC, HOST_IP, DATA_PORT, DATA_PORT, bytes, "packet after a cut one");
    #3000;
    check(sent.size() == 0, "cut packet was sent");

    // A close that rises with the last byte of a packet leaves it whole
    video_bytes(bytes, 40);
    fork
      push_stream(1'b0, bytes);
      begin
        wait (payload_valid && payload_last);
        payload_close = 1'b1;
      end
    join
    repeat (16) @(negedge tx_clk);
    payload_close = 1'b0;
    take_frame(body, "packet ending as the close rises");
    check_udp(body, HOST_MAC, HOST_IP, DATA_PORT, DATA_PORT, bytes, "packet ending as the close rises");

    // A reply waiting at the end of a packet goes before the next packet
    video_bytes(bytes, 1024);
    push_stream(1'b0, bytes);
    fork
      push_stream(1'b0, bytes);
      begin
        #400;
        reply_bytes(payload, 8'd1);
        push_stream(1'b1, payload);
      end
    join
    take_frame(body, "first packet");
    check(body.size() == 42 + 1036, "first packet length");
    take_frame(body, "reply between packets");
    check(body.size() >= 38 && {body[34], body[35]} == COMMAND_PORT, "reply did not go between the packets");
    take_frame(body, "second packet");
    check(body.size() == 42 + 1036, "second packet length");

    // Receive reset in the middle of a frame: that frame is lost, the next one arrives
    payload = {8'h54, 8'h43, 8'h00, 8'h03, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, payload);
    send_frame();
    #200;
    @(posedge rx_clk_out) rx_reset = 1'b1;
    repeat (4) @(posedge rx_clk_out);
    rx_reset = 1'b0;
    #1000;
    check(commands.size() == 0, "frame cut by the receive reset came out");
    payload[3] = 8'h04;
    udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, payload);
    send_frame();
    wait_commands(1);
    expect_command(payload, "command after receive reset");

    // Transmit reset in the middle of a packet, then a reply in the first cycle after
    video_bytes(bytes, 1024);
    push_stream(1'b0, bytes);
    #3000;
    @(posedge tx_clk) tx_reset = 1'b1;
    repeat (4) @(posedge tx_clk);
    tx_reset = 1'b0;
    reply_bytes(bytes, 8'd1);
    push_stream(1'b1, bytes);
    #4000;
    check(sent.size() == 2, $sformatf("%0d frames after the transmit reset, expected a cut one and the reply", sent.size()));
    if (sent.size() == 2) begin
      void'(sent.pop_front());
      take_frame(body, "reply after transmit reset");
      stripped = bytes[12:$];
      check_udp(body, HOST_MAC ^ 48'h01_01_01_01_01_01, HOST_IP ^ 32'h01_01_01_01, COMMAND_PORT, 16'h1B59, stripped,
                "reply after transmit reset");
    end

    // RX_ER in the first preamble byte, inside the preamble and in the SFD
    begin
      int packets_before, dropped_before;
      #2000;
      packets_before = rx_packets;
      dropped_before = rx_dropped;
      payload = {8'h54, 8'h43, 8'h00, 8'h05, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      foreach (payload_error_bytes[i]) begin
        udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, payload);
        send_frame(1'b0, payload_error_bytes[i]);
      end
      wait_sent_wire();
      check(commands.size() == 0, $sformatf("%0d frames with RX_ER before the data came out", commands.size()));
      check(rx_packets == packets_before && rx_dropped == dropped_before + 3,
            $sformatf("RX_ER before the data: RX_PACKETS +%0d, RX_DROPPED +%0d, expected +0 and +3",
                      rx_packets - packets_before, rx_dropped - dropped_before));
      commands.delete();
    end

    // 200 reads back to back while the command side takes a byte in about
    // twelve cycles, so the ring fills and frames start without room. Every
    // frame must come out once, in order, or be dropped and counted.
    begin
      int packets_before, dropped_before, previous, repeated;
      packets_before = rx_packets;
      dropped_before = rx_dropped;
      ready_percent = 8;
      for (int n = 1; n <= 200; n++) begin
        payload = {8'h54, 8'h43, 8'(n >> 8), 8'(n), 8'h01, 8'h10, 8'h00, 8'h20, 8'h00, 8'h00, 8'h00, 8'h00};
        udp_frame(IMAGE_MAC, IMAGE_IP, COMMAND_PORT, payload);
        send_frame();
      end
      wait_sent_wire();
      ready_percent = 75;
      for (int waited = 0; waited < 100 && commands.size() < rx_packets - packets_before; waited++) #1000;
      #2000;
      check(rx_packets + rx_dropped == packets_before + dropped_before + 200,
            $sformatf("full ring: %0d of 200 frames counted", rx_packets + rx_dropped - packets_before - dropped_before));
      check(rx_dropped > dropped_before, "full ring: no frame dropped, the ring never filled");
      check(commands.size() == rx_packets - packets_before,
            $sformatf("full ring: %0d commands out, RX_PACKETS +%0d", commands.size(), rx_packets - packets_before));
      previous = 0;
      repeated = 0;
      foreach (commands[i]) begin
        logic [7:0] c [$];
        int sequence_number;
        c = commands[i];
        sequence_number = (c.size() == 24) ? {c[14], c[15]} : -1;
        if (c.size() != 24 || c[12] != 8'h54 || c[13] != 8'h43 || sequence_number <= previous) repeated++;
        else previous = sequence_number;
      end
      check(repeated == 0, $sformatf("full ring: %0d commands repeated, out of order or malformed", repeated));
      $display("full ring: %0d commands out, %0d dropped", commands.size(), rx_dropped - dropped_before);
      commands.delete();
    end

    // 200 ARP requests back to back. A reply is a little longer than its
    // request, so some cannot be answered, and each of those must be counted
    // as dropped rather than received.
    begin
      int packets_before, dropped_before, replies;
      #2000;
      sent.delete();
      packets_before = rx_packets;
      dropped_before = rx_dropped;
      for (int n = 0; n < 200; n++) begin
        arp_frame(IMAGE_IP);
        send_frame();
      end
      wait_sent_wire();
      #2000;
      replies = 0;
      while (sent.size() > 0) begin
        take_frame(body, "ARP flood reply");
        if (body.size() == 60 && {body[12], body[13]} == 16'h0806 && {body[20], body[21]} == 16'd2
            && {body[38], body[39], body[40], body[41]} == HOST_IP)
          replies++;
        else
          check(0, "ARP flood: frame other than an ARP reply");
      end
      check(rx_packets - packets_before == replies && rx_dropped - dropped_before == 200 - replies,
            $sformatf("ARP flood: %0d replies, RX_PACKETS +%0d, RX_DROPPED +%0d",
                      replies, rx_packets - packets_before, rx_dropped - dropped_before));
      $display("ARP flood: %0d replies, %0d dropped", replies, rx_dropped - dropped_before);
    end

    #200;
    if (errors == 0) $display("tb_eth_port: PASS");
    else $display("tb_eth_port: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_eth_port: FAIL, time-out");
    $finish;
  end

endmodule
