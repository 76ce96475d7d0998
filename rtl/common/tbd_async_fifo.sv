// Dual-clock FIFO with Gray-coded pointers and a first-word-fall-through
// output. A word is written to memory a cycle after its accept and read
// through the memory's output register into a four-place buffer of flops,
// with a read issued while the buffer's words and the reads in flight are
// fewer than four. write_ready is a flag registered from the next-state free
// count, and write_free is that count. With READY_COPY the flag has a kept
// copy, write_ready_copy, for logic placed away from the FIFO.
//
// Each side can be closed on its own clock: a closed or reset side drops its
// handshake and clears its pointer synchronously, so a neighbour that is
// about to be reset never sees ready fall in the middle of a cycle. The
// reset plan holds both sides closed or in reset together for at least four
// cycles of the slower clock before either side reopens. Until the running
// side is closed too, it sees the other pointer jump back to zero, so each
// side sends an open flag beside its pointer and the running side holds its
// count or free count at zero, and stops its own traffic, once that flag falls.
module tbd_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit SPLIT_DECODE = 1'b0,
  parameter bit READY_COPY = 1'b0
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_close,
  input  logic                  write_valid,
  output logic                  write_ready,
  output logic                  write_ready_copy,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_free,

  input  logic                  read_clk,
  input  logic                  read_reset,
  input  logic                  read_close,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   read_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PLACES = 4;
  // Below 32 words a block RAM would be mostly empty
  localparam int BLOCK_DEPTH_LOG2 = 5;
  localparam int COUNT_BITS = $clog2(DEPTH + PLACES + 1);

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // SPLIT_DECODE puts a register in the middle of the Gray decode of the
  // other side's pointer, because the serial decode of a 13-bit pointer
  // misses 125 MHz on grade 7. Each side then sees the other a cycle later.
  localparam int LOWER_BITS = (DEPTH_LOG2 + 1) / 2;

  function automatic logic [DEPTH_LOG2:0] decode_upper(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result = from_gray(value);
    result[LOWER_BITS-1:0] = value[LOWER_BITS-1:0];
    return result;
  endfunction

  function automatic logic [DEPTH_LOG2:0] decode_lower(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result = value;
    for (int i = LOWER_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Inverse of decode_lower, so equality can be tested in the half form
  function automatic logic [DEPTH_LOG2:0] encode_lower(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result = value;
    for (int i = 0; i < LOWER_BITS; i++) result[i] = value[i] ^ value[i+1];
    return result;
  endfunction

  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray;
  logic                write_open;
  logic                read_open;

  // Open flags, low from the first edge of a close or reset, as the pointers
  // clear, and high from the first edge after it
  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) write_open <= 1'b0;
    else write_open <= !write_close;

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) read_open <= 1'b0;
    else read_open <= !read_close;

  // Write side
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_gray_seen;
  logic [DEPTH_LOG2:0] read_pointer_seen;
  logic [DEPTH_LOG2:0] stored;
  logic                write_accept;
  logic                ready_flag;
  logic [DEPTH_LOG2:0] free_count;

  tbd_bit_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_gray_sync (
    .clk(write_clk), .reset(write_reset), .d(read_gray), .q(read_gray_seen));

  // The decoded pointer is registered to keep the Gray decode out of the
  // handshake path. It only makes the free count more pessimistic.
  if (SPLIT_DECODE) begin : g_write_split
    logic [DEPTH_LOG2:0] read_half_seen;

    // Both stages clear while the side is closed, so the extra stage adds
    // nothing to the time that the close rule must cover
    always_ff @(posedge write_clk or posedge write_reset)
      if (write_reset) begin
        read_half_seen <= '0;
        read_pointer_seen <= '0;
      end else if (write_close) begin
        read_half_seen <= '0;
        read_pointer_seen <= '0;
      end else begin
        read_half_seen <= decode_upper(read_gray_seen);
        read_pointer_seen <= decode_lower(read_half_seen);
      end
  end else begin : g_write_decode
    always_ff @(posedge write_clk or posedge write_reset)
      if (write_reset) read_pointer_seen <= '0;
      else read_pointer_seen <= from_gray(read_gray_seen);
  end

  // Read side dropped while this side runs. The flag crosses with the same
  // latency as the Gray pointer, give or take a cycle, and the registered
  // flag and count lag the synchronized pointer by two edges, so clearing
  // them from the fall on covers the zero pointer. A read side that was
  // already closed when this side opened is not a drop, because both
  // pointers are then at zero.
  logic read_open_seen;
  logic read_open_last;
  logic read_dropped;
  logic dropping;

  tbd_bit_sync read_open_sync (.clk(write_clk), .reset(write_reset), .d(read_open), .q(read_open_seen));

  assign dropping = !read_open_seen && (read_dropped || read_open_last);

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      read_open_last <= 1'b0;
      read_dropped <= 1'b0;
    end else begin
      read_open_last <= read_open_seen;
      read_dropped <= dropping && !write_close;
    end

  assign stored = write_pointer - read_pointer_seen;
  assign write_ready = ready_flag && !write_close;
  assign write_accept = write_valid && write_ready;
  assign write_free = write_close ? '0 : free_count;

  // Both registers reset low, so ready stays low through reset and the
  // first cycle after it. The pointer seen is this cycle's, which is at
  // most one cycle behind the next state and only makes the count smaller.
  logic ready_next;

  assign ready_next = write_accept ? stored != (DEPTH_LOG2 + 1)'(DEPTH - 1) : stored != (DEPTH_LOG2 + 1)'(DEPTH);

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) free_count <= '0;
    else if (dropping) free_count <= '0;
    else free_count <= (DEPTH_LOG2 + 1)'(DEPTH) - stored - (DEPTH_LOG2 + 1)'(write_accept);

  // The copy has the flag's own next state, so it equals the flag in every
  // cycle, and the placer can put it by its loads. Yosys merges two flops
  // with the same inputs into the kept one, so both are kept.
  if (READY_COPY) begin : g_ready_copy
    logic ready_copy;

    (* keep *) always_ff @(posedge write_clk or posedge write_reset)
      if (write_reset) ready_flag <= 1'b0;
      else if (dropping) ready_flag <= 1'b0;
      else ready_flag <= ready_next;

    (* keep *) always_ff @(posedge write_clk or posedge write_reset)
      if (write_reset) ready_copy <= 1'b0;
      else if (dropping) ready_copy <= 1'b0;
      else ready_copy <= ready_next;

    assign write_ready_copy = ready_copy && !write_close;

`ifndef SYNTHESIS
    always @(posedge write_clk)
      assert (ready_copy === ready_flag) else $error("tbd_async_fifo: ready copy differs");
`endif
  end else begin : g_no_ready_copy
    always_ff @(posedge write_clk or posedge write_reset)
      if (write_reset) ready_flag <= 1'b0;
      else if (dropping) ready_flag <= 1'b0;
      else ready_flag <= ready_next;

    assign write_ready_copy = write_ready;
  end

  // Memory write a cycle after the accept, from registers, because the
  // blocks of a deep FIFO can be placed far from the logic that feeds it
  logic                  stage_write;
  logic [DEPTH_LOG2-1:0] stage_address;
  logic [WIDTH-1:0]      stage_data;

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) stage_write <= 1'b0;
    else stage_write <= write_accept;

  always_ff @(posedge write_clk) begin
    stage_address <= write_pointer[DEPTH_LOG2-1:0];
    stage_data <= write_data;
  end

  // The Gray pointer follows the memory write by one more edge, because a
  // read at the write edge or the one after it is undefined in the block
  logic [DEPTH_LOG2:0] written_pointer;

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      write_pointer <= '0;
      written_pointer <= '0;
      write_gray <= '0;
    end else if (write_close) begin
      write_pointer <= '0;
      written_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (write_accept) write_pointer <= write_pointer + 1'b1;
      written_pointer <= write_pointer;
      write_gray <= to_gray(written_pointer);
    end

  // Read side
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] write_gray_seen;
  logic [DEPTH_LOG2:0] write_pointer_seen;
  logic                issue;
  logic                pop;
  logic [2:0]          reserved;
  logic [1:0]          in_flight;

  tbd_bit_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_gray_sync (
    .clk(read_clk), .reset(read_reset), .d(write_gray), .q(write_gray_seen));

  // Write side closed or in reset. The synchronized flag is at least as early
  // as the decoded pointer, so it is used as it comes out of the synchronizer,
  // and it ends before the first word after the close can be seen.
  logic write_open_seen;

  tbd_bit_sync write_open_sync (.clk(read_clk), .reset(read_reset), .d(write_open), .q(write_open_seen));

  if (SPLIT_DECODE) begin : g_read_split
    logic [DEPTH_LOG2:0] write_half_seen;

    always_ff @(posedge read_clk or posedge read_reset)
      if (read_reset) begin
        write_half_seen <= '0;
        write_pointer_seen <= '0;
      end else if (read_close) begin
        write_half_seen <= '0;
        write_pointer_seen <= '0;
      end else begin
        write_half_seen <= decode_upper(write_gray_seen);
        write_pointer_seen <= decode_lower(write_half_seen);
      end

    // Issue flags
    logic [DEPTH_LOG2:0] read_pointer_after;
    logic                not_empty;
    logic                places_full;

    // The flags hold the compares for the next values of the registers, so
    // the read enable starts at flops. The empty compare is made against
    // write_half_seen in its own half-decoded form, because decoding it first
    // would put the lower decode chain back in front of the compare.
    always_ff @(posedge read_clk or posedge read_reset)
      if (read_reset) begin
        read_pointer_after <= (DEPTH_LOG2 + 1)'(1);
        not_empty <= 1'b0;
        places_full <= 1'b0;
      end else if (read_close) begin
        read_pointer_after <= (DEPTH_LOG2 + 1)'(1);
        not_empty <= 1'b0;
        places_full <= 1'b0;
      end else begin
        if (issue) read_pointer_after <= read_pointer_after + 1'b1;
        not_empty <= write_half_seen != encode_lower(issue ? read_pointer_after : read_pointer);
        places_full <= !pop && (places_full || (issue && reserved == 3'(PLACES - 1)));
      end

    assign issue = !read_close && write_open_seen && not_empty && !places_full;

`ifndef SYNTHESIS
    // Checked from the first reset on, because a simulator that starts the
    // registers at zero leaves read_pointer_after one short until then
    logic reset_seen;

    always @(posedge read_reset) reset_seen <= 1'b1;

    always @(posedge read_clk)
      if (reset_seen && !$isunknown({write_pointer_seen, read_pointer, reserved})) begin
        assert (not_empty === (write_pointer_seen != read_pointer))
          else $error("tbd_async_fifo: empty flag differs, seen %0d, read %0d", write_pointer_seen, read_pointer);
        assert (places_full === (reserved == 3'(PLACES)))
          else $error("tbd_async_fifo: full flag differs, %0d places reserved", reserved);
        assert (read_pointer_after === read_pointer + 1'b1)
          else $error("tbd_async_fifo: read_pointer_after differs from read_pointer");
      end
`endif
  end else begin : g_read_decode
    always_ff @(posedge read_clk or posedge read_reset)
      if (read_reset) write_pointer_seen <= '0;
      else write_pointer_seen <= from_gray(write_gray_seen);

    assign issue = !read_close && write_open_seen && (write_pointer_seen != read_pointer) && (reserved != 3'(PLACES));
  end

  assign pop = read_valid && read_ready;

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      in_flight <= '0;
      reserved <= '0;
    end else if (read_close) begin
      read_pointer <= '0;
      read_gray <= '0;
      in_flight <= '0;
      reserved <= '0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
      in_flight <= {in_flight[0], issue};
      reserved <= reserved + 3'(issue) - 3'(pop);
    end

  // Memory
  logic [WIDTH-1:0] memory_data;

  if (DEPTH_LOG2 >= BLOCK_DEPTH_LOG2) begin : g_block
    tbd_block_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_memory (
      .write_clk, .write_enable(stage_write), .write_address(stage_address), .write_data(stage_data),
      .read_clk, .read_enable(issue), .read_address(read_pointer[DEPTH_LOG2-1:0]),
      .output_enable(1'b1), .read_data(memory_data));
  end else begin : g_distributed
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] sampled;

    always_ff @(posedge write_clk)
      if (stage_write) memory[stage_address] <= stage_data;

    always_ff @(posedge read_clk) begin
      if (issue) sampled <= memory[read_pointer[DEPTH_LOG2-1:0]];
      memory_data <= sampled;
    end
  end

  // Prefetch buffer, head in place 0
  logic [PLACES-1:0]            place_valid;
  logic [PLACES-1:0][WIDTH-1:0] place_data;
  logic                         arrive;

  assign arrive = in_flight[1];
  assign read_valid = place_valid[0];
  assign read_data = place_data[0];

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) place_valid <= '0;
    else if (read_close) place_valid <= '0;
    else
      case ({pop, arrive})
        2'b10: place_valid <= place_valid >> 1;
        2'b01: place_valid <= {place_valid[PLACES-2:0], 1'b1};
        default: place_valid <= place_valid;
      endcase

  // A place that is free or being shifted takes the next word down, or the
  // memory output when there is none
  always_ff @(posedge read_clk) begin
    for (int p = 0; p < PLACES - 1; p++)
      if (pop || !place_valid[p]) place_data[p] <= (pop && place_valid[p + 1]) ? place_data[p + 1] : memory_data;
    if (pop || !place_valid[PLACES-1]) place_data[PLACES-1] <= memory_data;
  end

  // Words in memory, in flight and in the buffer
  logic [COUNT_BITS-1:0] filled;

  assign filled = COUNT_BITS'(write_pointer_seen - read_pointer) + COUNT_BITS'(reserved);

  if (COUNT_BITS > DEPTH_LOG2 + 1) begin : g_saturate
    assign read_count = (read_close || !write_open_seen) ? '0
                      : (filled > COUNT_BITS'((1 << (DEPTH_LOG2 + 1)) - 1)) ? '1 : filled[DEPTH_LOG2:0];
  end else begin : g_count
    assign read_count = (read_close || !write_open_seen) ? '0 : (DEPTH_LOG2 + 1)'(filled);
  end

endmodule
