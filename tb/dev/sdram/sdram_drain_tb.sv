// Developer testbench of an SDRAM domain reset through clock_reset, with the SDRAM clock running and stopped
`timescale 1ns/1ps
module sdram_drain_tb;

  localparam int CONTROL_HZ = 50_000_000;
  localparam int WORDS_BITS = 15;

  // Reset to reset assertion, in control cycles: the close and its two
  // synchronizers, the drain wait of 256 cycles and the assertion
  localparam real RESET_BOUND_NS = 20.0 * (256 + 24);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t tb: ERROR %s", $time, message);
  endtask

  // Board clocks
  logic clk25 = 1'b0;
  logic link_sclk = 1'b0;
  logic clk_rx_a = 1'b0, clk_rx_b = 1'b0;
  always #20 clk25 = !clk25;
  always #4.2 link_sclk = !link_sclk;
  always #4 clk_rx_a = !clk_rx_a;
  always #4.1 clk_rx_b = !clk_rx_b;

  // clock_reset
  logic clk_update, clk_sdram, clk_tx, clk_control, pll_locked;
  logic request_update = 1'b0, request_sdram_a = 1'b0, request_sdram_b = 1'b0;
  logic request_link = 1'b0, request_eth_a = 1'b0, request_eth_b = 1'b0;
  logic watchdog_expired = 1'b0, link_locked;
  logic refresh_tick_a, refresh_tick_b;
  logic drained_a, drained_b, drain_sdram_a, drain_sdram_b;
  logic reset_update, reset_sdram_a, reset_sdram_b, reset_link;
  logic reset_tx_a, reset_tx_b, reset_rx_a, reset_rx_b, reset_control;
  logic eclk_stop, divider_reset;
  logic close_update_link, close_update_sdram_a, close_update_sdram_b, close_update_eth_a, close_update_eth_b;
  logic close_link_update, close_sdram_a_update, close_sdram_b_update, close_tx_a_update, close_tx_b_update;
  logic close_control_update, close_control_eth_a, close_control_eth_b;
  logic close_rx_a_control, close_rx_b_control, close_tx_a_control, close_tx_b_control;
  logic close_control_sdram_b;
  logic sdram_a_lost, sdram_b_lost, sdram_b_lost_control, link_relock_pulse;

  clock_reset #(.CONTROL_HZ(CONTROL_HZ)) dut (.*);

  // Bus B has no controller here and drains at once
  assign drained_b = drain_sdram_b;
  assign refresh_tick_b = 1'b0;

  // Link stand-in, locked 50 SCLK cycles after its reset
  int link_count;
  always_ff @(posedge link_sclk or posedge reset_link)
    if (reset_link) begin
      link_count <= 0;
      link_locked <= 1'b0;
    end else if (link_count < 50) link_count <= link_count + 1;
    else link_locked <= 1'b1;

  // Controller of bus A and its parts
  logic [1:0]       command_valid = '0, command_ready, command_write = '0;
  logic [1:0][26:0] command_address = '0;
  logic [1:0][14:0] command_words = '0;
  logic [1:0]       write_valid, write_ready, read_valid, read_ready, done;
  logic [1:0][31:0] write_data, read_data;
  logic             ready;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller #(.CLIENTS(2), .WORDS_BITS(WORDS_BITS)) u_controller (
    .clk(clk_sdram), .reset(reset_sdram_a), .drain(drain_sdram_a), .drained(drained_a),
    .command_valid, .command_ready, .command_write, .command_address, .command_words,
    .write_valid, .write_ready, .write_data, .read_valid, .read_ready, .read_data,
    .done, .ready, .refresh_tick(refresh_tick_a),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_addr, .sdram_dqm, .sdram_dq);

  dev_sdram_model parts (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .addr(sdram_addr), .dqm(sdram_dqm), .dq(sdram_dq));

  always @(posedge reset_sdram_a) parts.controller_reset();

  // Client 1 writes words of the address pattern, client 0 reads them back
  function automatic logic [31:0] pattern(input logic [24:0] word);
    return {7'h35, word} ^ 32'h0F0F_0000;
  endfunction

  logic [24:0] write_next = '0, read_next = '0;
  int          write_owed = 0, read_owed = 0, read_errors = 0;

  assign read_ready = 2'b01;
  assign write_valid = {write_owed != 0, 1'b0};
  assign write_data = {pattern(write_next), 32'h0};

  always @(posedge clk_sdram or posedge reset_sdram_a)
    if (reset_sdram_a) begin
      write_owed = 0;
      read_owed = 0;
    end else begin
      if (write_valid[1] && write_ready[1]) begin
        write_owed--;
        write_next++;
      end
      if (read_valid[0]) begin
        if (read_data[0] !== pattern(read_next)) read_errors++;
        read_owed--;
        read_next++;
      end
    end

  task automatic command(input int client, input logic [24:0] word, input int words);
    @(negedge clk_sdram);
    command_valid[client] = 1'b1;
    command_write[client] = (client == 1);
    command_address[client] = {word, 2'b00};
    command_words[client] = WORDS_BITS'(words);
    do @(posedge clk_sdram); while (!command_ready[client]);
    if (client == 1) begin
      write_next = word;
      write_owed = words;
    end else begin
      read_next = word;
      read_owed = words;
    end
    @(negedge clk_sdram);
    command_valid[client] = 1'b0;
  endtask

  // Loss pulses in the update clock
  int lost = 0;
  always @(posedge clk_update) if (sdram_a_lost) lost++;

  // The enum item cannot be named through the hierarchy in our simulator
  localparam logic [3:0] SEQUENCER_IDLE = 4'd1;

  // Reset of the domain as the register bus asks for it
  task automatic request_reset();
    @(posedge clk_control);
    request_sdram_a <= 1'b1;
    @(posedge clk_control);
    request_sdram_a <= 1'b0;
  endtask

  task automatic wait_idle(input string what, input realtime limit);
    realtime start = $realtime;
    while ((dut.u_sequencer.state != SEQUENCER_IDLE || dut.u_sequencer.pending != 0) &&
           $realtime - start < limit) @(posedge clk_control);
    if (dut.u_sequencer.state != SEQUENCER_IDLE)
      fail($sformatf("%s: sequencer not idle after %0t, state %0d, pending %b", what, limit,
                     dut.u_sequencer.state, dut.u_sequencer.pending));
  endtask

  // A short write and its read back after each restart
  task automatic round_trip(input string what);
    realtime start = $realtime;
    while (!ready && $realtime - start < 400us) @(posedge clk_sdram);
    if (!ready) begin
      fail($sformatf("%s: controller not ready again", what));
      return;
    end
    read_errors = 0;
    command(1, 25'h012_340, 64);
    while (write_owed != 0) @(posedge clk_sdram);
    repeat (20) @(posedge clk_sdram);
    command(0, 25'h012_340, 64);
    while (read_owed != 0 && $realtime - start < 500us) @(posedge clk_sdram);
    if (read_owed != 0 || read_errors != 0)
      fail($sformatf("%s: %0d words missing and %0d wrong after the restart", what, read_owed, read_errors));
    else $display("RESULT %s: restart works, 64 words written and read back", what);
  endtask

  realtime requested, asserted;
  int      lost_before, violations_before;
  int      open_bank;
  realtime opened;

  initial begin
    wait (pll_locked === 1'b1 && ready === 1'b1);
    $display("%0t controller ready", $time);
    wait_idle("power-up", 100us);

    // Clock running: a bank is open in mid-write when the reset is asked for
    command(1, 25'h040_000, 16_000);
    repeat (2000) @(posedge clk_sdram);
    if (parts.open_banks() == 0) fail("running: no bank open ahead of the reset");
    lost_before = lost;
    violations_before = parts.ras_max_violations;
    requested = $realtime;
    request_reset();
    @(posedge reset_sdram_a);
    asserted = $realtime;
    $display("RESULT running: reset asserted %0.2f us after the request, drained %0b, %0d banks open at the parts",
             (asserted - requested) / 1000.0, drained_a, parts.open_banks());
    if (!drained_a) fail("running: reset asserted without a drain");
    if (parts.open_banks() != 0) fail("running: bank open at the parts when the reset asserted");
    if (asserted - requested > RESET_BOUND_NS) fail("running: reset later than its bound");
    wait_idle("running", 50us);
    round_trip("running");
    if (lost != lost_before + 1) fail($sformatf("running: %0d loss pulses, 1 expected", lost - lost_before));
    if (parts.ras_max_violations != violations_before) fail("running: tRAS max violated");

    // Clock stopped with a bank open. The drain cannot happen, the reset
    // must still assert within its bound and the sequencer must finish.
    command(1, 25'h080_000, 16_000);
    repeat (2000) @(posedge clk_sdram);
    open_bank = -1;
    for (int b = 0; b < 4; b++) if (parts.bank_open[b]) open_bank = b;
    if (open_bank < 0) fail("stopped: no bank open ahead of the reset");
    else opened = parts.activated_at[open_bank];
    lost_before = lost;
    violations_before = parts.ras_max_violations;
    @(negedge clk_sdram);
    force clk_sdram = 1'b0;
    requested = $realtime;
    request_reset();
    fork
      @(posedge reset_sdram_a);
      #(2.0 * RESET_BOUND_NS);
    join_any
    disable fork;
    asserted = $realtime;
    $display("RESULT stopped: reset asserted %0.2f us after the request, drained %0b",
             (asserted - requested) / 1000.0, drained_a);
    if (reset_sdram_a !== 1'b1 || asserted - requested > RESET_BOUND_NS) fail("stopped: reset not asserted within its bound");
    wait_idle("stopped", 50us);
    repeat (20) @(posedge clk_update);
    if (lost != lost_before + 1) fail($sformatf("stopped: %0d loss pulses, 1 expected", lost - lost_before));
    if (reset_sdram_a !== 1'b1) fail("stopped: reset released while the clock is stopped");
    $display("RESULT stopped: sequencer idle %0.2f us after the request with the clock still stopped, %0d loss pulse",
             ($realtime - requested) / 1000.0, lost - lost_before);

    // The clock comes back after tRAS max of the open bank has passed
    #(opened + 125_000.0 - $realtime);
    release clk_sdram;
    round_trip("stopped");
    $display("RESULT stopped: %0d tRAS max violations reported by the model, 1 expected",
             parts.ras_max_violations - violations_before);
    if (parts.ras_max_violations - violations_before != 1) fail("stopped: the open bank was not reported past tRAS max");

    if (errors == 0 && parts.errors == parts.ras_max_violations && parts.ras_max_violations == 1)
      $display("PASS sdram_drain_tb");
    else
      $display("FAIL sdram_drain_tb: %0d testbench and %0d model errors, %0d of them tRAS max",
               errors, parts.errors, parts.ras_max_violations);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL sdram_drain_tb: time-out");
    $finish;
  end

endmodule
