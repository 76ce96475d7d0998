// tbd_async_fifo streams on distributed and block memory at two clock ratios
`timescale 1ns/1ps
module async_fifo_check #(
  parameter int    WIDTH = 32,
  parameter int    DEPTH_LOG2 = 3,
  parameter real   WRITE_PERIOD = 9.0909,
  parameter real   READ_PERIOD = 10.0,
  parameter string NAME = "fifo",
  parameter bit    SPLIT_DECODE = 1'b0
) (
  output int passed,
  output int failed,
  output bit done
);

  localparam int  DEPTH = 1 << DEPTH_LOG2;

  // The memory and the four places of the prefetch buffer
  localparam int  CAPACITY = DEPTH + 4;
  localparam int  STREAM_WORDS = 1000;
  localparam real SLOW_PERIOD = (WRITE_PERIOD > READ_PERIOD) ? WRITE_PERIOD : READ_PERIOD;
  localparam real SETTLE_NS = 12.0 * SLOW_PERIOD;

  // From the accept to the read of a word written into an empty FIFO. The
  // Gray pointer moves two write edges after the accept and reaches the
  // first synchronizer stage within a read cycle. Six read edges follow
  // (second stage, decode, block read, block output register, buffer, pop),
  // and a split decode adds one. The bound is reached when the write clock
  // is the slower one, so it is not one write cycle plus eight read cycles.
  localparam real LATENCY_LIMIT_NS = 2 * WRITE_PERIOD + (7 + SPLIT_DECODE) * READ_PERIOD;

  // From a read of a full FIFO to the next accept. The FIFO without block
  // reads took at most one read and four write cycles, and the block read
  // that refills the buffer adds a read cycle and the registered flag a
  // write cycle. A split decode adds another write cycle.
  localparam real REFILL_LIMIT_NS = 2 * READ_PERIOD + (5 + SPLIT_DECODE) * WRITE_PERIOD;

  // An 8-word FIFO holds fewer words than a round trip through both pointer
  // crossings and the block read takes, so it cannot stream at full rate,
  // and its flag can fall early while the prefetch buffer takes words from
  // the memory. We check both from 16 words on and only print them below.
  localparam bit COVERS_ROUND_TRIP = DEPTH >= 16;

  // A reader faster than the writer drains a small FIFO within its capacity
  localparam bit WRITER_KEEPS_UP = WRITE_PERIOD <= READ_PERIOD;
  localparam int GAP_FREE_WORDS = COVERS_ROUND_TRIP && (WRITER_KEEPS_UP || DEPTH >= 128) ? STREAM_WORDS : CAPACITY;

  function automatic void check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s: %s", NAME, text);
    end
  endfunction

  logic write_clk = 1'b0, read_clk = 1'b0;

  always #(WRITE_PERIOD / 2.0) write_clk = ~write_clk;
  always #(READ_PERIOD / 2.0) read_clk = ~read_clk;

  logic                write_reset = 1'b1, write_close = 1'b0, write_valid = 1'b0;
  logic                read_reset = 1'b1, read_close = 1'b0, read_ready = 1'b0;
  logic                write_ready, write_ready_copy, read_valid;
  logic [WIDTH-1:0]    write_data = '0, read_data;
  logic [DEPTH_LOG2:0] write_free, read_count;

  tbd_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .SPLIT_DECODE(SPLIT_DECODE)) dut (.*);

  // Scoreboard, pushed at write edges and popped at read edges
  logic [WIDTH-1:0] expected [$];
  int  accepted = 0;
  int  popped = 0;
  real last_accept = 0.0;
  real last_pop = 0.0;
  int  mismatches = 0;
  int  undefined_data = 0;
  int  full_accepts = 0;
  int  ready_in_reset = 0;
  int  ready_in_close = 0;
  int  valid_in_close = 0;
  int  free_over = 0;
  int  free_over_closed = 0;
  int  count_over_closed = 0;
  int  count_over = 0;
  int  count_settled = 0;
  int  unstable = 0;
  bit  read_shut_last = 1'b1;
  bit  held_last = 1'b0;
  logic [WIDTH-1:0] data_last;

  bit  stream = 1'b0;
  int  stream_pops = 0;
  int  stream_gaps = 0;
  int  stream_limit = STREAM_WORDS;

  always @(posedge write_clk) begin
    if (write_reset) begin
      if (write_ready) ready_in_reset++;
    end else if (write_close) begin
      if (write_ready) ready_in_close++;
    end else if (read_reset || read_close) begin
      if (write_free > CAPACITY) begin
        free_over_closed++;
        if (free_over_closed < 4) $display("%s: %0t write_free %0d with the read side closed", NAME, $time, write_free);
      end
      if (write_valid && write_ready) begin
        expected.push_back(write_data);
        accepted++;
        last_accept = $realtime;
      end
    end else begin
      if (write_free + expected.size() > CAPACITY) begin
        free_over++;
        if (free_over < 4)
          $display("%s: %0t write_free %0d with %0d of %0d places held", NAME, $time, write_free, expected.size(), CAPACITY);
      end
      if (write_valid && write_ready) begin
        if (expected.size() >= CAPACITY) full_accepts++;
        expected.push_back(write_data);
        accepted++;
        last_accept = $realtime;
      end
    end
  end

  always @(posedge read_clk) begin
    // Words still in the FIFO are dropped at the first edge of a close
    if (read_reset || read_close) begin
      if (read_shut_last && read_valid) valid_in_close++;
      if (!read_shut_last) expected.delete();
      held_last = 1'b0;
    end else if (write_reset || write_close) begin
      if (read_count > CAPACITY) begin
        count_over_closed++;
        if (count_over_closed < 4) $display("%s: %0t read_count %0d with the write side closed", NAME, $time, read_count);
      end
      if (read_valid && read_ready) popped++;
      held_last = 1'b0;
    end else begin
      if (held_last && (!read_valid || read_data !== data_last)) unstable++;
      if (read_valid && $isunknown(read_data)) undefined_data++;

      if (read_count > expected.size()) begin
        count_over++;
        if (count_over < 4) $display("%s: %0t read_count %0d with %0d words held", NAME, $time, read_count, expected.size());
      end
      if ($realtime - last_accept > SETTLE_NS && $realtime - last_pop > SETTLE_NS && read_count != expected.size()) begin
        count_settled++;
        if (count_settled < 4)
          $display("%s: %0t settled read_count %0d with %0d words held", NAME, $time, read_count, expected.size());
      end

      if (stream) begin
        if (read_valid && read_ready) stream_pops++;
        else if (stream_pops > 0 && stream_pops < stream_limit) stream_gaps++;
      end

      if (read_valid && read_ready) begin
        if (expected.size() == 0 || read_data !== expected[0]) begin
          mismatches++;
          if (mismatches < 4) $display("%s: %0t read %h, expected %p", NAME, $time, read_data, expected);
        end
        if (expected.size() != 0) void'(expected.pop_front());
        popped++;
        last_pop = $realtime;
      end
      held_last = read_valid && !read_ready;
      data_last = read_data;
    end
    read_shut_last = read_reset || read_close;
  end

  // Writer holding each word until it is accepted, and reader
  bit writing = 1'b0;
  bit random_read = 1'b0;
  int write_percent = 100;
  int read_percent = 100;
  logic write_taken = 1'b0;

  always @(posedge write_clk) write_taken <= write_valid && write_ready;

  task automatic next_word();
    write_data = WIDTH'($urandom);
  endtask

  always @(negedge write_clk)
    if (writing) begin
      if (write_valid && write_taken) begin
        next_word();
        write_valid = 1'b0;
      end
      write_valid = write_valid || $urandom_range(99) < write_percent;
    end

  always @(negedge read_clk)
    if (random_read) read_ready = $urandom_range(99) < read_percent;

  task automatic stop_writing();
    @(negedge write_clk);
    writing = 1'b0;
    write_valid = 1'b0;
  endtask

  task automatic start_writing();
    @(negedge write_clk);
    next_word();
    write_valid = 1'b1;
    write_percent = 100;
    writing = 1'b1;
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic wait_empty();
    real start = $realtime;
    while ((expected.size() != 0 || read_valid) && $realtime - start < 20.0 * CAPACITY * SLOW_PERIOD)
      @(negedge read_clk);
  endtask

  // One word into the empty FIFO, taken at once
  task automatic measure_latency(output real latency_ns);
    int start = accepted;
    real accept_time;
    read_ready = 1'b1;
    @(negedge write_clk);
    next_word();
    write_valid = 1'b1;
    while (accepted == start) @(negedge write_clk);
    write_valid = 1'b0;
    accept_time = last_accept;
    start = popped;
    while (popped == start && $realtime - accept_time < 4.0 * LATENCY_LIMIT_NS) @(negedge read_clk);
    latency_ns = (popped == start) ? 1.0e9 : last_pop - accept_time;
  endtask

  // A domain reset in mid-traffic, in the order of the reset sequencer: the
  // far side closes while both sides move words, the near side is reset four
  // slow cycles later with its own traffic still offered, and the far side
  // opens after the reset ends. Kind 0 closes both sides without a reset,
  // 1 resets the write side, 2 the read side and 3 both.
  task automatic reset_case(input int kind);
    int  start_pops;
    real reopen_time;
    random_read = 1'b1;
    writing = 1'b1;
    write_percent = 70;
    read_percent = 50;
    wait_ns(200.0 * SLOW_PERIOD);

    if (kind != 1) begin
      @(negedge write_clk);
      write_close = 1'b1;
    end
    if (kind != 2) begin
      @(negedge read_clk);
      read_close = 1'b1;
    end
    wait_ns(4.0 * SLOW_PERIOD);
    if (kind == 1 || kind == 3) begin
      @(negedge write_clk);
      write_reset = 1'b1;
    end
    if (kind == 2 || kind == 3) begin
      @(negedge read_clk);
      read_reset = 1'b1;
    end
    wait_ns(6.0 * SLOW_PERIOD);
    writing = 1'b0;
    random_read = 1'b0;
    read_ready = 1'b0;
    expected.delete();
    start_pops = popped;

    // Reset ends with a write and a read in its first cycle, then the closes
    // open with a write and a read in their first cycle too
    @(negedge read_clk);
    read_reset = 1'b0;
    read_ready = 1'b1;
    @(negedge write_clk);
    write_reset = 1'b0;
    next_word();
    write_valid = 1'b1;
    wait_ns(4.0 * SLOW_PERIOD);
    @(negedge read_clk);
    read_close = 1'b0;
    @(negedge write_clk);
    write_close = 1'b0;
    write_percent = 100;
    writing = 1'b1;
    reopen_time = $realtime;
    while (popped == start_pops && $realtime - reopen_time < 4.0 * LATENCY_LIMIT_NS) @(negedge read_clk);
    check(popped > start_pops && last_pop - reopen_time <= LATENCY_LIMIT_NS + 2.0 * WRITE_PERIOD,
          $sformatf("a word offered in the first cycle after case %0d is read within %0.2f ns (%0.2f ns)", kind,
                    LATENCY_LIMIT_NS + 2.0 * WRITE_PERIOD, last_pop - reopen_time));
    wait_ns(50.0 * SLOW_PERIOD);
  endtask

  real latency;
  real latency_most;
  real refill;
  real refill_most;
  real pop_time;
  int  start_accepts;
  int  start_pops;
  int  low_cycles;
  bit  ready_fell;
  int  ready_rose_again;

  initial begin
    passed = 0;
    failed = 0;
    done = 1'b0;

    // Write and read in the first cycle after reset
    wait_ns(5.0 * SLOW_PERIOD);
    @(negedge read_clk);
    read_reset = 1'b0;
    read_ready = 1'b1;
    @(negedge write_clk);
    write_reset = 1'b0;
    next_word();
    write_valid = 1'b1;
    while (accepted == 0) @(negedge write_clk);
    write_valid = 1'b0;
    wait_ns(2.0 * LATENCY_LIMIT_NS);
    check(popped == 1 && mismatches == 0, $sformatf("a word written in the first cycle after reset is read (%0d read)", popped));

    // Latency at empty, over many phases of the two clocks
    latency_most = 0.0;
    for (int sample = 0; sample < 24; sample++) begin
      wait_ns(10.0 * SLOW_PERIOD + $urandom_range(100) / 10.0);
      measure_latency(latency);
      if (latency > latency_most) latency_most = latency;
    end
    check(latency_most <= LATENCY_LIMIT_NS, $sformatf("latency from a write into the empty FIFO %0.2f ns, limit %0.2f ns",
                                                      latency_most, LATENCY_LIMIT_NS));
    $display("%s: latency at empty up to %0.2f ns, %0.1f read cycles from the accept to the read", NAME, latency_most,
             latency_most / READ_PERIOD);
    wait_empty();

    // Reader stopped, writer every cycle, from empty to full
    read_ready = 1'b0;
    wait_ns(SETTLE_NS);
    start_accepts = accepted;
    start_writing();
    ready_fell = 1'b0;
    ready_rose_again = 0;
    low_cycles = 0;
    while (low_cycles < 40 && accepted - start_accepts <= 2 * CAPACITY) begin
      @(negedge write_clk);
      if (!write_ready) begin
        ready_fell = 1'b1;
        low_cycles++;
      end else if (ready_fell) begin
        ready_rose_again++;
        low_cycles = 0;
      end
    end
    check(expected.size() == CAPACITY, $sformatf("holds exactly %0d words when full (%0d)", CAPACITY, expected.size()));
    if (COVERS_ROUND_TRIP)
      check(ready_rose_again == 0, $sformatf("write_ready stays low once full (%0d times back high)", ready_rose_again));
    else $display("%s: write_ready back high %0d times while filling", NAME, ready_rose_again);
    check(write_free == 0, $sformatf("write_free %0d when full", write_free));
    wait_ns(SETTLE_NS);
    check(read_count == CAPACITY, $sformatf("read_count %0d when full with %0d words", read_count, expected.size()));
    $display("%s: %0d words held at full", NAME, expected.size());

    // Latency at full: single reads, each refilled by the waiting writer
    refill_most = 0.0;
    for (int sample = 0; sample < 8; sample++) begin
      start_pops = popped;
      start_accepts = accepted;
      wait_ns($urandom_range(100) / 10.0);
      @(negedge read_clk);
      read_ready = 1'b1;
      @(negedge read_clk);
      read_ready = 1'b0;
      pop_time = last_pop;
      while (accepted == start_accepts && $realtime - pop_time < 10.0 * REFILL_LIMIT_NS) @(negedge write_clk);
      refill = (accepted == start_accepts) ? 1.0e9 : last_accept - pop_time;
      if (refill > refill_most) refill_most = refill;
      check(popped - start_pops == 1, "a single read from full");
      wait_ns(SETTLE_NS);
    end
    check(refill_most <= REFILL_LIMIT_NS, $sformatf("a read from full lets a word in within %0.2f ns (%0.2f ns)",
                                                    REFILL_LIMIT_NS, refill_most));
    $display("%s: latency at full up to %0.2f ns from a read to the next accept", NAME, refill_most);
    check(expected.size() == CAPACITY && full_accepts == 0,
          $sformatf("full again after each read (%0d held, %0d accepts when full)", expected.size(), full_accepts));

    // Reader always ready from full, writer every cycle
    stream_pops = 0;
    stream_gaps = 0;
    stream_limit = GAP_FREE_WORDS;
    @(negedge read_clk);
    stream = 1'b1;
    read_ready = 1'b1;
    while (stream_pops < GAP_FREE_WORDS + 8 && $realtime - last_pop < 100.0 * SLOW_PERIOD) @(negedge read_clk);
    stream = 1'b0;
    check(stream_gaps == 0 && stream_pops >= GAP_FREE_WORDS,
          $sformatf("a word every read cycle from full over %0d words (%0d gaps)", GAP_FREE_WORDS, stream_gaps));
    if (!COVERS_ROUND_TRIP) begin
      stream_pops = 0;
      stream_gaps = 0;
      stream_limit = STREAM_WORDS;
      stream = 1'b1;
      while (stream_pops < STREAM_WORDS) @(negedge read_clk);
      stream = 1'b0;
      $display("%s: %0d words in %0d read cycles after that", NAME, stream_pops, stream_pops + stream_gaps);
    end

    // Reader always ready from empty, where the writer keeps up
    stop_writing();
    wait_empty();
    wait_ns(SETTLE_NS);
    if (WRITER_KEEPS_UP && COVERS_ROUND_TRIP) begin
      stream_pops = 0;
      stream_gaps = 0;
      stream_limit = STREAM_WORDS;
      stream = 1'b1;
      start_writing();
      while (stream_pops < STREAM_WORDS + 8 && $realtime - last_pop < 100.0 * SLOW_PERIOD) @(negedge read_clk);
      stream = 1'b0;
      check(stream_gaps == 0 && stream_pops >= STREAM_WORDS,
            $sformatf("a word every read cycle after the first from empty over %0d words (%0d gaps)",
                      STREAM_WORDS, stream_gaps));
      stop_writing();
    end

    // Long read stalls against a writer that never stops
    start_writing();
    for (int run = 0; run < 6; run++) begin
      @(negedge read_clk);
      read_ready = 1'b0;
      wait_ns($urandom_range(3 * CAPACITY, 1) * READ_PERIOD);
      @(negedge read_clk);
      read_ready = 1'b1;
      wait_ns($urandom_range(2 * CAPACITY, 1) * READ_PERIOD);
    end

    // Random stalls, filling, draining and balanced
    random_read = 1'b1;
    for (int phase = 0; phase < 9; phase++) begin
      write_percent = (phase % 3 == 0) ? 90 : (phase % 3 == 1) ? 20 : 10 + $urandom_range(80);
      read_percent = (phase % 3 == 0) ? 20 : (phase % 3 == 1) ? 90 : 10 + $urandom_range(80);
      wait_ns((DEPTH > 64 ? 4.0 * DEPTH : 400.0) * SLOW_PERIOD);
    end
    random_read = 1'b0;
    stop_writing();
    read_ready = 1'b1;
    wait_empty();
    check(mismatches == 0 && expected.size() == 0,
          $sformatf("random stalls: order, no loss or duplication (%0d mismatches, %0d left)", mismatches, expected.size()));

    // Closes and resets in mid-traffic
    for (int kind = 0; kind < 4; kind++) reset_case(kind);
    random_read = 1'b0;
    stop_writing();
    read_ready = 1'b1;
    wait_empty();
    wait_ns(SETTLE_NS);

    check(mismatches == 0, $sformatf("order, no loss or duplication (%0d mismatches in %0d words)", mismatches, popped));
    check(expected.size() == 0, $sformatf("no word left after the drain (%0d)", expected.size()));
    check(undefined_data == 0, $sformatf("no X on read_data while read_valid (%0d edges)", undefined_data));
    check(unstable == 0, $sformatf("read_valid and read_data held while not taken (%0d edges)", unstable));
    check(full_accepts == 0, $sformatf("nothing accepted when full (%0d accepts)", full_accepts));
    check(free_over == 0, $sformatf("write_free never above the free places (%0d edges)", free_over));
    check(count_over == 0, $sformatf("read_count never above the words held (%0d edges)", count_over));
    check(count_settled == 0, $sformatf("read_count equal to the words held when settled (%0d edges)", count_settled));
    check(free_over_closed == 0 && count_over_closed == 0,
          $sformatf("write_free and read_count within %0d while the other side is closed (%0d and %0d edges)", CAPACITY,
                    free_over_closed, count_over_closed));
    check(ready_in_reset == 0, $sformatf("write_ready low in reset (%0d edges)", ready_in_reset));
    check(ready_in_close == 0, $sformatf("write_ready low while closed (%0d edges)", ready_in_close));
    check(valid_in_close == 0, $sformatf("read_valid low from the second edge of a close or reset (%0d edges)",
                                         valid_in_close));
    $display("%s: %0d words through, %0d passed, %0d failed", NAME, popped, passed, failed);
    done = 1'b1;
  end

endmodule

module async_fifo_stream_tb;

  localparam real FAST = 1000.0 / 110.0;
  localparam real SLOW = 10.0;

  int passed [12];
  int failed [12];
  bit done [12];

  async_fifo_check #(.WIDTH(32), .DEPTH_LOG2(3), .WRITE_PERIOD(FAST), .READ_PERIOD(SLOW), .NAME("8 x 32, 110/100"))
    shallow_fast (.passed(passed[0]), .failed(failed[0]), .done(done[0]));
  async_fifo_check #(.WIDTH(32), .DEPTH_LOG2(3), .WRITE_PERIOD(SLOW), .READ_PERIOD(FAST), .NAME("8 x 32, 100/110"))
    shallow_slow (.passed(passed[1]), .failed(failed[1]), .done(done[1]));
  async_fifo_check #(.WIDTH(24), .DEPTH_LOG2(4), .WRITE_PERIOD(FAST), .READ_PERIOD(SLOW), .NAME("16 x 24, 110/100"))
    medium_fast (.passed(passed[6]), .failed(failed[6]), .done(done[6]));
  async_fifo_check #(.WIDTH(24), .DEPTH_LOG2(4), .WRITE_PERIOD(SLOW), .READ_PERIOD(FAST), .NAME("16 x 24, 100/110"))
    medium_slow (.passed(passed[7]), .failed(failed[7]), .done(done[7]));
  async_fifo_check #(.WIDTH(32), .DEPTH_LOG2(9), .WRITE_PERIOD(FAST), .READ_PERIOD(SLOW), .NAME("512 x 32, 110/100"))
    wide_fast (.passed(passed[2]), .failed(failed[2]), .done(done[2]));
  async_fifo_check #(.WIDTH(32), .DEPTH_LOG2(9), .WRITE_PERIOD(SLOW), .READ_PERIOD(FAST), .NAME("512 x 32, 100/110"))
    wide_slow (.passed(passed[3]), .failed(failed[3]), .done(done[3]));
  async_fifo_check #(.WIDTH(9), .DEPTH_LOG2(12), .WRITE_PERIOD(FAST), .READ_PERIOD(SLOW), .NAME("4096 x 9, 110/100"))
    deep_fast (.passed(passed[4]), .failed(failed[4]), .done(done[4]));
  async_fifo_check #(.WIDTH(9), .DEPTH_LOG2(12), .WRITE_PERIOD(SLOW), .READ_PERIOD(FAST), .NAME("4096 x 9, 100/110"))
    deep_slow (.passed(passed[5]), .failed(failed[5]), .done(done[5]));

  // The payload FIFO shape with the decode split over a register
  async_fifo_check #(.WIDTH(32), .DEPTH_LOG2(9), .WRITE_PERIOD(FAST), .READ_PERIOD(SLOW), .NAME("512 x 32, 110/100, split"),
                     .SPLIT_DECODE(1'b1))
    wide_fast_split (.passed(passed[8]), .failed(failed[8]), .done(done[8]));
  async_fifo_check #(.WIDTH(32), .DEPTH_LOG2(9), .WRITE_PERIOD(SLOW), .READ_PERIOD(FAST), .NAME("512 x 32, 100/110, split"),
                     .SPLIT_DECODE(1'b1))
    wide_slow_split (.passed(passed[9]), .failed(failed[9]), .done(done[9]));
  async_fifo_check #(.WIDTH(9), .DEPTH_LOG2(12), .WRITE_PERIOD(FAST), .READ_PERIOD(SLOW), .NAME("4096 x 9, 110/100, split"),
                     .SPLIT_DECODE(1'b1))
    deep_fast_split (.passed(passed[10]), .failed(failed[10]), .done(done[10]));
  async_fifo_check #(.WIDTH(9), .DEPTH_LOG2(12), .WRITE_PERIOD(SLOW), .READ_PERIOD(FAST), .NAME("4096 x 9, 100/110, split"),
                     .SPLIT_DECODE(1'b1))
    deep_slow_split (.passed(passed[11]), .failed(failed[11]), .done(done[11]));

  initial begin
    wait (done.and());
    $display("%0d passed, %0d failed", passed.sum(), failed.sum());
    if (failed.sum() != 0) $fatal(1, "async FIFO stream test failed");
    $finish;
  end

  initial begin
    #100ms;
    $fatal(1, "FAIL async FIFO stream test did not finish");
  end

endmodule
