// Client traffic between the update clock and one SDRAM controller. Every
// client has its own command, write, read and completion FIFOs. When the
// update side is closed ahead of an SDRAM reset, write words still owed for
// accepted commands are taken and dropped, and owed read words and
// completions never come. When the SDRAM side is closed ahead of an update
// reset, the controller still finishes what it holds: it writes the words
// already in its buffer and is fed zeros for the rest of a write, and its
// read words and completions are dropped.
module sdram_crossing #(
  parameter int CLIENTS = 2,
  parameter int ADDRESS_BITS = 27,
  parameter int WORDS_BITS = 15,
  parameter int ROOM_WORDS = 64
) (
  input  logic                                 update_clk,
  input  logic                                 update_reset,
  input  logic                                 update_close,
  input  logic                                 sdram_clk,
  input  logic                                 sdram_reset,
  input  logic                                 sdram_close,

  // Update side
  input  logic [CLIENTS-1:0]                   command_valid,
  output logic [CLIENTS-1:0]                   command_ready,
  input  logic [CLIENTS-1:0]                   command_write,
  input  logic [CLIENTS-1:0][ADDRESS_BITS-1:0] command_address,
  input  logic [CLIENTS-1:0][WORDS_BITS-1:0]   command_words,
  input  logic [CLIENTS-1:0]                   write_valid,
  output logic [CLIENTS-1:0]                   write_ready,
  input  logic [CLIENTS-1:0][31:0]             write_data,
  output logic [CLIENTS-1:0]                   read_valid,
  input  logic [CLIENTS-1:0]                   read_ready,
  output logic [CLIENTS-1:0][31:0]             read_data,
  output logic [CLIENTS-1:0]                   done,
  output logic [CLIENTS-1:0]                   room,

  // SDRAM side
  output logic [CLIENTS-1:0]                   sdram_command_valid,
  input  logic [CLIENTS-1:0]                   sdram_command_ready,
  output logic [CLIENTS-1:0]                   sdram_command_write,
  output logic [CLIENTS-1:0][ADDRESS_BITS-1:0] sdram_command_address,
  output logic [CLIENTS-1:0][WORDS_BITS-1:0]   sdram_command_words,
  output logic [CLIENTS-1:0]                   sdram_write_valid,
  input  logic [CLIENTS-1:0]                   sdram_write_ready,
  output logic [CLIENTS-1:0][31:0]             sdram_write_data,
  input  logic [CLIENTS-1:0]                   sdram_read_valid,
  output logic [CLIENTS-1:0]                   sdram_read_ready,
  input  logic [CLIENTS-1:0][31:0]             sdram_read_data,
  input  logic [CLIENTS-1:0]                   sdram_done
);

  localparam int COMMAND_WIDTH = 1 + ADDRESS_BITS + WORDS_BITS;
  localparam int DATA_DEPTH_LOG2 = 9;
  localparam int OWED_BITS = WORDS_BITS + 3;

  // A write is offered to the controller once this many words wait, or the
  // rest of its command, so that a slow producer does not cost a row change
  // for every word.
  localparam int WRITE_START = 64;

  // Reads are allowed while the read FIFO has room for every word that can be
  // in flight in the controller, with hysteresis for the same reason. Up to
  // 13 words are in flight uncounted (8 cycles of read return, 1 of the word
  // stage ahead of the FIFO, 2 of count, 1 of registered free count and 1 of
  // registered compare), and 29 keeps a margin of 16 over that.
  localparam int READ_STOP = 29;
  localparam int READ_START = 128;

  // FIFO levels that no client needs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client

    // Close levels, one copy per client, so that no single flop fans out to
    // the FIFOs and counters of every client. A copy closes a cycle after
    // its level, and the reset controller waits far longer than that. Yosys
    // merges flops with the same input unless they are kept.
    logic client_update_close, client_sdram_close;

    (* keep *) always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) client_update_close <= 1'b1;
      else client_update_close <= update_close;

    // The client's command ready comes from copies of its own
    logic ready_close;

    (* keep *) always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) ready_close <= 1'b1;
      else ready_close <= update_close;

    (* keep *) always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) client_sdram_close <= 1'b1;
      else client_sdram_close <= sdram_close;

    // The counters and the offer take a copy of their own, because the FIFO
    // sides that close on the first copy sit apart from them
    logic counter_sdram_close;

    (* keep *) always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) counter_sdram_close <= 1'b1;
      else counter_sdram_close <= sdram_close;

    // The owed read and completion counters sit by the controller's read
    // valid and done, and take a copy of their own. On the counters' shared
    // copy the close crossed the die into their carry chains (93.73 MHz on
    // grade 7 seed 1).
    logic owed_sdram_close;

    (* keep *) always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) owed_sdram_close <= 1'b1;
      else owed_sdram_close <= sdram_close;

    // The write offer takes a third, so that the close reaches the write
    // FIFO's pop through one LUT placed beside the FIFO
    logic offer_sdram_close;

    (* keep *) always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) offer_sdram_close <= 1'b1;
      else offer_sdram_close <= sdram_close;

    // Commands. The client sits across the die, so its command, valid and
    // the ready it saw are taken into flops as they stand, and the accept is
    // formed from them a cycle later. The ready is a flop that opens for one
    // cycle at a time, and only while nothing is on its way and the slice is
    // empty, so the one command that can be accepted always has a place.
    // Commands come a few per row, so the lost rate does not matter. A
    // command held here is counted as accepted and is dropped at a close,
    // as one in the FIFO would be.
    logic                     command_open;
    logic                     offered_valid, offered_ready;
    logic [COMMAND_WIDTH-1:0] offered_command;
    logic                     update_command_accept;
    logic                     sdram_command_take;
    logic [COMMAND_WIDTH-1:0] sdram_command;

    logic                     slice_ready;
    logic                     queued_valid;
    logic                     queued_ready;
    logic [COMMAND_WIDTH-1:0] queued_command;

    always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) begin
        offered_valid <= 1'b0;
        offered_ready <= 1'b0;
        command_open <= 1'b0;
      end else begin
        offered_valid <= command_valid[c];
        offered_ready <= command_ready[c];
        command_open <= !command_open && !update_command_accept && !queued_valid && slice_ready;
      end

    always_ff @(posedge update_clk)
      offered_command <= {command_write[c], command_address[c], command_words[c]};

    assign command_ready[c] = command_open && !ready_close;
    assign update_command_accept = offered_valid && offered_ready;

    tbd_register_slice #(.WIDTH(COMMAND_WIDTH)) u_command_slice (
      .clk(update_clk), .reset(update_reset), .clear(client_update_close),
      .in_valid(update_command_accept), .in_ready(slice_ready), .in_ready_copy(),
      .in_data(offered_command),
      .out_valid(queued_valid), .out_ready(queued_ready), .out_data(queued_command));

