// Developer testbench of sdram_crossing with the controller and the model
// parts, including a reset of each side in mid-traffic
`timescale 1ns/1ps
module sdram_crossing_tb;

  localparam int CLIENTS = 2;
  localparam int WORDS = 2048;

  logic update_clk = 1'b0;
  logic sdram_clk = 1'b0;
  always #4.545 update_clk = !update_clk;
  always #5.0 sdram_clk = !sdram_clk;

  logic update_reset = 1'b1, update_close = 1'b0;
  logic sdram_reset = 1'b1, sdram_close = 1'b0;

  logic [CLIENTS-1:0]        command_valid, command_ready, command_write;
  logic [CLIENTS-1:0][26:0]  command_address;
  logic [CLIENTS-1:0][14:0]  command_words;
  logic [CLIENTS-1:0]        write_valid, write_ready, read_valid, read_ready, done;
  logic [CLIENTS-1:0][31:0]  write_data, read_data;

  logic [CLIENTS-1:0]        s_command_valid, s_command_ready, s_command_write;
  logic [CLIENTS-1:0][26:0]  s_command_address;
  logic [CLIENTS-1:0][14:0]  s_command_words;
  logic [CLIENTS-1:0]        s_write_valid, s_write_ready, s_read_valid, s_read_ready, s_done;
  logic [CLIENTS-1:0][31:0]  s_write_data, s_read_data;
  logic                      ready, refresh_tick;

  logic        pin_clk, cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] addr;
  logic [3:0]  dqm;
  wire  [31:0] dq;

  sdram_crossing #(.CLIENTS(CLIENTS)) dut (
    .update_clk, .update_reset, .update_close, .sdram_clk, .sdram_reset, .sdram_close,
    .command_valid, .command_ready, .command_write, .command_address, .command_words,
    .write_valid, .write_ready, .write_data, .read_valid, .read_ready, .read_data, .done,
    .sdram_command_valid(s_command_valid), .sdram_command_ready(s_command_ready),
    .sdram_command_write(s_command_write), .sdram_command_address(s_command_address),
    .sdram_command_words(s_command_words),
    .sdram_write_valid(s_write_valid), .sdram_write_ready(s_write_ready), .sdram_write_data(s_write_data),
    .sdram_read_valid(s_read_valid), .sdram_read_ready(s_read_ready), .sdram_read_data(s_read_data),
    .sdram_done(s_done));

  sdram_controller #(.CLIENTS(CLIENTS), .INIT_CYCLES(2000)) controller (
    .clk(sdram_clk), .reset(sdram_reset), .drain(1'b0), .drained(),
    .command_valid(s_command_valid), .command_ready(s_command_ready), .command_write(s_command_write),
    .command_address(s_command_address), .command_words(s_command_words),
    .write_valid(s_write_valid), .write_ready(s_write_ready), .write_data(s_write_data),
    .read_valid(s_read_valid), .read_ready(s_read_ready), .read_data(s_read_data),
    .done(s_done), .ready, .refresh_tick,
    .sdram_clk(pin_clk), .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_addr(addr), .sdram_dqm(dqm), .sdram_dq(dq));

  dev_sdram_model #(.T_INIT_NS(19_000.0)) parts (
    .clk(pin_clk), .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .addr, .dqm, .dq);

  int errors = 0;
  int command_accepts;
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t tb: ERROR %s", $time, message);
  endtask

  function automatic logic [31:0] pattern(input int word, input int pass);
    return 32'(word) ^ (32'(pass) << 24) ^ 32'hC3C3_0000;
  endfunction

  // Update-side clients, driven on the falling edge
  int   pass = 0;
  int   pushed = 0, to_push = 0;
  int   received = 0, to_receive = 0;
  int   dones = 0;
  int   read_pass = 0;
  int   dropped = 0;
  bit   check_reads = 1'b1;

  always @(negedge update_clk) begin
    write_valid = '0;
    write_data = '0;
    if (pushed < to_push) begin
      write_valid[1] = ($urandom_range(0, 3) != 0);
      write_data[1] = pattern(pushed, pass);
    end
    read_ready = '0;
    read_ready[0] = ($urandom_range(0, 3) != 0);
  end

  always @(posedge update_clk) begin
    if (write_valid[1] && write_ready[1]) pushed++;
    if (read_valid[0] && read_ready[0]) begin
      if (check_reads && read_data[0] !== pattern(received, read_pass))
        fail($sformatf("read word %0d is %08h, %08h expected", received, read_data[0], pattern(received, read_pass)));
      received++;
    end
    if (done[1]) dones++;
    if (done[0]) fail("completion on the read client");
  end

  logic [CLIENTS-1:0] accepted = '0;
  always @(posedge update_clk) accepted <= command_valid & command_ready;

  bit watch_closed = 1'b0;
  always @(posedge update_clk)
    if (watch_closed && dut.g_client[1].client_update_close && command_valid[1] && command_ready[1])
      fail("command accepted while the client's update side is closed");

  task automatic command(input int client, input bit write, input int words);
    @(negedge update_clk);
    command_valid[client] = 1'b1;
    command_write[client] = write;
    command_address[client] = 27'h010_0000;
    command_words[client] = 15'(words);
    do @(negedge update_clk); while (!accepted[client]);
    command_valid[client] = 1'b0;
  endtask

  task automatic wait_for(input string what, ref int count, input int target, input int limit);
    int waited = 0;
    while (count < target && waited < limit) begin
      @(posedge update_clk);
      waited++;
    end
    if (count < target) fail($sformatf("%s: %0d of %0d", what, count, target));
  endtask

  // The reset plan: close the far side, reset, hold both for four slow
  // cycles, release the reset, then reopen. Every change is made on a
  // falling edge, away from the edges the testbench counts on.
  task automatic reset_sdram_side();
    @(negedge update_clk) update_close = 1'b1;
    repeat (2) @(negedge update_clk);
    reset_closed_sdram_side();
  endtask

  task automatic reset_closed_sdram_side();
    @(negedge sdram_clk) sdram_reset = 1'b1;
    repeat (2) @(negedge sdram_clk);
    parts.controller_reset();
    repeat (6) @(negedge sdram_clk);
    sdram_reset = 1'b0;
    repeat (4) @(negedge sdram_clk);
    @(negedge update_clk) update_close = 1'b0;
  endtask

  task automatic reset_update_side();
    @(negedge sdram_clk) sdram_close = 1'b1;
    repeat (2) @(negedge sdram_clk);
    @(negedge update_clk) update_reset = 1'b1;
    repeat (8) @(negedge update_clk);
    update_reset = 1'b0;
    repeat (4) @(negedge update_clk);
    @(negedge sdram_clk) sdram_close = 1'b0;
  endtask

  // Words of the write client that the controller takes
  int taken = 0;
  always @(posedge sdram_clk) if (s_write_valid[1] && s_write_ready[1]) taken++;

  // A write followed by its read back, checked word by word
  task automatic write_and_read_back(input int number, input string after, input int words = 64);
    pass = number;
    pushed = 0;
    to_push = words;
    dones = 0;
    command(1, 1'b1, words);
    wait_for({"completion after ", after}, dones, 1, 100_000);
    if (dones != 1) fail($sformatf("%0d completions for one write", dones));
    received = 0;
    read_pass = number;
    check_reads = 1'b1;
    command(0, 1'b0, words);
    wait_for({"read back after ", after}, received, words, 100_000);
  endtask

  initial begin
    command_valid = '0;
    command_write = '0;
    command_address = '0;
    command_words = '0;
    repeat (4) @(negedge sdram_clk);
    sdram_reset = 1'b0;
    update_reset = 1'b0;
    wait (ready);

    // Write then read back through both FIFOs
    pass = 1;
    to_push = WORDS;
    command(1, 1'b1, WORDS);
    wait_for("write words", pushed, WORDS, 100_000);
    wait_for("write completion", dones, 1, 100_000);
    read_pass = 1;
    command(0, 1'b0, WORDS);
    to_receive = WORDS;
    wait_for("read words", received, WORDS, 100_000);
    $display("RESULT write and read back: %0d words, %0d completions", received, dones);

    // SDRAM reset in the middle of a write and a read. Owed write words are
    // taken and dropped, owed read words and the completion never come.
    pass = 2;
    pushed = 0;
    received = 0;
    dones = 0;
    check_reads = 1'b0;
    fork
      command(1, 1'b1, WORDS);
      command(0, 1'b0, WORDS);
    join
    wait_for("words before the reset", pushed, WORDS / 4, 100_000);
    reset_sdram_side();
    wait_for("owed words taken after the close", pushed, WORDS, 100_000);
    repeat (3000) @(posedge update_clk);
    if (dones != 0) fail("completion for a write cut by an SDRAM reset");
    if (received >= WORDS) fail("every read word arrived across an SDRAM reset");
    $display("RESULT SDRAM reset: %0d of %0d read words arrived, %0d completions", received, WORDS, dones);

    // First command after the SDRAM side is ready again
    wait (ready);
    pass = 3;
    pushed = 0;
    to_push = 64;
    dones = 0;
    command(1, 1'b1, 64);
    wait_for("completion after the SDRAM reset", dones, 1, 100_000);

    // Update reset in the middle of a write. The controller finishes it with
    // zeros, and its completion must not reach the update side.
    pass = 4;
    pushed = 0;
    to_push = WORDS;
    dones = 0;
    command(1, 1'b1, WORDS);
    // The producer stops with the reset, as the lanes do, because words with
    // no command would run ahead of the next command's data
    wait_for("words before the update reset", pushed, WORDS / 2, 100_000);
    to_push = 0;
    reset_update_side();
    repeat (5000) @(posedge update_clk);
    if (dones != 0) fail("completion of a write abandoned by an update reset");
    if (controller.context_active != 0) fail("controller still holds the abandoned write");

    // A command in the first cycle after the update reset, then a read back
    write_and_read_back(5, "the update reset");

    // Words pushed ahead of their command wait in the crossing, because the
    // controller must not buffer them before it holds the command. A close
    // in between then drops them without shifting the next command's data.
    pass = 6;
    pushed = 0;
    to_push = 16;
    wait_for("words ahead of their command", pushed, 16, 10_000);
    repeat (500) @(posedge update_clk);
    if (controller.g_write_buffer[1].count != 0) fail("controller took words ahead of their command");
    reset_update_side();
    write_and_read_back(7, "words ahead of a command");
    $display("RESULT words ahead of their command: %0d read back after an update reset", received);

    // A write accepted in the last cycle before the update side closes for an
    // SDRAM reset. Its words must still be taken and dropped, and the next
    // write must line up with its own data.
    pass = 8;
    pushed = 0;
    to_push = 0;
    @(negedge update_clk);
    while (!command_ready[1]) @(negedge update_clk);
    command_valid[1] = 1'b1;
    command_write[1] = 1'b1;
    command_words[1] = 15'd64;
    update_close = 1'b1;
    @(posedge update_clk);
    if (!command_ready[1]) fail("write not accepted in the cycle before the close");
    @(negedge update_clk);
    command_valid[1] = 1'b0;
    to_push = 64;
    wait_for("words of a write accepted at the close", pushed, 64, 10_000);
    dropped = pushed;
    reset_closed_sdram_side();
    wait (ready);
    write_and_read_back(9, "a write accepted at the close");
    $display("RESULT write accepted at the close: %0d words dropped, %0d read back", dropped, received);

    // A write offered all through a close is refused while the client's
    // side is closed and taken once after it reopens. A command that the
    // slice took in during the close would come out as a second write.
    pass = 10;
    pushed = 0;
    to_push = 0;
    dones = 0;
    @(negedge update_clk);
    update_close = 1'b1;
    repeat (2) @(negedge update_clk);
    command_valid[1] = 1'b1;
    command_write[1] = 1'b1;
    command_words[1] = 15'd64;
    watch_closed = 1'b1;
    reset_closed_sdram_side();
    do @(negedge update_clk); while (!accepted[1]);
    command_valid[1] = 1'b0;
    watch_closed = 1'b0;
    to_push = 64;
    wait_for("completion of a write offered through a close", dones, 1, 100_000);
    repeat (2000) @(posedge update_clk);
    if (dones != 1) fail($sformatf("%0d completions for a write offered through a close", dones));
    if (dut.g_client[1].owed_write != 0 || controller.context_active != 0)
      fail($sformatf("a second write came out of the close (owed %0d, active %b)", dut.g_client[1].owed_write, controller.context_active));
    received = 0;
    read_pass = 10;
    check_reads = 1'b1;
    command(0, 1'b0, 64);
    wait_for("read back of a write offered through a close", received, 64, 100_000);
    $display("RESULT write offered through a close: %0d completion, %0d read back", dones, received);

    // A write whose words were all pushed ahead of it, accepted in the last
    // cycle before the close. Its words and its count cancel, and must move
    // to the orphans together, or the orphan path stays on after the close
    // and takes the next write's words.
    pass = 11;
    pushed = 0;
    to_push = 16;
    wait_for("words ahead of a write accepted at the close", pushed, 16, 10_000);
    repeat (20) @(negedge update_clk);
    while (!command_ready[1]) @(negedge update_clk);
    command_valid[1] = 1'b1;
    command_write[1] = 1'b1;
    command_words[1] = 15'd16;
    update_close = 1'b1;
    @(negedge update_clk);
    if (!accepted[1]) fail("write after its words not accepted in the cycle before the close");
    command_valid[1] = 1'b0;
    reset_closed_sdram_side();
    wait (ready);
    taken = 0;
    write_and_read_back(12, "a write accepted at the close after its words", 4);
    if (taken != 4) fail($sformatf("controller took %0d words of a 4-word write after the close", taken));
    $display("RESULT write accepted at the close after its words: next write %0d words taken, %0d read back",
             taken, received);

    // Reads offered back to back on client 0 while the SDRAM side is
    // closed, so that the command FIFO fills. The ready opens only with the
    // slice empty and nothing on its way, so no more than the FIFO's four
    // places and one in the slice are taken and every later offer waits.
    // Words that still come back are not checked.
    check_reads = 1'b0;
    @(negedge sdram_clk) sdram_close = 1'b1;
    repeat (8) @(negedge update_clk);
    command_accepts = 0;
    command_write[0] = 1'b0;
    command_address[0] = 27'h020_0000;
    command_words[0] = 15'd1;
    command_valid[0] = 1'b1;
    repeat (200) begin
      @(negedge update_clk);
      if (accepted[0]) command_accepts++;
    end
    command_valid[0] = 1'b0;
    if (command_accepts < 1 || command_accepts > 5)
      fail($sformatf("%0d commands taken back to back into a stalled crossing, not 1 to 5", command_accepts));
    $display("RESULT commands back to back into a stalled crossing: %0d taken", command_accepts);

    repeat (100) @(posedge update_clk);
    if (errors == 0 && parts.errors == 0) $display("PASS sdram_crossing_tb");
    else $display("FAIL sdram_crossing_tb: %0d testbench and %0d model errors", errors, parts.errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL sdram_crossing_tb: time-out");
    $finish;
  end

endmodule
