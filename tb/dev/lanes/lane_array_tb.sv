// Developer testbench of the lane array against a plain 81-candidate loop
`timescale 1ns / 1ps

module lane_array_tb #(
  parameter int RANGE_BITS = 5,
  parameter int ROWS = 8,
  parameter int SEED = 1,
  parameter int READY_PERCENT = 70,
  parameter int STALL_ROW = -1,
  parameter int STALE_ROW = -1
);

  localparam int NR = 1 << RANGE_BITS;
  localparam int NP = NR / 2;

  // Hypothesis table as written in the specification
  function automatic int range_displacement(input int i);
    return 2 * i - 3;
  endfunction

  function automatic int cross_step(input int j, input int p);
    int limit;
    limit = (j == 0 || j == 3) ? 261 : 87;
    if (p >= limit) return 0;
    return (j < 2) ? -1 : 1;
  endfunction

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.5 clk = !clk;

  logic [7:0]            alpha = '0;
  logic                  row_start = 1'b0, window_shift = 1'b0;
  logic [4:0]            window_valid = '0;
  logic                  row_busy, row_done, row_error;
  logic                  z_valid = 1'b0, z_last = 1'b0;
  logic [15:0]           z_data = '0;
  logic                  load_valid = 1'b0, load_ready, load_taken;
  logic [31:0]           load_data = '0;
  logic                  score_valid, score_ready = 1'b1;
  logic [31:0]           score_data;
  logic                  pointer_valid, pointer_ready = 1'b1;
  logic [31:0]           pointer_data;
  logic                  best_valid;
  logic [RANGE_BITS-1:0] best_range;
  logic [15:0]           best_score;
  logic [3:0]            best_hypothesis;
  logic [7:0]            best_pointer;

  // A netlist has its grid size fixed when it is written
`ifdef NETLIST
  lane_array dut (
`else
  lane_array #(.RANGE_BITS(RANGE_BITS)) dut (
`endif
    .clk, .reset, .alpha,
    .row_start, .window_shift, .window_valid, .row_busy, .row_done, .row_error,
    .z_valid, .z_data, .z_last,
    .load_valid, .load_ready, .load_data, .load_close(1'b0), .load_taken,
    .score_valid, .score_ready, .score_data,
    .pointer_valid, .pointer_ready, .pointer_data,
    .best_valid, .best_range, .best_score, .best_hypothesis, .best_pointer);

  // Window as the lanes should see it, position 5 being the load target
  int window [6][16][NR];
  bit loaded [6];
  int z_next [NR];
  int z_row [NR];
  int seed = SEED;
  int errors = 0;

  function automatic int pick_score();
    int choice;
    choice = $unsigned($random(seed)) % 8;
    case (choice)
      0: return 0;
      1: return 65535;
      2: return 1000;
      3: return 1001;
      4: return $unsigned($random(seed)) % 4;
      default: return $unsigned($random(seed)) % 65536;
    endcase
  endfunction

  task automatic shift_model();
    for (int h = 0; h < 16; h++)
      for (int r = 0; r < NR; r++) begin
        int keep;
        keep = window[0][h][r];
        for (int w = 0; w < 5; w++) window[w][h][r] = window[w + 1][h][r];
        window[5][h][r] = keep;
      end
    for (int w = 0; w < 5; w++) loaded[w] = loaded[w + 1];
    loaded[5] = 1'b0;
  endtask

  // Expected outputs of one row
  int expect_score [NP * 16];
  int expect_pointer [NP * 8];
  int expect_best_score [NR];
  int expect_best_hypothesis [NR];
  int expect_best_pointer [NR];
  int score_seen, pointer_seen, best_seen;
  bit expect_error;

  task automatic compute_row(input logic [4:0] valid, input int alpha_value);
    int s [16][NR];
    int b [16][NR];
    for (int r = 0; r < NR; r++)
      for (int h = 0; h < 16; h++) begin
        int i, j, p, da, best, best_k;
        i = h / 4;
        j = h % 4;
        p = r / 2;
        da = cross_step(j, p);
        best = -1;
        best_k = 0;
        for (int k = 0; k < 81; k++) begin
          int di, dj, e, f, ii, jj, d, rr;
          di = k / 27 - 1;
          dj = (k / 9) % 3 - 1;
          e = (k / 3) % 3 - 1;
          f = k % 3 - 1;
          ii = i + di;
          jj = j + dj;
          d = e - da;
          rr = r - range_displacement(i) + f;
          if (ii >= 0 && ii <= 3 && jj >= 0 && jj <= 3 && rr >= 0 && rr < NR &&
              valid[d + 2] && loaded[d + 2])
            if (window[d + 2][4 * ii + jj][rr] > best) begin
              best = window[d + 2][4 * ii + jj][rr];
              best_k = k;
            end
        end
        if (best < 0) begin
          s[h][r] = (alpha_value * 0 >> 8) + z_row[r];
          b[h][r] = 0;
        end else begin
          s[h][r] = ((alpha_value * best) >> 8) + z_row[r];
          b[h][r] = 128 + best_k;
        end
        if (s[h][r] > 65535) s[h][r] = 65535;
      end

    for (int p = 0; p < NP; p++)
      for (int h = 0; h < 16; h++) begin
        expect_score[16 * p + h] = (s[h][2 * p + 1] << 16) | s[h][2 * p];
        if (h % 2 == 0)
          expect_pointer[8 * p + h / 2] = (b[h + 1][2 * p + 1] << 24) | (b[h + 1][2 * p] << 16) |
                                          (b[h][2 * p + 1] << 8) | b[h][2 * p];
      end
    for (int r = 0; r < NR; r++) begin
      expect_best_score[r] = s[0][r];
      expect_best_hypothesis[r] = 0;
      expect_best_pointer[r] = b[0][r];
      for (int h = 1; h < 16; h++)
        if (s[h][r] > expect_best_score[r]) begin
          expect_best_score[r] = s[h][r];
          expect_best_hypothesis[r] = h;
          expect_best_pointer[r] = b[h][r];
        end
    end
    score_seen = 0;
    pointer_seen = 0;
    best_seen = 0;
  endtask

  // Output monitors
  bit checking = 1'b0;
  bit lossy = 1'b0;

  always @(posedge clk) begin
    if (score_valid && score_ready) begin
      if (!checking || score_seen >= NP * 16) begin
        $display("FAIL: unexpected score word %h", score_data);
        errors++;
      end else if (!lossy && score_data !== 32'(expect_score[score_seen])) begin
        $display("FAIL: score word %0d (pair %0d, hypothesis %0d) is %h, expected %h",
                 score_seen, score_seen / 16, score_seen % 16, score_data, 32'(expect_score[score_seen]));
        errors++;
      end
      score_seen++;
    end
    if (pointer_valid && pointer_ready) begin
      if (!checking || pointer_seen >= NP * 8) begin
        $display("FAIL: unexpected pointer word %h", pointer_data);
        errors++;
      end else if (!lossy && pointer_data !== 32'(expect_pointer[pointer_seen])) begin
        $display("FAIL: pointer word %0d (pair %0d, hypotheses %0d and %0d) is %h, expected %h",
                 pointer_seen, pointer_seen / 8, 2 * (pointer_seen % 8), 2 * (pointer_seen % 8) + 1,
                 pointer_data, 32'(expect_pointer[pointer_seen]));
        errors++;
      end
      pointer_seen++;
    end
    if (best_valid) begin
      if (!checking || best_seen >= NR) begin
        $display("FAIL: unexpected best cell %0d", best_range);
        errors++;
      end else if (best_range !== RANGE_BITS'(best_seen) || best_score !== 16'(expect_best_score[best_seen]) ||
                   best_hypothesis !== 4'(expect_best_hypothesis[best_seen]) ||
                   best_pointer !== 8'(expect_best_pointer[best_seen])) begin
        $display("FAIL: best cell %0d: range %0d score %0d hypothesis %0d pointer %h, expected score %0d hypothesis %0d pointer %h",
                 best_seen, best_range, best_score, best_hypothesis, best_pointer,
                 expect_best_score[best_seen], expect_best_hypothesis[best_seen], expect_best_pointer[best_seen]);
        errors++;
      end
      best_seen++;
    end
  end

  // Words taken by the window, which follows the array's own load slice
  int load_words_taken = 0;
  always @(posedge clk) if (load_taken) load_words_taken++;

  // Stimulus
  task automatic load_target(input bit partial);
    int words;
    int taken_before = load_words_taken;
    for (int h = 0; h < 16; h++)
      for (int r = 0; r < NR; r++) window[5][h][r] = pick_score();
    words = partial ? 8 * NR / 2 : 8 * NR;
    for (int w = 0; w < words; w++) begin
      int p, h;
      p = w / 16;
      h = w % 16;
      @(negedge clk);
      while ($unsigned($random(seed)) % 4 == 0) begin
        load_valid = 1'b0;
        @(negedge clk);
      end
      load_valid = 1'b1;
      load_data = {16'(window[5][h][2 * p + 1]), 16'(window[5][h][2 * p])};
      do @(posedge clk); while (!load_ready);
    end
    @(negedge clk);
    load_valid = 1'b0;
    while (load_words_taken - taken_before < words) @(negedge clk);
    loaded[5] = !partial;
  endtask

  task automatic send_z();
    for (int r = 0; r < NR; r++) z_next[r] = ($unsigned($random(seed)) % 4 == 0) ? 65535 - $unsigned($random(seed)) % 64
                                           : $unsigned($random(seed)) % 4096;
    for (int r = 0; r < NR; r++) begin
      @(negedge clk);
      while ($unsigned($random(seed)) % 3 == 0) begin
        z_valid = 1'b0;
        z_last = 1'b0;
        @(negedge clk);
      end
      z_valid = 1'b1;
      z_data = 16'(z_next[r]);
      z_last = (r == NR - 1);
    end
    @(negedge clk);
    z_valid = 1'b0;
    z_last = 1'b0;
  endtask

  task automatic pulse_shift();
    @(negedge clk);
    window_shift = 1'b1;
    shift_model();
    @(negedge clk);
    window_shift = 1'b0;
  endtask

  // Start a row, with a shift in the same cycle when asked
  task automatic start_row(input bit with_shift, input int row);
    logic [4:0] valid;
    int alpha_value;
    @(negedge clk);
    valid = ($unsigned($random(seed)) % 3 == 0) ? 5'b11111 : 5'($random(seed));
    case ($unsigned($random(seed)) % 4)
      0: alpha_value = 255;
      1: alpha_value = 224;
      default: alpha_value = $unsigned($random(seed)) % 256;
    endcase
    if (with_shift) begin
      window_shift = 1'b1;
      shift_model();
    end
    for (int r = 0; r < NR; r++) z_row[r] = z_next[r];
    row_start = 1'b1;
    window_valid = valid;
    alpha = 8'(alpha_value);
    compute_row(valid, alpha_value);
    expect_error = 1'b0;
    for (int w = 0; w < 5; w++) if (valid[w] && !loaded[w]) expect_error = 1'b1;
    lossy = (row == STALL_ROW);
    checking = 1'b1;
    $display("row %0d: window valid %b, loaded %b%b%b%b%b, alpha %0d, shift with start %0d",
             row, valid, loaded[4], loaded[3], loaded[2], loaded[1], loaded[0], alpha_value, with_shift);
    @(negedge clk);
    row_start = 1'b0;
    window_shift = 1'b0;
  endtask

  task automatic finish_row(input int row);
    int waited;
    waited = 0;
    while (!row_done) begin
      @(posedge clk);
      waited++;
      if (waited > NP * 72 + 2000 + ((row == STALL_ROW) ? 4000 : 0)) begin
        $display("FAIL: row %0d did not finish", row);
        errors++;
        $finish;
      end
    end
    if (row == STALL_ROW) expect_error = 1'b1;
    if (row_error !== expect_error) begin
      $display("FAIL: row %0d row_error %b, expected %b", row, row_error, expect_error);
      errors++;
    end
    if (row != STALL_ROW && (score_seen != NP * 16 || pointer_seen != NP * 8))
      begin
        $display("FAIL: row %0d gave %0d score and %0d pointer words", row, score_seen, pointer_seen);
        errors++;
      end
    if (best_seen != NR) begin
      $display("FAIL: row %0d gave %0d best cells", row, best_seen);
      errors++;
    end
    checking = 1'b0;
  endtask

  // Output readiness
  bit stalled = 1'b0;
  always @(negedge clk) begin
    score_ready <= !stalled && ($unsigned($random(seed)) % 100 < READY_PERCENT);
    pointer_ready <= !stalled && ($unsigned($random(seed)) % 100 < READY_PERCENT);
  end

  initial begin
    int mode;
    for (int w = 0; w < 6; w++) loaded[w] = 1'b0;
    repeat (5) @(negedge clk);
    reset = 1'b0;

    // Fill the five window rows with idle shifts
    for (int w = 0; w < 5; w++) begin
      load_target(1'b0);
      pulse_shift();
    end
    load_target(1'b0);
    send_z();
    start_row(1'b1, 0);

    for (int row = 0; row < ROWS; row++) begin
      mode = $unsigned($random(seed)) % 3;
      fork
        begin
          if (row + 1 == STALE_ROW) load_target(1'b1);
          else load_target(1'b0);
          if (mode == 0) pulse_shift();
        end
        send_z();
        begin
          if (row == STALL_ROW) begin
            stalled = 1'b1;
            repeat (NP * 72) @(negedge clk);
            stalled = 1'b0;
          end
        end
      join
      finish_row(row);
      if (row + 1 < ROWS) begin
        if (mode == 1) begin
          pulse_shift();
          repeat ($unsigned($random(seed)) % 4) @(negedge clk);
        end
        start_row(mode == 2, row + 1);
      end
    end

    if (errors == 0) $display("PASS: %0d rows at RANGE_BITS %0d, seed %0d", ROWS, RANGE_BITS, SEED);
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
