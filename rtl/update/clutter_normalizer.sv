// Clutter map and normalizer. On start we fetch the row's clutter values, and
// its mask row when the row's setting asks for one, from SDRAM B into local
// buffers, then take one x a cycle from the binner, divide it by the clutter
// value in a 16-stage pipelined divider, and send z to the lanes. A masked
// cell goes through the divider as x = 0 and stores a clutter value of 0. The
// updated clutter values are packed two to a word into a row buffer, and the
// write-back command is issued once the whole row is in it.
module clutter_normalizer #(
  parameter int AZ_BITS = 11,
  parameter int RANGE_BITS = 10
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     start,
  input  logic [AZ_BITS-1:0]       azimuth,
  input  logic                     seed,
  input  logic                     update,
  output logic                     done,

  input  logic [15:0]              zbias,
  input  logic [15:0]              zclip,
  input  logic [2:0]               clutter_shift,

  input  tbd_pkg::mask_setting_t   mask_setting,
  input  logic [1:0]               mask_loss_count,
  input  logic [1:0]               loss_count,
  output logic                     mask_finished,

  input  logic                     x_valid,
  output logic                     x_ready,
  input  logic [15:0]              x_data,
  input  logic                     x_last,

  output logic                     read_command_valid,
  input  logic                     read_command_ready,
  output logic [26:0]              read_command_address,
  output logic [14:0]              read_command_words,
  input  logic                     read_valid,
  output logic                     read_ready,
  input  logic [31:0]              read_data,
  input  logic                     read_close,

  output logic                     write_command_valid,
  input  logic                     write_command_ready,
  output logic [26:0]              write_command_address,
  output logic [14:0]              write_command_words,
  output logic                     write_valid,
  input  logic                     write_ready,
  output logic [31:0]              write_data,

  output logic                     mask_command_valid,
  input  logic                     mask_command_ready,
  output logic [26:0]              mask_command_address,
  output logic [14:0]              mask_command_words,
  input  logic                     mask_read_valid,
  output logic                     mask_read_ready,
  input  logic [31:0]              mask_read_data,
  input  logic                     mask_read_close,

  output logic                     z_valid,
  output logic [15:0]              z_data,
  output logic                     z_last
);

  import tbd_pkg::CLUTTER_MIN;

  localparam int NR = 1 << RANGE_BITS;
  localparam int NP = NR / 2;
  localparam int PAIR_BITS = RANGE_BITS - 1;
  localparam logic [26:0] CLUTTER_BASE = 27'(3 * (1 << (AZ_BITS + RANGE_BITS + 4)));
  localparam int STAGES = 16;

  // Mask pages, two bits a cell, so a row is NR / 16 words. Command
  // addresses are in bytes, like the clutter map's.
  localparam int MASK_BITS = RANGE_BITS - 4;
  localparam int MASK_WORDS = NR / 16;
  localparam logic [26:0] MASK_BASE = 27'(50 * (1 << (AZ_BITS + RANGE_BITS)));
  localparam logic [26:0] MASK_PAGE_BYTES = 27'(1 << (AZ_BITS + RANGE_BITS - 2));

  // The divider entry tests the minimum as a run of zero bits, the
  // write-back drain needs a row of at least three pairs, and the mask row
  // buffer at least two words
  if (CLUTTER_MIN != 1 << $clog2(CLUTTER_MIN) || CLUTTER_MIN > 255 || RANGE_BITS < 5) begin : g_parameter_check
    $fatal(1, "clutter_normalizer: CLUTTER_MIN must be a power of two below 256 and RANGE_BITS at least 5");
  end

  // SDRAM that stops answering, for example while bus B is reset, must not
  // hang the row pipeline. After this many cycles without progress we finish
  // the row without the missing transfer and leave the clutter row unwritten.
  localparam int STALL_LIMIT = 1 << 17;

  // Row control
  logic                busy;
  logic                row_seed, row_update;
  logic [AZ_BITS-1:0]  row_azimuth;
  logic [15:0]         row_zbias, row_zclip;
  logic [2:0]          row_shift;
  logic                row_mask, row_mask_page, row_land, row_blanking;
  logic [1:0]          row_loss_count;
  logic                read_issued, write_issued, mask_issued;
  logic [PAIR_BITS:0]  words_received, words_packed, words_written;
  logic [MASK_BITS:0]  mask_words_received;
  logic                clutter_received, mask_received;
  logic [RANGE_BITS:0] cells_fed, cells_sent;
  logic                read_lost, write_lost, mask_lost;
  logic                mask_marked, mask_settled, mask_reported;
  logic [17:0]         stall_cycles;
  logic                progress, waiting_read, waiting_write, waiting_mask, stalled;
  logic                progress_seen, waiting_seen;
  logic                finish;

  // Every bus B read stream ends in a slice of its own here, so the ready
  // logic below stays inside the unit and the crossing sees a registered
  // ready. Stream 0 is the clutter row and stream 1 the mask row.
  localparam int READ_STREAMS = 2;
  localparam int CLUTTER_STREAM = 0;
  localparam int MASK_STREAM = 1;
  localparam int OWED_BITS = 16;

  logic [READ_STREAMS-1:0]       stream_in_valid, stream_in_ready;
  logic [READ_STREAMS-1:0][31:0] stream_in_data;
  logic [READ_STREAMS-1:0]       stream_valid, stream_ready;
  logic [READ_STREAMS-1:0][31:0] stream_data;
  logic [READ_STREAMS-1:0]       stream_close, stream_handshake, stream_issued;
  logic [READ_STREAMS-1:0]       stream_wanted, stream_open, stream_taken, stream_dropped;
  logic [READ_STREAMS-1:0]       stream_owing;
  logic [READ_STREAMS-1:0][OWED_BITS-1:0] stream_total, stream_received;
  logic                          clutter_valid, mask_valid;
  logic [31:0]                   clutter_data, mask_data;

  assign stream_in_valid = {mask_read_valid, read_valid};
  assign stream_in_data = {mask_read_data, read_data};
  assign read_ready = stream_in_ready[CLUTTER_STREAM];
  assign mask_read_ready = stream_in_ready[MASK_STREAM];
  assign stream_close = {mask_read_close, read_close};

  // Words of a read that the row gave up can still arrive, and the next
  // row must not take them as its own. When a row stops waiting for an
  // issued read we count the words it was still owed, and drop that many
  // before the stream serves a row again. A close of bus B's update side
  // drops every word in flight, so it clears the count and voids the read
  // of the row in progress.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar stream = 0; stream < READ_STREAMS; stream++) begin : g_read_slice
    logic                 waited, voided, owing, abandon;
    logic [OWED_BITS-1:0] owed;
    logic [OWED_BITS-1:0] added, added_less, negated, negated_plus;
    logic                 waiting_now, waiting_issued;

    tbd_register_slice #(.WIDTH(32)) u_slice (
      .clk, .reset, .clear(stream_close[stream]),
      .in_valid(stream_in_valid[stream]), .in_ready(stream_in_ready[stream]), .in_ready_copy(),
      .in_data(stream_in_data[stream]),
      .out_valid(stream_valid[stream]), .out_ready(stream_ready[stream]), .out_data(stream_data[stream]));

    assign waiting_now = (stream_issued[stream] || stream_handshake[stream]) && stream_wanted[stream] && !voided;
    assign stream_owing[stream] = owing;
    assign stream_open[stream] = stream_issued[stream] && stream_wanted[stream] && !owing;
    assign stream_ready[stream] = stream_open[stream] || stream_owing[stream];
    assign stream_taken[stream] = stream_valid[stream] && stream_open[stream];
    assign stream_dropped[stream] = stream_valid[stream] && stream_owing[stream];

    // The words of an abandoned read join the count a cycle later, with
    // both outcomes of that cycle's drop worked out. The owing flag is the
    // next count compared with the negated addend, so the drop and the
    // ready do not wait for the adder.
    // A stream that waited has issued its command, so no handshake can come
    // in the same cycle, and the abandon is taken without it. That keeps the
    // crossing's command ready, which arrives from across the die, out of
    // the loads of the owed count (105.09 MHz on grade 7 seed 1).
    assign waiting_issued = stream_issued[stream] && stream_wanted[stream] && !voided;
    assign abandon = waited && !waiting_issued && !voided;

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        added <= '0;
        added_less <= '1;
        negated <= '0;
        negated_plus <= OWED_BITS'(1);
      end else if (abandon) begin
        added <= stream_total[stream] - stream_received[stream];
        added_less <= stream_total[stream] - OWED_BITS'(1) - stream_received[stream];
        negated <= stream_received[stream] - stream_total[stream];
        negated_plus <= stream_received[stream] - stream_total[stream] + OWED_BITS'(1);
      end else begin
        added <= '0;
        added_less <= '1;
        negated <= '0;
        negated_plus <= OWED_BITS'(1);
      end

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        waited <= 1'b0;
        voided <= 1'b0;
        owed <= '0;
        owing <= 1'b0;
      end else begin
        waited <= waiting_now && !stream_close[stream];
        if (start && !busy) voided <= 1'b0;
        else if (stream_close[stream] && stream_issued[stream]) voided <= 1'b1;
        if (stream_close[stream]) begin
          owed <= '0;
          owing <= 1'b0;
        end else begin
          owed <= owed + (stream_dropped[stream] ? added_less : added);
          owing <= owed != (stream_dropped[stream] ? negated_plus : negated);
        end
      end

