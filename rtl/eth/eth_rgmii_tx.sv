// RGMII transmit pins from one byte per tx_clk cycle. TXC leaves through an
// output DDR register of its own, so it is edge-aligned with the data and the
// PHY adds the 2 ns delay.
module eth_rgmii_tx (
  input  logic       tx_clk,
  input  logic       reset,
  input  logic       enable,
  input  logic [7:0] data,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  // The forwarded clock keeps running through a reset of the domain
  ODDRX1F clock_ddr (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_ddr (.SCLK(tx_clk), .RST(reset), .D0(data[i]), .D1(data[i + 4]), .Q(txd[i]));
  end

  // TX_ER is never asserted, so both halves of TX_CTL carry the enable
  ODDRX1F control_ddr (.SCLK(tx_clk), .RST(reset), .D0(enable), .D1(enable), .Q(tx_ctl));

endmodule
