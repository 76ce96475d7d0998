// tbd_bus_sync under random clocks and resets of either side
//
// Without resets every accepted word must arrive exactly once, in order and
// within a bounded time. Across a reset a word may be lost or delivered
// twice, but the target must never show a word that was not sent.
`timescale 1ns/1ps
module bus_sync_tb;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  logic source_clk = 1'b0, target_clk = 1'b0;
  real  source_half = 10.0, target_half = 4.5;

  always #(source_half) source_clk = ~source_clk;
  always #(target_half) target_clk = ~target_clk;

  logic        source_reset = 1'b1, target_reset = 1'b1;
  logic        source_valid = 1'b0, source_ready;
  logic [31:0] source_data = '0;
  logic        target_valid;
  logic [31:0] target_data;

  tbd_bus_sync #(.WIDTH(32)) dut (.*);

  // Source, a new word for every handshake
  logic [31:0] sent [$];
  real         sent_time [$];
  real         sent_slow [$];
  logic [31:0] next_word = 32'h1000_0000;
  int          valid_percent = 80;

  always @(posedge source_clk) begin
    if (source_valid && source_ready && !source_reset) begin
      sent.push_back(source_data);
      sent_time.push_back($realtime);
      sent_slow.push_back(2.0 * ((source_half > target_half) ? source_half : target_half));
      next_word <= next_word + 32'd1;
      source_data <= next_word + 32'd1;
    end else begin
      source_data <= next_word;
    end
    source_valid <= ($urandom_range(99) < valid_percent);
  end

  // Target
  bit          resets_active = 1'b0;
  int          exact_errors = 0;
  int          foreign_words = 0;
  int          late_words = 0;
  int          delivered = 0;
  real         worst_latency = 0.0;
  real         slow_period;
  logic [31:0] last_word = '0;

  always @(posedge target_clk) begin
    if (target_valid) begin
      delivered++;
      if (!resets_active) begin
        if (sent.size() == 0 || target_data !== sent[0]) begin
          exact_errors++;
          if (exact_errors < 5) $display("%0d ns: got %08h, expected %08h", $time, target_data,
                                         (sent.size() > 0) ? sent[0] : 32'hx);
        end else begin
          slow_period = 2.0 * ((source_half > target_half) ? source_half : target_half);
          if (sent_slow[0] > slow_period) slow_period = sent_slow[0];
          if ($realtime - sent_time[0] > worst_latency) worst_latency = $realtime - sent_time[0];
          if ($realtime - sent_time[0] > 8.0 * slow_period) late_words++;
          void'(sent.pop_front());
          void'(sent_time.pop_front());
          void'(sent_slow.pop_front());
        end
      end else begin
        // Only a word that was sent, never older than the one before it
        if (target_data < last_word || target_data >= next_word + 32'd1 || target_data < 32'h1000_0000) begin
          foreign_words++;
          $display("%0d ns: word %08h after %08h during resets", $time, target_data, last_word);
        end
      end
      last_word = target_data;
    end
  end

  task automatic run_phase(input int words);
    int start;
    start = delivered;
    while (delivered - start < words) begin
      #($urandom_range(5000, 500));
      source_half = 2.0 + $urandom_range(150) / 10.0;
      target_half = 2.0 + $urandom_range(150) / 10.0;
      valid_percent = 10 + $urandom_range(90);
    end
  endtask

  initial begin
    #100;
    @(negedge source_clk) source_reset = 1'b0;
    @(negedge target_clk) target_reset = 1'b0;

    run_phase(2000);

    // Resets of either side in mid-handshake
    resets_active = 1'b1;
    for (int i = 0; i < 100; i++) begin
      #($urandom_range(400, 20));
      if ($urandom_range(1) == 1) begin
        source_reset = 1'b1;
        #($urandom_range(100, 1));
        @(negedge source_clk) source_reset = 1'b0;
      end else begin
        target_reset = 1'b1;
        #($urandom_range(100, 1));
        @(negedge target_clk) target_reset = 1'b0;
      end
    end

    // Both sides reset together, then exactly once again
    source_reset = 1'b1;
    target_reset = 1'b1;
    #200;
    sent.delete();
    sent_time.delete();
    sent_slow.delete();
    @(negedge source_clk) source_reset = 1'b0;
    @(negedge target_clk) target_reset = 1'b0;
    resets_active = 1'b0;
    run_phase(2000);

    check(exact_errors == 0, $sformatf("exactly once and in order without resets (%0d errors)", exact_errors));
    check(late_words == 0, $sformatf("latency within eight cycles of the slower clock (worst %0.1f ns)", worst_latency));
    check(foreign_words == 0, $sformatf("no unsent or reordered word across resets (%0d)", foreign_words));
    check(delivered > 4000, $sformatf("words delivered %0d", delivered));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bus sync test failed");
    $finish;
  end

endmodule
