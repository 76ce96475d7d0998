// Row sequencer. Closed rows wait in one slot, are normalized, and then pass
// the lane stage in visit order: one window shift and one prefetch of row a+3
// for every row, and for a valid row the lane run with its score and
// backpointer writes. A row that closes while the slot is full is dropped,
// and it still passes the lane stage as an invalid row from a short queue of
// dropped rows. The row tag table lives here in block RAM behind a
// single port that takes one read or write a cycle, and a tag is written only
// on the completion pulse of the write that made its version. Every pulse
// from another unit is taken into a flop here before any logic.
module row_sequencer #(
  parameter int AZ_BITS = 11,
  parameter int RANGE_BITS = 10
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  integrate,

  // Closed rows from the binner
  input  logic                  row_closed,
  input  logic [15:0]           row_rotation,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]           row_azimuth,     // upper bits unused on a reduced grid
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  row_good,
  input  tbd_pkg::mask_setting_t row_mask,
  input  logic [1:0]            row_loss_count,

  // Tag clear events
  input  logic                  azimuth_unlock,
  input  logic                  sdram_a_lost,
  input  logic                  sdram_b_lost,

  // Normalizer
  output logic                  normalize_start,
  output logic [AZ_BITS-1:0]    normalize_azimuth,
  output logic                  normalize_seed,
  output logic                  normalize_update,
  output tbd_pkg::mask_setting_t normalize_mask,
  output logic [1:0]            normalize_loss_count,
  input  logic                  normalize_done,
  input  logic                  clutter_issued,
  input  logic                  clutter_done,
  input  logic                  mask_finished,

  // Mask report, the switch number of the last row that left the waiting
  // slot and the loss count last received with the antenna state
  input  logic [1:0]            loss_count,
  output tbd_pkg::mask_report_t mask_report,

  // Lanes
  output logic                  lanes_start,
  output logic                  lanes_shift,
  output logic [4:0]            lanes_window_valid,
  input  logic                  lanes_busy,
  input  logic                  lanes_done,
  input  logic                  lanes_error,

  // SDRAM A, prefetch and score clients
  output logic                  prefetch_command_valid,
  input  logic                  prefetch_command_ready,
  output logic [26:0]           prefetch_command_address,
  output logic [14:0]           prefetch_command_words,
  input  logic                  prefetch_read_count_valid,
  output logic                  score_command_valid,
  input  logic                  score_command_ready,
  output logic [26:0]           score_command_address,
  output logic [14:0]           score_command_words,
  input  logic                  score_done,

  // SDRAM B, backpointer client
  output logic                  pointer_command_valid,
  input  logic                  pointer_command_ready,
  output logic [26:0]           pointer_command_address,
  output logic [14:0]           pointer_command_words,
  input  logic                  pointer_done,

  // Extractor
  output logic                  extract_row_start,
  output logic                  extract_row_valid,
  output logic [15:0]           extract_row_rotation,
  output logic [AZ_BITS-1:0]    extract_row_azimuth,
  output logic [1:0]            extract_row_pointer_slot,
  output logic [4:0]            extract_row_window,
  output logic                  extract_unlock,
  input  logic                  tag_query_valid,
  input  logic [AZ_BITS-1:0]    tag_query_azimuth,
  input  logic [1:0]            tag_query_slot,
  input  logic [7:0]            tag_query_rotation,
  output logic                  tag_answer_valid,
  output logic                  tag_answer_match,

  // Counters
  output logic                  rows_valid_pulse,
  output logic                  rows_invalid_pulse,
  output logic                  rows_overrun_pulse,
  output logic                  tag_clears_pulse,
  output logic [31:0]           lane_busy_cycles,
  output logic [31:0]           row_period_cycles
);

  localparam int NAZ = 1 << AZ_BITS;
  localparam int NR = 1 << RANGE_BITS;
  localparam int VISIT_BITS = 16 + AZ_BITS;
  localparam int PLANE_WORDS = 8 * NR;
  localparam int POINTER_WORDS = 4 * NR;
  localparam int LOAD_BITS = RANGE_BITS + 4;

  typedef logic [VISIT_BITS-1:0] visit_t;
  typedef logic [AZ_BITS-1:0]    row_t;

  // Each function takes the part of a visit that it needs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic row_t row_of(input visit_t visit);
    return visit[AZ_BITS-1:0];
  endfunction

  function automatic logic [7:0] rotation_tag(input visit_t visit);
    return visit[AZ_BITS +: 8];
  endfunction

  // Remainders modulo 3 as tables of four inputs, one LUT level each,
  // because Yosys builds the % operator as a divider chain and even an
  // adder tree left the slot eight levels deep
  function automatic logic [31:0] nibble_table();
    logic [31:0] table_bits;
    for (int i = 0; i < 16; i++) table_bits[2*i +: 2] = 2'(i % 3);
    return table_bits;
  endfunction

  function automatic logic [31:0] sum_table();
    logic [31:0] table_bits;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++) table_bits[2*(4*a + b) +: 2] = 2'((a + b) % 3);
    return table_bits;
  endfunction

  localparam logic [31:0] NIBBLE_3 = nibble_table();
  localparam logic [31:0] SUM_3 = sum_table();

  function automatic logic [1:0] add_3(input logic [1:0] a, input logic [1:0] b);
    return SUM_3[2*{a, b} +: 2];
  endfunction

  // Backpointer slot (t / NAZ) mod 3, with the rotation counted past the
  // 16-bit wrap. Every wrap adds 65,536, which is 1 modulo 3, so the wrap
  // count is added to the rotation's own remainder, last, because it comes
  // later than the rotation. Since 16 is 1 modulo 3, the rotation's
  // remainder is that of the sum of its hex digits.
  function automatic logic [1:0] slot_of(input visit_t visit, input logic [1:0] wraps);
    logic [3:0][1:0] digit;
    for (int q = 0; q < 4; q++) digit[q] = NIBBLE_3[2*visit[AZ_BITS + 4*q +: 4] +: 2];
    return add_3(add_3(add_3(digit[0], digit[1]), add_3(digit[2], digit[3])), wraps);
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [26:0] plane_address(input logic plane, input row_t row);
    return 27'((32'(plane) << (AZ_BITS + RANGE_BITS + 5)) | (32'(row) << (RANGE_BITS + 5)));
  endfunction

  function automatic logic [26:0] slot_address(input logic [1:0] slot, input row_t row);
    return 27'((32'(slot) << (AZ_BITS + RANGE_BITS + 4)) | (32'(row) << (RANGE_BITS + 4)));
  endfunction

  // Input stage
  logic             seen_normalize_done, seen_clutter_done, seen_mask_finished;
  logic             seen_clutter_issued;
  logic             seen_lanes_busy, seen_lanes_done, seen_lanes_error;
  logic             seen_prefetch_word, seen_score_done, seen_pointer_done;
  logic             seen_a_lost, seen_b_lost;
  logic             seen_query_valid;
  logic [AZ_BITS-1:0] seen_query_azimuth;
  logic [1:0]       seen_query_slot;
  logic [7:0]       seen_query_rotation;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      {seen_normalize_done, seen_clutter_done, seen_lanes_busy, seen_lanes_done, seen_lanes_error} <= '0;
      {seen_prefetch_word, seen_score_done, seen_pointer_done, seen_a_lost, seen_b_lost} <= '0;
      seen_query_valid <= 1'b0;
      {seen_query_azimuth, seen_query_slot, seen_query_rotation} <= '0;
      seen_mask_finished <= 1'b0;
      seen_clutter_issued <= 1'b0;
    end else begin
      {seen_normalize_done, seen_clutter_done, seen_lanes_busy, seen_lanes_done, seen_lanes_error}
        <= {normalize_done, clutter_done, lanes_busy, lanes_done, lanes_error};
      {seen_prefetch_word, seen_score_done, seen_pointer_done, seen_a_lost, seen_b_lost}
        <= {prefetch_read_count_valid, score_done, pointer_done, sdram_a_lost, sdram_b_lost};
      seen_clutter_issued <= clutter_issued;
      seen_query_valid <= tag_query_valid;
      {seen_query_azimuth, seen_query_slot, seen_query_rotation}
        <= {tag_query_azimuth, tag_query_slot, tag_query_rotation};
      seen_mask_finished <= mask_finished;
    end

  // Waiting slot
  logic   waiting_valid, waiting_good, waiting_normalized, waiting_normalizing;
  visit_t waiting_visit;
  logic [1:0] waiting_slot;
  tbd_pkg::mask_setting_t waiting_mask;
  logic [1:0] waiting_loss_count;
  logic   waiting_mask_open;
  logic   take_waiting;

  // Dropped rows in distributed RAM, oldest at the head. The first
  // records_ahead of them closed before the waiting row and pass the lane
  // stage ahead of it.
  localparam int RECORD_BITS = 4;
  localparam int RECORDS = 1 << RECORD_BITS;

  logic [VISIT_BITS+1:0]  record_memory [RECORDS];
  logic [RECORD_BITS-1:0] record_head, record_tail;
  logic [RECORD_BITS:0]   record_count, records_ahead;
  visit_t                 record_visit;
  logic [1:0]             record_slot;
  logic                   record_first, record_push, record_pop;

  // Lane stage row
  typedef enum logic [3:0] {
    S_IDLE, S_READ_LOAD, S_WAIT_LOAD, S_LATCH_LOAD, S_READ_ROW, S_WAIT_ROW, S_LATCH_ROW, S_CLEAR,
    S_ISSUE, S_RUN
  } stage_state_t;

  stage_state_t stage_state;
  logic   stage_taken;
  logic   stage_dropped;
  row_t   load_row;
  logic   mark_dead;
  visit_t current_visit;

  // Tag table, one read or write a cycle. Tags hold {valid, rotation[7:0]}.
  // Block RAM powers up as zero, which is every tag invalid.
  row_t       tag_address;
  logic [1:0] plane_write;
  logic [2:0] slot_write;
  logic       select_write;
  logic       clutter_write;
  logic [8:0] tag_data;
  logic       select_data;
  logic       clutter_data;

  logic [1:0][8:0] plane_tag_read, plane_tag_block;
  logic [2:0][8:0] slot_tag_read, slot_tag_block;
  logic            select_read, select_block;
  logic            clutter_read, clutter_block;

  // One block per tag and one per flag bit, because each is written on its
  // own. A block is read in every cycle that does not write it, and its
  // output register gives the word two cycles after the op.
  logic [6:0]      block_write;
  logic [6:0][8:0] block_write_data, block_read_data;

  assign block_write = {clutter_write, select_write, slot_write, plane_write};
  assign block_write_data = {9'(clutter_data), 9'(select_data), {5{tag_data}}};

  for (genvar b = 0; b < 7; b++) begin : g_tag_block
    localparam int WIDTH = (b < 5) ? 9 : 1;

    tbd_block_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(AZ_BITS)) u_block (
      .write_clk(clk), .write_enable(block_write[b]), .write_address(tag_address),
      .write_data(block_write_data[b][WIDTH-1:0]),
      .read_clk(clk), .read_enable(!block_write[b]), .read_address(tag_address),
      .output_enable(1'b1), .read_data(block_read_data[b][WIDTH-1:0]));

    if (WIDTH < 9) begin : g_narrow
      assign block_read_data[b][8:WIDTH] = '0;
    end
  end

  assign plane_tag_block = block_read_data[1:0];
  assign slot_tag_block = block_read_data[4:2];
  assign select_block = block_read_data[5][0];
  assign clutter_block = block_read_data[6][0];

  // A block read in the cycle after a write of the same row would give an
  // undefined word, so the written word is passed around the block instead.
  // That keeps the read as if the array were written first, as the
  // sequencer model assumes.
  logic [6:0] bypass_write, bypass_write_last;
  row_t       bypass_address, bypass_address_last;
  logic [8:0] bypass_tag;
  logic [1:0] bypass_flags;
  logic [6:0] bypass_hit, bypass_hit_out;
  logic [8:0] bypass_tag_hit, bypass_tag_out;
  logic [1:0] bypass_flags_hit, bypass_flags_out;

  // The hit is decided a cycle after the read, from copies of the last two
  // port addresses and write enables, because compared at the port it hung
  // on the op decode and the address multiplexer. The compare is kept in
  // two-bit pieces, since ABC otherwise folds it into a chain of five LUTs.
  localparam int PAIRS = (AZ_BITS + 1) / 2;

  logic [2*PAIRS-1:0] address_now, address_last;
  (* keep *) logic [PAIRS-1:0] pair_same;

  assign address_now = (2*PAIRS)'(bypass_address);
  assign address_last = (2*PAIRS)'(bypass_address_last);

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    assign pair_same[i] = address_last[2*i +: 2] == address_now[2*i +: 2];
  end

  assign bypass_hit = bypass_write_last & ~bypass_write & {7{&pair_same}};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      bypass_write <= '0;
      bypass_write_last <= '0;
      bypass_hit_out <= '0;
    end else begin
      bypass_write <= block_write;
      bypass_write_last <= bypass_write;
      bypass_hit_out <= bypass_hit;
    end

  always_ff @(posedge clk) begin
    bypass_address <= tag_address;
    bypass_address_last <= bypass_address;
    bypass_tag <= tag_data;
    bypass_flags <= {clutter_data, select_data};
    bypass_tag_hit <= bypass_tag;
    bypass_flags_hit <= bypass_flags;
    bypass_tag_out <= bypass_tag_hit;
    bypass_flags_out <= bypass_flags_hit;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) plane_tag_read[p] = bypass_hit_out[p] ? bypass_tag_out : plane_tag_block[p];
    for (int q = 0; q < 3; q++) slot_tag_read[q] = bypass_hit_out[2 + q] ? bypass_tag_out : slot_tag_block[q];
    select_read = bypass_hit_out[5] ? bypass_flags_out[0] : select_block;
    clutter_read = bypass_hit_out[6] ? bypass_flags_out[1] : clutter_block;
  end

`ifndef SYNTHESIS
  // Hit as compared at the port
  logic [6:0] port_hit;

  always @(posedge clk or posedge reset)
    if (reset) port_hit <= '0;
    else port_hit <= bypass_write & ~block_write & {7{bypass_address == tag_address}};

  always @(posedge clk)
    assert (bypass_hit === port_hit)
      else $error("row_sequencer: bypass hit %b differs from the port compare %b", bypass_hit, port_hit);

  // Shadow of the table, written as the blocks are, to check every word read
  // against the array as if each write had landed first
  logic [6:0][8:0] shadow [NAZ];
  logic [6:0][8:0] shadow_read, shadow_out, table_out;
  logic [6:0]      shadow_check, shadow_check_out;

  initial for (int a = 0; a < NAZ; a++) shadow[a] = '0;
  initial {shadow_check, shadow_check_out} = '0;

  assign table_out = {9'(clutter_read), 9'(select_read), slot_tag_read, plane_tag_read};

  always @(posedge clk) begin
    shadow_read <= shadow[tag_address];
    shadow_check <= ~block_write;
    shadow_out <= shadow_read;
    shadow_check_out <= shadow_check;
    for (int b = 0; b < 7; b++)
      if (block_write[b]) shadow[tag_address][b] <= block_write_data[b];
    for (int b = 0; b < 7; b++)
      assert (!shadow_check_out[b] || table_out[b] === shadow_out[b])
        else $error("row_sequencer: tag block %0d read %h, expected %h", b, table_out[b], shadow_out[b]);
  end
`endif

  function automatic logic tag_matches(input logic [8:0] tag, input logic [7:0] rotation);
    return tag[8] && (tag[7:0] == rotation);
  endfunction

  // Clear events. A whole-table clear runs as a sweep of one row a cycle.
  logic       sweep_active;
  logic       sweep_planes, sweep_slots, sweep_clutter;
  row_t       sweep_row;
  logic       clear_event;

  assign clear_event = azimuth_unlock || seen_a_lost || seen_b_lost;

  always_ff @(posedge clk or posedge reset)
    if (reset) tag_clears_pulse <= 1'b0;
    else tag_clears_pulse <= clear_event;

  // Pending writes, completed in order
  typedef struct packed {
    row_t       row;
    logic [1:0] where;
    logic [7:0] rotation;
    logic       live;
  } pending_t;

  pending_t [1:0] pending_a, pending_b;
  logic [1:0]     pending_a_count, pending_b_count;
  /* verilator lint_off UNUSEDSIGNAL */
  row_t [1:0]     pending_c;         // only the head is served from here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]     pending_c_count;
  logic [1:0]     done_a_count, done_b_count, done_c_count;

  // Tag port requests
  typedef enum logic [2:0] {
    OP_NONE, OP_DONE_A, OP_DONE_B, OP_DONE_C, OP_STAGE, OP_NORMALIZE, OP_DROP, OP_QUERY
  } op_t;

  op_t        op, op_next, op_last, op_seen;
  logic       stage_request, stage_write;
  row_t       stage_address;
  logic [1:0] stage_plane_clear;
  logic [2:0] stage_slot_clear;
  logic       normalize_request, normalize_write;
  logic       drop_pending;
  visit_t     drop_visit;
  logic [1:0] drop_slot;
  logic       query_pending;
  row_t       query_row;
  logic [1:0] query_slot;
  logic [7:0] query_rotation;

  // One grant a cycle. The op in service is not granted again next cycle,
  // because its request only falls when the service ends, and nothing is
  // granted into the first cycle of a sweep.
  always_comb begin
    op_next = OP_NONE;
    if (sweep_active || clear_event) op_next = OP_NONE;
    else if (done_a_count != 0 && op != OP_DONE_A) op_next = OP_DONE_A;
    else if (done_b_count != 0 && op != OP_DONE_B) op_next = OP_DONE_B;
    else if (done_c_count != 0 && op != OP_DONE_C) op_next = OP_DONE_C;
    else if (stage_request && op != OP_STAGE) op_next = OP_STAGE;
    else if (normalize_request && op != OP_NORMALIZE) op_next = OP_NORMALIZE;
    else if (drop_pending && op != OP_DROP) op_next = OP_DROP;
    else if (query_pending && op != OP_QUERY) op_next = OP_QUERY;
  end

  // The op is registered, so its port signals come from flops and the array
  // address has a short path. An op's read data is seen two cycles after it.
  row_t       port_address;
  logic [1:0] port_plane_write;
  logic [2:0] port_slot_write;
  logic       port_select_write;
  logic       port_clutter_write;
  logic [8:0] port_tag_data;
  logic       port_select_data;
  logic       port_clutter_data;

  assign tag_address = port_address;
  assign plane_write = port_plane_write;
  assign slot_write = port_slot_write;
  assign select_write = port_select_write;
  assign clutter_write = port_clutter_write;
  assign tag_data = port_tag_data;
  assign select_data = port_select_data;
  assign clutter_data = port_clutter_data;

  always_comb begin
    port_address = '0;
    port_plane_write = '0;
    port_slot_write = '0;
    port_select_write = 1'b0;
    port_clutter_write = 1'b0;
    port_tag_data = '0;
    port_select_data = 1'b0;
    port_clutter_data = 1'b0;

    if (sweep_active) begin
      port_address = sweep_row;
      port_plane_write = {2{sweep_planes}};
      port_slot_write = {3{sweep_slots}};
      port_clutter_write = sweep_clutter;
    end else
      case (op)
        OP_DONE_A: begin
          port_address = pending_a[0].row;
          if (pending_a[0].live) begin
            port_plane_write[pending_a[0].where[0]] = 1'b1;
            port_select_write = 1'b1;
          end
          port_tag_data = {1'b1, pending_a[0].rotation};
          port_select_data = pending_a[0].where[0];
        end
        OP_DONE_B: begin
          port_address = pending_b[0].row;
          if (pending_b[0].live) port_slot_write[pending_b[0].where] = 1'b1;
          port_tag_data = {1'b1, pending_b[0].rotation};
        end
        OP_DONE_C: begin
          port_address = pending_c[0];
          port_clutter_write = 1'b1;
          port_clutter_data = 1'b1;
        end
        OP_STAGE: begin
          port_address = stage_address;
          if (stage_write) begin
            port_plane_write = stage_plane_clear;
            port_slot_write = stage_slot_clear;
          end
        end
        OP_NORMALIZE: begin
          port_address = row_of(waiting_visit);
          port_clutter_write = normalize_write;
        end
        OP_DROP: begin
          port_address = row_of(drop_visit);
          port_plane_write = 2'b11;
          port_slot_write = 3'(1) << drop_slot;
        end
        OP_QUERY:
          port_address = query_row;
        default: ;
      endcase
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      op <= OP_NONE;
      op_last <= OP_NONE;
      op_seen <= OP_NONE;
    end else begin
      op <= op_next;
      op_last <= op;
      op_seen <= op_last;
    end

  // Sweeps
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      sweep_active <= 1'b0;
      sweep_planes <= 1'b0;
      sweep_slots <= 1'b0;
      sweep_clutter <= 1'b0;
      sweep_row <= '0;
    end else if (clear_event) begin
      sweep_active <= 1'b1;
      sweep_planes <= sweep_planes || azimuth_unlock || seen_a_lost;
      sweep_slots <= sweep_slots || azimuth_unlock || seen_b_lost;
      sweep_clutter <= sweep_clutter || seen_b_lost;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == row_t'(NAZ - 1)) begin
        sweep_active <= 1'b0;
        sweep_planes <= 1'b0;
        sweep_slots <= 1'b0;
        sweep_clutter <= 1'b0;
      end
    end

  // Completions. A pulse is counted and served when the tag port is free.
  logic clear_a, clear_b, clear_live;
  assign clear_a = seen_a_lost;
  assign clear_b = seen_b_lost;
  assign clear_live = azimuth_unlock;

  logic accept_score, accept_pointer, accept_clutter;
  pending_t score_entry, pointer_entry;

  pending_queue #(.WIDTH($bits(pending_t))) u_pending_a (
    .clk, .reset, .clear(clear_a), .push(accept_score), .push_entry(score_entry), .kill(clear_live || mark_dead),
    .done(seen_score_done), .serve(op == OP_DONE_A), .entries(pending_a), .count(pending_a_count),
    .done_count(done_a_count));

  pending_queue #(.WIDTH($bits(pending_t))) u_pending_b (
    .clk, .reset, .clear(clear_b), .push(accept_pointer), .push_entry(pointer_entry), .kill(clear_live || mark_dead),
    .done(seen_pointer_done), .serve(op == OP_DONE_B), .entries(pending_b), .count(pending_b_count),
    .done_count(done_b_count));

  // Clutter rows have no live flag, and a completion only counts while one
  // is pending. A row enters when the normalizer issues its write-back, not
  // when it starts, because a row cut off by a loss or a bus B time-out
  // writes nothing and its entry would take the next row's completion.
  pending_queue #(.WIDTH($bits(row_t))) u_pending_c (
    .clk, .reset, .clear(clear_b), .push(accept_clutter), .push_entry(normalize_azimuth), .kill(1'b0),
    .done(seen_clutter_done && pending_c_count != 0), .serve(op == OP_DONE_C), .entries(pending_c),
    .count(pending_c_count), .done_count(done_c_count));

  // Rotation wraps modulo 3, seen as the top bit of the rotation falling
  // from one closed row to the next. These registers have no reset and keep
  // their values through an update-domain reset, as the tag table does, so
  // that the versions stored before the reset stay in the slots that their
  // tags name.
  logic       last_rotation_top;
  logic       wrap_now;
  logic [1:0] rotation_wraps;
  logic [1:0] closed_wraps;

  initial begin
    last_rotation_top = 1'b0;
    rotation_wraps = '0;
  end

  assign wrap_now = last_rotation_top && !row_rotation[15];
  assign closed_wraps = !wrap_now ? rotation_wraps : (rotation_wraps == 2'd2) ? 2'd0 : rotation_wraps + 2'd1;

  always_ff @(posedge clk)
    if (row_closed) begin
      last_rotation_top <= row_rotation[15];
      rotation_wraps <= closed_wraps;
    end

  // Waiting slot and overrun
  logic   drain_pending, drain_running;
  row_t   drain_row;
  visit_t closed_visit;
  logic [1:0] closed_slot;

  assign closed_visit = {row_rotation, row_azimuth[AZ_BITS-1:0]};
  assign closed_slot = slot_of(closed_visit, closed_wraps);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      waiting_valid <= 1'b0;
      waiting_good <= 1'b0;
      waiting_visit <= '0;
      waiting_slot <= '0;
      waiting_mask <= '0;
      waiting_loss_count <= '0;
      drop_pending <= 1'b0;
      drop_visit <= '0;
      drop_slot <= '0;
      drain_pending <= 1'b0;
      drain_row <= '0;
      rows_overrun_pulse <= 1'b0;
    end else begin
      rows_overrun_pulse <= 1'b0;
      if (take_waiting) waiting_valid <= 1'b0;
      if (azimuth_unlock) waiting_good <= 1'b0;
      if (op == OP_DROP) drop_pending <= 1'b0;

      // A good row that is dropped still has its x row in the binner, which
      // must be drained through the normalizer or every later row is lost.
      // A dropped row that finds the queue full never passes the lane stage,
      // so only its tags are cleared.
      if (row_closed) begin
        if (!waiting_valid || take_waiting) begin
          waiting_valid <= 1'b1;
          waiting_good <= row_good;
          waiting_visit <= closed_visit;
          waiting_slot <= closed_slot;
          waiting_mask <= row_mask;
          waiting_loss_count <= row_loss_count;
        end else begin
          rows_overrun_pulse <= 1'b1;
          if (!record_push) begin
            drop_pending <= 1'b1;
            drop_visit <= closed_visit;
            drop_slot <= closed_slot;
          end
          if (row_good) begin
            drain_pending <= 1'b1;
            drain_row <= row_of(closed_visit);
          end
        end
      end
      if (drain_running && seen_normalize_done) drain_pending <= 1'b0;
    end

  // Dropped row queue. The rows behind the waiting row come ahead once it
  // leaves, and with no row waiting every queued row is ahead.
  assign record_push = row_closed && waiting_valid && !take_waiting && !record_count[RECORD_BITS];
  assign {record_slot, record_visit} = record_memory[record_head];

  always_ff @(posedge clk)
    if (record_push) record_memory[record_tail] <= {closed_slot, closed_visit};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      records_ahead <= '0;
      record_first <= 1'b0;
    end else begin
      if (record_push) record_tail <= record_tail + 1'b1;
      if (record_pop) record_head <= record_head + 1'b1;
      record_count <= record_count + (RECORD_BITS + 1)'(record_push) - (RECORD_BITS + 1)'(record_pop);
      if (take_waiting) begin
        records_ahead <= record_count;
        record_first <= (record_count != 0);
      end else if (record_pop) begin
        records_ahead <= records_ahead - 1'b1;
        record_first <= (records_ahead != 1);
      end
    end

  // Normalize stage
  typedef enum logic [2:0] { N_IDLE, N_READ, N_WAIT, N_LATCH, N_CLEAR, N_RUN, N_DRAIN } normalize_state_t;
  normalize_state_t normalize_state;
  logic             clutter_valid_seen;
  logic             normalize_restart;
  logic             fill_free;

  // z of the next row may only start after the lanes have taken the row
  // before it, because both share the lanes' fill buffer
  assign fill_free = (stage_state == S_IDLE) || (stage_state == S_RUN);
  assign drain_running = (normalize_state == N_DRAIN);
  assign normalize_request = (normalize_state == N_READ) || (normalize_state == N_CLEAR);
  assign normalize_write = (normalize_state == N_CLEAR);
  assign accept_clutter = seen_clutter_issued;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      normalize_state <= N_IDLE;
      waiting_normalized <= 1'b0;
      waiting_normalizing <= 1'b0;
      normalize_start <= 1'b0;
      normalize_azimuth <= '0;
      normalize_seed <= 1'b0;
      normalize_update <= 1'b0;
      normalize_mask <= '0;
      normalize_loss_count <= '0;
      waiting_mask_open <= 1'b0;
      clutter_valid_seen <= 1'b0;
      normalize_restart <= 1'b0;
    end else begin
      normalize_start <= 1'b0;
      if (take_waiting) begin
        waiting_normalized <= 1'b0;
        waiting_normalizing <= 1'b0;
      end

      // The normalizer ends a row's mask read before its done, and a drain
      // starts only when no waiting row is being normalized, so an end seen
      // outside a drain is the waiting row's
      if (seen_mask_finished && normalize_state != N_DRAIN) waiting_mask_open <= 1'b0;
      if (clear_event && (normalize_state == N_READ || normalize_state == N_WAIT || normalize_state == N_LATCH
                          || normalize_state == N_CLEAR))
        normalize_restart <= 1'b1;

      case (normalize_state)
        N_IDLE:
          if (waiting_valid && waiting_good && !waiting_normalizing && !take_waiting && !sweep_active && fill_free) begin
            normalize_state <= N_READ;
            waiting_normalizing <= 1'b1;
            normalize_restart <= 1'b0;
          end else if (drain_pending && fill_free && !(waiting_valid && waiting_normalizing)) begin
            normalize_state <= N_DRAIN;
            normalize_start <= 1'b1;
            normalize_azimuth <= drain_row;
            normalize_seed <= 1'b1;
            normalize_update <= 1'b0;
            normalize_mask <= '0;
          end
        N_READ:
          if (op == OP_NORMALIZE) normalize_state <= N_WAIT;
        N_WAIT:
          if (op_last == OP_NORMALIZE) normalize_state <= N_LATCH;
        N_LATCH: begin
          clutter_valid_seen <= clutter_read;
          normalize_state <= N_CLEAR;
        end
        N_CLEAR:
          if (normalize_restart || clear_event) begin
            normalize_state <= N_READ;
            normalize_restart <= 1'b0;
          end else if (op == OP_NORMALIZE) begin
            normalize_state <= N_RUN;
            normalize_start <= 1'b1;
            normalize_azimuth <= row_of(waiting_visit);
            normalize_seed <= !clutter_valid_seen;
            normalize_update <= 1'b1;
            normalize_mask <= waiting_mask;
            normalize_loss_count <= waiting_loss_count;
            waiting_mask_open <= 1'b1;
          end
        N_RUN:
          if (seen_normalize_done) begin
            normalize_state <= N_IDLE;
            if (waiting_normalizing && !take_waiting) waiting_normalized <= 1'b1;
          end
        N_DRAIN:
          if (seen_normalize_done) normalize_state <= N_IDLE;
        default: normalize_state <= N_IDLE;
      endcase
    end

  // Mask report. A row dropped as an overrun never reaches the slot, so it
  // never reports.
  always_ff @(posedge clk or posedge reset)
    if (reset) mask_report <= '0;
    else begin
      if (take_waiting) mask_report.switch_number <= waiting_mask.switch_number;
      mask_report.loss_count <= loss_count;
    end

  // Window ring, one entry per prefetch, newest first
  visit_t [4:0] load_visit;
  logic   [4:0] load_valid;
  logic   [4:0] window_now;

  logic   [4:0] window_match;

  always_comb
    for (int k = 0; k < 5; k++)
      window_now[4 - k] = load_valid[k] && window_match[4 - k];

  // Lane stage
  logic         current_good;
  logic         load_plane;
  logic         load_match;
  logic         write_plane;
  logic [1:0]   write_slot;
  logic         stage_restart;
  logic         need_prefetch, need_score, need_pointer;
  logic [LOAD_BITS:0] load_count;
  logic         load_finished;       // last word in, or given up on a loss
  logic         lanes_finished;
  logic         live_a, live_b;

  function automatic logic row_pending(input row_t row);
    logic found;
    found = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (2'(i) < pending_a_count && pending_a[i].row == row) found = 1'b1;
      if (2'(i) < pending_b_count && pending_b[i].row == row) found = 1'b1;
    end
    return found;
  endfunction

  // A row waits while an earlier write of the same row is pending, so two
  // writes of one row are never in flight together. The check runs two
  // cycles behind, from a registered copy of the next row, to keep the
  // queue's read and the compare apart. It reads as pending for two cycles
  // after any event that can change the next row, so a start never uses the
  // check of another row. Entries are added for the row in the lane stage
  // and never for the next one.
  logic   ready_to_take;
  visit_t next_visit;
  row_t   next_row;
  logic   next_changed, next_changed_last;
  logic   next_row_pending;

  assign next_visit = record_first ? record_visit : waiting_visit;
  assign next_changed = row_closed || take_waiting || record_pop;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      next_row <= '0;
      next_changed_last <= 1'b1;
      next_row_pending <= 1'b1;
    end else begin
      next_row <= row_of(next_visit);
      next_changed_last <= next_changed;
      next_row_pending <= next_changed || next_changed_last || row_pending(next_row);
    end

  // A started row also waits for the end of its mask read, even when an
  // unlock has made it invalid, because the row that leaves the slot is the
  // one that reports. A dropped row leaves the queue as it starts and never
  // reports.
  assign ready_to_take = (stage_state == S_IDLE) && !sweep_active && !next_row_pending
                         && (record_first || (waiting_valid && (!waiting_good || waiting_normalized)
                                              && !waiting_mask_open));
  assign record_pop = ready_to_take && record_first;
  assign take_waiting = (stage_state == S_READ_LOAD) && (op == OP_STAGE) && !stage_taken;

`ifndef SYNTHESIS
  // Start against the pending writes of this cycle
  always @(posedge clk)
    assert (!ready_to_take || !row_pending(row_of(next_visit)))
      else $error("row_sequencer: row %0d starts with a write of it pending", row_of(next_visit));
`endif

  assign stage_request = (stage_state == S_READ_LOAD) || (stage_state == S_READ_ROW) || (stage_state == S_CLEAR);
  assign stage_write = (stage_state == S_CLEAR);
  assign stage_address = (stage_state == S_READ_LOAD) ? load_row : row_of(current_visit);
  assign stage_plane_clear = current_good ? (2'b01 << write_plane) : 2'b11;
  assign stage_slot_clear = 3'(1) << write_slot;

  visit_t load_source;
  assign load_source = current_visit + visit_t'(3) - visit_t'(NAZ);

  // The load row's rotation is held in a flop while its tags are read, and
  // both planes' tags are compared with it beside the plane select, because
  // the serial select, tag multiplexer and compare after the tag block gave
  // 9.27 ns (107.91 MHz on grade 7 seed 1)
  logic [7:0] load_rotation;
  logic [1:0] load_plane_match;

  always_comb
    for (int p = 0; p < 2; p++) load_plane_match[p] = tag_matches(plane_tag_read[p], load_rotation);

  assign score_entry = {row_of(current_visit), {1'b0, write_plane}, rotation_tag(current_visit), live_a};
  assign pointer_entry = {row_of(current_visit), write_slot, rotation_tag(current_visit), live_b};

  assign prefetch_command_valid = (stage_state == S_RUN) && need_prefetch;
  assign prefetch_command_address = plane_address(load_plane, load_row);
  assign prefetch_command_words = 15'(PLANE_WORDS);
  assign score_command_valid = (stage_state == S_RUN) && need_score && (pending_a_count != 2'd2);
  assign score_command_address = plane_address(write_plane, row_of(current_visit));
  assign score_command_words = 15'(PLANE_WORDS);
  assign pointer_command_valid = (stage_state == S_RUN) && need_pointer && (pending_b_count != 2'd2);
  assign pointer_command_address = slot_address(write_slot, row_of(current_visit));
  assign pointer_command_words = 15'(POINTER_WORDS);

  assign accept_score = score_command_valid && score_command_ready && !clear_a;
  assign accept_pointer = pointer_command_valid && pointer_command_ready && !clear_b;
  assign mark_dead = (stage_state == S_RUN) && seen_lanes_done && seen_lanes_error;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stage_state <= S_IDLE;
      stage_taken <= 1'b0;
      stage_dropped <= 1'b0;
      current_visit <= '0;
      load_row <= '0;
      current_good <= 1'b0;
      live_a <= 1'b0;
      live_b <= 1'b0;
      load_plane <= 1'b0;
      load_match <= 1'b0;
      load_rotation <= '0;
      write_plane <= 1'b0;
      write_slot <= '0;
      stage_restart <= 1'b0;
      need_prefetch <= 1'b0;
      need_score <= 1'b0;
      need_pointer <= 1'b0;
      load_count <= '0;
      load_finished <= 1'b0;
      lanes_finished <= 1'b0;
      load_visit <= '0;
      load_valid <= '0;
      window_match <= '0;
      lanes_start <= 1'b0;
      lanes_shift <= 1'b0;
      lanes_window_valid <= '0;
      extract_row_start <= 1'b0;
      extract_row_valid <= 1'b0;
      extract_row_rotation <= '0;
      extract_row_azimuth <= '0;
      extract_row_pointer_slot <= '0;
      extract_row_window <= '0;
      rows_valid_pulse <= 1'b0;
      rows_invalid_pulse <= 1'b0;
    end else begin
      lanes_start <= 1'b0;
      lanes_shift <= 1'b0;
      extract_row_start <= 1'b0;
      rows_valid_pulse <= 1'b0;
      rows_invalid_pulse <= 1'b0;

      // Every window row may hold data from a bus that was lost or a row
      // numbered before an unlock
      if (clear_a || azimuth_unlock) load_valid <= '0;
      if (clear_event && stage_state != S_IDLE && stage_state != S_ISSUE && stage_state != S_RUN)
        stage_restart <= 1'b1;
      if (azimuth_unlock && stage_state != S_IDLE && stage_state != S_ISSUE && stage_state != S_RUN)
        current_good <= 1'b0;
      if (azimuth_unlock || clear_a || mark_dead) live_a <= 1'b0;
      if (azimuth_unlock || clear_b || mark_dead) live_b <= 1'b0;

      case (stage_state)
        S_IDLE:
          // A row from the queue counts as taken, so it never takes the
          // waiting row out of the slot
          if (ready_to_take) begin
            stage_state <= S_READ_LOAD;
            stage_taken <= record_first;
            stage_dropped <= record_first;
            stage_restart <= 1'b0;
            current_visit <= next_visit;
            load_row <= row_of(next_visit) + row_t'(3);
            current_good <= waiting_good && !record_first;
            write_slot <= record_first ? record_slot : waiting_slot;
          end

        // Tags of row a+3, whose latest version belongs to visit t - NAZ + 3
        S_READ_LOAD:
          if (op == OP_STAGE) begin
            stage_state <= S_WAIT_LOAD;
            stage_taken <= 1'b1;
          end
        S_WAIT_LOAD: begin
          load_rotation <= rotation_tag(load_source);
          if (op_last == OP_STAGE) stage_state <= S_LATCH_LOAD;
        end
        S_LATCH_LOAD: begin
          for (int k = 0; k < 5; k++)
            window_match[4 - k] <= (load_visit[k] == current_visit - visit_t'(k + 1));
          load_plane <= select_read;
          load_match <= load_plane_match[select_read];
          stage_state <= S_READ_ROW;
        end

        // Plane select of row a picks the plane to write
        S_READ_ROW:
          if (op == OP_STAGE) stage_state <= S_WAIT_ROW;
        S_WAIT_ROW:
          if (op_last == OP_STAGE) stage_state <= S_LATCH_ROW;
        S_LATCH_ROW: begin
          write_plane <= !select_read;
          stage_state <= S_CLEAR;
        end

        // The versions this row will overwrite lose their tags first
        S_CLEAR:
          if (stage_restart) begin
            stage_state <= S_READ_LOAD;
            stage_restart <= 1'b0;
          end else if (op == OP_STAGE) begin
            stage_state <= S_ISSUE;
          end

        S_ISSUE: begin
          lanes_shift <= 1'b1;
          lanes_start <= current_good;
          lanes_window_valid <= integrate ? window_now : 5'b00000;
          extract_row_start <= 1'b1;
          extract_row_valid <= current_good;
          extract_row_rotation <= current_visit[VISIT_BITS-1:AZ_BITS];
          extract_row_azimuth <= row_of(current_visit);
          extract_row_pointer_slot <= write_slot;
          extract_row_window <= current_good ? (integrate ? window_now : 5'b00000) : 5'b00000;
          rows_valid_pulse <= current_good;
          rows_invalid_pulse <= !current_good && !stage_dropped;
          live_a <= current_good && !stage_restart && !clear_a && !azimuth_unlock;
          live_b <= current_good && !stage_restart && !clear_b && !azimuth_unlock;
          need_prefetch <= 1'b1;
          need_score <= current_good;
          need_pointer <= current_good;
          load_count <= '0;
          load_finished <= 1'b0;
          lanes_finished <= !current_good;
          load_visit <= {load_visit[3:0], current_visit};
          load_valid <= {load_valid[3:0], load_match && !stage_restart && !clear_a && !azimuth_unlock};
          stage_state <= S_RUN;
        end

        // The row leaves the stage once its commands are out, the lanes are
        // done and the window row is loaded or its bus was lost
        S_RUN: begin
          if (prefetch_command_valid && prefetch_command_ready) need_prefetch <= 1'b0;
          if (accept_score) need_score <= 1'b0;
          if (accept_pointer) need_pointer <= 1'b0;
          if (seen_prefetch_word) begin
            load_count <= load_count + 1'b1;
            if (load_count == (LOAD_BITS + 1)'(PLANE_WORDS - 1)) load_finished <= 1'b1;
          end
          if (clear_a) begin
            load_finished <= 1'b1;
            load_valid[0] <= 1'b0;
          end
          if (seen_lanes_done) lanes_finished <= 1'b1;
          if (!need_prefetch && !need_score && !need_pointer && lanes_finished && load_finished)
            stage_state <= S_IDLE;
        end

        default: stage_state <= S_IDLE;
      endcase
    end

  // The extractor's unlock comes a cycle after the row start of a row issued
  // in the cycle the unlock is seen here, because such a row still runs as
  // valid and must reach the extractor ahead of the unlock
  logic unlock_held;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      unlock_held <= 1'b0;
      extract_unlock <= 1'b0;
    end else begin
      unlock_held <= azimuth_unlock;
      extract_unlock <= unlock_held;
    end

  // Backpointer slot queries. During a slot sweep every answer is no match.
  logic [8:0] query_tag;
  always_comb
    case (query_slot)
      2'd0: query_tag = slot_tag_read[0];
      2'd1: query_tag = slot_tag_read[1];
      2'd2: query_tag = slot_tag_read[2];
      default: query_tag = '0;
    endcase

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      query_pending <= 1'b0;
      query_row <= '0;
      query_slot <= '0;
      query_rotation <= '0;
      tag_answer_valid <= 1'b0;
      tag_answer_match <= 1'b0;
    end else begin
      tag_answer_valid <= 1'b0;
      if (seen_query_valid) begin
        query_pending <= 1'b1;
        query_row <= seen_query_azimuth;
        query_slot <= seen_query_slot;
        query_rotation <= seen_query_rotation;
      end else if (op == OP_QUERY) begin
        query_pending <= 1'b0;
      end
      if (query_pending && sweep_active && sweep_slots) begin
        query_pending <= 1'b0;
        tag_answer_valid <= 1'b1;
        tag_answer_match <= 1'b0;
      end
      if (op_seen == OP_QUERY) begin
        tag_answer_valid <= 1'b1;
        tag_answer_match <= tag_matches(query_tag, query_rotation) && !(sweep_active && sweep_slots);
      end
    end

  // Counters
  logic [31:0] busy_count, period_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      busy_count <= '0;
      period_count <= '0;
      lane_busy_cycles <= '0;
      row_period_cycles <= '0;
    end else begin
      if (lanes_start) busy_count <= '0;
      else if (seen_lanes_busy) busy_count <= busy_count + 1'b1;
      if (seen_lanes_done) lane_busy_cycles <= busy_count;
      if (row_closed) begin
        row_period_cycles <= period_count;
        period_count <= 32'd1;
      end else if (period_count != '1) begin
        period_count <= period_count + 1'b1;
      end
    end

endmodule
