// Register bus of the control domain. Commands from both Ethernet ports are
// taken whole, one at a time and in order of arrival (port A first on a tie),
// checked, executed under the sequence rule and answered on the port that
// brought them. Write data is held until the last byte has arrived, so a
// malformed or out-of-map command changes nothing.
module register_bus
  import tbd_pkg::*;
#(
  parameter bit GOLDEN = 1'b1,
  parameter int GAP_CYCLES = 16,
  parameter int REPLY_STALL_CYCLES = 65536
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [1:0]              command_valid,
  output logic [1:0]              command_ready,
  input  logic [1:0][7:0]         command_data,
  input  logic [1:0]              command_last,

  output logic [1:0]              reply_valid,
  input  logic [1:0]              reply_ready,
  output logic [1:0][7:0]         reply_data,
  output logic [1:0]              reply_last,

  input  logic [6:0]              status,
  input  logic [15:0][31:0]       counters,
  input  logic [1:0][3:0][31:0]   port_counters,

  output update_config_t          update_config,
  output port_config_t            port_config [2],

  output logic [1:0]              mdio_write,
  output mdio_command_t           mdio_write_data,
  input  mdio_command_t [1:0]     mdio_command,
  input  logic [1:0][31:0]        mdio_status,

  output logic                    request_update,
  output logic                    request_sdram_a,
  output logic                    request_sdram_b,
  output logic                    request_link,
  output logic                    request_eth_a,
  output logic                    request_eth_b,

  output logic                    boot_write,
  output logic                    boot_read,
  output logic [2:0]              boot_address,
  output logic [31:0]             boot_write_data,
  input  logic [31:0]             boot_read_data,

  output logic                    mask_write,
  output logic                    mask_read,
  output logic [2:0]              mask_address,
  output logic [31:0]             mask_write_data,
  input  logic [31:0]             mask_read_data,

  output logic                    host_answered
);

  localparam int MAX_WORDS = 16;
  localparam int MAX_BYTES = 24 + 4 * MAX_WORDS;
  localparam logic [11:0] FLASH_DATA = 12'(REG_BOOT + 2);
  localparam logic [11:0] MASK_DATA_ADDRESS = 12'(REG_MASK + MASK_DATA);

  typedef enum logic [2:0] {IDLE, RECEIVE, CHECK, EXECUTE, REPLY, REPLY_DROP} state_t;

  state_t      state;
  logic        port;
  logic [7:0]  byte_count;
  logic [7:0]  expected_count;
  logic [5:0]  gap;
  logic [16:0] stall;

  // Fields of the command being handled
  logic [7:0]  source [12];
  logic [15:0] magic;
  logic [15:0] sequence_number;
  logic [7:0]  opcode;
  logic [7:0]  word_count;
  logic        resync;
  logic [31:0] first_address;
  logic [31:0] write_words [MAX_WORDS];
  logic [1:0]  reply_status;
  logic        is_new;
  logic [4:0]  word;

  // Last executed sequence number
  logic        last_set;
  logic [15:0] last_sequence;

  // Registers
  logic        integrate;
  logic [7:0]  alpha;
  logic [15:0] zbias, zclip, threshold;
  logic [2:0]  clutter_shift;
  logic [3:0]  video_shift;
  logic [23:0] link_watchdog;

  logic answered_once;
  always_ff @(posedge clk or posedge reset)
    if (reset) answered_once <= 1'b0;
    else if (host_answered) answered_once <= 1'b1;

  // Arrival order
  logic [1:0] waiting;
  logic [1:0] arrived;
  logic       b_first;
  logic       take;
  logic       take_port;

  always_comb
    for (int p = 0; p < 2; p++)
      waiting[p] = command_valid[p] && !(state != IDLE && port == 1'(p));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      arrived <= '0;
      b_first <= 1'b0;
    end else begin
      if (take) b_first <= !take_port;
      else if (waiting[0] && !arrived[0] && !arrived[1]) b_first <= 1'b0;
      else if (waiting[1] && !arrived[1] && !arrived[0] && !waiting[0]) b_first <= 1'b1;
      arrived <= (arrived | waiting) & ~({1'b0, take && !take_port} | {take && take_port, 1'b0});
    end

  assign take = (state == IDLE) && (arrived != 2'b00);
  assign take_port = (arrived == 2'b10) || (arrived == 2'b11 && b_first);

  // Address checks
  function automatic logic listed(input logic [31:0] address);
    if (address[31:12] != 0) return 1'b0;
    case (address[11:4])
      8'h00: return address[3:0] <= 4'h3;
      8'h01: return address[3:0] <= 4'h6;
      8'h02: return 1'b1;
      8'h03, 8'h04: return address[3:0] <= 4'(PORT_MDIO_STATUS);
      8'h05: return address[3:0] <= 4'h4;
      8'h06: return address[3:0] <= 4'(MASK_DATA);
      default: return 1'b0;
    endcase
  endfunction

  // FLASH_DATA and MASK_DATA as the first address are accessed n times, as data ports
  function automatic logic [31:0] word_address(input logic [31:0] base, input logic [4:0] index);
    if (base == 32'(FLASH_DATA) || base == 32'(MASK_DATA_ADDRESS)) return base;
    return base + 32'(index);
  endfunction

  function automatic logic [11:0] local_address(input logic [11:0] base, input logic [4:0] index);
    if (base == FLASH_DATA || base == MASK_DATA_ADDRESS) return base;
    return base + 12'(index);
  endfunction

  // Every listed block starts at offset 0 of its 16 words, and a range spans
  // at most two blocks. A range that crosses into the next block is therefore
  // listed when its first block is listed up to offset 15 (the counters into
  // port A).
  logic        range_listed;
  logic [31:0] last_address;
  assign last_address = word_address(first_address, 5'(word_count[4:0] - 5'd1));
  assign range_listed = listed(first_address) && listed(last_address)
                        && (first_address[31:4] == last_address[31:4] || listed({first_address[31:4], 4'hF}));

  // Sequence rule
  logic [15:0] sequence_ahead;
  assign sequence_ahead = sequence_number - last_sequence;
  assign is_new = !last_set || resync || (sequence_ahead != 0 && !sequence_ahead[15]);

  // Register read
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic        port_index;
  logic [3:0]  port_offset;

  assign port_index = read_address[11:4] == 8'h04;
  assign port_offset = read_address[3:0];

  // Port registers of the addressed port
  port_config_t     read_port;
  logic [3:0][31:0] read_counters;
  assign read_port = port_index ? port_config[1] : port_config[0];
  assign read_counters = port_index ? port_counters[1] : port_counters[0];

  // Boot control's read data is taken into a flop before the read mux, so
  // its decode and page read end here. With the registered address the copy
  // shows the address of two cycles before, which holds because the read
  // address never changes in the two cycles before a fetch, and a page
  // read's step to the next word shows in the copy three cycles after its
  // fetch, while fetches are four bytes apart.
  logic [31:0] boot_read_copy;

  always_ff @(posedge clk or posedge reset)
    if (reset) boot_read_copy <= '0;
    else boot_read_copy <= boot_read_data;

  // Mask control's read data is copied in the same way
  logic [31:0] mask_read_copy;

  always_ff @(posedge clk or posedge reset)
    if (reset) mask_read_copy <= '0;
    else mask_read_copy <= mask_read_data;

  always_comb begin
    read_value = '0;
    case (read_address[11:4])
      8'h00:
        case (read_address[3:0])
          4'h0: read_value = IMAGE_ID;
          4'h1: read_value = {GOLDEN, 15'd0, IMAGE_VERSION};
          4'h2: read_value = 32'(status);
          4'h3: read_value = 32'(integrate);
          default: ;
        endcase
      8'h01:
        case (read_address[3:0])
          4'h0: read_value = 32'(alpha);
          4'h1: read_value = 32'(zbias);
          4'h2: read_value = 32'(zclip);
          4'h3: read_value = 32'(clutter_shift);
          4'h4: read_value = 32'(threshold);
          4'h5: read_value = 32'(video_shift);
          4'h6: read_value = 32'(link_watchdog);
          default: ;
        endcase
      8'h02: read_value = counters[read_address[3:0]];
      8'h03, 8'h04:
        case (port_offset)
          4'h0: read_value = 32'(read_port.mac[47:32]);
          4'h1: read_value = read_port.mac[31:0];
          4'h2: read_value = read_port.ip;
          4'h3: read_value = 32'(read_port.host_mac[47:32]);
          4'h4: read_value = read_port.host_mac[31:0];
          4'h5: read_value = read_port.host_ip;
          4'h6: read_value = 32'(read_port.host_port);
          4'h7: read_value = read_counters[0];
          4'h8: read_value = read_counters[1];
          4'h9: read_value = read_counters[2];
          4'hA: read_value = read_counters[3];
          4'(PORT_MDIO_COMMAND): read_value = 32'(mdio_command[port_index]);
          4'(PORT_MDIO_STATUS): read_value = mdio_status[port_index];
          default: ;
        endcase
      8'h05: read_value = boot_read_copy;
      8'h06: read_value = mask_read_copy;
      default: ;
    endcase
  end

  // Command reception
  logic       accept;
  logic [7:0] in_byte;

  assign command_ready[0] = (state == RECEIVE) && !port;
  assign command_ready[1] = (state == RECEIVE) && port;
  assign accept = (state == RECEIVE) && command_valid[port];
  assign in_byte = command_data[port];

  always_ff @(posedge clk) begin
    if (accept && byte_count >= 24 && byte_count < 8'(MAX_BYTES)) begin
      case (byte_count[1:0])
        2'd0: write_words[4'(byte_count[6:2] - 5'd6)][31:24] <= in_byte;
        2'd1: write_words[4'(byte_count[6:2] - 5'd6)][23:16] <= in_byte;
        2'd2: write_words[4'(byte_count[6:2] - 5'd6)][15:8] <= in_byte;
        default: write_words[4'(byte_count[6:2] - 5'd6)][7:0] <= in_byte;
      endcase
    end
  end

  // Reply bytes
  logic [7:0]  out_byte;
  logic [31:0] value;
  logic [7:0]  reply_length;

  assign reply_length = (reply_status <= 2'd1) ? 8'd24 + {word_count[5:0], 2'b00} : 8'd24;

  always_comb begin
    out_byte = 8'h00;
    if (byte_count < 12) out_byte = source[byte_count[3:0]];
    else
      case (byte_count)
        8'd12: out_byte = COMMAND_MAGIC[15:8];
        8'd13: out_byte = COMMAND_MAGIC[7:0];
        8'd14: out_byte = sequence_number[15:8];
        8'd15: out_byte = sequence_number[7:0];
        8'd16: out_byte = opcode | 8'h80;
        8'd17: out_byte = word_count;
        8'd18: out_byte = 8'h00;
        8'd19: out_byte = 8'(reply_status);
        8'd20: out_byte = first_address[31:24];
        8'd21: out_byte = first_address[23:16];
        8'd22: out_byte = first_address[15:8];
        8'd23: out_byte = first_address[7:0];
        default:
          case (byte_count[1:0])
            2'd0: out_byte = value[31:24];
            2'd1: out_byte = value[23:16];
            2'd2: out_byte = value[15:8];
            default: out_byte = value[7:0];
          endcase
      endcase
  end

  always_comb
    for (int p = 0; p < 2; p++) begin
      reply_valid[p] = (state == REPLY) && port == 1'(p);
      reply_data[p] = out_byte;
      reply_last[p] = byte_count == reply_length - 8'd1;
    end

  logic sent;
  assign sent = (state == REPLY) && reply_ready[port];

  // Each value is fetched as the byte before it is sent
  logic fetch_word;
  assign fetch_word = sent && reply_status <= 2'd1 && 5'(word) < 5'(word_count)
                      && (byte_count == 8'd23 || (byte_count >= 8'd24 && byte_count[1:0] == 2'd3));
  assign read_address = local_address(first_address[11:0], word);

`ifndef SYNTHESIS
  logic [1:0][11:0] read_address_before;
  logic [7:0]       since_fetch;

  always @(posedge clk) begin
    read_address_before <= {read_address_before[0], read_address};
    if (fetch_word) since_fetch <= 8'd1;
    else if (since_fetch != 8'hFF) since_fetch <= since_fetch + 8'd1;
    if (fetch_word && !$isunknown({read_address_before, since_fetch})) begin
      assert (read_address == read_address_before[0] && read_address == read_address_before[1])
        else $error("register_bus: read address %03h changed in the two cycles before its fetch", read_address);
      assert (since_fetch >= 8'd3)
        else $error("register_bus: fetch %0d cycles after the last one", since_fetch);
    end
  end
`endif

  // Sequencer
  logic        executing_write;
  logic [31:0] write_word;
  logic [11:0] write_address;

  assign executing_write = (state == EXECUTE) && (reply_status == 2'd0) && (opcode == 8'd2);
  assign write_word = write_words[word[3:0]];
  assign write_address = local_address(first_address[11:0], word);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= IDLE;
      port <= 1'b0;
      byte_count <= '0;
      expected_count <= '0;
      gap <= '0;
      stall <= '0;
      magic <= '0;
      sequence_number <= '0;
      opcode <= '0;
      word_count <= '0;
      resync <= 1'b0;
      first_address <= '0;
      reply_status <= '0;
      word <= '0;
      value <= '0;
      last_set <= 1'b0;
      last_sequence <= '0;
      host_answered <= 1'b0;
    end else begin
      host_answered <= 1'b0;
      case (state)
        IDLE: begin
          byte_count <= '0;
          gap <= '0;
          magic <= '0;
          sequence_number <= '0;
          opcode <= '0;
          word_count <= '0;
          resync <= 1'b0;
          first_address <= '0;
          if (take) begin
            port <= take_port;
            state <= RECEIVE;
          end
        end

        // A gap inside a command means its port was reset, so the command is dropped
        RECEIVE: begin
          if (accept) begin
            gap <= '0;
            if (byte_count != 8'hFE) byte_count <= byte_count + 8'd1;
            case (byte_count)
              8'd0, 8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6, 8'd7, 8'd8, 8'd9, 8'd10, 8'd11:
                source[byte_count[3:0]] <= in_byte;
              8'd12, 8'd13: magic <= {magic[7:0], in_byte};
              8'd14, 8'd15: sequence_number <= {sequence_number[7:0], in_byte};
              8'd16: opcode <= in_byte;
              8'd17: word_count <= in_byte;
              8'd19: resync <= in_byte[0];
              8'd20, 8'd21, 8'd22, 8'd23: first_address <= {first_address[23:0], in_byte};
              default: ;
            endcase
            if (command_last[port]) begin
              expected_count <= byte_count + 8'd1;
              state <= CHECK;
            end
          end else if (gap == 6'(GAP_CYCLES - 1)) begin
            state <= IDLE;
          end else begin
            gap <= gap + 6'd1;
          end
        end

        // Anything shorter than the source header and 8 bytes is not answered
        CHECK: begin
          byte_count <= '0;
          word <= '0;
          if (expected_count < 8'd20) begin
            state <= IDLE;
          end else if (magic != COMMAND_MAGIC || (opcode != 8'd1 && opcode != 8'd2)
                       || word_count < 8'd1 || word_count > 8'(MAX_WORDS)
                       || expected_count != ((opcode == 8'd2) ? 8'd24 + {word_count[5:0], 2'b00} : 8'd24)) begin
            reply_status <= 2'd2;
            state <= REPLY;
          end else if (!range_listed) begin
            reply_status <= 2'd3;
            state <= REPLY;
          end else begin
            reply_status <= is_new ? 2'd0 : 2'd1;
            if (is_new) begin
              last_set <= 1'b1;
              last_sequence <= sequence_number;
            end
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (word == 5'(word_count) - 5'd1 || reply_status != 2'd0 || opcode != 8'd2) begin
            word <= '0;
            state <= REPLY;
          end else begin
            word <= word + 5'd1;
          end
        end

        REPLY: begin
          if (sent) begin
            stall <= '0;
            byte_count <= byte_count + 8'd1;
            if (fetch_word) begin
              value <= read_value;
              word <= word + 5'd1;
            end
            if (reply_last[port]) begin
              if (reply_status <= 2'd1 && !answered_once) host_answered <= 1'b1;
              state <= IDLE;
            end
          end else if (stall == 17'(REPLY_STALL_CYCLES - 1)) begin
            stall <= '0;
            state <= REPLY_DROP;
          end else begin
            stall <= stall + 17'd1;
          end
        end

        // A reply port that stays shut is given up, so the other port keeps working
        REPLY_DROP: state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // Register writes
  logic [5:0] request;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      integrate <= 1'b1;
      alpha <= DEFAULT_ALPHA;
      zbias <= DEFAULT_ZBIAS;
      zclip <= DEFAULT_ZCLIP;
      clutter_shift <= DEFAULT_CLUTTER_SHIFT;
      threshold <= DEFAULT_THRESHOLD;
      video_shift <= DEFAULT_VIDEO_SHIFT;
      link_watchdog <= DEFAULT_LINK_WATCHDOG;
      request <= '0;
    end else begin
      request <= '0;
      if (executing_write) begin
        case (write_address[11:4])
          8'h00:
            if (write_address[3:0] == 4'h3) begin
              integrate <= write_word[0];
              request <= write_word[13:8];
            end
          8'h01:
            case (write_address[3:0])
              4'h0: alpha <= write_word[7:0];
              4'h1: zbias <= write_word[15:0];
              4'h2: zclip <= write_word[15:0];
              4'h3: clutter_shift <= write_word[2:0];
              4'h4: threshold <= write_word[15:0];
              4'h5: video_shift <= write_word[3:0];
              4'h6: link_watchdog <= write_word[23:0];
              default: ;
            endcase
          default: ;
        endcase
      end
    end

  // Boot and mask registers are decoded in boot_control and mask_control.
  // Only a new read command moves a data port's read position on, so a
  // duplicate returns the next word without consuming it.
  // They leave from flops, so each unit's decode starts from registers
  logic       new_fetch;
  logic [2:0] unit_address;

  assign new_fetch = fetch_word && opcode == 8'd1 && reply_status == 2'd0;
  assign unit_address = (state == EXECUTE) ? write_address[2:0] : read_address[2:0];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      {boot_write, boot_read, mask_write, mask_read} <= '0;
      {boot_address, mask_address} <= '0;
      {boot_write_data, mask_write_data} <= '0;
    end else begin
      boot_write <= executing_write && write_address[11:4] == 8'h05;
      boot_read <= new_fetch && read_address[11:4] == 8'h05;
      mask_write <= executing_write && write_address[11:4] == 8'h06;
      mask_read <= new_fetch && read_address[11:4] == 8'h06;
      {boot_address, mask_address} <= {2{unit_address}};
      {boot_write_data, mask_write_data} <= {2{write_word}};
    end

  assign {request_eth_b, request_eth_a, request_link, request_sdram_b, request_sdram_a, request_update} = request;

  // Outputs
  assign update_config = {integrate, alpha, zbias, zclip, clutter_shift, threshold, video_shift, link_watchdog};
  assign mdio_write_data = write_word[$bits(mdio_command_t)-1:0];

  // Port registers, one set per port
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [47:0] mac, host_mac;
    logic [31:0] ip, host_ip;
    logic [15:0] host_port;

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        mac <= (p == 0) ? 48'h0200_0000_000A : 48'h0200_0000_000B;
        ip <= (p == 0) ? {8'd192, 8'd168, 8'd1, 8'd10} : {8'd192, 8'd168, 8'd2, 8'd10};
        host_mac <= 48'hFFFF_FFFF_FFFF;
        host_ip <= 32'hFFFF_FFFF;
        host_port <= DATA_PORT;
      end else if (executing_write && write_address[11:4] == ((p == 0) ? 8'h03 : 8'h04)) begin
        case (write_address[3:0])
          4'h0: mac[47:32] <= write_word[15:0];
          4'h1: mac[31:0] <= write_word;
          4'h2: ip <= write_word;
          4'h3: host_mac[47:32] <= write_word[15:0];
          4'h4: host_mac[31:0] <= write_word;
          4'h5: host_ip <= write_word;
          4'h6: host_port <= write_word[15:0];
          default: ;
        endcase
      end

    assign port_config[p] = {mac, ip, host_mac, host_ip, host_port};

    // The port's MDIO master decides whether the command is taken or refused
    assign mdio_write[p] = executing_write && write_address[11:4] == ((p == 0) ? 8'h03 : 8'h04)
                           && write_address[3:0] == 4'(PORT_MDIO_COMMAND);
  end

endmodule
