// Developer testbench of register_bus: command bytes on both ports, replies
// checked field by field, including the cases found by the register model.
`timescale 1ns/1ps
module tb_register_bus;
  import tbd_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #10 clk = ~clk;

  logic [1:0]            command_valid, command_ready, command_last;
  logic [1:0][7:0]       command_data;
  logic [1:0]            reply_valid, reply_ready, reply_last;
  logic [1:0][7:0]       reply_data;
  logic [6:0]            status = 7'h55;
  logic [15:0][31:0]     counters;
  logic [1:0][3:0][31:0] port_counters;
  update_config_t        update_config;
  port_config_t          port_config [2];
  logic [1:0]            mdio_write;
  mdio_command_t         mdio_write_data;
  mdio_command_t [1:0]   mdio_command = '0;
  logic [1:0][31:0]      mdio_status = '0;
  logic request_update, request_sdram_a, request_sdram_b, request_link, request_eth_a, request_eth_b;
  logic        boot_write, boot_read;
  logic [2:0]  boot_address;
  logic [31:0] boot_write_data, boot_read_data;
  logic        mask_write, mask_read;
  logic [2:0]  mask_address;
  logic [31:0] mask_write_data, mask_read_data;
  logic        host_answered;

  register_bus #(.GOLDEN(1'b0)) dut (.*);

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  initial for (int i = 0; i < 16; i++) counters[i] = 32'h1000_0000 + 32'(i);
  initial for (int p = 0; p < 2; p++) for (int i = 0; i < 4; i++) port_counters[p][i] = 32'h2000_0000 + 32'(16 * p + i);

  // Boot register stand-in: FLASH_DATA reads step through a counter
  logic [31:0] flash_word = 32'hA000_0000;
  int          boot_writes = 0;
  logic [31:0] last_boot_write;
  assign boot_read_data = (boot_address == 3'd2) ? flash_word : {29'd0, boot_address};
  always @(posedge clk) begin
    if (boot_read && boot_address == 3'd2) flash_word <= flash_word + 1;
    if (boot_write) begin
      boot_writes++;
      last_boot_write = boot_write_data;
    end
  end

  // Mask register stand-in, the same with MASK_DATA
  logic [31:0] mask_word = 32'hB000_0000;
  int          mask_writes = 0;
  logic [31:0] last_mask_write;
  assign mask_read_data = (mask_address == 3'd4) ? mask_word : {29'd0, mask_address} | 32'h0600;
  always @(posedge clk) begin
    if (mask_read && mask_address == 3'd4) mask_word <= mask_word + 1;
    if (mask_write) begin
      mask_writes++;
      last_mask_write = mask_write_data;
    end
  end

  // Request pulses
  int requests [6];
  always @(posedge clk) begin
    if (request_update) requests[0]++;
    if (request_sdram_a) requests[1]++;
    if (request_sdram_b) requests[2]++;
    if (request_link) requests[3]++;
    if (request_eth_a) requests[4]++;
    if (request_eth_b) requests[5]++;
  end

  int answered = 0;
  always @(posedge clk) if (host_answered) answered++;

  // Port drivers. A byte queue entry with bit 8 set is the last of its frame;
  // bit 9 asks for a pause of 40 cycles before the byte.
  logic [9:0] send_queue [2][$];
  logic [7:0] replies [2][$][$];
  logic [7:0] partial [2][$];
  int         ready_percent [2] = '{100, 100};

  for (genvar p = 0; p < 2; p++) begin : g_port
    initial begin
      command_valid[p] = 1'b0;
      command_data[p] = '0;
      command_last[p] = 1'b0;
      forever begin
        @(negedge clk);
        if (send_queue[p].size() > 0 && send_queue[p][0][9]) begin
          command_valid[p] = 1'b0;
          repeat (40) @(negedge clk);
          send_queue[p][0][9] = 1'b0;
        end
        command_valid[p] = send_queue[p].size() > 0;
        if (send_queue[p].size() > 0) begin
          command_data[p] = send_queue[p][0][7:0];
          command_last[p] = send_queue[p][0][8];
        end
        @(posedge clk);
        if (command_valid[p] && command_ready[p]) void'(send_queue[p].pop_front());
      end
    end

    always @(posedge clk) begin
      reply_ready[p] <= ($urandom_range(0, 99) < ready_percent[p]);
      if (reply_valid[p] && reply_ready[p]) begin
        partial[p].push_back(reply_data[p]);
        if (reply_last[p]) begin
          replies[p].push_back(partial[p]);
          partial[p].delete();
        end
      end
    end
  end

  // Command building
  function automatic void push_command(input int port, input logic [15:0] sequence_number, input logic [7:0] opcode,
                                       input logic [7:0] count, input logic [31:0] address,
                                       input logic [31:0] data [$], input bit resync = 1'b0,
                                       input int cut_after = -1, input bit front = 1'b0);
    logic [7:0] bytes [$];
    for (int i = 0; i < 12; i++) bytes.push_back(8'(8'h40 + 16 * port + i));
    bytes.push_back(8'h54); bytes.push_back(8'h43);
    bytes.push_back(sequence_number[15:8]); bytes.push_back(sequence_number[7:0]);
    bytes.push_back(opcode); bytes.push_back(count);
    bytes.push_back(8'h00); bytes.push_back({7'd0, resync});
    for (int i = 3; i >= 0; i--) bytes.push_back(address[8*i +: 8]);
    foreach (data[k]) for (int i = 3; i >= 0; i--) bytes.push_back(data[k][8*i +: 8]);
    if (cut_after >= 0) while (bytes.size() > cut_after) void'(bytes.pop_back());
    foreach (bytes[i]) send_queue[port].push_back({1'b0, i == bytes.size() - 1 && cut_after < 0, bytes[i]});
  endfunction

  // A frame cut by a port reset: no last byte, then a pause longer than the gap timeout
  function automatic void push_pause(input int port);
    if (send_queue[port].size() > 0) send_queue[port][send_queue[port].size() - 1][9] = 1'b0;
  endfunction

  task automatic wait_replies(input int port, input int count, input int limit = 20000);
    int waited = 0;
    while (replies[port].size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(replies[port].size() >= count, $sformatf("port %0d: %0d replies, expected %0d", port, replies[port].size(), count));
  endtask

  // Checks one reply: header echo, status and values
  task automatic expect_reply(input int port, input logic [15:0] sequence_number, input logic [7:0] opcode,
                              input int status_expected, input logic [31:0] values [$], input string name);
    logic [7:0] r [$];
    int         length;
    if (replies[port].size() == 0) begin
      check(0, {name, ": no reply"});
      return;
    end
    r = replies[port].pop_front();
    length = 24 + ((status_expected <= 1) ? 4 * values.size() : 0);
    check(r.size() == length, $sformatf("%s: reply of %0d bytes, expected %0d", name, r.size(), length));
    if (r.size() < 24) return;
    for (int i = 0; i < 12; i++) check(r[i] == 8'(8'h40 + 16 * port + i), $sformatf("%s: header byte %0d", name, i));
    check({r[12], r[13]} == 16'h5443, {name, ": magic"});
    check({r[14], r[15]} == sequence_number, $sformatf("%s: sequence %04h", name, {r[14], r[15]}));
    check(r[16] == (opcode | 8'h80), $sformatf("%s: opcode %02h", name, r[16]));
    check({r[18], r[19]} == 16'(status_expected), $sformatf("%s: status %0d, expected %0d", name, {r[18], r[19]}, status_expected));
    if (status_expected <= 1)
      foreach (values[k])
        if (24 + 4 * k + 3 < r.size())
          check({r[24 + 4*k], r[25 + 4*k], r[26 + 4*k], r[27 + 4*k]} == values[k],
                $sformatf("%s: word %0d is %08h, expected %08h", name, k,
                          {r[24 + 4*k], r[25 + 4*k], r[26 + 4*k], r[27 + 4*k]}, values[k]));
  endtask

  logic [31:0] none [$];
  logic [31:0] values [$];

  initial begin
    repeat (5) @(posedge clk);
    reset = 1'b0;

    // Read in the first cycle after reset
    push_command(0, 16'd100, 8'd1, 8'd4, 32'h000, none);
    wait_replies(0, 1);
    expect_reply(0, 16'd100, 8'd1, 0, '{IMAGE_ID, {1'b0, 15'd0, IMAGE_VERSION}, 32'h55, 32'h1}, "read ID to CONTROL");
    repeat (2) @(posedge clk);
    check(answered == 1, "host_answered after the first reply");

    // Write and read back, then the duplicate on port B
    push_command(0, 16'd101, 8'd2, 8'd2, 32'h010, '{32'd200, 32'd500});
    wait_replies(0, 1);
    expect_reply(0, 16'd101, 8'd2, 0, '{32'd200, 32'd500}, "write ALPHA, ZBIAS");
    check(update_config.alpha == 8'd200 && update_config.zbias == 16'd500, "configuration after write");
    push_command(1, 16'd101, 8'd2, 8'd2, 32'h010, '{32'd7, 32'd8});
    wait_replies(1, 1);
    expect_reply(1, 16'd101, 8'd2, 1, '{32'd200, 32'd500}, "duplicate on port B");
    check(update_config.alpha == 8'd200, "duplicate not executed");

    // Late copy of an older command never undoes a later write
    push_command(1, 16'd102, 8'd2, 8'd1, 32'h014, '{32'd9000});
    wait_replies(1, 1);
    expect_reply(1, 16'd102, 8'd2, 0, '{32'd9000}, "write THRESHOLD");
    push_command(0, 16'd101, 8'd2, 8'd2, 32'h010, '{32'd1, 32'd2});
    wait_replies(0, 1);
    expect_reply(0, 16'd101, 8'd2, 1, '{32'd200, 32'd500}, "late copy is a duplicate");

    // Half range: 32768 ahead is old, 32767 ahead is new
    push_command(0, 16'd102 + 16'd32768, 8'd2, 8'd1, 32'h014, '{32'd1});
    wait_replies(0, 1);
    expect_reply(0, 16'd102 + 16'd32768, 8'd2, 1, '{32'd9000}, "32768 ahead");
    push_command(0, 16'd102 + 16'd32767, 8'd2, 8'd1, 32'h014, '{32'd2});
    wait_replies(0, 1);
    expect_reply(0, 16'd102 + 16'd32767, 8'd2, 0, '{32'd2}, "32767 ahead");

    // Resync takes any number
    push_command(1, 16'd5, 8'd1, 8'd1, 32'h014, none, 1'b1);
    wait_replies(1, 1);
    expect_reply(1, 16'd5, 8'd1, 0, '{32'd2}, "resync read");
    push_command(1, 16'd6, 8'd1, 8'd1, 32'h000, none);
    wait_replies(1, 1);
    expect_reply(1, 16'd6, 8'd1, 0, '{IMAGE_ID}, "after resync");

    // Malformed and out of map, nothing executed and L kept
    push_command(0, 16'd7, 8'd3, 8'd1, 32'h000, none);
    push_command(0, 16'd7, 8'd2, 8'd1, 32'h014, none);
    push_command(0, 16'd7, 8'd1, 8'd17, 32'h000, none);
    push_command(0, 16'd7, 8'd1, 8'd1, 32'h017, none);
    push_command(0, 16'd7, 8'd1, 8'd2, 32'h02F, none);
    push_command(0, 16'd7, 8'd2, 8'd1, 32'h055, '{32'd1});
    push_command(0, 16'd7, 8'd1, 8'd1, 32'h0, none, 1'b0, 19);
    send_queue[0][send_queue[0].size() - 1][8] = 1'b1;
    push_command(0, 16'd7, 8'd1, 8'd1, 32'h0, none, 1'b0, 20);
    send_queue[0][send_queue[0].size() - 1][8] = 1'b1;
    wait_replies(0, 7);
    expect_reply(0, 16'd7, 8'd3, 2, none, "bad opcode");
    expect_reply(0, 16'd7, 8'd2, 2, none, "write without data");
    expect_reply(0, 16'd7, 8'd1, 2, none, "count 17");
    expect_reply(0, 16'd7, 8'd1, 3, none, "address 0x017");
    expect_reply(0, 16'd7, 8'd1, 3, none, "range past the counters");
    expect_reply(0, 16'd7, 8'd2, 3, none, "address 0x055");
    expect_reply(0, 16'd7, 8'd1, 2, none, "eight bytes only");
    check(replies[0].size() == 0, "seven bytes got a reply");
    push_command(0, 16'd7, 8'd1, 8'd1, 32'h014, none);
    wait_replies(0, 1);
    expect_reply(0, 16'd7, 8'd1, 0, '{32'd2}, "L unchanged by rejected commands");

    // Counters and port registers
    push_command(1, 16'd8, 8'd1, 8'd16, 32'h020, none);
    wait_replies(1, 1);
    values.delete();
    for (int i = 0; i < 16; i++) values.push_back(32'h1000_0000 + 32'(i));
    expect_reply(1, 16'd8, 8'd1, 0, values, "counters");
    push_command(1, 16'd9, 8'd1, 8'd11, 32'h040, none);
    wait_replies(1, 1);
    expect_reply(1, 16'd9, 8'd1, 0, '{32'h0200, 32'h0B, 32'hC0A8020A, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                      32'd7001, 32'h2000_0010, 32'h2000_0011, 32'h2000_0012, 32'h2000_0013},
                 "port B registers");
    push_command(1, 16'd10, 8'd2, 8'd3, 32'h033, '{32'h1234, 32'h5678_9ABC, 32'hC0A8_0164});
    wait_replies(1, 1);
    expect_reply(1, 16'd10, 8'd2, 0, '{32'h1234, 32'h5678_9ABC, 32'hC0A8_0164}, "host address of port A");
    check(port_config[0].host_mac == 48'h1234_5678_9ABC && port_config[0].host_ip == 32'hC0A8_0164, "port_config A");

    // CONTROL request bits pulse once and read back 0
    push_command(0, 16'd11, 8'd2, 8'd1, 32'h003, '{32'h0000_3F00});
    wait_replies(0, 1);
    expect_reply(0, 16'd11, 8'd2, 0, '{32'h0}, "CONTROL requests");
    foreach (requests[i]) check(requests[i] == 1, $sformatf("request %0d pulsed %0d times", i, requests[i]));
    check(update_config.integrate == 1'b0, "integrate cleared");

    // FLASH_DATA as the first address is a data port
    push_command(0, 16'd12, 8'd1, 8'd3, 32'h052, none);
    wait_replies(0, 1);
    expect_reply(0, 16'd12, 8'd1, 0, '{32'hA000_0000, 32'hA000_0001, 32'hA000_0002}, "FLASH_DATA read");
    push_command(1, 16'd12, 8'd1, 8'd3, 32'h052, none);
    wait_replies(1, 1);
    expect_reply(1, 16'd12, 8'd1, 1, '{32'hA000_0003, 32'hA000_0003, 32'hA000_0003}, "duplicate does not consume");
    push_command(0, 16'd13, 8'd2, 8'd2, 32'h052, '{32'h1111_1111, 32'h2222_2222});
    wait_replies(0, 1);
    check(boot_writes == 2 && last_boot_write == 32'h2222_2222, "FLASH_DATA writes");
    void'(replies[0].pop_front());
    push_command(1, 16'd13, 8'd2, 8'd2, 32'h052, '{32'h1111_1111, 32'h2222_2222});
    wait_replies(1, 1);
    void'(replies[1].pop_front());
    check(boot_writes == 2, "duplicate FLASH_DATA write appended again");

    // Tie: both ports in the same cycle, port A first
    @(posedge clk);
    push_command(1, 16'd14, 8'd2, 8'd1, 32'h015, '{32'd9});
    push_command(0, 16'd15, 8'd2, 8'd1, 32'h015, '{32'd5});
    wait_replies(0, 1);
    wait_replies(1, 1);
    expect_reply(0, 16'd15, 8'd2, 0, '{32'd5}, "tie, port A");
    expect_reply(1, 16'd14, 8'd2, 1, '{32'd5}, "tie, port B after A");

    // Cut command (port reset under it) is dropped, the next one answered
    push_command(1, 16'd16, 8'd1, 8'd1, 32'h000, none, 1'b0, 15);
    push_command(1, 16'd17, 8'd1, 8'd1, 32'h000, none);
    send_queue[1][send_queue[1].size() - 24][9] = 1'b1;
    wait_replies(1, 1);
    expect_reply(1, 16'd17, 8'd1, 0, '{IMAGE_ID}, "command after a cut one");
    check(replies[1].size() == 0, "cut command answered");

    // Replies under back-pressure
    ready_percent = '{30, 30};
    push_command(0, 16'd18, 8'd1, 8'd16, 32'h020, none);
    push_command(1, 16'd19, 8'd1, 8'd2, 32'h000, none);
    wait_replies(0, 1);
    wait_replies(1, 1);
    values.delete();
    for (int i = 0; i < 16; i++) values.push_back(32'h1000_0000 + 32'(i));
    expect_reply(0, 16'd18, 8'd1, 0, values, "counters under back-pressure");
    expect_reply(1, 16'd19, 8'd1, 0, '{IMAGE_ID, {1'b0, 15'd0, IMAGE_VERSION}}, "ID under back-pressure");
    check(answered == 1, "host_answered pulsed again");

    // MASK_DATA as the first address is a data port, and 0x060 to 0x064 are in the map
    ready_percent = '{100, 100};
    push_command(0, 16'd20, 8'd1, 8'd5, 32'h060, none);
    wait_replies(0, 1);
    expect_reply(0, 16'd20, 8'd1, 0, '{32'h0600, 32'h0601, 32'h0602, 32'h0603, 32'hB000_0000}, "mask registers");
    push_command(0, 16'd21, 8'd1, 8'd3, 32'h064, none);
    wait_replies(0, 1);
    expect_reply(0, 16'd21, 8'd1, 0, '{32'hB000_0001, 32'hB000_0002, 32'hB000_0003}, "MASK_DATA read");
    push_command(1, 16'd21, 8'd1, 8'd3, 32'h064, none);
    wait_replies(1, 1);
    expect_reply(1, 16'd21, 8'd1, 1, '{32'hB000_0004, 32'hB000_0004, 32'hB000_0004}, "duplicate MASK_DATA read");
    push_command(0, 16'd22, 8'd2, 8'd2, 32'h064, '{32'h3333_3333, 32'h4444_4444});
    wait_replies(0, 1);
    check(mask_writes == 2 && last_mask_write == 32'h4444_4444, "MASK_DATA writes");
    void'(replies[0].pop_front());
    push_command(1, 16'd22, 8'd2, 8'd2, 32'h064, '{32'h3333_3333, 32'h4444_4444});
    wait_replies(1, 1);
    void'(replies[1].pop_front());
    check(mask_writes == 2, "duplicate MASK_DATA write appended again");
    push_command(0, 16'd23, 8'd1, 8'd6, 32'h060, none);
    wait_replies(0, 1);
    expect_reply(0, 16'd23, 8'd1, 3, none, "read past MASK_DATA");

    repeat (20) @(posedge clk);
    if (errors == 0) $display("tb_register_bus: PASS");
    else $display("tb_register_bus: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_register_bus: FAIL, time-out");
    $finish;
  end

endmodule
