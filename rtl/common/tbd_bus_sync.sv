// Word across clocks by four-phase handshake. The source holds source_data
// from the accepted request until source_ready returns, so the target samples
// a stable word.
module tbd_bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  input  logic             target_clk,
  input  logic             target_reset,
  output logic             target_valid,
  output logic [WIDTH-1:0] target_data
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             acknowledge;

  // Source side. The held word has no reset, because the target can still
  // be sampling it in the cycles after a source reset drops the request.
  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) request <= 1'b0;
    else if (source_ready && source_valid) request <= 1'b1;
    else if (request && acknowledge_seen) request <= 1'b0;

  always_ff @(posedge source_clk)
    if (source_ready && source_valid) held <= source_data;

  logic source_live;
  tbd_reset_live u_source_live (.clk(source_clk), .reset(source_reset), .live(source_live));

  assign source_ready = source_live && !request && !acknowledge_seen;

  tbd_bit_sync acknowledge_sync (.clk(source_clk), .reset(source_reset), .d(acknowledge), .q(acknowledge_seen));

  // Target side
  tbd_bit_sync request_sync (.clk(target_clk), .reset(target_reset), .d(request), .q(request_seen));

  always_ff @(posedge target_clk or posedge target_reset)
    if (target_reset) begin
      acknowledge <= 1'b0;
      target_valid <= 1'b0;
      target_data <= '0;
    end else begin
      target_valid <= 1'b0;
      if (request_seen && !acknowledge) begin
        acknowledge <= 1'b1;
        target_valid <= 1'b1;
        target_data <= held;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end

endmodule
