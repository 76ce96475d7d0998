// Window banks of the update lanes. Each of the 16 planes has six blocks, one
// per window row, read on port A by the crossbar and written on port B by the
// row load. The rows rotate on every shift, so the freshly loaded block becomes
// row d = +2 and the oldest block becomes the next load target.
module lane_window #(
  parameter int RANGE_BITS = 10
) (
  input  logic                              clk,
  input  logic                              reset,

  // Row load, 32-bit words in (pair, hypothesis) order
  input  logic                              load_valid,
  output logic                              load_ready,
  input  logic [31:0]                       load_data,
  input  logic                              load_hold,

  // Rotation
  input  logic                              shift,
  output logic [5:0][2:0]                   row_position,
  output logic [5:0]                        row_loaded,
  output logic [5:0]                        position_loaded,

  // Reads. Channel q of a plane carries block q or block q + 3.
  input  logic [15:0][RANGE_BITS-1:0]       read_address,
  input  logic [15:0][2:0]                  read_high,
  output logic [15:0][2:0][15:0]            read_data
);

  localparam int NR = 1 << RANGE_BITS;
  localparam int LOAD_BITS = RANGE_BITS + 3;
  localparam int LOAD_WORDS = 8 * NR;

  logic [2:0]            top;
  logic [2:0]            target;
  logic [LOAD_BITS:0]    load_count;
  logic                  second_half;
  logic [15:0]           high_half;
  logic                  write_enable;
  logic [3:0]            write_plane;
  logic [5:0]            write_row;
  logic [RANGE_BITS-1:0] write_address;
  logic [15:0]           write_data;
  logic                  load_accept;

  // Rotation state
  assign target = (top == 3'd0) ? 3'd5 : top - 3'd1;

  always_ff @(posedge clk or posedge reset)
    if (reset) top <= 3'd0;
    else if (shift) top <= (top == 3'd5) ? 3'd0 : top + 3'd1;

  always_comb
    for (int x = 0; x < 6; x++)
      row_position[x] = (x >= int'(top)) ? 3'(x - int'(top)) : 3'(x + 6 - int'(top));

  // Row load
  assign load_ready = !second_half && !load_hold && (load_count != (LOAD_BITS + 1)'(LOAD_WORDS));
  assign load_accept = load_valid && load_ready;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      load_count <= '0;
      row_loaded <= '0;
    end else if (shift) begin
      load_count <= '0;
      row_loaded[top] <= 1'b0;
    end else if (load_accept) begin
      load_count <= load_count + 1'b1;
      if (load_count == (LOAD_BITS + 1)'(LOAD_WORDS - 1)) row_loaded[target] <= 1'b1;
    end

  // The loaded flags again, indexed by window position instead of block, so
  // the row checks of the array need no mux on top. A shift moves every
  // position down by one and empties position 5, which the load then fills.
  always_ff @(posedge clk or posedge reset)
    if (reset) position_loaded <= '0;
    else if (shift) position_loaded <= {1'b0, position_loaded[5:1]};
    else if (load_accept && load_count == (LOAD_BITS + 1)'(LOAD_WORDS - 1)) position_loaded[5] <= 1'b1;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!$isunknown({position_loaded, row_loaded, top}))
      for (int x = 0; x < 6; x++)
        assert (position_loaded[row_position[x]] === row_loaded[x])
          else $error("block %0d at position %0d: loaded %0b, position flag %0b",
                      x, row_position[x], row_loaded[x], position_loaded[row_position[x]]);
`endif

  // The second half flag equals the lane array's load_taken pulse, which
  // also leaves for the sequencer. It is kept as a flop of its own, because
  // Yosys would otherwise merge the two and the placer would pull the merged
  // flop towards the sequencer, away from the load logic it drives here.
  (* keep *) always_ff @(posedge clk or posedge reset)
    if (reset) second_half <= 1'b0;
    else second_half <= load_accept;

  // Each word holds both cells of one pair, so it is written in two cycles
  // through port B, low cell first.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      high_half <= '0;
      write_enable <= 1'b0;
      write_plane <= '0;
      write_row <= '0;
      write_address <= '0;
      write_data <= '0;
    end else if (load_accept) begin
      high_half <= load_data[31:16];
      write_enable <= 1'b1;
      write_plane <= load_count[3:0];
      write_row <= 6'(1) << target;
      write_address <= {load_count[LOAD_BITS-1:4], 1'b0};
      write_data <= load_data[15:0];
    end else if (second_half) begin
      write_address[0] <= 1'b1;
      write_data <= high_half;
    end else begin
      write_enable <= 1'b0;
    end

  // Blocks
  for (genvar plane = 0; plane < 16; plane++) begin : g_plane
    // Every plane keeps its own copy of the write port, loaded only for its
    // own words, so the copies sit near their blocks and are not merged.
    logic                  plane_write;
    logic [5:0]            plane_row;
    logic [RANGE_BITS-1:0] plane_address;
    logic [15:0]           plane_data;
    logic [5:0][15:0]      block_out;

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        plane_write <= 1'b0;
        plane_row <= '0;
        plane_address <= '0;
        plane_data <= '0;
      end else begin
        plane_write <= write_enable && (write_plane == 4'(plane));
        if (write_enable && write_plane == 4'(plane)) begin
          plane_row <= write_row;
          plane_address <= write_address;
          plane_data <= write_data;
        end
      end

    // The load target is read along with the other rows and may return an
    // undefined word while it is written, but its output is never picked.
    for (genvar row = 0; row < 6; row++) begin : g_row
      tbd_block_ram #(.WIDTH(16), .DEPTH_LOG2(RANGE_BITS)) u_block (
        .write_clk(clk), .write_enable(plane_write && plane_row[row]),
        .write_address(plane_address), .write_data(plane_data),
        .read_clk(clk), .read_enable(1'b1), .read_address(read_address[plane]),
        .output_enable(1'b1), .read_data(block_out[row]));
    end

    // Block pick for the lane that reads this plane
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      always_ff @(posedge clk or posedge reset)
        if (reset) read_data[plane][channel] <= '0;
        else read_data[plane][channel] <= read_high[plane][channel] ? block_out[channel + 3] : block_out[channel];
    end
  end

endmodule
