// Developer testbench of antenna_sync against the rules of the specification
`timescale 1ps/1ps
module tb_antenna;

  localparam int AZ_BITS = 4;
  localparam int EDGES = 2 << AZ_BITS;
  localparam int PERIOD = 500;
  localparam int LATENCY = 5;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  logic clk = 1'b0, reset = 1'b1;
  logic acp = 1'b0, arp = 1'b0;
  tbd_pkg::antenna_state_t state;
  logic changed, north, unlock_pulse;
  tbd_pkg::mask_setting_t mask_setting = '0;
  logic [1:0] mask_loss_count = '0;

  always #10000 clk = ~clk;

  antenna_sync #(.AZ_BITS(AZ_BITS)) dut (.*);

  // Every change of state must come with changed, and only then
  tbd_pkg::antenna_state_t previous;
  int unlocks = 0, changes = 0;
  always @(posedge clk) begin
    #1;
    if (!reset) begin
      check(changed == (state != previous),
            $sformatf("changed %b while state went from %h to %h", changed, previous, state));
      if (changed) changes++;
      if (unlock_pulse) unlocks++;
      check(unlock_pulse == (previous.locked && !state.locked), "unlock_pulse not at the fall of locked");
    end
    previous = state;
  end

  // Stimulus: one ACP pulse after a number of control cycles, ARP optional
  int edges_since_north = -1;
  int north_count = 0;

  task automatic pulse(input int cycles, input bit with_arp);
    repeat (cycles - 4) @(negedge clk);
    arp = with_arp;
    @(negedge clk);
    acp = 1'b1;
    repeat (2) @(negedge clk);
    acp = 1'b0;
    @(negedge clk);
    arp = 1'b0;
    if (with_arp) begin
      edges_since_north = 0;
      north_count++;
    end else if (edges_since_north >= 0) begin
      edges_since_north++;
    end
  endtask

  // Whole turns with ARP on the edge that follows 2 * NAZ - 1 others
  task automatic turns(input int count, input int interval);
    repeat (count * EDGES) pulse(interval, edges_since_north == EDGES - 1);
  endtask

  task automatic expect_state(input string what, input bit locked);
    repeat (LATENCY) @(negedge clk);
    check(state.locked == locked, $sformatf("%s: locked is %b", what, state.locked));
    if (edges_since_north >= 0)
      check(state.azimuth == 11'((edges_since_north % EDGES) >> 1),
            $sformatf("%s: azimuth %0d after %0d edges from north", what, state.azimuth, edges_since_north));
  endtask

  int rotation_before, unlocks_before;

  initial begin
    repeat (5) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    // The XOR reduction is x when any bit is unknown. Icarus 13 returns 1 from
    // $isunknown on a concatenation of known bits, so it is not used here.
    check(!((^{state, changed, unlock_pulse}) === 1'bx), "unknown output after reset");

    // Start part way round, so the first north comes after 12 edges
    edges_since_north = EDGES - 13;
    repeat (12) pulse(PERIOD, 1'b0);
    check(!state.locked, "locked before a north");
    rotation_before = state.rotation;
    pulse(PERIOD, 1'b1);
    expect_state("first north after 12 edges", 1'b1);
    check(state.rotation == 16'(rotation_before + 1), "rotation did not step at north");
    turns(2, PERIOD);
    expect_state("two clean turns", 1'b1);
    check(unlocks == 0, "unlock during clean turns");

    // Jitter of up to 20% either way holds lock, and the period follows a slow change
    for (int n = 0; n < 2 * EDGES; n++)
      pulse(PERIOD + $signed($urandom_range(200)) - 100, edges_since_north == EDGES - 1);
    expect_state("jitter", 1'b1);
    for (int interval = PERIOD; interval < 2 * PERIOD; interval += 20)
      pulse(interval, edges_since_north == EDGES - 1);
    turns(1, 2 * PERIOD);
    expect_state("slow speed change", 1'b1);
    turns(1, PERIOD * 19 / 10);
    check(unlocks == 0, "unlock during jitter or speed change");

    // Missing pulse: lock goes 3P/2 after the last edge
    begin
      realtime last_edge;
      int filtered;
      turns(1, PERIOD);
      turns(1, PERIOD);
      filtered = dut.period;
      unlocks_before = unlocks;
      last_edge = $realtime;
      fork
        begin
          @(posedge unlock_pulse);
          check(($realtime - last_edge) / 20000.0 >= filtered * 3 / 2 &&
                ($realtime - last_edge) / 20000.0 <= filtered * 3 / 2 + LATENCY + 2,
                $sformatf("missing pulse lost lock %0.0f cycles after the last edge, P %0d",
                          ($realtime - last_edge) / 20000.0, filtered));
        end
        begin
          repeat (4 * PERIOD) @(negedge clk);
          check(0, "missing pulse did not lose lock");
        end
      join_any
      disable fork;
      edges_since_north++;
      repeat (2) @(negedge clk);
      check(unlocks == unlocks_before + 1, "missing pulse did not give exactly one unlock_pulse");
    end

    // No lock until eight good intervals and a north
    for (int n = 0; n < EDGES - 1 - edges_since_north; n++) pulse(PERIOD, 1'b0);
    pulse(PERIOD, 1'b1);
    expect_state("north after too few intervals", 1'b0);
    turns(1, PERIOD);
    expect_state("relock after a missing pulse", 1'b1);

    // Extra pulse: lock goes at once
    unlocks_before = unlocks;
    repeat (5) pulse(PERIOD, 1'b0);
    pulse(PERIOD / 3, 1'b0);
    expect_state("extra pulse", 1'b0);
    check(unlocks == unlocks_before + 1, "extra pulse did not give one unlock_pulse");
    edges_since_north = -1;

    // Relock, then ARP at a wrong count
    repeat (EDGES) pulse(PERIOD, 1'b0);
    pulse(PERIOD, 1'b1);
    turns(1, PERIOD);
    expect_state("relock after an extra pulse", 1'b1);
    unlocks_before = unlocks;
    repeat (7) pulse(PERIOD, 1'b0);
    pulse(PERIOD, 1'b1);
    expect_state("ARP at a wrong count", 1'b0);
    check(unlocks == unlocks_before + 1, "early ARP did not give one unlock_pulse");

    // Relock, then the north edge without ARP. The count wraps and the rotation still steps.
    turns(2, PERIOD);
    expect_state("relock after an early ARP", 1'b1);
    repeat (EDGES - 1) pulse(PERIOD, 1'b0);
    rotation_before = state.rotation;
    unlocks_before = unlocks;
    pulse(PERIOD, 1'b0);
    edges_since_north = 0;
    expect_state("missing ARP", 1'b0);
    check(unlocks == unlocks_before + 1, "missing ARP did not give one unlock_pulse");
    check(state.rotation == 16'(rotation_before + 1), "count wrap without ARP did not step the rotation");

    // Stopped antenna
    turns(2, PERIOD);
    expect_state("relock after a missing ARP", 1'b1);
    unlocks_before = unlocks;
    repeat (10 * PERIOD) @(negedge clk);
    check(!state.locked && unlocks == unlocks_before + 1, "stopped antenna kept lock");

    check(changes > 4 * EDGES, "too few state changes seen for the changed check to mean anything");
    if (errors == 0) $display("PASS tb_antenna");
    else $fatal(1, "tb_antenna: %0d checks failed", errors);
    $finish;
  end

  initial begin
    #20_000_000_000;
    $fatal(1, "tb_antenna: time-out");
  end

endmodule
