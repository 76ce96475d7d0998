// Out-of-context harness of SDRAM bus B on its pins, wired as in tbd_top, with
// pseudo-random traffic in place of the seven clients
module sdram_bus_b_ooc #(
  parameter int ADDRESS_BITS = 27,
  parameter int WORDS_BITS = 15
) (
  input  logic        clk25,
  input  logic        update_reset_pin,
  input  logic        sdram_reset_pin,
  input  logic        control_reset_pin,
  input  logic        update_close_pin,
  input  logic        sdram_close_pin,
  input  logic        control_close_pin,
  input  logic        drain_pin,
  output logic        ready_pin,
  output logic [6:0]  check_pin,

  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq
);

  localparam int CLIENTS_B = 5;
  localparam int CLIENTS_B_CONTROL = 2;
  localparam int CLIENTS_B_ALL = 1 << $clog2(CLIENTS_B + CLIENTS_B_CONTROL);
  localparam int CLIENTS_B_USED = CLIENTS_B + CLIENTS_B_CONTROL;
  localparam int MASK_CLIENT = CLIENTS_B;
  localparam int ROOM_WORDS = 64;
  localparam logic [CLIENTS_B_ALL-1:0] WRITES_B = CLIENTS_B_ALL'(tbd_pkg::BUS_B_WRITES);
  localparam logic [CLIENTS_B_ALL-1:0] READS_B = CLIENTS_B_ALL'(tbd_pkg::BUS_B_READS);

  // Clocks, resets, close and drain levels, synchronized as in clock_reset
  logic clk_update, clk_sdram, clk_control, update_locked, system_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  clock_pll u_pll (.clk25, .clk_update, .clk_sdram, .clk_tx(), .clk_control, .update_locked, .system_locked);
  /* verilator lint_on PINCONNECTEMPTY */

  logic reset_update, reset_sdram, reset_control;
  logic close_update_sdram, close_sdram_update, close_control_sdram;

  tbd_reset_sync u_update_reset (.clk(clk_update), .reset_in(update_reset_pin || !update_locked),
                                 .reset_out(reset_update));
  tbd_reset_sync u_sdram_reset (.clk(clk_sdram), .reset_in(sdram_reset_pin || !system_locked),
                                .reset_out(reset_sdram));
  tbd_reset_sync u_control_reset (.clk(clk_control), .reset_in(control_reset_pin || !system_locked),
                                  .reset_out(reset_control));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_update (
    .clk(clk_update), .reset(reset_update), .d(update_close_pin), .q(close_update_sdram));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_sdram (
    .clk(clk_sdram), .reset(reset_sdram), .d(sdram_close_pin), .q(close_sdram_update));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_control (
    .clk(clk_control), .reset(reset_control), .d(control_close_pin), .q(close_control_sdram));

  logic drain, drained;

  tbd_bit_sync u_drain (.clk(clk_sdram), .reset(reset_sdram), .d(drain_pin), .q(drain));

  // Reset and close copies of the crossing and its slices
  logic reset_crossing_b, close_sdram_b_crossing, close_sdram_b_slices, close_control_crossing;

  (* keep *) always_ff @(posedge clk_update or posedge reset_update)
    if (reset_update) reset_crossing_b <= 1'b1;
    else reset_crossing_b <= 1'b0;

  (* keep *) always_ff @(posedge clk_update or posedge reset_crossing_b)
    if (reset_crossing_b) close_sdram_b_crossing <= 1'b1;
    else close_sdram_b_crossing <= close_update_sdram;

  (* keep *) always_ff @(posedge clk_update or posedge reset_crossing_b)
    if (reset_crossing_b) close_sdram_b_slices <= 1'b1;
    else close_sdram_b_slices <= close_update_sdram;

  (* keep *) always_ff @(posedge clk_control or posedge reset_control)
    if (reset_control) close_control_crossing <= 1'b1;
    else close_control_crossing <= close_control_sdram;

  // Update-side clients: backpointers, clutter read, clutter write, backtrack, mask read
  localparam logic [CLIENTS_B-1:0] WRITERS = 5'b00101;

  logic [CLIENTS_B-1:0]                   b_command_valid, b_command_ready, b_command_write;
  logic [CLIENTS_B-1:0][ADDRESS_BITS-1:0] b_command_address;
  logic [CLIENTS_B-1:0][WORDS_BITS-1:0]   b_command_words;
  logic [CLIENTS_B-1:0]                   b_write_valid, b_write_ready, b_read_valid, b_read_ready, b_done;
  logic [CLIENTS_B-1:0][31:0]             b_write_data, b_read_data;

  for (genvar c = 0; c < CLIENTS_B; c++) begin : g_client
    // Each client unit takes its own close copy, as in tbd_top
    logic close_client;

    (* keep *) always_ff @(posedge clk_update or posedge reset_update)
      if (reset_update) close_client <= 1'b1;
      else close_client <= close_update_sdram;

    sdram_bus_b_traffic #(.WRITER(WRITERS[c]), .SEED(c + 1), .LENGTH_BITS(9),
                          .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_traffic (
      .clk(clk_update), .reset(reset_update), .read_close(close_client), .room(1'b1),
      .command_valid(b_command_valid[c]), .command_ready(b_command_ready[c]),
      .command_address(b_command_address[c]), .command_words(b_command_words[c]),
      .write_valid(b_write_valid[c]), .write_ready(b_write_ready[c]), .write_data(b_write_data[c]),
      .read_valid(b_read_valid[c]), .read_ready(b_read_ready[c]), .read_data(b_read_data[c]),
      .done(b_done[c]), .check(check_pin[c]));

    assign b_command_write[c] = WRITERS[c];
  end

  // Slices between the clients and the crossing, as u_slices_b
  logic [CLIENTS_B-1:0]       bx_write_valid, bx_write_ready, bx_read_valid, bx_read_ready;
  logic [CLIENTS_B-1:0][31:0] bx_write_data, bx_read_data;

  sdram_client_slices #(.CLIENTS(CLIENTS_B), .READS(5'b01000), .WRITES(5'b00101)) u_slices_b (
    .clk(clk_update), .reset(reset_crossing_b), .close(close_sdram_b_slices),
    .write_valid(b_write_valid), .write_ready(b_write_ready), .write_data(b_write_data),
    .read_valid(b_read_valid), .read_ready(b_read_ready), .read_data(b_read_data),
    .crossing_write_valid(bx_write_valid), .crossing_write_ready(bx_write_ready),
    .crossing_write_data(bx_write_data), .crossing_read_valid(bx_read_valid),
    .crossing_read_ready(bx_read_ready), .crossing_read_data(bx_read_data));

  // Control-side clients: mask load and mask read-back
  logic [CLIENTS_B_CONTROL-1:0]                   mask_command_valid, mask_command_ready;
  logic [CLIENTS_B_CONTROL-1:0][ADDRESS_BITS-1:0] mask_command_address;
  logic [CLIENTS_B_CONTROL-1:0][WORDS_BITS-1:0]   mask_command_words;
  logic [CLIENTS_B_CONTROL-1:0]                   mask_write_valid, mask_write_ready, mask_read_valid, mask_read_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS_B_CONTROL-1:0]                   mask_done, mask_room;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CLIENTS_B_CONTROL-1:0][31:0]             mask_write_data, mask_read_data;

  // The load waits for room for a whole command, as the row buffer does
  for (genvar c = 0; c < CLIENTS_B_CONTROL; c++) begin : g_mask_client
    sdram_bus_b_traffic #(.WRITER(c == 0), .SEED(MASK_CLIENT + c + 1), .LENGTH_BITS($clog2(ROOM_WORDS)),
                          .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_traffic (
      .clk(clk_control), .reset(reset_control), .read_close(close_control_crossing),
      .room(c == 0 ? mask_room[0] : 1'b1),
      .command_valid(mask_command_valid[c]), .command_ready(mask_command_ready[c]),
      .command_address(mask_command_address[c]), .command_words(mask_command_words[c]),
      .write_valid(mask_write_valid[c]), .write_ready(mask_write_ready[c]), .write_data(mask_write_data[c]),
      .read_valid(mask_read_valid[c]), .read_ready(mask_read_ready[c]), .read_data(mask_read_data[c]),
      .done(mask_done[c]), .check(check_pin[MASK_CLIENT + c]));
  end

  // Both crossings and the controller, connected as in tbd_top
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS_B_ALL-1:0]                   sb_command_valid, sb_command_ready, sb_command_write;
  logic [CLIENTS_B_ALL-1:0][ADDRESS_BITS-1:0] sb_command_address;
  logic [CLIENTS_B_ALL-1:0][WORDS_BITS-1:0]   sb_command_words;
  logic [CLIENTS_B_ALL-1:0]                   sb_write_valid, sb_write_ready, sb_read_valid, sb_read_ready, sb_done;
  logic [CLIENTS_B_ALL-1:0][31:0]             sb_write_data, sb_read_data;
  logic [CLIENTS_B_ALL-1:0]                   sb_write_ready_all, sb_read_valid_all;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                       refresh_tick, sdram_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  sdram_crossing #(.CLIENTS(CLIENTS_B), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_crossing_b (
    .update_clk(clk_update), .update_reset(reset_crossing_b), .update_close(close_sdram_b_crossing),
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram), .sdram_close(close_sdram_update),
    .command_valid(b_command_valid), .command_ready(b_command_ready), .command_write(b_command_write),
    .command_address(b_command_address), .command_words(b_command_words),
    .write_valid(bx_write_valid), .write_ready(bx_write_ready), .write_data(bx_write_data),
    .read_valid(bx_read_valid), .read_ready(bx_read_ready), .read_data(bx_read_data),
    .done(b_done), .room(),
    .sdram_command_valid(sb_command_valid[CLIENTS_B-1:0]), .sdram_command_ready(sb_command_ready[CLIENTS_B-1:0]),
    .sdram_command_write(sb_command_write[CLIENTS_B-1:0]),
    .sdram_command_address(sb_command_address[CLIENTS_B-1:0]),
    .sdram_command_words(sb_command_words[CLIENTS_B-1:0]),
    .sdram_write_valid(sb_write_valid[CLIENTS_B-1:0]), .sdram_write_ready(sb_write_ready[CLIENTS_B-1:0]),
    .sdram_write_data(sb_write_data[CLIENTS_B-1:0]),
    .sdram_read_valid(sb_read_valid[CLIENTS_B-1:0]), .sdram_read_ready(sb_read_ready[CLIENTS_B-1:0]),
    .sdram_read_data(sb_read_data[CLIENTS_B-1:0]),
    .sdram_done(sb_done[CLIENTS_B-1:0]));
  /* verilator lint_on PINCONNECTEMPTY */

  sdram_crossing #(.CLIENTS(CLIENTS_B_CONTROL), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS),
                   .ROOM_WORDS(ROOM_WORDS)) u_crossing_b_control (
    .update_clk(clk_control), .update_reset(reset_control), .update_close(close_control_crossing),
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram), .sdram_close(1'b0),
    .command_valid(mask_command_valid), .command_ready(mask_command_ready), .command_write(2'b01),
    .command_address(mask_command_address), .command_words(mask_command_words),
    .write_valid(mask_write_valid), .write_ready(mask_write_ready), .write_data(mask_write_data),
    .read_valid(mask_read_valid), .read_ready(mask_read_ready), .read_data(mask_read_data),
    .done(mask_done), .room(mask_room),
    .sdram_command_valid(sb_command_valid[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_ready(sb_command_ready[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_write(sb_command_write[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_address(sb_command_address[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_command_words(sb_command_words[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_write_valid(sb_write_valid[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_write_ready(sb_write_ready[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_write_data(sb_write_data[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_read_valid(sb_read_valid[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_read_ready(sb_read_ready[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_read_data(sb_read_data[MASK_CLIENT +: CLIENTS_B_CONTROL]),
    .sdram_done(sb_done[MASK_CLIENT +: CLIENTS_B_CONTROL]));

  // Idle place
  assign sb_command_valid[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
  assign sb_command_write[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
  assign sb_command_address[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
  assign sb_command_words[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
  assign sb_write_valid[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
  assign sb_write_data[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;
  assign sb_read_ready[CLIENTS_B_ALL-1:CLIENTS_B_USED] = '0;

  // Each place's unused way is tied off before the controller, as in tbd_top
  assign sb_write_ready = sb_write_ready_all & WRITES_B;
  assign sb_read_valid = sb_read_valid_all & READS_B;

  sdram_controller #(.CLIENTS(CLIENTS_B_ALL), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_sdram_b (
    .clk(clk_sdram), .reset(reset_sdram), .drain, .drained,
    .command_valid(sb_command_valid), .command_ready(sb_command_ready), .command_write(sb_command_write),
    .command_address(sb_command_address), .command_words(sb_command_words),
    .write_valid(sb_write_valid & WRITES_B), .write_ready(sb_write_ready_all), .write_data(sb_write_data),
    .read_valid(sb_read_valid_all), .read_ready(sb_read_ready), .read_data(sb_read_data),
    .done(sb_done), .ready(sdram_ready), .refresh_tick,
    .sdram_clk(sdram_b_clk), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n),
    .sdram_ras_n(sdram_b_ras_n), .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n),
    .sdram_ba(sdram_b_ba), .sdram_addr(sdram_b_addr), .sdram_dqm(sdram_b_dqm), .sdram_dq(sdram_b_dq));

  // Refresh ticks leave as a toggle, as they do towards the refresh monitor
  logic refresh_toggle;

  always_ff @(posedge clk_sdram or posedge reset_sdram)
    if (reset_sdram) refresh_toggle <= 1'b0;
    else if (refresh_tick) refresh_toggle <= !refresh_toggle;

  assign ready_pin = sdram_ready ^ refresh_toggle ^ drained;

endmodule

// One client of pseudo-random traffic. A writer pushes the words of each
// command after it, and a reader folds the words it takes into its check.
// Each stream passes a register slice, so the traffic logic stays out of the
// crossing's paths.
module sdram_bus_b_traffic #(
  parameter bit WRITER = 1'b0,
  parameter int SEED = 1,
  parameter int LENGTH_BITS = 9,
  parameter int ADDRESS_BITS = 27,
  parameter int WORDS_BITS = 15
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    room,

  // A client reads only the ports of its own direction
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    read_close,
  output logic                    command_valid,
  input  logic                    command_ready,
  output logic [ADDRESS_BITS-1:0] command_address,
  output logic [WORDS_BITS-1:0]   command_words,
  output logic                    write_valid,
  input  logic                    write_ready,
  output logic [31:0]             write_data,
  input  logic                    read_valid,
  output logic                    read_ready,
  input  logic [31:0]             read_data,
  input  logic                    done,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    check
);

  logic [31:0]           random;
  logic [WORDS_BITS-1:0] left;
  logic                  sending;
  logic [31:0]           folded;
  logic                  source_valid, source_ready, sink_valid, sink_ready;
  logic [31:0]           sink_data;

  // Valid and ready come from flops of their own, so that the traffic logic
  // itself does not set the clock's figure
  assign source_valid = sending;

  // The other direction is tied off as tbd_top ties it
  /* verilator lint_off PINCONNECTEMPTY */
  if (WRITER) begin : g_writer
    tbd_register_slice #(.WIDTH(32)) u_write_slice (
      .clk, .reset, .clear(1'b0),
      .in_valid(source_valid), .in_ready(source_ready), .in_ready_copy(), .in_data(random),
      .out_valid(write_valid), .out_ready(write_ready), .out_data(write_data));

    assign read_ready = 1'b1;
    assign sink_valid = 1'b0;
    assign sink_data = '0;
  end else begin : g_reader
    tbd_register_slice #(.WIDTH(32)) u_read_slice (
      .clk, .reset, .clear(read_close),
      .in_valid(read_valid), .in_ready(read_ready), .in_ready_copy(), .in_data(read_data),
      .out_valid(sink_valid), .out_ready(sink_ready), .out_data(sink_data));

    assign write_valid = 1'b0;
    assign write_data = '0;
    assign source_ready = 1'b0;
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Two taps, so that Yosys does not merge the flop with the shift register
  always_ff @(posedge clk or posedge reset)
    if (reset) sink_ready <= 1'b0;
    else sink_ready <= random[5] ^ random[12];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      random <= 32'(SEED);
      command_valid <= 1'b0;
      command_address <= '0;
      command_words <= '0;
      left <= '0;
      sending <= 1'b0;
      folded <= '0;
    end else begin
      random <= {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};

      // A new command once the last one's words have all been sent
      if (command_valid && command_ready) begin
        command_valid <= 1'b0;
        if (WRITER) begin
          left <= command_words;
          sending <= 1'b1;
        end
      end else if (!command_valid && !sending && room) begin
        command_valid <= 1'b1;
        command_address <= {random[26:2], 2'b00};
        command_words <= WORDS_BITS'(random[31 -: LENGTH_BITS]) + 1'b1;
      end
      if (source_valid && source_ready) begin
        left <= left - 1'b1;
        if (left == 1) sending <= 1'b0;
      end

      if (sink_valid && sink_ready) folded <= {folded[30:0], folded[31]} ^ sink_data;
      if (done) folded <= folded + 1'b1;
    end

  assign check = ^folded;

endmodule