`ifndef SYNTHESIS
    always @(posedge update_clk)
      if (update_command_accept === 1'b1)
        assert (slice_ready) else $error("sdram_crossing: client %0d command accepted without a place", c);
`endif

    logic [2:0] command_free;

    tbd_async_fifo #(.WIDTH(COMMAND_WIDTH), .DEPTH_LOG2(2)) u_command_fifo (
      .write_clk(update_clk), .write_reset(update_reset), .write_close(client_update_close),
      .write_valid(queued_valid), .write_ready(queued_ready), .write_ready_copy(),
      .write_data(queued_command), .write_free(command_free),
      .read_clk(sdram_clk), .read_reset(sdram_reset), .read_close(client_sdram_close),
      .read_valid(sdram_command_valid[c]), .read_ready(sdram_command_ready[c]),
      .read_data(sdram_command), .read_count());

    assign {sdram_command_write[c], sdram_command_address[c], sdram_command_words[c]} = sdram_command;
    assign sdram_command_take = sdram_command_valid[c] && sdram_command_ready[c];

    // Update side: write words owed for accepted commands
    logic [OWED_BITS-1:0] owed_write, owed_write_sum, owed_write_less;
    logic [OWED_BITS-1:0] orphan_write, orphan_write_next;
    logic                 fifo_read_valid;
    logic [31:0]          fifo_read_data;
    logic                 fifo_write_ready;
    logic                 local_write;
    logic                 write_take;

    assign read_valid[c] = !client_update_close && fifo_read_valid;
    assign read_data[c] = fifo_read_data;

    // Write words enter a slice of our own, so the client's ready comes from
    // flops and the FIFO's free count stays inside the crossing. The slice is
    // never cleared, because its words are already owed, and after a close
    // they leave through the orphan path.
    logic        slice_write_valid, write_slice_ready, write_open;
    logic [31:0] slice_write_data;

    // The slice's ready is kept as a net of its own. Left to itself, the
    // mapper built the take from the write FIFO's accept, so the owed
    // counters' enables went to the FIFO and back (97.30 MHz on grade 7
    // seed 4). Kept alone it still left its LUT by the FIFO, which sits by
    // its block RAM, and the take crossed to the counters (97.43 MHz on
    // grade 7 seed 4 of run AB). So each side forms the take from flops of
    // its own: the FIFO side from a copy of local_write, the counter side
    // from the FIFO's copy of its ready flag. Both copies equal their
    // originals in every cycle, so both takes are the same.
    (* keep *) logic slice_write_ready;
    logic            fifo_write_ready_copy, local_write_copy, counter_write_ready;

    assign write_open = local_write || !ready_close;

    tbd_register_slice #(.WIDTH(32)) u_write_slice (
      .clk(update_clk), .reset(update_reset), .clear(1'b0),
      .in_valid(write_valid[c] && write_open), .in_ready(write_slice_ready), .in_ready_copy(), .in_data(write_data[c]),
      .out_valid(slice_write_valid), .out_ready(slice_write_ready), .out_data(slice_write_data));

    assign write_ready[c] = write_slice_ready && write_open;
    assign slice_write_ready = local_write_copy || (!client_update_close && fifo_write_ready);
    assign counter_write_ready = local_write || (!client_update_close && fifo_write_ready_copy);
    assign write_take = slice_write_valid && counter_write_ready;

    // The client's command comes from across the die, so the accept is
    // formed from the offered flops, and its word count is registered once
    // more before it reaches the owed adders. The count therefore lands two
    // cycles after the client's accept. A word taken ahead of it makes the
    // owed count one lower for a cycle, which the modular sum absorbs. A
    // command accepted in the first cycle of a close is counted in the
    // second and moves to the orphans with the rest. Each count is kept
    // with its value less one, so a take only picks one of two sums.
    logic [OWED_BITS-1:0] accepted_words, accepted_less;
    logic                 accepted_write;

    assign accepted_write = update_command_accept && offered_command[COMMAND_WIDTH-1];

    always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) begin
        accepted_words <= '0;
        accepted_less <= '1;
      end else if (accepted_write) begin
        accepted_words <= OWED_BITS'(offered_command[WORDS_BITS-1:0]);
        accepted_less <= OWED_BITS'(offered_command[WORDS_BITS-1:0]) - 1'b1;
      end else begin
        accepted_words <= '0;
        accepted_less <= '1;
      end

    assign owed_write_sum = owed_write + accepted_words;
    assign owed_write_less = owed_write + accepted_less;

    // At a close the owed words move to the orphans a cycle later, through
    // a register, so the close copy does not start a chain of three adders.
    // No word is taken in the close unless orphans of an earlier close are
    // left. The move starts only in the close's second cycle, when the count
    // of a command accepted in its first cycle has landed. Its words may
    // have been taken ahead of it, and a move split over two cycles (minus
    // the words, then plus the count) would leave local_write set on empty
    // orphans.
    logic                 write_close_held, owed_write_move;
    logic [OWED_BITS-1:0] moved_write, moved_write_less;
    logic                 moved_write_any;

    always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) write_close_held <= 1'b1;
      else write_close_held <= client_update_close;

    assign owed_write_move = client_update_close && write_close_held;

    always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) begin
        moved_write <= '0;
        moved_write_less <= '1;
        moved_write_any <= 1'b0;
      end else if (owed_write_move) begin
        moved_write <= owed_write_sum;
        moved_write_less <= owed_write_less;
        moved_write_any <= (owed_write_sum != 0);
      end else begin
        moved_write <= '0;
        moved_write_less <= '1;
        moved_write_any <= 1'b0;
      end

    // A counter that only an orphan take lowers stays above zero after
    // words move in, so its flag needs no compare of the new sum: it is set
    // by a move, and a take clears it only from one.
    logic orphan_write_one;

    assign orphan_write_one = (orphan_write == OWED_BITS'(1));

    // Both sums are kept nets, so the take only picks one of them at the end
    // and does not enter the carry chain (the mapper put it into the adder's
    // operand, behind a wire from across the die)
    (* keep *) logic [OWED_BITS-1:0] orphan_write_kept, orphan_write_taken;

    assign orphan_write_kept = orphan_write + moved_write;
    assign orphan_write_taken = orphan_write + moved_write_less;
    assign orphan_write_next = (write_take && local_write) ? orphan_write_taken : orphan_write_kept;

    always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) begin
        owed_write <= '0;
        orphan_write <= '0;
      end else begin
        if (owed_write_move) owed_write <= '0;
        else if (write_take && !local_write) owed_write <= owed_write_less;
        else owed_write <= owed_write_sum;

        orphan_write <= orphan_write_next;
      end

    // Both flags are kept, or Yosys merges them into one
    (* keep *) always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) local_write <= 1'b0;
      else if (moved_write_any) local_write <= 1'b1;
      else if (write_take && local_write) local_write <= !orphan_write_one;

    (* keep *) always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) local_write_copy <= 1'b0;
      else if (moved_write_any) local_write_copy <= 1'b1;
      else if (write_take && local_write) local_write_copy <= !orphan_write_one;

    // SDRAM side: words and completions the controller still owes
    logic [OWED_BITS-1:0] sdram_owed_read, sdram_owed_write, sdram_owed_write_sum;
    logic [3:0]           sdram_owed_done;
    logic [OWED_BITS-1:0] sdram_orphan_read, sdram_orphan_read_sum;
    logic [OWED_BITS-1:0] sdram_orphan_write, sdram_orphan_write_sum;
    logic [3:0]           sdram_orphan_done;
    logic                 sdram_local_read, sdram_local_write, sdram_local_done;
    logic                 sdram_write_owed;
    logic                 write_fifo_valid;
    logic [31:0]          write_fifo_data;
    logic [DATA_DEPTH_LOG2:0] write_fifo_count;
    logic                 write_fifo_take;
    logic                 write_gate;
    logic                 write_offer;
    logic                 sdram_write_take;
    logic [DATA_DEPTH_LOG2:0] read_fifo_free;
    logic                 read_gate;

    // The read gate keeps room for every word in flight, and at most two
    // writes per client wait for completion, so these FIFOs never refuse
    /* verilator lint_off UNUSEDSIGNAL */
    logic                 read_fifo_ready;
    logic                 done_fifo_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sdram_local_done = (sdram_orphan_done != 0);

    // The controller buffers words ahead of its WRITEs, so a word is offered
    // only while a command that it has taken still owes one. A word of the
    // next command must not be taken before that command. Words leave
    // through two slices in series, one by the FIFO and one by the
    // controller, so the controller sees valid from a flop and its ready
    // enters a flop, and our take starts at a flop on our side of the die
    // (with one slice, its ready came from across the die into the FIFO's
    // pop and the counters, 86.01 MHz on grade 7 seed 3 of 18d2b7d). The
    // slices are never cleared: their words count as taken, and the
    // controller writes them before the zeros of a close.
    logic        offer_valid, offer_ready;
    logic [31:0] offer_data;
    logic        relay_valid, relay_ready;
    logic [31:0] relay_data;

    assign write_offer = !offer_sdram_close && write_gate && write_fifo_valid && sdram_write_owed;
    assign offer_valid = sdram_local_write || write_offer;
    assign offer_data = sdram_local_write ? 32'd0 : write_fifo_data;
    assign sdram_write_take = offer_valid && offer_ready;
    assign write_fifo_take = !sdram_local_write && sdram_write_take;

    tbd_register_slice #(.WIDTH(32)) u_offer_slice (
      .clk(sdram_clk), .reset(sdram_reset), .clear(1'b0),
      .in_valid(offer_valid), .in_ready(offer_ready), .in_ready_copy(), .in_data(offer_data),
      .out_valid(relay_valid), .out_ready(relay_ready), .out_data(relay_data));

    tbd_register_slice #(.WIDTH(32)) u_relay_slice (
      .clk(sdram_clk), .reset(sdram_reset), .clear(1'b0),
      .in_valid(relay_valid), .in_ready(relay_ready), .in_ready_copy(), .in_data(relay_data),
      .out_valid(sdram_write_valid[c]), .out_ready(sdram_write_ready[c]), .out_data(sdram_write_data[c]));

    // A command taken by the controller is counted a cycle later from
    // registers, so the controller's ready does not reach the counters. As
    // on the update side, each count is kept with its value less one. Read
    // counts are also kept negated, for the read orphan flags below.
    logic [OWED_BITS-1:0] taken_write, taken_write_less, taken_read, taken_read_less;
    logic [OWED_BITS-1:0] taken_read_negated, taken_read_less_negated;
    logic                 taken_done;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) begin
        taken_write <= '0;
        taken_write_less <= '1;
        taken_read <= '0;
        taken_read_less <= '1;
        taken_read_negated <= '0;
        taken_read_less_negated <= OWED_BITS'(1);
        taken_done <= 1'b0;
      end else begin
        taken_write <= '0;
        taken_write_less <= '1;
        taken_read <= '0;
        taken_read_less <= '1;
        taken_read_negated <= '0;
        taken_read_less_negated <= OWED_BITS'(1);
        taken_done <= 1'b0;
        if (sdram_command_take && sdram_command_write[c]) begin
          taken_write <= OWED_BITS'(sdram_command_words[c]);
          taken_write_less <= OWED_BITS'(sdram_command_words[c]) - 1'b1;
          taken_done <= (sdram_command_words[c] != 0);
        end
        if (sdram_command_take && !sdram_command_write[c]) begin
          taken_read <= OWED_BITS'(sdram_command_words[c]);
          taken_read_less <= OWED_BITS'(sdram_command_words[c]) - 1'b1;
          taken_read_negated <= -OWED_BITS'(sdram_command_words[c]);
          taken_read_less_negated <= OWED_BITS'(1) - OWED_BITS'(sdram_command_words[c]);
        end
      end

    // At a close the owed words move to the orphans a cycle later through
    // registers. A command taken in the first cycle of the close is counted
    // in the second and moves with it.
    logic [OWED_BITS-1:0] sdram_owed_write_less, sdram_owed_read_sum, sdram_owed_read_less;
    logic [OWED_BITS-1:0] moved_sdram_write, moved_sdram_write_less, moved_sdram_read, moved_sdram_read_less;
    logic [OWED_BITS-1:0] sdram_owed_read_negated, moved_read_negated, moved_read_less_negated;
    logic                 moved_sdram_write_any;
    logic                 orphan_write_take, orphan_read_take;

    assign sdram_owed_write_sum = sdram_owed_write + taken_write;
    assign sdram_owed_write_less = sdram_owed_write + taken_write_less;
    assign sdram_owed_read_sum = sdram_owed_read + taken_read;
    assign sdram_owed_read_less = sdram_owed_read + taken_read_less;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) begin
        moved_sdram_write <= '0;
        moved_sdram_write_less <= '1;
        moved_sdram_write_any <= 1'b0;
        moved_sdram_read <= '0;
        moved_sdram_read_less <= '1;
        moved_read_negated <= '0;
        moved_read_less_negated <= OWED_BITS'(1);
      end else if (counter_sdram_close) begin
        moved_sdram_write <= sdram_owed_write_sum;
        moved_sdram_write_less <= sdram_owed_write_less;
        moved_sdram_write_any <= (sdram_owed_write_sum != 0);
        moved_sdram_read <= sdram_owed_read_sum;
        moved_sdram_read_less <= sdram_owed_read_less;
        moved_read_negated <= sdram_owed_read_negated + taken_read_negated;
        moved_read_less_negated <= sdram_owed_read_negated + taken_read_less_negated;
      end else begin
        moved_sdram_write <= '0;
        moved_sdram_write_less <= '1;
        moved_sdram_write_any <= 1'b0;
        moved_sdram_read <= '0;
        moved_sdram_read_less <= '1;
        moved_read_negated <= '0;
        moved_read_less_negated <= OWED_BITS'(1);
      end

    // sdram_write_owed, sdram_local_write and sdram_local_read are their
    // counters' != 0, kept as flops in the same way as local_write. No word
    // is offered on a close, so a take there is always a local one. A read
    // word at a close is counted as an orphan, so the read orphans can fall
    // below zero for a cycle and their flag compares the whole sum.
    logic sdram_owed_write_one, sdram_orphan_write_one;
    logic [OWED_BITS-1:0] orphan_read_kept, orphan_read_taken;
    logic orphan_read_open;

    assign sdram_owed_write_one = (sdram_owed_write == OWED_BITS'(1));
    assign sdram_orphan_write_one = (sdram_orphan_write == OWED_BITS'(1));
    assign orphan_write_take = sdram_write_take && sdram_local_write;
    assign orphan_read_take = sdram_read_valid[c] && orphan_read_open;
    (* keep *) logic [OWED_BITS-1:0] sdram_orphan_write_kept, sdram_orphan_write_taken;

    assign sdram_orphan_write_kept = sdram_orphan_write + moved_sdram_write;
    assign sdram_orphan_write_taken = sdram_orphan_write + moved_sdram_write_less;
    assign sdram_orphan_write_sum = orphan_write_take ? sdram_orphan_write_taken : sdram_orphan_write_kept;

    // The controller's read valid comes from across the die, so both read
    // orphan sums and their zero flags are made from local flops and the
    // valid only picks one at the end. A sum is zero exactly when the
    // orphans equal the negated move, so the flags compare two flops and
    // keep the adders out of read_ready's path.
    assign orphan_read_kept = sdram_orphan_read + moved_sdram_read;
    assign orphan_read_taken = sdram_orphan_read + moved_sdram_read_less;

    // Each compare is built from kept nets, pairs of bits, groups of three
    // pairs and the flag, so the flag is at three LUT levels and the valid
    // picks at the fourth. Left to itself the mapper chained this cone to
    // six levels, because it only sees the slack of the clock's worst path.
    localparam int PAIRS = (OWED_BITS + 1) / 2;
    localparam int GROUPS = (PAIRS + 2) / 3;

    logic [2*PAIRS-1:0]  orphan_read_wide, moved_read_wide, moved_read_less_wide;
    (* keep *) logic [3*GROUPS-1:0] kept_pair_differs, taken_pair_differs;
    (* keep *) logic [GROUPS-1:0]   kept_group_differs, taken_group_differs;

    assign orphan_read_wide = (2*PAIRS)'(sdram_orphan_read);
    assign moved_read_wide = (2*PAIRS)'(moved_read_negated);
    assign moved_read_less_wide = (2*PAIRS)'(moved_read_less_negated);

    for (genvar p = 0; p < 3 * GROUPS; p++) begin : g_pair
      if (p < PAIRS) begin : g_bits
        assign kept_pair_differs[p] = (orphan_read_wide[2*p +: 2] != moved_read_wide[2*p +: 2]);
        assign taken_pair_differs[p] = (orphan_read_wide[2*p +: 2] != moved_read_less_wide[2*p +: 2]);
      end else begin : g_empty
        assign kept_pair_differs[p] = 1'b0;
        assign taken_pair_differs[p] = 1'b0;
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign kept_group_differs[g] = |kept_pair_differs[3*g +: 3];
      assign taken_group_differs[g] = |taken_pair_differs[3*g +: 3];
    end

    (* keep *) logic orphan_read_kept_any, orphan_read_taken_any, open_if_kept, open_if_taken;

    assign orphan_read_kept_any = |kept_group_differs;
    assign orphan_read_taken_any = |taken_group_differs;
    assign open_if_kept = |kept_group_differs || sdram_close;
    assign open_if_taken = |taken_group_differs || sdram_close;
    assign sdram_orphan_read_sum = orphan_read_take ? orphan_read_taken : orphan_read_kept;

    // sdram_local_read or the close copy, kept as one flop so that the
    // controller's read valid meets a single flop before the final pick
    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) orphan_read_open <= 1'b1;
      else orphan_read_open <= orphan_read_take ? open_if_taken : open_if_kept;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) begin
        sdram_owed_read <= '0;
        sdram_owed_read_negated <= '0;
        sdram_owed_write <= '0;
        sdram_owed_done <= '0;
        sdram_orphan_read <= '0;
        sdram_orphan_write <= '0;
        sdram_orphan_done <= '0;
        sdram_write_owed <= 1'b0;
        sdram_local_write <= 1'b0;
        sdram_local_read <= 1'b0;
      end else begin
        if (counter_sdram_close) begin
          sdram_owed_write <= '0;
          sdram_write_owed <= 1'b0;
        end else begin
          sdram_owed_write <= write_fifo_take ? sdram_owed_write_less : sdram_owed_write_sum;
          if (taken_done) sdram_write_owed <= 1'b1;
          else if (write_fifo_take) sdram_write_owed <= !sdram_owed_write_one;
        end

        sdram_orphan_write <= sdram_orphan_write_sum;
        if (moved_sdram_write_any) sdram_local_write <= 1'b1;
        else if (orphan_write_take) sdram_local_write <= !sdram_orphan_write_one;
        sdram_orphan_read <= sdram_orphan_read_sum;
        sdram_local_read <= orphan_read_take ? orphan_read_taken_any : orphan_read_kept_any;

        if (owed_sdram_close) begin
          sdram_owed_read <= '0;
          sdram_owed_read_negated <= '0;
          sdram_orphan_done <= sdram_orphan_done + sdram_owed_done + 4'(taken_done) - 4'(sdram_done[c]);
          sdram_owed_done <= '0;
        end else begin
          if (sdram_read_valid[c] && !sdram_local_read) begin
            sdram_owed_read <= sdram_owed_read_less;
            sdram_owed_read_negated <= sdram_owed_read_negated + taken_read_less_negated;
          end else begin
            sdram_owed_read <= sdram_owed_read_sum;
            sdram_owed_read_negated <= sdram_owed_read_negated + taken_read_negated;
          end
          if (sdram_local_done)
            sdram_orphan_done <= sdram_orphan_done - 4'(sdram_done[c]);
          sdram_owed_done <= sdram_owed_done + 4'(taken_done) - 4'(sdram_done[c] && !sdram_local_done);
        end
      end

