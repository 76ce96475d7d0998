// Developer testbench of row_sequencer on an 8-row grid, with behavioural
// normalizer, lanes, extractor queries and SDRAM completions
`timescale 1ns/1ps
module row_sequencer_tb;

  localparam int AZ_BITS = 3;
  localparam int RANGE_BITS = 4;
  localparam int NAZ = 1 << AZ_BITS;
  localparam int NR = 1 << RANGE_BITS;
  localparam int ROW_CYCLES = 3000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.545 clk = !clk;

  logic        row_closed = 1'b0, row_good = 1'b1;
  logic [15:0] row_rotation = '0;
  logic [10:0] row_azimuth = '0;
  logic        azimuth_unlock = 1'b0, sdram_a_lost = 1'b0, sdram_b_lost = 1'b0;
  logic        normalize_start, normalize_seed, normalize_update, normalize_done = 1'b0;
  logic [AZ_BITS-1:0] normalize_azimuth;
  logic        clutter_issued = 1'b0, clutter_done = 1'b0;
  logic        mask_finished = 1'b0;
  tbd_pkg::mask_setting_t row_mask, normalize_mask;
  logic [1:0]  row_loss_count = '0, normalize_loss_count, loss_count = '0;
  tbd_pkg::mask_report_t mask_report;

  // Switch numbers alternate from row to row, so the report shows which row
  // it names
  assign row_mask = '{page: 2'd0, land: 1'b0, blanking: 1'b0, switch_number: row_azimuth[0]};
  logic        lanes_start, lanes_shift, lanes_busy = 1'b0, lanes_done = 1'b0, lanes_error = 1'b0;
  logic [4:0]  lanes_window_valid;
  logic        prefetch_command_valid, score_command_valid, pointer_command_valid;
  logic        prefetch_ready = 1'b1;
  logic [26:0] prefetch_command_address, score_command_address, pointer_command_address;
  logic [14:0] prefetch_command_words, score_command_words, pointer_command_words;
  logic        prefetch_read_count_valid = 1'b0, score_done = 1'b0, pointer_done = 1'b0;
  logic        extract_row_start, extract_row_valid, extract_unlock;
  logic [15:0] extract_row_rotation;
  logic [AZ_BITS-1:0] extract_row_azimuth;
  logic [1:0]  extract_row_pointer_slot;
  logic [4:0]  extract_row_window;
  logic        tag_query_valid = 1'b0, tag_answer_valid, tag_answer_match;
  logic [AZ_BITS-1:0] tag_query_azimuth = '0;
  logic [1:0]  tag_query_slot = '0;
  logic [7:0]  tag_query_rotation = '0;
  logic        rows_valid_pulse, rows_invalid_pulse, rows_overrun_pulse, tag_clears_pulse;
  logic [31:0] lane_busy_cycles, row_period_cycles;

  row_sequencer #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) dut (
    .clk, .reset, .integrate(1'b1),
    .row_closed, .row_rotation, .row_azimuth, .row_good, .row_mask, .row_loss_count,
    .azimuth_unlock, .sdram_a_lost, .sdram_b_lost,
    .normalize_start, .normalize_azimuth, .normalize_seed, .normalize_update, .normalize_done,
    .normalize_mask, .normalize_loss_count, .clutter_issued, .clutter_done, .mask_finished, .loss_count, .mask_report,
    .lanes_start, .lanes_shift, .lanes_window_valid, .lanes_busy, .lanes_done, .lanes_error,
    .prefetch_command_valid, .prefetch_command_ready(prefetch_ready),
    .prefetch_command_address, .prefetch_command_words, .prefetch_read_count_valid,
    .score_command_valid, .score_command_ready(1'b1),
    .score_command_address, .score_command_words, .score_done,
    .pointer_command_valid, .pointer_command_ready(1'b1),
    .pointer_command_address, .pointer_command_words, .pointer_done,
    .extract_row_start, .extract_row_valid, .extract_row_rotation, .extract_row_azimuth, .extract_row_pointer_slot,
    .extract_row_window, .extract_unlock,
    .tag_query_valid, .tag_query_azimuth, .tag_query_slot, .tag_query_rotation,
    .tag_answer_valid, .tag_answer_match,
    .rows_valid_pulse, .rows_invalid_pulse, .rows_overrun_pulse, .tag_clears_pulse,
    .lane_busy_cycles, .row_period_cycles);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t tb: ERROR %s", $time, message);
  endtask

  // Every closed row must start in the extractor once and in visit order,
  // except a row that the test expects to be lost. A row dropped as an
  // overrun starts as invalid with no window and counts only as an overrun.
  int  expected_starts [$];
  bit  dropped [int];
  int  last_closed = -1;
  logic [4:0] window_of [int];
  logic       valid_of [int];

  function automatic int started_visit();
    return int'({extract_row_rotation, extract_row_azimuth});
  endfunction

  always @(posedge clk) begin
    if (rows_overrun_pulse) dropped[last_closed] = 1'b1;
    if (extract_row_start) begin
      if (expected_starts.size() == 0)
        fail($sformatf("start of row %0d rotation %0d, which did not close", extract_row_azimuth, extract_row_rotation));
      else if (expected_starts[0] != started_visit())
        fail($sformatf("start of row %0d rotation %0d, expected row %0d rotation %0d", extract_row_azimuth,
                       extract_row_rotation, expected_starts[0] % NAZ, expected_starts[0] / NAZ));
      if (expected_starts.size() != 0) void'(expected_starts.pop_front());
      window_of[started_visit()] = extract_row_window;
      valid_of[started_visit()] = extract_row_valid;
      if (dropped.exists(started_visit())) begin
        if (extract_row_valid || extract_row_window != 0 || rows_valid_pulse || rows_invalid_pulse)
          fail($sformatf("dropped row %0d starts valid %0d window %05b counts %0d%0d", extract_row_azimuth,
                         extract_row_valid, extract_row_window, rows_valid_pulse, rows_invalid_pulse));
      end else if (rows_valid_pulse + rows_invalid_pulse != 1) begin
        fail($sformatf("row %0d counted %0d times", extract_row_azimuth, int'(rows_valid_pulse) + int'(rows_invalid_pulse)));
      end
    end
    if (reset) expected_starts.delete();
  end

  // Behavioural neighbours, all driven on the falling edge
  // The mask read of a row ends 40 cycles after its done, later than the
  // normalizer ever ends it, so a row that leaves the waiting slot before
  // the end is seen as a lane start
  int mask_wait = -1;
  int finished_count = 0, lanes_count = 0;
  logic started_switch = 1'b0, closed_seen = 1'b0;

  always @(posedge clk) begin
    if (mask_finished) finished_count++;
    if (lanes_start) begin
      lanes_count++;
      if (lanes_count > finished_count)
        fail($sformatf("lanes start %0d before mask read end %0d", lanes_count, finished_count));
    end
    if (extract_row_start && !dropped.exists(started_visit())) begin
      if (mask_report.switch_number !== extract_row_azimuth[0])
        fail($sformatf("report %0d at the start of row %0d", mask_report.switch_number, extract_row_azimuth));
      started_switch = extract_row_azimuth[0];
    end
    if (extract_row_start && dropped.exists(started_visit())
        && mask_report.switch_number !== started_switch)
      fail($sformatf("report %0d at the start of dropped row %0d", mask_report.switch_number, extract_row_azimuth));
    closed_seen <= row_closed;
    if (reset) started_switch = 1'b0;
  end

  // A row that has just closed has not left the waiting slot, so the report
  // still names the last row that did
  always @(negedge clk)
    if (closed_seen && mask_report.switch_number !== started_switch)
      fail($sformatf("report %0d moved at a row close", mask_report.switch_number));

  int normalize_wait = -1, lanes_wait = -1, prefetch_left = 0;
  int score_waits [$];
  int pointer_waits [$];
  int clutter_waits [$];
  int clutter_rows [$];

  // The normalizer issues its write-back 50 cycles after the start, unless
  // the row is the one set to skip it, as a row cut off by a loss does
  int skip_write_row = -1;
  int issue_wait = -1;
  int issue_row;

  // Clutter tags as the rows leave them. A start clears the row's tag and
  // a completed write sets it, so a start must seed exactly when the tag
  // is clear. The tag table keeps its contents through a reset.
  bit clutter_tag [NAZ];
  int seeds_checked = 0;

  always @(posedge clk) begin
    if (normalize_start && normalize_update) begin
      if (normalize_seed !== !clutter_tag[normalize_azimuth])
        fail($sformatf("row %0d starts with seed %0d, its clutter tag is %0d",
                       normalize_azimuth, normalize_seed, clutter_tag[normalize_azimuth]));
      clutter_tag[normalize_azimuth] = 1'b0;
      seeds_checked++;
    end
    if (clutter_done) clutter_tag[clutter_rows.pop_front()] = 1'b1;
  end

  always @(negedge clk) begin
    normalize_done = 1'b0;
    mask_finished = 1'b0;
    lanes_done = 1'b0;
    prefetch_read_count_valid = 1'b0;
    score_done = 1'b0;
    pointer_done = 1'b0;
    clutter_issued = 1'b0;
    clutter_done = 1'b0;

    if (normalize_start) begin
      normalize_wait = 100;
      if (normalize_update && int'(normalize_azimuth) != skip_write_row) begin
        issue_wait = 50;
        issue_row = int'(normalize_azimuth);
      end
    end
    if (issue_wait == 0) begin
      clutter_issued = 1'b1;
      clutter_waits.push_back(250);
      clutter_rows.push_back(issue_row);
    end
    if (issue_wait >= 0) issue_wait--;
    if (mask_wait == 0) mask_finished = 1'b1;
    if (mask_wait >= 0) mask_wait--;
    if (normalize_wait == 0) mask_wait = 40;
    if (normalize_wait == 0) normalize_done = 1'b1;
    if (normalize_wait >= 0) normalize_wait--;

    if (lanes_start) begin
      lanes_wait = 800;
      lanes_busy = 1'b1;
    end
    if (lanes_wait == 0) begin
      lanes_done = 1'b1;
      lanes_busy = 1'b0;
    end
    if (lanes_wait >= 0) lanes_wait--;

    if (prefetch_command_valid && prefetch_ready) prefetch_left = 8 * NR;
    else if (prefetch_left != 0 && $urandom_range(0, 3) == 0) begin
      prefetch_read_count_valid = 1'b1;
      prefetch_left--;
    end

    if (score_command_valid) score_waits.push_back(1200);
    if (pointer_command_valid) pointer_waits.push_back(1100);
    if (score_waits.size() != 0) begin
      if (score_waits[0] == 0) begin score_done = 1'b1; void'(score_waits.pop_front()); end
      else score_waits[0]--;
    end
    if (pointer_waits.size() != 0) begin
      if (pointer_waits[0] == 0) begin pointer_done = 1'b1; void'(pointer_waits.pop_front()); end
      else pointer_waits[0]--;
    end
    if (clutter_waits.size() != 0) begin
      if (clutter_waits[0] == 0) begin clutter_done = 1'b1; void'(clutter_waits.pop_front()); end
      else clutter_waits[0]--;
    end
  end

  // Planes written per row and rotation, to check selection and prefetch
  logic written_plane [NAZ][int];

  always @(posedge clk) begin
    if (score_command_valid) begin
      automatic int a = int'(score_command_address[RANGE_BITS + 5 +: AZ_BITS]);
      automatic logic plane = score_command_address[AZ_BITS + RANGE_BITS + 5];
      if (a != int'(dut.current_visit[AZ_BITS-1:0])) fail("score write to another row");
      written_plane[a][int'(dut.current_visit[AZ_BITS +: 16])] = plane;
      if (written_plane[a].exists(int'(dut.current_visit[AZ_BITS +: 16]) - 1)
          && written_plane[a][int'(dut.current_visit[AZ_BITS +: 16]) - 1] == plane)
        fail($sformatf("row %0d written to plane %0d in two rotations running", a, plane));
      if (score_command_words != 15'(8 * NR)) fail("score command length");
    end
    if (prefetch_command_valid) begin
      automatic int a = int'(prefetch_command_address[RANGE_BITS + 5 +: AZ_BITS]);
      automatic logic plane = prefetch_command_address[AZ_BITS + RANGE_BITS + 5];
      automatic int source = int'(dut.current_visit) + 3 - NAZ;
      if (a != (int'(dut.current_visit[AZ_BITS-1:0]) + 3) % NAZ) fail("prefetch of another row");
      if (written_plane[a].exists(source >> AZ_BITS) && written_plane[a][source >> AZ_BITS] != plane)
        fail($sformatf("prefetch of row %0d from plane %0d, its version is in the other", a, plane));
    end
    if (pointer_command_valid && pointer_command_address[AZ_BITS + RANGE_BITS + 4 +: 2]
                                 != slot_of(int'(dut.current_visit)))
      fail("backpointer slot");
    if (extract_row_start && extract_row_pointer_slot != slot_of(int'(dut.current_visit)))
      fail("backpointer slot passed to the extractor");
  end

  // Rows. Visits are counted here past the 16-bit rotation wrap, and the
  // backpointer slot is the rotation of that count modulo 3.
  int visit = 0;
  int visit_count_of [int];

  function automatic logic [1:0] slot_of(input int visit_in_image);
    return 2'((visit_count_of[visit_in_image] >> AZ_BITS) % 3);
  endfunction

  bit lose_next = 1'b0;

  task automatic close_row(input bit good);
    visit_count_of[visit % (1 << (AZ_BITS + 16))] = visit;
    @(negedge clk);
    last_closed = visit % (1 << (AZ_BITS + 16));
    if (!lose_next) expected_starts.push_back(last_closed);
    lose_next = 1'b0;
    row_closed = 1'b1;
    row_good = good;
    row_rotation = 16'(visit >> AZ_BITS);
    row_azimuth = 11'(visit % NAZ);
    @(negedge clk);
    row_closed = 1'b0;
    visit++;
  endtask

  logic [4:0] last_window;
  logic       last_valid;
  int         started = 0;
  always @(posedge clk)
    if (extract_row_start) begin
      last_window <= extract_row_window;
      last_valid <= extract_row_valid;
      started++;
    end

  task automatic rows(input int count, input bit good);
    repeat (count) begin
      close_row(good);
      repeat (ROW_CYCLES) @(posedge clk);
    end
  endtask

  // Rotations are given past the 16-bit wrap, as the slot needs
  task automatic query(input int row, input int rotation, output bit match);
    @(negedge clk);
    tag_query_valid = 1'b1;
    tag_query_azimuth = AZ_BITS'(row);
    tag_query_slot = 2'(rotation % 3);
    tag_query_rotation = 8'(rotation);
    @(negedge clk);
    tag_query_valid = 1'b0;
    while (!tag_answer_valid) @(negedge clk);
    match = tag_answer_match;
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  bit match;
  int overrun_visit;
  int overruns = 0;

  always @(posedge clk) if (rows_overrun_pulse) overruns++;

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Three rotations of valid rows fill every window row
    rows(3 * NAZ, 1'b1);
    if (last_window != 5'b11111 || !last_valid) fail($sformatf("window %05b after three rotations", last_window));
    $display("RESULT window after three rotations: %05b", last_window);

    // Slot tags of the last rotation
    query((visit - 2) % NAZ, (visit - 2) >> AZ_BITS, match);
    if (!match) fail("slot tag of a completed write does not match");
    query((visit - 2) % NAZ, ((visit - 2) >> AZ_BITS) + 3, match);
    if (match) fail("slot tag matches another rotation");

    // An invalid row runs no lanes and is passed on as invalid
    close_row(1'b0);
    repeat (ROW_CYCLES) @(posedge clk);
    if (last_valid) fail("invalid row passed on as valid");
    rows(NAZ, 1'b1);
    if (last_window == 5'b11111) fail("window after an invalid row a rotation ago still all valid");

    // A loss of bus A clears the plane tags. One rotation later the rows
    // written before the loss (d = -2) are still invalid, and two rotations
    // bring the whole window back.
    pulse(sdram_a_lost);
    rows(NAZ, 1'b1);
    if (last_window[0] || last_window == 5'b11111)
      fail($sformatf("window %05b one rotation after a loss of bus A", last_window));
    rows(2 * NAZ, 1'b1);
    if (last_window != 5'b11111) fail($sformatf("window %05b two rotations after a loss of bus A", last_window));

    // A row that skips its clutter write-back leaves its tag clear, so its
    // next visit seeds, while the row after it, whose write completes, is
    // updated
    skip_write_row = visit % NAZ;
    rows(2, 1'b1);
    skip_write_row = -1;
    rows(NAZ, 1'b1);
    $display("RESULT skipped write-back, %0d starts checked for seeding", seeds_checked);

    // Overrun: two rows close while the lanes are busy. The dropped row
    // still shifts the window, so the five rows after it keep every window
    // row of the last rotation.
    overruns = 0;
    close_row(1'b1);
    repeat (200) @(posedge clk);
    close_row(1'b1);
    repeat (50) @(posedge clk);
    fork
      begin
        close_row(1'b1);
      end
      begin
        @(posedge rows_overrun_pulse);
        $display("RESULT overrun counted");
      end
    join_any
    overrun_visit = last_closed;
    repeat (5 * ROW_CYCLES) @(posedge clk);
    if (overruns != 1) fail($sformatf("%0d overruns where one row was dropped", overruns));
    rows(6, 1'b1);
    if (!valid_of.exists(overrun_visit)) fail("dropped row never started");
    for (int v = overrun_visit + 1; v <= overrun_visit + 5; v++)
      if (!valid_of.exists(v) || !valid_of[v] || window_of[v] != 5'b11111)
        fail($sformatf("window %05b in row %0d after a dropped row", window_of.exists(v) ? window_of[v] : 5'bx, v % NAZ));
    $display("RESULT dropped row started, window of the next row %05b", window_of[overrun_visit + 1]);

    // Bus A holds the prefetch, as while it initialises after power-up, and
    // invalid rows keep closing. The sequencer keeps 16 dropped rows, which
    // start in order once the bus moves. The 17th finds no place, is counted
    // and cleared, and never starts.
    @(negedge clk);
    prefetch_ready = 1'b0;
    rows(1, 1'b0);
    overruns = 0;
    for (int i = 0; i < 18; i++) begin
      lose_next = (i == 17);
      close_row(1'b0);
      repeat (50) @(posedge clk);
    end
    if (overruns != 17) fail($sformatf("%0d overruns with the prefetch held", overruns));
    @(negedge clk);
    prefetch_ready = 1'b1;
    repeat (4 * ROW_CYCLES) @(posedge clk);
    if (expected_starts.size() != 0) fail($sformatf("%0d rows not started after the prefetch held", expected_starts.size()));
    rows(NAZ, 1'b1);
    $display("RESULT prefetch held, %0d overruns, last window %05b", overruns, last_window);

    // The same row again straight after itself, as after an azimuth jump.
    // Its start must wait until the score write of the visit before it has
    // completed, which the sequencer's own assertion checks.
    close_row(1'b1);
    repeat (1000) @(posedge clk);
    visit = visit + NAZ - 1;
    close_row(1'b1);
    repeat (2 * ROW_CYCLES) @(posedge clk);
    $display("RESULT same row twice running");

    // Two rotations before the 16-bit wrap, then an update-domain reset in
    // rotation 0. Rotation 0 follows 65,535 in the next slot, and the wrap
    // count must survive the reset, or later rows would be written to and
    // looked up in the wrong slots.
    visit = 65534 << AZ_BITS;
    rows(2 * NAZ + NAZ / 2, 1'b1);
    repeat (2 * ROW_CYCLES) @(posedge clk);
    pulse(reset);
    rows(NAZ / 2 + NAZ, 1'b1);
    if (last_window != 5'b11111) fail($sformatf("window %05b a rotation after the wrap and the reset", last_window));
    query(NAZ - 1, 65535, match);
    if (!match) fail("slot tag of rotation 65535 lost over the wrap");
    query(2, 65536, match);
    if (!match) fail("slot tag of rotation 0 written before the reset lost");
    query(NAZ - 1, 65537, match);
    if (!match) fail("slot tag of rotation 1 after the reset does not match");
    query(NAZ - 1, 65538, match);
    if (match) fail("slot tag after the wrap matches another rotation");
    $display("RESULT wrap from rotation 65535 to 0 and a reset after it");

    repeat (5 * ROW_CYCLES) @(posedge clk);
    if (dut.pending_a_count != 0 || dut.pending_b_count != 0) fail("writes still pending at the end");
    if (expected_starts.size() != 0) fail($sformatf("%0d closed rows never started", expected_starts.size()));

    $display("RESULT %0d rows started", started);
    if (errors == 0) $display("PASS row_sequencer_tb");
    else $display("FAIL row_sequencer_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL row_sequencer_tb: time-out");
    $finish;
  end

endmodule
