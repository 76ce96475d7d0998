// Sweep binning and range decimation. Each good sweep is added pairwise into
// the accumulator of the azimuth row that was current at its first sample. We
// read one bank and write the sum to a second, and swap the two only when the
// sweep turns out to have exactly 2*NR samples, so a short or long sweep costs
// nothing. When the row closes its committed bank becomes the output bank,
// which is scaled by 1/n on its way out while the next row accumulates.
module sweep_binner #(
  parameter int AZ_BITS = 11,
  parameter int RANGE_BITS = 10
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   sweep_valid,
  output logic                   sweep_ready,
  input  logic [15:0]            sweep_data,
  input  logic                   sweep_first,
  input  logic                   sweep_last,

  input  logic                   antenna_valid,
  input  tbd_pkg::antenna_state_t antenna,

  input  logic [23:0]            link_watchdog,
  output logic                   watchdog_expired,

  output logic                   row_closed,
  output logic [15:0]            row_rotation,
  output logic [10:0]            row_azimuth,
  output logic                   row_good,
  output tbd_pkg::mask_setting_t row_mask,
  output logic [1:0]             row_loss_count,

  output logic                   x_valid,
  input  logic                   x_ready,
  output logic [15:0]            x_data,
  output logic                   x_last,

  output logic                   sweeps_good_pulse,
  output logic                   sweeps_extra_pulse
);

  localparam int NR = 1 << RANGE_BITS;
  localparam int COUNT_BITS = RANGE_BITS + 2;
  localparam int SWEEPS_MAX = 8;

  // A close waits for the sweep in flight, but never longer than this, so a
  // link that stops in the middle of a sweep cannot hold the row open.
  localparam int CLOSE_WAIT = 8 * NR;

  function automatic logic [16:0] reciprocal(input logic [3:0] sweeps);
    case (sweeps)
      4'd1: return 17'd65536;
      4'd2: return 17'd32768;
      4'd3: return 17'd21845;
      4'd4: return 17'd16384;
      4'd5: return 17'd13107;
      4'd6: return 17'd10922;
      4'd7: return 17'd9362;
      4'd8: return 17'd8192;
      default: return 17'd0;
    endcase
  endfunction

  logic accept;
  logic execute;
  logic ready_after_reset;

  assign sweep_ready = ready_after_reset && !execute;
  assign accept = sweep_valid && sweep_ready;

  always_ff @(posedge clk or posedge reset)
    if (reset) ready_after_reset <= 1'b0;
    else ready_after_reset <= 1'b1;

  // Bank roles
  logic [1:0] bank_commit, bank_trial, bank_output;
  logic       output_busy;
  logic       commit_request, commit;
  logic       load_output;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      bank_commit <= 2'd0;
      bank_trial <= 2'd1;
      bank_output <= 2'd2;
    end else if (load_output) begin
      bank_output <= bank_commit;
      bank_commit <= bank_output;
    end else if (commit) begin
      bank_commit <= bank_trial;
      bank_trial <= bank_commit;
    end

  // Sweep state
  logic                  in_sweep, sweep_binning, sweep_extra;
  logic [COUNT_BITS-1:0] sample_count;
  logic [COUNT_BITS-1:0] sample_index;
  logic [15:0]           even_sample;
  logic                  sweep_end, sweep_complete;
  logic                  row_open;
  logic [3:0]            row_sweeps;
  logic                  abort;

  // A sweep completes on its last sample at index 2*NR-1, which a first
  // sample never is. count_last holds sample_count == 2*NR-1 in a flop of
  // its own, because the compare sat in the path from the input handshake
  // through the watchdog into the row decision.
  logic count_last, count_penultimate;

  // complete_armed is in_sweep && count_last && sweep_ready, set a cycle
  // ahead, so the sweep slice's flops meet only one LUT before the
  // watchdog, the commit and the row decision. The accept picks between the
  // two next values, and a sample that keeps the sweep open is the only
  // accepted one that can arm it.
  logic complete_armed, armed_accepted, armed_held;
  logic pending_next, execute_next;

  // A first sample can come in the cycle that commits the sweep before it,
  // so the cap counts that commit too
  logic [3:0] sweeps_counted;

  assign sweeps_counted = row_sweeps + 4'(commit);
  assign sample_index = sweep_first ? '0 : sample_count;
  assign sweep_end = accept && sweep_last && (in_sweep || sweep_first);
  assign sweep_complete = sweep_valid && sweep_last && !sweep_first && complete_armed;
  assign commit_request = sweep_complete && sweep_binning && !abort;

  // The last pair is written a cycle after the last sample, so the banks
  // swap a cycle later too
  always_ff @(posedge clk or posedge reset)
    if (reset) commit <= 1'b0;
    else commit <= commit_request;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      in_sweep <= 1'b0;
      sweep_binning <= 1'b0;
      sweep_extra <= 1'b0;
      sample_count <= '0;
      count_last <= 1'b0;
      count_penultimate <= 1'b0;
      even_sample <= '0;
    end else begin
      if (accept && (in_sweep || sweep_first)) begin
        if (sample_index != COUNT_BITS'(2 * NR)) begin
          sample_count <= sample_index + 1'b1;
          count_last <= (sample_index == COUNT_BITS'(2 * NR - 2));
          count_penultimate <= (sample_index == COUNT_BITS'(2 * NR - 3));
        end
        if (!sample_index[0]) even_sample <= sweep_data;
      end
      if (accept && sweep_first) begin
        in_sweep <= !sweep_last;
        sweep_binning <= !sweep_last && row_open && (sweeps_counted < 4'(SWEEPS_MAX));
        sweep_extra <= row_open && (sweeps_counted == 4'(SWEEPS_MAX));
      end else if (sweep_end) begin
        in_sweep <= 1'b0;
        sweep_binning <= 1'b0;
      end else if (abort) begin
        sweep_binning <= 1'b0;
      end
    end

  // Arming for the next cycle
  assign armed_accepted = in_sweep && !sweep_first && !sweep_last && count_penultimate;
  assign armed_held = in_sweep && count_last;

  // Every sample that can arm leaves commit low and sweep_binning low only
  // on an abort, so this is the next execute wherever it matters
  assign execute_next = pending_next && (!sweep_binning || abort);

  always_ff @(posedge clk or posedge reset)
    if (reset) complete_armed <= 1'b0;
    else complete_armed <= (accept ? armed_accepted : armed_held) && !execute_next;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    assert (count_last == (sample_count == COUNT_BITS'(2 * NR - 1)))
      else $error("sweep_binner: count_last differs from the sample count");
    assert (count_penultimate == (sample_count == COUNT_BITS'(2 * NR - 2)))
      else $error("sweep_binner: count_penultimate differs from the sample count");
    assert (complete_armed == (in_sweep && count_last && sweep_ready))
      else $error("sweep_binner: complete_armed differs from its terms");
  end
`endif

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      sweeps_good_pulse <= 1'b0;
      sweeps_extra_pulse <= 1'b0;
    end else begin
      sweeps_good_pulse <= sweep_complete;
      sweeps_extra_pulse <= sweep_complete && sweep_extra;
    end

  // Accumulator banks. The add takes the block's output register, and its
  // sum is registered once more before the write, because the three banks
  // lie in block rows far apart. Each pair is therefore written two cycles
  // after its odd sample, into the bank that was the trial bank when the
  // sum was made. Both banks that are not
  // the output bank are read at every even sample, and the commit bank is
  // picked after the register, which keeps the swap at the end of a sweep
  // in step with the first read of the next.
  logic [RANGE_BITS-1:0] range_cell;
  logic                  accumulate_read, accumulate_write;
  logic [2:0][20:0]      bank_data;
  logic [2:0]            bank_read, bank_write;
  logic [2:0][RANGE_BITS-1:0] bank_address;
  logic [20:0]           committed;
  logic [16:0]           pair_sum;
  logic [RANGE_BITS-1:0] write_cell;
  logic [20:0]           accumulate_sum;
  logic [20:0]           write_sum;
  logic [RANGE_BITS-1:0] write_sum_cell;
  logic [2:0]            sum_write;
  logic [RANGE_BITS-1:0] output_address;
  logic                  output_read;

  assign range_cell = sample_index[RANGE_BITS:1];
  assign accumulate_read = accept && !sample_index[0] && (in_sweep || sweep_first);
  assign committed = bank_data[bank_commit];
  assign accumulate_sum = ((row_sweeps == 4'd0) ? 21'd0 : committed) + 21'(pair_sum);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      accumulate_write <= 1'b0;
      pair_sum <= '0;
      write_cell <= '0;
    end else begin
      accumulate_write <= accept && sample_index[0] && sweep_binning && (sample_index < COUNT_BITS'(2 * NR));
      pair_sum <= 17'(even_sample) + 17'(sweep_data);
      write_cell <= range_cell;
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      sum_write <= '0;
      write_sum <= '0;
      write_sum_cell <= '0;
    end else begin
      sum_write <= bank_write;
      write_sum <= accumulate_sum;
      write_sum_cell <= write_cell;
    end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    assign bank_address[b] = (bank_output == 2'(b)) ? output_address : range_cell;
    assign bank_read[b] = (bank_output == 2'(b)) ? output_read : accumulate_read;
    assign bank_write[b] = accumulate_write && (bank_trial == 2'(b));

    tbd_block_ram #(.WIDTH(21), .DEPTH_LOG2(RANGE_BITS)) u_bank (
      .write_clk(clk), .write_enable(sum_write[b]), .write_address(write_sum_cell), .write_data(write_sum),
      .read_clk(clk), .read_enable(bank_read[b]), .read_address(bank_address[b]),
      .output_enable(1'b1), .read_data(bank_data[b]));
  end

  // Link watchdog. The limit compare is held in a flop for the count it
  // will have, so the row decision reads no counter logic. The compare is
  // made for the running count alone and the sweep end only picks the
  // result, because the sweep end comes late from the input handshake.
  logic [23:0] idle_cycles, idle_running;
  logic        idle_limit;
  logic [23:0] watchdog_limit;

  assign idle_running = idle_limit ? idle_cycles : idle_cycles + 1'b1;

  // A new limit is taken when a row closes or while none is open, so every
  // row is judged against one value
  always_ff @(posedge clk or posedge reset)
    if (reset) watchdog_limit <= tbd_pkg::DEFAULT_LINK_WATCHDOG;
    else if (row_closed || !row_open) watchdog_limit <= link_watchdog;

`ifndef SYNTHESIS
  logic [23:0] limit_before;
  logic        between_rows;

  always @(posedge clk or posedge reset)
    if (reset) between_rows <= 1'b1;
    else between_rows <= row_closed || !row_open;

  always @(posedge clk) limit_before <= watchdog_limit;

  always @(posedge clk)
    assert (between_rows || watchdog_limit == limit_before)
      else $error("sweep_binner: watchdog limit changed inside a row");
`endif

  always_ff @(posedge clk or posedge reset)
    if (reset) idle_limit <= 1'b0;
    else idle_limit <= sweep_complete ? (watchdog_limit == 24'd0) : (idle_running >= watchdog_limit);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      idle_cycles <= '0;
      watchdog_expired <= 1'b0;
    end else if (sweep_complete) begin
      idle_cycles <= '0;
      watchdog_expired <= 1'b0;
    end else if (idle_limit) begin
      watchdog_expired <= 1'b1;
    end else begin
      idle_cycles <= idle_cycles + 1'b1;
    end

  // Antenna state, taken into the binner's own flops twice. The first stage
  // only registers the crossing's word, so the compare for moved starts at
  // binner flops, and the second is the state the row decision reads. The
  // row decision is therefore two cycles after the antenna word.
  // A word that repeats the last one's lock, rotation and azimuth carries
  // only a new loss count and is not an antenna event. Taken as one, it
  // would close an unlocked row early. A row opened before it keeps its old
  // loss count, and the normalizer marks it by that.
  logic                    antenna_input_valid, antenna_seen_valid, antenna_any;
  tbd_pkg::antenna_state_t antenna_input, antenna_seen;
  logic                    position_repeated;

  assign position_repeated = antenna_any && antenna.locked == antenna_input.locked
                             && antenna.rotation == antenna_input.rotation && antenna.azimuth == antenna_input.azimuth;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      antenna_input_valid <= 1'b0;
      antenna_input <= '0;
      antenna_any <= 1'b0;
    end else begin
      antenna_input_valid <= antenna_valid && !position_repeated;
      antenna_input <= antenna;
      if (antenna_valid) antenna_any <= 1'b1;
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      antenna_seen_valid <= 1'b0;
      antenna_seen <= '0;
    end else begin
      antenna_seen_valid <= antenna_input_valid;
      antenna_seen <= antenna_input;
    end

  // Row identity and the pending switch to the next row
  logic                 started;
  logic [15:0]          current_rotation, next_rotation;
  logic [AZ_BITS-1:0]   current_azimuth, next_azimuth, new_azimuth;
  logic                 row_lock, row_link, row_clean;
  logic                 switch_pending, next_open, next_lock, close_lock;
  logic                 target_open, moved, start, switch_event, lock_sample;
  logic [AZ_BITS-1:0]   incoming_azimuth;
  logic                 differs_seen, differs_next, differs_current;
  logic [COUNT_BITS+1:0] close_wait;
  logic                  close_expired;

  // Mask setting and loss count of the state that opened each row. They
  // are loaded with the row identity and never enter the row decision.
  tbd_pkg::mask_setting_t current_mask, next_mask;
  logic [1:0]            current_loss_count, next_loss_count;

  assign new_azimuth = antenna_seen.azimuth[AZ_BITS-1:0];
  assign target_open = switch_pending ? next_open : row_open;

  // moved is the antenna state against the identity of the row it would
  // leave (the next row while a switch is pending), and it is kept in a flop
  // because the 27-bit compare sat in front of the row decision. The input
  // stage is compared with each identity that the row registers can hold
  // after this edge, and the same terms that load them pick the result.
  assign incoming_azimuth = antenna_input.azimuth[AZ_BITS-1:0];
  assign differs_seen = antenna_input.rotation != antenna_seen.rotation || incoming_azimuth != new_azimuth;
  assign differs_next = antenna_input.rotation != next_rotation || incoming_azimuth != next_azimuth;
  assign differs_current = antenna_input.rotation != current_rotation || incoming_azimuth != current_azimuth;
  assign pending_next = switch_event || (switch_pending && !execute);

  always_ff @(posedge clk or posedge reset)
    if (reset) moved <= 1'b0;
    else if (pending_next) moved <= (switch_event && moved) ? differs_seen : differs_next;
    else moved <= start ? differs_seen : execute ? differs_next : differs_current;

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (moved == (switch_pending ? (antenna_seen.rotation != next_rotation || new_azimuth != next_azimuth)
                                     : (antenna_seen.rotation != current_rotation || new_azimuth != current_azimuth)))
      else $error("sweep_binner: moved differs from the row identity compare");
`endif

  assign abort = switch_pending && sweep_binning && close_expired;
  assign execute = switch_pending && !sweep_binning && !commit;
  assign start = antenna_seen_valid && !started;
  assign switch_event = antenna_seen_valid && started && (moved || (!antenna_seen.locked && target_open));
  assign lock_sample = switch_event && (!switch_pending || execute);

  // Close wait. close_expired holds the limit compare of close_wait and is
  // set on the edge that brings the count to the limit, so abort reads no
  // counter logic. The placer can move the counter as one piece to the far
  // side of the die, and the compare then ran twice over that distance on
  // every path through abort. While the count runs, abort equals
  // close_expired, which therefore also stops the count.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      close_wait <= '0;
      close_expired <= 1'b0;
    end else if (!switch_pending || !sweep_binning) begin
      close_wait <= '0;
      close_expired <= 1'b0;
    end else if (!close_expired) begin
      close_wait <= close_wait + 1'b1;
      close_expired <= (close_wait == (COUNT_BITS + 2)'(CLOSE_WAIT - 1));
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (close_expired == (close_wait == (COUNT_BITS + 2)'(CLOSE_WAIT)))
      else $error("sweep_binner: close_expired differs from the close wait count");
`endif

  // Row close
  logic good_now;
  logic row_qualified;

  assign good_now = row_qualified && !output_busy;
  assign load_output = execute && row_open && good_now;

  // row_qualified is row_clean && row_lock && close_lock && row_link &&
  // !watchdog_expired && row_sweeps != 0, worked out a cycle ahead from the
  // next value of each term. The close fans out to the output counters and
  // bank roles, and with the terms spread over the unit, the watchdog among
  // them, that cycle did not route in the image. A start or a close clears
  // the sweep count, so either gives zero.
  always_ff @(posedge clk or posedge reset)
    if (reset) row_qualified <= 1'b0;
    else row_qualified <= !start && !execute && row_clean && row_lock && row_link && !watchdog_expired
                          && (sweep_complete || !idle_limit)
                          && (lock_sample ? antenna_seen.locked : close_lock)
                          && (commit || row_sweeps != 4'd0);

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (row_qualified == (row_clean && row_lock && close_lock && row_link && !watchdog_expired
                              && row_sweeps != 4'd0))
      else $error("sweep_binner: row_qualified differs from the row flags");
`endif

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      started <= 1'b0;
      row_open <= 1'b0;
      current_rotation <= '0;
      current_azimuth <= '0;
      row_lock <= 1'b0;
      row_link <= 1'b0;
      row_clean <= 1'b0;
      row_sweeps <= '0;
      switch_pending <= 1'b0;
      next_open <= 1'b0;
      next_lock <= 1'b0;
      next_rotation <= '0;
      next_azimuth <= '0;
      close_lock <= 1'b0;
      row_closed <= 1'b0;
      row_rotation <= '0;
      row_azimuth <= '0;
      row_good <= 1'b0;
    end else begin
      row_closed <= 1'b0;

      if (commit) row_sweeps <= row_sweeps + 1'b1;
      if (watchdog_expired) row_link <= 1'b0;

      if (execute) begin
        if (row_open) begin
          row_closed <= 1'b1;
          row_rotation <= current_rotation;
          row_azimuth <= 11'(current_azimuth);
          row_good <= good_now;
        end
        row_open <= next_open;
        current_rotation <= next_rotation;
        current_azimuth <= next_azimuth;
        row_lock <= next_lock;
        row_link <= !watchdog_expired;
        row_clean <= 1'b1;
        row_sweeps <= '0;
        switch_pending <= 1'b0;
      end

      // The first state after reset opens a row only while azimuth lock is
      // held, and that row cannot be good, because the edge that opened it
      // was not seen. An unlocked state may name a visit that the loss closed
      // before the reset, so the first row then opens when the azimuth moves,
      // at an edge that the binner sees, and is judged like any other row.
      if (antenna_seen_valid) begin
        if (start) begin
          started <= 1'b1;
          row_open <= antenna_seen.locked;
          current_rotation <= antenna_seen.rotation;
          current_azimuth <= new_azimuth;
          row_lock <= antenna_seen.locked;
          row_link <= !watchdog_expired;
          row_clean <= 1'b0;
          row_sweeps <= '0;
        end else if (switch_event) begin
          if (lock_sample) close_lock <= antenna_seen.locked;
          switch_pending <= 1'b1;
          next_open <= moved;
          next_lock <= antenna_seen.locked;
          if (moved) begin
            next_rotation <= antenna_seen.rotation;
            next_azimuth <= new_azimuth;
          end
        end
      end
    end

  // Row mask fields, on the enables of the row identity above
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      current_mask <= '0;
      current_loss_count <= '0;
      next_mask <= '0;
      next_loss_count <= '0;
      row_mask <= '0;
      row_loss_count <= '0;
    end else begin
      if (execute) begin
        if (row_open) begin
          row_mask <= current_mask;
          row_loss_count <= current_loss_count;
        end
        current_mask <= next_mask;
        current_loss_count <= next_loss_count;
      end
      if (antenna_seen_valid) begin
        if (start) begin
          current_mask <= antenna_seen.mask;
          current_loss_count <= antenna_seen.loss_count;
        end else if (switch_event && moved) begin
          next_mask <= antenna_seen.mask;
          next_loss_count <= antenna_seen.loss_count;
        end
      end
    end

  // Output, scaled by the reciprocal of the sweep count. The 21 by 17-bit
  // product is split at bit 10 so each half fits one multiplier, and every
  // step has its own register to keep the multipliers off the clock limit.
  // The loop from a bank read to its credit coming back is 13 cycles: the
  // read and the block's output register, five product stages, the FIFO's
  // staged write and its two pointer stages, and the two-stage memory read
  // into its prefetch buffer before the word is shown and taken. Fewer
  // credits would leave gaps in the x stream.
  localparam int CREDITS = 13;

  logic [RANGE_BITS:0] output_issued;
  logic [3:0]          output_sweeps;
  logic [5:0]          stage_valid;
  logic [5:0]          stage_last;
  logic [10:0]         operand_high;
  logic [9:0]          operand_low;
  logic [16:0]         operand_reciprocal;
  logic [27:0]         product_high;
  logic [26:0]         product_low;
  logic [20:0]         scaled;
  logic [15:0]         result;
  logic [4:0]          fifo_count;
  logic [3:0]          credits_used;

  // The low product bits are shifted out, and the FIFO never fills because
  // reads are issued only against free credits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0]         product;
  logic                fifo_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // Credits in use are the words in the stages and in the FIFO. They are
  // counted here rather than summed from both, so that the bank read enable
  // does not wait for the FIFO's pointers.
  assign output_read = output_busy && !output_issued[RANGE_BITS] && (credits_used < 4'(CREDITS));

  always_ff @(posedge clk or posedge reset)
    if (reset) credits_used <= '0;
    else credits_used <= credits_used + 4'(output_read) - 4'(x_valid && x_ready);

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (5'(credits_used) == 5'($countones(stage_valid)) + fifo_count)
      else $error("sweep_binner: credits_used differs from the stages and the FIFO");
`endif

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      output_busy <= 1'b0;
      output_issued <= '0;
      output_address <= '0;
      output_sweeps <= '0;
    end else begin
      if (load_output) begin
        output_busy <= 1'b1;
        output_issued <= '0;
        output_address <= '0;
        output_sweeps <= row_sweeps;
      end else if (x_valid && x_ready && x_last) begin
        output_busy <= 1'b0;
      end
      if (output_read) begin
        output_issued <= output_issued + 1'b1;
        output_address <= output_address + 1'b1;
      end
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stage_valid <= '0;
      stage_last <= '0;
      operand_high <= '0;
      operand_low <= '0;
      operand_reciprocal <= '0;
      product_high <= '0;
      product_low <= '0;
      product <= '0;
      result <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], output_read};
      stage_last <= {stage_last[4:0], output_read && (output_address == RANGE_BITS'(NR - 1))};
      {operand_high, operand_low} <= bank_data[bank_output];
      operand_reciprocal <= reciprocal(output_sweeps);
      product_high <= operand_high * operand_reciprocal;
      product_low <= operand_low * operand_reciprocal;
      product <= {product_high, 10'd0} + 38'(product_low);
      result <= (scaled[20:16] != 5'd0) ? 16'hFFFF : scaled[15:0];
    end

  assign scaled = product[37:17];

  tbd_sync_fifo #(.WIDTH(17), .DEPTH_LOG2(4)) u_output_fifo (
    .clk, .reset, .clear(1'b0),
    .write_valid(stage_valid[5]), .write_ready(fifo_ready), .write_data({stage_last[5], result}),
    .read_valid(x_valid), .read_ready(x_ready), .read_data({x_last, x_data}),
    .count(fifo_count));

endmodule
