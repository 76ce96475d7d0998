// Full-rate register slice for a valid/ready stream. Both the forward path
// and ready are registered, so a stream can cross the die between units
// placed far apart. Two entries keep one word per cycle. A clear drops the
// words held at the next edge, as a closed FIFO side does, so out_valid comes
// straight from a flop and a word can still be taken in the cycle the clear
// rises.
module tbd_register_slice #(
  parameter int WIDTH = 16,
  parameter bit READY_COPY = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_copy,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             held_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;
  assign out_valid = held_valid;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (clear) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_ready || !held_valid) begin
        held_valid <= spare_valid || in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid && in_ready) begin
        spare_valid <= 1'b1;
      end
    end

  // A sender across the die can take its ready from a copy of the spare
  // flop of its own, kept from merging, so that its accept never shares
  // logic with ours and the handshake crosses the die only once each way
  if (READY_COPY) begin : g_ready_copy
    logic spare_copy;

    (* keep *) always_ff @(posedge clk or posedge reset)
      if (reset) spare_copy <= 1'b0;
      else if (clear) spare_copy <= 1'b0;
      else if (out_ready || !held_valid) spare_copy <= 1'b0;
      else if (in_valid && !spare_copy) spare_copy <= 1'b1;

    assign in_ready_copy = !spare_copy;

`ifndef SYNTHESIS
    always @(posedge clk)
      assert (spare_copy == spare_valid) else $error("tbd_register_slice: ready copy differs");
`endif
  end else begin : g_no_copy
    assign in_ready_copy = in_ready;
  end

  always_ff @(posedge clk)
    if (out_ready || !held_valid) out_data <= spare_valid ? spare_data : in_data;
    else if (in_valid && in_ready) spare_data <= in_data;

endmodule