`ifndef SYNTHESIS
    always @(posedge clk)
      assert (owing == (owed != '0))
        else $error("clutter_normalizer: owing differs from the owed count of stream %0d", stream);

    logic abandon_check_live;

    initial abandon_check_live = 1'b0;

    always @(posedge clk or posedge reset)
      if (reset) abandon_check_live <= 1'b1;

    always @(posedge clk)
      if (abandon_check_live)
        assert (!(waited && stream_handshake[stream]) && abandon == (waited && !waiting_now && !voided))
          else $error("clutter_normalizer: stream %0d took a command handshake after it waited", stream);
`endif
  end
  /* verilator lint_on PINCONNECTEMPTY */

  assign clutter_valid = stream_taken[CLUTTER_STREAM];
  assign clutter_data = stream_data[CLUTTER_STREAM];
  assign mask_valid = stream_taken[MASK_STREAM];
  assign mask_data = stream_data[MASK_STREAM];

  assign stream_handshake = {mask_command_valid && mask_command_ready, read_command_valid && read_command_ready};
  assign stream_issued = {mask_issued, read_issued};
  assign stream_wanted[CLUTTER_STREAM] = busy && !row_seed && !read_lost && !mask_lost && !clutter_received;
  assign stream_wanted[MASK_STREAM] = busy && row_mask && !mask_lost && !mask_received;
  assign stream_total = {OWED_BITS'(MASK_WORDS), OWED_BITS'(NP)};
  assign stream_received = {OWED_BITS'(mask_words_received), OWED_BITS'(words_received)};

  assign read_command_address = CLUTTER_BASE + (27'(row_azimuth) << (RANGE_BITS + 1));
  assign write_command_address = read_command_address;
  assign read_command_words = 15'(NP);
  assign write_command_words = 15'(NP);
  assign mask_command_address = MASK_BASE + (row_mask_page ? MASK_PAGE_BYTES : 27'd0)
                                + (27'(row_azimuth) << (RANGE_BITS - 2));
  assign mask_command_words = 15'(MASK_WORDS);

  assign read_command_valid = busy && !row_seed && !read_issued && !read_lost && !mask_lost;
  assign mask_command_valid = busy && row_mask && !mask_issued && !mask_lost;
  assign write_command_valid = busy && row_update && !write_issued && !write_lost && !read_lost && !mask_lost
                               && (words_packed == (PAIR_BITS + 1)'(NP));

  assign waiting_read = stream_wanted[CLUTTER_STREAM];
  assign waiting_mask = stream_wanted[MASK_STREAM];
  assign waiting_write = busy && row_update && !write_lost && !read_lost && !mask_lost
                         && (words_packed == (PAIR_BITS + 1)'(NP)) && (words_written != (PAIR_BITS + 1)'(NP));
  assign progress = (read_command_valid && read_command_ready) || clutter_valid
                    || (mask_command_valid && mask_command_ready) || mask_valid || (|stream_dropped)
                    || (write_command_valid && write_command_ready) || (write_valid && write_ready);

  // The stall count runs a cycle behind the handshakes, from registered
  // progress and waiting flags, so it is tested one count early. A row
  // therefore still gives up after exactly STALL_LIMIT cycles.
  assign stalled = waiting_seen && !progress_seen
                   && (stall_cycles == 18'(STALL_LIMIT - 1) || stall_cycles == 18'(STALL_LIMIT));

  // A row that took its setting before the last loss of SDRAM B's contents
  // must not use the page, so it stops waiting for its mask at once
  assign mask_marked = waiting_mask && row_loss_count != loss_count;
  assign mask_settled = !row_mask || mask_received || mask_lost;

  assign finish = busy && mask_reported && (cells_sent == (RANGE_BITS + 1)'(NR))
                  && (row_seed || read_lost || mask_lost || clutter_received)
                  && (!row_update || read_lost || mask_lost || write_lost
                      || words_written == (PAIR_BITS + 1)'(NP));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      row_seed <= 1'b0;
      row_update <= 1'b0;
      row_azimuth <= '0;
      row_zbias <= '0;
      row_zclip <= '0;
      row_shift <= '0;
      row_mask <= 1'b0;
      row_mask_page <= 1'b0;
      row_land <= 1'b0;
      row_blanking <= 1'b0;
      row_loss_count <= '0;
      read_issued <= 1'b0;
      write_issued <= 1'b0;
      mask_issued <= 1'b0;
      read_lost <= 1'b0;
      write_lost <= 1'b0;
      mask_lost <= 1'b0;
      mask_reported <= 1'b0;
      mask_finished <= 1'b0;
      stall_cycles <= '0;
      progress_seen <= 1'b0;
      waiting_seen <= 1'b0;
    end else begin
      done <= 1'b0;
      mask_finished <= 1'b0;
      progress_seen <= progress;
      waiting_seen <= waiting_read || waiting_mask || waiting_write;
      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          row_seed <= seed;
          row_update <= update;
          row_azimuth <= azimuth;
          row_zbias <= zbias;
          row_zclip <= zclip;
          row_shift <= clutter_shift;
          row_mask <= (mask_setting.page == 2'd1 || mask_setting.page == 2'd2)
                      && (mask_setting.land || mask_setting.blanking);
          row_mask_page <= mask_setting.page == 2'd2;
          row_land <= mask_setting.land;
          row_blanking <= mask_setting.blanking;
          row_loss_count <= mask_loss_count;
          read_issued <= 1'b0;
          write_issued <= 1'b0;
          mask_issued <= 1'b0;
          read_lost <= 1'b0;
          write_lost <= 1'b0;
          mask_lost <= 1'b0;
          mask_reported <= 1'b0;
          stall_cycles <= '0;
        end
      end else begin
        if (read_command_valid && read_command_ready) read_issued <= 1'b1;
        if (write_command_valid && write_command_ready) write_issued <= 1'b1;
        if (mask_command_valid && mask_command_ready) mask_issued <= 1'b1;

        if (progress_seen || !waiting_seen) stall_cycles <= '0;
        else if (stall_cycles != 18'(STALL_LIMIT)) stall_cycles <= stall_cycles + 1'b1;

        if (stalled && waiting_read) read_lost <= 1'b1;
        if (stalled && waiting_write) write_lost <= 1'b1;
        if ((stalled && waiting_mask) || mask_marked) mask_lost <= 1'b1;

        if (mask_settled && !mask_reported) begin
          mask_reported <= 1'b1;
          mask_finished <= 1'b1;
        end

        if (finish) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  // ZBIAS, ZCLIP and CLUTTER_SHIFT hold from a row's start to its finish
  logic [34:0] settings_before;
  logic        busy_before;

  always @(posedge clk or posedge reset)
    if (reset) busy_before <= 1'b0;
    else busy_before <= busy;

  always @(posedge clk) settings_before <= {row_zbias, row_zclip, row_shift};

  always @(posedge clk)
    assert (!busy_before || {row_zbias, row_zclip, row_shift} === settings_before)
      else $error("clutter_normalizer: row settings changed inside a row");
`endif

  // Clutter row buffer. A word can be read from the second cycle after its
  // write, so the feed waits until the count one cycle behind passes the
  // cell's pair. That test is a flop, worked out for both outcomes of this
  // cycle's feed, to keep the compare off x_ready.
  logic [31:0]        clutter_word;
  logic [PAIR_BITS:0] pair_fed, pair_after;
  logic               clutter_readable;
  logic               feed;

  assign pair_fed = cells_fed[RANGE_BITS:1];

  tbd_block_ram #(.WIDTH(32), .DEPTH_LOG2(PAIR_BITS)) u_clutter_row (
    .write_clk(clk), .write_enable(clutter_valid),
    .write_address(words_received[PAIR_BITS-1:0]), .write_data(clutter_data),
    .read_clk(clk), .read_enable(feed), .read_address(cells_fed[RANGE_BITS-1:1]),
    .output_enable(1'b1), .read_data(clutter_word));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      words_received <= '0;
      clutter_received <= 1'b0;
      clutter_readable <= 1'b0;
    end else if (start && !busy) begin
      words_received <= '0;
      clutter_received <= 1'b0;
      clutter_readable <= 1'b0;
    end else begin
      if (clutter_valid) begin
        words_received <= words_received + 1'b1;
        clutter_received <= words_received == (PAIR_BITS + 1)'(NP - 1);
      end
      clutter_readable <= feed ? words_received > pair_after : words_received > pair_fed;
    end

  // Mask row buffer, with the same readable test as the clutter row. Each
  // word holds the land and blanking bits of 16 cells.
  logic [31:0]        mask_word;
  logic [MASK_BITS:0] mask_word_fed, mask_word_after;
  logic               mask_readable;

  assign mask_word_fed = cells_fed[RANGE_BITS:4];

  tbd_block_ram #(.WIDTH(32), .DEPTH_LOG2(MASK_BITS)) u_mask_row (
    .write_clk(clk), .write_enable(mask_valid),
    .write_address(mask_words_received[MASK_BITS-1:0]), .write_data(mask_data),
    .read_clk(clk), .read_enable(feed), .read_address(cells_fed[RANGE_BITS-1:4]),
    .output_enable(1'b1), .read_data(mask_word));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      mask_words_received <= '0;
      mask_received <= 1'b0;
      mask_readable <= 1'b0;
    end else if (start && !busy) begin
      mask_words_received <= '0;
      mask_received <= 1'b0;
      mask_readable <= 1'b0;
    end else begin
      if (mask_valid) begin
        mask_words_received <= mask_words_received + 1'b1;
        mask_received <= mask_words_received == (MASK_BITS + 1)'(MASK_WORDS - 1);
      end
      mask_readable <= feed ? mask_words_received > mask_word_after : mask_words_received > mask_word_fed;
    end

  // Feed, one cell a cycle once its clutter and mask words are here. The
  // block reads take two cycles, so the cell waits a cycle in the fetch
  // stage. Once the mask read is given up, every cell still to come is sent
  // as masked, because we cannot tell which of them are.
  logic        feed_valid, fetch_valid;
  logic [15:0] feed_x, fetch_x;
  logic        feed_odd, feed_last, feed_stored;
  logic        fetch_odd, fetch_last, fetch_stored;
  logic [3:0]  feed_column, fetch_column;
  logic        feed_mask, feed_zero, fetch_mask, fetch_zero;

  // Input slice, so the binner's stream stops at a flop of ours and the
  // feed decision stays inside the unit
  logic        cell_in_valid, cell_in_ready;
  logic [15:0] cell_in_data;

  /* verilator lint_off PINCONNECTEMPTY */
  tbd_register_slice #(.WIDTH(16)) u_x_input (
    .clk, .reset, .clear(1'b0),
    .in_valid(x_valid), .in_ready(x_ready), .in_ready_copy(), .in_data(x_data),
    .out_valid(cell_in_valid), .out_ready(cell_in_ready), .out_data(cell_in_data));
  /* verilator lint_on PINCONNECTEMPTY */

  // The pair and the mask word after the cell in hand are counted beside
  // cells_fed, so the readable tests start at flops and not at an adder
  // (grade 7 seed 1 of commit 77aff57 missed the update clock by 0.03 ns
  // from cells_fed through both adders). The pair after count n is n / 2
  // rounded up, and the mask word after it moves on at column 14.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      pair_after <= '0;
      mask_word_after <= '0;
    end else if (start && !busy) begin
      pair_after <= '0;
      mask_word_after <= '0;
    end else if (feed) begin
      pair_after <= pair_after + (PAIR_BITS + 1)'(!cells_fed[0]);
      mask_word_after <= mask_word_after + (MASK_BITS + 1)'(cells_fed[3:0] == 4'hE);
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!$isunknown({pair_after, mask_word_after, cells_fed})) begin
      assert (pair_after == pair_fed + (PAIR_BITS + 1)'(cells_fed[0]))
        else $error("clutter_normalizer: pair_after %0d differs at cell %0d", pair_after, cells_fed);
      assert (mask_word_after == mask_word_fed + (MASK_BITS + 1)'(cells_fed[3:0] == 4'hF))
        else $error("clutter_normalizer: mask_word_after %0d differs at cell %0d", mask_word_after, cells_fed);
    end
`endif

  assign cell_in_ready = busy && !cells_fed[RANGE_BITS]
                         && (row_seed || read_lost || mask_lost || clutter_readable)
                         && (!row_mask || mask_lost || mask_readable);
  assign feed = cell_in_valid && cell_in_ready;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      cells_fed <= '0;
      feed_valid <= 1'b0;
      feed_x <= '0;
      feed_odd <= 1'b0;
      feed_last <= 1'b0;
      feed_stored <= 1'b0;
      feed_column <= '0;
      feed_mask <= 1'b0;
      feed_zero <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_x <= '0;
      fetch_odd <= 1'b0;
      fetch_last <= 1'b0;
      fetch_stored <= 1'b0;
      fetch_column <= '0;
      fetch_mask <= 1'b0;
      fetch_zero <= 1'b0;
    end else begin
      if (start && !busy) cells_fed <= '0;
      else if (feed) cells_fed <= cells_fed + 1'b1;
      feed_valid <= feed;
      if (feed) begin
        feed_x <= cell_in_data;
        feed_odd <= cells_fed[0];
        feed_last <= cells_fed[RANGE_BITS-1:0] == RANGE_BITS'(NR - 1);
        feed_stored <= !row_seed && clutter_readable;
        feed_column <= cells_fed[3:0];
        feed_mask <= row_mask && !mask_lost;
        feed_zero <= row_mask && mask_lost;
      end
      fetch_valid <= feed_valid;
      fetch_x <= feed_x;
      fetch_odd <= feed_odd;
      fetch_last <= feed_last;
      fetch_stored <= feed_stored;
      fetch_column <= feed_column;
      fetch_mask <= feed_mask;
      fetch_zero <= feed_zero;
    end

  // Clutter value in use. A stored value below the minimum is the 0 that a
  // masked cell wrote, and the cell is seeded from its own x instead.
  logic        cell_valid, cell_odd, cell_last, cell_masked;
  logic [15:0] cell_x, cell_c0;
  logic [15:0] stored_value;
  logic        stored_missing;
  logic [1:0]  mask_pair;

  assign stored_value = fetch_odd ? clutter_word[31:16] : clutter_word[15:0];
  assign stored_missing = (stored_value >> $clog2(CLUTTER_MIN)) == 16'd0;
  assign mask_pair = mask_word[2 * fetch_column +: 2];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      cell_valid <= 1'b0;
      cell_odd <= 1'b0;
      cell_last <= 1'b0;
      cell_masked <= 1'b0;
      cell_x <= '0;
      cell_c0 <= '0;
    end else begin
      cell_valid <= fetch_valid;
      cell_odd <= fetch_odd;
      cell_last <= fetch_last;
      cell_masked <= fetch_zero || (fetch_mask && ((mask_pair[0] && row_land) || (mask_pair[1] && row_blanking)));
      cell_x <= fetch_x;
      if (fetch_stored && !stored_missing) cell_c0 <= stored_value;
      else cell_c0 <= (fetch_x < 16'(CLUTTER_MIN)) ? 16'(CLUTTER_MIN) : fetch_x;
    end

  // Clutter update, c1 = clamp(c0 + ((x - c0) >>> shift)), over three stages
  logic signed [16:0] difference, step;
  logic [15:0]        update_c0 [2];
  logic [2:0]         update_valid, update_odd;
  logic [2:0]         update_masked;
  logic signed [17:0] updated;
  logic [15:0]        clutter_new, clutter_even, clutter_packed;
  logic               pack;

  assign updated = $signed({2'b00, update_c0[1]}) + 18'(step);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      difference <= '0;
      step <= '0;
      update_c0[0] <= '0;
      update_c0[1] <= '0;
      update_valid <= '0;
      update_odd <= '0;
      update_masked <= '0;
      clutter_new <= '0;
    end else begin
      difference <= $signed({1'b0, cell_x}) - $signed({1'b0, cell_c0});
      update_c0[0] <= cell_c0;
      step <= difference >>> row_shift;
      update_c0[1] <= update_c0[0];
      clutter_new <= (updated < 18'sd16) ? 16'd16 : (updated > 18'sd65535) ? 16'hFFFF : updated[15:0];
      update_valid <= {update_valid[1:0], cell_valid};
      update_masked <= {update_masked[1:0], cell_masked};
      update_odd <= {update_odd[1:0], cell_odd};
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) clutter_even <= '0;
    else if (update_valid[2] && !update_odd[2]) clutter_even <= clutter_packed;

  // A masked cell stores 0. It is applied after the clamp, which sets the
  // clock limit of this stage at grade 7.
  assign clutter_packed = update_masked[2] ? 16'd0 : clutter_new;

  assign pack = update_valid[2] && update_odd[2] && row_update;

  always_ff @(posedge clk or posedge reset)
    if (reset) words_packed <= '0;
    else if (start && !busy) words_packed <= '0;
    else if (pack) words_packed <= words_packed + 1'b1;

  // Write-back row. The whole row is packed before its write command goes
  // out, so it sits in one block and leaves through the block's two read
  // stages, which advance together and hold while the output slice is full.
  // The drain fills once three pairs are packed, so that its reads of pairs
  // 0 and 1 never meet a write of the same or the previous edge, and every
  // later read comes after the row is complete.
  logic               write_open, slice_ready;
  logic               drain_armed, drain_advance, drain_sampled, drain_valid;
  logic [PAIR_BITS:0] words_drained;
  logic [31:0]        drain_data;

  assign write_open = write_issued && !write_lost;
  assign drain_advance = drain_armed && (!drain_valid || (write_open && slice_ready));

  tbd_block_ram #(.WIDTH(32), .DEPTH_LOG2(PAIR_BITS)) u_write_row (
    .write_clk(clk), .write_enable(pack), .write_address(words_packed[PAIR_BITS-1:0]),
    .write_data({clutter_packed, clutter_even}),
    .read_clk(clk), .read_enable(drain_advance && !words_drained[PAIR_BITS]),
    .read_address(words_drained[PAIR_BITS-1:0]), .output_enable(drain_advance), .read_data(drain_data));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      drain_armed <= 1'b0;
      drain_sampled <= 1'b0;
      drain_valid <= 1'b0;
      words_drained <= '0;
    end else if (start && !busy) begin
      drain_armed <= 1'b0;
      drain_sampled <= 1'b0;
      drain_valid <= 1'b0;
      words_drained <= '0;
    end else begin
      if (pack && words_packed == (PAIR_BITS + 1)'(2)) drain_armed <= 1'b1;
      if (drain_advance) begin
        drain_sampled <= !words_drained[PAIR_BITS];
        drain_valid <= drain_sampled;
        if (!words_drained[PAIR_BITS]) words_drained <= words_drained + 1'b1;
      end
    end

  // Output slice, so the write stream leaves the unit from flops. A lost
  // write drops the words it holds, and the drain stops at once.
  /* verilator lint_off PINCONNECTEMPTY */
  tbd_register_slice #(.WIDTH(32)) u_write_slice (
    .clk, .reset, .clear(write_lost || (start && !busy)),
    .in_valid(drain_valid && write_open), .in_ready(slice_ready), .in_ready_copy(), .in_data(drain_data),
    .out_valid(write_valid), .out_ready(write_ready), .out_data(write_data));
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge reset)
    if (reset) words_written <= '0;
    else if (start && !busy) words_written <= '0;
    else if (write_valid && write_ready) words_written <= words_written + 1'b1;

  // Divider entry. A masked cell enters as x = 0, which gives q = 0 and so
  // z = 0 whatever ZBIAS is.
  logic [15:0] divisor, entry_divisor, entry_x;
  logic        saturated, entry_saturated, entry_valid, entry_last;

  // The saturation test does not wait for the clamp of the divisor. Both
  // outcomes are worked out from the flops and the clamp only picks one.
  logic below_minimum;
  logic saturated_minimum, saturated_stored;

  assign below_minimum = (cell_c0 >> $clog2(CLUTTER_MIN)) == 16'd0;
  assign divisor = below_minimum ? 16'(CLUTTER_MIN) : cell_c0;
  assign saturated_minimum = cell_x[15:8] >= 8'(CLUTTER_MIN);
  assign saturated_stored = (cell_c0[15:8] == 8'd0) && (cell_x[15:8] >= cell_c0[7:0]);
  assign saturated = below_minimum ? saturated_minimum : saturated_stored;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      entry_x <= '0;
      entry_divisor <= '0;
      entry_saturated <= 1'b0;
    end else begin
      entry_valid <= cell_valid;
      entry_last <= cell_last;
      entry_x <= cell_masked ? 16'd0 : cell_x;
      entry_divisor <= divisor;
      entry_saturated <= saturated && !cell_masked;
    end

  // Restoring division of x * 256 by the divisor, one quotient bit a stage.
  // The saturated case is flagged up front, so the first partial remainder
  // x[15:8] is always below the divisor.
  logic [STAGES:1]        stage_valid, stage_last, stage_saturated;
  logic [STAGES:1][15:0]  stage_quotient;
  // The last stage's remainder and operands are left for synthesis to trim
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:1][15:0]  stage_remainder, stage_divisor;
  logic [STAGES:1][7:0]   stage_low;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < STAGES; i++) begin : g_divide
    logic        in_valid, in_last, in_saturated;
    logic [15:0] in_remainder, in_divisor;
    logic [7:0]  in_low;
    // The top quotient bit falls off as the next one is shifted in
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] in_quotient;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0] trial;
    logic        fits;

    if (i == 0) begin : g_first
      assign in_valid = entry_valid;
      assign in_last = entry_last;
      assign in_saturated = entry_saturated;
      assign in_remainder = {8'd0, entry_x[15:8]};
      assign in_divisor = entry_divisor;
      assign in_quotient = '0;
      assign in_low = entry_x[7:0];
    end else begin : g_next
      assign in_valid = stage_valid[i];
      assign in_last = stage_last[i];
      assign in_saturated = stage_saturated[i];
      assign in_remainder = stage_remainder[i];
      assign in_divisor = stage_divisor[i];
      assign in_quotient = stage_quotient[i];
      assign in_low = stage_low[i];
    end

    assign trial = {in_remainder, (i < 8) ? in_low[7 - (i % 8)] : 1'b0};
    assign fits = trial >= {1'b0, in_divisor};

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        stage_valid[i+1] <= 1'b0;
        stage_last[i+1] <= 1'b0;
        stage_saturated[i+1] <= 1'b0;
        stage_remainder[i+1] <= '0;
        stage_divisor[i+1] <= '0;
        stage_quotient[i+1] <= '0;
        stage_low[i+1] <= '0;
      end else begin
        stage_valid[i+1] <= in_valid;
        stage_last[i+1] <= in_last;
        stage_saturated[i+1] <= in_saturated;
        stage_remainder[i+1] <= fits ? 16'(trial - {1'b0, in_divisor}) : trial[15:0];
        stage_divisor[i+1] <= in_divisor;
        stage_quotient[i+1] <= {in_quotient[14:0], fits};
        stage_low[i+1] <= in_low;
      end
  end

  // z out, bias then clip
  logic [15:0]        quotient;
  logic signed [16:0] biased;
  logic               biased_valid, biased_last;

  assign quotient = stage_saturated[STAGES] ? 16'hFFFF : stage_quotient[STAGES];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      biased <= '0;
      biased_valid <= 1'b0;
      biased_last <= 1'b0;
      z_valid <= 1'b0;
      z_data <= '0;
      z_last <= 1'b0;
      cells_sent <= '0;
    end else begin
      biased <= $signed({1'b0, quotient}) - $signed({1'b0, row_zbias});
      biased_valid <= stage_valid[STAGES];
      biased_last <= stage_last[STAGES];
      z_valid <= biased_valid;
      z_last <= biased_last;
      if (biased < 0) z_data <= '0;
      else if (biased[15:0] > row_zclip) z_data <= row_zclip;
      else z_data <= biased[15:0];
      if (start && !busy) cells_sent <= '0;
      else if (z_valid) cells_sent <= cells_sent + 1'b1;
    end

  // The binner marks its own last cell, and we count cells instead, so x_last
  // is only checked by the testbench. The switch number is the sequencer's.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = x_last ^ mask_setting.switch_number;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
