// Sweep binner against an event-level reference model
`timescale 1ns/1ps
module tb_sweep_binner;

  import tbd_pkg::*;

  localparam int AZ_BITS = 5;
  localparam int RANGE_BITS = 8;
  localparam int NR = 1 << RANGE_BITS;
  localparam int NAZ = 1 << AZ_BITS;
`ifdef FULL_RATE_CAP_CASE
  localparam int FULL_RATE_CAP_GAP = 0;
`else
  localparam int FULL_RATE_CAP_GAP = 1;
`endif
  localparam int CLOSE_WAIT = 8 * NR;

  // A sweep that starts within 5 us (556 cycles) of a row change, while the
  // old row still waits for a sweep, has no defined row. Such a sweep is
  // sent this long, which no row bins, so either row is right.
  localparam int UNTAGGED_LENGTH = 2 * NR + 48;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.5 clk = !clk;

  logic           sweep_valid = 1'b0, sweep_ready, sweep_first = 1'b0, sweep_last = 1'b0;
  logic [15:0]    sweep_data = '0;
  logic           antenna_valid = 1'b0;
  antenna_state_t antenna = '0;
  logic [23:0]    link_watchdog = 24'd1_000_000;
  logic           watchdog_expired;
  logic           row_closed, row_good;
  logic [15:0]    row_rotation;
  logic [10:0]    row_azimuth;
  mask_setting_t  row_mask;
  logic [1:0]     row_loss_count;
  logic           x_valid, x_ready, x_last;
  logic [15:0]    x_data;
  logic           sweeps_good_pulse, sweeps_extra_pulse;

  sweep_binner #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) dut (.*);

  int errors = 0;
  bit verbose = 0;

  function automatic int reciprocal(input int n);
    return 65536 / n;
  endfunction

  // Reference rows
  typedef struct {
    int  rotation;
    int  azimuth;
    bit  lock;
    bit  clean;
    bit  close_lock;
    int  sweeps;
    int  acc [NR];
  } row_t;

  row_t rows [$];
  int   closes [$];

  // Mask fields of each antenna state, made from the rest of the state, so
  // a closed row shows whether it kept those of the state that opened it
  function automatic logic [6:0] mask_fields(input int rotation, input int azimuth, input bit locked);
    return 7'((rotation * 37 + azimuth * 11 + (locked ? 5 : 0)) % 128);
  endfunction

  int   current = -1;
  bit   started = 0;
  int   model_rotation = 0, model_azimuth = 0;
  bit   model_locked = 0;

  function automatic int open_row(input int rotation, input int azimuth, input bit lock, input bit clean);
    row_t row;
    row.rotation = rotation;
    row.azimuth = azimuth;
    row.lock = lock;
    row.clean = clean;
    row.close_lock = 0;
    row.sweeps = 0;
    foreach (row.acc[r]) row.acc[r] = 0;
    rows.push_back(row);
    return rows.size() - 1;
  endfunction

  task automatic model_antenna(input int rotation, input int azimuth, input bit locked);
    bit moved;
    // The first state after reset opens a row only when locked, and that
    // row is never clean because its opening edge was not seen. A row that
    // a later edge opens is judged like any other.
    if (!started) begin
      started = 1;
      current = locked ? open_row(rotation, azimuth, locked, 0) : -1;
    end else begin
      moved = (rotation != model_rotation) || (azimuth != model_azimuth);
      if (moved || (!locked && current >= 0)) begin
        if (current >= 0) begin
          rows[current].close_lock = locked;
          closes.push_back(current);
        end
        current = moved ? open_row(rotation, azimuth, locked, 1) : -1;
      end
    end
    model_rotation = rotation;
    model_azimuth = azimuth;
    model_locked = locked;
  endtask

  task automatic antenna_update(input int rotation, input int azimuth, input bit locked);
    @(negedge clk);
    antenna.rotation = 16'(rotation);
    antenna.azimuth = 11'(azimuth);
    antenna.locked = locked;
    {antenna.mask, antenna.loss_count} = mask_fields(rotation, azimuth, locked);
    antenna_valid = 1'b1;
    @(posedge clk);
    @(negedge clk);
    antenna_valid = 1'b0;
    @(posedge clk);
    model_antenna(rotation, azimuth, locked);
    @(negedge clk);
  endtask

  // Sweep driver. The reference row is taken when the first sample is
  // accepted, and the sum is applied when the last one is.
  int good_sweeps = 0, extra_sweeps = 0;
  int sweep_samples [UNTAGGED_LENGTH];
  bit next_antenna_pending = 0;

  // Random samples with the extremes often
  function automatic void fill_samples(input int length);
    for (int i = 0; i < length; i++)
      case ($urandom_range(0, 5))
        0: sweep_samples[i] = 65535;
        1: sweep_samples[i] = 0;
        default: sweep_samples[i] = $urandom_range(0, 65535);
      endcase
  endfunction

  task automatic send_sweep(input int length, input bit with_last, input int event_at,
                            input int event_rotation, input int event_azimuth, input bit event_locked,
                            input int stall_at, input int stall_cycles, input int gap_rate);
    int owner;
    bit extra, binned, aborted;
    int close_time;
    aborted = 0;
    close_time = -1;
    fill_samples(length);
    for (int i = 0; i < length; i++) begin
      if (i == event_at) begin
        antenna_update(event_rotation, event_azimuth, event_locked);
        close_time = 0;
      end
      if (i == stall_at) begin
        repeat (stall_cycles) @(negedge clk);
        if (close_time >= 0 && close_time + stall_cycles >= CLOSE_WAIT - 4) aborted = 1;
      end
      @(negedge clk);
      sweep_valid = 1'b1;
      sweep_first = (i == 0);
      sweep_last = with_last && (i == length - 1);
      sweep_data = 16'(sweep_samples[i]);
      do @(posedge clk); while (!sweep_ready);
      if (close_time >= 0) close_time++;
      if (i == 0) begin
        binned = (current >= 0) && rows[current].sweeps < 8;
        extra = (current >= 0) && rows[current].sweeps == 8;
        owner = current;
      end
      if (sweep_last && length == 2 * NR) begin
        good_sweeps++;
        if (extra) extra_sweeps++;
        if (binned && !aborted) begin
          for (int r = 0; r < NR; r++) rows[owner].acc[r] += sweep_samples[2 * r] + sweep_samples[2 * r + 1];
          rows[owner].sweeps++;
        end
      end
      @(negedge clk);
      sweep_valid = 1'b0;
      sweep_first = 1'b0;
      sweep_last = 1'b0;
      if (gap_rate > 0 && $urandom_range(0, gap_rate) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
        if (close_time >= 0) close_time += 2;
      end
    end
  endtask

  task automatic good_sweep();
    send_sweep(2 * NR, 1, -1, 0, 0, 0, -1, 0, 6);
  endtask

  // Full-rate driver. sweep_valid stays high from the first sample of the
  // first sweep to the last of the final one unless a gap is asked for, and
  // an antenna update can go out with a given sample. The binner takes the
  // update through its input stage, so it acts on it as it would have on an
  // update sent in the cycle after that sample without the stage. Model
  // updates run in this one thread two edges after the update goes out, so
  // an update is seen before a first sample accepted at the same edge.
  typedef struct {
    int length;
    bit with_last;
    int gap;
    int move_after;
  } burst_sweep_t;

  burst_sweep_t burst [$];
  int burst_rotation = 0, burst_azimuth = 0;

  function automatic void queue_sweep(input int length, input bit with_last = 1, input int gap = 0,
                                      input int move_after = -1);
    burst_sweep_t sweep;
    sweep.length = length;
    sweep.with_last = with_last;
    sweep.gap = gap;
    sweep.move_after = move_after;
    burst.push_back(sweep);
  endfunction

  int move_rotation, move_azimuth;

  function automatic void present_move(input bit valid);
    antenna_valid = valid;
    if (valid) begin
      antenna.rotation = 16'(move_rotation);
      antenna.azimuth = 11'(move_azimuth);
      antenna.locked = 1'b1;
      {antenna.mask, antenna.loss_count} = mask_fields(move_rotation, move_azimuth, 1'b1);
    end
  endfunction

  int move_seen_rotation, move_seen_azimuth;
  bit move_seen;

  task automatic model_move(input bit move_now);
    if (move_seen) model_antenna(move_seen_rotation, move_seen_azimuth, 1);
    move_seen = move_now;
    move_seen_rotation = move_rotation;
    move_seen_azimuth = move_azimuth;
  endtask

  task automatic send_burst();
    int owner, gap;
    bit extra, binned, move_now, move_sent;
    move_seen = 0;
    while (burst.size() != 0) begin
      burst_sweep_t sweep;
      sweep = burst.pop_front();
      fill_samples(sweep.length);
      gap = sweep.gap;

      for (int i = 0; i < sweep.length; i++) begin
        bit accepted;
        accepted = 0;
        move_sent = 0;
        while (!accepted) begin
          @(negedge clk);
          move_now = (i == sweep.move_after) && (gap == 0) && !move_sent;
          if (move_now) begin
            burst_azimuth = (burst_azimuth + 1) % NAZ;
            if (burst_azimuth == 0) burst_rotation++;
            move_rotation = burst_rotation;
            move_azimuth = burst_azimuth;
            move_sent = 1;
          end
          present_move(move_now);
          sweep_valid = (gap == 0);
          sweep_first = (gap == 0) && (i == 0);
          sweep_last = (gap == 0) && sweep.with_last && (i == sweep.length - 1);
          sweep_data = 16'(sweep_samples[i]);
          @(posedge clk);
          model_move(move_now);
          if (gap > 0) gap--;
          else if (sweep_ready) accepted = 1;
        end

        if (i == 0) begin
          binned = (current >= 0) && rows[current].sweeps < 8;
          extra = (current >= 0) && rows[current].sweeps == 8;
          owner = current;
        end
        if (sweep_last && sweep.length == 2 * NR) begin
          good_sweeps++;
          if (extra) extra_sweeps++;
          if (binned) begin
            for (int r = 0; r < NR; r++) rows[owner].acc[r] += sweep_samples[2 * r] + sweep_samples[2 * r + 1];
            rows[owner].sweeps++;
          end
        end
      end
    end

    @(negedge clk);
    present_move(0);
    sweep_valid = 1'b0;
    sweep_first = 1'b0;
    sweep_last = 1'b0;
    @(posedge clk);
    model_move(0);
    @(negedge clk);
  endtask

  // Reference watchdog, compared every cycle. Its limit is taken when a row
  // closes or while none is open.
  int  limit = 0;
  int  idle = 0;
  bit  expired = 0;
  bit  expired_in_row = 0;
  int  bus_count = 0;
  bit  bus_in_sweep = 0;
  bit  bus_complete;
  always @(posedge clk)
    if (reset) begin
      limit = int'(link_watchdog);
      idle = 0;
      expired = 0;
      bus_count = 0;
      bus_in_sweep = 0;
    end else begin
      bus_complete = 0;
      if (sweep_valid && sweep_ready) begin
        if (sweep_first) begin
          bus_count = 0;
          bus_in_sweep = 1;
        end
        if (bus_in_sweep) begin
          bus_count++;
          if (sweep_last) begin
            bus_complete = bus_count == 2 * NR;
            bus_in_sweep = 0;
          end
        end
      end
      if (watchdog_expired !== expired) begin
        errors++;
        if (errors < 20) $display("FAIL %0t watchdog %b expected %b", $time, watchdog_expired, expired);
      end
      if (bus_complete) begin
        idle = 0;
        expired = 0;
      end else if (idle >= limit) expired = 1;
      else idle++;
      if (row_closed || current < 0) limit = int'(link_watchdog);
    end

  // Output back-pressure control
  int  ready_mode = 0;
  logic ready_chance;
  always @(negedge clk) ready_chance <= $urandom_range(0, 3) == 0;
  // Long stalls, most of them with the last few cells of a row still to
  // be taken, when every read of the row has already been issued
  logic ready_stretch = 1'b1;
  int   stretch_at = NR - 4;
  always @(negedge clk)
    if (ready_mode == 3 && x_valid && x_count == stretch_at) begin
      ready_stretch <= 1'b0;
      repeat ($urandom_range(1500, 5000)) @(negedge clk);
      ready_stretch <= 1'b1;
      stretch_at = ($urandom_range(0, 3) == 0) ? $urandom_range(0, NR - 1) : $urandom_range(NR - 12, NR - 1);
      repeat (2) @(negedge clk);
    end
  assign x_ready = (ready_mode == 0) ? 1'b1 : (ready_mode == 1) ? ready_chance :
                   (ready_mode == 3) ? ready_stretch : 1'b0;

  // Monitors
  int  x_rows [$];
  int  x_count = 0;
  int  pending = 0, pending_start = 0, pending_before = 0;
  int  rows_closed = 0, rows_good = 0;
  int  seen_good = 0, seen_extra = 0;

  always @(posedge clk)
    if (reset) begin
      x_rows.delete();
      x_count = 0;
      pending = 0;
      pending_start = 0;
      pending_before = 0;
    end else begin
      pending_before = pending_start;
      pending_start = pending;
      if (sweeps_good_pulse) seen_good++;
      if (sweeps_extra_pulse) seen_extra++;

      if (row_closed) begin
        int index;
        bit good;
        rows_closed++;
        if (closes.size() == 0) begin
          errors++;
          $display("FAIL %0t row closed with none expected", $time);
        end else begin
          index = closes.pop_front();
          good = rows[index].clean && rows[index].lock && rows[index].close_lock && rows[index].sweeps > 0
                 && !expired_in_row && !expired && (pending_before == 0);
          if (int'(row_rotation) != rows[index].rotation || int'(row_azimuth) != rows[index].azimuth
              || row_good !== good) begin
            errors++;
            $display("FAIL %0t row %0d/%0d good %b, expected %0d/%0d good %b (sweeps %0d)", $time,
                     row_rotation, row_azimuth, row_good, rows[index].rotation, rows[index].azimuth, good,
                     rows[index].sweeps);
          end
          if ({row_mask, row_loss_count} !== mask_fields(rows[index].rotation, rows[index].azimuth, rows[index].lock)) begin
            errors++;
            $display("FAIL %0t row %0d/%0d mask fields %h, expected %h", $time, row_rotation, row_azimuth,
                     {row_mask, row_loss_count}, mask_fields(rows[index].rotation, rows[index].azimuth, rows[index].lock));
          end
          if (verbose) $display("%0t close %0d/%0d good %b sweeps %0d clean %b lock %b/%b link %b/%b busy %0d", $time,
                                row_rotation, row_azimuth, row_good, rows[index].sweeps, rows[index].clean,
                                rows[index].lock, rows[index].close_lock, expired_in_row, expired, pending_before);
          if (row_good) begin
            x_rows.push_back(index);
            pending++;
            rows_good++;
          end
        end
        expired_in_row = 0;
      end
      if (expired) expired_in_row = 1;

      if (x_valid && x_ready) begin
        if (x_rows.size() == 0) begin
          errors++;
          $display("FAIL %0t x without a good row", $time);
        end else begin
          int index, n;
          longint value;
          index = x_rows[0];
          n = rows[index].sweeps;
          if (n > 8) n = 8;
          value = (longint'(rows[index].acc[x_count]) * reciprocal(n)) >>> 17;
          if (value > 65535) value = 65535;
          if (longint'(x_data) != value || x_last !== (x_count == NR - 1)) begin
            errors++;
            if (errors < 30) $display("FAIL %0t x[%0d] = %0d last %b, expected %0d", $time, x_count, x_data, x_last, value);
          end
          x_count++;
          if (x_count == NR) begin
            x_count = 0;
            void'(x_rows.pop_front());
            pending--;
          end
        end
      end
    end

  // With the consumer always ready, a row must leave one cell a cycle once
  // its first cell is out, which holds only while the output credits cover
  // the whole loop from bank read to FIFO read
  int gaps = 0;
  always @(negedge clk)
    if (!reset && ready_mode == 0 && x_count != 0 && !x_valid) gaps++;

  // Scenarios
  int rotation = 0, azimuth = 0;

  task automatic step_azimuth(input bit locked);
    azimuth++;
    if (azimuth == NAZ) begin
      azimuth = 0;
      rotation++;
    end
    antenna_update(rotation, azimuth, locked);
  endtask

  task automatic row_of_sweeps(input int count);
    for (int i = 0; i < count; i++) good_sweep();
  endtask

  // Reset, after which the reference forgets every row it held
  task automatic reset_binner();
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    rows.delete();
    closes.delete();
    current = -1;
    started = 0;
    good_sweeps = seen_good;
    extra_sweeps = seen_extra;
  endtask

  task automatic run_burst();
    burst_rotation = rotation;
    burst_azimuth = azimuth;
    send_burst();
    rotation = burst_rotation;
    azimuth = burst_azimuth;
  endtask

  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed_value));
    repeat (3) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    // Sweeps before any antenna state are not binned
    good_sweep();
    antenna_update(rotation, azimuth, 1);
    row_of_sweeps(2);

    // Ordinary rows, 0 to 10 sweeps, so the cap of eight is passed
    for (int n = 0; n < 24; n++) begin
      step_azimuth(1);
      row_of_sweeps(n % 11);
    end

    // Wrong lengths, restarts and a sample outside any sweep
    step_azimuth(1);
    good_sweep();
    send_sweep(2 * NR - 1, 1, -1, 0, 0, 0, -1, 0, 4);
    send_sweep(2 * NR + 3, 1, -1, 0, 0, 0, -1, 0, 4);
    send_sweep(100, 0, -1, 0, 0, 0, -1, 0, 4);
    good_sweep();
    send_sweep(1, 1, -1, 0, 0, 0, -1, 0, 4);
    step_azimuth(1);
    send_sweep(2 * NR, 0, -1, 0, 0, 0, -1, 0, 4);
    good_sweep();

    // Sweeps that straddle the row change belong to the old row
    for (int n = 0; n < 6; n++) begin
      int next_azimuth, next_rotation;
      next_azimuth = (azimuth + 1) % NAZ;
      next_rotation = (next_azimuth == 0) ? rotation + 1 : rotation;
      send_sweep(2 * NR, 1, $urandom_range(1, 2 * NR - 1), next_rotation, next_azimuth, 1, -1, 0, 5);
      azimuth = next_azimuth;
      rotation = next_rotation;
      row_of_sweeps($urandom_range(0, 2));
    end

    // A sweep that stalls after the row change is abandoned
    begin
      int next_azimuth;
      next_azimuth = (azimuth + 1) % NAZ;
      if (next_azimuth == 0) rotation++;
      send_sweep(2 * NR, 1, 10, rotation, next_azimuth, 1, 20, CLOSE_WAIT + 500, 0);
      azimuth = next_azimuth;
      row_of_sweeps(1);
      step_azimuth(1);
    end

    // Loss of lock, rows while unlocked, relock at north
    row_of_sweeps(1);
    antenna_update(rotation, azimuth, 0);
    row_of_sweeps(1);
    step_azimuth(0);
    row_of_sweeps(2);
    step_azimuth(0);
    rotation++;
    azimuth = 0;
    antenna_update(rotation, azimuth, 1);
    row_of_sweeps(2);
    for (int n = 0; n < 4; n++) begin
      step_azimuth(1);
      row_of_sweeps(2);
    end

    // Link watchdog, a silence longer than the limit spoils the rows it touches
    link_watchdog = 24'd3000;
    for (int n = 0; n < 6; n++) begin
      step_azimuth(1);
      row_of_sweeps(1);
      if (n % 2 == 0) repeat (4000) @(negedge clk);
      else repeat (500) @(negedge clk);
    end
    link_watchdog = 24'd1_000_000;
    repeat (2) @(negedge clk);

    // Sweeps back to back at full rate up to the cap of eight. The sweeps
    // past the cap follow a cycle apart unless FULL_RATE_CAP_CASE is set,
    // since a ninth sweep at full rate is binned today.
    step_azimuth(1);
    for (int n = 0; n < 10; n++) queue_sweep(2 * NR, 1, (n < 8) ? 0 : FULL_RATE_CAP_GAP);
    run_burst();
    step_azimuth(1);
    for (int n = 0; n < 3; n++) queue_sweep(2 * NR);
    run_burst();

    // Rows that close on the cycle after the last sample of a sweep. The
    // next sweep starts either in that same cycle, untagged, or two cycles
    // later as the first good sweep of the new row.
    step_azimuth(1);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR, 1, 0, 2 * NR - 1);
    queue_sweep(UNTAGGED_LENGTH);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR, 1, 0, 2 * NR - 1);
    queue_sweep(2 * NR, 1, 2);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR, 1, 0, 2 * NR - 1);
    queue_sweep(2 * NR, 1, 2, 2 * NR - 1);
    queue_sweep(2 * NR, 1, 2, 2 * NR - 1);
    queue_sweep(2 * NR + 1, 1, 0, 2 * NR);
    queue_sweep(2 * NR, 1, 2);
    queue_sweep(2 * NR, 1, 0, NR);
    queue_sweep(UNTAGGED_LENGTH);
    queue_sweep(2 * NR, 1, 0, 2 * NR - 1);
    queue_sweep(UNTAGGED_LENGTH);
    queue_sweep(2 * NR, 1, 0, 2 * NR - 1);
    queue_sweep(2 * NR, 1, 2);
    queue_sweep(2 * NR, 1, 0, 2 * NR - 1);
    queue_sweep(2 * NR, 1, 2, 2 * NR - 1);
    queue_sweep(2 * NR, 1, 2);
    run_burst();
    step_azimuth(1);
    repeat (2000) @(negedge clk);

    // Short and long sweeps between good ones at full rate
    step_azimuth(1);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR - 1);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR + 1);
    queue_sweep(2 * NR);
    queue_sweep(1);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR, 0);
    queue_sweep(2 * NR);
    queue_sweep(NR, 0);
    queue_sweep(2 * NR + 2);
    queue_sweep(2 * NR - 1, 0);
    queue_sweep(1);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR, 1, 0, 2 * NR - 1);
    queue_sweep(2 * NR - 1, 1, 2);
    queue_sweep(2 * NR);
    queue_sweep(2 * NR + 1, 1, 0, 2 * NR);
    queue_sweep(2 * NR, 1, 2);
    run_burst();
    step_azimuth(1);
    repeat (2000) @(negedge clk);

    // Output held low for long stretches while full-rate rows keep closing
    ready_mode = 3;
    step_azimuth(1);
    for (int n = 0; n < 24; n++) begin
      int count;
      count = $urandom_range(0, 3);
      for (int k = 0; k < count; k++) queue_sweep(2 * NR, 1, (k == 0) ? 2 : 0);
      queue_sweep(2 * NR, 1, (count == 0) ? 2 : 0, 2 * NR - 1);
    end
    queue_sweep(2 * NR, 1, 2);
    run_burst();
    ready_mode = 0;
    step_azimuth(1);
    repeat (2000) @(negedge clk);

    // Output held back, so the next row finds the output buffer busy
    ready_mode = 2;
    step_azimuth(1);
    row_of_sweeps(1);
    step_azimuth(1);
    row_of_sweeps(1);
    step_azimuth(1);
    row_of_sweeps(1);
    step_azimuth(1);
    ready_mode = 1;
    row_of_sweeps(2);
    for (int n = 0; n < 8; n++) begin
      step_azimuth(1);
      row_of_sweeps($urandom_range(1, 3));
    end
    ready_mode = 0;
    step_azimuth(1);
    repeat (2000) @(negedge clk);

    // Reset in mid-row, the first row after it is never good
    row_of_sweeps(1);
    @(negedge clk);
    reset_binner();
    antenna_update(rotation, azimuth, 1);
    row_of_sweeps(2);
    for (int n = 0; n < 6; n++) begin
      step_azimuth(1);
      row_of_sweeps($urandom_range(1, 3));
    end
    step_azimuth(1);
    repeat (3000) @(negedge clk);

    // A watchdog limit written inside a row is taken when the row closes
    row_of_sweeps(1);
    link_watchdog = 24'd3000;
    repeat (4000) @(negedge clk);
    row_of_sweeps(1);
    step_azimuth(1);
    row_of_sweeps(1);
    repeat (4000) @(negedge clk);
    row_of_sweeps(1);
    link_watchdog = 24'd1_000_000;
    step_azimuth(1);
    row_of_sweeps(2);

    // A reset after a loss of lock opens no row at the visit that the loss
    // closed. The first row opens when the azimuth moves, locked here, and
    // is good.
    antenna_update(rotation, azimuth, 0);
    row_of_sweeps(1);
    repeat (2000) @(negedge clk);
    reset_binner();
    antenna_update(rotation, azimuth, 0);
    row_of_sweeps(1);
    step_azimuth(1);
    row_of_sweeps(2);
    for (int n = 0; n < 3; n++) begin
      step_azimuth(1);
      row_of_sweeps($urandom_range(1, 3));
    end
    step_azimuth(1);
    repeat (3000) @(negedge clk);

    // Lock lost, unlocked rows up to row 31 and a reset before north. The
    // north edge brings lock and opens row 0, which must be good.
    antenna_update(rotation, azimuth, 0);
    row_of_sweeps(1);
    while (azimuth != NAZ - 1) begin
      step_azimuth(0);
      row_of_sweeps(1);
    end
    reset_binner();
    antenna_update(rotation, azimuth, 0);
    row_of_sweeps(1);
    step_azimuth(1);
    row_of_sweeps(2);
    step_azimuth(1);
    row_of_sweeps(2);
    step_azimuth(1);
    repeat (3000) @(negedge clk);

    if (closes.size() != 0) begin
      errors++;
      $display("FAIL %0d rows never closed", closes.size());
    end
    if (x_rows.size() != 0) begin
      errors++;
      $display("FAIL %0d rows never sent", x_rows.size());
    end
    if (seen_good != good_sweeps || seen_extra != extra_sweeps) begin
      errors++;
      $display("FAIL good sweeps %0d/%0d, extra %0d/%0d", seen_good, good_sweeps, seen_extra, extra_sweeps);
    end
    if (gaps != 0) begin
      errors++;
      $display("FAIL %0d gaps in the x stream with the consumer always ready", gaps);
    end
    $display("tb_sweep_binner: %0d rows closed, %0d good, %0d good sweeps, %0d extra, %0d gaps", rows_closed, rows_good,
             seen_good, seen_extra, gaps);
    if (errors == 0) $display("PASS tb_sweep_binner");
    else $display("FAIL tb_sweep_binner %0d errors", errors);
    $finish;
  end

endmodule
