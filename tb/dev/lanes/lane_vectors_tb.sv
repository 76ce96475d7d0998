// Lane array against the row vectors written by tbd_model lanes
`timescale 1ns / 1ps

module lane_vectors_tb #(
  parameter int RANGE_BITS = 8
);

  localparam int NR = 1 << RANGE_BITS;
  localparam int NP = NR / 2;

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
  logic                  score_valid;
  logic [31:0]           score_data;
  logic                  pointer_valid;
  logic [31:0]           pointer_data;
  logic                  best_valid;
  logic [RANGE_BITS-1:0] best_range;
  logic [15:0]           best_score;
  logic [3:0]            best_hypothesis;
  logic [7:0]            best_pointer;

  lane_array #(.RANGE_BITS(RANGE_BITS)) dut (
    .clk, .reset, .alpha,
    .row_start, .window_shift, .window_valid, .row_busy, .row_done, .row_error,
    .z_valid, .z_data, .z_last,
    .load_valid, .load_ready, .load_data, .load_close(1'b0), .load_taken,
    .score_valid, .score_ready(1'b1), .score_data,
    .pointer_valid, .pointer_ready(1'b1), .pointer_data,
    .best_valid, .best_range, .best_score, .best_hypothesis, .best_pointer);

  // One vector file
  int          vector_alpha, vector_valid;
  logic [15:0] vector_z [NR];
  logic [31:0] vector_window [5][16 * NP];
  logic [31:0] vector_score [16 * NP];
  logic [31:0] vector_pointer [8 * NP];
  int          vector_best_score [NR];
  int          vector_best_hypothesis [NR];
  int          vector_best_pointer [NR];
  int          errors = 0;

  task automatic read_vector(input string path, output bit ok);
    int    file, count, value, offset, row_valid, items;
    logic [31:0] word;
    string section;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      errors++;
      return;
    end
    forever begin
      items = $fscanf(file, "%s", section);
      if (items != 1) begin
        $display("FAIL: %s ends without an end line", path);
        errors++;
        break;
      end
      if (section == "end") begin
        ok = 1'b1;
        break;
      end else if (section == "az_bits" || section == "visit" || section == "rotation" || section == "azimuth") begin
        items = $fscanf(file, "%d", value);
      end else if (section == "range_bits") begin
        items = $fscanf(file, "%d", value);
        if (value != RANGE_BITS) begin
          $display("FAIL: %s is for RANGE_BITS %0d", path, value);
          errors++;
          break;
        end
      end else if (section == "alpha") begin
        items = $fscanf(file, "%d", vector_alpha);
      end else if (section == "window_valid") begin
        items = $fscanf(file, "%d", vector_valid);
      end else if (section == "z") begin
        items = $fscanf(file, "%d", count);
        for (int i = 0; i < count; i++) begin
          items = $fscanf(file, "%h", word);
          vector_z[i] = word[15:0];
        end
      end else if (section == "window") begin
        items = $fscanf(file, "%d %d %d", offset, row_valid, count);
        for (int i = 0; i < count; i++) begin
          items = $fscanf(file, "%h", word);
          vector_window[offset + 2][i] = word;
        end
      end else if (section == "score") begin
        items = $fscanf(file, "%d", count);
        for (int i = 0; i < count; i++) begin
          items = $fscanf(file, "%h", word);
          vector_score[i] = word;
        end
      end else if (section == "pointer") begin
        items = $fscanf(file, "%d", count);
        for (int i = 0; i < count; i++) begin
          items = $fscanf(file, "%h", word);
          vector_pointer[i] = word;
        end
      end else if (section == "best") begin
        items = $fscanf(file, "%d", count);
        for (int i = 0; i < count; i++) begin
          int best, hypothesis, pointer;
          items = $fscanf(file, "%d %h %d %h", value, best, hypothesis, pointer);
          vector_best_score[i] = best;
          vector_best_hypothesis[i] = hypothesis;
          vector_best_pointer[i] = pointer;
        end
      end else begin
        $display("FAIL: %s has an unknown section %s", path, section);
        errors++;
        break;
      end
    end
    $fclose(file);
  endtask

  // Output monitors
  int  score_seen, pointer_seen, best_seen;
  bit  checking = 1'b0;
  string current;

  always @(posedge clk) begin
    if (score_valid) begin
      if (!checking || score_seen >= 16 * NP || score_data !== vector_score[score_seen]) begin
        $display("FAIL: %s score word %0d is %h, expected %h", current, score_seen, score_data,
                 vector_score[score_seen]);
        errors++;
      end
      score_seen++;
    end
    if (pointer_valid) begin
      if (!checking || pointer_seen >= 8 * NP || pointer_data !== vector_pointer[pointer_seen]) begin
        $display("FAIL: %s pointer word %0d is %h, expected %h", current, pointer_seen, pointer_data,
                 vector_pointer[pointer_seen]);
        errors++;
      end
      pointer_seen++;
    end
    if (best_valid) begin
      if (!checking || best_seen >= NR || best_range !== RANGE_BITS'(best_seen) ||
          best_score !== 16'(vector_best_score[best_seen]) ||
          best_hypothesis !== 4'(vector_best_hypothesis[best_seen]) ||
          best_pointer !== 8'(vector_best_pointer[best_seen])) begin
        $display("FAIL: %s best cell %0d: %0d %h %0d %h, expected %h %0d %h", current, best_seen, best_range,
                 best_score, best_hypothesis, best_pointer, vector_best_score[best_seen],
                 vector_best_hypothesis[best_seen], vector_best_pointer[best_seen]);
        errors++;
      end
      best_seen++;
    end
  end

  // Words taken by the window, which follows the array's own load slice
  int load_words_taken = 0;
  always @(posedge clk) if (load_taken) load_words_taken++;

  task automatic run_vector();
    // Window rows d = -2 to +2, each loaded and then shifted in
    for (int d = 0; d < 5; d++) begin
      int taken_before = load_words_taken;
      for (int w = 0; w < 16 * NP; w++) begin
        @(negedge clk);
        load_valid = 1'b1;
        load_data = vector_window[d][w];
        do @(posedge clk); while (!load_ready);
      end
      @(negedge clk);
      load_valid = 1'b0;
      while (load_words_taken - taken_before < 16 * NP) @(negedge clk);
      window_shift = 1'b1;
      @(negedge clk);
      window_shift = 1'b0;
    end

    for (int r = 0; r < NR; r++) begin
      @(negedge clk);
      z_valid = 1'b1;
      z_data = vector_z[r];
      z_last = (r == NR - 1);
    end
    @(negedge clk);
    z_valid = 1'b0;
    z_last = 1'b0;

    score_seen = 0;
    pointer_seen = 0;
    best_seen = 0;
    checking = 1'b1;
    row_start = 1'b1;
    window_valid = 5'(vector_valid);
    alpha = 8'(vector_alpha);
    @(negedge clk);
    row_start = 1'b0;
    while (!row_done) @(posedge clk);
    checking = 1'b0;
    if (score_seen != 16 * NP || pointer_seen != 8 * NP || best_seen != NR || row_error) begin
      $display("FAIL: %s gave %0d score, %0d pointer words, %0d cells, row_error %b", current, score_seen,
               pointer_seen, best_seen, row_error);
      errors++;
    end
  endtask

  initial begin
    string directory, name;
    int first, count, stride, ran, listed, index_file, items, visit;
    bit ok;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors=<directory>");
      $finish;
    end
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("count=%d", count)) count = 4;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;

    repeat (5) @(negedge clk);
    reset = 1'b0;

    index_file = $fopen({directory, "/index.txt"}, "r");
    if (index_file == 0) begin
      $display("FAIL: no index.txt in %s", directory);
      $finish;
    end
    ran = 0;
    listed = 0;
    while (ran < count && $fscanf(index_file, "%s %d", name, visit) == 2) begin
      if (listed >= first && (listed - first) % stride == 0) begin
        current = name;
        read_vector({directory, "/", name}, ok);
        if (!ok) break;
        run_vector();
        $display("%s (visit %0d, window valid %b) done, %0d mismatches so far", name, visit, 5'(vector_valid), errors);
        ran++;
      end
      listed++;
    end
    $fclose(index_file);

    if (ran == count && errors == 0) $display("PASS: %0d model vectors", ran);
    else $display("FAIL: %0d of %0d vectors run, %0d mismatches", ran, count, errors);
    $finish;
  end

endmodule
