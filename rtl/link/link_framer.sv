// Sweep framer. The word stream of a packet is checked against its CRC, and
// its samples are written to the free half of the sweep buffer. A sweep is
// committed to the buffer only when its count and CRC are good. Lock is
// declared at the first good sweep after both lanes are aligned, and four
// bad sweeps in a row take it away again.
// The CRC compare is registered, so a sweep is judged, committed and
// counted one cycle after its last word.
module link_framer #(
  parameter int MAX_SAMPLES = 2048
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        aligned,
  input  logic        packet_start,
  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic        word_count_ok,
  output logic        packet_end,

  input  logic [1:0]  buffer_full,
  output logic        write_enable,
  output logic        write_buffer,
  output logic [$clog2(MAX_SAMPLES)-1:0] write_index,
  output logic [15:0] write_data,
  output logic        commit,
  output logic [$clog2(MAX_SAMPLES):0] commit_count,

  output logic        locked,
  output logic        crc_error_pulse
);

  localparam int INDEX_BITS = $clog2(MAX_SAMPLES);

  // CRC-32, polynomial 0x04C11DB7, sixteen bits a step, most significant first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--)
      next = {next[30:0], 1'b0} ^ ((next[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    return next;
  endfunction

  typedef enum logic [2:0] {IDLE, SEQUENCE, COUNT, SAMPLES, CRC_HIGH, CRC_LOW} state_t;

  state_t                state;
  logic [31:0]           crc;
  logic                  high_match;
  logic                  low_match;
  logic                  crc_check;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   index;
  logic                  storing;
  logic                  select;
  logic                  good_seen;
  logic [1:0]            bad_run;
  logic                  count_ok;
  logic                  sweep_good;
  logic                  sweep_bad;

  assign count_ok = word_count_ok;
  assign packet_end = word_valid && ((state == CRC_LOW) || (state == COUNT && !count_ok));

  // Verdict a cycle after the CRC's low word. The CRC stays put from the high
  // word on, and the next packet cannot reach its count word before the
  // verdict has moved the buffer select.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      high_match <= 1'b0;
      low_match <= 1'b0;
      crc_check <= 1'b0;
    end else begin
      crc_check <= aligned && !packet_start && word_valid && state == CRC_LOW;
      if (word_valid && state == CRC_HIGH) high_match <= word == crc[31:16];
      if (word_valid && state == CRC_LOW) low_match <= word == crc[15:0];
    end

  assign sweep_good = crc_check && high_match && low_match;
  assign sweep_bad = (crc_check && !(high_match && low_match)) ||
                     (word_valid && state == COUNT && !count_ok);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= IDLE;
      crc <= '1;
      count <= '0;
      index <= '0;
      storing <= 1'b0;
      select <= 1'b0;
    end else begin
      if (sweep_good && storing) select <= !select;

      if (!aligned) begin
        state <= IDLE;
      end else if (packet_start) begin
        state <= SEQUENCE;
        crc <= '1;
      end else if (word_valid) begin
        case (state)
          SEQUENCE: begin
            crc <= crc_step(crc, word);
            state <= COUNT;
          end

          // A sweep that finds both halves of the buffer full is checked but not kept
          COUNT: begin
            crc <= crc_step(crc, word);
            count <= word[INDEX_BITS:0];
            index <= '0;
            storing <= !buffer_full[select];
            if (count_ok) state <= SAMPLES;
            else state <= IDLE;
          end

          SAMPLES: begin
            crc <= crc_step(crc, word);
            index <= index + 1'b1;
            if (index == count - 1'b1) state <= CRC_HIGH;
          end

          CRC_HIGH: state <= CRC_LOW;
          CRC_LOW: state <= IDLE;
          default: state <= IDLE;
        endcase
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!$isunknown({crc_check, word_valid, state}))
      assert (!(crc_check && word_valid && state == COUNT))
        else $error("link_framer: a count word arrived before the last sweep's verdict");
`endif

  // Buffer writes
  assign write_enable = word_valid && state == SAMPLES && storing;
  assign write_buffer = select;
  assign write_index = index[INDEX_BITS-1:0];
  assign write_data = word;
  assign commit = sweep_good && storing;
  assign commit_count = count;

  // Lock and errors. Lock is a register because it crosses to the control clock.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      good_seen <= 1'b0;
      bad_run <= '0;
      crc_error_pulse <= 1'b0;
      locked <= 1'b0;
    end else begin
      crc_error_pulse <= sweep_bad;
      locked <= aligned && good_seen;
      if (!aligned) begin
        good_seen <= 1'b0;
        bad_run <= '0;
      end else if (sweep_good) begin
        good_seen <= 1'b1;
        bad_run <= '0;
      end else if (sweep_bad) begin
        bad_run <= bad_run + 1'b1;
        if (bad_run == 2'd3) good_seen <= 1'b0;
      end
    end

endmodule
