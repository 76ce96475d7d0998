// Copies each plot and video packet into both port FIFOs, or skips a port's
// copy whole. A port whose FIFO is closed, whose link is down or whose FIFO
// cannot take the whole packet is skipped at the packet's first byte.
module packet_tee (
  input  logic             clk,
  input  logic             reset,

  input  logic             packet_valid,
  output logic             packet_ready,
  input  logic [7:0]       packet_data,
  input  logic             packet_last,
  input  logic [10:0]      packet_length,

  input  logic [1:0]       copy_open,
  input  logic [1:0]       copy_link,
  input  logic [1:0][12:0] copy_free,
  output logic [1:0]       copy_valid,
  input  logic [1:0]       copy_ready,
  output logic [1:0][7:0]  copy_data,
  output logic [1:0]       copy_last,

  output logic [1:0]       copy_dropped_pulse
);

  logic       in_packet;
  logic [1:0] copying;
  logic [1:0] take;
  logic [1:0] lost;
  logic       accept;

  always_ff @(posedge clk or posedge reset)
    if (reset) packet_ready <= 1'b0;
    else packet_ready <= 1'b1;

  assign accept = packet_valid && packet_ready;

  // A port closed in the middle of a packet loses the rest of that packet.
  // Its FIFO is emptied by the close, so no partial packet reaches the MAC.
  assign lost = copy_valid & ~copy_ready;

  always_comb
    for (int port = 0; port < 2; port++)
      if (!in_packet) take[port] = copy_open[port] && copy_link[port] && (copy_free[port] >= 13'(packet_length))
                                   && !lost[port];
      else take[port] = copying[port] && !lost[port];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      in_packet <= 1'b0;
      copying <= '0;
    end else if (accept) begin
      in_packet <= !packet_last;
      copying <= take;
    end else begin
      copying <= copying & ~lost;
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      copy_valid <= '0;
      copy_data <= '0;
      copy_last <= '0;
      copy_dropped_pulse <= '0;
    end else begin
      copy_valid <= accept ? take : 2'b00;
      copy_data <= {packet_data, packet_data};
      copy_last <= {packet_last, packet_last};
      copy_dropped_pulse <= (lost & copying) | ((accept && !in_packet) ? ~take : 2'b00);
    end

endmodule
