// Out-of-context harness of SDRAM bus B on its pins, wired as in tbd_top, with
// pseudo-random traffic in place of the four clients
module sdram_bus_b_ooc #(
  parameter int CLIENTS = 4,
  parameter int ADDRESS_BITS = 27,
  parameter int WORDS_BITS = 15
) (
  input  logic               clk25,
  input  logic               update_reset_pin,
  input  logic               sdram_reset_pin,
  input  logic               update_close_pin,
  input  logic               sdram_close_pin,
  input  logic               drain_pin,
  output logic               ready_pin,
  output logic [CLIENTS-1:0] check_pin,

  output logic               sdram_b_clk,
  output logic               sdram_b_cke,
  output logic               sdram_b_cs_n,
  output logic               sdram_b_ras_n,
  output logic               sdram_b_cas_n,
  output logic               sdram_b_we_n,
  output logic [1:0]         sdram_b_ba,
  output logic [12:0]        sdram_b_addr,
  output logic [3:0]         sdram_b_dqm,
  inout  wire  [31:0]        sdram_b_dq
);

  // Clocks, resets, close and drain levels, synchronized as in clock_reset
  logic clk_update, clk_sdram, update_locked, system_locked;

  /* verilator lint_off PINCONNECTEMPTY */
  clock_pll u_pll (.clk25, .clk_update, .clk_sdram, .clk_tx(), .clk_control(), .update_locked, .system_locked);
  /* verilator lint_on PINCONNECTEMPTY */

  logic reset_update, reset_sdram, close_update_sdram, close_sdram_update;

  tbd_reset_sync u_update_reset (.clk(clk_update), .reset_in(update_reset_pin || !update_locked),
                                 .reset_out(reset_update));
  tbd_reset_sync u_sdram_reset (.clk(clk_sdram), .reset_in(sdram_reset_pin || !system_locked),
                                .reset_out(reset_sdram));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_update (
    .clk(clk_update), .reset(reset_update), .d(update_close_pin), .q(close_update_sdram));
  tbd_bit_sync #(.RESET_VALUE(1'b1)) u_close_sdram (
    .clk(clk_sdram), .reset(reset_sdram), .d(sdram_close_pin), .q(close_sdram_update));

  logic drain, drained;

  tbd_bit_sync u_drain (.clk(clk_sdram), .reset(reset_sdram), .d(drain_pin), .q(drain));

  // Update-side clients
  logic [CLIENTS-1:0]                   command_valid, command_ready, command_write;
  logic [CLIENTS-1:0][ADDRESS_BITS-1:0] command_address;
  logic [CLIENTS-1:0][WORDS_BITS-1:0]   command_words;
  logic [CLIENTS-1:0]                   write_valid, write_ready, read_valid, read_ready, done;
  logic [CLIENTS-1:0][31:0]             write_data, read_data;

  // Each client stream passes a register slice, so that the traffic logic
  // stays out of the crossing's paths
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    localparam bit WRITER = (c % 2 == 0);

    logic [31:0]           random;
    logic [WORDS_BITS-1:0] left;
    logic [31:0]           check;
    logic                  source_valid, source_ready, sink_valid;
    logic [31:0]           sink_data;

    assign command_write[c] = WRITER;
    assign source_valid = WRITER && left != 0;

    tbd_register_slice #(.WIDTH(32)) u_write_slice (
      .clk(clk_update), .reset(reset_update), .clear(1'b0),
      .in_valid(source_valid), .in_ready(source_ready), .in_data(random),
      .out_valid(write_valid[c]), .out_ready(write_ready[c]), .out_data(write_data[c]));

    tbd_register_slice #(.WIDTH(32)) u_read_slice (
      .clk(clk_update), .reset(reset_update), .clear(1'b0),
      .in_valid(read_valid[c]), .in_ready(read_ready[c]), .in_data(read_data[c]),
      .out_valid(sink_valid), .out_ready(random[5]), .out_data(sink_data));

    always_ff @(posedge clk_update or posedge reset_update)
      if (reset_update) begin
        random <= 32'(c + 1);
        command_valid[c] <= 1'b0;
        command_address[c] <= '0;
        command_words[c] <= '0;
        left <= '0;
        check <= '0;
      end else begin
        random <= {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};

        // A new command once the last one's words have all been sent
        if (command_valid[c] && command_ready[c]) begin
          command_valid[c] <= 1'b0;
          if (WRITER) left <= command_words[c];
        end else if (!command_valid[c] && left == 0) begin
          command_valid[c] <= 1'b1;
          command_address[c] <= {random[26:2], 2'b00};
          command_words[c] <= {6'd0, random[31:23]} + 1'b1;
        end
        if (source_valid && source_ready) left <= left - 1'b1;

        if (sink_valid && random[5]) check <= {check[30:0], check[31]} ^ sink_data;
        if (done[c]) check <= check + 1'b1;
      end

    assign check_pin[c] = ^check;
  end

  // Crossing and controller, connected as in tbd_top
  logic [CLIENTS-1:0]                   sb_command_valid, sb_command_ready, sb_command_write;
  logic [CLIENTS-1:0][ADDRESS_BITS-1:0] sb_command_address;
  logic [CLIENTS-1:0][WORDS_BITS-1:0]   sb_command_words;
  logic [CLIENTS-1:0]                   sb_write_valid, sb_write_ready, sb_read_valid, sb_read_ready, sb_done;
  logic [CLIENTS-1:0][31:0]             sb_write_data, sb_read_data;
  logic                                 refresh_tick, sdram_ready;

  sdram_crossing #(.CLIENTS(CLIENTS), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_crossing_b (
    .update_clk(clk_update), .update_reset(reset_update), .update_close(close_update_sdram),
    .sdram_clk(clk_sdram), .sdram_reset(reset_sdram), .sdram_close(close_sdram_update),
    .command_valid, .command_ready, .command_write, .command_address, .command_words,
    .write_valid, .write_ready, .write_data, .read_valid, .read_ready, .read_data, .done,
    .sdram_command_valid(sb_command_valid), .sdram_command_ready(sb_command_ready),
    .sdram_command_write(sb_command_write), .sdram_command_address(sb_command_address),
    .sdram_command_words(sb_command_words),
    .sdram_write_valid(sb_write_valid), .sdram_write_ready(sb_write_ready), .sdram_write_data(sb_write_data),
    .sdram_read_valid(sb_read_valid), .sdram_read_ready(sb_read_ready), .sdram_read_data(sb_read_data),
    .sdram_done(sb_done));

  sdram_controller #(.CLIENTS(CLIENTS), .ADDRESS_BITS(ADDRESS_BITS), .WORDS_BITS(WORDS_BITS)) u_sdram_b (
    .clk(clk_sdram), .reset(reset_sdram), .drain, .drained,
    .command_valid(sb_command_valid), .command_ready(sb_command_ready), .command_write(sb_command_write),
    .command_address(sb_command_address), .command_words(sb_command_words),
    .write_valid(sb_write_valid), .write_ready(sb_write_ready), .write_data(sb_write_data),
    .read_valid(sb_read_valid), .read_ready(sb_read_ready), .read_data(sb_read_data),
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
