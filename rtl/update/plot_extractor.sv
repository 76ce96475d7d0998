// Threshold, local maximum, backtrack and packet assembly. Rows of Smax, H
// and Bmax are kept in EBR, and every completed row triggers one scan that
// sends its video packet and tests the row two visits older against its 5 by
// 9 neighbourhood. Detections wait in a queue for a sequential backtrack that
// reads two backpointers from SDRAM B, and each row's plots leave in one
// packet once all of its backtracks have finished.
module plot_extractor #(
  parameter int AZ_BITS = 11,
  parameter int RANGE_BITS = 10
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [15:0]           threshold,
  input  logic [3:0]            video_shift,
  input  logic                  azimuth_unlock,

  input  logic                  row_start,
  input  logic                  row_valid,
  input  logic [15:0]           row_rotation,
  input  logic [AZ_BITS-1:0]    row_azimuth,
  input  logic [1:0]            row_pointer_slot,
  input  logic [4:0]            row_window,

  input  logic                  best_valid,
  input  logic [RANGE_BITS-1:0] best_range,
  input  logic [15:0]           best_score,
  input  logic [3:0]            best_hypothesis,
  input  logic [7:0]            best_pointer,

  output logic                  read_command_valid,
  input  logic                  read_command_ready,
  output logic [26:0]           read_command_address,
  output logic [14:0]           read_command_words,
  input  logic                  read_valid,
  output logic                  read_ready,
  input  logic [31:0]           read_data,

  output logic                  tag_query_valid,
  output logic [AZ_BITS-1:0]    tag_query_azimuth,
  output logic [1:0]            tag_query_slot,
  output logic [7:0]            tag_query_rotation,
  input  logic                  tag_answer_valid,
  input  logic                  tag_answer_match,

  output logic                  packet_valid,
  input  logic                  packet_ready,
  output logic [7:0]            packet_data,
  output logic                  packet_last,
  output logic [10:0]           packet_length,

  output logic                  detections_pulse,
  output logic                  dropped_row_pulse,
  output logic                  dropped_queue_pulse,
  output logic                  dropped_scan_pulse
);

  import tbd_pkg::*;

  localparam int NR = 1 << RANGE_BITS;
  localparam int NAZ = 1 << AZ_BITS;
  localparam int VISIT_BITS = 16 + AZ_BITS;
  localparam int SEQ_BITS = 8;
  localparam int SLOTS = 6;
  localparam int POINTER_SLOTS = 4;
  localparam int ROW_LIMIT = 32;
  localparam int SCAN_LIMIT = 8192;
  localparam int QUEUE_BITS = 6;
  localparam int RESULT_BITS = 5;
  localparam int POSITION_BITS = AZ_BITS + RANGE_BITS;
  // A scan starts eight columns left of the axis, so the window registers
  // fill with zeros instead of being cleared
  localparam int LEAD = 8;
  localparam int COLUMNS = LEAD + NR + 4;
  localparam int TIMEOUT_BITS = 17;

  typedef logic [VISIT_BITS-1:0] visit_t;
  typedef logic [SEQ_BITS-1:0]   seq_t;

  // Backpointer slot of a visit that lies `back` rotations before one stored
  // in `slot`. The slot is never derived from the 16-bit rotation itself,
  // because 65,536 is not a multiple of 3.
  function automatic logic [1:0] pointer_slot_back(input logic [1:0] slot, input logic [1:0] back);
    logic [2:0] sum;
    sum = 3'(slot) + 3'd3 - 3'(back);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Base-3 digits of a candidate index, most significant first. The loop
  // unrolls into a 7-input table, because division in logic would chain
  // three carry chains in one cycle.
  function automatic logic [7:0] candidate_digits(input logic [6:0] index);
    logic [7:0] digits;
    digits = '0;
    for (int k = 0; k < CANDIDATES; k++)
      if (index == 7'(k)) digits = {2'(k / 27), 2'((k / 9) % 3), 2'((k / 3) % 3), 2'(k % 3)};
    return digits;
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // Comparisons are written as the borrow of a subtraction, which maps onto
  // one carry chain with no extra LUTs
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = {1'b0, a} - {1'b0, b};
    return difference[16];
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return below(a, b) ? b : a;
  endfunction

  // Row intake. Each row records its visit distance to the row before it
  // (1, 2, or 3 for anything else), from which the scan finds its neighbours
  // without comparing visits. The distance is found by equality with the
  // last visit plus one and plus two, held in flops, so no subtraction sits
  // between the row start and the slot table.
  // The next sequence number has a flop of its own, for the centre distances
  seq_t                last_seq, last_seq_plus;
  logic [2:0]          last_slot;
  visit_t              visit_plus_one, visit_plus_two;
  logic                incoming, incoming_valid;
  logic [RANGE_BITS:0] incoming_cells;
  logic                complete_event, complete_good;
  logic                row_write;

  seq_t [SLOTS-1:0]       slot_seq;
  logic [SLOTS-1:0]       slot_complete, slot_good;
  logic [SLOTS-1:0][1:0]  slot_gap;
  logic [VISIT_BITS+6:0]  row_info [8];

  assign row_write = incoming && incoming_valid && best_valid && !incoming_cells[RANGE_BITS];
  assign complete_good = incoming_valid
                         && (incoming_cells[RANGE_BITS]
                             || (row_write && incoming_cells[RANGE_BITS-1:0] == RANGE_BITS'(NR - 1)));
  assign complete_event = incoming && (complete_good || !incoming_valid || row_start);

  always_ff @(posedge clk)
    if (row_start) row_info[next_slot(last_slot)] <= {row_rotation, row_azimuth, row_pointer_slot, row_window};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      last_seq <= '1;
      last_seq_plus <= '0;
      last_slot <= 3'(SLOTS - 1);
      visit_plus_one <= visit_t'(1);
      visit_plus_two <= visit_t'(2);
      incoming <= 1'b0;
      incoming_valid <= 1'b0;
      incoming_cells <= '0;
      slot_seq <= '0;
      slot_complete <= '0;
      slot_good <= '0;
      slot_gap <= '0;
    end else begin
      if (row_write) incoming_cells <= incoming_cells + 1'b1;

      if (complete_event) begin
        incoming <= 1'b0;
        slot_complete[last_slot] <= 1'b1;
        slot_good[last_slot] <= complete_good;
      end

      if (row_start) begin
        last_seq <= last_seq + 1'b1;
        last_seq_plus <= last_seq_plus + 1'b1;
        last_slot <= next_slot(last_slot);
        visit_plus_one <= {row_rotation, row_azimuth} + visit_t'(1);
        visit_plus_two <= {row_rotation, row_azimuth} + visit_t'(2);
        incoming <= 1'b1;
        incoming_valid <= row_valid;
        incoming_cells <= '0;
        slot_seq[next_slot(last_slot)] <= last_seq_plus;
        slot_complete[next_slot(last_slot)] <= 1'b0;
        slot_good[next_slot(last_slot)] <= 1'b0;
        slot_gap[next_slot(last_slot)] <= ({row_rotation, row_azimuth} == visit_plus_one) ? 2'd1
                                          : ({row_rotation, row_azimuth} == visit_plus_two) ? 2'd2 : 2'd3;
      end
    end

  // Completed rows wait here for their scan
  logic              job_valid, job_take;
  logic [SEQ_BITS+2:0] job_word;
  logic [2:0]        job_count;
  logic              job_space;

  tbd_sync_fifo #(.WIDTH(SEQ_BITS + 3), .DEPTH_LOG2(2)) u_jobs (
    .clk, .reset, .clear(1'b0),
    .write_valid(complete_event), .write_ready(job_space),
    .write_data({last_seq, last_slot}),
    .read_valid(job_valid), .read_ready(job_take), .read_data(job_word),
    .count(job_count));

  // Row memories, Smax for six rows and H with Bmax for four. A read is
  // issued at the scan's column and held in the block's output register
  // while the scan stalls, so the pair of enables replaces the two fabric
  // stages that once followed each block.
  logic [SLOTS-1:0][15:0]         score_held;
  logic [POINTER_SLOTS-1:0][11:0] pointer_held;
  logic [RANGE_BITS-1:0]          scan_address, center_address;
  logic                           scan_read;
  logic                           advance;
  logic                           packet_space;

  for (genvar s = 0; s < SLOTS; s++) begin : g_score
    tbd_block_ram #(.WIDTH(16), .DEPTH_LOG2(RANGE_BITS)) u_block (
      .write_clk(clk), .write_enable(row_write && last_slot == 3'(s)),
      .write_address(best_range), .write_data(best_score),
      .read_clk(clk), .read_enable(scan_read), .read_address(scan_address),
      .output_enable(advance), .read_data(score_held[s]));
  end

  for (genvar s = 0; s < POINTER_SLOTS; s++) begin : g_pointer
    tbd_block_ram #(.WIDTH(12), .DEPTH_LOG2(RANGE_BITS)) u_block (
      .write_clk(clk), .write_enable(row_write && last_seq[1:0] == 2'(s)),
      .write_address(best_range), .write_data({best_hypothesis, best_pointer}),
      .read_clk(clk), .read_enable(scan_read), .read_address(center_address),
      .output_enable(advance), .read_data(pointer_held[s]));
  end

  // Scan control
  typedef enum logic [2:0] {
    SCAN_IDLE, SCAN_SELECT, SCAN_DECIDE, SCAN_LOOKUP, SCAN_WAIT_PORT, SCAN_HEADER, SCAN_RUN, SCAN_FINISH
  } scan_state_t;

  // Slot a fixed distance round the ring, written as a table so no adder is
  // built for it
  function automatic logic [2:0] slot_plus(input logic [2:0] slot, input int offset);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < SLOTS; i++)
      if (slot == 3'(i)) result = 3'((i + offset + SLOTS) % SLOTS);
    return result;
  endfunction

  scan_state_t         scan_state;
  seq_t                job_seq, center_seq;
  logic [2:0]          job_slot, center_slot;
  visit_t              job_visit, center_visit;
  logic [4:0]          job_window;
  logic                job_good;
  logic                video_active, center_active;
  seq_t                active_seq;
  logic [2:0]          active_slot;
  logic [3:0][2:0]     neighbour_slot;
  logic [3:0]          neighbour_present;
  logic [RANGE_BITS+2:0] column;
  logic                pipeline_busy;
  logic [3:0]          header_index;
  logic                port_video, port_plot;
  logic                decide_skip, decide_take, unlock_seen;

  seq_t                center_ahead, incoming_lead;
  logic                center_held, center_eligible, center_overrun;
  logic [2:0]          slot_after, slot_after2, slot_before, slot_before2;
  logic [1:0]          gap_after, gap_after2, gap_centre, gap_before;
  logic                have_after, have_after2, have_before, have_before2;
  logic [3:0][2:0]     found_slot;
  logic [3:0]          found;
  visit_t              job_visit_now, centre_visit_now;
  logic [4:0]          job_window_now;
  logic [1:0]          centre_pointer_slot_now, center_pointer_slot;

  assign job_visit_now = row_info[job_word[2:0]][VISIT_BITS+6:7];
  assign job_window_now = row_info[job_word[2:0]][4:0];
  assign {centre_visit_now, centre_pointer_slot_now} = row_info[center_slot][VISIT_BITS+6:5];

  assign job_take = (scan_state == SCAN_IDLE) && job_valid;
  assign center_held = slot_complete[center_slot] && (slot_seq[center_slot] == center_seq);

  // Rows after the centre are complete when they are no newer than the job's
  // row. Rows before it are still held, because the intake never runs more
  // than three rows ahead of a centre that is scanned.
  assign gap_after = slot_gap[slot_after];
  assign gap_after2 = slot_gap[slot_after2];
  assign gap_centre = slot_gap[center_slot];
  assign gap_before = slot_gap[slot_before];
  assign have_after = center_ahead != '0 && slot_good[slot_after];
  assign have_after2 = center_ahead[SEQ_BITS-1:1] != '0 && slot_good[slot_after2];
  assign have_before = slot_complete[slot_before] && slot_good[slot_before];
  assign have_before2 = slot_complete[slot_before2] && slot_good[slot_before2];

  // The job's row is at least two visits after the centre
  assign center_eligible = !center_ahead[SEQ_BITS-1] && center_held
                           && (center_ahead[SEQ_BITS-1:1] != '0 || (center_ahead == seq_t'(1) && gap_after >= 2'd2));

  // The scan of a row would race the intake if a newer row were already
  // writing into the block of its d = -2 neighbour, so such a row is skipped.
  assign center_overrun = incoming && incoming_lead[SEQ_BITS-1:2] != '0;

  always_comb begin
    // d = -2
    found_slot[0] = (gap_centre == 2'd2) ? slot_before : slot_before2;
    found[0] = (gap_centre == 2'd2) ? have_before : (gap_centre == 2'd1 && gap_before == 2'd1 && have_before2);
    // d = -1
    found_slot[1] = slot_before;
    found[1] = gap_centre == 2'd1 && have_before;
    // d = +1
    found_slot[2] = slot_after;
    found[2] = gap_after == 2'd1 && have_after;
    // d = +2
    found_slot[3] = (gap_after == 2'd2) ? slot_after : slot_after2;
    found[3] = (gap_after == 2'd2) ? have_after : (gap_after == 2'd1 && gap_after2 == 2'd1 && have_after2);
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      scan_state <= SCAN_IDLE;
      job_slot <= '0;
      job_visit <= '0;
      job_window <= '0;
      job_good <= 1'b0;
      center_visit <= '0;
      center_pointer_slot <= '0;
      active_seq <= '0;
      active_slot <= '0;
      video_active <= 1'b0;
      center_active <= 1'b0;
      neighbour_slot <= '0;
      neighbour_present <= '0;
      column <= '0;
      header_index <= '0;
      port_video <= 1'b0;
      decide_skip <= 1'b0;
      decide_take <= 1'b0;
      unlock_seen <= 1'b0;
    end else begin
      case (scan_state)
        SCAN_IDLE:
          if (job_valid) begin
            job_slot <= job_word[2:0];
            job_visit <= job_visit_now;
            job_window <= job_window_now;
            job_good <= slot_good[job_word[2:0]];
            video_active <= 1'b1;
            scan_state <= SCAN_SELECT;
          end

        // The choice is registered before it is acted on, to keep the slot
        // table reads off the centre pointer's enable
        SCAN_SELECT: begin
          center_active <= 1'b0;
          decide_skip <= !center_ahead[SEQ_BITS-1] && (!center_held || center_overrun
                                                       || (center_eligible && !slot_good[center_slot]));
          decide_take <= center_eligible;
          center_visit <= centre_visit_now;
          center_pointer_slot <= centre_pointer_slot_now;
          neighbour_slot <= found_slot;
          neighbour_present <= found;
          scan_state <= SCAN_DECIDE;
        end

        SCAN_DECIDE: begin
          if (unlock_seen) begin
            scan_state <= SCAN_SELECT;
          end else if (decide_skip) begin
            scan_state <= SCAN_SELECT;
          end else if (decide_take) begin
            center_active <= 1'b1;
            active_seq <= center_seq;
            active_slot <= center_slot;
            scan_state <= SCAN_LOOKUP;
          end else if (video_active) begin
            scan_state <= SCAN_WAIT_PORT;
          end else begin
            scan_state <= SCAN_IDLE;
          end
        end

        SCAN_LOOKUP:
          if (video_active) scan_state <= SCAN_WAIT_PORT;
          else scan_state <= SCAN_RUN;

        SCAN_WAIT_PORT:
          if (!port_plot) begin
            port_video <= 1'b1;
            header_index <= '0;
            scan_state <= SCAN_HEADER;
          end

        SCAN_HEADER:
          if (packet_space) begin
            header_index <= header_index + 1'b1;
            if (header_index == 4'd11) scan_state <= SCAN_RUN;
          end

        SCAN_RUN:
          if (advance && column == (RANGE_BITS + 3)'(COLUMNS - 1)) scan_state <= SCAN_FINISH;

        SCAN_FINISH:
          if (!pipeline_busy) begin
            port_video <= 1'b0;
            video_active <= 1'b0;
            center_active <= 1'b0;
            scan_state <= SCAN_SELECT;
          end

        default: scan_state <= SCAN_IDLE;
      endcase

      if (scan_state != SCAN_RUN) column <= '0;
      else if (advance) column <= column + 1'b1;

      unlock_seen <= azimuth_unlock;
    end

  // Threshold and video shift of the scan, taken only while no scan runs, so
  // a row's video packet and its detections each see one value
  logic [15:0] scan_threshold;
  logic [3:0]  scan_video_shift;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      scan_threshold <= DEFAULT_THRESHOLD;
      scan_video_shift <= DEFAULT_VIDEO_SHIFT;
    end else if (scan_state == SCAN_IDLE) begin
      scan_threshold <= threshold;
      scan_video_shift <= video_shift;
    end

  // Centre and job sequence numbers. The centre moves on after a skip or a
  // finished scan, and rows still waiting for their successors are dropped
  // on unlock. The distances that SCAN_SELECT tests are kept in flops. Each
  // is worked out for every way the numbers can move in this cycle, and the
  // late step, load, row start and unlock only pick one. A job is loaded
  // only in SCAN_IDLE and the centre steps only in the other states.
  logic center_step, job_load;
  logic [2:0] center_slot_next;
  logic centre_kept, unlock_kept, centre_scanned;
  seq_t job_word_seq;
  seq_t ahead_keep, ahead_step, ahead_unlock, loaded_keep, loaded_unlock;
  seq_t lead_keep, lead_up, lead_down;

  assign center_step = (scan_state == SCAN_DECIDE && !unlock_seen && decide_skip)
                       || (scan_state == SCAN_FINISH && !pipeline_busy && center_active && centre_scanned);
  assign job_load = scan_state == SCAN_IDLE && job_valid;
  assign job_word_seq = job_word[SEQ_BITS+2:3];
  assign center_slot_next = azimuth_unlock ? next_slot(last_slot) : center_step ? next_slot(center_slot) : center_slot;

  // a - b - 1 is written as a + ~b, one carry chain
  assign ahead_keep = job_seq - center_seq;
  assign ahead_step = job_seq + ~center_seq;
  assign ahead_unlock = job_seq + ~last_seq;
  assign loaded_keep = job_word_seq - center_seq;
  assign loaded_unlock = job_word_seq + ~last_seq;
  assign lead_keep = last_seq - center_seq;
  assign lead_up = last_seq_plus - center_seq;
  assign lead_down = last_seq + ~center_seq;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      job_seq <= '0;
      center_seq <= '0;
      center_slot <= '0;
      slot_after <= slot_plus(3'd0, 1);
      slot_after2 <= slot_plus(3'd0, 2);
      slot_before <= slot_plus(3'd0, -1);
      slot_before2 <= slot_plus(3'd0, -2);
      center_ahead <= '0;
      incoming_lead <= '1;
    end else begin
      if (job_load) job_seq <= job_word_seq;

      if (azimuth_unlock) center_seq <= last_seq_plus;
      else if (center_step) center_seq <= center_seq + 1'b1;

      // Neighbour slots move with the centre
      center_slot <= center_slot_next;
      slot_after <= slot_plus(center_slot_next, 1);
      slot_after2 <= slot_plus(center_slot_next, 2);
      slot_before <= slot_plus(center_slot_next, -1);
      slot_before2 <= slot_plus(center_slot_next, -2);

      if (azimuth_unlock) center_ahead <= job_load ? loaded_unlock : ahead_unlock;
      else if (job_load) center_ahead <= loaded_keep;
      else if (center_step) center_ahead <= ahead_step;
      else center_ahead <= ahead_keep;

      if (azimuth_unlock) incoming_lead <= {SEQ_BITS{!row_start}};
      else if (row_start == center_step) incoming_lead <= lead_keep;
      else if (row_start) incoming_lead <= lead_up;
      else incoming_lead <= lead_down;
    end

  // Whether the centre is still the row that was scanned. SCAN_FINISH comes
  // long after the centre was taken, and in between the centre moves only on
  // unlock, so the compare is registered, with a second one for the centre
  // that an unlock in the cycle before has set.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      centre_kept <= 1'b1;
      unlock_kept <= 1'b0;
    end else begin
      centre_kept <= center_seq == active_seq;
      unlock_kept <= last_seq_plus == active_seq;
    end

  assign centre_scanned = unlock_seen ? unlock_kept : centre_kept;

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (scan_state != SCAN_FINISH || centre_scanned === (center_seq == active_seq))
      else $error("plot_extractor: registered centre compare differs");

  always @(posedge clk)
    if (row_start) assert (last_seq_plus === seq_t'(last_seq + 1'b1)) else $error("plot_extractor: last_seq_plus differs");

  always @(posedge clk)
    assert (center_ahead === job_seq - center_seq && incoming_lead === last_seq - center_seq)
      else $error("plot_extractor: centre distances %0d %0d differ from the sequence numbers", center_ahead,
                  incoming_lead);
`endif

  // Scan pipeline. Stage 1 holds the registered block outputs for column k,
  // and from stage 4 the window shift registers hold columns k-8 to k with
  // the centre at k-4.
  localparam int DEPTH = 6;

  logic [DEPTH:1]          stage_valid;
  logic [RANGE_BITS+2:0]   stage_column [1:4];
  logic [11:0]             stage_pointer [2:4];

  logic                    read_valid_block;
  logic [RANGE_BITS+2:0]   read_column;

  logic [4:0][15:0]        window_column;
  logic [15:0]             video_value;
  logic [15:0]             earlier_column, later_column, centre_column;
  logic [7:0]              video_byte;
  logic                    video_out, video_cell, video_final;

  logic [8:0][15:0]        earlier_window, later_window, centre_window;

  assign scan_read = advance && (scan_state == SCAN_RUN);
  assign scan_address = RANGE_BITS'(column - LEAD);
  assign center_address = RANGE_BITS'(column - (RANGE_BITS + 3)'(LEAD + 4));
  assign video_out = video_active && stage_valid[3] && video_cell;
  assign advance = !(video_out && !packet_space);

  // Busy flag of the scan pipeline, a flop of its own for the centre step
  always_ff @(posedge clk or posedge reset)
    if (reset) pipeline_busy <= 1'b0;
    else if (advance) pipeline_busy <= scan_read || read_valid_block || (|stage_valid[DEPTH-1:1]);

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (pipeline_busy === (read_valid_block || (|stage_valid)))
      else $error("plot_extractor: pipeline busy flag differs from the stages");

  // The scan's threshold and video shift change only between scans
  logic [19:0] scan_values_before;
  logic        between_scans;

  always @(posedge clk or posedge reset)
    if (reset) between_scans <= 1'b1;
    else between_scans <= scan_state == SCAN_IDLE && !pipeline_busy;

  always @(posedge clk) scan_values_before <= {scan_threshold, scan_video_shift};

  always @(posedge clk)
    assert (between_scans || {scan_threshold, scan_video_shift} === scan_values_before)
      else $error("plot_extractor: threshold or video shift changed during a scan");
`endif

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stage_valid <= '0;
      read_valid_block <= 1'b0;
      read_column <= '0;
      for (int i = 1; i <= 4; i++) stage_column[i] <= '0;
      for (int i = 2; i <= 4; i++) stage_pointer[i] <= '0;
      window_column <= '0;
      video_value <= '0;
      earlier_column <= '0;
      later_column <= '0;
      centre_column <= '0;
      video_byte <= '0;
      video_cell <= 1'b0;
      video_final <= 1'b0;
      earlier_window <= '0;
      later_window <= '0;
      centre_window <= '0;
    end else if (advance) begin
      read_valid_block <= scan_read;
      read_column <= column;
      stage_valid <= {stage_valid[DEPTH-1:1], read_valid_block};

      stage_column[1] <= read_column;

      // Stage 1 to 2, column values by row offset
      stage_column[2] <= stage_column[1];
      stage_pointer[2] <= pointer_held[active_seq[1:0]];
      if (stage_column[1] < (RANGE_BITS + 3)'(LEAD) || stage_column[1] >= (RANGE_BITS + 3)'(LEAD + NR)
          || !center_active) begin
        window_column <= '0;
      end else begin
        window_column[0] <= neighbour_present[0] ? score_held[neighbour_slot[0]] : 16'd0;
        window_column[1] <= neighbour_present[1] ? score_held[neighbour_slot[1]] : 16'd0;
        window_column[2] <= score_held[active_slot];
        window_column[3] <= neighbour_present[2] ? score_held[neighbour_slot[2]] : 16'd0;
        window_column[4] <= neighbour_present[3] ? score_held[neighbour_slot[3]] : 16'd0;
      end
      video_value <= job_good ? score_held[job_slot] : 16'd0;

      // Stage 2 to 3, vertical maxima and the video byte
      stage_column[3] <= stage_column[2];
      video_cell <= (stage_column[2] >= (RANGE_BITS + 3)'(LEAD)) && (stage_column[2] < (RANGE_BITS + 3)'(LEAD + NR));
      video_final <= stage_column[2] == (RANGE_BITS + 3)'(LEAD + NR - 1);
      stage_pointer[3] <= stage_pointer[2];
      earlier_column <= larger(window_column[0], window_column[1]);
      later_column <= larger(window_column[3], window_column[4]);
      centre_column <= window_column[2];
      video_byte <= ((video_value >> scan_video_shift) > 16'd255) ? 8'hFF : 8'(video_value >> scan_video_shift);

      // Stage 3 to 4, window shift
      if (stage_valid[3]) begin
        earlier_window <= {earlier_column, earlier_window[8:1]};
        later_window <= {later_column, later_window[8:1]};
        centre_window <= {centre_column, centre_window[8:1]};
      end
      stage_column[4] <= stage_column[3];
      stage_pointer[4] <= stage_pointer[3];
    end

  // Neighbourhood test. Entry 0 of a window is column k-8 and entry 8 is
  // column k. Earlier neighbours must be strictly below the centre, later
  // ones at most equal, so a plateau gives exactly one detection. The centre
  // is compared with each neighbour directly, which is cheaper than building
  // the two maxima first.
  logic [12:0]           below_earlier, below_later;
  logic [15:0]           centre_value;
  logic [11:0]           centre_pointer;
  logic [RANGE_BITS-1:0] centre_range;
  logic                  centre_on_axis, centre_over_threshold;
  logic                  detection;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      below_earlier <= '0;
      below_later <= '0;
      centre_value <= '0;
      centre_over_threshold <= 1'b0;
      centre_pointer <= '0;
      centre_range <= '0;
      centre_on_axis <= 1'b0;
    end else if (advance) begin
      for (int i = 0; i < 9; i++) begin
        below_earlier[i] <= below(earlier_window[i], centre_window[4]);
        below_later[i] <= !below(centre_window[4], later_window[i]);
      end
      for (int i = 0; i < 4; i++) begin
        below_earlier[9 + i] <= below(centre_window[i], centre_window[4]);
        below_later[9 + i] <= !below(centre_window[4], centre_window[5 + i]);
      end
      centre_value <= centre_window[4];
      centre_over_threshold <= !below(centre_window[4], scan_threshold);
      centre_pointer <= stage_pointer[4];
      centre_range <= RANGE_BITS'(stage_column[4] - (RANGE_BITS + 3)'(LEAD + 4));
      centre_on_axis <= stage_valid[4] && center_active && (stage_column[4] >= (RANGE_BITS + 3)'(LEAD + 4));
    end

  // The decision is registered once more, because the queue and the four
  // counters fan out from it
  logic [15:0]           detected_value;
  logic [11:0]           detected_pointer;
  logic [RANGE_BITS-1:0] detected_range;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      detection <= 1'b0;
      detected_value <= '0;
      detected_pointer <= '0;
      detected_range <= '0;
    end else begin
      detection <= advance && centre_on_axis && stage_valid[5] && centre_over_threshold
                   && (&below_earlier) && (&below_later);
      if (advance) begin
        detected_value <= centre_value;
        detected_pointer <= centre_pointer;
        detected_range <= centre_range;
      end
    end

  // Plot results of the row being traced
  typedef enum logic [1:0] {RESULT_EMPTY, RESULT_FILLING, RESULT_READY, RESULT_SENDING} result_state_t;
  result_state_t         result_state, result_state_next;
  visit_t                result_visit;
  logic [RESULT_BITS:0]  result_count;
  localparam int RESULT_ENTRY = RANGE_BITS + 4 + 16 + 2 + 3 * POSITION_BITS;

  // Admission to the backtrack queue
  localparam int ENTRY_BITS = VISIT_BITS + RANGE_BITS + 4 + 16 + 8 + 2;

  logic [5:0]            row_queued;
  logic [13:0]           scan_queued;
  logic [15:0]           scan_rotation;
  logic                  scan_rotation_seen;
  logic [QUEUE_BITS:0]   queue_write, queue_read, queue_count;
  logic                  queue_full, queue_empty, queue_occupied, queue_push, queue_pop, head_valid;
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  row_full, scan_full;

  assign queue_full = queue_count[QUEUE_BITS];
  assign queue_empty = !queue_occupied;
  // The rotation of the scan count is set when each scan starts, so the
  // scan's full flag follows the count alone
  assign queue_push = detection && !row_full && !scan_full && !queue_full;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      detections_pulse <= 1'b0;
      dropped_row_pulse <= 1'b0;
      dropped_scan_pulse <= 1'b0;
      dropped_queue_pulse <= 1'b0;
    end else begin
      detections_pulse <= detection;
      dropped_row_pulse <= detection && row_full;
      dropped_scan_pulse <= detection && !row_full && scan_full;
      dropped_queue_pulse <= detection && !row_full && !scan_full && queue_full;
    end

  // The rotation test is registered in SCAN_DECIDE, as neither the centre's
  // visit nor the scan's rotation changes before SCAN_LOOKUP acts on it. The
  // full flags are flops that follow the counts.
  logic rotation_changed;

  always_ff @(posedge clk or posedge reset)
    if (reset) rotation_changed <= 1'b0;
    else rotation_changed <= !scan_rotation_seen || scan_rotation != center_visit[VISIT_BITS-1:AZ_BITS];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      row_queued <= '0;
      scan_queued <= '0;
      row_full <= 1'b0;
      scan_full <= 1'b0;
      scan_rotation <= '0;
      scan_rotation_seen <= 1'b0;
    end else begin
      if (scan_state == SCAN_LOOKUP) begin
        row_queued <= '0;
        row_full <= 1'b0;
        if (rotation_changed) begin
          scan_rotation <= center_visit[VISIT_BITS-1:AZ_BITS];
          scan_rotation_seen <= 1'b1;
          scan_queued <= '0;
          scan_full <= 1'b0;
        end
      end else if (queue_push) begin
        row_queued <= row_queued + 1'b1;
        scan_queued <= scan_queued + 1'b1;
        row_full <= row_queued == 6'(ROW_LIMIT - 1);
        scan_full <= scan_queued == 14'(SCAN_LIMIT - 1);
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (row_full === (row_queued == 6'(ROW_LIMIT)) && scan_full === (scan_queued == 14'(SCAN_LIMIT)))
      else $error("plot_extractor: full flags differ from the counts");
`endif

  // The queue block is read every cycle at the head, and its output
  // register is the head. A head written at the edge before its read is not
  // defined, so the settle count also restarts in the cycle after a push to
  // the head's own place. The head and its row match are good three cycles
  // after the last restart over a non-empty queue.
  logic [1:0]            head_settle;
  logic                  head_same_row;
  logic                  pushed_last;
  logic [QUEUE_BITS-1:0] pushed_address;
  logic                  head_fresh;

  tbd_block_ram #(.WIDTH(ENTRY_BITS), .DEPTH_LOG2(QUEUE_BITS)) u_queue (
    .write_clk(clk), .write_enable(queue_push), .write_address(queue_write[QUEUE_BITS-1:0]),
    .write_data({center_visit, detected_range, detected_pointer[11:8], detected_value, detected_pointer[7:0],
                 center_pointer_slot}),
    .read_clk(clk), .read_enable(1'b1), .read_address(queue_read[QUEUE_BITS-1:0]),
    .output_enable(1'b1), .read_data(queue_head));

  assign head_fresh = pushed_last && (pushed_address == queue_read[QUEUE_BITS-1:0]);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      head_settle <= '0;
      head_same_row <= 1'b0;
      pushed_last <= 1'b0;
      pushed_address <= '0;
    end else begin
      head_same_row <= queue_head[ENTRY_BITS-1 -: VISIT_BITS] == result_visit;
      pushed_last <= queue_push;
      pushed_address <= queue_write[QUEUE_BITS-1:0];
      if (queue_pop || queue_empty || head_fresh) head_settle <= '0;
      else if (head_settle != 2'd3) head_settle <= head_settle + 1'b1;
    end

  assign head_valid = (head_settle == 2'd3) && !queue_empty;

  // Occupancy is a flop, set from the count and this cycle's push and pop,
  // because it gates the pop, the head and the result close
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_occupied <= 1'b0;
    end else begin
      if (queue_push) queue_write <= queue_write + 1'b1;
      if (queue_pop) queue_read <= queue_read + 1'b1;
      if (queue_push && !queue_pop) queue_count <= queue_count + 1'b1;
      else if (queue_pop && !queue_push) queue_count <= queue_count - 1'b1;

      if (queue_push && !queue_pop) queue_occupied <= 1'b1;
      else if (queue_pop && !queue_push) queue_occupied <= queue_count != (QUEUE_BITS + 1)'(1);
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (queue_occupied === (queue_write != queue_read)) else $error("plot_extractor: queue occupancy flag differs");
`endif

  // Backtrack
  typedef enum logic [2:0] {
    TRACE_IDLE, TRACE_DECODE, TRACE_OFFSET, TRACE_STEP, TRACE_TAG, TRACE_COMMAND, TRACE_DATA, TRACE_STORE
  } trace_state_t;

  trace_state_t          trace_state;
  visit_t                trace_visit;
  logic [RANGE_BITS-1:0] trace_range;
  logic [3:0]            trace_hypothesis;
  logic [7:0]            trace_pointer;
  logic [1:0]            trace_steps;
  logic [2:0][POSITION_BITS-1:0] trace_position;
  logic [RANGE_BITS-1:0] plot_range;
  logic [3:0]            plot_hypothesis;
  logic [15:0]           plot_score;
  logic [TIMEOUT_BITS-1:0] trace_wait;
  logic                  trace_timeout;

  logic [1:0]            step_di, step_dj, step_e, step_f, step_i, step_j;
  logic                  step_valid;


  visit_t                head_visit;
  logic                  scan_owns_result;

  // The centre and result visits are compared a cycle late. The stale value
  // is never used, because center_visit changes only in SCAN_SELECT, which
  // clears center_active, and result_visit changes only at a pop, after
  // which the trace is not idle. center_active alone implies the scan states
  // from SCAN_LOOKUP to SCAN_FINISH.
  logic visit_match;

  always_ff @(posedge clk or posedge reset)
    if (reset) visit_match <= 1'b1;
    else visit_match <= center_visit == result_visit;

  assign head_visit = queue_head[ENTRY_BITS-1 -: VISIT_BITS];
  assign scan_owns_result = center_active && visit_match;
  assign trace_timeout = trace_wait == '1;

  // Step arithmetic, offsets first and the moves a cycle later
  logic [1:0]            hyp_i, hyp_j;
  logic signed [3:0]     offset_i, offset_j, offset_range;
  logic signed [2:0]     offset_azimuth;
  logic signed [3:0]     move_range;
  logic signed [2:0]     move_azimuth;
  logic                  inside_grid;
  logic signed [RANGE_BITS+1:0] next_range;
  visit_t                next_visit;
  logic                  next_inside;

  assign hyp_i = trace_hypothesis[3:2];
  assign hyp_j = trace_hypothesis[1:0];
  assign offset_i = $signed({2'b00, hyp_i}) + $signed({2'b00, step_di}) - 4'sd1;
  assign offset_j = $signed({2'b00, hyp_j}) + $signed({2'b00, step_dj}) - 4'sd1;
  assign offset_range = $signed({2'b00, step_f}) - 4'sd1 - 4'(range_step(int'(trace_hypothesis)));
  assign offset_azimuth = $signed({1'b0, step_e}) - 3'sd1
                          - 3'(azimuth_step(int'(trace_hypothesis), int'(trace_range[RANGE_BITS-1:1])));

  assign next_range = $signed({2'b00, trace_range}) + (RANGE_BITS + 2)'(move_range);
  assign next_visit = trace_visit - visit_t'(NAZ) + visit_t'(move_azimuth);
  assign next_inside = inside_grid && (next_range[RANGE_BITS+1:RANGE_BITS] == 2'b00);

  // Backpointer word of the current state
  logic [1:0] trace_slot;
  logic [1:0] step_back;

  assign step_back = trace_visit[AZ_BITS +: 2] - next_visit[AZ_BITS +: 2];
  assign read_command_address = 27'({trace_slot, trace_visit[AZ_BITS-1:0], trace_range[RANGE_BITS-1:1],
                                     trace_hypothesis[3:1], 2'b00});
  assign read_command_words = 15'd1;
  // Words that arrive outside TRACE_DATA belong to a read given up after a
  // time-out, so they are taken and dropped rather than left to block the port
  always_ff @(posedge clk or posedge reset)
    if (reset) read_ready <= 1'b0;
    else read_ready <= 1'b1;

  assign tag_query_azimuth = trace_visit[AZ_BITS-1:0];
  assign tag_query_slot = trace_slot;
  assign tag_query_rotation = trace_visit[AZ_BITS +: 8];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      trace_state <= TRACE_IDLE;
      trace_visit <= '0;
      trace_slot <= '0;
      trace_range <= '0;
      trace_hypothesis <= '0;
      trace_pointer <= '0;
      trace_steps <= '0;
      trace_position <= '0;
      plot_range <= '0;
      plot_hypothesis <= '0;
      plot_score <= '0;
      tag_query_valid <= 1'b0;
      read_command_valid <= 1'b0;
      trace_wait <= '0;
      step_di <= '0;
      step_dj <= '0;
      step_e <= '0;
      step_f <= '0;
      step_i <= '0;
      step_j <= '0;
      step_valid <= 1'b0;
      inside_grid <= 1'b0;
      move_range <= '0;
      move_azimuth <= '0;
    end else begin
      if (trace_state == TRACE_TAG || trace_state == TRACE_DATA) trace_wait <= trace_wait + 1'b1;
      else trace_wait <= '0;

      case (trace_state)
        TRACE_IDLE:
          if (queue_pop) begin
            {trace_visit, trace_range, trace_hypothesis, plot_score, trace_pointer, trace_slot} <= queue_head;
            plot_range <= queue_head[ENTRY_BITS-VISIT_BITS-1 -: RANGE_BITS];
            plot_hypothesis <= queue_head[ENTRY_BITS-VISIT_BITS-RANGE_BITS-1 -: 4];
            trace_steps <= '0;
            trace_position <= '0;
            trace_state <= TRACE_DECODE;
          end

        // k = 27 (di + 1) + 9 (dj + 1) + 3 (e + 1) + (f + 1), digits held as di + 1 etc.
        TRACE_DECODE: begin
          step_valid <= trace_pointer[7] && (trace_pointer[6:0] < 7'(CANDIDATES));
          {step_di, step_dj, step_e, step_f} <= candidate_digits(trace_pointer[6:0]);
          trace_state <= TRACE_OFFSET;
        end

        TRACE_OFFSET: begin
          inside_grid <= step_valid && (offset_i >= 0) && (offset_i <= 3) && (offset_j >= 0) && (offset_j <= 3);
          move_range <= offset_range;
          move_azimuth <= offset_azimuth;
          step_i <= offset_i[1:0];
          step_j <= offset_j[1:0];
          trace_state <= TRACE_STEP;
        end

        TRACE_STEP:
          if (!next_inside) begin
            trace_state <= TRACE_STORE;
          end else begin
            trace_position[trace_steps] <= {next_visit[AZ_BITS-1:0], RANGE_BITS'(next_range)};
            trace_steps <= trace_steps + 1'b1;
            trace_visit <= next_visit;
            trace_slot <= pointer_slot_back(trace_slot, step_back);
            trace_range <= RANGE_BITS'(next_range);
            trace_hypothesis <= {step_i, step_j};
            if (trace_steps == 2'd2) begin
              trace_state <= TRACE_STORE;
            end else begin
              trace_state <= TRACE_TAG;
              tag_query_valid <= 1'b1;
            end
          end

        TRACE_TAG: begin
          tag_query_valid <= 1'b0;
          if (tag_answer_valid) begin
            if (tag_answer_match) begin
              trace_state <= TRACE_COMMAND;
              read_command_valid <= 1'b1;
            end else begin
              trace_state <= TRACE_STORE;
            end
          end
          else if (trace_timeout) trace_state <= TRACE_STORE;
        end

        TRACE_COMMAND:
          if (read_command_ready) begin
            trace_state <= TRACE_DATA;
            read_command_valid <= 1'b0;
          end

        TRACE_DATA:
          if (read_valid && read_ready) begin
            trace_pointer <= read_data[8 * {trace_hypothesis[0], trace_range[0]} +: 8];
            trace_state <= TRACE_DECODE;
          end else if (trace_timeout) begin
            trace_state <= TRACE_STORE;
          end

        TRACE_STORE:
          trace_state <= TRACE_IDLE;

        default: trace_state <= TRACE_IDLE;
      endcase
    end

  // Plot packet
  logic [RESULT_BITS:0]    send_index;
  logic [4:0]              send_byte;
  logic                    send_header;
  logic                    send_final;
  logic [RESULT_ENTRY-1:0] result_read;
  logic                    plot_out;

  // The next record is read from the block well ahead of its use, because
  // the address changes only at a record boundary and a record takes 20
  // bytes. No record is written while a packet is sent.
  logic [RESULT_BITS-1:0] fetch_index;

  assign fetch_index = send_header ? '0 : RESULT_BITS'(send_index + 1'b1);

  tbd_block_ram #(.WIDTH(RESULT_ENTRY), .DEPTH_LOG2(RESULT_BITS)) u_results (
    .write_clk(clk), .write_enable(trace_state == TRACE_STORE), .write_address(result_count[RESULT_BITS-1:0]),
    .write_data({plot_range, plot_hypothesis, plot_score, trace_steps,
                 trace_position[0], trace_position[1], trace_position[2]}),
    .read_clk(clk), .read_enable(1'b1), .read_address(fetch_index),
    .output_enable(1'b1), .read_data(result_read));

  assign plot_out = result_state == RESULT_SENDING;

  // Last record flag, a cycle behind send_index. The index moves at a record
  // boundary and the flag is first used 19 bytes later.
  always_ff @(posedge clk or posedge reset)
    if (reset) send_final <= 1'b0;
    else send_final <= send_index + 1'b1 == result_count;

  logic result_open, result_close, plot_start, plot_end;

  assign result_open = result_state == RESULT_EMPTY && queue_pop;
  assign result_close = result_state == RESULT_FILLING && trace_state == TRACE_IDLE && !queue_pop
                        && (head_valid || (queue_empty && !scan_owns_result));
  assign plot_start = result_state == RESULT_READY && !port_video && scan_state != SCAN_WAIT_PORT;
  assign plot_end = plot_out && packet_space && !send_header && send_byte == 5'd19 && send_final;

  always_comb
    if (result_open) result_state_next = RESULT_FILLING;
    else if (result_close) result_state_next = RESULT_READY;
    else if (plot_start) result_state_next = RESULT_SENDING;
    else if (plot_end) result_state_next = RESULT_EMPTY;
    else result_state_next = result_state;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      result_state <= RESULT_EMPTY;
      result_visit <= '0;
      result_count <= '0;
      send_index <= '0;
      send_byte <= '0;
      send_header <= 1'b0;
      port_plot <= 1'b0;
    end else begin
      result_state <= result_state_next;
      if (result_open) result_visit <= head_visit;

      if (plot_start) begin
        port_plot <= 1'b1;
        send_index <= '0;
        send_byte <= '0;
        send_header <= 1'b1;
      end else if (plot_out && packet_space) begin
        if (send_header) begin
          send_byte <= (send_byte == 5'd11) ? 5'd0 : send_byte + 1'b1;
          if (send_byte == 5'd11) send_header <= 1'b0;
        end else if (send_byte == 5'd19) begin
          send_byte <= '0;
          send_index <= send_index + 1'b1;
          if (send_final) port_plot <= 1'b0;
        end else begin
          send_byte <= send_byte + 1'b1;
        end
      end

      if (trace_state == TRACE_STORE) result_count <= result_count + 1'b1;
      else if (plot_end) result_count <= '0;
    end

  // The pop enables most of the trace registers, so it is a flop, set from
  // the next state of the trace, the head and the result. No pop follows a
  // pop, because it restarts the head's settle count. Without a pop the
  // trace is idle next if it is idle or storing now, the head is valid
  // next from the third cycle after the last restart (the queue cannot
  // empty without a pop), and a filling result stays open unless an idle
  // trace sees a valid head now.
  logic same_row_next, result_open_next;

  assign same_row_next = head_visit == result_visit;
  assign result_open_next = result_state == RESULT_EMPTY || plot_end
                            || (result_state == RESULT_FILLING && same_row_next
                                && !(trace_state == TRACE_IDLE && head_valid));

  always_ff @(posedge clk or posedge reset)
    if (reset) queue_pop <= 1'b0;
    else queue_pop <= !queue_pop && !queue_empty && !head_fresh && head_settle[1]
                      && (trace_state == TRACE_IDLE || trace_state == TRACE_STORE) && result_open_next;

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (!center_active || (scan_state == SCAN_LOOKUP || scan_state == SCAN_WAIT_PORT
                               || scan_state == SCAN_HEADER || scan_state == SCAN_RUN
                               || scan_state == SCAN_FINISH))
      else $error("plot_extractor: centre active outside a scan");

  always @(posedge clk)
    assert (result_close === (result_state == RESULT_FILLING && trace_state == TRACE_IDLE && !queue_pop
                              && (head_valid || (queue_empty && !(center_active && center_visit == result_visit)))))
      else $error("plot_extractor: late visit compare changes the result close");

  always @(posedge clk)
    assert (queue_pop === (trace_state == TRACE_IDLE && head_valid
                           && (result_state == RESULT_EMPTY || (result_state == RESULT_FILLING && head_same_row))))
      else $error("plot_extractor: queue pop differs from its terms");
`endif

  // Header and record bytes leave from shift registers, loaded whole before
  // the first byte, so the byte choice is not a wide multiplexer on the way
  // into the packet slice. One header register serves both packets, because
  // a load happens only while the other port is idle.
  logic [11:0][7:0]       header_shift, video_header, plot_header;
  logic [19:0][7:0]       record_shift, record_format;
  logic                   video_header_load, header_take;
  logic                   record_load, record_take;
  logic [10:0]            plot_length;
  logic [RANGE_BITS-1:0]  record_range;
  logic [3:0]             record_hypothesis;
  logic [15:0]            record_score;
  logic [1:0]             record_steps;
  logic [2:0][POSITION_BITS-1:0] record_position;
  logic [2:0][15:0]       position_azimuth, position_range;

  assign video_header = {PACKET_MAGIC, 16'h0201, job_visit[VISIT_BITS-1:AZ_BITS], 16'(job_visit[AZ_BITS-1:0]),
                         16'(NR), 3'b000, job_window, 7'b0000000, job_good};
  assign plot_header = {PACKET_MAGIC, 16'h0101, result_visit[VISIT_BITS-1:AZ_BITS],
                        16'(result_visit[AZ_BITS-1:0]), 16'(result_count), 16'h0001};

  assign {record_range, record_hypothesis, record_score, record_steps,
          record_position[0], record_position[1], record_position[2]} = result_read;

  for (genvar n = 0; n < 3; n++) begin : g_position
    assign position_azimuth[n] = (record_steps > 2'(n)) ? 16'(record_position[n][POSITION_BITS-1 -: AZ_BITS]) : 16'hFFFF;
    assign position_range[n] = (record_steps > 2'(n)) ? 16'(record_position[n][RANGE_BITS-1:0]) : 16'hFFFF;
  end

  assign record_format = {16'(record_range), 4'b0000, record_hypothesis, 7'b0000000, record_steps != 2'd3,
                          record_score, 16'd0, position_azimuth[0], position_range[0],
                          position_azimuth[1], position_range[1], position_azimuth[2], position_range[2]};

  assign video_header_load = scan_state == SCAN_WAIT_PORT && !port_plot;
  assign header_take = packet_space && (scan_state == SCAN_HEADER || (plot_out && send_header));
  assign record_load = plot_out && packet_space && (send_header ? send_byte == 5'd11 : send_byte == 5'd19);
  assign record_take = plot_out && packet_space && !send_header;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      header_shift <= '0;
      record_shift <= '0;
      plot_length <= '0;
    end else begin
      if (video_header_load) header_shift <= video_header;
      else if (plot_start) header_shift <= plot_header;
      else if (header_take) header_shift <= {header_shift[10:0], 8'h00};

      if (record_load) record_shift <= record_format;
      else if (record_take) record_shift <= {record_shift[18:0], 8'h00};

      plot_length <= 11'(12) + {result_count, 4'b0000} + {2'b00, result_count, 2'b00};
    end

  // Packet bytes
  logic        byte_valid, byte_last;
  logic [7:0]  byte_data, header_top, record_top;
  logic [10:0] byte_length;

  assign header_top = header_shift[11];
  assign record_top = record_shift[19];

  always_comb begin
    byte_valid = 1'b0;
    byte_data = '0;
    byte_last = 1'b0;
    byte_length = '0;
    if (port_video) begin
      byte_length = 11'(12 + NR);
      if (scan_state == SCAN_HEADER) begin
        byte_valid = 1'b1;
        byte_data = header_top;
      end else if (video_out) begin
        byte_valid = 1'b1;
        byte_data = video_byte;
        byte_last = video_final;
      end
    end else if (plot_out) begin
      byte_valid = 1'b1;
      byte_length = plot_length;
      byte_data = send_header ? header_top : record_top;
      byte_last = !send_header && send_byte == 5'd19 && send_final;
    end
  end

  // Bytes leave through a register slice, so the tee sees flops and we see
  // its spare flag rather than the tee's own ready
  /* verilator lint_off PINCONNECTEMPTY */
  tbd_register_slice #(.WIDTH(20)) u_packet_slice (
    .clk, .reset, .clear(1'b0),
    .in_valid(byte_valid), .in_ready(packet_space), .in_ready_copy(),
    .in_data({byte_last, byte_length, byte_data}),
    .out_valid(packet_valid), .out_ready(packet_ready), .out_data({packet_last, packet_length, packet_data}));
  /* verilator lint_on PINCONNECTEMPTY */

  // Four jobs cover the rows that can complete during one scan, so the job
  // FIFO's space and count are left unchecked.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{job_count, job_space};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
