// tbd_register_slice under random stalls, clears and resets
`timescale 1ns/1ps
module register_slice_tb;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  logic        clk = 1'b0;
  logic        reset = 1'b1, clear = 1'b0;
  logic        in_valid = 1'b0, out_ready = 1'b0;
  logic        in_ready, in_ready_copy, out_valid;
  logic [15:0] in_data = '0, out_data;

  always #5 clk = ~clk;

  tbd_register_slice #(.WIDTH(16), .READY_COPY(1'b1)) dut (.*);

  // The copy of ready for a distant sender
  int copy_errors = 0;

  always @(negedge clk)
    if (in_ready_copy !== in_ready) copy_errors++;

  // Scoreboard. A take in the cycle a clear rises is a real transfer, and
  // everything still held at that edge is dropped.
  logic [15:0] held [$];
  int          mismatches = 0;
  int          state_errors = 0;
  int          taken = 0;
  int          taken_as_clear_rises = 0;
  int          valid_in_clear = 0;
  int          valid_in_reset = 0;
  logic        clear_last = 1'b0;

  always @(posedge clk or posedge reset)
    if (reset) begin
      held.delete();
      clear_last <= 1'b0;
    end else begin
      if (out_valid !== (held.size() != 0) || in_ready !== (held.size() < 2)) begin
        state_errors++;
        if (state_errors < 5)
          $display("%0t: out_valid %b in_ready %b with %0d words held", $time, out_valid, in_ready, held.size());
      end
      if (clear && clear_last && out_valid) valid_in_clear++;

      if (out_valid && out_ready) begin
        if (held.size() == 0 || out_data !== held[0]) begin
          mismatches++;
          if (mismatches < 5) $display("%0t: took %04h, expected %p", $time, out_data, held);
        end
        if (held.size() != 0) void'(held.pop_front());
        taken++;
        if (clear && !clear_last) taken_as_clear_rises++;
      end

      if (clear) held.delete();
      else if (in_valid && in_ready) held.push_back(in_data);
      clear_last <= clear;
    end

  always @(negedge clk)
    if (reset && out_valid) valid_in_reset++;

  // Producer and consumer, driven on the falling edge
  int   valid_percent = 70;
  int   ready_percent = 70;
  logic [15:0] count = '0;

  always @(negedge clk) begin
    if (!reset) begin
      if (!in_valid || in_ready) begin
        in_valid = ($urandom_range(99) < valid_percent);
        if (in_valid) begin
          in_data = count;
          count = count + 1'b1;
        end
      end
      out_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // A clear changes between edges, so a combinational gate on out_valid
  // would show at once
  int clear_changes_valid = 0;

  task automatic clear_for(input int cycles);
    logic valid_before;
    @(negedge clk);
    #1;
    valid_before = out_valid;
    clear = 1'b1;
    #1;
    if (out_valid !== valid_before) clear_changes_valid++;
    repeat (cycles) @(negedge clk);
    clear = 1'b0;
  endtask

  int clears = 0;
  int resets = 0;
  int full_rate_words = 0;

  initial begin
    #23;
    reset = 1'b0;

    for (int phase = 0; phase < 400; phase++) begin
      valid_percent = 20 + $urandom_range(80);
      ready_percent = 20 + $urandom_range(80);
      repeat ($urandom_range(40, 5)) @(negedge clk);
      if ($urandom_range(9) == 0) begin
        #($urandom_range(8, 1));
        reset = 1'b1;
        #($urandom_range(30, 3));
        reset = 1'b0;
        resets++;
      end else begin
        clear_for($urandom_range(4, 1));
        clears++;
      end
    end

    // Full rate, one word a cycle with neither side stalling
    valid_percent = 100;
    ready_percent = 100;
    repeat (4) @(negedge clk);
    begin
      int start;
      start = taken;
      repeat (200) @(negedge clk);
      full_rate_words = taken - start;
    end

    check(mismatches == 0, $sformatf("order, no loss outside a clear, no duplication (%0d mismatches)", mismatches));
    check(state_errors == 0, $sformatf("out_valid and in_ready follow the words held (%0d cycles wrong)",
                                       state_errors));
    check(clear_changes_valid == 0, $sformatf("out_valid unchanged by a clear between edges (%0d of %0d clears)",
                                              clear_changes_valid, clears));
    check(taken_as_clear_rises > 0, $sformatf("a word taken in the cycle a clear rises (%0d times)",
                                              taken_as_clear_rises));
    check(valid_in_clear == 0, $sformatf("out_valid low from the second cycle of a clear (%0d cycles)",
                                         valid_in_clear));
    check(copy_errors == 0, $sformatf("ready copy equals ready (%0d cycles differ)", copy_errors));
    check(valid_in_reset == 0, $sformatf("out_valid low in reset (%0d cycles)", valid_in_reset));
    check(full_rate_words == 200, $sformatf("one word a cycle at full rate (%0d in 200 cycles)", full_rate_words));
    check(taken > 3000 && resets > 10, $sformatf("traffic (%0d words, %0d clears, %0d resets)", taken, clears, resets));

    $display("%0d words over %0d clears and %0d resets", taken, clears, resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register slice test failed");
    $finish;
  end

endmodule
