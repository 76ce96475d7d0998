// Lane deskew. Each aligned lane fills a four-word queue. Between packets
// idle words are dropped lane by lane, and a lane whose head is a start word
// waits for the other, so the start pair lines the lanes up. In a packet the
// queues are popped in pairs and passed on one word per cycle, lane 0 first.
module link_deskew #(
  parameter int MAX_SAMPLES = 2048
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [1:0]  lane_aligned,
  input  logic [1:0]  lane_valid,
  input  logic [1:0][15:0] lane_word,
  input  logic [1:0]  lane_idle,
  input  logic [1:0]  lane_start,
  output logic [1:0]  lane_drop,

  input  logic        packet_end,
  output logic        packet_start,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_count_ok
);

  // A count word's range check is made here, as the word is loaded, because
  // in the framer it sat between this register and the packet end decision
  function automatic logic count_in_range(input logic [15:0] value);
    return value != 16'd0 && value <= 16'(MAX_SAMPLES);
  endfunction

  // Lane queues as shift registers with the head in place 0. The aligner
  // marks idle and start words, and the head and the full flag are flops, so
  // the pop decision starts from registers and no RAM read sits in front of it.
  logic [1:0][15:0] head;
  logic [1:0]       head_idle;
  logic [1:0]       head_start;
  logic [1:0]       head_valid;
  logic [1:0]       queue_full;
  logic [1:0]       overflow;
  logic [1:0]       push;
  logic [1:0]       pop;

  for (genvar lane = 0; lane < 2; lane++) begin : g_queue
    logic [3:0][17:0] entry;
    logic [3:0]       filled;
    logic             clear;

    assign push[lane] = lane_valid[lane] && lane_aligned[lane];
    assign overflow[lane] = push[lane] && !pop[lane] && queue_full[lane];
    assign clear = !lane_aligned[lane] || lane_drop[lane] || overflow[lane];
    assign {head_start[lane], head_idle[lane], head[lane]} = entry[0];
    assign head_valid[lane] = filled[0];
    assign queue_full[lane] = filled[3];

    for (genvar place = 0; place < 4; place++) begin : g_place
      logic [17:0] above;
      logic        above_filled;
      logic        below_filled;

      if (place < 3) begin : g_above
        assign above = entry[place + 1];
        assign above_filled = filled[place + 1];
      end else begin : g_top
        assign above = '0;
        assign above_filled = 1'b0;
      end

      if (place > 0) begin : g_below
        assign below_filled = filled[place - 1];
      end else begin : g_bottom
        assign below_filled = 1'b1;
      end

      // A pop shifts down, and a push lands on the first free place after it
      always_ff @(posedge clk)
        if (pop[lane] && above_filled)
          entry[place] <= above;
        else if (push[lane] && (pop[lane] ? filled[place] : !filled[place] && below_filled))
          entry[place] <= {lane_start[lane], lane_idle[lane], lane_word[lane]};
    end

    // Fill as a thermometer code
    always_ff @(posedge clk or posedge reset)
      if (reset) filled <= '0;
      else if (clear) filled <= '0;
      else if (push[lane] && !pop[lane]) filled <= {filled[2:0], 1'b1};
      else if (pop[lane] && !push[lane]) filled <= {1'b0, filled[3:1]};
  end

  // Hunt between packets, pairs inside them. Four unexpected words in a row
  // on a lane drop its alignment.
  logic       in_packet;
  logic       second_pending;
  logic [15:0] second_word;
  logic [1:0] waiting;
  logic [1:0] unexpected;
  logic [1:0][1:0] bad_run;
  logic       pair_pop;
  logic       packet_exit;

  // Inside a packet both queues pop together, so the overflow that ends a
  // packet is written for that case alone. Taken through the general pop it
  // would bring the hunt terms into the word enables.
  assign pair_pop = &head_valid && !second_pending;
  assign packet_exit = packet_end || !(&lane_aligned) || (|(push & queue_full) && !pair_pop);

  always_comb begin
    pop = '0;
    unexpected = '0;
    for (int lane = 0; lane < 2; lane++)
      waiting[lane] = head_valid[lane] && head_start[lane];

    if (!in_packet) begin
      if (&waiting) begin
        pop = 2'b11;
      end else begin
        for (int lane = 0; lane < 2; lane++)
          if (head_valid[lane]) begin
            if (head_idle[lane]) begin
              pop[lane] = 1'b1;
            end else if (!waiting[lane] || queue_full[lane]) begin
              // A start word that the other lane has not matched within the
              // queue depth is skew we cannot take out, so it counts as bad
              pop[lane] = 1'b1;
              unexpected[lane] = 1'b1;
            end
          end
      end
    end else if (pair_pop) begin
      // A pair popped in the cycle that ends the packet is dropped. It can
      // only hold idle words, and keeping packet_end out of this term keeps
      // the framer's count compare off the queue pointer paths.
      pop = 2'b11;
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      in_packet <= 1'b0;
      second_pending <= 1'b0;
      packet_start <= 1'b0;
      word_valid <= 1'b0;
      bad_run <= '0;
      lane_drop <= '0;
    end else begin
      packet_start <= 1'b0;
      word_valid <= 1'b0;
      lane_drop <= '0;

      if (!in_packet) begin
        second_pending <= 1'b0;
        if (&waiting) begin
          in_packet <= 1'b1;
          packet_start <= 1'b1;
        end
      end else if (packet_exit) begin
        in_packet <= 1'b0;
        second_pending <= 1'b0;
      end else if (second_pending) begin
        word_valid <= 1'b1;
        second_pending <= 1'b0;
      end else if (pair_pop) begin
        word_valid <= 1'b1;
        second_pending <= 1'b1;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (unexpected[lane]) begin
          bad_run[lane] <= bad_run[lane] + 1'b1;
          if (bad_run[lane] == 2'd3) lane_drop[lane] <= 1'b1;
        end else if (pop[lane] && !in_packet) begin
          bad_run[lane] <= '0;
        end
        if (overflow[lane]) lane_drop[lane] <= 1'b1;
      end
    end

  // The word flops also load in the cycle that leaves the packet, where
  // word_valid stays low and the framer does not read them, so their enables
  // come from the packet and queue flags and carry no exit term
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      second_word <= '0;
      word <= '0;
      word_count_ok <= 1'b0;
    end else if (in_packet) begin
      if (second_pending) begin
        word <= second_word;
        word_count_ok <= count_in_range(second_word);
      end else if (&head_valid) begin
        word <= head[0];
        word_count_ok <= count_in_range(head[0]);
        second_word <= head[1];
      end
    end

`ifndef SYNTHESIS
  // Reference form of the word flops, which hold through the exit cycle
  logic [15:0] held_word, held_second;
  logic        held_count_ok;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      held_word <= '0;
      held_second <= '0;
      held_count_ok <= 1'b0;
    end else if (in_packet && !packet_exit) begin
      if (second_pending) begin
        held_word <= held_second;
        held_count_ok <= count_in_range(held_second);
      end else if (pair_pop) begin
        held_word <= head[0];
        held_count_ok <= count_in_range(head[0]);
        held_second <= head[1];
      end
    end

  always @(posedge clk)
    if (!$isunknown(word_valid) && word_valid)
      assert (word == held_word && word_count_ok == held_count_ok)
        else $error("link_deskew: word %h differs from the held form %h", word, held_word);
`endif

endmodule
