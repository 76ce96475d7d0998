// Receive MAC and UDP filter of one port. Frames are parsed as they arrive,
// and the payload of a command frame is written behind a 12-byte source
// header into a ring buffer. The frame is committed only when its FCS,
// lengths and addresses have all passed, so the register bus never sees a
// partial or corrupt command. ARP requests for our own address are handed to
// the transmitter.
module eth_rx
  import tbd_pkg::COMMAND_PORT;
  import eth_pkg::*;
#(
  parameter int MAX_PAYLOAD = 256
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic         in_error,
  input  logic [7:0]   in_data,

  input  logic [47:0]  mac,
  input  logic [31:0]  ip,

  output logic         command_valid,
  input  logic         command_ready,
  output logic [7:0]   command_data,
  output logic         command_last,

  output logic         arp_valid,
  input  logic         arp_ready,
  output logic [79:0]  arp_target,
  input  logic         arp_taken,

  output logic         inband_link,
  output logic         frame_pulse,
  output logic         rx_packets_pulse,
  output logic         rx_dropped_pulse
);

  localparam int DEPTH_LOG2 = 11;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int RESERVE = 12 + MAX_PAYLOAD;

  function automatic logic [7:0] byte_of48(input logic [47:0] value, input int index);
    return value[47 - 8 * index -: 8];
  endfunction

  function automatic logic [7:0] byte_of32(input logic [31:0] value, input int index);
    return value[31 - 8 * index -: 8];
  endfunction

  // In-band status between frames
  always_ff @(posedge clk or posedge reset)
    if (reset) inband_link <= 1'b0;
    else if (!in_valid && !in_error) inband_link <= in_data[0];

  // Framing
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;
  state_t      state;
  logic [10:0] index;
  logic [31:0] crc;
  logic        frame_end;

  assign frame_end = (state == FRAME) && !in_valid;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= IDLE;
      index <= '0;
      crc <= '1;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            if (in_data == PREAMBLE_BYTE) state <= PREAMBLE;
            else if (in_data == SFD_BYTE) state <= FRAME;
            else state <= DISCARD;
          end
        PREAMBLE:
          if (!in_valid) state <= IDLE;
          else if (in_data == SFD_BYTE) state <= FRAME;
          else if (in_data != PREAMBLE_BYTE) state <= DISCARD;
        FRAME:
          if (!in_valid) state <= IDLE;
        default:
          if (!in_valid) state <= IDLE;
      endcase

      if (state != FRAME) begin
        index <= '0;
        crc <= '1;
      end else if (in_valid) begin
        if (index != 11'h7FF) index <= index + 11'd1;
        crc <= crc_byte(crc, in_data);
      end
    end

  // Field checks, each cleared at the start of a frame
  logic        bad;
  logic        to_us, to_broadcast;
  logic [15:0] ethertype;
  logic        is_ipv4, is_arp;
  logic        long_frame;
  logic [15:0] frame_needed;
  logic        frame_reached;
  logic        arp_fields_ok, arp_target_ok;
  logic        ip_fields_ok, ip_target_ok;
  logic        port_ok;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [19:0] ip_sum;
  logic [7:0]  high_byte;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;
  logic        taking;

  assign taking = (state == FRAME) && in_valid;

  // One-hot position within the first 43 bytes, so each field check is a
  // single flip-flop and a byte compare
  logic [42:0] at;
  logic [7:0]  mac_expected, ip_expected;

  always_ff @(posedge clk or posedge reset)
    if (reset) at <= '0;
    else if (state != FRAME) at <= 43'd1;
    else if (taking) at <= at << 1;

  // Own addresses, taken from the configuration crossing into local flops
  // so that the byte choice below starts inside the receiver
  logic [47:0] mac_held;
  logic [31:0] ip_held;

  always_ff @(posedge clk) begin
    mac_held <= mac;
    ip_held <= ip;
  end

  // Expected address bytes are looked up one byte ahead
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      mac_expected <= '0;
      ip_expected <= '0;
    end else if (state != FRAME) begin
      mac_expected <= byte_of48(mac_held, 0);
      ip_expected <= '0;
    end else if (taking) begin
      mac_expected <= '0;
      ip_expected <= '0;
      for (int k = 0; k < 6; k++) if (at[k] && k < 5) mac_expected <= byte_of48(mac_held, k + 1);
      for (int k = 0; k < 4; k++) if (at[29 + k] || at[37 + k]) ip_expected <= byte_of32(ip_held, k);
    end

  // RX_ER counts from the first preamble byte
  always_ff @(posedge clk or posedge reset)
    if (reset) bad <= 1'b0;
    else if (!in_valid) bad <= 1'b0;
    else if (in_error || (state == FRAME && index == 11'h7FF)) bad <= 1'b1;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      to_us <= 1'b0;
      to_broadcast <= 1'b0;
      ethertype <= '0;
      is_ipv4 <= 1'b0;
      is_arp <= 1'b0;
      long_frame <= 1'b0;
      arp_fields_ok <= 1'b0;
      arp_target_ok <= 1'b0;
      ip_fields_ok <= 1'b0;
      ip_target_ok <= 1'b0;
      port_ok <= 1'b0;
      ip_total <= '0;
      udp_length <= '0;
      ip_sum <= '0;
      high_byte <= '0;
      sender_mac <= '0;
      sender_ip <= '0;
    end else if (state != FRAME) begin
      to_us <= 1'b1;
      to_broadcast <= 1'b1;
      arp_fields_ok <= 1'b1;
      arp_target_ok <= 1'b1;
      ip_fields_ok <= 1'b1;
      ip_target_ok <= 1'b1;
      port_ok <= 1'b1;
      ip_sum <= '0;
      is_ipv4 <= 1'b0;
      is_arp <= 1'b0;
      long_frame <= 1'b0;
    end else if (taking) begin
      // Ethernet header
      if (at[5:0] != 0) begin
        if (in_data != mac_expected) to_us <= 1'b0;
        if (in_data != 8'hFF) to_broadcast <= 1'b0;
      end
      if (at[12] || at[13]) ethertype <= {ethertype[7:0], in_data};
      if (at[14]) begin
        is_ipv4 <= ethertype == ETHERTYPE_IPV4;
        is_arp <= ethertype == ETHERTYPE_ARP;
      end

      // Set at the last byte that the IPv4 length asks for
      if (at[21:0] == '0 && frame_reached) long_frame <= 1'b1;

      // ARP request, sender and target
      if ((at[14] && in_data != 8'h00) || (at[15] && in_data != 8'h01) || (at[16] && in_data != 8'h08)
          || (at[17] && in_data != 8'h00) || (at[18] && in_data != 8'h06) || (at[19] && in_data != 8'h04)
          || (at[20] && in_data != 8'h00) || (at[21] && in_data != 8'h01))
        arp_fields_ok <= 1'b0;
      if (at[27:22] != 0) sender_mac <= {sender_mac[39:0], in_data};
      if (at[31:28] != 0) sender_ip <= {sender_ip[23:0], in_data};
      if (at[41:38] != 0 && in_data != ip_expected) arp_target_ok <= 1'b0;

      // IPv4 header, without options or fragments
      if ((at[14] && in_data != 8'h45) || (at[20] && in_data[5:0] != 6'd0)
          || (at[21] && in_data != 8'h00) || (at[23] && in_data != 8'd17))
        ip_fields_ok <= 1'b0;
      if (at[16] || at[17]) ip_total <= {ip_total[7:0], in_data};
      if (at[33:14] != 0) begin
        if (!index[0]) high_byte <= in_data;
        else ip_sum <= ip_sum + 20'({high_byte, in_data});
      end
      if (at[33:30] != 0 && in_data != ip_expected) ip_target_ok <= 1'b0;

      // UDP header
      if ((at[36] && in_data != COMMAND_PORT[15:8]) || (at[37] && in_data != COMMAND_PORT[7:0]))
        port_ok <= 1'b0;
      if (at[38] || at[39]) udp_length <= {udp_length[7:0], in_data};
    end

  // Lengths known before the payload, so no sum sits in front of a write.
  // The frame length and the last payload byte are compared a byte ahead.
  logic [15:0] payload_last_index, payload_last_ahead;
  logic        udp_length_ok, udp_size_ok;
  logic [15:0] udp_span;
  logic [DEPTH_LOG2:0] commit_next, command_words;
  logic [DEPTH_LOG2:0] commit_pointer, read_pointer;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      payload_last_index <= '0;
      payload_last_ahead <= '0;
      frame_needed <= '0;
      udp_length_ok <= 1'b0;
      udp_size_ok <= 1'b0;
      udp_span <= '0;
      command_words <= '0;
      commit_next <= '0;
    end else if (taking) begin
      if (at[20]) frame_needed <= ip_total + 16'd16;
      if (at[40]) begin
        payload_last_index <= udp_length + 16'd33;
        payload_last_ahead <= udp_length + 16'd32;
        udp_span <= udp_length + 16'd20;
        udp_size_ok <= udp_length >= 16'd16 && udp_length <= 16'(8 + MAX_PAYLOAD);
        command_words <= (DEPTH_LOG2 + 1)'(udp_length) + (DEPTH_LOG2 + 1)'(4);
      end
      // The rest a byte later, from the registered sums
      if (at[41]) begin
        udp_length_ok <= udp_size_ok && ip_total >= udp_span;
        commit_next <= commit_pointer + command_words;
      end
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) frame_reached <= 1'b0;
    else if (state != FRAME) frame_reached <= 1'b0;
    else if (taking) frame_reached <= 16'(index) >= frame_needed;

  // Frame decision, taken two cycles after the end from registered checks
  logic [15:0] ip_sum_folded;
  logic        ending, decided;
  logic        fcs_low, fcs_high, long_enough;
  logic        fcs_ok, command_ok, arp_ok;
  logic        room, frame_room;
  logic        arp_accept, arp_waiting;

  assign ip_sum_folded = ip_sum[15:0] + 16'(ip_sum[19:16]);
  assign fcs_ok = fcs_low && fcs_high && long_enough;
  assign arp_accept = decided && fcs_ok && arp_ok && !arp_waiting;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      ending <= 1'b0;
      decided <= 1'b0;
      fcs_low <= 1'b0;
      fcs_high <= 1'b0;
      long_enough <= 1'b0;
      command_ok <= 1'b0;
      arp_ok <= 1'b0;
      frame_room <= 1'b0;
    end else begin
      ending <= frame_end;
      decided <= ending;
      if (frame_end) begin
        frame_room <= room;
        fcs_low <= crc[15:0] == FCS_RESIDUE[15:0];
        fcs_high <= crc[31:16] == FCS_RESIDUE[31:16];
        long_enough <= !bad && index >= 11'd64;
        command_ok <= to_us && is_ipv4 && ip_fields_ok && ip_target_ok && port_ok && udp_length_ok && long_frame;
        arp_ok <= (to_us || to_broadcast) && is_arp && arp_fields_ok && arp_target_ok;
      end
      if (ending) command_ok <= command_ok && ip_sum_folded == 16'hFFFF;
    end

  // Ring buffer of committed commands
  logic [DEPTH_LOG2:0]   used;
  logic                  payload_byte;
  logic [DEPTH_LOG2-1:0] payload_pointer, header_pointer;
  logic                  write_enable;
  logic [DEPTH_LOG2-1:0] write_address;
  logic [8:0]            write_word;

  // Room is held from the start of a frame, and the commit takes its copy
  // from the end of the frame. The fill is registered before its compare,
  // so a commit reaches room two cycles after the decision, and a frame that
  // starts before then gets no room rather than a stale fill.
  logic settling;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      used <= '0;
      settling <= 1'b0;
      room <= 1'b0;
    end else begin
      used <= commit_pointer - read_pointer;
      settling <= decided;
      if (state != FRAME)
        room <= (used <= (DEPTH_LOG2 + 1)'(DEPTH - RESERVE)) && !ending && !decided && !settling;
    end

  // Header bytes go to their place as they pass and payload bytes behind
  // them. The write is registered, one cycle after its byte, and whether a
  // byte belongs to the header is known from the position a byte ahead.
  logic payload_last_byte;
  logic header_byte;

  always_ff @(posedge clk or posedge reset)
    if (reset) header_byte <= 1'b0;
    else if (state != FRAME) header_byte <= 1'b0;
    else if (taking) header_byte <= at[10:5] != 0 || at[28:25] != 0 || at[34:33] != 0;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      payload_byte <= 1'b0;
      payload_last_byte <= 1'b0;
    end else if (state != FRAME) begin
      payload_byte <= 1'b0;
      payload_last_byte <= 1'b0;
    end else if (taking) begin
      payload_byte <= index >= 11'd41 && 16'(index) < payload_last_index && index < 11'(41 + MAX_PAYLOAD);
      payload_last_byte <= 16'(index) == payload_last_ahead;
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_word <= '0;
      payload_pointer <= '0;
      header_pointer <= '0;
    end else begin
      write_enable <= 1'b0;
      write_word <= {payload_byte && payload_last_byte, in_data};
      if (state != FRAME) payload_pointer <= commit_pointer[DEPTH_LOG2-1:0] + DEPTH_LOG2'(12);
      if (state != FRAME) header_pointer <= commit_pointer[DEPTH_LOG2-1:0];
      if (taking && room) begin
        if (header_byte) begin
          write_enable <= 1'b1;
          write_address <= header_pointer;
          header_pointer <= header_pointer + 1'b1;
        end else if (payload_byte) begin
          write_enable <= 1'b1;
          write_address <= payload_pointer;
          payload_pointer <= payload_pointer + 1'b1;
        end
      end
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      commit_pointer <= '0;
      rx_packets_pulse <= 1'b0;
      rx_dropped_pulse <= 1'b0;
      frame_pulse <= 1'b0;
    end else begin
      rx_packets_pulse <= 1'b0;
      rx_dropped_pulse <= 1'b0;
      frame_pulse <= 1'b0;
      if (decided) begin
        frame_pulse <= fcs_ok;
        if (fcs_ok && command_ok && frame_room) begin
          commit_pointer <= commit_next;
          rx_packets_pulse <= 1'b1;
        end else if (arp_accept) begin
          rx_packets_pulse <= 1'b1;
        end else begin
          rx_dropped_pulse <= 1'b1;
        end
      end else if (state == DISCARD && !in_valid) begin
        rx_dropped_pulse <= 1'b1;
      end
    end

  // ARP request held until the crossing takes it. The transmitter keeps one
  // request, so a request is only taken on while no earlier one waits there
  // (arp_waiting, cleared when its reply starts), and every request taken on
  // is answered. The port's transmit and receive resets are requested
  // together, so a request lost in a reset never leaves arp_waiting set.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      arp_valid <= 1'b0;
      arp_target <= '0;
      arp_waiting <= 1'b0;
    end else begin
      if (arp_accept) begin
        arp_valid <= 1'b1;
        arp_target <= {sender_mac, sender_ip};
      end else if (arp_ready) begin
        arp_valid <= 1'b0;
      end

      if (arp_accept) arp_waiting <= 1'b1;
      else if (arp_taken) arp_waiting <= 1'b0;
    end

  // Command output. The ring is read through the DP16KD output register, so
  // a word is on read_word two edges after its fetch, and the command FIFO's
  // own RAM is written straight from command_word. A word is offered for one
  // cycle and offered again if it was not taken, so the FIFO's ready only
  // reaches a flip-flop input here and never a RAM or register enable. That
  // gives a word every other cycle, still faster than the control domain
  // takes bytes.
  logic [8:0] read_word, command_word;
  logic       read_valid;
  logic       available, fetched, retry;
  logic       fetch, move;

  assign move = read_valid && !command_valid && !retry;
  assign fetch = available && !fetched && (!read_valid || move);

  tbd_block_ram #(.WIDTH(9), .DEPTH_LOG2(DEPTH_LOG2)) u_memory (
    .write_clk(clk), .write_enable, .write_address, .write_data(write_word),
    .read_clk(clk), .read_enable(fetch), .read_address(read_pointer[DEPTH_LOG2-1:0]),
    .output_enable(1'b1), .read_data(read_word));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      available <= 1'b0;
      fetched <= 1'b0;
    end else begin
      available <= read_pointer != commit_pointer;
      fetched <= fetch;
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
      command_valid <= 1'b0;
      command_word <= '0;
      retry <= 1'b0;
    end else begin
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (fetched) read_valid <= 1'b1;
      else if (move) read_valid <= 1'b0;
      if (command_valid) begin
        command_valid <= 1'b0;
        retry <= !command_ready;
      end else if (retry) begin
        command_valid <= 1'b1;
        retry <= 1'b0;
      end else if (move) begin
        command_word <= read_word;
        command_valid <= 1'b1;
      end
    end

  assign command_data = command_word[7:0];
  assign command_last = command_word[8];

endmodule
