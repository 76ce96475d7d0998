// Gigabit PHY and host behind one RGMII port
`timescale 1ns/1ps
module rgmii_phy #(
  parameter string       NAME = "a",
  parameter logic [47:0] HOST_MAC = 48'h02_00_00_00_01_0A,
  parameter logic [31:0] HOST_IP = {8'd192, 8'd168, 8'd1, 8'd100},
  parameter logic [47:0] IMAGE_MAC = 48'h02_00_00_00_00_0A,
  parameter logic [31:0] IMAGE_IP = {8'd192, 8'd168, 8'd1, 8'd10},
  parameter real         RX_CLOCK_LAG_NS = 2.0,
  parameter real         TX_SAMPLE_NS = 2.0,
  parameter real         LINK_UP_NS = 2000.0,
  parameter real         ARP_DELAY_NS = 10000.0,
  parameter real         ARP_TIMEOUT_NS = 100000.0,
  parameter bit          CHECK_REPLY_ADDRESS = 1'b1
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       mdc,
  inout  wire        mdio,
  input  logic       phy_reset_n,
  output logic       phy_int_n,
  input  int         received_fd,
  input  logic       image_tx_reset
);

  int errors = 0;
  int frames_received = 0;
  int frames_sent = 0;
  int frames_aborted = 0;
  int arp_replies = 0;
  int probe_replies = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0d ns phy %s: ERROR %s", $time, NAME, message);
  endfunction

  // Image addresses, tracked from register replies
  logic [47:0] image_mac = IMAGE_MAC;
  logic [31:0] image_ip = IMAGE_IP;
  logic [47:0] image_mac_previous = IMAGE_MAC;
  logic [31:0] image_ip_previous = IMAGE_IP;

  function automatic void set_image_mac(input logic [47:0] mac);
    image_mac_previous = image_mac;
    image_mac = mac;
  endfunction

  function automatic void set_image_ip(input logic [31:0] ip);
    image_ip_previous = image_ip;
    image_ip = ip;
  endfunction

  // CRC-32 of Ethernet, reflected
  function automatic logic [31:0] fcs_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] result;
    result = value;
    for (int i = 0; i < 8; i++)
      result = (result >> 1) ^ ((result[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return result;
  endfunction

  // Link state
  logic link_up = 1'b0;
  real  rx_ppm = 0.0;

  function automatic void set_rx_ppm(input real value);
    rx_ppm = value;
  endfunction

  always @(phy_reset_n) begin
    link_up = 1'b0;
    if (phy_reset_n === 1'b1) begin
      #(LINK_UP_NS);
      if (phy_reset_n === 1'b1) link_up = 1'b1;
    end
  end

  assign phy_int_n = 1'b1;

  // Host frame building
  // Bytes of queued frames with preamble and FCS, bit 8 marks the last byte
  logic [8:0]  send_bytes [$];
  logic [7:0]  stage [$];
  logic [7:0]  frame [$];
  logic [15:0] ip_identification = 16'd0;
  bit          rx_valid = 1'b0;

  function automatic void stage_clear();
    stage.delete();
  endfunction

  function automatic void stage_byte(input logic [7:0] value);
    stage.push_back(value);
  endfunction

  function automatic void push_field(input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) frame.push_back(value[8*i +: 8]);
  endfunction

  bit probe_next = 1'b0;

  // Kept static, as Icarus cannot size a queue local to an automatic function
  logic [8:0] framed [$];

  function automatic void commit_frame(input bit first = 1'b0);
    logic [31:0] crc;
    while (frame.size() < 60) frame.push_back(8'h00);
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = fcs_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
    framed.delete();
    for (int i = 0; i < 7; i++) framed.push_back({1'b0, 8'h55});
    framed.push_back({1'b0, 8'hD5});
    foreach (frame[i]) framed.push_back({(i == frame.size() - 1), frame[i]});
    frame.delete();
    if (first && !rx_valid) begin
      for (int i = framed.size() - 1; i >= 0; i--) send_bytes.push_front(framed[i]);
      probe_next = 1'b1;
    end else begin
      foreach (framed[i]) send_bytes.push_back(framed[i]);
    end
  endfunction

  // Sends the staged bytes as the payload of one UDP datagram
  function automatic void send_udp(input logic [15:0] source_port, input logic [15:0] destination_port,
                                   input bit first = 1'b0);
    logic [31:0] sum;
    int          total;
    total = 28 + stage.size();
    frame.delete();
    push_field(image_mac, 6);
    push_field(HOST_MAC, 6);
    push_field(16'h0800, 2);
    sum = 32'h4500 + 32'(total) + 32'(ip_identification) + 32'h4000 + 32'h4011
        + 32'(HOST_IP[31:16]) + 32'(HOST_IP[15:0]) + 32'(image_ip[31:16]) + 32'(image_ip[15:0]);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    push_field(16'h4500, 2);
    push_field(64'(total), 2);
    push_field(ip_identification, 2);
    push_field(16'h4000, 2);
    push_field(16'h4011, 2);
    push_field(~sum[15:0], 2);
    push_field(HOST_IP, 4);
    push_field(image_ip, 4);
    push_field(source_port, 2);
    push_field(destination_port, 2);
    push_field(64'(total - 20), 2);
    push_field(16'h0000, 2);
    foreach (stage[i]) frame.push_back(stage[i]);
    stage.delete();
    ip_identification = ip_identification + 16'd1;
    commit_frame(first);
  endfunction

  function automatic void send_arp_request(input logic [31:0] target_ip);
    frame.delete();
    push_field(48'hFFFF_FFFF_FFFF, 6);
    push_field(HOST_MAC, 6);
    push_field(16'h0806, 2);
    push_field(64'h0001_0800_0604_0001, 8);
    push_field(HOST_MAC, 6);
    push_field(HOST_IP, 4);
    push_field(48'h0, 6);
    push_field(target_ip, 4);
    commit_frame();
  endfunction

  // Receive direction towards the image
  // The PHY's receive delay is off, so RXC and the data change together at
  // its pins. RXC is driven RX_CLOCK_LAG_NS late to stand in for the clock
  // network of the FPGA, which the zero-delay RTL does not have. Idle cycles
  // carry the in-band status of a 1000 Mb/s full duplex link.
  real        next_time;
  logic [7:0] rx_byte;
  logic [8:0] next_byte;
  bit         corrupt_next_byte = 1'b0;
  int         idle_bytes;

  // Host link faults. With inband_down the idle cycles carry link bit 0 and
  // queued frames wait, and with rxc_stopped RXC stays low between frames.
  // preamble_error asserts RX_ER during that byte (0 to 7, the SFD being 7)
  // of the next frame that starts.
  bit inband_down = 1'b0;
  bit rxc_stopped = 1'b0;
  int preamble_error = -1;
  int frame_byte = 0;
  bit error_byte;

  task automatic wait_until(input real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    idle_bytes = 0;
    forever begin
      if (!link_up) begin
        // A frame cut by the link drop is lost
        while (rx_valid && send_bytes.size() > 0) begin
          next_byte = send_bytes.pop_front();
          rx_valid = !next_byte[8];
        end
        rx_valid = 1'b0;
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        @(posedge link_up);
        next_time = $realtime;
        idle_bytes = 0;
      end

      if (rxc_stopped && !rx_valid) begin
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        wait (!rxc_stopped || !link_up);
        next_time = $realtime;
        idle_bytes = 0;
        continue;
      end

      // A probe goes out at once, the first RXC edge after the reset it follows
      if (send_bytes.size() > 0 && (rx_valid || ((idle_bytes >= 12 || probe_next) && !inband_down))) begin
        probe_next = 1'b0;
        if (!rx_valid) frame_byte = 0;
        next_byte = send_bytes.pop_front();
        rx_byte = next_byte[7:0];
        rx_valid = !next_byte[8];
        if (corrupt_next_byte && rx_valid) begin
          rx_byte = rx_byte ^ 8'h01;
          corrupt_next_byte = 1'b0;
        end
        error_byte = frame_byte == preamble_error;
        if (error_byte) preamble_error = -1;
        frame_byte++;
        if (next_byte[8]) frames_sent++;
        idle_bytes = 0;
        rxd = rx_byte[3:0];
        rx_ctl = 1'b1;
        wait_until(next_time + RX_CLOCK_LAG_NS);
        rxc = 1'b1;
        next_time = next_time + 4.0 / (1.0 + rx_ppm * 1.0e-6);
        wait_until(next_time);
        rxd = rx_byte[7:4];
        // RX_DV xor RX_ER on the falling edge
        if (error_byte) rx_ctl = 1'b0;
        wait_until(next_time + RX_CLOCK_LAG_NS);
        rxc = 1'b0;
        next_time = next_time + 4.0 / (1.0 + rx_ppm * 1.0e-6);
        wait_until(next_time);
      end else begin
        rx_valid = 1'b0;
        if (idle_bytes < 12) idle_bytes++;
        rxd = inband_down ? 4'b1100 : 4'b1101;
        rx_ctl = 1'b0;
        wait_until(next_time + RX_CLOCK_LAG_NS);
        rxc = 1'b1;
        next_time = next_time + 4.0 / (1.0 + rx_ppm * 1.0e-6);
        wait_until(next_time);
        wait_until(next_time + RX_CLOCK_LAG_NS);
        rxc = 1'b0;
        next_time = next_time + 4.0 / (1.0 + rx_ppm * 1.0e-6);
        wait_until(next_time);
      end
    end
  end

  // ARP for the image after link up
  // The request for another address must go unanswered, so one reply is
  // expected for the two requests
  int arp_outstanding = 0;

  initial forever begin
    @(posedge link_up);
    #(ARP_DELAY_NS);
    if (link_up && !inband_down && !rxc_stopped) begin
      send_arp_request(image_ip);
      send_arp_request(image_ip ^ 32'h0000_00FF);
      arp_outstanding++;
      #(ARP_TIMEOUT_NS);
      if (arp_outstanding > 0) fail("no ARP reply within the timeout");
      arp_outstanding = 0;
    end
  end

  // Probe command in the first cycle after a reset
  // A command with opcode 0x7E is malformed, so the image answers it with
  // status 2 and changes no state. Its reply is checked here and kept out
  // of the received file.
  int probes_outstanding = 0;
  logic [15:0] probe_sequence = 16'hF000;

  function automatic void queue_probe();
    stage_clear();
    push_stage_word(16'h5443);
    push_stage_word(probe_sequence);
    stage_byte(8'h7E);
    stage_byte(8'h01);
    push_stage_word(16'h0000);
    push_stage_word(16'h0000);
    push_stage_word(16'h0000);
    send_udp(16'd7000, 16'd7000, 1'b1);
    probe_sequence = probe_sequence + 16'd1;
    probes_outstanding++;
  endfunction

  function automatic void push_stage_word(input logic [15:0] value);
    stage_byte(value[15:8]);
    stage_byte(value[7:0]);
  endfunction

  // XOR reduction, because Icarus misreports $isunknown on some concatenations
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Transmit direction from the image
  // The PHY's internal transmit clock delay is modelled by sampling
  // TX_SAMPLE_NS after each TXC edge.
  logic [3:0] rise_nibble;
  logic       rise_control;
  logic       in_frame = 1'b0;
  logic       reset_seen = 1'b0;
  logic       error_seen = 1'b0;
  logic [7:0] received [$];
  real        frame_end_time = -1000.0;
  real        frame_start_time;

  always @(posedge image_tx_reset) reset_seen = 1'b1;

  always @(posedge txc) begin
    #(TX_SAMPLE_NS);
    rise_nibble = txd;
    rise_control = tx_ctl;
    if (image_tx_reset === 1'b1 && tx_ctl !== 1'b0) fail("TX_CTL active while the transmit domain is in reset");
  end

  always @(negedge txc) begin
    #(TX_SAMPLE_NS);
    if (unknown({rise_nibble, rise_control, txd, tx_ctl}) && (in_frame || rise_control !== 1'b0))
      fail("unknown value on TXD or TX_CTL");
    if (rise_control === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        reset_seen = image_tx_reset;
        error_seen = 1'b0;
        received.delete();
        frame_start_time = $realtime;
        if (frame_start_time - frame_end_time < 96.0 - 4.0)
          fail($sformatf("inter-frame gap of %0.1f ns", frame_start_time - frame_end_time));
      end
      if (tx_ctl !== 1'b1) error_seen = 1'b1;
      received.push_back({txd, rise_nibble});
    end else if (in_frame) begin
      in_frame = 1'b0;
      frame_end_time = $realtime;
      if (reset_seen || image_tx_reset) begin
        frames_aborted++;
      end else begin
        if (error_seen) fail("TX_ER asserted inside a frame");
        check_frame();
      end
    end
  end

  function automatic logic [15:0] field16(input int offset);
    logic [7:0] high, low;
    high = received[offset];
    low = received[offset + 1];
    return {high, low};
  endfunction

  function automatic logic [31:0] field32(input int offset);
    return {field16(offset), field16(offset + 2)};
  endfunction

  function automatic logic [47:0] field48(input int offset);
    return {field16(offset), field32(offset + 2)};
  endfunction

  // Start times of the plot and video frames, none of which may come while
  // the testbench holds packets_refused
  real packet_starts [$];
  bit  packets_refused = 1'b0;

  // The testbench's host takes every register reply while host_all is set,
  // and the one to host_sequence while host_one is set
  bit          host_all = 1'b0;
  bit          host_one = 1'b0;
  logic [15:0] host_sequence = 16'h0000;
  string       host_replies [$];

  // Frame checks
  task automatic check_frame();
    logic [31:0] crc;
    logic [31:0] frame_check;
    logic [31:0] sum;
    int          length;
    int          total;
    int          udp_length;
    string       line;
    logic [15:0] ethertype;

    frames_received++;
    length = received.size();
    if (length < 8 + 64 || length > 8 + 1518) begin
      fail($sformatf("frame of %0d bytes with preamble", length));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (received[i] != 8'h55) begin
        fail($sformatf("preamble byte %0d is %02h", i, received[i]));
        return;
      end
    if (received[7] != 8'hD5) begin
      fail($sformatf("SFD is %02h", received[7]));
      return;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < length - 4; i++) crc = fcs_byte(crc, received[i]);
    crc = ~crc;
    frame_check = field32(length - 4);
    if (crc != {frame_check[7:0], frame_check[15:8], frame_check[23:16], frame_check[31:24]}) begin
      fail("bad FCS");
      return;
    end

    // Frame without preamble from here, offsets from the destination MAC
    for (int i = 0; i < 8; i++) void'(received.pop_front());
    length = length - 12;
    ethertype = field16(12);
    if (field48(6) != image_mac && field48(6) != image_mac_previous)
      fail($sformatf("source MAC %012h", field48(6)));

    if (ethertype == 16'h0806) begin
      check_arp();
      return;
    end
    if (ethertype != 16'h0800) begin
      fail($sformatf("ethertype %04h", ethertype));
      return;
    end

    // IPv4 header
    if (received[14] != 8'h45) fail($sformatf("IPv4 version and header length %02h", received[14]));
    total = field16(16);
    if (total < 28 || 14 + total > length || (total > 46 && 14 + total != length)) begin
      fail($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, length));
      return;
    end
    if ((field16(20) & 16'h3FFF) != 0) fail("fragmented IPv4 datagram");
    if (received[22] != 8'd64) fail($sformatf("TTL %0d", received[22]));
    if (received[23] != 8'd17) fail($sformatf("IP protocol %0d", received[23]));
    sum = 0;
    for (int i = 0; i < 10; i++) sum = sum + 32'(field16(14 + 2 * i));
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] != 16'hFFFF) fail("bad IPv4 header checksum");
    if (field32(26) != image_ip && field32(26) != image_ip_previous)
      fail($sformatf("source IP %08h", field32(26)));

    // UDP header
    udp_length = field16(38);
    if (udp_length != total - 20) fail($sformatf("UDP length %0d, IP total %0d", udp_length, total));
    if (field16(40) != 16'h0000) fail("UDP checksum not zero");

    // Every command comes from the host's MAC, address and port 7000, so
    // every reply must go back there
    if (CHECK_REPLY_ADDRESS && field16(34) == 16'd7000
        && (field48(0) != HOST_MAC || field32(30) != HOST_IP || field16(36) != 16'd7000))
      fail($sformatf("reply to MAC %012h, IP %08h, port %0d", field48(0), field32(30), field16(36)));
    if (field16(34) == 16'd7001) begin
      packet_starts.push_back(frame_start_time);
      if (packets_refused) fail("plot or video packet sent while the link is down");
    end

    // Probe replies stay out of the received file
    if (udp_length >= 16 && received[46] == 8'hFE && received[42] == 8'h54 && received[43] == 8'h43) begin
      probe_replies++;
      if (probes_outstanding == 0) fail("probe reply with no probe outstanding");
      else probes_outstanding--;
      if (field16(48) != 16'd2) fail($sformatf("probe reply status %0d", field16(48)));
      return;
    end

    // Replies to the testbench's own host go to it, not to the received file
    if (udp_length >= 16 && received[42] == 8'h54 && received[43] == 8'h43
        && (host_all || (host_one && field16(44) == host_sequence))) begin
      line = "";
      for (int i = 0; i < udp_length - 8; i++) line = {line, $sformatf("%02x", received[42 + i])};
      host_replies.push_back(line);
      return;
    end

    line = $sformatf("%0d %s %0d ", longint'($realtime), NAME, field16(36));
    for (int i = 0; i < udp_length - 8; i++) line = {line, $sformatf("%02x", received[42 + i])};
    $fdisplay(received_fd, "%s", line);
    $fflush(received_fd);
    note_reply(udp_length - 8);
  endtask

  task automatic check_arp();
    if (field48(0) != HOST_MAC) fail($sformatf("ARP reply to MAC %012h", field48(0)));
    if (field32(14) != 32'h0001_0800 || field16(18) != 16'h0604)
      fail("ARP hardware or protocol fields");
    if (field16(20) != 16'd2) fail($sformatf("ARP opcode %0d", field16(20)));
    if (field48(22) != image_mac) fail($sformatf("ARP sender MAC %012h", field48(22)));
    if (field32(28) != image_ip) begin
      fail($sformatf("ARP reply for IP %08h", field32(28)));
      return;
    end
    if (field48(32) != HOST_MAC || field32(38) != HOST_IP) fail("ARP target fields");
    arp_replies++;
    if (arp_outstanding == 0) fail("ARP reply with no request outstanding");
    else arp_outstanding--;
  endtask

  // Register values returned by executed commands, as address and value
  logic [63:0] register_notes [$];

  task automatic note_reply(input int payload_length);
    int address;
    int count;
    if (payload_length < 12 || field16(42) != 16'h5443 || received[46] != 8'h82 || field16(48) != 16'd0) return;
    count = received[47];
    address = field32(50);
    if (payload_length < 12 + 4 * count) return;
    for (int i = 0; i < count; i++) register_notes.push_back({32'(address + i), field32(54 + 4 * i)});
  endtask

  // MDIO management slave, clause 22
  int          mdio_count = 0;
  int          preamble_ones = 0;
  logic [12:0] mdio_header;
  logic [15:0] mdio_shift;
  logic        mdio_drive = 1'b0;
  logic        mdio_out = 1'b1;
  logic [15:0] control_register = 16'h1140;

  function automatic logic [15:0] register_value(input logic [4:0] index);
    case (index)
      5'd0: return control_register;
      5'd1: return link_up ? 16'h796D : 16'h7949;
      5'd4: return 16'h01E1;
      5'd5: return link_up ? 16'h41E1 : 16'h0000;
      5'd9: return 16'h0200;
      5'd10: return link_up ? 16'h3800 : 16'h0000;
      default: return 16'h0000;
    endcase
  endfunction

  assign mdio = mdio_drive ? mdio_out : 1'bz;

  // Header is the second start bit, opcode, PHY address and register address
  always @(posedge mdc) begin
    if (mdio_count == 0) begin
      if (mdio === 1'b1) preamble_ones++;
      else if (mdio === 1'b0 && preamble_ones >= 32) mdio_count = 1;
      else preamble_ones = 0;
    end else if (mdio_count < 14) begin
      mdio_header = {mdio_header[11:0], mdio === 1'b1};
      mdio_count++;
      if (mdio_count == 14 && (!mdio_header[12] || mdio_header[11] == mdio_header[10])) begin
        mdio_count = 0;
        preamble_ones = 0;
      end
    end else begin
      mdio_count++;
      if (mdio_header[11:10] == 2'b10) begin
        #10;
        if (mdio_count == 15) begin
          mdio_drive = 1'b1;
          mdio_out = 1'b0;
          mdio_shift = register_value(mdio_header[4:0]);
        end else if (mdio_count <= 31) begin
          mdio_out = mdio_shift[15];
          mdio_shift = {mdio_shift[14:0], 1'b0};
        end else begin
          mdio_drive = 1'b0;
          mdio_count = 0;
          preamble_ones = 0;
        end
      end else begin
        mdio_shift = {mdio_shift[14:0], mdio === 1'b1};
        if (mdio_count == 32) begin
          if (mdio_header[4:0] == 5'd0) control_register = mdio_shift & 16'h7FFF;
          mdio_count = 0;
          preamble_ones = 0;
        end
      end
    end
  end

endmodule
