// register_bus against the command, reply and sequence rules of the interface
//
// Each port carries 12 bytes of source address ahead of the UDP payload, and
// a reply carries them back. Here they are a tag that identifies the command.
`timescale 1ns/1ps
module register_bus_tb;

  import tbd_pkg::*;

  typedef logic [31:0] word_list_t [];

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

  always #10 clk = ~clk;

  logic [1:0]            command_valid = '0, command_ready, command_last = '0;
  logic [1:0][7:0]       command_data = '0;
  logic [1:0]            reply_valid, reply_ready = '0, reply_last;
  logic [1:0][7:0]       reply_data;
  logic [6:0]            status = 7'h55;
  logic [15:0][31:0]     counters;
  logic [1:0][3:0][31:0] port_counters;
  update_config_t        update_config;
  port_config_t          port_config [2];
  logic [1:0]            mdio_write;
  mdio_command_t         mdio_write_data;
  mdio_command_t [1:0]   mdio_command;
  logic [1:0][31:0]      mdio_status;
  logic                  request_update, request_sdram_a, request_sdram_b, request_link, request_eth_a, request_eth_b;
  logic                  boot_write, boot_read;
  logic [2:0]            boot_address;
  logic [31:0]           boot_write_data, boot_read_data = 32'h0BAD_F00D;
  logic                  mask_write, mask_read;
  logic [2:0]            mask_address;
  logic [31:0]           mask_write_data, mask_read_data = 32'h0BAD_F00D;
  logic                  host_answered;

  register_bus #(.GOLDEN(1'b1)) dut (.*);

  initial begin
    for (int i = 0; i < 16; i++) counters[i] = 32'h1000_0000 + 32'(i);
    for (int p = 0; p < 2; p++) for (int i = 0; i < 4; i++) port_counters[p][i] = 32'h2000_0000 + 32'(16 * p + i);
  end

  // MDIO stand-in that takes every command
  int mdio_writes [2] = '{0, 0};

  always @(posedge clk or posedge reset)
    for (int p = 0; p < 2; p++)
      if (reset) mdio_command[p] <= '0;
      else if (mdio_write[p]) begin
        mdio_command[p] <= mdio_write_data;
        mdio_writes[p]++;
      end

  assign mdio_status[0] = 32'h4000_C0DE;
  assign mdio_status[1] = 32'h8000_BEEF;

  // Request pulses
  int request_count [6] = '{0, 0, 0, 0, 0, 0};

  always @(posedge clk) begin
    if (request_update) request_count[0]++;
    if (request_sdram_a) request_count[1]++;
    if (request_sdram_b) request_count[2]++;
    if (request_link) request_count[3]++;
    if (request_eth_a) request_count[4]++;
    if (request_eth_b) request_count[5]++;
  end

  // Replies, one byte queue per port and a list of finished replies
  int         replies [2] = '{0, 0};
  int         ready_percent = 70;

  // Finished replies are kept flat, with their lengths alongside
  logic [7:0] done_bytes [2][$];
  int         done_lengths [2][$];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (reply_valid[p] && reply_ready[p]) begin
        done_bytes[p].push_back(reply_data[p]);
        if (reply_last[p]) begin
          done_lengths[p].push_back(0);
          replies[p]++;
        end
      end
    for (int p = 0; p < 2; p++) reply_ready[p] <= ($urandom_range(99) < ready_percent);
  end

  // Command building
  logic [7:0] command_bytes [2][$];

  function automatic void begin_command(input int port, input logic [7:0] tag);
    command_bytes[port].delete();
    for (int i = 0; i < 12; i++) command_bytes[port].push_back(tag ^ 8'(i));
  endfunction

  function automatic void push16(input int port, input logic [15:0] value);
    command_bytes[port].push_back(value[15:8]);
    command_bytes[port].push_back(value[7:0]);
  endfunction

  function automatic void push32(input int port, input logic [31:0] value);
    push16(port, value[31:16]);
    push16(port, value[15:0]);
  endfunction

  function automatic void build(input int port, input logic [7:0] tag, input logic [15:0] sequence_number,
                                input logic [7:0] opcode, input logic [7:0] count, input logic [15:0] flags,
                                input logic [31:0] address, input logic [31:0] data [], input logic [15:0] magic = 16'h5443);
    begin_command(port, tag);
    push16(port, magic);
    push16(port, sequence_number);
    command_bytes[port].push_back(opcode);
    command_bytes[port].push_back(count);
    push16(port, flags);
    push32(port, address);
    foreach (data[i]) push32(port, data[i]);
  endfunction

  // Bytes change on falling edges, where ready is stable
  task automatic send(input int port);
    for (int i = 0; i < command_bytes[port].size(); i++) begin
      @(negedge clk);
      command_valid[port] = 1'b1;
      command_data[port] = command_bytes[port][i];
      command_last[port] = (i == command_bytes[port].size() - 1);
      while (!command_ready[port]) @(negedge clk);
    end
    @(negedge clk);
    command_valid[port] = 1'b0;
    command_last[port] = 1'b0;
  endtask

  // Reply fields of the oldest finished reply on a port
  logic [7:0] reply [$];

  task automatic take_reply(input int port, output bit present);
    int length;
    present = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 2000 && done_lengths[port].size() == 0; wait_cycles++) @(negedge clk);
    if (done_lengths[port].size() == 0) return;
    present = 1'b1;
    void'(done_lengths[port].pop_front());
    reply.delete();
    // The reply ends at its last flag, found from its own length fields
    length = 24 + ((done_bytes[port][19] <= 8'd1) ? 4 * int'(done_bytes[port][17]) : 0);
    for (int i = 0; i < length && done_bytes[port].size() > 0; i++) reply.push_back(done_bytes[port].pop_front());
  endtask

  function automatic logic [31:0] reply_word(input int offset);
    return {reply[offset], reply[offset + 1], reply[offset + 2], reply[offset + 3]};
  endfunction

  // One command and its reply, checked against what we expect
  logic [31:0] no_data [];
  logic [31:0] one_word [];
  int          command_tag = 1;

  task automatic exchange(input string name, input int port, input logic [15:0] sequence_number,
                          input logic [7:0] opcode, input logic [7:0] count, input logic [15:0] flags,
                          input logic [31:0] address, input logic [31:0] data [], input int want_status,
                          input logic [31:0] want_values [], input logic [15:0] magic = 16'h5443);
    bit present;
    bit ok;
    build(port, 8'(command_tag), sequence_number, opcode, count, flags, address, data, magic);
    send(port);
    take_reply(port, present);
    ok = present;
    if (present) begin
      for (int i = 0; i < 12; i++) ok = ok && (reply[i] == (8'(command_tag) ^ 8'(i)));
      ok = ok && {reply[12], reply[13]} == 16'h5443 && {reply[14], reply[15]} == sequence_number
           && reply[16] == (opcode | 8'h80) && reply[17] == count && reply[18] == 8'h00
           && reply[19] == 8'(want_status) && reply_word(20) == address;
      ok = ok && reply.size() == 24 + 4 * want_values.size();
      foreach (want_values[i]) ok = ok && (reply.size() >= 28 + 4 * i) && reply_word(24 + 4 * i) === want_values[i];
    end
    command_tag++;
    check(ok, {name, present ? "" : " (no reply)"});
    if (present && !ok) begin
      $write("   reply:");
      foreach (reply[i]) $write(" %02h", reply[i]);
      $write("\n");
    end
  endtask

  function automatic word_list_t word_list1(input logic [31:0] a);
    word_list_t list;
    list = new[1];
    list[0] = a;
    return list;
  endfunction

  // Listed addresses of the register map, from its tables in the interface
  // specification
  function automatic bit map_listed(input int address);
    return (address >= 'h000 && address <= 'h003) || (address >= 'h010 && address <= 'h016)
           || (address >= 'h020 && address <= 'h03C) || (address >= 'h040 && address <= 'h04C)
           || (address >= 'h050 && address <= 'h054) || (address >= 'h060 && address <= 'h064);
  endfunction

  // A read range is listed when every address in it is, and a data port as
  // its first address is read count times
  function automatic int range_status(input int first, input int count);
    if (first == 'h052 || first == 'h064) return map_listed(first) ? 0 : 3;
    for (int address = first; address < first + count; address++)
      if (!map_listed(address)) return 3;
    return 0;
  endfunction

  // Status and length of one read reply
  task automatic read_range(input int port, input logic [15:0] sequence_number, input int first, input int count,
                            output bit ok);
    bit present;
    int want;
    want = range_status(first, count);
    build(port, 8'(command_tag), sequence_number, 8'd1, 8'(count), 16'd0, 32'(first), no_data);
    command_tag++;
    send(port);
    take_reply(port, present);
    ok = present && reply[19] == 8'(want) && reply.size() == 24 + ((want == 0) ? 4 * count : 0);
  endtask

  // Sequence
  logic [31:0] words [];
  logic [31:0] values [];
  bit          present;
  int          requests_before;

  initial begin
    no_data = new[0];
    repeat (3) @(negedge clk);

    // A command in the first cycle after reset
    reset = 1'b0;
    exchange("ID read in the first cycle after reset", 0, 16'd100, 8'd1, 8'd1, 16'd0, 32'h000, no_data, 0,
             word_list1(IMAGE_ID));

    // Defaults of the register map. Datapath defaults are the package's
    // copy of the register table.
    values = new[7];
    values = '{32'(DEFAULT_ALPHA), 32'(DEFAULT_ZBIAS), 32'(DEFAULT_ZCLIP), 32'(DEFAULT_CLUTTER_SHIFT),
               32'(DEFAULT_THRESHOLD), 32'(DEFAULT_VIDEO_SHIFT), 32'(DEFAULT_LINK_WATCHDOG)};
    exchange("datapath register defaults", 0, 16'd101, 8'd1, 8'd7, 16'd0, 32'h010, no_data, 0, values);
    values = new[7];
    values = '{32'h0200, 32'h0000_000A, 32'hC0A8_010A, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd7001};
    exchange("port A defaults", 1, 16'd102, 8'd1, 8'd7, 16'd0, 32'h030, no_data, 0, values);
    values = '{32'h0200, 32'h0000_000B, 32'hC0A8_020A, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd7001};
    exchange("port B defaults", 0, 16'd103, 8'd1, 8'd7, 16'd0, 32'h040, no_data, 0, values);
    values = new[4];
    values = '{32'h1, 32'h0, 32'h0, 32'h1};
    values[0] = IMAGE_ID;
    values[1] = {1'b1, 15'd0, IMAGE_VERSION};
    values[2] = 32'(status);
    exchange("ID, BUILD, STATUS, CONTROL", 0, 16'd104, 8'd1, 8'd4, 16'd0, 32'h000, no_data, 0, values);

    // Counters and port counters are the inputs
    values = new[16];
    for (int i = 0; i < 16; i++) values[i] = counters[i];
    exchange("counter block", 1, 16'd105, 8'd1, 8'd16, 16'd0, 32'h020, no_data, 0, values);
    values = new[4];
    for (int i = 0; i < 4; i++) values[i] = port_counters[1][i];
    exchange("port B counters", 1, 16'd106, 8'd1, 8'd4, 16'd0, 32'h047, no_data, 0, values);

    // Writes, unused bits and read-only registers
    words = new[1];
    words[0] = 32'hFFFF_FF7B;
    exchange("ALPHA keeps bits 7:0", 0, 16'd107, 8'd2, 8'd1, 16'd0, 32'h010, words, 0, word_list1(32'h7B));
    words[0] = 32'h1234_5678;
    exchange("ID ignores writes", 0, 16'd108, 8'd2, 8'd1, 16'd0, 32'h000, words, 0, word_list1(IMAGE_ID));
    repeat (20) @(negedge clk);
    check(update_config.alpha == 8'h7B, "ALPHA reaches the update configuration");

    // Duplicates and the sequence window
    words[0] = 32'd20;
    exchange("same sequence on the other port is a duplicate", 1, 16'd108, 8'd2, 8'd1, 16'd0, 32'h010, words, 1,
             word_list1(32'h7B));
    words[0] = 32'd30;
    exchange("next sequence executes", 1, 16'd109, 8'd2, 8'd1, 16'd0, 32'h010, words, 0, word_list1(32'd30));
    words[0] = 32'd40;
    exchange("late copy of an older command", 0, 16'd107, 8'd2, 8'd1, 16'd0, 32'h010, words, 1, word_list1(32'd30));
    words[0] = 32'd41;
    exchange("sequence 32767 ahead is new", 0, 16'(109 + 32767), 8'd2, 8'd1, 16'd0, 32'h010, words, 0,
             word_list1(32'd41));
    words[0] = 32'd42;
    exchange("sequence 32768 ahead is a duplicate", 0, 16'(109 + 32767 + 32768), 8'd2, 8'd1, 16'd0, 32'h010, words,
             1, word_list1(32'd41));
    words[0] = 32'd43;
    exchange("resync flag forces a new command", 1, 16'd5, 8'd2, 8'd1, 16'd1, 32'h010, words, 0, word_list1(32'd43));
    exchange("read at 65535", 1, 16'd65535, 8'd1, 8'd1, 16'd1, 32'h010, no_data, 0, word_list1(32'd43));
    words[0] = 32'd44;
    exchange("wrap from 65535 to 0 is new", 0, 16'd0, 8'd2, 8'd1, 16'd0, 32'h010, words, 0, word_list1(32'd44));

    // Malformed and out-of-map commands change nothing
    exchange("bad magic", 0, 16'd1, 8'd1, 8'd1, 16'd0, 32'h010, no_data, 2, no_data, 16'h5444);
    exchange("bad opcode", 0, 16'd2, 8'd3, 8'd1, 16'd0, 32'h010, no_data, 2, no_data);
    exchange("word count 0", 0, 16'd3, 8'd1, 8'd0, 16'd0, 32'h010, no_data, 2, no_data);
    exchange("word count 17", 0, 16'd4, 8'd1, 8'd17, 16'd0, 32'h010, no_data, 2, no_data);
    words = new[1];
    words[0] = 32'd50;
    exchange("write with too little data", 1, 16'd5, 8'd2, 8'd2, 16'd0, 32'h010, words, 2, no_data);
    exchange("read outside the map", 1, 16'd6, 8'd1, 8'd1, 16'd0, 32'h017, no_data, 3, no_data);
    words = new[2];
    words = '{32'd51, 32'd52};
    exchange("write running off the map", 1, 16'd7, 8'd2, 8'd2, 16'd0, 32'h016, words, 3, no_data);
    exchange("nothing changed by malformed commands", 0, 16'd8, 8'd1, 8'd1, 16'd0, 32'h010, no_data, 0,
             word_list1(32'd44));
    exchange("LINK_WATCHDOG unchanged by the refused write", 0, 16'd9, 8'd1, 8'd1, 16'd0, 32'h016, no_data, 0,
             word_list1(32'(DEFAULT_LINK_WATCHDOG)));

    // A command cut short requests_before 8 bytes gets no reply
    begin_command(0, 8'hEE);
    push16(0, 16'h5443);
    push16(0, 16'd10);
    command_bytes[0].push_back(8'd1);
    send(0);
    take_reply(0, present);
    check(!present, "no reply to a command shorter than 8 bytes");

    // Both ports in the same cycle: port A first, so B's copy is a duplicate
    words = new[1];
    words[0] = 32'd60;
    build(0, 8'h60, 16'd20, 8'd2, 8'd1, 16'd0, 32'h010, words);
    words[0] = 32'd61;
    build(1, 8'h61, 16'd20, 8'd2, 8'd1, 16'd0, 32'h010, words);
    fork
      send(0);
      send(1);
    join
    take_reply(0, present);
    check(present && reply[19] == 8'd0 && reply_word(24) == 32'd60, "port A goes first on a tie");
    take_reply(1, present);
    check(present && reply[19] == 8'd1 && reply_word(24) == 32'd60, "port B copy of the same sequence is a duplicate");

    // The same reset request on both ports runs once
    words[0] = 32'h0000_0101;
    requests_before = request_count[0];
    build(0, 8'h70, 16'd21, 8'd2, 8'd1, 16'd0, 32'h003, words);
    build(1, 8'h71, 16'd21, 8'd2, 8'd1, 16'd0, 32'h003, words);
    fork
      send(1);
      begin
        repeat (3) @(negedge clk);
        send(0);
      end
    join
    take_reply(0, present);
    take_reply(1, present);
    repeat (20) @(negedge clk);
    check(request_count[0] - requests_before == 1, $sformatf("duplicated update reset requested once (%0d)",
                                                    request_count[0] - requests_before));
    exchange("reset request bits read back 0", 0, 16'd22, 8'd1, 8'd1, 16'd0, 32'h003, no_data, 0, word_list1(32'h1));

    // After a control reset the last sequence is unset, so any number is new
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    words[0] = 32'd70;
    exchange("any sequence is new after reset", 1, 16'd22, 8'd2, 8'd1, 16'd0, 32'h010, words, 0, word_list1(32'd70));

    // MDIO registers go to their own port, and offset 13 is outside the map
    words = new[2];
    words = '{32'hFFFF_FFFF, 32'h1234_5678};
    exchange("MDIO_COMMAND of port B keeps bits 26:0", 0, 16'd23, 8'd2, 8'd2, 16'd0, 32'h04B, words, 0,
             '{32'h07FF_FFFF, 32'h8000_BEEF});
    check(mdio_writes[0] == 0 && mdio_writes[1] == 1, $sformatf("MDIO writes A %0d, B %0d", mdio_writes[0], mdio_writes[1]));
    exchange("MDIO registers of port A", 1, 16'd24, 8'd1, 8'd2, 16'd0, 32'h03B, no_data, 0, '{32'h0, 32'h4000_C0DE});
    exchange("read past MDIO_STATUS", 1, 16'd25, 8'd1, 8'd2, 16'd0, 32'h03C, no_data, 3, no_data);
    words = new[1];
    words[0] = 32'h0400_0000;
    exchange("duplicate MDIO_COMMAND write", 1, 16'd24, 8'd2, 8'd1, 16'd0, 32'h03B, words, 1, word_list1(32'h0));
    check(mdio_writes[0] == 0, "duplicate reached the MDIO master");

    // Every read range from 0x000 to 0x06F with every count, including the
    // ranges that run from the counters into port A
    values = new[2];
    values = '{counters[15], 32'h0200};
    exchange("TAG_CLEARS into MAC_HIGH of port A", 0, 16'd26, 8'd1, 8'd2, 16'd0, 32'h02F, no_data, 0, values);
    begin
      int wrong;
      int listed_ranges;
      bit ok;
      logic [15:0] sequence_number;
      wrong = 0;
      listed_ranges = 0;
      sequence_number = 16'd27;
      for (int first = 'h000; first <= 'h06F; first++)
        for (int count = 1; count <= 16; count++) begin
          read_range(first % 2, sequence_number, first, count, ok);
          if (range_status(first, count) == 0) begin
            listed_ranges++;
            sequence_number++;
          end
          if (!ok) begin
            if (wrong < 10) $display("   range 0x%03h count %0d: want status %0d, reply status %0d, %0d bytes",
                                     first, count, range_status(first, count), reply[19], reply.size());
            wrong++;
          end
        end
      check(wrong == 0, $sformatf("status of all 1792 read ranges, %0d listed (%0d wrong)", listed_ranges, wrong));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register bus test failed");
    $finish;
  end

endmodule
