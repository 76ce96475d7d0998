// Both SDRAM buses at their pins: crossing, controller and the board's part
// model, with read and write clients on each bus as in the image
`timescale 1ns/1ps
module sdram_pins_bus #(
  parameter string NAME = "a",
  parameter int    CLIENTS = 2,
  parameter logic [CLIENTS-1:0] READS = '0,
  parameter logic [CLIENTS-1:0] SHORT_READS = '0,
  parameter int    TAG = 1
) (
  input logic update_clk,
  input logic sdram_clk,
  input logic update_reset,
  input logic sdram_reset
);

  localparam int DEPTH = 512;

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

  sdram_crossing #(.CLIENTS(CLIENTS)) u_crossing (
    .update_clk, .update_reset, .update_close(1'b0), .sdram_clk, .sdram_reset, .sdram_close(1'b0),
    .command_valid, .command_ready, .command_write, .command_address, .command_words,
    .write_valid, .write_ready, .write_data, .read_valid, .read_ready, .read_data, .done,
    .sdram_command_valid(s_command_valid), .sdram_command_ready(s_command_ready),
    .sdram_command_write(s_command_write), .sdram_command_address(s_command_address),
    .sdram_command_words(s_command_words),
    .sdram_write_valid(s_write_valid), .sdram_write_ready(s_write_ready), .sdram_write_data(s_write_data),
    .sdram_read_valid(s_read_valid), .sdram_read_ready(s_read_ready), .sdram_read_data(s_read_data),
    .sdram_done(s_done));

  sdram_controller #(.CLIENTS(CLIENTS), .INIT_CYCLES(2000)) u_controller (
    .clk(sdram_clk), .reset(sdram_reset), .drain(1'b0), .drained(),
    .command_valid(s_command_valid), .command_ready(s_command_ready), .command_write(s_command_write),
    .command_address(s_command_address), .command_words(s_command_words),
    .write_valid(s_write_valid), .write_ready(s_write_ready), .write_data(s_write_data),
    .read_valid(s_read_valid), .read_ready(s_read_ready), .read_data(s_read_data),
    .done(s_done), .ready, .refresh_tick,
    .sdram_clk(pin_clk), .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
    .sdram_we_n(we_n), .sdram_ba(ba), .sdram_addr(addr), .sdram_dqm(dqm), .sdram_dq(dq));

  sdram_bus #(.NAME(NAME), .T_INIT(19_000.0)) u_parts (
    .clk(pin_clk), .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .addr, .dqm, .dq, .controller_reset(sdram_reset));

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t bus %s: ERROR %s", $time, NAME, message);
  endtask

  // Every word holds its own address, so a lost or repeated word shows, and
  // a one in every byte, so the part model sees each lane that we drive
  function automatic logic [31:0] pattern(input logic [24:0] word);
    logic [27:0] value;
    value = {3'(TAG), word};
    return {1'b1, value[27:21], 1'b1, value[20:14], 1'b1, value[13:7], 1'b1, value[6:0]};
  endfunction

  // Client state, one entry per client
  int          completions [CLIENTS];
  int          received [CLIENTS];
  int          read_gaps [CLIENTS];
  int          write_gaps [CLIENTS];
  bit          stalled [CLIENTS];
  logic [24:0] expected [CLIENTS][$];
  logic [24:0] pushing [CLIENTS][$];
  logic [CLIENTS-1:0] accepted = '0;

  initial
    for (int c = 0; c < CLIENTS; c++) begin
      completions[c] = 0;
      received[c] = 0;
      read_gaps[c] = 0;
      write_gaps[c] = 0;
      stalled[c] = 1'b0;
    end

  // Client outputs change on the falling edge
  always @(negedge update_clk)
    for (int c = 0; c < CLIENTS; c++) begin
      read_ready[c] = !stalled[c] && ($urandom_range(0, 99) >= read_gaps[c]);
      write_valid[c] = pushing[c].size() != 0 && ($urandom_range(0, 99) >= write_gaps[c]);
      write_data[c] = (pushing[c].size() != 0) ? pattern(pushing[c][0]) : '0;
    end

  always @(posedge update_clk)
    for (int c = 0; c < CLIENTS; c++) begin
      accepted[c] <= command_valid[c] && command_ready[c];
      if (command_valid[c] && command_ready[c] && !command_write[c])
        for (int i = 0; i < int'(command_words[c]); i++) expected[c].push_back(command_address[c][26:2] + 25'(i));
      if (write_valid[c] && write_ready[c]) void'(pushing[c].pop_front());
      if (done[c]) completions[c]++;
      if (read_valid[c] && read_ready[c]) begin
        if (expected[c].size() == 0) fail($sformatf("client %0d: read word %08h with no read outstanding", c, read_data[c]));
        else begin
          if (read_data[c] !== pattern(expected[c][0]))
            fail($sformatf("client %0d: word %07h read %08h, %08h expected", c, expected[c][0], read_data[c],
                           pattern(expected[c][0])));
          void'(expected[c].pop_front());
        end
        received[c]++;
      end
    end

  // A read word offered to a full FIFO would be dropped, because the
  // crossing leaves the FIFO's ready unread. The lowest free count is kept
  // from the first read onwards.
  int lowest_free [CLIENTS];

  for (genvar c = 0; c < CLIENTS; c++) begin : g_watch
    if (READS[c]) begin : g_read
      initial lowest_free[c] = DEPTH;

      always @(posedge sdram_clk) begin
        if (u_crossing.g_client[c].u_read_fifo.write_valid && !u_crossing.g_client[c].u_read_fifo.write_ready)
          fail($sformatf("client %0d: read word offered to its full FIFO", c));
        if (u_parts.reads != 0 && int'(u_crossing.g_client[c].read_fifo_free) < lowest_free[c])
          lowest_free[c] = int'(u_crossing.g_client[c].read_fifo_free);
      end
    end
  end

  task automatic command(input int client, input bit write, input logic [24:0] word, input int words);
    @(negedge update_clk);
    command_valid[client] = 1'b1;
    command_write[client] = write;
    command_address[client] = {word, 2'b00};
    command_words[client] = 15'(words);
    do @(negedge update_clk); while (!accepted[client]);
    command_valid[client] = 1'b0;
  endtask

  task automatic write_block(input int client, input logic [24:0] word, input int words);
    command(client, 1'b1, word, words);
    for (int i = 0; i < words; i++) pushing[client].push_back(word + 25'(i));
  endtask

  // Waits for a client's read words, or for its write completions. A
  // reference to either count stops Verilator, so the task picks one.
  task automatic wait_for(input int client, input int target, input bit words);
    int waited = 0;
    while ((words ? received[client] : completions[client]) < target && waited < 200_000) begin
      @(posedge update_clk);
      waited++;
    end
    if (words && received[client] < target)
      fail($sformatf("client %0d: %0d of %0d read words", client, received[client], target));
    if (!words && completions[client] < target)
      fail($sformatf("client %0d: %0d of %0d write completions", client, completions[client], target));
  endtask

  // Turn-around: each reader reads back the blocks of its writer (the
  // client beside it) while the writer goes on with the next block. The
  // blocks of a writer take turns over two banks, and the two writers of
  // bus B have two banks each, so every client has a bank of its own and
  // the rows stay open across turns.
  localparam int BLOCK = 256;
  localparam int BLOCKS = 48;

  function automatic logic [24:0] block_address(input int writer, input int block);
    return {13'(writer * 64 + block / 8), 2'(writer / 2 * 2 + block % 2), 10'((block / 2) % 4 * BLOCK)};
  endfunction

  // Blocks of one writer in a row, no more than two waiting for completion
  // as in the image
  task automatic write_blocks(input int writer, input logic [24:0] base, input int blocks, input bit spread);
    int first = completions[writer];
    for (int block = 0; block < blocks; block++) begin
      if (block >= 2) wait_for(writer, first + block - 1, 1'b0);
      write_block(writer, spread ? block_address(writer, block) : base + 25'(block * BLOCK), BLOCK);
    end
    wait_for(writer, first + blocks, 1'b0);
  endtask

  // A reader in SHORT_READS takes two words at a time from random places in
  // each block, as the backtrack does on bus B, so its turns are short
  localparam int SHORT_READS_PER_BLOCK = 16;

  task automatic turnaround_reader(input int reader);
    int words = SHORT_READS[reader] ? BLOCKS * SHORT_READS_PER_BLOCK * 2 : BLOCKS * BLOCK;
    read_gaps[reader] = 10;
    write_gaps[reader ^ 1] = 20;
    fork
      write_blocks(reader ^ 1, '0, BLOCKS, 1'b1);
    join_none
    for (int block = 0; block < BLOCKS; block++) begin
      wait_for(reader ^ 1, block + 1, 1'b0);
      if (SHORT_READS[reader])
        for (int i = 0; i < SHORT_READS_PER_BLOCK; i++)
          command(reader, 1'b0, block_address(reader ^ 1, block) + 25'($urandom_range(0, BLOCK - 2)), 2);
      else
        command(reader, 1'b0, block_address(reader ^ 1, block), BLOCK);
    end
    wait_for(reader, words, 1'b1);
    wait_for(reader ^ 1, BLOCKS, 1'b0);
  endtask

  // Read stop: the reader takes nothing until its FIFO has passed
  // READ_STOP and the words in flight have landed, twice in one read, the
  // second time while its writer streams elsewhere
  localparam int STOP_WORDS = 2048;

  logic [CLIENTS-1:0] room_low;
  int                 fifo_free [CLIENTS];

  for (genvar c = 0; c < CLIENTS; c++) begin : g_room
    assign room_low[c] = u_crossing.g_client[c].read_room_low;
    assign fifo_free[c] = int'(u_crossing.g_client[c].read_fifo_free);
  end

  task automatic hold_until_stop(input int reader);
    int waited = 0;
    stalled[reader] = 1'b1;
    while (!room_low[reader] && waited < 100_000) begin
      @(posedge sdram_clk);
      waited++;
    end
    if (!room_low[reader]) fail($sformatf("client %0d: read FIFO never reached READ_STOP", reader));
    repeat (200) @(posedge sdram_clk);
    $display("RESULT bus %s client %0d: held at %0d words received, %0d free in the read FIFO", NAME, reader,
             received[reader], fifo_free[reader]);
    stalled[reader] = 1'b0;
  endtask

  task automatic read_stop_reader(input int reader);
    int writer = reader ^ 1;
    logic [24:0] base = {13'(512 + writer * 8), 12'd0};
    write_gaps[writer] = 0;
    write_blocks(writer, base, STOP_WORDS / BLOCK, 1'b0);

    read_gaps[reader] = 20;
    stalled[reader] = 1'b1;
    command(reader, 1'b0, base, STOP_WORDS);
    hold_until_stop(reader);
    wait_for(reader, 700, 1'b1);
    fork
      write_blocks(writer, base + 25'(STOP_WORDS), STOP_WORDS / BLOCK, 1'b0);
    join_none
    hold_until_stop(reader);
    wait_for(reader, STOP_WORDS, 1'b1);
    repeat (2000) @(posedge update_clk);
    if (received[reader] != STOP_WORDS)
      fail($sformatf("client %0d: %0d words for a read of %0d", reader, received[reader], STOP_WORDS));
    wait_for(writer, 2 * STOP_WORDS / BLOCK, 1'b0);
  endtask

  // One process per reader, started once the controller is ready
  string test = "turnaround";
  bit    started = 1'b0;
  bit    finished = 1'b0;
  int    readers_done = 0;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_reader
    if (READS[c]) begin : g_run
      initial begin
        wait (started);
        if (test == "read_stop") read_stop_reader(c);
        else turnaround_reader(c);
        readers_done++;
      end
    end
  end

  initial begin
    command_valid = '0;
    command_write = '0;
    command_address = '0;
    command_words = '0;
    void'($value$plusargs("case=%s", test));
    wait (!sdram_reset && !update_reset && ready);
    started = 1'b1;
    wait (readers_done == $countones(READS));

    repeat (100) @(posedge update_clk);
    for (int c = 0; c < CLIENTS; c++)
      if (READS[c]) begin
        if (expected[c].size() != 0) fail($sformatf("client %0d: %0d read words never came", c, expected[c].size()));
        if (test == "read_stop")
          $display("RESULT bus %s client %0d: %0d words read, lowest free count %0d of %0d (READ_STOP %0d)", NAME, c,
                   received[c], lowest_free[c], DEPTH, u_crossing.READ_STOP);
      end
    $display("RESULT bus %s: %0d READ to WRITE turns, %0d within %0d cycles, the closest %0d cycles, write data %0.2f ns after the read data left DQ",
             NAME, u_parts.turns, u_parts.close_turns, 5, u_parts.fewest_turn_cycles, u_parts.closest_handover);
    if (test == "turnaround" && u_parts.close_turns == 0) fail("no WRITE within five cycles of a READ");
    finished = 1'b1;
  end

endmodule

module sdram_pins_tb;

  logic update_clk = 1'b0;
  logic sdram_clk = 1'b0;
  always #4.545 update_clk = !update_clk;
  always #5.0 sdram_clk = !sdram_clk;

  logic update_reset = 1'b1;
  logic sdram_reset = 1'b1;

  sdram_pins_bus #(.NAME("a"), .CLIENTS(2), .READS(2'b01), .TAG(1)) bus_a (
    .update_clk, .sdram_clk, .update_reset, .sdram_reset);

  sdram_pins_bus #(.NAME("b"), .CLIENTS(4), .READS(4'b1010), .SHORT_READS(4'b1000), .TAG(2)) bus_b (
    .update_clk, .sdram_clk, .update_reset, .sdram_reset);

  initial begin
    string test;
    if (!$value$plusargs("case=%s", test)) test = "turnaround";
    repeat (4) @(negedge sdram_clk);
    sdram_reset = 1'b0;
    update_reset = 1'b0;
    wait (bus_a.finished && bus_b.finished);
    if (bus_a.errors + bus_a.u_parts.errors + bus_b.errors + bus_b.u_parts.errors == 0)
      $display("PASS sdram_pins_tb %s", test);
    else
      $display("FAIL sdram_pins_tb %s: %0d testbench and %0d model errors", test, bus_a.errors + bus_b.errors,
               bus_a.u_parts.errors + bus_b.u_parts.errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL sdram_pins_tb: time-out");
    $finish;
  end

endmodule
