// Video link receiver. The forwarded clock drives an edge clock and, through
// the divider, the 120 MHz SCLK that the rest of the receiver and its output
// run on. Each lane is deserialized four bits per SCLK cycle, word-aligned on
// the idle pattern and deskewed on the start pair, and every sweep is held in
// a two-sweep buffer until its CRC and count have been checked.
module link_receiver #(
  parameter int MAX_SAMPLES = 2048,
  parameter int DATA_DELAY = 0
) (
  input  logic        link_clk,
  input  logic [1:0]  link_data,

  input  logic        eclk_stop,
  input  logic        divider_reset,
  output logic        sclk,
  input  logic        reset,

  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [15:0] sample_data,
  output logic        sample_first,
  output logic        sample_last,

  output logic        locked,
  output logic        crc_error_pulse
);

  // Edge clock and SCLK
  logic eclk;

  ECLKSYNCB u_eclk_sync (.ECLKI(link_clk), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // Deserializers, aligned in the fabric so ALIGNWD stays low
  logic [1:0][3:0] nibble;
  logic [1:0]      delayed;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // CFLAG has no use with a fixed delay
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY)) u_delay (
      .A(link_data[lane]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed[lane]), .CFLAG());
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F u_deserializer (
      .D(delayed[lane]), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
      .Q3(nibble[lane][0]), .Q2(nibble[lane][1]), .Q1(nibble[lane][2]), .Q0(nibble[lane][3]));
  end

  link_core #(.MAX_SAMPLES(MAX_SAMPLES)) u_core (
    .clk(sclk), .reset, .nibble,
    .sample_valid, .sample_ready, .sample_data, .sample_first, .sample_last,
    .locked, .crc_error_pulse);

endmodule
