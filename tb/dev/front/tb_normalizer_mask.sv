// Land and blanking mask of the clutter normalizer against the specification's rules
`timescale 1ns/1ps
module tb_normalizer_mask;

  localparam int AZ_BITS = 5;
  localparam int RANGE_BITS = 8;
  localparam int NR = 1 << RANGE_BITS;
  localparam int NAZ = 1 << AZ_BITS;
  localparam int CMIN = 16;
  localparam int CLUTTER_WORDS = NR / 2;
  localparam int MASK_WORDS = NR / 16;
  localparam int STALL_LIMIT = 1 << 17;
  localparam int MANY = 1 << 30;

  // Byte addresses on bus B, as the controller takes them
  localparam longint CLUTTER_BASE = 3 * NAZ * NR * 16;
  localparam longint MASK_BASE = NAZ * NR * 50;
  localparam longint PAGE_BYTES = NAZ * NR / 4;
  localparam longint ROW_BYTES = NR / 4;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.5 clk = !clk;

  // Counted on the falling edge, so every rising-edge process reads one value
  longint cycle = 0;
  always @(negedge clk) cycle++;

  logic                   start = 1'b0, seed = 1'b0, update = 1'b0, done;
  logic [AZ_BITS-1:0]     azimuth = '0;
  logic [15:0]            zbias = 16'd384, zclip = 16'd2048;
  logic [2:0]             clutter_shift = 3'd3;
  logic                   x_valid = 1'b0, x_ready, x_last = 1'b0;
  logic [15:0]            x_data = '0;
  logic                   read_command_valid, read_command_ready = 1'b0;
  logic [26:0]            read_command_address, write_command_address;
  logic [14:0]            read_command_words, write_command_words;
  logic                   read_valid = 1'b0, read_ready;
  logic [31:0]            read_data = '0, write_data;
  logic                   read_close = 1'b0;
  logic                   write_command_valid, write_command_ready = 1'b0;
  logic                   write_valid, write_ready = 1'b0;
  logic                   z_valid, z_last;
  logic [15:0]            z_data;
  tbd_pkg::mask_setting_t mask_setting = '0;
  logic [1:0]             mask_loss_count = '0, loss_count = '0;
  logic                   mask_finished;
  logic                   mask_command_valid, mask_command_ready = 1'b0;
  logic [26:0]            mask_command_address;
  logic [14:0]            mask_command_words;
  logic                   mask_read_valid = 1'b0, mask_read_ready;
  logic [31:0]            mask_read_data = '0;
  logic                   mask_read_close = 1'b0;

  clutter_normalizer #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40) $display("FAIL %0t %s", $time, message);
  endtask

  // Reference arithmetic
  function automatic int z_of(input int x, input int c0, input int bias, input int clip);
    longint q;
    int z;
    q = (longint'(x) * 256) / ((c0 < CMIN) ? CMIN : c0);
    if (q > 65535) q = 65535;
    z = int'(q) - bias;
    if (z < 0) z = 0;
    if (z > clip) z = clip;
    return z;
  endfunction

  function automatic int c1_of(input int x, input int c0, input int shift);
    int updated;
    updated = c0 + ((x - c0) >>> shift);
    if (updated < CMIN) updated = CMIN;
    if (updated > 65535) updated = 65535;
    return updated;
  endfunction

  function automatic longint mask_address(input int page, input int row);
    return MASK_BASE + page * PAGE_BYTES + row * ROW_BYTES;
  endfunction

  // SDRAM B contents
  logic [15:0] clutter [NAZ][NR];
  logic [31:0] mask_memory [2][NAZ][MASK_WORDS];

  // Any handshake of the normalizer on bus B
  longint progress_cycle = 0;

  // Clutter read client. Words wait in order, as in the crossing, so the
  // words of a read that was given up still come before those of the next.
  logic [31:0] clutter_queue [$];
  int          clutter_queue_command [$];
  int          clutter_commands = 0;
  int          clutter_taken [4096];
  int          clutter_allowed = MANY;
  int          clutter_stall = 0;
  int          clutter_command_row = -1;

  always @(posedge clk) begin
    if (read_command_valid && read_command_ready) begin
      longint offset;
      int row;
      clutter_commands++;
      progress_cycle = cycle;
      offset = longint'(read_command_address) - CLUTTER_BASE;
      row = 0;
      if (read_command_words != 15'(CLUTTER_WORDS) || offset < 0 || offset >= NAZ * NR * 2 || offset % (NR * 2) != 0)
        fail($sformatf("clutter read of %0d words at %h", read_command_words, read_command_address));
      else row = int'(offset / (NR * 2));
      clutter_command_row = row;
      clutter_taken[clutter_commands % 4096] = 0;
      for (int w = 0; w < CLUTTER_WORDS; w++) begin
        clutter_queue.push_back({clutter[row][2 * w + 1], clutter[row][2 * w]});
        clutter_queue_command.push_back(clutter_commands);
      end
    end
    if (read_valid && read_ready) begin
      progress_cycle = cycle;
      clutter_taken[clutter_queue_command[0] % 4096]++;
      void'(clutter_queue.pop_front());
      void'(clutter_queue_command.pop_front());
      read_valid <= 1'b0;
    end
    if (read_close) begin
      clutter_queue.delete();
      clutter_queue_command.delete();
      read_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    read_command_ready <= $urandom_range(0, 2) == 0 && clutter_queue.size() <= 3 * CLUTTER_WORDS;
    if (!read_valid && !read_close && clutter_queue.size() > 0 && clutter_allowed > 0
        && $urandom_range(0, clutter_stall) == 0) begin
      read_valid <= 1'b1;
      read_data <= clutter_queue[0];
      clutter_allowed--;
    end
  end

  // Mask read client, in the same way. The command names its row by byte
  // address.
  logic [31:0] mask_queue [$];
  int          mask_queue_command [$];
  int          mask_commands = 0;
  int          mask_taken [4096];
  int          mask_allowed = MANY;
  int          mask_stall = 0;
  longint      mask_command_seen;
  int          mask_backpressure = 0;
  int          served_page = 0, served_row = 0;

  always @(posedge clk) begin
    if (mask_command_valid && mask_command_ready) begin
      longint offset;
      int page, row;
      mask_commands++;
      progress_cycle = cycle;
      mask_command_seen = longint'(mask_command_address);
      offset = longint'(mask_command_address) - MASK_BASE;
      page = served_page;
      row = served_row;
      if (mask_command_words != 15'(MASK_WORDS))
        fail($sformatf("mask read of %0d words", mask_command_words));
      if (offset < 0 || offset >= 2 * PAGE_BYTES || offset % ROW_BYTES != 0)
        fail($sformatf("mask read at %h", mask_command_address));
      else begin
        page = int'(offset / PAGE_BYTES);
        row = int'((offset % PAGE_BYTES) / ROW_BYTES);
      end
      mask_taken[mask_commands % 4096] = 0;
      for (int w = 0; w < MASK_WORDS; w++) begin
        mask_queue.push_back(mask_memory[page][row][w]);
        mask_queue_command.push_back(mask_commands);
      end
    end
    if (mask_read_valid && !mask_read_ready) mask_backpressure++;
    if (mask_read_valid && mask_read_ready) begin
      progress_cycle = cycle;
      mask_taken[mask_queue_command[0] % 4096]++;
      void'(mask_queue.pop_front());
      void'(mask_queue_command.pop_front());
      mask_read_valid <= 1'b0;
    end
    if (mask_read_close) begin
      mask_queue.delete();
      mask_queue_command.delete();
      mask_read_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    mask_command_ready <= $urandom_range(0, 2) == 0 && mask_queue.size() <= 3 * MASK_WORDS;
    if (!mask_read_valid && !mask_read_close && mask_queue.size() > 0 && mask_allowed > 0
        && $urandom_range(0, mask_stall) == 0) begin
      mask_read_valid <= 1'b1;
      mask_read_data <= mask_queue[0];
      mask_allowed--;
    end
  end

  // Clutter write client
  int write_commands = 0;
  int write_words_left = 0;
  int write_row = 0;
  int write_word = 0;
  int write_stall = 0;
  logic [15:0] written [NR];

  always @(negedge clk) begin
    write_command_ready <= $urandom_range(0, 2) == 0 && write_words_left == 0;
    write_ready <= $urandom_range(0, write_stall) == 0;
  end

  always @(posedge clk) begin
    if (write_command_valid && write_command_ready) begin
      write_commands++;
      progress_cycle = cycle;
      if (write_command_words != 15'(CLUTTER_WORDS))
        fail($sformatf("clutter write of %0d words", write_command_words));
      write_row = int'((longint'(write_command_address) - CLUTTER_BASE) / (NR * 2));
      write_word = 0;
      write_words_left = CLUTTER_WORDS;
    end
    if (write_valid && write_ready) begin
      progress_cycle = cycle;
      if (write_words_left == 0) fail("clutter write data without a command");
      else begin
        written[2 * write_word] = write_data[15:0];
        written[2 * write_word + 1] = write_data[31:16];
        write_word++;
        write_words_left--;
      end
    end
  end

  // z stream
  int z_expected [NR];
  int z_count = 0;
  bit z_values_checked = 1;
  string row_name = "";

  always @(posedge clk)
    if (z_valid && !reset) begin
      if (z_count >= NR) fail("z beyond the row");
      else begin
        if (z_values_checked && int'(z_data) != z_expected[z_count])
          fail($sformatf("%s z[%0d] = %0d expected %0d", row_name, z_count, z_data, z_expected[z_count]));
        if (z_last !== (z_count == NR - 1)) fail($sformatf("z_last at %0d", z_count));
      end
      z_count++;
    end

  // Finished pulses of the row under way
  int     finished_pulses = 0;
  longint finished_cycle = 0;
  longint finished_quiet = 0;
  int     finished_taken = 0;
  int     row_mask_command = 0;

  always @(posedge clk)
    if (mask_finished && !reset) begin
      finished_pulses++;
      if (finished_pulses == 1) begin
        finished_cycle = cycle;
        finished_quiet = cycle - progress_cycle;
        finished_taken = (row_mask_command == 0) ? 0 : mask_taken[row_mask_command % 4096];
      end
    end

  // No mask command or finish while the normalizer is in reset
  always @(posedge clk)
    if (reset && (mask_command_valid || mask_finished)) fail("mask command or mask_finished in reset");

  // Row plan, set before run_row and put back to its defaults by it
  typedef enum int { MARK_NONE, MARK_AT_START, MARK_EARLY, MARK_AFTER_CELLS, MARK_AFTER_READ } mark_t;
  int    plan_mask_words = MANY;      // mask words offered before the read is held
  int    plan_clutter_words = MANY;   // clutter words offered before the read is held
  mark_t plan_mark = MARK_NONE;
  bit    plan_drain = 0;              // a dropped good row, whose z is not used
  bit    plan_release_late = 0;       // held mask words are let go once this row's mask command is in
  bit    plan_release_clutter = 0;    // the same for held clutter words

  int rows_started = 0;
  bit row_cut = 0;
  logic [15:0] default_zbias = 16'd384;
  logic [15:0] default_zclip = 16'd2048;

  task automatic check_finished();
    if (rows_started > 0 && !row_cut && finished_pulses != 1)
      fail($sformatf("%0d mask_finished pulses in row %0d", finished_pulses, rows_started));
    row_cut = 0;
  endtask

  task automatic run_row(input int row, input bit row_seed, input bit row_update, input int x_mode,
                         input tbd_pkg::mask_setting_t setting, input bit at_once = 0);
    int x_values [NR];
    int c_expected [NR];
    logic [31:0] mask_row [MASK_WORDS];
    bit needed, gave_up, clutter_lost, write_expected, marked;
    int fed_limit, page;
    int clutter_before, mask_before, writes_before;
    longint start_cycle, mark_cycle, done_cycle;
    int cycles;
    string name;

    name = $sformatf("row %0d (azimuth %0d)", rows_started + 1, row);
    row_name = name;
    page = int'(setting.page) - 1;
    needed = (setting.page == 2'd1 || setting.page == 2'd2) && (setting.land || setting.blanking);
    marked = needed && plan_mark inside {MARK_AT_START, MARK_EARLY, MARK_AFTER_CELLS};
    gave_up = needed && (marked || plan_mask_words < MASK_WORDS);
    clutter_lost = !row_seed && plan_clutter_words < CLUTTER_WORDS;
    fed_limit = NR;
    if (plan_mark inside {MARK_AT_START, MARK_EARLY}) fed_limit = 0;
    else if (plan_mask_words < MASK_WORDS) fed_limit = 16 * plan_mask_words;
    write_expected = row_update && !gave_up && !clutter_lost && !plan_drain;
    if (needed)
      for (int w = 0; w < MASK_WORDS; w++) mask_row[w] = mask_memory[page][row][w];

    for (int r = 0; r < NR; r++) begin
      case (x_mode)
        0: x_values[r] = $urandom_range(0, 65535);
        1: x_values[r] = $urandom_range(0, 40);
        2: x_values[r] = (r % 3 == 0) ? 65535 : $urandom_range(0, 300);
        3: x_values[r] = int'(clutter[row][r]) + $urandom_range(0, 64) - 32;
        default: x_values[r] = int'(clutter[row][r]) * $urandom_range(2, 9);
      endcase
      if (x_values[r] < 0) x_values[r] = 0;
      if (x_values[r] > 65535) x_values[r] = 65535;
    end

    // Expected z and clutter row
    for (int r = 0; r < NR; r++) begin
      int c0, stored;
      bit land, blanking, masked;
      stored = int'(clutter[row][r]);
      if (row_seed || (clutter_lost && r / 2 >= plan_clutter_words) || stored < CMIN)
        c0 = (x_values[r] < CMIN) ? CMIN : x_values[r];
      else c0 = stored;
      land = needed && mask_row[r / 16][2 * (r % 16)];
      blanking = needed && mask_row[r / 16][2 * (r % 16) + 1];
      masked = (land && setting.land) || (blanking && setting.blanking);
      if (gave_up && r >= fed_limit) z_expected[r] = 0;
      else if (masked) z_expected[r] = 0;
      else z_expected[r] = z_of(x_values[r], c0, int'(zbias), int'(zclip));
      c_expected[r] = masked ? 0 : c1_of(x_values[r], c0, int'(clutter_shift));
    end

    check_finished();
    z_count = 0;
    z_values_checked = !plan_drain;
    clutter_before = clutter_commands;
    mask_before = mask_commands;
    writes_before = write_commands;
    if (!plan_release_clutter) clutter_allowed = plan_clutter_words;
    if (!plan_release_late) mask_allowed = plan_mask_words;
    mark_cycle = 0;
    served_page = (page < 0) ? 0 : page;
    served_row = row;

    if (!at_once) @(negedge clk);
    azimuth = AZ_BITS'(row);
    seed = row_seed;
    update = row_update;
    mask_setting = setting;
    mask_loss_count = loss_count;
    if (plan_mark == MARK_AT_START) mask_loss_count = loss_count - 2'd1;
    start = 1'b1;
    finished_pulses = 0;
    row_mask_command = 0;
    rows_started++;
    @(negedge clk);
    start_cycle = cycle;
    start = 1'b0;
    azimuth = AZ_BITS'($urandom);
    seed = 1'($urandom);
    update = 1'($urandom);
    mask_setting = $bits(tbd_pkg::mask_setting_t)'($urandom);
    mask_loss_count = 2'($urandom);
    zbias = 16'($urandom);
    zclip = 16'($urandom);
    clutter_shift = 3'($urandom);

    // The feeder and the plan run beside the row. Both stop when the row
    // ends or the cycle limit passes, so a normalizer that never takes its x
    // cannot hang the testbench.
    fork
      begin
        for (int r = 0; r < NR; r++) begin
          x_valid = 1'b1;
          x_data = 16'(x_values[r]);
          x_last = (r == NR - 1);
          do @(posedge clk); while (!x_ready);
          @(negedge clk);
          x_valid = 1'b0;
          if ($urandom_range(0, 7) == 0) repeat ($urandom_range(1, 5)) @(negedge clk);
        end
      end
      begin
        while (mask_commands == mask_before) @(negedge clk);
        row_mask_command = mask_before + 1;
        if (plan_release_late) mask_allowed = plan_mask_words;
      end
      begin
        while (clutter_commands == clutter_before) @(negedge clk);
        if (plan_release_clutter) clutter_allowed = plan_clutter_words;
      end
      begin
        case (plan_mark)
          MARK_EARLY: repeat (3) @(negedge clk);
          MARK_AFTER_CELLS: begin
            while (z_count < fed_limit) @(negedge clk);
            repeat (20) @(negedge clk);
          end
          MARK_AFTER_READ: begin
            while (row_mask_command == 0 || mask_taken[row_mask_command % 4096] < MASK_WORDS) @(negedge clk);
            repeat (4) @(negedge clk);
          end
          default: forever @(negedge clk);
        endcase
        if (plan_mark != MARK_AT_START) begin
          loss_count = loss_count + 2'd1;
          mark_cycle = cycle;
        end
      end
    join_none
    cycles = 0;
    while (!done && cycles < STALL_LIMIT + 100000) begin
      @(posedge clk);
      cycles++;
    end
    done_cycle = cycle;
    disable fork;
    x_valid = 1'b0;
    if (!done) fail($sformatf("%s never done", name));
    @(negedge clk);

    // Counts
    if (z_count != NR) fail($sformatf("%s sent %0d z", name, z_count));
    if (plan_mark == MARK_AT_START || plan_mark == MARK_EARLY || plan_drain) begin
      if (mask_commands - mask_before > (needed ? 1 : 0))
        fail($sformatf("%s made %0d mask reads", name, mask_commands - mask_before));
      if (clutter_commands - clutter_before > (row_seed ? 0 : 1))
        fail($sformatf("%s made %0d clutter reads", name, clutter_commands - clutter_before));
    end else begin
      if (mask_commands - mask_before != (needed ? 1 : 0))
        fail($sformatf("%s made %0d mask reads", name, mask_commands - mask_before));
      if (clutter_commands - clutter_before != (row_seed ? 0 : 1))
        fail($sformatf("%s made %0d clutter reads", name, clutter_commands - clutter_before));
    end
    if (write_commands - writes_before != (write_expected ? 1 : 0))
      fail($sformatf("%s made %0d clutter writes", name, write_commands - writes_before));

    // Mask row address of both pages
    if (mask_commands != mask_before && needed && mask_command_seen != mask_address(page, row))
      fail($sformatf("%s mask read at %h expected %h", name, 27'(mask_command_seen), 27'(mask_address(page, row))));

    // Finish of the mask read and of the row
    if (finished_pulses > 0 && finished_cycle < start_cycle)
      fail($sformatf("%s mask_finished before its start", name));
    if (needed && !gave_up && !plan_drain && finished_pulses > 0 && finished_taken != MASK_WORDS)
      fail($sformatf("%s mask_finished after %0d of its words", name, finished_taken));
    if (needed && !marked && plan_mask_words < MASK_WORDS) begin
      if (finished_quiet < STALL_LIMIT - 2 || finished_quiet > STALL_LIMIT + 16)
        fail($sformatf("%s mask read given up %0d cycles after the last transfer", name, finished_quiet));
      if (done_cycle - progress_cycle < STALL_LIMIT)
        fail($sformatf("%s done %0d cycles after the last transfer", name, done_cycle - progress_cycle));
    end
    if (clutter_lost && done_cycle - progress_cycle < STALL_LIMIT)
      fail($sformatf("%s done %0d cycles after the last transfer", name, done_cycle - progress_cycle));
    if (marked && plan_mark != MARK_AT_START) begin
      if (mark_cycle == 0) fail($sformatf("%s finished before its mark", name));
      else if (finished_pulses > 0 && (finished_cycle < mark_cycle || finished_cycle > mark_cycle + 16))
        fail($sformatf("%s mask_finished %0d cycles after the mark", name, finished_cycle - mark_cycle));
    end
    if (marked && done_cycle - start_cycle > 40 * NR + STALL_LIMIT / 4)
      fail($sformatf("%s waited %0d cycles after its mark", name, done_cycle - start_cycle));
    if (plan_mark == MARK_AFTER_READ && mark_cycle == 0)
      fail($sformatf("%s finished before the loss count changed", name));

    // Clutter row written back
    if (write_expected) begin
      if (write_words_left != 0) fail($sformatf("%s done before its write data was issued", name));
      if (write_row != row) fail($sformatf("%s written to row %0d", name, write_row));
      for (int r = 0; r < NR; r++) begin
        if (int'(written[r]) != c_expected[r])
          fail($sformatf("%s c1[%0d] = %0d expected %0d", name, r, written[r], c_expected[r]));
        clutter[row][r] = 16'(c_expected[r]);
      end
    end

    plan_mask_words = MANY;
    plan_clutter_words = MANY;
    plan_mark = MARK_NONE;
    plan_drain = 0;
    plan_release_late = 0;
    plan_release_clutter = 0;
    zbias = default_zbias;
    zclip = default_zclip;
    clutter_shift = 3'd3;
  endtask

  function automatic tbd_pkg::mask_setting_t setting_of(input int page, input bit land, input bit blanking);
    tbd_pkg::mask_setting_t setting;
    setting = '0;
    setting.page = 2'(page + 1);
    setting.land = land;
    setting.blanking = blanking;
    setting.switch_number = 1'($urandom);
    return setting;
  endfunction

  localparam int NONE = -1;

  // Mask rows of every kind: clear, all set, land only, blanking only, random.
  // The cases that follow one row with another use random rows only, so
  // that words taken from the wrong row show in z.
  task automatic fill_mask(input bit random_only = 0);
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < NAZ; a++) begin
        int kind;
        kind = random_only ? 7 : $urandom_range(0, 7);
        for (int w = 0; w < MASK_WORDS; w++)
          case (kind)
            0: mask_memory[m][a][w] = '0;
            1: mask_memory[m][a][w] = '1;
            2: mask_memory[m][a][w] = $urandom & 32'h5555_5555;
            3: mask_memory[m][a][w] = $urandom & 32'hAAAA_AAAA;
            default: mask_memory[m][a][w] = $urandom;
          endcase
      end
  endtask

  // Lets the held words of a given-up read go, with no row running
  task automatic release_held();
    clutter_allowed = MANY;
    mask_allowed = MANY;
    repeat (100) @(negedge clk);
  endtask

  task automatic close_bus(input bit clutter_side, input bit mask_side);
    @(negedge clk);
    read_close = clutter_side;
    mask_read_close = mask_side;
    repeat (3) @(negedge clk);
    read_close = 1'b0;
    mask_read_close = 1'b0;
    clutter_allowed = MANY;
    mask_allowed = MANY;
  endtask

  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    for (int a = 0; a < NAZ; a++)
      for (int r = 0; r < NR; r++)
        case (r % 4)
          0: clutter[a][r] = 16'($urandom_range(16, 40));
          1: clutter[a][r] = 16'($urandom_range(16, 300));
          default: clutter[a][r] = 16'($urandom_range(16, 65535));
        endcase
    fill_mask();
    repeat (3) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

`ifndef LATE_CLUTTER_CASE
    // Setting none and settings with no class enabled issue no mask read
    run_row(3, 0, 1, 0, '0);
    run_row(4, 1, 1, 1, setting_of(NONE, 1, 1));
    run_row(5, 0, 1, 3, setting_of(0, 0, 0));
    run_row(6, 0, 1, 4, setting_of(1, 0, 0));

    // Classes one at a time and together, on both pages, with z low enough
    // for masked cells to show
    for (int n = 0; n < 36; n++) begin
      int row, page;
      row = (n % 9 == 0) ? NAZ - 1 : (n % 9 == 1) ? 0 : $urandom_range(0, NAZ - 1);
      page = n % 2;
      zbias = 16'($urandom_range(0, 200));
      zclip = (n % 5 == 0) ? 16'($urandom) : 16'hFFFF;
      clutter_shift = 3'($urandom);
      mask_stall = (n % 4 == 3) ? 5 : 0;
      clutter_stall = (n % 6 == 5) ? 4 : 0;
      write_stall = (n % 5 == 4) ? 6 : 0;
      run_row(row, n % 7 == 2, 1, n % 5, setting_of(page, (n / 2) % 3 != 1, (n / 2) % 3 != 0));
      if (n % 12 == 11) fill_mask();
    end
    mask_stall = 0;
    clutter_stall = 0;
    write_stall = 0;
    fill_mask(1);

    // From here on a low bias and no clip, so that z shows which clutter and
    // mask words a cell used
    default_zbias = 16'd20;
    default_zclip = 16'hFFFF;
    zbias = default_zbias;
    zclip = default_zclip;

    // A seeding row with masked and unmasked cells writes 0 in the masked
    // ones, and its next visit without a mask seeds them again
    zbias = 16'd40;
    run_row(9, 1, 1, 0, setting_of(1, 1, 1));
    zbias = 16'd40;
    run_row(9, 0, 1, 3, '0);

    // Stored values below CMIN, as a masked cell leaves them, seed the cell
    for (int r = 0; r < NR; r++) if (r % 3 != 2) clutter[10][r] = 16'($urandom_range(0, CMIN - 1));
    zbias = 16'd0;
    run_row(10, 0, 1, 0, setting_of(0, 1, 0));
    for (int r = 0; r < NR; r++) if (r % 5 == 0) clutter[11][r] = 16'd0;
    run_row(11, 0, 1, 4, '0);

    // An invalid row is never started, so nothing moves while its setting,
    // azimuth and loss count change under a normalizer left idle
    begin
      int clutter_before, mask_before, writes_before, pulses;
      clutter_before = clutter_commands;
      mask_before = mask_commands;
      writes_before = write_commands;
      pulses = finished_pulses;
      z_count = 0;
      repeat (600) begin
        @(negedge clk);
        mask_setting = $bits(tbd_pkg::mask_setting_t)'($urandom);
        azimuth = AZ_BITS'($urandom);
        seed = 1'($urandom);
        mask_loss_count = 2'($urandom);
        if (done) fail("done without a row");
      end
      if (clutter_commands != clutter_before || mask_commands != mask_before || write_commands != writes_before
          || z_count != 0 || finished_pulses != pulses)
        fail("bus B, z or mask_finished moved without a row");
      run_row(12, 0, 1, 3, setting_of(0, 1, 1));
    end

    // A dropped good row is drained with no clutter read or write
    plan_drain = 1;
    run_row(13, 1, 0, 0, '0);
    plan_drain = 1;
    run_row(14, 1, 0, 2, setting_of(1, 1, 1));
    run_row(14, 0, 1, 2, setting_of(1, 1, 0));

    // Mask read held part way and given up by the time-out. Cells fed before
    // keep their z, later ones give 0, and the clutter row stays as it was.
    // The held words come in behind the next row's command and are dropped.
    plan_mask_words = 5;
    run_row(15, 0, 1, 0, setting_of(0, 1, 1));
    plan_release_late = 1;
    run_row(16, 0, 1, 0, setting_of(1, 1, 1));

    // The same with no word at all, on a seeding row, and the held words let
    // go while no row runs
    plan_mask_words = 0;
    run_row(NAZ - 1, 1, 1, 0, setting_of(1, 0, 1));
    release_held();
    run_row(NAZ - 1, 1, 1, 0, setting_of(0, 1, 1));

    // Marked by a loss count that differs at start, and by one that changes
    // before the first mask word
    plan_mark = MARK_AT_START;
    plan_mask_words = 0;
    run_row(17, 0, 1, 0, setting_of(0, 1, 1));
    plan_release_late = 1;
    run_row(18, 0, 1, 0, setting_of(0, 1, 1));
    plan_mark = MARK_EARLY;
    plan_mask_words = 0;
    run_row(19, 0, 1, 0, setting_of(1, 1, 0));
    plan_release_late = 1;
    run_row(20, 0, 1, 0, setting_of(1, 0, 1));

    // Marked during the read, once the cells of the words in have been fed
    plan_mark = MARK_AFTER_CELLS;
    plan_mask_words = 9;
    run_row(21, 0, 1, 0, setting_of(0, 1, 1));
    plan_release_late = 1;
    run_row(22, 0, 1, 0, setting_of(0, 1, 1));

    // A loss count that changes after the mask read has returned, or in a
    // row with no mask read, leaves the row alone
    clutter_stall = 30;
    plan_mark = MARK_AFTER_READ;
    run_row(23, 0, 1, 0, setting_of(1, 1, 1));
    clutter_stall = 0;
    plan_mark = MARK_EARLY;
    run_row(24, 0, 1, 0, '0);

    // The close of bus B's update side clears the words owed, so the next
    // row takes its own words as they come
    plan_mask_words = 3;
    run_row(25, 0, 1, 0, setting_of(1, 1, 1));
    close_bus(0, 1);
    run_row(26, 0, 1, 0, setting_of(1, 1, 1));
    plan_mark = MARK_AFTER_CELLS;
    plan_mask_words = 12;
    run_row(27, 0, 1, 0, setting_of(0, 1, 1));
    close_bus(0, 1);
    run_row(28, 0, 1, 0, setting_of(0, 1, 1));

    // Mask words that trickle in, so the feed waits on them cell by cell
    mask_stall = 60;
    run_row(29, 0, 1, 0, setting_of(0, 1, 1));
    run_row(30, 1, 1, 0, setting_of(1, 1, 1));
    mask_stall = 0;

    // Reset in mid-row with mask words owed, then a start in the first cycle
    // after it. The update reset closes bus B's update side too.
    begin
      check_finished();
      z_count = 0;
      z_values_checked = 0;
      mask_allowed = 7;
      @(negedge clk);
      azimuth = AZ_BITS'(2);
      seed = 1'b0;
      update = 1'b1;
      mask_setting = setting_of(0, 1, 1);
      served_page = 0;
      served_row = 2;
      mask_loss_count = loss_count;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      for (int r = 0; r < 60; r++) begin
        x_valid = 1'b1;
        x_data = 16'($urandom);
        x_last = 1'b0;
        do @(posedge clk); while (!x_ready);
        @(negedge clk);
        x_valid = 1'b0;
      end
      reset = 1'b1;
      read_close = 1'b1;
      mask_read_close = 1'b1;
      repeat (3) @(negedge clk);
      read_close = 1'b0;
      mask_read_close = 1'b0;
      write_words_left = 0;
      reset = 1'b0;
      row_cut = 1;
        run_row(2, 0, 1, 0, setting_of(1, 1, 1), 1);
    end
`else
    fill_mask(1);
    default_zbias = 16'd20;
    default_zclip = 16'hFFFF;
    zbias = default_zbias;
    zclip = default_zclip;

    // Clutter read held part way and given up with the mask row in, then its
    // late words let go behind the next row's command
    plan_clutter_words = 40;
    run_row(7, 0, 1, 0, setting_of(0, 1, 1));
    plan_release_clutter = 1;
    run_row(8, 0, 1, 0, setting_of(0, 1, 0));
    run_row(7, 1, 1, 3, setting_of(0, 1, 1));
`endif

    repeat (20) @(negedge clk);
    check_finished();
    $display("tb_normalizer_mask: %0d rows, %0d clutter reads, %0d mask reads, %0d writes, %0d cycles of mask back-pressure",
             rows_started, clutter_commands, mask_commands, write_commands, mask_backpressure);
    if (errors == 0) $display("PASS tb_normalizer_mask");
    else $display("FAIL tb_normalizer_mask %0d errors", errors);
    $finish;
  end

endmodule
