// Two writes in flight, completed in order. Completion pulses are counted
// until the tag port serves them. Bit 0 of an entry is its live flag, which
// kill clears in every entry.
module pending_queue #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_entry,
  input  logic                  kill,
  input  logic                  done,
  input  logic                  serve,
  output logic [1:0][WIDTH-1:0] entries,
  output logic [1:0]            count,
  output logic [1:0]            done_count
);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      entries <= '0;
      count <= '0;
      done_count <= '0;
    end else if (clear) begin
      entries <= '0;
      count <= '0;
      done_count <= '0;
    end else begin
      if (serve) begin
        entries[0] <= entries[1];
        entries[1] <= '0;
      end
      if (push) entries[count - 2'(serve)] <= push_entry;
      if (kill) begin
        entries[0][0] <= 1'b0;
        entries[1][0] <= 1'b0;
      end
      count <= count + 2'(push) - 2'(serve);
      done_count <= done_count + 2'(done) - 2'(serve);
    end

endmodule
