// lane_array against the model's lane vectors and our own recursion
//
// Each vector file gives one row: the five window rows, z, alpha and the
// validity bits, and the model's scores, backpointers and best cells. The
// five rows are loaded and shifted in for every file, so files need not be
// consecutive. The recursion below is written from the specification and
// checks the vectors themselves.
`timescale 1ns/1ps
module lane_array_tb #(
  parameter int RANGE_BITS = 8
);

  localparam int NR = 1 << RANGE_BITS;
  localparam int NP = NR / 2;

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

  always #4.5 clk = ~clk;

  logic [7:0]            alpha = '0;
  logic                  row_start = 1'b0, window_shift = 1'b0;
  logic [4:0]            window_valid = '0;
  logic                  row_busy, row_done, row_error;
  logic                  z_valid = 1'b0, z_last = 1'b0;
  logic [15:0]           z_data = '0;
  logic                  load_valid = 1'b0, load_ready;
  logic [31:0]           load_data = '0;
  logic                  load_close = 1'b0, load_taken;
  logic                  score_valid, score_ready = 1'b0;
  logic [31:0]           score_data;
  logic                  pointer_valid, pointer_ready = 1'b0;
  logic [31:0]           pointer_data;
  logic                  best_valid;
  logic [RANGE_BITS-1:0] best_range;
  logic [15:0]           best_score;
  logic [3:0]            best_hypothesis;
  logic [7:0]            best_pointer;

  lane_array #(.RANGE_BITS(RANGE_BITS)) dut (.*);

  // Words taken by the window, which follows the array's own load slice
  int load_words_taken = 0;
  always @(posedge clk) if (load_taken) load_words_taken++;

  // Vector file contents
  logic [31:0] window [5][NP * 16];
  logic [15:0] z [NR];
  logic [31:0] score [NP * 16];
  logic [31:0] pointer [NP * 8];
  logic [15:0] smax [NR];
  logic [3:0]  best_h [NR];
  logic [7:0]  best_b [NR];
  int          file_alpha;
  int          file_bits;
  int          file_range_bits;
  bit          file_ok;

  // Header lines are "name value", data blocks "label ... count" then words
  task automatic read_vector(input string path);
    int            fd;
    string         line, key;
    int            value, d, valid, count, r, h;
    logic [31:0]   values [];
    file_ok = 1'b1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      file_ok = 1'b0;
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s", key) != 1) continue;
      case (key)
        "range_bits": void'($sscanf(line, "%s %d", key, file_range_bits));
        "alpha": void'($sscanf(line, "%s %d", key, file_alpha));
        "window_valid": void'($sscanf(line, "%s %d", key, file_bits));
        "az_bits", "visit", "rotation", "azimuth": ;
        "z": begin
          for (int i = 0; i < NR; i++) if ($fscanf(fd, "%h", value) != 1) file_ok = 1'b0; else z[i] = 16'(value);
        end
        "window": begin
          if ($sscanf(line, "%s %d %d %d", key, d, valid, count) != 4 || count != NP * 16) file_ok = 1'b0;
          for (int i = 0; i < NP * 16; i++) if ($fscanf(fd, "%h", window[d + 2][i]) != 1) file_ok = 1'b0;
        end
        "score": for (int i = 0; i < NP * 16; i++) if ($fscanf(fd, "%h", score[i]) != 1) file_ok = 1'b0;
        "pointer": for (int i = 0; i < NP * 8; i++) if ($fscanf(fd, "%h", pointer[i]) != 1) file_ok = 1'b0;
        "best": begin
          for (int i = 0; i < NR; i++) begin
            if ($fscanf(fd, "%d %h %d %h", r, value, h, d) != 4 || r != i) file_ok = 1'b0;
            smax[i] = 16'(value);
            best_h[i] = 4'(h);
            best_b[i] = 8'(d);
          end
        end
        "end": ;
        default: file_ok = 1'b0;
      endcase
    end
    $fclose(fd);
    if (file_range_bits != RANGE_BITS) file_ok = 1'b0;
  endtask

  // Recursion from the specification
  function automatic int azimuth_step(input int j, input int pair);
    int limit;
    limit = (j == 0 || j == 3) ? 261 : 87;
    if (pair >= limit) return 0;
    return (j < 2) ? -1 : 1;
  endfunction

  function automatic int range_step(input int i);
    case (i)
      0: return -3;
      1: return -1;
      2: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic logic [15:0] previous(input int d, input int h, input int r);
    logic [31:0] word;
    word = window[d + 2][(r >> 1) * 16 + h];
    return (r & 1) ? word[31:16] : word[15:0];
  endfunction

  int reference_errors;

  task automatic reference_check();
    logic [15:0] s [16];
    logic [7:0]  b [16];
    logic [15:0] best_value;
    int          best_index;
    int          m, k_best, i2, j2, d, r2, value, sum;
    bit          found;
    logic [31:0] word;
    reference_errors = 0;
    for (int r = 0; r < NR; r++) begin
      for (int h = 0; h < 16; h++) begin
        found = 1'b0;
        m = 0;
        k_best = 0;
        for (int k = 0; k < 81; k++) begin
          i2 = h / 4 + k / 27 - 1;
          j2 = h % 4 + (k / 9) % 3 - 1;
          d = (k / 3) % 3 - 1 - azimuth_step(h % 4, r >> 1);
          r2 = r - range_step(h / 4) + k % 3 - 1;
          if (i2 < 0 || i2 > 3 || j2 < 0 || j2 > 3 || r2 < 0 || r2 >= NR || !file_bits[d + 2]) continue;
          value = previous(d, 4 * i2 + j2, r2);
          if (!found || value > m) begin
            m = value;
            k_best = k;
          end
          found = 1'b1;
        end
        sum = ((file_alpha * m) >> 8) + z[r];
        s[h] = (sum > 65535) ? 16'hFFFF : 16'(sum);
        b[h] = found ? 8'(8'h80 | k_best) : 8'h00;
        word = score[(r >> 1) * 16 + h];
        if (((r & 1) ? word[31:16] : word[15:0]) !== s[h]) reference_errors++;
        word = pointer[(r >> 1) * 8 + h / 2];
        if (word[8 * (2 * (h & 1) + (r & 1)) +: 8] !== b[h]) reference_errors++;
      end
      best_value = s[0];
      best_index = 0;
      for (int h = 1; h < 16; h++)
        if (s[h] > best_value) begin
          best_value = s[h];
          best_index = h;
        end
      if (smax[r] !== best_value || best_h[r] !== 4'(best_index) || best_b[r] !== b[best_index]) reference_errors++;
    end
  endtask

  // Output collection
  logic [31:0] got_score [$];
  logic [31:0] got_pointer [$];
  logic [43:0] got_best [$];
  int          ready_percent = 80;

  always @(posedge clk) begin
    if (score_valid && score_ready) got_score.push_back(score_data);
    if (pointer_valid && pointer_ready) got_pointer.push_back(pointer_data);
    if (best_valid) got_best.push_back({best_hypothesis, best_pointer, best_score, 16'(best_range)});
    score_ready <= ($urandom_range(99) < ready_percent);
    pointer_ready <= ($urandom_range(99) < ready_percent);
  end

  // Drivers change inputs on falling edges and read ready there, where it
  // is stable, so the transfer happens on the next rising edge
  task automatic load_row(input int d);
    int taken_before = load_words_taken;
    for (int i = 0; i < NP * 16; i++) begin
      @(negedge clk);
      load_valid = 1'b1;
      load_data = window[d + 2][i];
      while (!load_ready) @(negedge clk);
    end
    @(negedge clk);
    load_valid = 1'b0;
    while (load_words_taken - taken_before < NP * 16) @(negedge clk);
    window_shift = 1'b1;
    @(negedge clk);
    window_shift = 1'b0;
  endtask

  task automatic run_row(output int cycles, output bit error_seen);
    for (int r = 0; r < NR; r++) begin
      @(negedge clk);
      z_valid = 1'b1;
      z_data = z[r];
      z_last = (r == NR - 1);
    end
    @(negedge clk);
    z_valid = 1'b0;
    z_last = 1'b0;
    while (row_busy) @(negedge clk);
    alpha = 8'(file_alpha);
    window_valid = 5'(file_bits);
    row_start = 1'b1;
    @(negedge clk);
    row_start = 1'b0;
    cycles = 0;
    error_seen = 1'b0;
    do begin
      @(negedge clk);
      cycles++;
      if (row_error) error_seen = 1'b1;
    end while (!row_done && cycles < 200000);
    repeat (4) @(negedge clk);
    if (row_error) error_seen = 1'b1;
  endtask

  // Sequence
  string index_file, folder, name, broken;
  int    rows_wanted = 24;
  string names [$];
  int    visits [$];
  int    cycles;
  bit    error_seen;
  int    score_errors, pointer_errors, best_errors, visit, fd, stride;
  logic [43:0] best_word;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=<folder>");
    void'($value$plusargs("rows=%d", rows_wanted));
    if (!$value$plusargs("break=%s", broken)) broken = "";
    fd = $fopen({folder, "/index.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/index.txt", folder);
    while ($fscanf(fd, "%s %d", name, visit) == 2) begin
      names.push_back(name);
      visits.push_back(visit);
    end
    $fclose(fd);
    check(names.size() > 0, "lane vector files present");
    stride = (names.size() > rows_wanted) ? names.size() / rows_wanted : 1;

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    for (int f = 0; f < names.size(); f += stride) begin
      read_vector({folder, "/", names[f]});
      check(file_ok, {"vector file readable: ", names[f]});
      if (!file_ok) continue;

      // A planted fault in the testbench's copy of z must be caught
      if (broken == "z") z[NR / 2] = z[NR / 2] + 16'd1;

      reference_check();
      check(reference_errors == 0, $sformatf("%s: model vectors agree with the recursion (%0d differences)",
                                             names[f], reference_errors));

      for (int d = -2; d <= 2; d++) load_row(d);
      got_score.delete();
      got_pointer.delete();
      got_best.delete();
      run_row(cycles, error_seen);

      score_errors = (got_score.size() != NP * 16) ? 1 : 0;
      for (int i = 0; i < got_score.size() && i < NP * 16; i++) if (got_score[i] !== score[i]) score_errors++;
      pointer_errors = (got_pointer.size() != NP * 8) ? 1 : 0;
      for (int i = 0; i < got_pointer.size() && i < NP * 8; i++) if (got_pointer[i] !== pointer[i]) pointer_errors++;
      best_errors = (got_best.size() != NR) ? 1 : 0;
      for (int i = 0; i < got_best.size() && i < NR; i++) begin
        best_word = got_best[i];
        if (best_word[15:0] !== 16'(i) || best_word[31:16] !== smax[i] || best_word[43:40] !== best_h[i]
            || best_word[39:32] !== best_b[i])
          best_errors++;
      end
      check(score_errors == 0, $sformatf("%s: %0d of %0d score words differ", names[f], score_errors, NP * 16));
      check(pointer_errors == 0, $sformatf("%s: %0d of %0d pointer words differ", names[f], pointer_errors, NP * 8));
      check(best_errors == 0, $sformatf("%s: %0d of %0d best cells differ", names[f], best_errors, NR));
      check(!error_seen, $sformatf("%s: row_error stays low", names[f]));
      $display("%s visit %0d window %05b: %0d cycles", names[f], visits[f], file_bits[4:0], cycles);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane array test failed");
    $finish;
  end

endmodule
