// Developer testbench of clock_reset with short timers
`timescale 1ps/1ps
module tb_clock_reset;

  localparam int CONTROL_HZ = 50_000;
  localparam int GAP_CYCLES = 1_500;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Board clocks
  logic clk25 = 1'b0;
  bit   clk25_run = 1'b1;
  always #20000 if (clk25_run) clk25 = ~clk25;

  logic eclk_in = 1'b0;
  bit   link_run = 1'b1;
  always #2083 if (link_run) eclk_in = ~eclk_in;

  logic clk_rx_a = 1'b0, clk_rx_b = 1'b0;
  bit   rx_a_run = 1'b1;
  int   rx_a_half = 4001;
  always #(rx_a_half) if (rx_a_run) clk_rx_a = ~clk_rx_a;
  always #3999 clk_rx_b = ~clk_rx_b;

  // Design
  logic clk_update, clk_sdram, clk_tx, clk_control, pll_locked, link_sclk;
  localparam int UPDATE = 0, SDRAM_A = 1, SDRAM_B = 2, LINK = 3, ETH_A = 4, ETH_B = 5;
  logic [5:0] requests = '0;
  wire request_update = requests[UPDATE];
  wire request_sdram_a = requests[SDRAM_A];
  wire request_sdram_b = requests[SDRAM_B];
  wire request_link = requests[LINK];
  wire request_eth_a = requests[ETH_A];
  wire request_eth_b = requests[ETH_B];
  logic watchdog_expired = 1'b0, link_locked;
  logic refresh_tick_a, refresh_tick_b;
  logic reset_update, reset_sdram_a, reset_sdram_b, reset_link;
  logic reset_tx_a, reset_tx_b, reset_rx_a, reset_rx_b, reset_control;
  logic eclk_stop, divider_reset, eclk;
  logic close_update_link, close_update_sdram_a, close_update_sdram_b, close_update_eth_a, close_update_eth_b;
  logic close_link_update, close_sdram_a_update, close_sdram_b_update, close_tx_a_update, close_tx_b_update;
  logic close_control_update, close_control_eth_a, close_control_eth_b;
  logic close_rx_a_control, close_rx_b_control, close_tx_a_control, close_tx_b_control;
  logic close_control_sdram_b;
  logic sdram_a_lost, sdram_b_lost, sdram_b_lost_control, link_relock_pulse;

  // Controller stand-ins. Bus A drains 12 SDRAM cycles after the request,
  // bus B at once.
  logic drain_sdram_a, drain_sdram_b, drained_a;
  wire  drained_b = drain_sdram_b;
  int   drain_a_count;

  always_ff @(posedge clk_sdram or posedge reset_sdram_a)
    if (reset_sdram_a) begin
      drain_a_count <= 0;
      drained_a <= 1'b0;
    end else if (drain_sdram_a) begin
      if (drain_a_count < 12) drain_a_count <= drain_a_count + 1;
      else drained_a <= 1'b1;
    end

  ECLKSYNCB u_eclksync (.ECLKI(eclk_in), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(link_sclk));

  clock_reset #(.CONTROL_HZ(CONTROL_HZ)) dut (.*);

  // Link stand-in, locks 50 SCLK cycles after its reset while the link is good
  bit       link_good = 1'b1;
  bit       link_drop = 1'b0;
  int       link_lock_count;
  always_ff @(posedge link_sclk or posedge reset_link)
    if (reset_link) begin
      link_lock_count <= 0;
      link_locked <= 1'b0;
    end else if (link_good && !link_drop) begin
      if (link_lock_count < 50) link_lock_count <= link_lock_count + 1;
      else link_locked <= 1'b1;
    end else begin
      link_locked <= 1'b0;
    end

  // Refresh ticks every 390 SDRAM cycles
  bit refresh_a_on = 1'b1;
  int refresh_a_count, refresh_b_count;
  always_ff @(posedge clk_sdram or posedge reset_sdram_a)
    if (reset_sdram_a) refresh_a_count <= 0;
    else refresh_a_count <= (refresh_a_count == 389) ? 0 : refresh_a_count + 1;
  always_ff @(posedge clk_sdram or posedge reset_sdram_b)
    if (reset_sdram_b) refresh_b_count <= 0;
    else refresh_b_count <= (refresh_b_count == 389) ? 0 : refresh_b_count + 1;
  assign refresh_tick_a = refresh_a_on && !reset_sdram_a && refresh_a_count == 389;
  assign refresh_tick_b = !reset_sdram_b && refresh_b_count == 389;

  // Event counts
  int lost_a = 0, lost_b = 0, relocks = 0, stops = 0;
  always @(posedge clk_update) begin
    if (sdram_a_lost) lost_a++;
    if (sdram_b_lost) lost_b++;
  end
  always @(posedge clk_control) if (link_relock_pulse) relocks++;
  always @(posedge eclk_stop) stops++;

  // Reset rises per domain outside PLL lock loss
  logic lock_loss;
  assign lock_loss = dut.global_reset;
  int rises [9];
  always @(posedge reset_update) if (!lock_loss) rises[0]++;
  always @(posedge reset_sdram_a) if (!lock_loss) rises[1]++;
  always @(posedge reset_sdram_b) if (!lock_loss) rises[2]++;
  always @(posedge reset_link) if (!lock_loss) rises[3]++;
  always @(posedge reset_tx_a) if (!lock_loss) rises[4]++;
  always @(posedge reset_rx_a) if (!lock_loss) rises[5]++;
  always @(posedge reset_tx_b) if (!lock_loss) rises[6]++;
  always @(posedge reset_rx_b) if (!lock_loss) rises[7]++;
  always @(posedge reset_control) if (!lock_loss) rises[8]++;

  // Drain state of bus A when its reset rises
  logic    drained_at_reset_a;
  realtime reset_a_rise;
  always @(posedge reset_sdram_a) begin
    drained_at_reset_a = drained_a;
    reset_a_rise = $realtime;
  end

  // Close order against every domain reset. A domain whose clock is stopped
  // stays in reset while its neighbours reopen, so those cases are exempt.
  bit link_exempt = 1'b0;
  logic eth_a_reset, eth_b_reset;
  assign eth_a_reset = reset_tx_a || reset_rx_a;
  assign eth_b_reset = reset_tx_b || reset_rx_b;

  close_checker #(.NAME("update side of link"), .SLOW_PERIOD(9091.0), .SIDE_PERIOD(9091.0)) u_check_0 (
    .close(close_update_link), .side_reset(reset_update), .domain_reset(reset_link),
    .exempt(lock_loss || link_exempt || dut.link_stopped));
  close_checker #(.NAME("update side of SDRAM A"), .SLOW_PERIOD(10000.0), .SIDE_PERIOD(9091.0)) u_check_1 (
    .close(close_update_sdram_a), .side_reset(reset_update), .domain_reset(reset_sdram_a),
    .exempt(lock_loss || dut.sdram_stopped));
  close_checker #(.NAME("update side of SDRAM B"), .SLOW_PERIOD(10000.0), .SIDE_PERIOD(9091.0)) u_check_2 (
    .close(close_update_sdram_b), .side_reset(reset_update), .domain_reset(reset_sdram_b),
    .exempt(lock_loss || dut.sdram_stopped));
  close_checker #(.NAME("update side of Ethernet A"), .SLOW_PERIOD(9091.0), .SIDE_PERIOD(9091.0)) u_check_3 (
    .close(close_update_eth_a), .side_reset(reset_update), .domain_reset(eth_a_reset), .exempt(lock_loss || dut.rx_a_stopped));
  // The same two sides while receive A runs at 2.5 MHz, as at 10 Mb/s
  bit slow_rx = 1'b0;
  close_checker #(.NAME("update side of Ethernet A, slow receive clock"), .SLOW_PERIOD(400000.0),
                  .SIDE_PERIOD(9091.0)) u_check_3_slow (
    .close(close_update_eth_a), .side_reset(reset_update), .domain_reset(eth_a_reset),
    .exempt(lock_loss || dut.rx_a_stopped || !slow_rx));
  close_checker #(.NAME("control side of Ethernet A, slow receive clock"), .SLOW_PERIOD(400000.0),
                  .SIDE_PERIOD(20000.0)) u_check_11_slow (
    .close(close_control_eth_a), .side_reset(reset_control), .domain_reset(eth_a_reset),
    .exempt(lock_loss || dut.rx_a_stopped || !slow_rx));
  close_checker #(.NAME("update side of Ethernet B"), .SLOW_PERIOD(9091.0), .SIDE_PERIOD(9091.0)) u_check_4 (
    .close(close_update_eth_b), .side_reset(reset_update), .domain_reset(eth_b_reset), .exempt(lock_loss || dut.rx_b_stopped));
  close_checker #(.NAME("link side of update"), .SLOW_PERIOD(9091.0), .SIDE_PERIOD(8333.0)) u_check_5 (
    .close(close_link_update), .side_reset(reset_link), .domain_reset(reset_update), .exempt(lock_loss || link_exempt));
  close_checker #(.NAME("SDRAM A side of update"), .SLOW_PERIOD(10000.0), .SIDE_PERIOD(10000.0)) u_check_6 (
    .close(close_sdram_a_update), .side_reset(reset_sdram_a), .domain_reset(reset_update), .exempt(lock_loss));
  close_checker #(.NAME("SDRAM B side of update"), .SLOW_PERIOD(10000.0), .SIDE_PERIOD(10000.0)) u_check_7 (
    .close(close_sdram_b_update), .side_reset(reset_sdram_b), .domain_reset(reset_update), .exempt(lock_loss));
  close_checker #(.NAME("transmit A side of update"), .SLOW_PERIOD(9091.0), .SIDE_PERIOD(8000.0)) u_check_8 (
    .close(close_tx_a_update), .side_reset(reset_tx_a), .domain_reset(reset_update), .exempt(lock_loss));
  close_checker #(.NAME("transmit B side of update"), .SLOW_PERIOD(9091.0), .SIDE_PERIOD(8000.0)) u_check_9 (
    .close(close_tx_b_update), .side_reset(reset_tx_b), .domain_reset(reset_update), .exempt(lock_loss));
  close_checker #(.NAME("control side of update"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(20000.0)) u_check_10 (
    .close(close_control_update), .side_reset(reset_control), .domain_reset(reset_update), .exempt(lock_loss));
  close_checker #(.NAME("control side of Ethernet A"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(20000.0)) u_check_11 (
    .close(close_control_eth_a), .side_reset(reset_control), .domain_reset(eth_a_reset), .exempt(lock_loss || dut.rx_a_stopped));
  close_checker #(.NAME("control side of Ethernet B"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(20000.0)) u_check_12 (
    .close(close_control_eth_b), .side_reset(reset_control), .domain_reset(eth_b_reset), .exempt(lock_loss || dut.rx_b_stopped));
  close_checker #(.NAME("receive A side of control"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(8000.0)) u_check_13 (
    .close(close_rx_a_control), .side_reset(reset_rx_a), .domain_reset(reset_control), .exempt(lock_loss));
  close_checker #(.NAME("receive B side of control"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(8000.0)) u_check_14 (
    .close(close_rx_b_control), .side_reset(reset_rx_b), .domain_reset(reset_control), .exempt(lock_loss));
  close_checker #(.NAME("transmit A side of control"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(8000.0)) u_check_15 (
    .close(close_tx_a_control), .side_reset(reset_tx_a), .domain_reset(reset_control), .exempt(lock_loss));
  close_checker #(.NAME("transmit B side of control"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(8000.0)) u_check_16 (
    .close(close_tx_b_control), .side_reset(reset_tx_b), .domain_reset(reset_control), .exempt(lock_loss));
  close_checker #(.NAME("control side of SDRAM B"), .SLOW_PERIOD(20000.0), .SIDE_PERIOD(20000.0)) u_check_17 (
    .close(close_control_sdram_b), .side_reset(reset_control), .domain_reset(reset_sdram_b),
    .exempt(lock_loss || dut.sdram_stopped));

  // Losses of bus B in the control clock
  int loss_control_b = 0;
  always @(posedge clk_control) if (sdram_b_lost_control) loss_control_b++;

  // Request pulses and settling
  task automatic pulse(input logic [5:0] which);
    @(posedge clk_control);
    requests <= which;
    @(posedge clk_control);
    requests <= '0;
  endtask

  logic all_quiet;
  assign all_quiet = !reset_update && !reset_sdram_a && !reset_sdram_b && !reset_link && !reset_tx_a &&
                     !reset_rx_a && !reset_tx_b && !reset_rx_b && !reset_control &&
                     !(close_update_link || close_update_sdram_a || close_update_sdram_b || close_update_eth_a ||
                       close_update_eth_b || close_link_update || close_sdram_a_update || close_sdram_b_update ||
                       close_tx_a_update || close_tx_b_update || close_control_update || close_control_eth_a ||
                       close_control_eth_b || close_rx_a_control || close_rx_b_control || close_tx_a_control ||
                       close_tx_b_control || close_control_sdram_b) &&
                     dut.u_sequencer.state == dut.u_sequencer.IDLE && dut.u_sequencer.pending == '0;

  task automatic settle(input string what, input realtime limit);
    realtime start;
    start = $realtime;
    repeat (10) @(posedge clk_control);
    while (!(all_quiet && link_locked) && $realtime - start < limit) @(posedge clk_control);
    check(all_quiet && link_locked, $sformatf("%s did not settle within %0t ps", what, limit));
    repeat (200) @(posedge clk_control);
  endtask

  // Expected rises, one bit per domain in the order of rises[]
  task automatic clear_rises;
    for (int d = 0; d < 9; d++) rises[d] = 0;
  endtask

  task automatic expect_rises(input string what, input logic [0:8] expected);
    for (int d = 0; d < 9; d++)
      check(rises[d] == int'(expected[d]), $sformatf("%s: domain %0d reset rose %0d times, expected %0d",
                                                      what, d, rises[d], expected[d]));
    clear_rises();
  endtask

  int lost_a_before, lost_b_before, relocks_before;

  initial begin
    // Power-up
    settle("power-up", 1_000_000_000);
    check(pll_locked, "pll_locked low after power-up");
    // The XOR reduction is x when any bit is unknown. Icarus 13 returns 1 from
    // $isunknown on a concatenation of known bits, so it is not used here.
    check(!((^{reset_update, reset_sdram_a, reset_sdram_b, reset_link, reset_tx_a, reset_tx_b, reset_rx_a,
                       reset_rx_b, reset_control, eclk_stop, divider_reset, sdram_a_lost, sdram_b_lost,
                       link_relock_pulse, close_update_link, close_update_sdram_a, close_update_sdram_b,
                       close_update_eth_a, close_update_eth_b, close_link_update, close_sdram_a_update,
                       close_sdram_b_update, close_tx_a_update, close_tx_b_update, close_control_update,
                       close_control_eth_a, close_control_eth_b, close_rx_a_control, close_rx_b_control,
                       close_tx_a_control, close_tx_b_control, close_control_sdram_b,
                       sdram_b_lost_control}) === 1'bx), "unknown output after power-up");
    check(lost_a == 1 && lost_b == 1, $sformatf("power-up gave %0d and %0d lost pulses", lost_a, lost_b));
    check(loss_control_b == 0, "power-up gave a control-clock loss of bus B");
    check(relocks == 0, "power-up counted as a relock");
    check(stops == 0 || eclk_stop == 1'b0, "edge clock left stopped");
    expect_rises("power-up", 9'b000000000);

    // Each domain alone
    lost_a_before = lost_a;
    pulse(6'b1 << UPDATE);
    settle("update reset", 100_000_000);
    expect_rises("update reset", 9'b100000000);
    check(lost_a == lost_a_before, "update reset gave an SDRAM lost pulse");

    pulse(6'b1 << SDRAM_A);
    settle("SDRAM A reset", 100_000_000);
    expect_rises("SDRAM A reset", 9'b010000000);
    check(drained_at_reset_a === 1'b1, "SDRAM A reset rose before bus A was drained");
    check(lost_a == lost_a_before + 1, "SDRAM A reset did not give exactly one lost pulse");
    check(lost_b == 1, "SDRAM A reset gave a lost pulse on bus B");

    pulse(6'b1 << SDRAM_B);
    settle("SDRAM B reset", 100_000_000);
    expect_rises("SDRAM B reset", 9'b001000000);
    check(lost_b == 2, "SDRAM B reset did not give exactly one lost pulse");
    check(loss_control_b == 1, $sformatf("SDRAM B reset gave %0d control-clock losses", loss_control_b));
    check(u_check_17.resets == 1, "control side of SDRAM B not checked");

    pulse(6'b1 << ETH_A);
    settle("Ethernet A reset", 100_000_000);
    expect_rises("Ethernet A reset", 9'b000011000);

    slow_rx = 1'b1;
    rx_a_half = 200_000;
    #20_000_000;
    pulse(6'b1 << ETH_A);
    settle("Ethernet A reset with a 2.5 MHz receive clock", 100_000_000);
    expect_rises("Ethernet A reset with a 2.5 MHz receive clock", 9'b000011000);
    check(u_check_3_slow.resets == 1 && u_check_11_slow.resets == 1, "slow receive clock case not checked");
    rx_a_half = 4001;
    #2_000_000;
    slow_rx = 1'b0;

    pulse(6'b1 << ETH_B);
    settle("Ethernet B reset", 100_000_000);
    expect_rises("Ethernet B reset", 9'b000000110);

    relocks_before = relocks;
    pulse(6'b1 << LINK);
    settle("link reset", 100_000_000);
    expect_rises("link reset", 9'b000100000);
    check(relocks == relocks_before + 1, "host link reset not counted as one relock");

    // Two requests in one cycle are both served
    pulse((6'b1 << UPDATE) | (6'b1 << ETH_B));
    settle("update and Ethernet B together", 100_000_000);
    expect_rises("update and Ethernet B together", 9'b100000110);

    // Watchdog expiry relocks the link through the edge clock sequence
    relocks_before = relocks;
    stops = 0;
    @(posedge clk_update) watchdog_expired <= 1'b1;
    repeat (20) @(posedge clk_control);
    @(posedge clk_update) watchdog_expired <= 1'b0;
    settle("watchdog relock", 100_000_000);
    check(relocks == relocks_before + 1, "watchdog did not give exactly one relock");
    check(stops == 1, "edge clock not stopped once during relock");
    expect_rises("watchdog relock", 9'b000100000);

    // Lock lost by the receiver
    relocks_before = relocks;
    link_drop = 1'b1;
    repeat (20) @(posedge clk_control);
    link_drop = 1'b0;
    settle("lock loss relock", 100_000_000);
    check(relocks == relocks_before + 1, "lock loss did not give exactly one relock");
    expect_rises("lock loss relock", 9'b000100000);

    // No lock within the timeout retries
    relocks_before = relocks;
    link_good = 1'b0;
    @(posedge clk_update) watchdog_expired <= 1'b1;
    #(3 * dut.LOCK_TIMEOUT * 20_000.0);
    check(relocks >= relocks_before + 3, $sformatf("only %0d relocks in three timeouts", relocks - relocks_before));
    link_good = 1'b1;
    @(posedge clk_update) watchdog_expired <= 1'b0;
    settle("relock after retries", 2_000_000_000);
    clear_rises();

    // Refresh gaps under and over the limit, allowing two tick periods of slack
    lost_a_before = lost_a;
    refresh_a_on = 1'b0;
    #((GAP_CYCLES - 600) * 20_000.0);
    refresh_a_on = 1'b1;
    #20_000_000;
    check(lost_a == lost_a_before, "refresh gap under the limit gave a lost pulse");
    refresh_a_on = 1'b0;
    #((GAP_CYCLES + 300) * 20_000.0);
    refresh_a_on = 1'b1;
    #20_000_000;
    check(lost_a == lost_a_before + 1, $sformatf("refresh gap over the limit gave %0d lost pulses", lost_a - lost_a_before));
    refresh_a_on = 1'b0;
    #((4 * GAP_CYCLES) * 20_000.0);
    check(lost_a == lost_a_before + 2, "a long refresh gap gave more than one lost pulse");
    refresh_a_on = 1'b1;
    #20_000_000;

    // A controller reset followed by a long initialisation without refresh is one loss
    lost_a_before = lost_a;
    refresh_a_on = 1'b0;
    pulse(6'b1 << SDRAM_A);
    #((3 * GAP_CYCLES) * 20_000.0);
    refresh_a_on = 1'b1;
    settle("SDRAM A reset with a long initialisation", 100_000_000);
    #20_000_000;
    check(lost_a == lost_a_before + 1,
          $sformatf("SDRAM A reset with a long initialisation gave %0d lost pulses", lost_a - lost_a_before));
    clear_rises();

    // Update reset with the link clock stopped is not held up, and takes the link with it
    link_exempt = 1'b1;
    link_run = 1'b0;
    #10_000_000;
    pulse(6'b1 << UPDATE);
    repeat (4) @(posedge clk_control);
    begin
      realtime start;
      start = $realtime;
      wait (dut.u_sequencer.state == dut.u_sequencer.IDLE && dut.u_sequencer.pending == '0 && !reset_update);
      check($realtime - start < 20_000_000, "update reset held up by the stopped link clock");
    end
    check(reset_link, "link not reset along with update while its clock is stopped");
    link_run = 1'b1;
    settle("link clock restart", 200_000_000);
    link_exempt = 1'b0;
    clear_rises();

    // Ethernet A reset with its receive clock stopped
    rx_a_run = 1'b0;
    #10_000_000;
    pulse(6'b1 << ETH_A);
    repeat (4) @(posedge clk_control);
    begin
      realtime start;
      start = $realtime;
      wait (dut.u_sequencer.state == dut.u_sequencer.IDLE && dut.u_sequencer.pending == '0 && !reset_tx_a);
      check($realtime - start < 20_000_000, "Ethernet A reset held up by the stopped receive clock");
    end
    rx_a_run = 1'b1;
    settle("receive clock restart", 100_000_000);
    clear_rises();

    // SDRAM A reset with the SDRAM clock stopped. The drain cannot answer, so
    // the reset goes ahead after the 256-cycle wait and bus A counts as lost.
    // The stop stays short of the refresh gap limit, so bus B keeps its data.
    lost_a_before = lost_a;
    lost_b_before = lost_b;
    @(negedge clk_sdram);
    force dut.clk_sdram = 1'b0;
    #1_000_000;
    pulse(6'b1 << SDRAM_A);
    begin
      realtime start;
      start = $realtime;
      while (!reset_sdram_a && $realtime - start < 10_000_000) @(posedge clk_control);
      check(reset_sdram_a, "SDRAM A reset did not go ahead with the SDRAM clock stopped");
      check(reset_sdram_a && reset_a_rise - start > 256 * 20_000.0 && reset_a_rise - start < 7_000_000,
            $sformatf("SDRAM A reset rose %0.0f ps after the request with the SDRAM clock stopped",
                      reset_a_rise - start));
      check(drained_at_reset_a === 1'b0, "bus A drained with its clock stopped");
      $display("SDRAM clock stopped: reset %0.2f us after the request, drained %0b, stopped seen %0b",
               (reset_a_rise - start) / 1.0e6, drained_at_reset_a, dut.sdram_stopped);
      while (!(dut.u_sequencer.state == dut.u_sequencer.IDLE && dut.u_sequencer.pending == '0) &&
             $realtime - start < 20_000_000) @(posedge clk_control);
      check(dut.u_sequencer.state == dut.u_sequencer.IDLE, "SDRAM A reset held up by the stopped SDRAM clock");
      check(reset_sdram_a, "SDRAM A released with its clock stopped");
      repeat (20) @(posedge clk_control);
      check(lost_a == lost_a_before + 1,
            $sformatf("SDRAM A reset with the SDRAM clock stopped gave %0d lost pulses", lost_a - lost_a_before));
    end
    release dut.clk_sdram;
    settle("SDRAM clock restart", 100_000_000);
    check(lost_a == lost_a_before + 1 && lost_b == lost_b_before, "SDRAM clock restart gave another lost pulse");
    expect_rises("SDRAM A reset with the SDRAM clock stopped", 9'b010000000);

    // PLL lock loss resets everything
    lost_a_before = lost_a;
    lost_b = 0;
    clk25_run = 1'b0;
    #2_000_000;
    check(!pll_locked || reset_control, "lock loss did not reset the control domain");
    check(reset_update && reset_sdram_a && reset_sdram_b && reset_link && reset_tx_a && reset_tx_b &&
          reset_rx_a && reset_rx_b, "lock loss left a domain out of reset");
    clk25_run = 1'b1;
    settle("lock loss recovery", 1_000_000_000);
    check(lost_a == lost_a_before + 1 && lost_b == 1, "lock loss did not give one lost pulse per bus");

    // Checker totals
    errors += u_check_0.errors + u_check_1.errors + u_check_2.errors + u_check_3.errors + u_check_4.errors +
              u_check_5.errors + u_check_6.errors + u_check_7.errors + u_check_8.errors + u_check_9.errors +
              u_check_10.errors + u_check_11.errors + u_check_12.errors + u_check_13.errors +
              u_check_14.errors + u_check_15.errors + u_check_16.errors + u_check_17.errors +
              u_check_3_slow.errors + u_check_11_slow.errors;
    check(u_check_5.resets >= 2 && u_check_1.resets >= 1 && u_check_0.resets >= 5,
          "close checkers saw too few domain resets to be meaningful");

    if (errors == 0) $display("PASS tb_clock_reset");
    else $fatal(1, "tb_clock_reset: %0d checks failed", errors);
    $finish;
  end

  initial begin
    #30_000_000_000;
    $fatal(1, "tb_clock_reset: time-out");
  end

endmodule
