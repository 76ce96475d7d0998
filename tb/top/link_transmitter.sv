// Receiver-board end of the video link
`timescale 1ns/1ps
module link_transmitter #(
  parameter real BIT_NS = 1000.0 / 480.0,
  parameter int  IDLE_GAP_WORDS = 8
) (
  output logic       link_clk,
  output logic [1:0] link_data
);

  import tbd_pkg::LINK_IDLE;
  import tbd_pkg::LINK_START;

  // Words of queued packets, bit 16 marks the last word of a packet
  logic [16:0] words [$];
  logic [15:0] sequence_number = 16'd0;
  logic [31:0] crc;
  real         ppm = 0.0;
  bit          stopped = 1'b0;
  event        restart;
  real         restart_phase_ns = 0.0;
  int          sweeps_sent = 0;

  function automatic logic [31:0] crc_word(input logic [31:0] value, input logic [15:0] word);
    logic [31:0] result;
    result = value;
    for (int i = 15; i >= 0; i--)
      result = {result[30:0], 1'b0} ^ ((result[31] ^ word[i]) ? 32'h04C11DB7 : 32'h0);
    return result;
  endfunction

  // Packet building, called from the testbench
  function automatic void begin_sweep(input int sample_count);
    words.push_back({1'b0, LINK_START});
    words.push_back({1'b0, LINK_START});
    words.push_back({1'b0, sequence_number});
    words.push_back({1'b0, 16'(sample_count)});
    crc = crc_word(32'hFFFF_FFFF, sequence_number);
    crc = crc_word(crc, 16'(sample_count));
    sequence_number = sequence_number + 16'd1;
  endfunction

  function automatic void push_sample(input logic [15:0] sample);
    words.push_back({1'b0, sample});
    crc = crc_word(crc, sample);
  endfunction

  // A bad CRC has its lowest bit inverted
  function automatic void end_sweep(input bit crc_ok);
    logic [31:0] sent;
    sent = crc_ok ? crc : crc ^ 32'h1;
    words.push_back({1'b0, sent[31:16]});
    words.push_back({1'b1, sent[15:0]});
  endfunction

  function automatic void set_ppm(input real value);
    ppm = value;
  endfunction

  function automatic void stop();
    stopped = 1'b1;
  endfunction

  function automatic void start(input real phase_ns);
    restart_phase_ns = phase_ns;
    stopped = 1'b0;
    -> restart;
  endfunction

  // Serializer
  // Data changes halfway between clock edges, so the forwarded clock is
  // centred in the eye and the IDDRX2F model never samples on a transition.
  // Edge times are kept as absolute reals to let ppm offsets accumulate
  // below the 1 ps time precision.
  real         next_time;
  logic [15:0] lane_word [2];
  logic [16:0] first_word, second_word;
  int          gap;
  bit          in_packet;

  task automatic wait_half_bit();
    next_time = next_time + BIT_NS / 2.0 / (1.0 + ppm * 1.0e-6);
    if (next_time > $realtime) #(next_time - $realtime);
  endtask

  initial begin
    link_clk = 1'b0;
    link_data = 2'b00;
    gap = IDLE_GAP_WORDS;
    in_packet = 1'b0;
    next_time = 0.0;
    forever begin
      // Next word pair
      if (in_packet || (gap >= IDLE_GAP_WORDS && words.size() >= 2)) begin
        first_word = words.pop_front();
        second_word = words.pop_front();
        lane_word[0] = first_word[15:0];
        lane_word[1] = second_word[15:0];
        in_packet = !second_word[16];
        if (first_word[15:0] == LINK_START && second_word[15:0] == LINK_START) sweeps_sent++;
        gap = 0;
      end else begin
        lane_word[0] = LINK_IDLE;
        lane_word[1] = LINK_IDLE;
        if (gap < IDLE_GAP_WORDS) gap++;
      end

      // Sixteen bits, two clock edges each
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (stopped) begin
          link_clk = 1'b0;
          link_data = 2'b00;
          in_packet = 1'b0;
          words.delete();
          @(restart);
          #(restart_phase_ns);
          next_time = $realtime;
          gap = 0;
          break;
        end
        link_data = {lane_word[1][bit_index], lane_word[0][bit_index]};
        wait_half_bit();
        link_clk = ~link_clk;
        wait_half_bit();
      end
    end
  end

endmodule
