// Developer testbench of mask page loads, read-back, switches and losses
// through register_bus and mask_control, with bus B as a behavioural model
`timescale 1ns/1ps
module tb_mask_page;
  import tbd_pkg::*;

  localparam int AZ_BITS = 3;
  localparam int RANGE_BITS = 8;
  localparam int NAZ = 1 << AZ_BITS;
  localparam int NR = 1 << RANGE_BITS;
  localparam int ROW_WORDS = NR / 16;
  localparam int MASK_BASE = NAZ * NR * 50;

  localparam logic [31:0] SELECT = 32'h060, STATUS = 32'h061, COMMAND = 32'h062, ROW = 32'h063, DATA = 32'h064;

  logic clk = 1'b0;
  always #10 clk = ~clk;
  logic reset = 1'b1;

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Register bus and mask control
  logic [1:0]       command_valid = '0, command_ready, command_last = '0;
  logic [1:0][7:0]  command_data = '0;
  logic [1:0]       reply_valid, reply_ready = 2'b11, reply_last;
  logic [1:0][7:0]  reply_data;
  update_config_t   update_config;
  port_config_t     port_config [2];
  logic [1:0]       mdio_write;
  mdio_command_t    mdio_write_data;
  logic request_update, request_sdram_a, request_sdram_b, request_link, request_eth_a, request_eth_b;
  logic        boot_write, boot_read, host_answered;
  logic [2:0]  boot_address;
  logic [31:0] boot_write_data;
  logic        mask_write, mask_read;
  logic [2:0]  mask_address;
  logic [31:0] mask_write_data, mask_read_data;

  register_bus #(.GOLDEN(1'b1)) u_registers (
    .clk, .reset,
    .command_valid, .command_ready, .command_data, .command_last,
    .reply_valid, .reply_ready, .reply_data, .reply_last,
    .status(7'd0), .counters('0), .port_counters('0),
    .update_config, .port_config, .mdio_write, .mdio_write_data, .mdio_command('0), .mdio_status('0),
    .request_update, .request_sdram_a, .request_sdram_b, .request_link, .request_eth_a, .request_eth_b,
    .boot_write, .boot_read, .boot_address, .boot_write_data, .boot_read_data('0),
    .mask_write, .mask_read, .mask_address, .mask_write_data, .mask_read_data,
    .host_answered);

  logic          north = 1'b0, loss = 1'b0, crossing_close = 1'b0;
  mask_setting_t setting;
  logic [1:0]    loss_count;
  mask_report_t  report = '0;

  logic        load_command_valid, load_command_ready, load_write_valid, load_write_ready, load_done, load_room;
  logic [26:0] load_command_address, readback_command_address;
  logic [14:0] load_command_words, readback_command_words;
  logic [31:0] load_write_data, readback_read_data;
  logic        readback_command_valid, readback_command_ready, readback_read_valid, readback_read_ready;

  mask_control #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) u_mask (
    .clk, .reset,
    .register_write(mask_write), .register_read(mask_read), .register_address(mask_address),
    .register_write_data(mask_write_data), .register_read_data(mask_read_data),
    .north, .setting, .loss_count, .report, .loss,
    .load_command_valid, .load_command_ready, .load_command_address, .load_command_words,
    .load_write_valid, .load_write_ready, .load_write_data, .load_done, .load_room,
    .readback_command_valid, .readback_command_ready, .readback_command_address, .readback_command_words,
    .readback_read_valid, .readback_read_ready, .readback_read_data,
    .crossing_close);

  // Bus B. Load commands queue up to four deep until their words are in,
  // and complete some time later unless completions are held. Read-back
  // commands queue four deep too, and their words come a while later.
  logic [31:0] memory [int];
  int          queued = 0;
  int          load_address = 0, load_left = 0;
  bit          hold_done = 1'b0, hold_write = 1'b0, hold_read = 1'b0;
  int          done_owed = 0;
  int          read_queue [$];
  int          read_delay = 0;

  assign load_room = queued < 4 && !crossing_close;
  assign load_command_ready = !crossing_close && ($urandom_range(0, 2) != 0);
  assign load_write_ready = !crossing_close && !hold_write && ($urandom_range(0, 3) != 0);
  assign readback_command_ready = !crossing_close && read_queue.size() < 4 * ROW_WORDS;

  // A close drops everything in the crossing
  always @(posedge clk) begin
    load_done <= 1'b0;
    readback_read_valid <= 1'b0;
    if (crossing_close) begin
      queued = 0;
      load_left = 0;
      done_owed = 0;
      read_queue.delete();
    end
    if (load_command_valid && load_command_ready) begin
      check(load_command_words == 15'(ROW_WORDS), "load command words");
      check(load_left == 0, "load command before the words of the last one");
      load_address = int'(load_command_address);
      load_left = int'(load_command_words);
      queued++;
    end
    if (load_write_valid && load_write_ready) begin
      check(load_left > 0, "load word without a command");
      memory[load_address] = load_write_data;
      load_address += 4;
      load_left--;
      if (load_left == 0) begin
        done_owed++;
        queued--;
      end
    end
    if (!hold_done && done_owed > 0 && $urandom_range(0, 7) == 0) begin
      done_owed--;
      load_done <= 1'b1;
    end
    if (readback_command_valid && readback_command_ready) begin
      if (read_queue.size() == 0) read_delay = 20;
      for (int w = 0; w < int'(readback_command_words); w++)
        read_queue.push_back(int'(readback_command_address) + 4 * w);
    end else if (read_queue.size() > 0) begin
      if (read_delay > 0) read_delay--;
      else if (readback_read_ready && !hold_read && $urandom_range(0, 1) == 0) begin
        readback_read_valid <= 1'b1;
        readback_read_data <= memory.exists(read_queue[0]) ? memory[read_queue[0]] : 32'hDEAD_0000;
        void'(read_queue.pop_front());
      end
    end
  end

  // Port A only, replies taken at once
  logic [7:0] reply [$];
  logic [7:0] replies [$][$];
  always @(posedge clk)
    if (reply_valid[0]) begin
      reply.push_back(reply_data[0]);
      if (reply_last[0]) begin
        replies.push_back(reply);
        reply.delete();
      end
    end

  logic [15:0] sequence_number = 16'd1;

  task automatic send(input logic [7:0] opcode, input logic [7:0] count, input logic [31:0] address,
                      input logic [31:0] data [$], input bit again = 1'b0);
    logic [7:0] bytes [$];
    logic [15:0] number;
    number = again ? sequence_number - 16'd1 : sequence_number;
    for (int i = 0; i < 12; i++) bytes.push_back(8'(8'h30 + i));
    bytes.push_back(COMMAND_MAGIC[15:8]);
    bytes.push_back(COMMAND_MAGIC[7:0]);
    bytes.push_back(number[15:8]);
    bytes.push_back(number[7:0]);
    bytes.push_back(opcode);
    bytes.push_back(count);
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    for (int i = 3; i >= 0; i--) bytes.push_back(address[8*i +: 8]);
    foreach (data[k]) for (int i = 3; i >= 0; i--) bytes.push_back(data[k][8*i +: 8]);
    if (!again) sequence_number++;
    foreach (bytes[i]) begin
      @(negedge clk);
      command_valid[0] = 1'b1;
      command_data[0] = bytes[i];
      command_last[0] = (i == bytes.size() - 1);
      while (!command_ready[0]) @(negedge clk);
    end
    @(negedge clk);
    command_valid[0] = 1'b0;
    command_last[0] = 1'b0;
  endtask

  // Reply status and words of the last command
  int          reply_status;
  logic [31:0] words [$];

  task automatic await_reply();
    logic [7:0] r [$];
    int waited = 0;
    while (replies.size() == 0 && waited < 10_000) begin
      @(posedge clk);
      waited++;
    end
    words.delete();
    reply_status = -1;
    if (replies.size() == 0) begin
      check(0, "no reply");
      return;
    end
    r = replies.pop_front();
    reply_status = {r[18], r[19]};
    for (int i = 24; i + 3 < r.size(); i += 4) words.push_back({r[i], r[i + 1], r[i + 2], r[i + 3]});
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] value);
    send(8'd2, 8'd1, address, '{value});
    await_reply();
    check(reply_status == 0, $sformatf("write of %03h answered with status %0d", address, reply_status));
  endtask

  task automatic read(input logic [31:0] address, input int count, input bit again = 1'b0);
    logic [31:0] none [$];
    send(8'd1, 8'(count), address, none, again);
    await_reply();
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string when);
    read(STATUS, 1);
    check(words.size() == 1 && (words[0] & mask) == value,
          $sformatf("%s: MASK_STATUS %08h, expected %08h under %08h", when, words.size() ? words[0] : 0, value, mask));
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (u_mask.busy && waited < 20_000) begin
      @(posedge clk);
      waited++;
    end
    check(!u_mask.busy, "busy did not clear");
  endtask

  function automatic logic [31:0] mask_word(input int load, input int row, input int word);
    return {8'(8'hA0 + load), 8'(row), 8'(word), 8'(8'h5A ^ (row * 7 + word))};
  endfunction

  task automatic load_page(input int page, input int load);
    logic [31:0] data [$];
    write(COMMAND, page == 0 ? MASK_OPEN_0 : MASK_OPEN_1);
    for (int row = 0; row < NAZ; row++) begin
      data.delete();
      for (int w = 0; w < ROW_WORDS; w++) data.push_back(mask_word(load, row, w));
      send(8'd2, 8'(ROW_WORDS), DATA, data);
      await_reply();
      check(reply_status == 0, "row write not executed");
      wait_idle();
    end
  endtask

  task automatic wait_written();
    int waited = 0;
    while (u_mask.writes_owed != 0 && waited < 20_000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic pulse_north();
    @(negedge clk);
    north = 1'b1;
    @(negedge clk);
    north = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  int address;
  bit same;
  logic [31:0] data [$];

  initial begin
    repeat (5) @(posedge clk);
    reset = 1'b0;
    repeat (5) @(posedge clk);

    // Power-up state
    expect_status(32'hFFFF_FFFF, 32'h0004_0000, "power-up");
    write(SELECT, 32'h0000_0101);
    expect_status(32'h0001_0000, 32'h0001_0000, "select of an empty page");
    write(DATA, 32'h1234);
    expect_status(32'h0002_0000, 32'h0002_0000, "data write with no load open");

    // Load of page 0, written through and closed
    load_page(0, 2);
    expect_status(32'hFFF0_0000, 32'(NAZ) << 20, "rows written");
    write(DATA, 32'h1234);
    expect_status(32'h0002_0000, 32'h0002_0000, "data write past the last row");
    write(COMMAND, MASK_CLOSE);
    expect_status(32'h0008_0000, 32'h0008_0000, "close with bit 17 set");
    load_page(0, 2);
    wait_written();
    write(COMMAND, MASK_CLOSE);
    expect_status(32'h000E_3F00, 32'h0000_0200, "page 0 loaded");
    same = 1'b1;
    for (int row = 0; row < NAZ; row++)
      for (int w = 0; w < ROW_WORDS; w++) begin
        address = MASK_BASE + row * NR / 4 + 4 * w;
        if (!memory.exists(address) || memory[address] != mask_word(2, row, w)) same = 1'b0;
      end
    check(same, "page 0 in bus B differs from the words loaded");

    // Read-back of row 5 and a duplicate of the data read
    write(ROW, 32'd5);
    write(COMMAND, MASK_READ_ROW);
    wait_idle();
    read(DATA, ROW_WORDS);
    check(reply_status == 0 && words.size() == ROW_WORDS, "read-back reply");
    foreach (words[w]) check(words[w] == mask_word(2, 5, w), $sformatf("read-back word %0d is %08h", w, words[w]));
    read(DATA, 4, 1'b1);
    check(reply_status == 1, "duplicate read not answered as a duplicate");
    foreach (words[w]) check(words[w] == mask_word(2, 5, 0), $sformatf("duplicate word %0d is %08h", w, words[w]));
    read(DATA, 1);
    check(words.size() == 1 && words[0] == mask_word(2, 5, 0), "duplicate moved the read position");

    // Switch to page 0 at north, then away from it with the page held
    write(SELECT, 32'h0000_0101);
    expect_status(32'h0001_001F, 32'h0000_0010, "select waiting");
    read(SELECT, 1);
    check(words[0] == 32'h0000_0101, "MASK_SELECT does not read the waiting setting");
    pulse_north();
    check(setting.page == 2'd1 && setting.land && !setting.blanking && setting.switch_number,
          "setting after north");
    report.switch_number = 1'b1;
    repeat (6) @(posedge clk);
    write(SELECT, 32'h0000_0000);
    pulse_north();
    expect_status(32'h0000_00DF, 32'h0000_0040, "page 0 held after the switch to none");
    write(COMMAND, MASK_OPEN_0);
    expect_status(32'h0008_0000, 32'h0008_0000, "open of the held page");
    write(SELECT, 32'h0000_0201);
    pulse_north();
    check(setting.page == 2'd0, "second switch taken before the first was reported");
    report.switch_number = 1'b0;
    repeat (6) @(posedge clk);
    expect_status(32'h0000_00C0, 32'h0000_0000, "page 0 released");
    pulse_north();
    check(setting.page == 2'd1 && setting.blanking && !setting.land, "waiting switch not taken at the next north");

    // Loss: both pages empty, setting none, opens refused until reported
    hold_done = 1'b1;
    write(COMMAND, MASK_OPEN_1);
    expect_status(32'h0008_0C00, 32'h0000_0400, "open of page 1");
    load_page(1, 3);
    @(negedge clk);
    loss = 1'b1;
    @(negedge clk);
    loss = 1'b0;
    check(loss_count == 2'd1 && setting.page == 2'd0, "loss did not clear the setting and count");
    expect_status(32'h0004_6F03, 32'h0004_6000, "after a loss with writes owed");
    write(COMMAND, MASK_OPEN_1);
    expect_status(32'h0008_0000, 32'h0008_0000, "open before the loss count was reported");
    report.loss_count = 2'd1;
    repeat (6) @(posedge clk);
    load_page(1, 4);
    write(COMMAND, MASK_CLOSE);
    expect_status(32'h0008_0000, 32'h0008_0000, "close with the writes of the cancelled load owed");
    hold_done = 1'b0;
    wait_written();
    write(COMMAND, MASK_CLOSE);
    expect_status(32'h0008_0C00, 32'h0000_0800, "page 1 loaded after the owed writes");

    // Read-back given up at a loss, and its late words dropped
    hold_read = 1'b1;
    write(ROW, 32'h0000_1002);
    write(COMMAND, MASK_READ_ROW);
    while (read_queue.size() == 0) @(posedge clk);
    @(negedge clk);
    loss = 1'b1;
    @(negedge clk);
    loss = 1'b0;
    check(!u_mask.busy, "a loss left the read-back busy");
    report.loss_count = 2'd2;
    write(ROW, 32'h0000_1003);
    write(COMMAND, MASK_READ_ROW);
    while (read_queue.size() < 2 * ROW_WORDS) @(posedge clk);
    hold_read = 1'b0;
    wait_idle();
    read(DATA, ROW_WORDS);
    foreach (words[w]) check(words[w] == mask_word(4, 3, w), $sformatf("read-back after a loss, word %0d is %08h", w, words[w]));

    // A close of the crossing in the middle of a load row
    write(COMMAND, MASK_OPEN_0);
    hold_write = 1'b1;
    data.delete();
    for (int w = 0; w < ROW_WORDS; w++) data.push_back(mask_word(5, 0, w));
    send(8'd2, 8'(ROW_WORDS), DATA, data);
    await_reply();
    while (!u_mask.load_command_sent) @(posedge clk);
    repeat (10) @(posedge clk);
    check(u_mask.busy, "row not held by the stalled crossing");
    @(negedge clk);
    crossing_close = 1'b1;
    repeat (8) @(negedge clk);
    crossing_close = 1'b0;
    hold_write = 1'b0;
    expect_status(32'hFFF0_3300, 32'h0000_0100, "close of the crossing in a row");
    load_page(0, 6);
    wait_written();
    write(COMMAND, MASK_CLOSE);
    expect_status(32'h000C_0300, 32'h0000_0200, "page 0 loaded after the close of the crossing");

    if (errors == 0) $display("tb_mask_page: PASS");
    else $display("tb_mask_page: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb_mask_page: FAIL, time-out");
    $finish;
  end

endmodule
