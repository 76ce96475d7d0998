// tbd_counter_bank with random events and values on an unrelated clock
//
// Once the events stop, every snapshot must equal the number of events sent
// to its counter, or the value of a value-mode counter, within one copy round.
`timescale 1ns/1ps
module counter_bank_tb;

  localparam int COUNTERS = 5;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  logic clk = 1'b0, control_clk = 1'b0;
  always #4.5 clk = ~clk;
  always #10.0 control_clk = ~control_clk;

  logic                      reset = 1'b1, control_reset = 1'b1;
  logic [COUNTERS-1:0]       event_pulse = '0;
  logic [COUNTERS-1:0]       value_mode = 5'b10000;
  logic [COUNTERS-1:0][31:0] value = '0;
  logic [COUNTERS-1:0][31:0] snapshot;

  tbd_counter_bank #(.COUNTERS(COUNTERS)) dut (.*);

  int sent [COUNTERS];
  bit running = 1'b0;

  always @(posedge clk) begin
    event_pulse <= '0;
    if (running) begin
      for (int i = 0; i < COUNTERS - 1; i++)
        if ($urandom_range(99) < 30 * (i + 1) / 2) begin
          event_pulse[i] <= 1'b1;
          sent[i]++;
        end
      value[COUNTERS-1] <= $urandom;
    end
  end

  task automatic settle_and_compare(input string phase);
    repeat (4 * COUNTERS * 12) @(posedge control_clk);
    for (int i = 0; i < COUNTERS - 1; i++)
      check(snapshot[i] == 32'(sent[i]), $sformatf("%s: counter %0d reads %0d, %0d events", phase, i, snapshot[i], sent[i]));
    check(snapshot[COUNTERS-1] == value[COUNTERS-1],
          $sformatf("%s: value counter reads %h, %h held", phase, snapshot[COUNTERS-1], value[COUNTERS-1]));
  endtask

  initial begin
    for (int i = 0; i < COUNTERS; i++) sent[i] = 0;
    repeat (5) @(posedge control_clk);
    reset = 1'b0;
    control_reset = 1'b0;
    repeat (5) @(posedge clk);

    // Counting and copying
    for (int round = 0; round < 3; round++) begin
      running = 1'b1;
      repeat ($urandom_range(200, 2000)) @(posedge clk);
      running = 1'b0;
      settle_and_compare($sformatf("round %0d", round));
    end

    // A reset of the counting side starts every count again
    @(posedge clk) reset = 1'b1;
    repeat (3) @(posedge clk);
    reset = 1'b0;
    for (int i = 0; i < COUNTERS - 1; i++) sent[i] = 0;
    running = 1'b1;
    repeat (500) @(posedge clk);
    running = 1'b0;
    settle_and_compare("after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "counter bank test failed");
    $finish;
  end

endmodule
