// Developer testbench of mask_control, with bus B's control-side crossing and the update domain's report
`timescale 1ns/1ps
module tb_mask_control #(
  parameter int AZ_BITS = 5,
  parameter int RANGE_BITS = 8
);
  import tbd_pkg::*;

  localparam int NAZ = 1 << AZ_BITS;
  localparam int NR = 1 << RANGE_BITS;
  localparam int ROW_WORDS = NR / 16;
  localparam bit PRODUCT = AZ_BITS == 11 && RANGE_BITS == 10;
  localparam bit REDUCED = AZ_BITS == 5 && RANGE_BITS == 8;
  localparam string NAME = PRODUCT ? "tb_mask_control_product" : "tb_mask_control";

  localparam int EMPTY = 0;
  localparam int LOADING = 1;
  localparam int LOADED = 2;

  // Page starts as byte addresses, which the controller decodes, typed from
  // the page table for the two grids that it gives
  function automatic logic [26:0] page_start(input int page);
    if (PRODUCT) return page ? 27'h648_0000 : 27'h640_0000;
    if (REDUCED) return page ? 27'h006_4800 : 27'h006_4000;
    return 27'(longint'(NAZ) * NR * 50 + longint'(page) * NAZ * NR / 4);
  endfunction

  function automatic logic [26:0] row_start(input int page, input int row);
    return page_start(page) + 27'(row * NR / 4);
  endfunction

  function automatic logic [26:0] word_address(input logic [26:0] start, input int index);
    return start + 27'(4 * index);
  endfunction

  logic clk = 1'b0;
  always #10 clk = ~clk;
  logic reset = 1'b1;

  logic        register_write = 1'b0, register_read = 1'b0;
  logic [2:0]  register_address = '0;
  logic [31:0] register_write_data = '0;
  logic [31:0] register_read_data;
  logic        north = 1'b0;
  mask_setting_t setting;
  logic [1:0]  loss_count;
  mask_report_t report = '0;
  logic        loss = 1'b0;
  logic        load_command_valid, load_command_ready = 1'b0;
  logic [26:0] load_command_address;
  logic [14:0] load_command_words;
  logic        load_write_valid, load_write_ready = 1'b0;
  logic [31:0] load_write_data;
  logic        load_done = 1'b0, load_room = 1'b0;
  logic        readback_command_valid, readback_command_ready = 1'b0;
  logic [26:0] readback_command_address;
  logic [14:0] readback_command_words;
  logic        readback_read_valid = 1'b0, readback_read_ready;
  logic [31:0] readback_read_data = '0;
  logic        crossing_close = 1'b0;

  mask_control #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) dut (.*);

  int errors = 0;
  int checks = 0;
  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) $display("%0t ERROR %s", $time, message);
    end
  endfunction

  int cycle = 0;
  always @(negedge clk) cycle++;

  // Reference state of the unit
  int          page_state [2];
  logic [1:0]  use_page;
  logic        use_land, use_blanking;
  bit          waiting;
  logic [1:0]  wait_page;
  logic        wait_land, wait_blanking;
  logic [1:0]  held;
  bit          held_unknown;
  int          open_page;
  int          rows_written;
  bit          rows_known;
  int          appended;
  logic [31:0] buffer_words [$];
  bit          select_refused, write_refused, loss_seen, command_refused;
  logic [1:0]  losses;
  logic [31:0] loaded [int];
  logic [31:0] row_register;

  function automatic void reset_reference();
    page_state = '{EMPTY, EMPTY};
    use_page = '0;
    use_land = 1'b0;
    use_blanking = 1'b0;
    waiting = 1'b0;
    wait_page = '0;
    wait_land = 1'b0;
    wait_blanking = 1'b0;
    held = '0;
    held_unknown = 1'b0;
    open_page = -1;
    rows_written = 0;
    rows_known = 1'b1;
    appended = 0;
    buffer_words.delete();
    select_refused = 1'b0;
    write_refused = 1'b0;
    loss_seen = 1'b1;
    command_refused = 1'b0;
    losses = '0;
    row_register = '0;
  endfunction

  // Update domain's report: follows the setting's switch number and the loss
  // count after a delay, or is held by the test
  bit           report_follow = 1'b1;
  int           report_delay = 12;
  mask_report_t report_pipe [$];

  always @(negedge clk) begin
    #0.2;
    if (reset) begin
      report = '0;
      report_pipe.delete();
    end else if (report_follow) begin
      report_pipe.push_back(mask_report_t'({setting.switch_number, loss_count}));
      while (report_pipe.size() > report_delay) report = report_pipe.pop_front();
    end else begin
      report_pipe.delete();
    end
  end

  // A held page is free once the report carries the switch number in use
  always @(negedge clk)
    if (!reset && report.switch_number == setting.switch_number) begin
      held = '0;
      held_unknown = 1'b0;
    end

  // Bus B crossing, control side, with the controller behind it
  logic [26:0] load_queue [$];
  logic [31:0] load_queue_words [$];
  logic [26:0] readback_queue [$];
  int          readback_queue_number [$];
  logic [31:0] readback_returning [$];
  logic [31:0] memory [logic [26:0]];
  int          done_at [$];
  bit          bus_stalled = 1'b0;
  int          bus_wait = 0;
  int          writes_owed = 0;
  int          readback_commands = 0;
  logic [31:0] snapshot [int];
  int          last_transfer = 0;
  int          last_done = 0;

  // Rows that the buffer must send, in order, and the read-backs it must ask for
  logic [26:0] row_address [$];
  logic [31:0] row_words [$];
  bit          head_command = 1'b0;
  int          head_words = 0;
  int          rows_started = 0, rows_in = 0;
  logic [26:0] readback_expected [$];
  int          readback_requests = 0;
  bit          readback_waiting = 1'b0;

  // A close drops everything in the crossing and what it owes
  function automatic void close_crossing();
    load_queue.delete();
    load_queue_words.delete();
    readback_queue.delete();
    readback_queue_number.delete();
    readback_returning.delete();
    done_at.delete();
    writes_owed = 0;
    row_address.delete();
    row_words.delete();
    head_command = 1'b0;
    head_words = 0;
  endfunction

  function automatic void clear_crossing();
    close_crossing();
    readback_expected.delete();
    readback_waiting = 1'b0;
    bus_wait = 0;
  endfunction

  function automatic void row_step();
    if (head_command && head_words == ROW_WORDS) begin
      void'(row_address.pop_front());
      repeat (ROW_WORDS) void'(row_words.pop_front());
      head_command = 1'b0;
      head_words = 0;
      rows_in++;
      last_transfer = cycle;
    end
  endfunction

  function automatic void row_start_check();
    if (!head_command && head_words == 0) begin
      check(load_room, "a row started going in without room in the crossing");
      rows_started++;
    end
  endfunction

  always @(negedge clk) begin
    #0.4;
    if (reset) begin
      clear_crossing();
      load_command_ready = 1'b0;
      load_write_ready = 1'b0;
      load_room = 1'b0;
      load_done = 1'b0;
      readback_command_ready = 1'b0;
      readback_read_valid = 1'b0;
    end else begin
      if (crossing_close) close_crossing();

      // Completions, in order, one a cycle at most
      load_done = 1'b0;
      if (done_at.size() > 0 && done_at[0] <= cycle) begin
        void'(done_at.pop_front());
        load_done = 1'b1;
        writes_owed--;
        last_done = cycle;
      end

      // Controller: one command at a time, writes once all their words wait
      if (bus_wait > 0) begin
        bus_wait--;
      end else if (!bus_stalled && !crossing_close) begin
        bit can_write, can_read;
        can_write = load_queue.size() > 0 && load_queue_words.size() >= ROW_WORDS;
        can_read = readback_queue.size() > 0 && readback_returning.size() <= 512 - ROW_WORDS;
        if (can_write && (!can_read || $urandom_range(0, 1) == 1)) begin
          logic [26:0] address;
          address = load_queue.pop_front();
          for (int i = 0; i < ROW_WORDS; i++) memory[word_address(address, i)] = load_queue_words.pop_front();
          done_at.push_back(((done_at.size() > 0) ? done_at[$] : cycle) + 6 + ROW_WORDS);
          bus_wait = ROW_WORDS + 3;
        end else if (can_read) begin
          logic [26:0] address;
          int          number;
          address = readback_queue.pop_front();
          number = readback_queue_number.pop_front();
          for (int i = 0; i < ROW_WORDS; i++) begin
            logic [31:0] word;
            word = memory.exists(word_address(address, i)) ? memory[word_address(address, i)] : (32'hDEAD_0000 ^ 32'(address) ^ 32'(i));
            snapshot[number * ROW_WORDS + i] = word;
            readback_returning.push_back(word);
          end
          bus_wait = ROW_WORDS + 3;
        end
      end

      load_command_ready = !crossing_close && load_queue.size() < 4;
      load_write_ready = !crossing_close && load_queue_words.size() < 512;
      load_room = !crossing_close && load_queue.size() < 4 && load_queue_words.size() <= 512 - ROW_WORDS;
      readback_command_ready = !crossing_close && readback_queue.size() < 4;
      readback_read_valid = !crossing_close && readback_returning.size() > 0 && $urandom_range(0, 3) != 0;
      readback_read_data = readback_returning.size() > 0 ? readback_returning[0] : '0;
    end

    // Transfers at the coming edge
    #0.4;
    if (reset) begin
      check(!load_command_valid && !load_write_valid && !readback_command_valid, "a client request in reset");
    end else begin
      if (load_command_valid && load_command_ready) begin
        if (row_address.size() == 0 || head_command) begin
          check(0, $sformatf("load command %07h with no row due", load_command_address));
        end else begin
          row_start_check();
          check(load_command_address == row_address[0],
                $sformatf("load command address %07h, expected %07h", load_command_address, row_address[0]));
          check(load_command_words == 15'(ROW_WORDS), $sformatf("load command of %0d words", load_command_words));
          head_command = 1'b1;
        end
        load_queue.push_back(load_command_address);
        writes_owed++;
      end
      if (load_write_valid && load_write_ready) begin
        if (row_address.size() == 0 || head_words >= ROW_WORDS) begin
          check(0, $sformatf("load word %08h with no row due", load_write_data));
        end else begin
          row_start_check();
          check(load_write_data == row_words[head_words],
                $sformatf("load word %0d of row %07h is %08h, expected %08h", head_words, row_address[0],
                          load_write_data, row_words[head_words]));
          head_words++;
        end
        load_queue_words.push_back(load_write_data);
      end
      row_step();
      if (readback_command_valid && readback_command_ready) begin
        if (readback_expected.size() == 0) begin
          check(0, $sformatf("read-back command %07h not asked for", readback_command_address));
        end else begin
          logic [26:0] expected;
          expected = readback_expected.pop_front();
          check(readback_command_address == expected,
                $sformatf("read-back address %07h, expected %07h", readback_command_address, expected));
          check(readback_command_words == 15'(ROW_WORDS), $sformatf("read-back of %0d words", readback_command_words));
        end
        readback_queue.push_back(readback_command_address);
        readback_queue_number.push_back(readback_commands);
        readback_commands++;
      end
      if (readback_read_valid && readback_read_ready) void'(readback_returning.pop_front());
      if (readback_waiting && snapshot.exists(readback_requests * ROW_WORDS - 1) && readback_returning.size() == 0) begin
        readback_waiting = 1'b0;
        last_transfer = cycle;
      end
    end
  end

  // The setting changes only on the edge that ends north, or at a loss, and
  // the loss count only at a loss
  mask_setting_t setting_before;
  logic [1:0]    loss_count_before;
  bit            north_before;
  int            loss_recent = 0;

  always @(negedge clk) begin
    #0.9;
    if (!reset) begin
      check(setting === setting_before || north_before || loss_recent > 0,
            $sformatf("setting changed from %b to %b away from north and a loss", setting_before, setting));
      check(loss_count === loss_count_before || loss_recent > 0, "loss count changed without a loss");
      check(!$isunknown({setting, loss_count, load_command_valid, load_write_valid, readback_command_valid,
                         readback_read_ready}), "unknown output");
    end
    setting_before = setting;
    loss_count_before = loss_count;
    north_before = north;
    loss_recent = loss ? 2 : (loss_recent > 0 ? loss_recent - 1 : 0);
  end

  // Register accesses as the register bus makes them, one every four cycles.
  // A read takes the value that the unit shows two cycles before its strobe,
  // and the strobe moves the MASK_DATA read position. Every task starts and
  // ends at a falling edge.
  task automatic write_register(input int offset, input logic [31:0] value);
    register_write = 1'b1;
    register_address = 3'(offset);
    register_write_data = value;
    @(negedge clk);
    register_write = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic read_register(input int offset, output logic [31:0] value);
    register_address = 3'(offset);
    @(negedge clk);
    value = register_read_data;
    @(negedge clk);
    @(negedge clk);
    register_read = 1'b1;
    @(negedge clk);
    register_read = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_rows_in(input string name);
    int waited = 0;
    while (row_address.size() > 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(row_address.size() == 0, {name, ": row not sent into the crossing"});
    wait_cycles(4);
  endtask

  task automatic wait_writes_done(input string name);
    int waited = 0;
    while ((writes_owed > 0 || row_address.size() > 0) && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    check(writes_owed == 0 && row_address.size() == 0, {name, ": load writes not completed"});
    wait_cycles(4);
  endtask

  task automatic wait_readback(input string name);
    int waited = 0;
    while (readback_waiting && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    check(!readback_waiting, {name, ": read-back not returned"});
    wait_cycles(4);
  endtask

  function automatic logic [31:0] predicted_status(output logic [31:0] care);
    logic [31:0] status;
    bit          settled, room_blocked;
    status = '0;
    status[1:0] = use_page;
    status[2] = use_land;
    status[3] = use_blanking;
    status[4] = waiting;
    status[7:6] = held;
    status[9:8] = 2'(page_state[0]);
    status[11:10] = 2'(page_state[1]);
    status[13] = writes_owed != 0;
    status[14] = report.loss_count != losses;
    status[16] = select_refused;
    status[17] = write_refused;
    status[18] = loss_seen;
    status[19] = command_refused;
    status[31:20] = 12'(rows_written);
    care = '1;
    if (held_unknown) care[7:6] = '0;
    settled = cycle - last_transfer >= 4;
    room_blocked = row_address.size() > 0 && !head_command && head_words == 0 && !load_room && bus_stalled;

    // Busy only where it cannot be changing
    if (row_address.size() == 0 && !readback_waiting && settled) status[12] = 1'b0;
    else if (room_blocked || (readback_waiting && bus_stalled)) status[12] = 1'b1;
    else care[12] = 1'b0;

    // Completions only where none can come
    if (!(open_page >= 0 && done_at.size() == 0 && (bus_stalled || load_queue.size() == 0)
          && (row_address.size() == 0 || room_blocked) && cycle - last_done >= 4 && settled))
      care[13] = 1'b0;
    if (!rows_known || row_address.size() > 0) care[31:20] = '0;
    return status;
  endfunction

  task automatic check_status(input string name);
    logic [31:0] expected, care, value;
    expected = predicted_status(care);
    read_register(MASK_STATUS, value);
    check((value & care) == (expected & care),
          $sformatf("%s: MASK_STATUS %08h, expected %08h where %08h", name, value, expected, care));
    check(loss_count == losses, $sformatf("%s: loss count %0d, expected %0d", name, loss_count, losses));
    check(setting.page == use_page && setting.land == use_land && setting.blanking == use_blanking,
          $sformatf("%s: setting in use %b, expected page %0d land %0d blanking %0d", name, setting,
                    use_page, use_land, use_blanking));
  endtask

  task automatic check_select(input string name);
    logic [31:0] value, expected;
    expected = waiting ? {22'd0, wait_blanking, wait_land, 6'd0, wait_page} : {22'd0, use_blanking, use_land, 6'd0, use_page};
    read_register(MASK_SELECT, value);
    check((value & 32'h303) == expected, $sformatf("%s: MASK_SELECT %08h, expected %08h", name, value, expected));
  endtask

  // Host accesses, predicted in the reference first
  task automatic select_setting(input logic [31:0] value, input string name);
    logic [1:0] page;
    bit         accepted;
    page = value[1:0];
    accepted = page == 2'd0 || (page != 2'd3 && page_state[page - 1] == LOADED);
    if (accepted) begin
      select_refused = 1'b0;
      if (page == use_page && value[8] == use_land && value[9] == use_blanking) begin
        waiting = 1'b0;
      end else begin
        waiting = 1'b1;
        wait_page = page;
        wait_land = value[8];
        wait_blanking = value[9];
      end
    end else begin
      select_refused = 1'b1;
    end
    write_register(MASK_SELECT, value);
    check_status(name);
    check_select(name);
  endtask

  function automatic bit busy_now();
    return row_address.size() > 0 || readback_waiting;
  endfunction

  task automatic mask_command(input logic [31:0] code, input string name, input bit status = 1'b1);
    bit accepted;
    accepted = 1'b0;
    case (code)
      MASK_OPEN_0, MASK_OPEN_1: begin
        int         page;
        logic [1:0] field;
        page = (code == MASK_OPEN_0) ? 0 : 1;
        field = 2'(page + 1);
        accepted = use_page != field && !(waiting && wait_page == field) && held != field && !busy_now()
                   && report.loss_count == losses;
        if (accepted) begin
          write_refused = 1'b0;
          loss_seen = 1'b0;
          if (open_page >= 0 && open_page != page) page_state[open_page] = EMPTY;
          page_state[page] = LOADING;
          open_page = page;
          rows_written = 0;
          rows_known = 1'b1;
          appended = 0;
          buffer_words.delete();
          loaded.delete();
        end
      end
      MASK_CLOSE: begin
        accepted = open_page >= 0 && rows_written == NAZ && !write_refused && !busy_now() && writes_owed == 0;
        if (accepted) begin
          page_state[open_page] = LOADED;
          open_page = -1;
        end
      end
      MASK_READ_ROW: begin
        accepted = !busy_now() && appended == 0;
        if (accepted) begin
          readback_expected.push_back(row_start(int'(row_register[12]), int'(row_register[10:0]) % NAZ));
          readback_requests++;
          readback_waiting = 1'b1;
        end
      end
      default: ;
    endcase
    command_refused = !accepted;
    write_register(MASK_COMMAND, code);
    if (status) check_status(name);
  endtask

  task automatic data_write(input logic [31:0] word);
    bit accepted;
    accepted = open_page >= 0 && rows_written < NAZ && !busy_now();
    if (accepted) begin
      buffer_words.push_back(word);
      appended++;
      if (appended == ROW_WORDS) begin
        row_address.push_back(row_start(open_page, rows_written));
        foreach (buffer_words[i]) begin
          row_words.push_back(buffer_words[i]);
          loaded[rows_written * ROW_WORDS + i] = buffer_words[i];
        end
        buffer_words.delete();
        appended = 0;
        rows_written++;
      end
    end else begin
      write_refused = 1'b1;
    end
    write_register(MASK_DATA, word);
  endtask

  function automatic logic [31:0] mask_word(input int page, input int row, input int index);
    return {4'(page + 1), 12'(row), 8'(index), 8'($urandom)};
  endfunction

  task automatic append_words(input int page, input int row, input int first, input int count);
    for (int i = first; i < first + count; i++) data_write(mask_word(page, row, i));
  endtask

  task automatic load_row(input int page, input int row, input string name);
    append_words(page, row, 0, ROW_WORDS);
    wait_rows_in(name);
  endtask

  task automatic set_row(input int page, input int row);
    row_register = {19'd0, 1'(page), 1'b0, 11'(row)};
    write_register(MASK_ROW, row_register);
  endtask

  // Reads a row back and compares it with what bus B returned for it,
  // past the end of the row, where reads start again at its first word
  task automatic read_back(input int page, input int row, input string name, input bit compare_load = 1'b0);
    logic [31:0] value;
    int          number;
    set_row(page, row);
    mask_command(MASK_READ_ROW, name, 1'b0);
    check(!command_refused, {name, ": read row expected to be accepted"});
    number = readback_requests - 1;
    wait_readback(name);
    check_status(name);
    for (int i = 0; i < ROW_WORDS + 3; i++) begin
      int word;
      word = i % ROW_WORDS;

      // A duplicate read addresses the port without a strobe, sees the next
      // word and takes none
      if (i == 1) begin
        register_address = 3'(MASK_DATA);
        wait_cycles(4);
        if (snapshot.exists(number * ROW_WORDS + 1))
          check(register_read_data == snapshot[number * ROW_WORDS + 1],
                $sformatf("%s: duplicate read shows %08h", name, register_read_data));
      end
      read_register(MASK_DATA, value);
      if (snapshot.exists(number * ROW_WORDS + word))
        check(value == snapshot[number * ROW_WORDS + word],
              $sformatf("%s: MASK_DATA read %0d is %08h, expected %08h", name, i, value, snapshot[number * ROW_WORDS + word]));
      if (compare_load)
        check(value == memory[word_address(row_start(page, row % NAZ), word)], $sformatf("%s: word %0d differs from the load", name, word));
    end
  endtask

  task automatic check_memory(input int page, input string name);
    int wrong = 0;
    for (int row = 0; row < NAZ; row++)
      for (int i = 0; i < ROW_WORDS; i++)
        if (!memory.exists(word_address(row_start(page, row), i))
            || memory[word_address(row_start(page, row), i)] !== loaded[row * ROW_WORDS + i])
          wrong++;
    check(wrong == 0, $sformatf("%s: %0d words of page %0d differ from the load", name, wrong, page));
  endtask

  task automatic wait_report(input string name);
    int waited = 0;
    while (report.loss_count != losses && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
  endtask

  // Whole load from an open to an accepted close
  task automatic load_page(input int page, input string name);
    mask_command(page ? MASK_OPEN_1 : MASK_OPEN_0, {name, ": open"});
    check(!command_refused, {name, ": open refused"});
    for (int row = 0; row < NAZ; row++) load_row(page, row, name);
    wait_writes_done(name);
    check_status({name, ": every row written"});
    mask_command(MASK_CLOSE, {name, ": close"});
    check(page_state[page] == LOADED, {name, ": close refused"});
    check_memory(page, name);
  endtask

  task automatic pulse_north(input string name);
    mask_setting_t previous, expected;
    bit            reported;
    #0.6;
    previous = setting;
    reported = report.switch_number == setting.switch_number;
    north = 1'b1;
    @(negedge clk);
    north = 1'b0;
    expected = previous;
    if (waiting && reported) begin
      held_unknown = use_page != 2'd0 && use_page == wait_page;
      held = (use_page != 2'd0 && use_page != wait_page) ? use_page : 2'd0;
      use_page = wait_page;
      use_land = wait_land;
      use_blanking = wait_blanking;
      waiting = 1'b0;
      expected = mask_setting_t'({wait_page, wait_land, wait_blanking, !previous.switch_number});
    end
    check(setting == expected, $sformatf("%s: setting %b after north, expected %b", name, setting, expected));
    wait_cycles(3);
    check_status(name);
  endtask

  // A loss as the SDRAM B reset monitor reports it. A row that has started
  // into the crossing must still go in whole, and one that has not must never.
  task automatic pulse_loss(input string name);
    page_state = '{EMPTY, EMPTY};
    use_page = '0;
    waiting = 1'b0;
    held = '0;
    held_unknown = 1'b0;
    open_page = -1;
    loss_seen = 1'b1;
    losses++;
    rows_known = 1'b0;
    appended = 0;
    buffer_words.delete();
    readback_waiting = 1'b0;
    readback_expected.delete();
    if (row_address.size() > 0 && !head_command && head_words == 0) begin
      row_address.delete();
      row_words.delete();
    end else begin
      while (row_address.size() > 1) begin
        void'(row_address.pop_back());
        repeat (ROW_WORDS) void'(row_words.pop_back());
      end
    end
    loss = 1'b1;
    @(negedge clk);
    loss = 1'b0;
    @(negedge clk);
    check(setting.page == 2'd0, {name, ": setting kept a page after the loss"});
    check(loss_count == losses, $sformatf("%s: loss count %0d after the loss, expected %0d", name, loss_count, losses));
    use_land = setting.land;
    use_blanking = setting.blanking;
  endtask

  task automatic check_raw_status(input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(MASK_STATUS, value);
    check(value == expected, $sformatf("%s: MASK_STATUS %08h, expected %08h", name, value, expected));
  endtask

  // Holds the bus until the open load has four rows in the crossing and a
  // fifth in the buffer
  task automatic fill_crossing(input int page, input int first_row, input string name);
    while (load_queue.size() > 0 && !bus_stalled) @(negedge clk);
    bus_stalled = 1'b1;
    for (int row = first_row; row < first_row + 4; row++) load_row(page, row, name);
    append_words(page, first_row + 4, 0, ROW_WORDS);
    wait_cycles(8);
    check(row_address.size() == 1 && !head_command && head_words == 0, {name, ": fifth row went into a full crossing"});
  endtask

  logic [31:0] value;
  int          mark;

  initial begin
    reset_reference();
    @(negedge clk);
    wait_cycles(4);

    // Power-up, with a status read in the first cycle after the reset
    reset = 1'b0;
    check_raw_status(32'h0004_0000, "first cycle after power-up");
    check(setting == '0 && loss_count == '0, "setting or loss count after power-up");
    read_register(MASK_SELECT, value);
    check(value == 32'd0, "MASK_SELECT after power-up");
    read_register(MASK_ROW, value);
    check(value == 32'd0, "MASK_ROW after power-up");
    read_register(MASK_COMMAND, value);
    check(value == 32'd0, "MASK_COMMAND reads 0");

    // Refusals with both pages empty
    select_setting(32'h0000_0101, "select of empty page 0");
    select_setting(32'h0000_0302, "select of empty page 1");
    select_setting(32'h0000_0003, "select of page field 3");
    select_setting(32'h0000_0000, "select equal to the setting in use");
    data_write(32'h1234_5678);
    check_status("MASK_DATA write with no load open");
    mask_command(MASK_CLOSE, "close with no load open");
    mask_command(32'd0, "command code 0");
    mask_command(32'd1, "open page 0");
    mask_command(32'd5, "command code 5");
    mask_command(32'hFFFF_FFFF, "command code all ones");
    read_register(MASK_COMMAND, value);
    check(value == 32'd0, "MASK_COMMAND reads 0 after writes");

    // MASK_ROW keeps the row and the page
    write_register(MASK_ROW, 32'h0000_1000 | 32'(NAZ - 1));
    read_register(MASK_ROW, value);
    check((value & (32'h1000 | 32'(NAZ - 1))) == (32'h1000 | 32'(NAZ - 1)), $sformatf("MASK_ROW reads %08h", value));

    // Page 0: partial row, refused read row and close, read-back during the load
    mask_command(MASK_OPEN_0, "open page 0 again");
    append_words(0, 0, 0, 3);
    check_status("three words appended");
    set_row(0, 0);
    mask_command(MASK_READ_ROW, "read row with part of a row appended");
    select_setting(32'h0000_0101, "select of loading page 0");
    mask_command(MASK_CLOSE, "close with rows missing");
    append_words(0, 0, 3, ROW_WORDS - 3);
    wait_rows_in("row 0");
    check_status("row 0 in the crossing");
    load_row(0, 1, "row 1");
    wait_writes_done("rows 0 and 1");
    check_status("rows 0 and 1 written");
    read_back(0, 0, "read-back of row 0 during the load", 1'b1);
    load_row(0, 2, "row 2 after a read-back");
    wait_writes_done("row 2");
    read_back(0, 2, "read-back of row 2", 1'b1);

    // Bus B stalled: four rows in the crossing, the fifth held in the buffer
    fill_crossing(0, 3, "stall");
    check_status("fifth row held with bus B stalled");
    mask_command(MASK_READ_ROW, "read row while busy");
    mask_command(MASK_OPEN_1, "open while busy");
    mask_command(MASK_CLOSE, "close while busy");
    read_register(MASK_DATA, value);
    check(value == 32'd0, $sformatf("MASK_DATA read while busy returned %08h", value));
    bus_stalled = 1'b0;
    wait_writes_done("stall released");
    check_status("stall released");

    // Read-back while the write of its row is still owed, in either order
    bus_stalled = 1'b1;
    load_row(0, 8, "row 8 held in the crossing");
    check_status("row 8 not completed");
    mask_command(MASK_CLOSE, "close with row writes not completed");
    set_row(0, 8);
    mask_command(MASK_READ_ROW, "read row with its write owed", 1'b0);
    check(!command_refused, "read row with its write owed refused in the reference");
    bus_stalled = 1'b0;
    wait_readback("read-back of row 8");
    for (int i = 0; i < ROW_WORDS; i++) begin
      logic [31:0] old_word;
      read_register(MASK_DATA, value);
      old_word = 32'hDEAD_0000 ^ 32'(row_start(0, 8)) ^ 32'(i);
      check(value == snapshot[(readback_requests - 1) * ROW_WORDS + i],
            $sformatf("read-back of row 8: word %0d is %08h", i, value));
      check(value == old_word || value == loaded[8 * ROW_WORDS + i], "read-back of row 8 neither old nor new");
    end
    wait_writes_done("row 8");

    // The rest of page 0
    for (int row = 9; row < NAZ; row++) load_row(0, row, "page 0");
    wait_writes_done("page 0");
    check_status("page 0 every row written");
    mask_command(MASK_CLOSE, "close of page 0");
    check(page_state[0] == LOADED, "close of page 0 refused in the reference");
    check_memory(0, "page 0");
    read_back(0, NAZ - 1, "read-back of the last row", 1'b1);
    read_back(0, NAZ + 5, "read-back with a row bit above AZ_BITS", 1'b1);
    read_back(0, NAZ / 2, "read-back of a middle row", 1'b1);

    // A read while busy leaves the read position at the first word
    bus_stalled = 1'b1;
    set_row(0, 3);
    mask_command(MASK_READ_ROW, "read row with bus B stalled", 1'b0);
    wait_cycles(20);
    check_status("read-back held");
    read_register(MASK_DATA, value);
    check(value == 32'd0, $sformatf("MASK_DATA read while a read-back is held returned %08h", value));
    bus_stalled = 1'b0;
    wait_readback("held read-back");
    read_register(MASK_DATA, value);
    check(value == memory[row_start(0, 3)], $sformatf("first read after busy is %08h, not word 0", value));

    // Switch to page 0 at north
    select_setting(32'h0000_0101, "select of page 0 with land");
    mask_command(MASK_OPEN_0, "open of the waiting page");
    select_setting(32'h0000_0102, "select of empty page 1 while a switch waits");
    check_status("waiting switch kept");
    wait_cycles(20);
    pulse_north("north with page 0 waiting");
    mask_command(MASK_OPEN_0, "open of the page in use");

    // Page 1: every refusal that spoils a load, then a clean load
    mask_command(MASK_OPEN_1, "open page 1");
    for (int row = 0; row < NAZ; row++) load_row(1, row, "page 1 first load");
    wait_writes_done("page 1 first load");
    data_write(32'h0BAD_0001);
    check_status("MASK_DATA write with every row written");
    mask_command(MASK_CLOSE, "close after a refused write");
    mask_command(MASK_OPEN_1, "open of the loading page restarts it");
    load_row(1, 0, "row 0 after the restart");
    append_words(1, 1, 0, ROW_WORDS);
    data_write(32'h0BAD_0002);
    check_status("word past the end of a row");
    wait_rows_in("row 1 of the restart");
    mask_command(MASK_OPEN_1, "second restart of page 1");
    for (int row = 0; row < NAZ - 1; row++) load_row(1, row, "page 1");
    bus_stalled = 1'b1;
    load_row(1, NAZ - 1, "page 1 last row held");
    check_status("page 1 last row not completed");
    mask_command(MASK_CLOSE, "close with the last row not completed");
    bus_stalled = 1'b0;
    wait_writes_done("page 1");
    mask_command(MASK_CLOSE, "close of page 1");
    check(page_state[1] == LOADED, "close of page 1 refused in the reference");
    check_memory(1, "page 1");
    read_back(0, 4, "read-back of the page in use", 1'b1);
    check_status("page in use unchanged by its read-back");

    // Held page: one switch at a time, released by the report
    select_setting(32'h0000_0302, "select of page 1 with both classes");
    wait_cycles(20);
    report_follow = 1'b0;
    pulse_north("switch to page 1");
    check(held == 2'd1, "reference did not hold page 0");
    mask_command(MASK_OPEN_0, "open of the held page");
    select_setting(32'h0000_0101, "select of the held page");
    pulse_north("north with the previous switch not reported");
    check_status("switch still waits");
    report_follow = 1'b1;
    wait_cycles(30);
    check_status("held page released by the report");
    mask_command(MASK_OPEN_0, "open of the waiting page after the release");
    pulse_north("switch back to page 0");
    wait_cycles(30);
    check_status("page 1 released");

    // Selects that cancel or race an open of the same page
    select_setting(32'h0000_0302, "select of page 1");
    select_setting(32'h0000_0101, "select equal to the setting in use cancels the switch");
    select_setting(32'h0000_0102, "select of page 1 ahead of its open");
    mask_command(MASK_OPEN_1, "open of page 1 behind its select");
    select_setting(32'h0000_0101, "cancel again");
    mask_command(MASK_OPEN_1, "open of page 1 ahead of its select");
    select_setting(32'h0000_0102, "select of page 1 behind its open");

    // Loss with a load open, a switch waiting and a page held
    select_setting(32'h0000_0000, "select of none");
    wait_cycles(20);
    report_follow = 1'b0;
    pulse_north("switch to none");
    check(held == 2'd1, "reference did not hold page 0 after the switch to none");
    select_setting(32'h0000_0101, "select of the held page 0");
    pulse_loss("loss with a load open, a switch waiting and a page held");
    check_status("after the first loss");
    check_select("after the first loss");
    mask_command(MASK_OPEN_1, "open while the loss is not reported");
    data_write(32'h0BAD_0003);
    check_status("MASK_DATA write after the loss");
    select_setting(32'h0000_0101, "select of page 0 after the loss");
    mask_command(MASK_CLOSE, "close after the loss");
    report_follow = 1'b1;
    wait_report("first loss");
    check_status("first loss reported");

    // Loss before the held row has started into the crossing, then the
    // completions that the old load still owes
    mask_command(MASK_OPEN_0, "open after the first loss");
    load_row(0, 0, "row 0 before the stall");
    fill_crossing(0, 1, "loss with a row held");
    pulse_loss("loss with a row held in the buffer");
    check_status("busy cleared at once by the loss");
    wait_report("second loss");
    mask_command(MASK_OPEN_0, "open with the old load's writes owed");
    wait_cycles(20);
    check_status("old load's writes still owed");
    bus_stalled = 1'b0;
    wait_writes_done("old load's writes");
    check_status("old load's writes completed");
    for (int row = 0; row < NAZ; row++) load_row(0, row, "page 0 after the loss");
    wait_writes_done("page 0 after the loss");
    mask_command(MASK_CLOSE, "close of page 0 after the loss");
    check(page_state[0] == LOADED, "close of page 0 after the loss refused in the reference");
    check_memory(0, "page 0 after the loss");

    // Loss while a row goes in: the row is finished first
    mask_command(MASK_OPEN_1, "open page 1 for a loss in a row");
    load_row(1, 0, "row 0");
    mark = rows_started;
    append_words(1, 1, 0, ROW_WORDS);
    begin
      int waited = 0;
      while (rows_started == mark && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
    end
    check(rows_started > mark, "row 1 never started");
    mark = rows_in;
    pulse_loss("loss while a row goes in");
    wait_rows_in("row cut by the loss");
    check(rows_in > mark, "row started before the loss did not go in whole");
    check_status("busy cleared once the row is in");
    wait_report("third loss");
    wait_writes_done("row cut by the loss");

    // Read-back given up at a loss: its late words are not the next read's
    bus_stalled = 1'b1;
    set_row(0, 3);
    mask_command(MASK_READ_ROW, "read row before the loss", 1'b0);
    wait_cycles(10);
    pulse_loss("loss with a read-back held");
    check_status("read-back dropped by the loss");
    wait_report("fourth loss");
    set_row(0, 5);
    mask_command(MASK_READ_ROW, "read row after a given-up read", 1'b0);
    check(!command_refused, "read row after a given-up read refused in the reference");
    bus_stalled = 1'b0;
    wait_readback("read-back after a given-up read");
    for (int i = 0; i < ROW_WORDS; i++) begin
      read_register(MASK_DATA, value);
      check(value == memory[word_address(row_start(0, 5), i)],
            $sformatf("read-back after a given-up read: word %0d is %08h, expected %08h", i, value,
                      memory[word_address(row_start(0, 5), i)]));
    end

    // SDRAM B reset: the close drops the rows and the read-back in the
    // crossing and clears what they owe
    mask_command(MASK_OPEN_1, "open before the SDRAM B reset");
    load_row(1, 0, "row 0");
    bus_stalled = 1'b1;
    load_row(1, 1, "row 1 held");
    load_row(1, 2, "row 2 held");
    set_row(1, 0);
    mask_command(MASK_READ_ROW, "read row held at the SDRAM B reset", 1'b0);
    wait_cycles(10);

    // A refresh pause first gives the read-back up, so its words are owed
    // to no one when the reset closes the crossing
    pulse_loss("refresh pause ahead of the SDRAM B reset");
    wait_cycles(10);
    crossing_close = 1'b1;
    wait_cycles(2);
    pulse_loss("SDRAM B reset");
    wait_cycles(8);
    crossing_close = 1'b0;
    bus_stalled = 1'b0;
    wait_report("SDRAM B reset");
    check_status("after the SDRAM B reset");
    mask_command(MASK_OPEN_1, "open after the SDRAM B reset");
    wait_cycles(10);
    check_status("nothing owed after the close");
    mask_command(MASK_OPEN_0, "move the load to page 0");
    check(page_state[1] == EMPTY, "reference kept page 1 after the open of page 0");
    check_status("load on page 1 abandoned");
    read_back(0, 5, "read-back after the SDRAM B reset");
    load_page(1, "page 1 after the SDRAM B reset");
    load_page(0, "page 0 after the SDRAM B reset");

    // Update-domain reset: bit 14 until the loss count is reported again
    report_follow = 1'b0;
    report = '0;
    wait_cycles(2);
    mask_command(MASK_OPEN_1, "open right after an update reset");
    wait_cycles(16);
    report_follow = 1'b1;
    wait_report("update reset");
    load_page(1, "page 1 after the update reset");

    // Update-domain reset with a page held, at both switch numbers
    select_setting(32'h0000_0302, "select of page 1 before the update resets");
    wait_cycles(20);
    pulse_north("switch to page 1");
    wait_cycles(30);
    for (int pass = 0; pass < 2; pass++) begin
      select_setting(pass ? 32'h0000_0302 : 32'h0000_0101, "select before an update reset");
      wait_cycles(20);
      report_follow = 1'b0;
      pulse_north("switch before an update reset");
      check(held != 2'd0, "reference holds no page before the update reset");
      report = '0;
      wait_cycles(2);
      check_status($sformatf("update reset with switch number %0d in use", setting.switch_number));
      wait_cycles(16);
      report_follow = 1'b1;
      wait_cycles(30);
      check_status("update reset reported");
    end
    mask_command(MASK_OPEN_0, "open after the update resets");

    // Control reset while a row goes in, and accesses in the first cycle
    load_row(0, 0, "row 0");
    mark = rows_started;
    append_words(0, 1, 0, ROW_WORDS);
    while (rows_started == mark) @(negedge clk);
    wait_cycles(2);
    reset = 1'b1;
    reset_reference();
    readback_requests = 0;
    readback_commands = 0;
    snapshot.delete();
    wait_cycles(6);
    reset = 1'b0;
    select_setting(32'h0000_0101, "select in the first cycle after a control reset");
    check_raw_status(32'h0005_0000, "after the control reset");
    data_write(32'h0BAD_0004);
    check_status("MASK_DATA write after the control reset");
    reset = 1'b1;
    reset_reference();
    wait_cycles(3);
    reset = 1'b0;
    bus_stalled = 1'b1;
    mask_command(MASK_OPEN_0, "open in the first cycle after a control reset");
    check(!command_refused, "open after the control reset refused in the reference");
    fill_crossing(0, 0, "rows held while bus B starts");
    check_status("fifth row held while bus B starts");
    bus_stalled = 1'b0;
    wait_writes_done("rows after the control reset");
    check_status("rows after the control reset");

    wait_cycles(20);
    if (errors == 0) $display("%s: PASS, %0d checks", NAME, checks);
    else $display("%s: FAIL, %0d errors", NAME, errors);
    $finish;
  end

  initial begin
    #2s;
    $display("%s: FAIL, time-out", NAME);
    $finish;
  end

endmodule
