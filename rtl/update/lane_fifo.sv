// Output FIFO of the lanes, first word fall through. The space and data
// flags are registered from the next fill level, so no pointer arithmetic
// sits in front of the memory write enable or the read register.
module lane_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   stored, stored_next;
  logic                  has_data;
  logic                  write_accept, fetch;

  assign write_accept = write_valid && write_ready;
  assign fetch = has_data && (!read_valid || read_ready);
  assign stored_next = stored + (DEPTH_LOG2 + 1)'(write_accept) - (DEPTH_LOG2 + 1)'(fetch);
  assign empty = !has_data && !read_valid;

  always_ff @(posedge clk)
    if (write_accept) memory[write_pointer] <= write_data;

  always_ff @(posedge clk)
    if (fetch) read_data <= memory[read_pointer];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      write_ready <= 1'b1;
      has_data <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (write_accept) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored <= stored_next;
      write_ready <= stored_next != (DEPTH_LOG2 + 1)'(DEPTH);
      has_data <= stored_next != '0;
      if (fetch) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end

endmodule
