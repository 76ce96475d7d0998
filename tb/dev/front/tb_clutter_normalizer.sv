// Clutter normalizer against the clutter and z formulas
`timescale 1ns/1ps
module tb_clutter_normalizer;

  localparam int AZ_BITS = 5;
  localparam int RANGE_BITS = 8;
  localparam int NR = 1 << RANGE_BITS;
  localparam int NAZ = 1 << AZ_BITS;
  localparam longint CLUTTER_BASE = 3 * NAZ * NR * 16;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.5 clk = !clk;

  logic               start = 1'b0, seed = 1'b0, update = 1'b0, done;
  logic [AZ_BITS-1:0] azimuth = '0;
  logic [15:0]        zbias = 16'd384, zclip = 16'd2048;
  logic [2:0]         clutter_shift = 3'd3;
  logic               x_valid = 1'b0, x_ready, x_last = 1'b0;
  logic [15:0]        x_data = '0;
  logic               read_command_valid, read_command_ready, read_valid, read_ready;
  logic [26:0]        read_command_address, write_command_address;
  logic [14:0]        read_command_words, write_command_words;
  logic [31:0]        read_data, write_data;
  logic               write_command_valid, write_command_ready, write_valid, write_ready;
  logic               z_valid, z_last;
  logic               read_close = 1'b0;
  logic [15:0]        z_data;

  // No mask here, so every row takes setting none
  tbd_pkg::mask_setting_t mask_setting = '0;
  logic [1:0]         mask_loss_count = '0, loss_count = '0;
  logic               mask_finished, mask_command_valid, mask_read_ready;
  logic               mask_command_ready = 1'b0, mask_read_valid = 1'b0, mask_read_close = 1'b0;
  logic [26:0]        mask_command_address;
  logic [14:0]        mask_command_words;
  logic [31:0]        mask_read_data = '0;

  clutter_normalizer #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) dut (.*);

  int errors = 0;

  function automatic int clutter_min(input int value);
    return (value < 16) ? 16 : value;
  endfunction

  // Reference, written from the formulas
  function automatic int z_of(input int x, input int c0, input int bias, input int clip);
    longint q;
    int z;
    q = (longint'(x) * 256) / clutter_min(c0);
    if (q > 65535) q = 65535;
    z = int'(q) - bias;
    if (z < 0) z = 0;
    if (z > clip) z = clip;
    return z;
  endfunction

  function automatic int c1_of(input int x, input int c0, input int shift);
    int difference, updated;
    difference = x - c0;
    updated = c0 + (difference >>> shift);
    if (updated < 16) updated = 16;
    if (updated > 65535) updated = 65535;
    return updated;
  endfunction

  // SDRAM B clutter rows, one 16-bit value per cell
  logic [15:0] clutter [NAZ][NR];
  int read_commands = 0, write_commands = 0;
  int read_stall = 0, write_stall = 0;

  // Transfers that stop for good, as when bus B is reset in mid-row
  int read_words_delivered_limit = 1 << 30;
  bit write_stopped = 0;

  // Read client
  int read_words_left = 0;
  int read_row = 0;
  int read_word = 0;
  logic read_command_chance, write_command_chance;
  always @(negedge clk) begin
    read_command_chance <= $urandom_range(0, 3) == 0;
    write_command_chance <= $urandom_range(0, 2) == 0;
  end
  assign read_command_ready = read_command_chance && read_words_left == 0;

  always @(posedge clk) begin
    if (read_command_valid && read_command_ready) begin
      read_commands++;
      if (read_command_words != 15'(NR / 2)) begin
        errors++;
        $display("FAIL %0t read of %0d words", $time, read_command_words);
      end
      if ((longint'(read_command_address) - CLUTTER_BASE) % (NR * 2) != 0 || read_command_address < CLUTTER_BASE) begin
        errors++;
        $display("FAIL %0t read address %h", $time, read_command_address);
      end
      read_row = int'((longint'(read_command_address) - CLUTTER_BASE) / (NR * 2));
      read_word = 0;
      read_words_left = NR / 2;
    end
    if (read_valid && read_ready) begin
      read_word++;
      read_words_left--;
    end
  end

  always @(negedge clk) begin
    read_valid <= read_words_left > 0 && read_word < read_words_delivered_limit && $urandom_range(0, read_stall) == 0;
    read_data <= {clutter[read_row % NAZ][(2 * read_word + 1) % NR], clutter[read_row % NAZ][(2 * read_word) % NR]};
  end

  // Write client
  int write_words_left = 0;
  int write_row = 0;
  int write_word = 0;
  logic [15:0] written [NR];
  assign write_command_ready = write_command_chance && write_words_left == 0;
  always @(negedge clk) write_ready <= !write_stopped && $urandom_range(0, write_stall) == 0;

  always @(posedge clk) begin
    if (write_command_valid && write_command_ready) begin
      write_commands++;
      if (write_command_words != 15'(NR / 2)) begin
        errors++;
        $display("FAIL %0t write of %0d words", $time, write_command_words);
      end
      write_row = int'((longint'(write_command_address) - CLUTTER_BASE) / (NR * 2));
      write_word = 0;
      write_words_left = NR / 2;
    end
    if (write_valid && write_ready) begin
      if (write_words_left == 0) begin
        errors++;
        $display("FAIL %0t write data without a command", $time);
      end else begin
        written[2 * write_word] = write_data[15:0];
        written[2 * write_word + 1] = write_data[31:16];
        write_word++;
        write_words_left--;
      end
    end
  end

  // One row through the normalizer
  int z_expected [NR];
  int c_expected [NR];
  int z_count;

  bit check_z = 1;
  always @(posedge clk)
    if (reset) z_count = 0;
    else if (z_valid && check_z) begin
      if (z_count >= NR) begin
        errors++;
        $display("FAIL %0t extra z", $time);
      end else begin
        if (int'(z_data) != z_expected[z_count]) begin
          errors++;
          if (errors < 20) $display("FAIL %0t z[%0d] = %0d expected %0d", $time, z_count, z_data, z_expected[z_count]);
        end
        if (z_last !== (z_count == NR - 1)) begin
          errors++;
          $display("FAIL %0t z_last at %0d", $time, z_count);
        end
      end
      z_count++;
    end

  task automatic run_row(input int row, input bit row_seed, input bit row_update, input int x_mode,
                         input int words_delivered = 1 << 30, input bit write_stops = 0,
                         input bit at_once = 0, input bit late_words = 0);
    int x_values [NR];
    int reads_before, writes_before;
    int cycles;
    for (int r = 0; r < NR; r++) begin
      case (x_mode)
        0: x_values[r] = $urandom_range(0, 65535);
        1: x_values[r] = $urandom_range(0, 40);
        2: x_values[r] = (r % 3 == 0) ? 65535 : $urandom_range(0, 300);
        3: x_values[r] = int'(clutter[row][r]) + $urandom_range(0, 64) - 32;
        default: x_values[r] = clutter_min(int'(clutter[row][r])) * 256 + $urandom_range(0, 2) - 1;
      endcase
      if (x_values[r] < 0) x_values[r] = 0;
      if (x_values[r] > 65535) x_values[r] = 65535;
    end
    for (int r = 0; r < NR; r++) begin
      int c0;
      // A stored value below the minimum counts as missing
      c0 = (row_seed || r / 2 >= words_delivered || clutter[row][r] < 16) ? clutter_min(x_values[r])
                                                                          : int'(clutter[row][r]);
      z_expected[r] = z_of(x_values[r], c0, int'(zbias), int'(zclip));
      c_expected[r] = c1_of(x_values[r], c0, int'(clutter_shift));
    end
    z_count = 0;
    reads_before = read_commands;
    writes_before = write_commands;
    read_words_delivered_limit = words_delivered;
    write_stopped = write_stops;

    if (!at_once) @(negedge clk);
    azimuth = AZ_BITS'(row);
    seed = row_seed;
    update = row_update;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    seed = 1'($urandom);
    update = 1'($urandom);

    // The feeder is stopped when the row ends or the limit passes, so a
    // normalizer that never takes its x cannot hang the testbench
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
    join_none
    cycles = 0;
    while (!done && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    disable fork;
    x_valid = 1'b0;
    if (!done) begin
      errors++;
      $display("FAIL %0t row %0d never done", $time, row);
    end

    // Whatever the lost transfer left behind is dropped with a close, as a
    // bus reset would, or else delivered late while the next row waits
    if (read_words_left != 0 && !late_words) begin
      read_words_left = 0;
      read_close = 1'b1;
      repeat (2) @(negedge clk);
      read_close = 1'b0;
    end
    read_words_delivered_limit = 1 << 30;
    if (write_stops) begin
      write_words_left = 0;
      write_stopped = 0;
    end

    if (z_count != NR) begin
      errors++;
      $display("FAIL row %0d sent %0d z", row, z_count);
    end
    if (read_commands - reads_before != (row_seed ? 0 : 1)) begin
      errors++;
      $display("FAIL row %0d made %0d reads", row, read_commands - reads_before);
    end
    if (write_commands - writes_before != ((row_update && words_delivered >= NR / 2) ? 1 : 0)) begin
      errors++;
      $display("FAIL row %0d made %0d writes", row, write_commands - writes_before);
    end
    if (row_update && words_delivered >= NR / 2 && !write_stops) begin
      if (write_words_left != 0) begin
        errors++;
        $display("FAIL row %0d done before its write data was issued", row);
      end
      if (write_row != row) begin
        errors++;
        $display("FAIL row %0d written to row %0d", row, write_row);
      end
      for (int r = 0; r < NR; r++) begin
        if (int'(written[r]) != c_expected[r]) begin
          errors++;
          if (errors < 40) $display("FAIL row %0d c1[%0d] = %0d expected %0d", row, r, written[r], c_expected[r]);
        end
        clutter[row][r] = 16'(c_expected[r]);
      end
    end
  endtask

  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    for (int a = 0; a < NAZ; a++)
      for (int r = 0; r < NR; r++)
        case (r % 4)
          0: clutter[a][r] = 16'($urandom_range(0, 20));
          1: clutter[a][r] = 16'($urandom_range(16, 300));
          default: clutter[a][r] = 16'($urandom);
        endcase
    repeat (3) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    for (int n = 0; n < 48; n++) begin
      read_stall = (n % 4 == 3) ? 6 : 0;
      write_stall = (n % 5 == 4) ? 6 : 0;
      case (n % 6)
        0: begin zbias = 16'd384; zclip = 16'd2048; clutter_shift = 3'd3; end
        1: begin zbias = 16'd0; zclip = 16'hFFFF; clutter_shift = 3'd0; end
        2: begin zbias = 16'hFFFF; zclip = 16'd0; clutter_shift = 3'd7; end
        default: begin zbias = 16'($urandom_range(0, 1000)); zclip = 16'($urandom); clutter_shift = 3'($urandom); end
      endcase
      run_row($urandom_range(0, NAZ - 1), n % 5 == 1, n % 3 != 2, n % 5);
    end

    // Reset in mid-row, then a start in the first cycle after it
    begin
      int row;
      row = 9;
      check_z = 0;
      @(negedge clk);
      azimuth = AZ_BITS'(row);
      seed = 1'b0;
      update = 1'b1;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      for (int r = 0; r < 100; r++) begin
        x_valid = 1'b1;
        x_data = 16'($urandom);
        x_last = 1'b0;
        do @(posedge clk); while (!x_ready);
        @(negedge clk);
        x_valid = 1'b0;
      end
      reset = 1'b1;
      repeat (3) @(negedge clk);
      read_words_left = 0;
      write_words_left = 0;
      check_z = 1;
      reset = 1'b0;
      run_row(row, 0, 1, 0, 1 << 30, 0, 1);
    end

    // A read that stops after 100 words, then a write that is never taken,
    // each finished by the time-out
    zbias = 16'd384;
    zclip = 16'd2048;
    clutter_shift = 3'd3;
    run_row(5, 0, 1, 0, 100, 0);
    run_row(6, 0, 1, 0, 1 << 30, 1);
    run_row(6, 0, 1, 3);

    // A read given up without a close, whose late words arrive while the
    // next row reads. They must be dropped and not taken as its own.
    run_row(7, 0, 1, 0, 100, 0, 0, 1);
    run_row(8, 0, 1, 3);
    run_row(7, 0, 1, 3);

    $display("tb_clutter_normalizer: %0d reads, %0d writes", read_commands, write_commands);
    if (errors == 0) $display("PASS tb_clutter_normalizer");
    else $display("FAIL tb_clutter_normalizer %0d errors", errors);
    $finish;
  end

endmodule