`ifndef SYNTHESIS
    always @(posedge sdram_clk)
      assert (owed_sdram_close == counter_sdram_close) else $error("client %0d: close copies differ", c);
    always @(posedge update_clk) begin
      assert (local_write == (orphan_write != 0)) else $error("client %0d: local_write differs from its counter", c);
      assert (local_write_copy == local_write && slice_write_ready == counter_write_ready)
        else $error("client %0d: a copy of local_write or of the write ready differs", c);
    end

    // Write words accepted less words taken, against the counters that
    // hold them, including a count still on its way to the owed adders
    logic [OWED_BITS-1:0] write_words_accepted, write_words_taken, write_words_held;
    logic                 write_check_live;

    initial write_check_live = 1'b0;

    always @(posedge update_clk or posedge update_reset)
      if (update_reset) begin
        write_words_accepted <= '0;
        write_words_taken <= '0;
        write_check_live <= 1'b1;
      end else begin
        if (accepted_write) write_words_accepted <= write_words_accepted + OWED_BITS'(offered_command[WORDS_BITS-1:0]);
        if (write_take) write_words_taken <= write_words_taken + 1'b1;
      end

    assign write_words_held = accepted_words + owed_write + moved_write + orphan_write;

    always @(posedge update_clk)
      if (write_check_live) begin
        assert (write_words_held == write_words_accepted - write_words_taken)
          else $error("client %0d: owed and orphan write words differ from words accepted less words taken", c);
        assert (accepted_less == accepted_words - 1'b1 && moved_write_less == moved_write - 1'b1)
          else $error("client %0d: a write count differs from its copy less one", c);
      end

    always @(posedge sdram_clk)
      assert (sdram_write_owed == (sdram_owed_write != 0) && sdram_local_write == (sdram_orphan_write != 0)
              && sdram_local_read == (sdram_orphan_read != 0))
        else $error("client %0d: owed and orphan flags differ from their counters", c);

    // Negated read counts, checked from the first reset on
    logic read_check_live;

    initial read_check_live = 1'b0;

    always @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) read_check_live <= 1'b1;

    always @(posedge sdram_clk)
      if (read_check_live)
        assert (taken_read_negated == -taken_read && taken_read_less_negated == -taken_read_less
                && sdram_owed_read_negated == -sdram_owed_read && moved_read_negated == -moved_sdram_read
                && moved_read_less_negated == -moved_sdram_read_less)
          else $error("client %0d: a negated read count differs from its counter", c);
`endif

    // Write data
    logic [DATA_DEPTH_LOG2:0] write_free;

    tbd_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DATA_DEPTH_LOG2), .READY_COPY(1'b1)) u_write_fifo (
      .write_clk(update_clk), .write_reset(update_reset), .write_close(client_update_close),
      .write_valid(slice_write_valid && !local_write_copy), .write_ready(fifo_write_ready),
      .write_ready_copy(fifo_write_ready_copy),
      .write_data(slice_write_data), .write_free(write_free),
      .read_clk(sdram_clk), .read_reset(sdram_reset), .read_close(client_sdram_close),
      .read_valid(write_fifo_valid), .read_ready(write_fifo_take),
      .read_data(write_fifo_data), .read_count(write_fifo_count));

    // Room for one more command and ROOM_WORDS words behind it, for a client
    // that sends a command only with all of its words. The words held in the
    // slice count against it. It lags the client's own traffic by a few
    // cycles, which such a client waits out after each command.
    logic room_flag;

    always_ff @(posedge update_clk or posedge update_reset)
      if (update_reset) room_flag <= 1'b0;
      else room_flag <= !ready_close && !queued_valid && !offered_valid && command_free != 0
                        && !local_write && write_free >= (DATA_DEPTH_LOG2 + 1)'(ROOM_WORDS + 1);

    assign room[c] = room_flag;

    // The gate opens on the count of the cycle before, so the FIFO's pointer
    // arithmetic and the compare with the owed words are a cycle apart. A
    // word leaves only while the gate is open, so while it is shut the old
    // count can only be lower than the live one, and the gate never opens
    // earlier than on the live count. It opens at most a cycle later.
    logic [DATA_DEPTH_LOG2:0] write_fifo_waiting;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) write_fifo_waiting <= '0;
      else write_fifo_waiting <= write_fifo_count;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) write_gate <= 1'b0;
      else if (client_sdram_close || !write_fifo_valid) write_gate <= 1'b0;
      else if (write_fifo_waiting >= (DATA_DEPTH_LOG2 + 1)'(WRITE_START)
               || OWED_BITS'(write_fifo_waiting) >= sdram_owed_write) write_gate <= 1'b1;

`ifndef SYNTHESIS
    logic gate_shut, live_open;

    always @(posedge sdram_clk) begin
      gate_shut <= !write_gate;
      live_open <= write_fifo_count >= (DATA_DEPTH_LOG2 + 1)'(WRITE_START)
                   || OWED_BITS'(write_fifo_count) >= sdram_owed_write;
    end

    always @(posedge sdram_clk)
      assert (!(write_gate && gate_shut) || live_open)
        else $error("client %0d: write gate opened below the live count", c);
`endif

    // Read data. A word passes a stage of its own before the FIFO, so the
    // FIFO's accept and free count start at a flop beside it. The orphan flag
    // that drops a word is placed with the counters, and it reached the free
    // count's carry chain over the die (95.81 MHz on grade 7 seed 3). A word
    // that comes while the FIFO is closed is dropped here, as the FIFO would
    // drop it, so that it cannot reach the FIFO after the close.
    logic        read_word_valid;
    logic [31:0] read_word_data;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) read_word_valid <= 1'b0;
      else read_word_valid <= sdram_read_valid[c] && !sdram_local_read && !client_sdram_close;

    always_ff @(posedge sdram_clk)
      read_word_data <= sdram_read_data[c];

    tbd_async_fifo #(.WIDTH(32), .DEPTH_LOG2(DATA_DEPTH_LOG2)) u_read_fifo (
      .write_clk(sdram_clk), .write_reset(sdram_reset), .write_close(client_sdram_close),
      .write_valid(read_word_valid), .write_ready(read_fifo_ready), .write_ready_copy(),
      .write_data(read_word_data), .write_free(read_fifo_free),
      .read_clk(update_clk), .read_reset(update_reset), .read_close(client_update_close),
      .read_valid(fifo_read_valid), .read_ready(read_ready[c]),
      .read_data(fifo_read_data), .read_count());

    // The free count is compared with both levels a cycle ahead of the gate
    logic read_room_low, read_room_high, read_gate_next;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) begin
        read_room_low <= 1'b1;
        read_room_high <= 1'b0;
      end else begin
        read_room_low <= read_fifo_free < (DATA_DEPTH_LOG2 + 1)'(READ_STOP);
        read_room_high <= read_fifo_free >= (DATA_DEPTH_LOG2 + 1)'(READ_START);
      end

    always_comb begin
      read_gate_next = read_gate;
      if (client_sdram_close || read_room_low) read_gate_next = 1'b0;
      else if (read_room_high) read_gate_next = 1'b1;
    end

    // The controller's read_ready leaves a flop of its own. It is loaded with
    // the next state of the read orphan flag, the close copy and the gate, so
    // it equals their OR (orphan words taken, or the gate open and no close)
    // in every cycle, and the controller's ready path starts at one flop.
    logic read_offer, read_gate_open;
    (* keep *) logic offer_if_kept, offer_if_taken;

    assign read_gate_open = !sdram_close && read_gate_next;
    assign offer_if_kept = |kept_group_differs || read_gate_open;
    assign offer_if_taken = |taken_group_differs || read_gate_open;

    always_ff @(posedge sdram_clk or posedge sdram_reset)
      if (sdram_reset) begin
        read_gate <= 1'b0;
        read_offer <= 1'b0;
      end else begin
        read_gate <= read_gate_next;
        read_offer <= orphan_read_take ? offer_if_taken : offer_if_kept;
      end

    assign sdram_read_ready[c] = read_offer;

`ifndef SYNTHESIS
    always @(posedge sdram_clk)
      assert (read_offer == (sdram_local_read || (!counter_sdram_close && read_gate))
              && orphan_read_open == (sdram_local_read || counter_sdram_close))
        else $error("client %0d: read_ready differs from the flags it stands for", c);
`endif

    // Completions
    logic done_fifo_valid;

    tbd_async_fifo #(.WIDTH(1), .DEPTH_LOG2(2)) u_done_fifo (
      .write_clk(sdram_clk), .write_reset(sdram_reset), .write_close(client_sdram_close),
      .write_valid(sdram_done[c] && !sdram_local_done), .write_ready(done_fifo_ready), .write_ready_copy(),
      .write_data(1'b1), .write_free(),
      .read_clk(update_clk), .read_reset(update_reset), .read_close(client_update_close),
      .read_valid(done_fifo_valid), .read_ready(1'b1),
      .read_data(), .read_count());

    assign done[c] = done_fifo_valid;

  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
