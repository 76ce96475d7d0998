// Single-clock first-word-fall-through FIFO
module tbd_sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                clear,
  input  logic                write_valid,
  output logic                write_ready,
  input  logic [WIDTH-1:0]    write_data,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] stored;
  logic                fetch;
  logic                write_accept;

  assign stored = write_pointer - read_pointer;
  assign write_ready = (stored != (DEPTH_LOG2 + 1)'(DEPTH));
  assign write_accept = write_valid && write_ready;
  assign fetch = (stored != 0) && (!read_valid || read_ready);
  assign count = stored + (DEPTH_LOG2 + 1)'(read_valid);

  always_ff @(posedge clk)
    if (write_accept) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge clk)
    if (fetch) read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      if (write_accept) write_pointer <= write_pointer + 1'b1;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end

endmodule
