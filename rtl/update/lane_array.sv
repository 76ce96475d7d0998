// Eight update lanes in lock-step over the window banks. For every range pair
// each lane reads its nine neighbouring planes in the same slot order, so in
// any cycle every plane is read by one lane at most, through port A, and port
// B is left to the row load. Results of a pair leave as 16 score words, eight
// backpointer words and two best-hypothesis cells while the next pair runs.
module lane_array #(
  parameter int RANGE_BITS = 10
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [7:0]            alpha,

  // Row control
  input  logic                  row_start,
  input  logic                  window_shift,
  input  logic [4:0]            window_valid,
  output logic                  row_busy,
  output logic                  row_done,
  output logic                  row_error,

  // Normalized amplitudes of the next row
  input  logic                  z_valid,
  input  logic [15:0]           z_data,
  input  logic                  z_last,

  // Window load from crossing A
  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [31:0]           load_data,
  input  logic                  load_close,
  output logic                  load_taken,

  // Scores and backpointers
  output logic                  score_valid,
  input  logic                  score_ready,
  output logic [31:0]           score_data,
  output logic                  pointer_valid,
  input  logic                  pointer_ready,
  output logic [31:0]           pointer_data,

  // Best hypothesis per cell
  output logic                  best_valid,
  output logic [RANGE_BITS-1:0] best_range,
  output logic [15:0]           best_score,
  output logic [3:0]            best_hypothesis,
  output logic [7:0]            best_pointer
);

  localparam int NR = 1 << RANGE_BITS;
  localparam int NP = NR / 2;
  localparam int PAIR_BITS = RANGE_BITS - 1;
  localparam int DEPTH = 14;

  // Reset copies for the window banks, each lane and the rest, all released
  // on the edge after reset. The array holds about half of the update
  // domain's flops, so one reset net to all of them would spread over the
  // whole array. Yosys merges the copies unless they are kept.
  logic array_reset, window_reset;

  (* keep *) always_ff @(posedge clk or posedge reset)
    if (reset) array_reset <= 1'b1;
    else array_reset <= 1'b0;

  (* keep *) always_ff @(posedge clk or posedge reset)
    if (reset) window_reset <= 1'b1;
    else window_reset <= 1'b0;

  // Shift and start ordering
  logic [1:0] shift_pending;
  logic       shift_apply, shift_begin;
  logic       start_accept, start_waiting, row_begin;
  logic       reading;
  logic       running;
  logic [DEPTH-1:0] stage_valid;
  logic       load_hold;
  logic       drop;

  assign reading = running || (|stage_valid[4:0]);
  assign shift_begin = (shift_pending != 2'd0) && !reading && !shift_apply;
  assign load_hold = (shift_pending != 2'd0) || shift_apply;
  assign start_accept = row_start && !row_busy;
  assign row_begin = start_waiting && (shift_pending == 2'd0) && !shift_apply;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      shift_pending <= '0;
      shift_apply <= 1'b0;
    end else begin
      shift_pending <= shift_pending + 2'(window_shift && shift_pending != 2'd3) - 2'(shift_begin);
      shift_apply <= shift_begin;
    end

  // Row latches
  logic [7:0] alpha_row;
  logic [4:0] window_valid_row;
  logic       fill_buffer;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      alpha_row <= '0;
      window_valid_row <= '0;
      fill_buffer <= 1'b0;
      start_waiting <= 1'b0;
    end else begin
      if (start_accept) begin
        alpha_row <= alpha;
        window_valid_row <= window_valid;
        fill_buffer <= !fill_buffer;
        start_waiting <= 1'b1;
      end else if (row_begin) begin
        start_waiting <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // Alpha holds from a row's start until the row has drained
  logic [7:0] alpha_before;
  logic       busy_before;

  always @(posedge clk or posedge array_reset)
    if (array_reset) busy_before <= 1'b0;
    else busy_before <= row_busy;

  always @(posedge clk) alpha_before <= alpha_row;

  always @(posedge clk)
    assert (!busy_before || alpha_row === alpha_before) else $error("lane_array: alpha changed inside a row");
`endif

  // Window banks
  logic [5:0][2:0]              row_position;
  logic [5:0]                   row_loaded;
  logic [5:0]                   position_loaded;
  logic [5:0]                   row_usable;
  logic [15:0][RANGE_BITS-1:0]  read_address;
  logic [15:0][2:0]             read_high;
  logic [15:0][2:0][15:0]       window_data;

  // The load stream's slice sits here rather than at the crossing, so the
  // window's ready logic ends at its flops inside this unit. The taken pulse
  // is registered for the sequencer's word count.
  logic        window_load_valid, window_load_ready;
  logic [31:0] window_load_data;

  /* verilator lint_off PINCONNECTEMPTY */
  tbd_register_slice #(.WIDTH(32)) u_load_slice (
    .clk, .reset(array_reset), .clear(load_close),
    .in_valid(load_valid), .in_ready(load_ready), .in_ready_copy(), .in_data(load_data),
    .out_valid(window_load_valid), .out_ready(window_load_ready), .out_data(window_load_data));
  /* verilator lint_on PINCONNECTEMPTY */

  (* keep *) always_ff @(posedge clk or posedge array_reset)
    if (array_reset) load_taken <= 1'b0;
    else load_taken <= window_load_valid && window_load_ready;

  lane_window #(.RANGE_BITS(RANGE_BITS)) u_window (
    .clk, .reset(window_reset),
    .load_valid(window_load_valid), .load_ready(window_load_ready), .load_data(window_load_data), .load_hold,
    .shift(shift_apply), .row_position, .row_loaded, .position_loaded,
    .read_address, .read_high, .read_data(window_data));

  always_comb
    for (int x = 0; x < 6; x++)
      row_usable[x] = (row_position[x] != 3'd5) && window_valid_row[row_position[x]] && row_loaded[x];

  // A row flagged valid whose block did not finish loading is read as
  // invalid. The test by block went through the row_position mux and about
  // ten LUT levels into the row_error enable, so we keep it as a flop set
  // from next-cycle values. Only a shift moves the position flags of the five
  // window rows, and only a start reloads the valid flags.
  logic       window_stale;
  logic [4:0] valid_next, loaded_next;
  assign valid_next = start_accept ? window_valid : window_valid_row;
  assign loaded_next = shift_apply ? position_loaded[5:1] : position_loaded[4:0];

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) window_stale <= 1'b0;
    else window_stale <= |(valid_next & ~loaded_next);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!$isunknown({window_stale, window_valid_row, row_loaded, row_position})) begin
      logic stale_by_block;
      stale_by_block = 1'b0;
      for (int x = 0; x < 6; x++)
        if (row_position[x] != 3'd5 && window_valid_row[row_position[x]] && !row_loaded[x]) stale_by_block = 1'b1;
      assert (window_stale === stale_by_block)
        else $error("window_stale %0b, by block %0b", window_stale, stale_by_block);
    end
`endif

  // Pair schedule. Slot s covers di = rate - 1 and dj = lateral - 1.
  logic [PAIR_BITS-1:0] pair;
  logic                 phase;
  logic [3:0]           slot;
  logic [1:0]           rate, lateral;
  logic [1:0]           column;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      running <= 1'b0;
      pair <= '0;
      phase <= 1'b0;
      slot <= '0;
      rate <= '0;
      lateral <= '0;
      column <= '0;
    end else if (row_begin) begin
      running <= 1'b1;
      pair <= '0;
      phase <= 1'b0;
      slot <= '0;
      rate <= '0;
      lateral <= '0;
      column <= '0;
    end else if (running) begin
      column <= column + 1'b1;
      if (column == 2'd3) begin
        slot <= (slot == 4'd8) ? 4'd0 : slot + 1'b1;
        lateral <= (lateral == 2'd2) ? 2'd0 : lateral + 1'b1;
        if (lateral == 2'd2) rate <= (rate == 2'd2) ? 2'd0 : rate + 1'b1;
        if (slot == 4'd8) begin
          phase <= !phase;
          if (phase) begin
            pair <= pair + 1'b1;
            if (pair == PAIR_BITS'(NP - 1)) running <= 1'b0;
          end
        end
      end
    end

  // Stage pipeline of the schedule, stage 0 being the counters
  logic [DEPTH-1:0][PAIR_BITS-1:0] stage_pair;
  logic [DEPTH-1:0]                stage_phase;
  logic [DEPTH-1:0][3:0]           stage_slot;
  logic [3:0][1:0]                 stage_rate, stage_cross;
  logic [DEPTH-1:0][1:0]           stage_column;
  logic [DEPTH-1:1]                delayed_valid;
  logic [DEPTH-1:1][PAIR_BITS-1:0] delayed_pair;
  logic [DEPTH-1:1]                delayed_phase;
  logic [DEPTH-1:1][3:0]           delayed_slot;
  logic [3:1][1:0]                 delayed_rate, delayed_cross;
  logic [DEPTH-1:1][1:0]           delayed_column;

  assign stage_valid = {delayed_valid, running};
  assign stage_pair = {delayed_pair, pair};
  assign stage_phase = {delayed_phase, phase};
  assign stage_slot = {delayed_slot, slot};
  assign stage_rate = {delayed_rate, rate};
  assign stage_cross = {delayed_cross, lateral};
  assign stage_column = {delayed_column, column};

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      delayed_valid <= '0;
      delayed_pair <= '0;
      delayed_phase <= '0;
      delayed_slot <= '0;
      delayed_rate <= '0;
      delayed_cross <= '0;
      delayed_column <= '0;
    end else begin
      delayed_valid <= stage_valid[DEPTH-2:0];
      delayed_pair <= stage_pair[DEPTH-2:0];
      delayed_phase <= stage_phase[DEPTH-2:0];
      delayed_slot <= stage_slot[DEPTH-2:0];
      delayed_rate <= stage_rate[2:0];
      delayed_cross <= stage_cross[2:0];
      delayed_column <= stage_column[DEPTH-2:0];
    end

  // Read addresses. All lanes of one range rate share a column, and the
  // planes of rate i are read in a slot by the lanes of rate i - di. Each
  // plane loads its address only when a lane reads it, which also keeps the
  // sixteen registers apart in synthesis.
  logic [3:0][RANGE_BITS-1:0] column_address;
  logic [15:0]                plane_read;
  logic [15:0][1:0]           reader;

  always_comb
    for (int p = 0; p < 16; p++) begin
      logic [2:0] reader_rate, reader_cross;
      reader_rate = 3'(p / 4) + 3'd1 - 3'(stage_rate[1]);
      reader_cross = 3'(p % 4) + 3'd1 - 3'(stage_cross[1]);
      reader[p] = reader_rate[1:0];
      plane_read[p] = stage_valid[1] && (reader_rate <= 3'd3) && (reader_cross <= 3'd3) &&
                      (reader_cross[0] == stage_phase[1]);
    end

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      column_address <= '0;
      read_address <= '0;
    end else begin
      for (int i = 0; i < 4; i++)
        column_address[i] <= RANGE_BITS'(2 * int'(stage_pair[0]) + int'(stage_column[0]) - tbd_pkg::range_step(4 * i) - 1);
      for (int p = 0; p < 16; p++)
        if (plane_read[p]) read_address[p] <= column_address[reader[p]];
    end

  // Pair short of the azimuth step of each cross index, for stage 3. The
  // lanes check at elaboration that the table is one step per cross index.
  function automatic int step_pair(input int cross_index);
    for (int p = 0; p < NP; p++)
      if (tbd_pkg::azimuth_step(cross_index, p) != tbd_pkg::azimuth_step(cross_index, 0)) return p;
    return NP;
  endfunction

  logic [3:0]      near;
  logic [3:0][2:0] cross_step;

  for (genvar j = 0; j < 4; j++) begin : g_near
    localparam int LIMIT = step_pair(j);
    localparam int STEP = tbd_pkg::azimuth_step(j, 0);
    logic short_of_step;

    always_ff @(posedge clk or posedge array_reset)
      if (array_reset) short_of_step <= 1'b0;
      else short_of_step <= int'(stage_pair[2]) < LIMIT;

    assign near[j] = short_of_step;
    assign cross_step[j] = short_of_step ? 3'(STEP) : 3'd0;
  end

  // Block pick of each plane for the lane that reads it, from that lane's
  // azimuth step

  for (genvar p = 0; p < 16; p++) begin : g_pick
    logic [1:0] reader_cross;
    logic [2:0] lowest;
    assign reader_cross = 2'(3'(p % 4) + 3'd1 - 3'(stage_cross[3]));
    assign lowest = 3'd1 - cross_step[reader_cross];

    always_ff @(posedge clk or posedge array_reset)
      if (array_reset) read_high[p] <= '0;
      else
        for (int q = 0; q < 3; q++)
          read_high[p][q] <= !((row_position[q] >= lowest) && (row_position[q] <= lowest + 3'd2));
  end

  // Normalized amplitudes, two rows of pairs
  logic [RANGE_BITS-1:0] z_count;
  logic [15:0]           z_low;
  logic [31:0]           z_pair;
  logic [31:0]           z_read;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      z_count <= '0;
      z_low <= '0;
    end else if (z_valid) begin
      z_count <= z_last ? '0 : z_count + 1'b1;
      if (!z_count[0]) z_low <= z_data;
    end

  // The block's output register stands where the first of two plain
  // registers used to be, and the second lets the word travel to the lanes.
  tbd_block_ram #(.WIDTH(32), .DEPTH_LOG2(RANGE_BITS)) u_z_buffer (
    .write_clk(clk), .write_enable(z_valid && z_count[0]),
    .write_address({fill_buffer, z_count[RANGE_BITS-1:1]}), .write_data({z_data, z_low}),
    .read_clk(clk), .read_enable(1'b1), .read_address({!fill_buffer, stage_pair[6]}),
    .output_enable(1'b1), .read_data(z_read));

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) z_pair <= '0;
    else z_pair <= z_read;

  // Lanes
  logic [7:0][1:0][15:0] score_even, score_odd;
  logic [7:0][1:0][7:0]  pointer_even, pointer_odd;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic lane_reset;

    (* keep *) always_ff @(posedge clk or posedge reset)
      if (reset) lane_reset <= 1'b1;
      else lane_reset <= 1'b0;

    lane_core #(.LANE(lane), .RANGE_BITS(RANGE_BITS)) u_lane (
      .clk, .reset(lane_reset),
      .select_valid(stage_valid[3]), .select_pair(stage_pair[3]), .select_phase(stage_phase[3]),
      .select_rate(stage_rate[3]), .select_cross(stage_cross[3]), .select_slot(stage_slot[3]),
      .select_column(stage_column[3]), .select_near(near[2 * (lane % 2) +: 2]),
      .row_position, .row_usable, .alpha(alpha_row),
      .window_data, .z_pair,
      .score_even(score_even[lane]), .pointer_even(pointer_even[lane]),
      .score_odd(score_odd[lane]), .pointer_odd(pointer_odd[lane]));
  end

  // Output words of a pair, in hypothesis order
  logic                 emit_active;
  logic [2:0]           emit_lane;
  logic [3:0]           emit_hypothesis;
  logic [PAIR_BITS-1:0] emit_pair;
  logic                 word_valid;
  logic [3:0]           word_hypothesis;
  logic [31:0]          word_score, word_pointer;
  logic [1:0][7:0]      word_cell_pointer;

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      emit_active <= 1'b0;
      emit_hypothesis <= '0;
      emit_pair <= '0;
    end else if (stage_valid[13] && stage_phase[13] && stage_slot[13] == 4'd8 && stage_column[13] == 2'd3) begin
      emit_active <= 1'b1;
      emit_hypothesis <= '0;
      emit_pair <= stage_pair[13];
    end else if (emit_active) begin
      emit_hypothesis <= emit_hypothesis + 1'b1;
      if (emit_hypothesis == 4'd15) emit_active <= 1'b0;
    end

  assign emit_lane = emit_hypothesis[3:1];

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      word_valid <= 1'b0;
      word_hypothesis <= '0;
      word_score <= '0;
      word_pointer <= '0;
      word_cell_pointer <= '0;
    end else begin
      word_valid <= emit_active;
      word_hypothesis <= emit_hypothesis;
      word_score <= emit_hypothesis[0] ? score_odd[emit_lane] : score_even[emit_lane];
      word_pointer <= {pointer_odd[emit_lane], pointer_even[emit_lane]};
      word_cell_pointer <= emit_hypothesis[0] ? pointer_odd[emit_lane] : pointer_even[emit_lane];
    end

  // Output FIFOs. A word that finds its FIFO full is dropped, counted and
  // made up by a zero word in a later gap, before the row can finish. The
  // write commands downstream count words, so a short row would otherwise
  // take the first words of the next row and shift every later row in
  // SDRAM. The row reports an error and its tags are never written.
  logic score_space, pointer_space;
  logic score_empty, pointer_empty;
  logic pointer_word;
  logic [RANGE_BITS+3:0] score_owed;
  logic [RANGE_BITS+2:0] pointer_owed;
  logic score_fill, pointer_fill;
  logic score_owing, pointer_owing;
  logic [RANGE_BITS+3:0] score_owed_next;
  logic [RANGE_BITS+2:0] pointer_owed_next;

  // Whether a word is owed is kept in a flop of its own, so the FIFO write
  // enables do not wait on the compare of the counts. The flop is set by a
  // drop and cleared by the fill that pays the last word, which keeps the
  // count's adder off its path.
  assign pointer_word = word_valid && word_hypothesis[0];
  assign score_fill = !word_valid && score_owing;
  assign pointer_fill = !pointer_word && pointer_owing;

  lane_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) u_score_fifo (
    .clk, .reset(array_reset),
    .write_valid(word_valid || score_fill), .write_ready(score_space), .write_data(word_valid ? word_score : '0),
    .read_valid(score_valid), .read_ready(score_ready), .read_data(score_data),
    .empty(score_empty));

  lane_fifo #(.WIDTH(32), .DEPTH_LOG2(5)) u_pointer_fifo (
    .clk, .reset(array_reset),
    .write_valid(pointer_word || pointer_fill), .write_ready(pointer_space),
    .write_data(pointer_word ? word_pointer : '0),
    .read_valid(pointer_valid), .read_ready(pointer_ready), .read_data(pointer_data),
    .empty(pointer_empty));

  assign drop = word_valid && (!score_space || (word_hypothesis[0] && !pointer_space));

  assign score_owed_next = score_owed + (RANGE_BITS + 4)'(word_valid && !score_space)
                           - (RANGE_BITS + 4)'(score_fill && score_space);
  assign pointer_owed_next = pointer_owed + (RANGE_BITS + 3)'(pointer_word && !pointer_space)
                             - (RANGE_BITS + 3)'(pointer_fill && pointer_space);

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      score_owed <= '0;
      pointer_owed <= '0;
      score_owing <= 1'b0;
      pointer_owing <= 1'b0;
    end else begin
      score_owed <= score_owed_next;
      pointer_owed <= pointer_owed_next;
      score_owing <= (word_valid && !score_space) || (score_owing && !(score_fill && score_space && score_owed == 1));
      pointer_owing <= (pointer_word && !pointer_space)
                       || (pointer_owing && !(pointer_fill && pointer_space && pointer_owed == 1));
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (score_owing === (score_owed != 0) && pointer_owing === (pointer_owed != 0))
      else $error("owed flags differ from the counts: score %0d %0b, pointer %0d %0b",
                  score_owed, score_owing, pointer_owed, pointer_owing);
`endif

  // Best hypothesis of both cells, lowest hypothesis on a tie
  logic [1:0][15:0] top_score;
  logic [1:0][3:0]  top_hypothesis;
  logic [1:0][7:0]  top_pointer;
  logic [1:0]       best_pending;
  logic [PAIR_BITS-1:0] best_pair;
  logic                 best_side;

  // Cell 2p leaves first
  assign best_side = !best_pending[1];

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      top_score <= '0;
      top_hypothesis <= '0;
      top_pointer <= '0;
      best_pending <= '0;
      best_pair <= '0;
      best_valid <= 1'b0;
      best_range <= '0;
      best_score <= '0;
      best_hypothesis <= '0;
      best_pointer <= '0;
    end else begin
      if (word_valid)
        for (int side = 0; side < 2; side++)
          if (word_hypothesis == 4'd0 || word_score[16*side +: 16] > top_score[side]) begin
            top_score[side] <= word_score[16*side +: 16];
            top_hypothesis[side] <= word_hypothesis;
            top_pointer[side] <= word_cell_pointer[side];
          end

      if (word_valid && word_hypothesis == 4'd15) begin
        best_pending <= 2'b11;
        best_pair <= emit_pair;
      end else begin
        best_pending <= {1'b0, best_pending[1]};
      end

      best_valid <= best_pending[0];
      if (best_pending[0]) begin
        best_range <= {best_pair, best_side};
        best_score <= top_score[best_side];
        best_hypothesis <= top_hypothesis[best_side];
        best_pointer <= top_pointer[best_side];
      end
    end

  // Busy, done and error. Nothing refills the unit once it has drained, so
  // the drained flag is registered to keep it off the row_busy path.
  logic drained, drained_seen, drop_seen;
  assign drained = !start_waiting && !running && !(|stage_valid) && !emit_active && !word_valid &&
                   (best_pending == 2'b00) && !best_valid && score_empty && pointer_empty &&
                   !score_owing && !pointer_owing;

  // A drop reaches row_error one cycle later, still before row_busy falls
  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      drained_seen <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      drained_seen <= drained && !start_accept;
      drop_seen <= drop;
    end

  always_ff @(posedge clk or posedge array_reset)
    if (array_reset) begin
      row_busy <= 1'b0;
      row_done <= 1'b0;
      row_error <= 1'b0;
    end else begin
      row_done <= 1'b0;
      if (start_accept) begin
        row_busy <= 1'b1;
        row_error <= 1'b0;
      end else if (row_busy && drained_seen) begin
        row_busy <= 1'b0;
        row_done <= 1'b1;
      end
      if ((row_start && row_busy) || (row_begin && window_stale) || drop_seen ||
          (window_shift && shift_pending == 2'd3))
        row_error <= 1'b1;
    end

`ifndef SYNTHESIS
  // Crossbar checks. At most one lane may want a plane in any cycle, because
  // only port A is read, and the address of that plane's group must be the
  // column the lane wants.
  always @(posedge clk)
    if (stage_valid[2]) begin
      int wanted [16];
      for (int p = 0; p < 16; p++) wanted[p] = 0;
      for (int lane = 0; lane < 8; lane++) begin
        int hypothesis, plane_rate, plane_lateral, plane, wanted_column;
        hypothesis = 2 * lane + int'(stage_phase[2]);
        plane_rate = hypothesis / 4 + int'(stage_slot[2]) / 3 - 1;
        plane_lateral = hypothesis % 4 + int'(stage_slot[2]) % 3 - 1;
        if (plane_rate >= 0 && plane_rate <= 3 && plane_lateral >= 0 && plane_lateral <= 3) begin
          plane = 4 * plane_rate + plane_lateral;
          wanted[plane]++;
          wanted_column = 2 * int'(stage_pair[2]) + int'(stage_column[2]) - tbd_pkg::range_step(hypothesis) - 1;
          assert (read_address[plane] == RANGE_BITS'(wanted_column))
            else $error("lane %0d reads plane %0d at column %0d, port A has %0d",
                        lane, plane, wanted_column, read_address[plane]);
        end
      end
      for (int p = 0; p < 16; p++)
        assert (wanted[p] <= 1) else $error("plane %0d wanted by %0d lanes in one cycle", p, wanted[p]);
    end
`endif

endmodule
