// Transmit MAC of one port. A register reply and a plot or video packet are
// each stored whole, because the IPv4 and UDP lengths go out before the
// payload, and are checked against their own length fields. The check drops
// a reply or packet cut by a reset on the far side of its FIFO, which would
// otherwise go out as a frame with a garbage header, and a close of the
// packet FIFO's transmit side also discards the head already taken. At a
// frame boundary a reply goes first, then an ARP reply, then a packet.
module eth_tx
  import tbd_pkg::*;
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  port_config_t tx_config,

  input  logic         payload_close,
  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [7:0]   payload_data,
  input  logic         payload_last,

  input  logic         reply_valid,
  output logic         reply_ready,
  input  logic [7:0]   reply_data,
  input  logic         reply_last,

  input  logic         arp_valid,
  input  logic [79:0]  arp_target,
  output logic         arp_taken,

  output logic         out_enable,
  output logic [7:0]   out_data,

  output logic         tx_packets_pulse
);

  localparam int REPLY_BYTES = 128;
  localparam int PAYLOAD_BYTES = 2048;
  localparam int MAX_PAYLOAD = 1472;

  function automatic logic [7:0] byte_of48(input logic [47:0] value, input logic [2:0] index);
    return value[8'd47 - 8'({index, 3'b000}) -: 8];
  endfunction

  function automatic logic [7:0] byte_of32(input logic [31:0] value, input logic [1:0] index);
    return value[5'd31 - {index, 3'b000} -: 8];
  endfunction

  // Reply store. The reply FIFO closes only in a reset of this port or of
  // the whole image, which clears this intake too, so unlike the packet
  // intake it takes no close.
  logic [7:0]  reply_memory [REPLY_BYTES];
  logic [7:0]  reply_count;
  logic        reply_pending;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [15:0] reply_magic;
  logic        reply_flag;
  logic [7:0]  reply_words, reply_status_high, reply_status;
  logic        reply_take;
  logic        reply_closing;
  logic [7:0]  reply_length;
  logic [7:0]  reply_final;
  logic        reply_header_ok;
  logic        reply_sent;

  // Both streams come straight out of a FIFO block RAM, so each is
  // registered before any decision is taken on it
  logic       reply_in_last;
  logic [7:0] reply_in_data;

  assign reply_ready = !reply_pending && !(reply_take && reply_in_last) && !reply_closing;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reply_take <= 1'b0;
      reply_in_last <= 1'b0;
      reply_in_data <= '0;
    end else begin
      reply_take <= reply_valid && reply_ready;
      reply_in_last <= reply_last;
      reply_in_data <= reply_data;
    end

  always_ff @(posedge clk)
    if (reply_take && reply_count < 8'(REPLY_BYTES)) reply_memory[reply_count[6:0]] <= reply_in_data;

  // Header fields. A take never meets the end of a frame, so the fields
  // need no term from the sequencer.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reply_mac <= '0;
      reply_ip <= '0;
      reply_port <= '0;
      reply_magic <= '0;
      reply_flag <= 1'b0;
      reply_words <= '0;
      reply_status_high <= '0;
      reply_status <= '0;
      reply_final <= '0;
      reply_header_ok <= 1'b0;
    end else if (reply_take) begin
      case (reply_count)
        8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5: reply_mac <= {reply_mac[39:0], reply_in_data};
        8'd6, 8'd7, 8'd8, 8'd9: reply_ip <= {reply_ip[23:0], reply_in_data};
        8'd10, 8'd11: reply_port <= {reply_port[7:0], reply_in_data};
        8'd12, 8'd13: reply_magic <= {reply_magic[7:0], reply_in_data};
        8'd16: reply_flag <= reply_in_data[7];
        8'd17: reply_words <= reply_in_data;
        8'd18: reply_status_high <= reply_in_data;
        8'd19: reply_status <= reply_in_data;
        8'd20: begin
          reply_final <= (reply_status <= 8'd1) ? 8'd23 + {reply_words[5:0], 2'b00} : 8'd23;
          reply_header_ok <= reply_magic == COMMAND_MAGIC && reply_flag && reply_status_high == 8'd0
                             && (reply_status > 8'd1 || (reply_words >= 8'd1 && reply_words <= 8'd16));
        end
        default: ;
      endcase
    end

  // A reply is judged in the cycle after its last byte, with the count held
  // at that byte's index, so the length compare reaches no enable
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reply_count <= '0;
      reply_closing <= 1'b0;
      reply_length <= '0;
    end else begin
      reply_closing <= reply_take && reply_in_last;
      if (reply_closing) begin
        reply_count <= '0;
        reply_length <= reply_count + 8'd1;
      end else if (reply_take && !reply_in_last && reply_count != 8'hFF) begin
        reply_count <= reply_count + 8'd1;
      end
    end

  // Length and header verdict of the byte just taken, ready when the reply
  // closes
  logic reply_complete;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reply_complete <= 1'b0;
    end else begin
      reply_complete <= 1'b0;
      if (reply_count >= 8'd23 && reply_header_ok && reply_count == reply_final) begin
        reply_complete <= 1'b1;
      end
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) reply_pending <= 1'b0;
    else if (reply_sent) reply_pending <= 1'b0;
    else if (reply_closing && reply_complete) reply_pending <= 1'b1;

  // Packet store
  logic [11:0] payload_count;
  logic        payload_pending;
  logic [15:0] payload_magic;
  logic [7:0]  payload_type;
  logic [15:0] payload_items;
  logic        payload_take;
  logic        payload_closing;
  logic [10:0] payload_length_sent;
  logic [11:0] payload_final;
  logic        payload_header_ok;
  logic        payload_sent;

  logic       payload_in_last;
  logic [7:0] payload_in_data;

  assign payload_ready = !payload_pending && !(payload_take && payload_in_last) && !payload_closing;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      payload_take <= 1'b0;
      payload_in_last <= 1'b0;
      payload_in_data <= '0;
    end else begin
      payload_take <= payload_valid && payload_ready;
      payload_in_last <= payload_last;
      payload_in_data <= payload_data;
    end

  // Index of the last byte, from the count field, ready long before the end
  logic [19:0] payload_length, payload_length_held;
  assign payload_length = (payload_type == 8'd1) ? 20'd12 + {payload_items, 4'b0000} + {2'b00, payload_items, 2'b00}
                                                 : 20'd12 + 20'(payload_items);


  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      payload_magic <= '0;
      payload_type <= '0;
      payload_items <= '0;
      payload_final <= '0;
      payload_length_held <= '0;
      payload_header_ok <= 1'b0;
    end else if (payload_take) begin
      case (payload_count)
        12'd0, 12'd1: payload_magic <= {payload_magic[7:0], payload_in_data};
        12'd2: payload_type <= payload_in_data;
        12'd8, 12'd9: payload_items <= {payload_items[7:0], payload_in_data};
        // The length sum is registered before it is compared
        12'd10: payload_length_held <= payload_length;
        12'd11: begin
          payload_final <= 12'(payload_length_held - 20'd1);
          payload_header_ok <= payload_length_held <= 20'(MAX_PAYLOAD) && payload_magic == PACKET_MAGIC
                               && (payload_type == 8'd1 || payload_type == 8'd2);
        end
        default: ;
      endcase
    end

  // An update reset closes the FIFO's transmit side under a packet, and the
  // head already taken is discarded, so that the next packet starts at byte
  // 0. A byte taken in the close's first cycle is counted before the count
  // clears, and a packet whose last byte it was is still stored whole. The
  // header fields need no clear, because the next packet rewrites them
  // before its count reaches 12.
  logic payload_discard;

  always_ff @(posedge clk or posedge reset)
    if (reset) payload_discard <= 1'b0;
    else payload_discard <= payload_close;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      payload_count <= '0;
      payload_closing <= 1'b0;
      payload_length_sent <= '0;
    end else begin
      payload_closing <= payload_take && payload_in_last;
      if (payload_closing) begin
        payload_count <= '0;
        payload_length_sent <= payload_count[10:0] + 11'd1;
      end else if (payload_take) begin
        if (!payload_in_last && payload_count != 12'hFFF) payload_count <= payload_count + 12'd1;
      end else if (payload_discard) begin
        payload_count <= '0;
      end
    end

`ifndef SYNTHESIS
  // The slice in front is cleared by the same close, so only its word in
  // flight can arrive after the discard starts
  logic payload_discard_last;

  always_ff @(posedge clk or posedge reset)
    if (reset) payload_discard_last <= 1'b0;
    else payload_discard_last <= payload_discard;

  always @(posedge clk)
    assert (!(payload_discard && payload_discard_last && payload_take))
      else $error("eth_tx: packet byte taken while the packet FIFO is closed");
`endif

  logic payload_complete;

  always_ff @(posedge clk or posedge reset)
    if (reset) payload_complete <= 1'b0;
    else payload_complete <= payload_count >= 12'd12 && payload_header_ok && payload_count == payload_final;

  always_ff @(posedge clk or posedge reset)
    if (reset) payload_pending <= 1'b0;
    else if (payload_sent) payload_pending <= 1'b0;
    else if (payload_closing && payload_complete) payload_pending <= 1'b1;

  // ARP reply waiting
  logic        arp_pending;
  logic [79:0] arp_held;
  logic        arp_start;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      arp_pending <= 1'b0;
      arp_held <= '0;
    end else if (arp_valid) begin
      arp_pending <= 1'b1;
      arp_held <= arp_target;
    end else if (arp_start) begin
      arp_pending <= 1'b0;
    end

  // Tells the receiver that the held request has gone into a frame, so the
  // next one can be sent
  always_ff @(posedge clk or posedge reset)
    if (reset) arp_taken <= 1'b0;
    else arp_taken <= arp_start;

`ifndef SYNTHESIS
  // The receiver sends no request while one is held here
  always @(posedge clk)
    if (!$isunknown({arp_valid, arp_pending}))
      assert (!(arp_valid && arp_pending)) else $error("eth_tx: ARP request arrived while another was held");
`endif

  // Frame sequencer. Each byte passes three registers on its way out: the
  // token with its header byte and store address, the selected byte, and the
  // output with the FCS. That keeps the block RAM output and the CRC apart.
  typedef enum logic [2:0] {IDLE, PREPARE, LOAD, PREAMBLE, DATA, FCS} state_t;
  typedef enum logic [1:0] {SEND_REPLY, SEND_ARP, SEND_PAYLOAD} kind_t;
  typedef enum logic [2:0] {T_NONE, T_PREAMBLE, T_SFD, T_HEADER, T_STORE, T_PAD, T_FCS} token_t;

  state_t      state;
  kind_t       kind;
  logic [10:0] index;
  logic [10:0] data_length;
  logic [10:0] store_limit;
  logic [10:0] frame_end;
  logic [10:0] read_address;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic [15:0] source_port;
  logic [15:0] identification;
  logic [15:0] checksum;
  logic [335:0] header;
  logic [335:0] header_shift;
  token_t      token;
  logic        data_last;
  logic        in_store;
  logic        in_body;

  // IPv4 header sum, one word a cycle, then folded twice
  logic [19:0] header_sum;
  logic [15:0] total_length;
  logic [15:0] udp_length;
  logic [15:0] sum_word, sum_word_held;

  // Both lengths settle one cycle after data_length, before the sum takes
  // total_length in the second PREPARE cycle
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      total_length <= '0;
      udp_length <= '0;
    end else begin
      total_length <= 16'(data_length) + 16'd28;
      udp_length <= 16'(data_length) + 16'd8;
    end

  // The word mux has its own copy of the PREPARE index, because the index
  // itself fans out across the sequencer and its routes ate the cycle
  logic [3:0] sum_step;

  always_ff @(posedge clk or posedge reset)
    if (reset) sum_step <= '0;
    else if (state == PREPARE) sum_step <= sum_step + 4'd1;
    else sum_step <= '0;

  always_comb
    case (sum_step)
      4'd0: sum_word = 16'h4500;
      4'd1: sum_word = total_length;
      4'd2: sum_word = identification;
      4'd3: sum_word = 16'h4000;
      4'd4: sum_word = 16'h4011;
      4'd5: sum_word = tx_config.ip[31:16];
      4'd6: sum_word = tx_config.ip[15:0];
      4'd7: sum_word = destination_ip[31:16];
      default: sum_word = destination_ip[15:0];
    endcase

  assign arp_start = (state == IDLE) && !reply_pending && arp_pending;

  // Header of the frame, shifted out a byte per cycle, so no wide mux sits
  // in front of the output
  always_comb
    if (kind == SEND_ARP)
      header = {destination_mac, tx_config.mac, ETHERTYPE_ARP, 64'h0001_0800_0604_0002,
                tx_config.mac, tx_config.ip, destination_mac, destination_ip};
    else
      header = {destination_mac, tx_config.mac, ETHERTYPE_IPV4, 16'h4500, total_length, identification,
                16'h4000, 8'd64, 8'd17, checksum, tx_config.ip, destination_ip,
                source_port, destination_port, udp_length, 16'h0000};

  // The header is loaded in the last preamble cycle and shifts on every
  // other cycle, so its 336 flops see one registered select and no enable
  logic header_load;

  always_ff @(posedge clk or posedge reset)
    if (reset) header_load <= 1'b0;
    else header_load <= state == PREAMBLE && index[2:0] == 3'd6;

  always_ff @(posedge clk)
    if (header_load) header_shift <= header;
    else header_shift <= {header_shift[327:0], 8'h00};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= IDLE;
      kind <= SEND_REPLY;
      index <= '0;
      data_length <= '0;
      store_limit <= '0;
      frame_end <= '0;
      read_address <= '0;
      destination_mac <= '0;
      destination_ip <= '0;
      destination_port <= '0;
      source_port <= '0;
      identification <= '0;
      checksum <= '0;
      header_sum <= '0;
      sum_word_held <= '0;
      data_last <= 1'b0;
      in_store <= 1'b0;
      in_body <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          index <= '0;
          header_sum <= '0;
          if (reply_pending) begin
            kind <= SEND_REPLY;
            destination_mac <= reply_mac;
            destination_ip <= reply_ip;
            destination_port <= reply_port;
            source_port <= COMMAND_PORT;
            data_length <= 11'(reply_length) - 11'd12;
            read_address <= 11'd12;
            state <= PREPARE;
          end else if (arp_pending) begin
            kind <= SEND_ARP;
            destination_mac <= arp_held[79:32];
            destination_ip <= arp_held[31:0];
            data_length <= 11'd0;
            state <= PREPARE;
          end else if (payload_pending) begin
            kind <= SEND_PAYLOAD;
            destination_mac <= tx_config.host_mac;
            destination_ip <= tx_config.host_ip;
            destination_port <= tx_config.host_port;
            source_port <= DATA_PORT;
            data_length <= payload_length_sent;
            read_address <= '0;
            state <= PREPARE;
          end
        end

        // The word mux is registered ahead of the adder
        PREPARE: begin
          index <= index + 11'd1;
          sum_word_held <= sum_word;
          if (sum_step >= 4'd1 && sum_step <= 4'd9) header_sum <= header_sum + 20'(sum_word_held);
          else if (sum_step == 4'd10) header_sum <= 20'(header_sum[15:0]) + 20'(header_sum[19:16]);
          else if (sum_step == 4'd11) begin
            checksum <= ~(header_sum[15:0] + 16'(header_sum[16]));
            index <= '0;
            state <= LOAD;
          end
          // Both bounds are kept one lower, so that DATA compares the index
          // itself and not index + 1, which made a long ripple compare
          store_limit <= data_length + 11'd41;
          frame_end <= (data_length < 11'd18) ? 11'd58 : data_length + 11'd40;
        end

        LOAD: begin
          data_last <= 1'b0;
          in_store <= 1'b0;
          in_body <= 1'b0;
          state <= PREAMBLE;
        end

        PREAMBLE: begin
          index <= index + 11'd1;
          if (index[2:0] == 3'd7) begin
            index <= '0;
            state <= DATA;
          end
        end

        DATA: begin
          index <= index + 11'd1;
          // Bytes from index 42 on follow the header
          if (index == 11'd41) in_body <= 1'b1;
          if (in_body) read_address <= read_address + 11'd1;
          data_last <= index == frame_end;
          in_store <= kind != SEND_ARP && index >= 11'd41 && index < store_limit;
          if (data_last) begin
            index <= '0;
            state <= FCS;
          end
        end

        // IDLE, twelve cycles of PREPARE and LOAD make up the inter-frame gap
        FCS: begin
          index <= index + 11'd1;
          if (index[1:0] == 2'd3) begin
            index <= '0;
            if (kind != SEND_ARP) identification <= identification + 16'd1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end

  // Last FCS cycle, registered because it clears a store
  logic frame_done;

  always_ff @(posedge clk or posedge reset)
    if (reset) frame_done <= 1'b0;
    else frame_done <= state == FCS && index[1:0] == 2'd2;

  assign reply_sent = frame_done && kind == SEND_REPLY;
  assign payload_sent = frame_done && kind == SEND_PAYLOAD;

  always_comb begin
    token = T_NONE;
    case (state)
      PREAMBLE:
        if (index[2:0] == 3'd7) token = T_SFD;
        else token = T_PREAMBLE;
      DATA:
        if (!in_body) token = T_HEADER;
        else if (in_store) token = T_STORE;
        else token = T_PAD;
      FCS: token = T_FCS;
      default: ;
    endcase
  end

  // Stage one: token, header byte and store read
  token_t     token_one;
  logic [7:0] header_byte;
  logic [1:0] lane_one;
  logic [7:0] reply_byte, payload_byte;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      token_one <= T_NONE;
      header_byte <= '0;
      lane_one <= '0;
    end else begin
      token_one <= token;
      header_byte <= header_shift[335:328];
      lane_one <= index[1:0];
    end

  // Both stores take two edges from address to byte. The packet store is
  // read through the DP16KD output register, because its clock-to-output
  // without it is 5 ns on grade 7.
  token_t     token_store;
  logic [7:0] header_store;
  logic [1:0] lane_store;
  logic [7:0] reply_read;

  always_ff @(posedge clk) begin
    reply_read <= reply_memory[read_address[6:0]];
    reply_byte <= reply_read;
  end

  tbd_block_ram #(.WIDTH(8), .DEPTH_LOG2(11)) u_payload_memory (
    .write_clk(clk), .write_enable(payload_take && payload_count < 12'(PAYLOAD_BYTES)),
    .write_address(payload_count[10:0]), .write_data(payload_in_data),
    .read_clk(clk), .read_enable(state == DATA && kind == SEND_PAYLOAD), .read_address(read_address),
    .output_enable(1'b1), .read_data(payload_byte));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      token_store <= T_NONE;
      header_store <= '0;
      lane_store <= '0;
    end else begin
      token_store <= token_one;
      header_store <= header_byte;
      lane_store <= lane_one;
    end

  // Stage two: the byte
  token_t     token_two;
  logic [7:0] byte_two;
  logic [1:0] lane_two;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      token_two <= T_NONE;
      byte_two <= '0;
      lane_two <= '0;
    end else begin
      token_two <= token_store;
      lane_two <= lane_store;
      case (token_store)
        T_PREAMBLE: byte_two <= PREAMBLE_BYTE;
        T_SFD: byte_two <= SFD_BYTE;
        T_HEADER: byte_two <= header_store;
        T_STORE: byte_two <= (kind == SEND_REPLY) ? reply_byte : payload_byte;
        default: byte_two <= 8'h00;
      endcase
    end

  // Output register and FCS
  logic [31:0] crc;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      out_enable <= 1'b0;
      out_data <= '0;
      crc <= '1;
      tx_packets_pulse <= 1'b0;
    end else begin
      tx_packets_pulse <= token_two == T_FCS && lane_two == 2'd3;
      out_enable <= token_two != T_NONE;
      case (token_two)
        T_PREAMBLE, T_SFD: begin
          out_data <= byte_two;
          crc <= '1;
        end
        T_HEADER, T_STORE, T_PAD: begin
          out_data <= byte_two;
          crc <= crc_byte(crc, byte_two);
        end
        T_FCS: out_data <= ~crc[8 * lane_two +: 8];
        default: out_data <= '0;
      endcase
    end

endmodule
