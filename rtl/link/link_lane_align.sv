// Word alignment of one link lane. Bits arrive four per SCLK cycle, and a
// word can end on any of the 16 bit positions of a four-cycle word period.
// We look for the idle word at every position and take the first position
// that shows it eight times in a row as the word boundary.
module link_lane_align (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  nibble,
  input  logic        drop,
  output logic        aligned,
  output logic        word_valid,
  output logic [15:0] word,
  output logic        word_idle,
  output logic        word_start
);

  import tbd_pkg::LINK_IDLE;
  import tbd_pkg::LINK_START;

  // Nibble bit 3 is the oldest, and the newest bit enters at bit 0
  logic [18:0] bits;

  always_ff @(posedge clk or posedge reset)
    if (reset) bits <= '0;
    else bits <= {bits[14:0], nibble};

  // Windows ending at each of the last four bits
  logic [3:0][15:0] window;
  logic [3:0]       idle_at;

  always_comb
    for (int j = 0; j < 4; j++) begin
      window[j] = bits[j +: 16];
      idle_at[j] = (window[j] == LINK_IDLE);
    end

  // Boundary search
  logic [1:0] slot;
  logic       candidate;
  logic [1:0] candidate_slot;
  logic [1:0] candidate_bit;
  logic [2:0] idle_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      slot <= '0;
      candidate <= 1'b0;
      candidate_slot <= '0;
      candidate_bit <= '0;
      idle_count <= '0;
      aligned <= 1'b0;
      word_valid <= 1'b0;
      word <= '0;
      word_idle <= 1'b0;
      word_start <= 1'b0;
    end else begin
      slot <= slot + 1'b1;
      word_valid <= 1'b0;

      if (drop) begin
        candidate <= 1'b0;
        aligned <= 1'b0;
      end else if (aligned) begin
        if (slot == candidate_slot) begin
          word_valid <= 1'b1;
          word <= window[candidate_bit];
          word_idle <= idle_at[candidate_bit];
          word_start <= (window[candidate_bit] == LINK_START);
        end
      end else if (candidate) begin
        if (slot == candidate_slot) begin
          if (!idle_at[candidate_bit]) candidate <= 1'b0;
          else if (idle_count == 3'd7) aligned <= 1'b1;
          else idle_count <= idle_count + 1'b1;
        end
      end else if (idle_at != 0) begin
        candidate <= 1'b1;
        candidate_slot <= slot;
        candidate_bit <= idle_at[0] ? 2'd0 : idle_at[1] ? 2'd1 : idle_at[2] ? 2'd2 : 2'd3;
        idle_count <= 3'd1;
      end
    end

endmodule
