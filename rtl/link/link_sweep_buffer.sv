// Two-sweep buffer. The framer fills one half while the other is read out
// as samples, first and last marked. Halves are read in the order they were
// committed.
module link_sweep_buffer #(
  parameter int MAX_SAMPLES = 2048
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_enable,
  input  logic        write_buffer,
  input  logic [$clog2(MAX_SAMPLES)-1:0] write_index,
  input  logic [15:0] write_data,
  input  logic        commit,
  input  logic [$clog2(MAX_SAMPLES):0] commit_count,
  output logic [1:0]  buffer_full,

  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [15:0] sample_data,
  output logic        sample_first,
  output logic        sample_last
);

  localparam int INDEX_BITS = $clog2(MAX_SAMPLES);

  // Block RAM, one half per sweep
  logic [15:0]         read_word;
  logic                read_enable;
  logic [INDEX_BITS:0] read_address;

  // Sweep bookkeeping. read_final (read_index == sweep_final[read_select])
  // is held in a flop, because the compare fed the blocks' enable flops
  // through eight LUT levels. It is worked out from the index before the
  // last. A half that is not being read has read_index at 0, so a commit to
  // it only needs to know whether the sweep has a single sample.
  logic [1:0][INDEX_BITS:0] sweep_penultimate;
  logic                     read_select, select_next;
  logic [1:0]               full_next;
  logic [INDEX_BITS:0]      read_index;
  logic                     read_done;
  logic                     read_first;
  logic                     read_final, final_next;
  logic                     commit_single;

  assign read_done = read_enable && read_final;
  assign read_address = {read_select, read_index[INDEX_BITS-1:0]};
  assign select_next = read_select ^ read_done;
  assign commit_single = (commit_count == (INDEX_BITS + 1)'(1));

  always_comb begin
    full_next = buffer_full;
    if (commit) full_next[write_buffer] = 1'b1;
    if (read_done) full_next[read_select] = 1'b0;
  end

  always_comb
    if (read_done) final_next = (commit && write_buffer != read_select) ? commit_single : (sweep_penultimate[!read_select] == '1);
    else if (read_enable) final_next = (read_index == sweep_penultimate[read_select]);
    else if (commit && write_buffer == read_select) final_next = commit_single;
    else final_next = read_final;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      buffer_full <= '0;
      sweep_penultimate <= '1;
      read_select <= 1'b0;
      read_index <= '0;
      read_final <= 1'b1;
    end else begin
      buffer_full <= full_next;
      read_select <= select_next;
      read_final <= final_next;
      if (commit) sweep_penultimate[write_buffer] <= commit_count - (INDEX_BITS + 1)'(2);
      if (read_enable) read_index <= read_final ? '0 : read_index + 1'b1;
    end

  // One block of 4,096 x 4 bits per nibble. Blocks tiled in depth share every
  // net but their enables, and the static placer then left two of them on one
  // site, so the word is split in width.
  //
  // Each block takes its read enable from a kept flop of its own, because a
  // block can be placed far from the credit compare. The flop holds
  // buffer_full[read_select], so a block also reads while the credits stall.
  // Such a read only samples the next word early and is never queued, since
  // the output register has already taken the word of the last real read.
  // A full half is never written, so these reads meet no write.
  logic [3:0] block_read;

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
    (* keep *) always_ff @(posedge clk or posedge reset)
      if (reset) block_read[nibble] <= 1'b0;
      else block_read[nibble] <= full_next[select_next];

    tbd_block_ram #(.WIDTH(4), .DEPTH_LOG2(INDEX_BITS + 1)) u_memory (
      .write_clk(clk), .write_enable, .write_address({write_buffer, write_index}),
      .write_data(write_data[nibble*4 +: 4]),
      .read_clk(clk), .read_enable(block_read[nibble]), .read_address, .output_enable(1'b1),
      .read_data(read_word[nibble*4 +: 4]));
  end

`ifndef SYNTHESIS
  // Icarus 13 gives $isunknown of a concatenation as 1, so the unknown test
  // is a reduction
  always @(posedge clk)
    if ((^{block_read, buffer_full, read_select, read_index, read_final, sweep_penultimate}) !== 1'bx) begin
      assert (block_read == {4{buffer_full[read_select]}})
        else $error("link_sweep_buffer: a block read enable differs from the full flag of the half being read");
      assert (read_final == (read_index == (INDEX_BITS + 1)'(sweep_penultimate[read_select] + 1'b1)))
        else $error("link_sweep_buffer: read_final differs from the last index of the sweep");
    end
`endif

  // Output queue with credit for the two words in the RAM pipeline. The
  // block's output register keeps its slow clock-to-output off the queue
  // write path. The credit keeps the queue from filling, so its write_ready
  // is not needed. A word takes six edges from the queue's accept to its
  // output, so ten credits keep one word a cycle, and the queue holds its 8
  // words and 4 in the prefetch buffer.
  logic [1:0]  in_flight;
  logic [1:0]  flight_first;
  logic [1:0]  flight_last;
  logic [3:0]  queued;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        queue_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_first = (read_index == '0);
  assign read_enable = buffer_full[read_select] && (queued + 4'(in_flight[0]) + 4'(in_flight[1]) < 4'd10);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      in_flight <= '0;
      flight_first <= '0;
      flight_last <= '0;
    end else begin
      in_flight <= {in_flight[0], read_enable};
      flight_first <= {flight_first[0], read_first};
      flight_last <= {flight_last[0], read_final};
    end

  tbd_sync_fifo #(.WIDTH(18), .DEPTH_LOG2(3)) u_output (
    .clk, .reset, .clear(1'b0),
    .write_valid(in_flight[1]), .write_ready(queue_ready),
    .write_data({flight_first[1], flight_last[1], read_word}),
    .read_valid(sample_valid), .read_ready(sample_ready), .read_data({sample_first, sample_last, sample_data}),
    .count(queued));

endmodule
