// One update lane, working on hypothesis 2 LANE and then 2 LANE + 1 for every
// range pair. Each cycle it takes one window column of three rows of one plane
// from the crossbar and folds it into the best candidate of both cells of the
// pair. After the 36th column it applies alpha and z and holds the result for
// the output stage until the same hypothesis of the next pair is finished.
module lane_core #(
  parameter int LANE = 0,
  parameter int RANGE_BITS = 10
) (
  input  logic                          clk,
  input  logic                          reset,

  // Schedule at the crossbar select stage. Rate and cross are di + 1 and
  // dj + 1 of the slot.
  input  logic                          select_valid,
  input  logic [RANGE_BITS-2:0]         select_pair,
  input  logic                          select_phase,
  input  logic [1:0]                    select_rate,
  input  logic [1:0]                    select_cross,
  input  logic [3:0]                    select_slot,
  input  logic [1:0]                    select_column,
  input  logic [1:0]                    select_near,

  // Row state, fixed while a row is read
  input  logic [5:0][2:0]               row_position,
  input  logic [5:0]                    row_usable,
  input  logic [7:0]                    alpha,

  // A lane reads at most nine of the sixteen planes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0][2:0][15:0]        window_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                   z_pair,

  output logic [1:0][15:0]              score_even,
  output logic [1:0][7:0]               pointer_even,
  output logic [1:0][15:0]              score_odd,
  output logic [1:0][7:0]               pointer_odd
);

  localparam int NR = 1 << RANGE_BITS;
  localparam int NP = NR / 2;
  localparam int KEY_BITS = 24;
  localparam int RATE = LANE / 2;
  localparam int CROSS_BASE = 2 * (LANE % 2);

  // Column of the window for range cell 2p, column 0
  localparam int COLUMN_OFFSET = -tbd_pkg::range_step(4 * RATE) - 1;

  // Azimuth table as a single step per hypothesis
  function automatic int near_step(input int hypothesis);
    return tbd_pkg::azimuth_step(hypothesis, 0);
  endfunction

  function automatic int step_pair(input int hypothesis);
    for (int pair = 0; pair < NP; pair++)
      if (tbd_pkg::azimuth_step(hypothesis, pair) != near_step(hypothesis)) return pair;
    return NP;
  endfunction

  localparam int NEAR_EVEN = near_step(2 * LANE);
  localparam int NEAR_ODD = near_step(2 * LANE + 1);
  localparam int LIMIT_EVEN = step_pair(2 * LANE);
  localparam int LIMIT_ODD = step_pair(2 * LANE + 1);

  function automatic bit table_fits(input int hypothesis, input int near, input int limit);
    if (near < -1 || near > 1) return 1'b0;
    for (int range = 0; range < NR; range++) begin
      int step;
      step = tbd_pkg::azimuth_step(hypothesis, range / 2);
      if (step != (((range / 2) < limit) ? near : 0)) return 1'b0;
      if (step != tbd_pkg::azimuth_step(hypothesis, (range ^ 1) / 2)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Both cells of a pair must read the same three rows, and the step must
  // depend on the cross index alone, because select_near is shared
  if (!table_fits(2 * LANE, NEAR_EVEN, LIMIT_EVEN) || !table_fits(2 * LANE + 1, NEAR_ODD, LIMIT_ODD) ||
      NEAR_EVEN != near_step(CROSS_BASE) || LIMIT_EVEN != step_pair(CROSS_BASE) ||
      NEAR_ODD != near_step(CROSS_BASE + 1) || LIMIT_ODD != step_pair(CROSS_BASE + 1)) begin : g_table_check
    $fatal(1, "lane %0d: azimuth table is not one step at a pair boundary", LANE);
  end

  // Planes this lane can read
  // Compared without negative constants, because the Yosys front end
  // evaluates (x % 4 >= -1) as false at elaboration
  function automatic bit reachable(input int plane_index);
    return (plane_index / 4 + 1 >= RATE) && (plane_index / 4 <= RATE + 1) &&
           (plane_index % 4 + 1 >= CROSS_BASE) && (plane_index % 4 <= CROSS_BASE + 2);
  endfunction

  function automatic logic [KEY_BITS-1:0] larger(input logic [KEY_BITS-1:0] a, input logic [KEY_BITS-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // Select stage
  logic [2:0] rate_index, cross_index;
  logic       plane_ok;
  logic [3:0] plane;
  logic [2:0] step;

  assign rate_index = 3'(RATE) + 3'(select_rate) - 3'd1;
  assign cross_index = 3'(CROSS_BASE) + 3'(select_phase) + 3'(select_cross) - 3'd1;
  assign plane_ok = (rate_index <= 3'd3) && (cross_index <= 3'd3);
  assign plane = {rate_index[1:0], cross_index[1:0]};

  // Azimuth step of the hypothesis of the moment, -1, 0 or +1. Bit 0 of
  // select_near is set while the pair is short of the step of hypothesis
  // 2 LANE, bit 1 of hypothesis 2 LANE + 1.
  assign step = select_phase ? (select_near[1] ? 3'(NEAR_ODD) : 3'd0) : (select_near[0] ? 3'(NEAR_EVEN) : 3'd0);

  logic                  valid_4;
  logic [3:0]            slot_4;
  logic [1:0]            column_4;
  logic                  plane_ok_4;
  logic                  phase_4;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      valid_4 <= 1'b0;
      slot_4 <= '0;
      column_4 <= '0;
      plane_ok_4 <= 1'b0;
      phase_4 <= 1'b0;
    end else begin
      valid_4 <= select_valid;
      slot_4 <= select_slot;
      column_4 <= select_column;
      plane_ok_4 <= plane_ok;
      phase_4 <= select_phase;
    end

  // Range test of the window column, registered with the select stage so
  // that its carry chain stays off the channel's valid flags
  logic in_range, in_range_4;
  always_comb begin
    int column;
    column = 2 * int'(select_pair) + int'(select_column) + COLUMN_OFFSET;
    in_range = (column >= 0) && (column < NR);
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) in_range_4 <= 1'b0;
    else in_range_4 <= in_range;

  // Plane select, one stage behind the window so that it meets the block
  // pick of the plane. Planes out of the lane's reach keep constant selects.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] source_4, source_5;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      source_4 <= '0;
      source_5 <= '0;
    end else begin
      for (int p = 0; p < 16; p++) source_4[p] <= reachable(p) && plane_ok && (plane == 4'(p));
      source_5 <= source_4;
    end

  // Crossbar output and candidate keys. Channel q carries the one needed
  // row whose block index is q modulo 3, because three consecutive window
  // rows sit in blocks whose indices differ modulo 3.
  logic [2:0][1:0][KEY_BITS-1:0] key_6;

  for (genvar q = 0; q < 3; q++) begin : g_channel
    logic       take_high;
    logic [1:0] row_offset;
    logic       usable;
    logic [2:0] lowest, chosen;

    assign lowest = 3'd1 - step;
    assign take_high = !((row_position[q] >= lowest) && (row_position[q] <= lowest + 3'd2));
    assign chosen = take_high ? row_position[q + 3] : row_position[q];
    assign row_offset = 2'(chosen + step - 3'd1);
    assign usable = take_high ? row_usable[q + 3] : row_usable[q];

    logic [1:0] row_offset_4;
    logic       usable_4;

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        row_offset_4 <= '0;
        usable_4 <= 1'b0;
      end else begin
        row_offset_4 <= row_offset;
        usable_4 <= usable;
      end

    // k = 9 slot + 3 (e + 1) + (f + 1), with f + 1 equal to the column for
    // the even cell and one less for the odd cell
    logic       channel_ok;
    logic [6:0] index;
    logic [1:0] cell_valid_5;
    logic [1:0][6:0] cell_index_5;
    assign channel_ok = valid_4 && plane_ok_4 && in_range_4 && usable_4;
    assign index = {slot_4, 3'b000} + 7'(slot_4) + {4'b0000, row_offset_4, 1'b0} + 7'(row_offset_4) + 7'(column_4);

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        cell_valid_5 <= '0;
        cell_index_5 <= '0;
      end else begin
        cell_valid_5[0] <= channel_ok && (column_4 != 2'd3);
        cell_valid_5[1] <= channel_ok && (column_4 != 2'd0);
        cell_index_5[0] <= index;
        cell_index_5[1] <= index - 7'd1;
      end

    logic [15:0][15:0] masked;
    logic [15:0]       data_mux;
    for (genvar p = 0; p < 16; p++) begin : g_source
      if (reachable(p)) begin : g_reachable
        assign masked[p] = source_5[p] ? window_data[p][q] : 16'd0;
      end else begin : g_unreachable
        assign masked[p] = 16'd0;
      end
    end

    always_comb begin
      data_mux = '0;
      for (int p = 0; p < 16; p++) data_mux = data_mux | masked[p];
    end

    // The keys are formed ahead of their flops, so the compare tree starts
    // at flops (on grade 7 the gate of an invalid cell sat in front of the
    // first compare, behind wires from the window's crossbar, and limited
    // the update clock on three seeds of release 3.0)
    always_ff @(posedge clk or posedge reset)
      if (reset) key_6[q] <= '0;
      else
        for (int side = 0; side < 2; side++)
          key_6[q][side] <= cell_valid_5[side] ? {1'b1, data_mux, ~cell_index_5[side]} : '0;
  end

  logic valid_5, first_5, last_5, phase_5;
  logic valid_6, first_6, last_6, phase_6;
  logic valid_7, first_7, last_7, phase_7;
  logic valid_8, first_8, last_8, phase_8;
  logic last_9, phase_9, last_10, phase_10, last_11, phase_11, last_12, phase_12;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      {valid_5, first_5, last_5, phase_5} <= '0;
      {valid_6, first_6, last_6, phase_6} <= '0;
      {valid_7, first_7, last_7, phase_7} <= '0;
      {valid_8, first_8, last_8, phase_8} <= '0;
      {last_9, phase_9, last_10, phase_10, last_11, phase_11, last_12, phase_12} <= '0;
    end else begin
      valid_5 <= valid_4;
      first_5 <= valid_4 && (slot_4 == 4'd0) && (column_4 == 2'd0);
      last_5 <= valid_4 && (slot_4 == 4'd8) && (column_4 == 2'd3);
      phase_5 <= phase_4;
      {valid_6, first_6, last_6, phase_6} <= {valid_5, first_5, last_5, phase_5};
      {valid_7, first_7, last_7, phase_7} <= {valid_6, first_6, last_6, phase_6};
      {valid_8, first_8, last_8, phase_8} <= {valid_7, first_7, last_7, phase_7};
      {last_9, phase_9} <= {valid_8 && last_8, phase_8};
      {last_10, phase_10} <= {last_9, phase_9};
      {last_11, phase_11} <= {last_10, phase_10};
      {last_12, phase_12} <= {last_11, phase_11};
    end

  // Per cell of the pair: maximum tree with one compare per stage, then
  // alpha and z. A key is {valid, score, ~k}, so the unsigned maximum is the
  // highest score with the lowest candidate index.
  for (genvar side = 0; side < 2; side++) begin : g_cell
    logic [2:0][KEY_BITS-1:0] key;
    logic [KEY_BITS-1:0]      pair_best_7, third_7, column_best_8, running, next, best_9;
    logic [15:0]              best_score;
    logic [15:0]              z_10;
    logic [7:0]               pointer_10;
    logic [16:0]              sum;
    logic [15:0]              score;

    for (genvar q = 0; q < 3; q++) begin : g_key
      assign key[q] = key_6[q][side];
    end

    assign next = first_8 ? column_best_8 : larger(running, column_best_8);

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        pair_best_7 <= '0;
        third_7 <= '0;
        column_best_8 <= '0;
        running <= '0;
        best_9 <= '0;
      end else begin
        pair_best_7 <= larger(key[0], key[1]);
        third_7 <= key[2];
        column_best_8 <= larger(pair_best_7, third_7);
        if (valid_8) running <= next;
        if (valid_8 && last_8) best_9 <= next;
      end

    assign best_score = best_9[KEY_BITS-1] ? best_9[22:7] : 16'd0;

    // The product of stage 9 leaves the multiplier at stage 11 and is taken
    // into the fabric at once, because the multiplier columns are far from
    // the lane. The low byte falls below the shift by eight.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] product_11;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] product_12;

    lane_multiplier u_multiplier (.clk, .reset, .alpha, .score(best_score), .product(product_11));

    always_ff @(posedge clk or posedge reset)
      if (reset) product_12 <= '0;
      else product_12 <= product_11[23:8];

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        pointer_10 <= '0;
        z_10 <= '0;
      end else if (last_9) begin
        pointer_10 <= best_9[KEY_BITS-1] ? {1'b1, ~best_9[6:0]} : 8'h00;
        z_10 <= z_pair[16*side +: 16];
      end

    assign sum = 17'(product_12) + 17'(z_10);
    assign score = sum[16] ? 16'hFFFF : sum[15:0];

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        score_even[side] <= '0;
        pointer_even[side] <= '0;
        score_odd[side] <= '0;
        pointer_odd[side] <= '0;
      end else if (last_12) begin
        if (phase_12) begin
          score_odd[side] <= score;
          pointer_odd[side] <= pointer_10;
        end else begin
          score_even[side] <= score;
          pointer_even[side] <= pointer_10;
        end
      end
  end

endmodule
