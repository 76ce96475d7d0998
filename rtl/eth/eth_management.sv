// PHY reset, MDC and link status of one port, on the control clock
module eth_management #(
  parameter int PHY_RESET_CYCLES = 500_000,
  parameter int MDC_HALF_CYCLES = 10,
  parameter int ALIVE_CYCLES = 4096,
  parameter int FRAME_HOLD_CYCLES = 1 << 24
) (
  input  logic clk,
  input  logic reset,

  input  logic rx_clk,
  input  logic rx_reset,
  input  logic inband_link,
  input  logic frame_pulse,

  output logic mdc,
  output logic phy_reset_n,
  output logic link_up
);

  // PHY reset after power-up
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] reset_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reset_count <= '0;
      phy_reset_n <= 1'b0;
    end else if (reset_count == $bits(reset_count)'(PHY_RESET_CYCLES)) begin
      phy_reset_n <= 1'b1;
    end else begin
      reset_count <= reset_count + 1'b1;
    end

  // MDC runs freely, and MDIO is left released
  logic [$clog2(MDC_HALF_CYCLES)-1:0] mdc_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      mdc_count <= '0;
      mdc <= 1'b0;
    end else if (mdc_count == $bits(mdc_count)'(MDC_HALF_CYCLES - 1)) begin
      mdc_count <= '0;
      mdc <= ~mdc;
    end else begin
      mdc_count <= mdc_count + 1'b1;
    end

  // Receive-side levels, toggled so that a stopped RXC is seen here
  logic [6:0] rx_divider;
  logic       frame_toggle;

  always_ff @(posedge rx_clk or posedge rx_reset)
    if (rx_reset) begin
      rx_divider <= '0;
      frame_toggle <= 1'b0;
    end else begin
      rx_divider <= rx_divider + 1'b1;
      if (frame_pulse) frame_toggle <= ~frame_toggle;
    end

  logic alive_level, frame_level, inband_seen;
  logic alive_last, frame_last;

  tbd_bit_sync #(.WIDTH(3), .RESET_VALUE(3'b000)) levels_sync (
    .clk, .reset, .d({rx_divider[6], frame_toggle, inband_link}), .q({alive_level, frame_level, inband_seen}));

  // RXC counts as running while its divided level keeps changing
  logic [$clog2(ALIVE_CYCLES)-1:0]      alive_count;
  logic [$clog2(FRAME_HOLD_CYCLES)-1:0] frame_count;
  logic                                 alive, recent_frame;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      alive_last <= 1'b0;
      frame_last <= 1'b0;
      alive_count <= '0;
      frame_count <= '0;
      alive <= 1'b0;
      recent_frame <= 1'b0;
      link_up <= 1'b0;
    end else begin
      alive_last <= alive_level;
      frame_last <= frame_level;

      if (alive_level != alive_last) begin
        alive_count <= '0;
        alive <= 1'b1;
      end else if (alive_count == $bits(alive_count)'(ALIVE_CYCLES - 1)) begin
        alive <= 1'b0;
      end else begin
        alive_count <= alive_count + 1'b1;
      end

      if (frame_level != frame_last) begin
        frame_count <= '0;
        recent_frame <= 1'b1;
      end else if (frame_count == $bits(frame_count)'(FRAME_HOLD_CYCLES - 1)) begin
        recent_frame <= 1'b0;
      end else begin
        frame_count <= frame_count + 1'b1;
      end

      link_up <= alive && (inband_seen || recent_frame);
    end

endmodule
