// SCLK part of the link receiver, from deserialized nibbles to checked sweeps
module link_core #(
  parameter int MAX_SAMPLES = 2048
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [1:0][3:0] nibble,
  input  logic            align_enable,

  output logic            sample_valid,
  input  logic            sample_ready,
  output logic [15:0]     sample_data,
  output logic            sample_first,
  output logic            sample_last,

  output logic            locked,
  output logic            crc_error_pulse
);

  // Word alignment per lane, held off until both eyes are trained
  logic [1:0]       lane_aligned, lane_valid, lane_drop, lane_idle, lane_start;
  logic [1:0][15:0] lane_word;

  for (genvar lane = 0; lane < 2; lane++) begin : g_align
    link_lane_align u_align (
      .clk, .reset, .nibble(nibble[lane]), .drop(lane_drop[lane] || !align_enable),
      .aligned(lane_aligned[lane]), .word_valid(lane_valid[lane]), .word(lane_word[lane]),
      .word_idle(lane_idle[lane]), .word_start(lane_start[lane]));
  end

  // Deskew and framing
  logic        packet_start, packet_end, word_valid, word_count_ok;
  logic [15:0] word;

  link_deskew #(.MAX_SAMPLES(MAX_SAMPLES)) u_deskew (
    .clk, .reset,
    .lane_aligned, .lane_valid, .lane_word, .lane_idle, .lane_start, .lane_drop,
    .packet_end, .packet_start, .word_valid, .word, .word_count_ok);

  localparam int INDEX_BITS = $clog2(MAX_SAMPLES);

  logic [1:0]            buffer_full;
  logic                  write_enable, write_buffer, commit;
  logic [INDEX_BITS-1:0] write_index;
  logic [15:0]           write_data;
  logic [INDEX_BITS:0]   commit_count;

  link_framer #(.MAX_SAMPLES(MAX_SAMPLES)) u_framer (
    .clk, .reset,
    .aligned(&lane_aligned), .packet_start, .word_valid, .word, .word_count_ok, .packet_end,
    .buffer_full, .write_enable, .write_buffer, .write_index, .write_data, .commit, .commit_count,
    .locked, .crc_error_pulse);

  link_sweep_buffer #(.MAX_SAMPLES(MAX_SAMPLES)) u_buffer (
    .clk, .reset,
    .write_enable, .write_buffer, .write_index, .write_data, .commit, .commit_count, .buffer_full,
    .sample_valid, .sample_ready, .sample_data, .sample_first, .sample_last);

endmodule
