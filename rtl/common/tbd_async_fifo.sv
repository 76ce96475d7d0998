// Dual-clock FIFO with Gray-coded pointers and a first-word-fall-through
// output. Each side can be closed on its own clock: a closed or reset side
// drops its handshake and clears its pointer synchronously, so a neighbour
// that is about to be reset never sees ready fall in the middle of a cycle.
// The reset plan holds both sides closed or in reset together for at least
// four cycles of the slower clock before either side reopens.
module tbd_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_close,
  input  logic                  write_valid,
  output logic                  write_ready,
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

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray;

  // Write side
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_gray_seen;
  logic [DEPTH_LOG2:0] read_pointer_seen;
  logic                write_open;
  logic                write_accept;

  tbd_bit_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_gray_sync (
    .clk(write_clk), .reset(write_reset), .d(read_gray), .q(read_gray_seen));

  // The decoded pointer is registered to keep the Gray decode out of the
  // handshake path. It only makes the free count more pessimistic.
  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) read_pointer_seen <= '0;
    else read_pointer_seen <= from_gray(read_gray_seen);

  // Ready stays low through reset and for the first cycle after it
  logic write_live;
  tbd_reset_live u_write_live (.clk(write_clk), .reset(write_reset), .live(write_live));

  assign write_open = write_live && !write_close;
  assign write_free = write_open ? (DEPTH_LOG2 + 1)'(DEPTH) - (write_pointer - read_pointer_seen) : '0;
  assign write_ready = write_open && (write_free != 0);
  assign write_accept = write_valid && write_ready;

  // Memory write a cycle after the accept, from registers, because the
  // blocks of a deep FIFO can be placed far from the logic that feeds it.
  // The Gray pointer follows the binary one a cycle late, so the read side
  // never sees a word before it is written.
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

  always_ff @(posedge write_clk)
    if (stage_write) memory[stage_address] <= stage_data;

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_close) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      if (write_accept) write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer);
    end

  // Read side
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] write_gray_seen;
  logic [DEPTH_LOG2:0] write_pointer_seen;
  logic                available;
  logic                fetch;

  tbd_bit_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_gray_sync (
    .clk(read_clk), .reset(read_reset), .d(write_gray), .q(write_gray_seen));

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) write_pointer_seen <= '0;
    else write_pointer_seen <= from_gray(write_gray_seen);
  assign available = !read_close && (write_pointer_seen != read_pointer);
  assign fetch = available && (!read_valid || read_ready);
  assign read_count = read_close ? '0 : (write_pointer_seen - read_pointer) + (DEPTH_LOG2 + 1)'(read_valid);

  always_ff @(posedge read_clk)
    if (fetch) read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (read_close) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end

endmodule
