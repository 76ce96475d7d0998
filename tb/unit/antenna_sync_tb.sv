// antenna_sync against the lock rules of the specification
//
// ACP edges are placed on whole control cycles, so our interval count is
// exactly the one the unit sees. After every edge has passed the
// synchronizer the unit's lock, azimuth and rotation are compared with the
// reference below. Intervals stay clear of the P/2 and 3P/2 limits, whose
// rounding the specification leaves open.
`timescale 1ns/1ps
module antenna_sync_tb #(
  parameter int AZ_BITS = 5
);

  localparam int EDGES = 2 << AZ_BITS;
  localparam int SETTLE = 6;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic acp = 1'b0;
  logic arp = 1'b0;
  tbd_pkg::antenna_state_t state;
  logic changed, north, unlock_pulse;
  tbd_pkg::mask_setting_t mask_setting = '0;
  logic [1:0] mask_loss_count = '0;

  always #10 clk = ~clk;

  antenna_sync #(.AZ_BITS(AZ_BITS)) dut (.*);

  // Reference state
  longint cycle = 0;
  longint last_edge = 0;
  bit     have_last = 1'b0;
  longint period = 0;
  int     run_length = 0;
  int     count = 0;
  int     rotation = 0;
  bit     locked = 1'b0;
  int     unlocks = 0;

  always @(posedge clk) cycle++;

  // Timeout is taken at the next edge, or at the check after a stop
  function automatic void reference_timeout(input longint now);
    if (have_last && period != 0 && now - last_edge >= (3 * period) / 2) begin
      if (locked) unlocks++;
      locked = 1'b0;
      have_last = 1'b0;
      period = 0;
      run_length = 0;
    end
  endfunction

  function automatic void reference_edge(input longint now, input bit arp_level);
    longint interval;
    bit     measured, short_interval, wrong_north, lose;
    int     next_run;
    reference_timeout(now);
    interval = now - last_edge;
    measured = have_last;
    short_interval = measured && period != 0 && interval < period / 2;
    wrong_north = locked && (arp_level != (count == EDGES - 1));
    lose = short_interval || wrong_north;
    next_run = (period == 0) ? 1 : (run_length >= 8) ? 8 : run_length + 1;
    if (lose) begin
      period = 0;
      run_length = 0;
    end else if (measured) begin
      period = (period == 0) ? interval : period + ((interval - period) >>> 3);
      run_length = next_run;
    end
    have_last = 1'b1;
    last_edge = now;
    if (arp_level || count == EDGES - 1) rotation = (rotation + 1) % 65536;
    count = arp_level ? 0 : (count + 1) % EDGES;
    if (lose) begin
      if (locked) unlocks++;
      locked = 1'b0;
    end else if (arp_level && measured && next_run == 8) begin
      locked = 1'b1;
    end
  endfunction

  // Unit outputs
  int  unit_unlocks = 0;
  int  missed_changes = 0;
  tbd_pkg::antenna_state_t state_last;

  always @(posedge clk) begin
    if (unlock_pulse) unit_unlocks++;
    state_last <= state;
    if (!reset && state != state_last && !changed) missed_changes++;
  end

  int mismatches = 0;
  int edges_checked = 0;
  int locked_edges = 0;

  task automatic compare(input string where);
    bit ok;
    ok = (state.locked == locked);
    if (locked) ok = ok && (int'(state.azimuth) == count / 2) && (int'(state.rotation) == rotation);
    edges_checked++;
    if (locked) locked_edges++;
    if (!ok) begin
      mismatches++;
      if (mismatches <= 10)
        $display("%0d ns %s: unit locked %0d azimuth %0d rotation %0d, reference locked %0d azimuth %0d rotation %0d",
                 $time, where, state.locked, state.azimuth, state.rotation, locked, count / 2, rotation);
    end
  endtask

  // Pulse generation on whole cycles, ARP 25 cycles either side of the edge.
  // The interval runs from the previous edge on the pin.
  longint pin_edge = 0;

  task automatic acp_edge(input int interval, input bit arp_level);
    while (cycle < pin_edge + interval - 25) @(negedge clk);
    arp = arp_level;
    while (cycle < pin_edge + interval) @(negedge clk);
    acp = 1'b1;
    pin_edge = cycle;
    reference_edge(cycle, arp_level);
    repeat (25) @(negedge clk);
    arp = 1'b0;
    repeat (25) @(negedge clk);
    acp = 1'b0;
  endtask

  // The antenna's own position sets ARP, and every edge is compared once
  // it has passed the synchronizer
  int position = 0;

  task automatic turn(input int edges, input int interval, input int jitter_permille);
    int this_interval;
    for (int i = 0; i < edges; i++) begin
      this_interval = interval + interval * (int'($urandom_range(2 * jitter_permille)) - jitter_permille) / 1000;
      position = (position + 1) % EDGES;
      acp_edge(this_interval, position == 0);
      compare($sformatf("edge at position %0d", position));
    end
  endtask

  localparam int INTERVAL = 5000;

  initial begin
    repeat (5) @(negedge clk);
    reset = 1'b0;

    // Normal turning with 0.5 % jitter, locks at the first north
    turn(2 * EDGES + 10, INTERVAL, 5);
    check(locked_edges > EDGES, $sformatf("lock reached and held (%0d locked edges)", locked_edges));

    // Missing pulse
    position = (position + 1) % EDGES;
    turn(1, 2 * INTERVAL, 0);
    turn(2 * EDGES, INTERVAL, 5);

    // Extra pulse between two edges
    acp_edge(INTERVAL * 4 / 10, 1'b0);
    compare("extra pulse");
    turn(2 * EDGES, INTERVAL, 5);

    // ARP at a wrong count, then a north without ARP
    turn(10, INTERVAL, 0);
    acp_edge(INTERVAL, 1'b1);
    compare("ARP at a wrong count");
    position = 0;
    turn(2 * EDGES, INTERVAL, 0);
    while (position != EDGES - 1) turn(1, INTERVAL, 0);
    position = 0;
    acp_edge(INTERVAL, 1'b0);
    compare("north without ARP");
    turn(2 * EDGES + 2, INTERVAL, 0);

    // Stopped antenna, checked long after 3P/2
    repeat (10 * INTERVAL) @(negedge clk);
    reference_timeout(cycle);
    compare("stopped antenna");
    turn(2 * EDGES, INTERVAL, 0);

    // Slow and fast ends of the lock range, and a ramp the filter follows
    turn(2 * EDGES, 10 * INTERVAL, 5);
    for (int i = 0; i < 2 * EDGES; i++) turn(1, 10 * INTERVAL - i * 10 * INTERVAL / (4 * EDGES), 0);
    turn(2 * EDGES, 50000, 2);

    // Reset in mid-turn, with an edge in the first cycle after it
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    locked = 1'b0;
    have_last = 1'b0;
    period = 0;
    run_length = 0;
    rotation = 0;
    count = 0;
    acp = 1'b1;
    pin_edge = cycle;
    reference_edge(cycle, 1'b0);
    repeat (50) @(negedge clk);
    acp = 1'b0;
    compare("edge in the first cycle after reset");
    turn(3 * EDGES, INTERVAL, 5);

    check(mismatches == 0, $sformatf("lock, azimuth and rotation after every edge (%0d of %0d differ)",
                                     mismatches, edges_checked));
    check(unit_unlocks == unlocks, $sformatf("unlock pulses %0d, expected %0d", unit_unlocks, unlocks));
    check(unlocks >= 6, $sformatf("every fault case lost lock (%0d losses)", unlocks));
    check(missed_changes == 0, $sformatf("changed accompanies every state change (%0d missed)", missed_changes));
    check(locked, "locked at the end");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "antenna sync test failed");
    $finish;
  end

endmodule
