// tbd_async_fifo under random clocks, stalls, closes and resets
//
// Words carry an epoch and a count. Every close or reset starts a new epoch
// when the write side reopens, so a word lost, repeated or left over from
// an earlier epoch shows as a mismatch. A distributed and a block RAM FIFO,
// each with and without the split decode, run the same test side by side.
// The block FIFO without the split decode keeps a copy of its ready flag,
// whose assertion compares it with the flag in every cycle.
`timescale 1ns/1ps
module async_fifo_tb;

  async_fifo_case #(.DEPTH_LOG2(3)) distributed ();
  async_fifo_case #(.DEPTH_LOG2(9), .READY_COPY(1'b1)) block ();
  // With the split decode the pointer round trip at the rate phase's clocks
  // is longer than 12 words, so the distributed FIFO with it has 16 words
  async_fifo_case #(.DEPTH_LOG2(4), .SPLIT_DECODE(1'b1)) distributed_split ();
  async_fifo_case #(.DEPTH_LOG2(9), .SPLIT_DECODE(1'b1)) block_split ();

  int passed, failed;

  initial begin
    wait (distributed.finished && block.finished && distributed_split.finished && block_split.finished);
    passed = distributed.passed + block.passed + distributed_split.passed + block_split.passed;
    failed = distributed.failed + block.failed + distributed_split.failed + block_split.failed;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "async FIFO test failed");
    $finish;
  end

endmodule

module async_fifo_case #(
  parameter int DEPTH_LOG2 = 3,
  parameter bit SPLIT_DECODE = 1'b0,
  parameter bit READY_COPY = 1'b0
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PLACES = 4;

  int passed = 0;
  int failed = 0;
  bit finished = 1'b0;

  function automatic void check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL depth %0d%s: %s", DEPTH, SPLIT_DECODE ? ", split" : "", name);
    end
  endfunction

  // Clocks with periods changed at every epoch
  logic write_clk = 1'b0, read_clk = 1'b0;
  real  write_half = 5.0, read_half = 3.0;

  always #(write_half) write_clk = ~write_clk;
  always #(read_half) read_clk = ~read_clk;

  logic                  write_reset = 1'b1, write_close = 1'b0, write_valid = 1'b0;
  logic                  read_reset = 1'b1, read_close = 1'b0, read_ready = 1'b0;
  logic                  write_ready, write_ready_copy, read_valid;
  logic [31:0]           write_data = '0, read_data;
  logic [DEPTH_LOG2:0]   write_free, read_count;

  tbd_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .SPLIT_DECODE(SPLIT_DECODE), .READY_COPY(READY_COPY)) dut (.*);

  // Scoreboard
  logic [31:0] expected [$];
  logic [7:0]  epoch = 8'd0;
  logic [23:0] count = '0;
  int          mismatches = 0;
  int          transferred = 0;
  int          epoch_transfers = 0;
  int          idle_epochs = 0;
  int          ready_in_close = 0;
  int          ready_in_reset = 0;
  int          valid_in_close = 0;
  int          ready_after_reset = 0;
  int          read_gaps = 0;
  int          undefined_reads = 0;
  bit          write_enabled = 1'b1;
  bit          watch_gaps = 1'b0;
  int          valid_percent = 70;
  int          ready_percent = 70;

  // Writer, data held until accepted
  logic write_reset_last = 1'b1;

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      count <= count + 1'b1;
      write_valid <= 1'b0;
    end
    if (write_close && write_ready) ready_in_close++;
    if (write_reset && write_ready) ready_in_reset++;
    if (write_reset_last && write_ready) ready_after_reset++;
    write_reset_last <= write_reset;
    if ((!write_valid || write_ready) && write_enabled && !write_close && !write_reset
        && $urandom_range(99) < valid_percent) begin
      write_valid <= 1'b1;
      write_data <= {epoch, (write_valid && write_ready) ? count + 1'b1 : count};
    end
  end

  // Reader. read_valid falls one edge after a close, so the first edge of
  // a close still transfers a word.
  logic read_closed_last = 1'b0;

  always @(posedge read_clk) begin
    if ((read_close || read_reset) && read_closed_last && read_valid) valid_in_close++;
    read_closed_last <= read_close || read_reset;
    if (read_valid && read_ready) begin
      if (expected.size() == 0) begin
        mismatches++;
        if (mismatches < 5) $display("%0d ns: read %08h with nothing expected", $time, read_data);
      end else begin
        if (read_data !== expected[0]) begin
          mismatches++;
          if (mismatches < 5) $display("%0d ns: read %08h, expected %08h", $time, read_data, expected[0]);
        end
        void'(expected.pop_front());
      end
      transferred++;
      epoch_transfers++;
    end
    if (watch_gaps && !read_valid) read_gaps++;
    read_ready <= ($urandom_range(99) < ready_percent);
  end

  if (DEPTH_LOG2 >= 5) begin : g_block_check
    always @(posedge read_clk) undefined_reads <= dut.g_block.u_memory.undefined_reads;
  end

  // Close and reset events per the close rule
  real slow_period;

  task automatic hold_slow_cycles(input int cycles);
    slow_period = 2.0 * ((write_half > read_half) ? write_half : read_half);
    #(cycles * slow_period);
  endtask

  // Controls change on falling edges, away from the edges that sample them
  task automatic close_event(input int kind, input int hold_cycles);
    // 0 both closed, 1 write reset and read closed, 2 read reset and write closed, 3 both reset
    @(negedge write_clk);
    if (kind == 1 || kind == 3) write_reset = 1'b1;
    else write_close = 1'b1;
    @(negedge read_clk);
    if (kind == 2 || kind == 3) read_reset = 1'b1;
    else read_close = 1'b1;
    hold_slow_cycles(hold_cycles);

    // Reopen in random order, the write side starting a new epoch
    if ($urandom_range(1) == 1) begin
      reopen_write();
      hold_slow_cycles($urandom_range(3));
      reopen_read();
    end else begin
      reopen_read();
      hold_slow_cycles($urandom_range(3));
      reopen_write();
    end
  endtask

  task automatic reopen_write();
    @(negedge write_clk);
    expected.delete();
    epoch = epoch + 1'b1;
    if (epoch_transfers == 0) idle_epochs++;
    epoch_transfers = 0;
    write_valid = 1'b0;
    write_reset = 1'b0;
    write_close = 1'b0;
  endtask

  task automatic reopen_read();
    @(negedge read_clk);
    read_reset = 1'b0;
    read_close = 1'b0;
  endtask

  int hold_cycles = 4;
  int events = 40;

  initial begin
    void'($value$plusargs("events=%d", events));
    #50;
    write_reset <= 1'b0;
    read_reset <= 1'b0;

    for (int i = 0; i < events; i++) begin
      write_half = 1.5 + $urandom_range(100) / 10.0;
      read_half = 1.5 + $urandom_range(100) / 10.0;
      valid_percent = 20 + $urandom_range(80);
      ready_percent = 20 + $urandom_range(80);
      // Long enough for a word to cross at the slowest clocks
      #($urandom_range(2000, 400));
      close_event($urandom_range(3), hold_cycles + $urandom_range(2));
    end

    // Drain, long enough for a full FIFO at the slowest clock
    #2000;
    write_enabled = 1'b0;
    ready_percent = 100;
    #(2000 + DEPTH * 25);

    check(mismatches == 0, $sformatf("order, no duplication, no stale words (%0d mismatches)", mismatches));
    check(expected.size() == 0, $sformatf("no loss after drain (%0d words left)", expected.size()));
    check(idle_epochs == 0 && transferred > 1000, $sformatf("traffic in every epoch (%0d words, %0d idle epochs)",
                                                             transferred, idle_epochs));
    check(ready_in_close == 0, $sformatf("write_ready low while the write side is closed (%0d cycles)", ready_in_close));
    check(valid_in_close == 0, $sformatf("read_valid low while the read side is closed or in reset (%0d cycles)",
                                         valid_in_close));
    check(ready_in_reset == 0, $sformatf("write_ready low while the write side is in reset (%0d cycles)", ready_in_reset));

    check(ready_after_reset == 0, $sformatf("write_ready low in the first cycle after reset (%0d cycles)",
                                            ready_after_reset));

    // Full: the reader stops and the memory and the buffer fill
    ready_percent = 0;
    valid_percent = 100;
    write_enabled = 1'b1;
    #(3000 + DEPTH * 25);
    check(expected.size() == DEPTH + PLACES && !write_ready && write_free == 0,
          $sformatf("full at %0d words with ready low (%0d held, free %0d)", DEPTH + PLACES, expected.size(), write_free));
    check(read_count == (DEPTH_LOG2 + 1)'(DEPTH + PLACES), $sformatf("read count %0d when full", read_count));

    // Rate: from full, with the writer faster, the reader gets a word every cycle
    write_half = 2.0;
    read_half = 3.0;
    ready_percent = 100;
    #100;
    watch_gaps = 1'b1;
    #6000;
    watch_gaps = 1'b0;
    check(read_gaps == 0, $sformatf("a word every read cycle from a full FIFO (%0d gaps)", read_gaps));

    write_enabled = 1'b0;
    #(3000 + DEPTH * 25);
    check(mismatches == 0 && expected.size() == 0, $sformatf("order and no loss after the full and rate phases (%0d, %0d)",
                                                             mismatches, expected.size()));
    check(undefined_reads == 0, $sformatf("no block read of a word being written (%0d)", undefined_reads));

    $display("depth %0d%s: %0d words transferred over %0d close events", DEPTH, SPLIT_DECODE ? ", split" : "",
             transferred, events);
    finished = 1'b1;
  end

endmodule
