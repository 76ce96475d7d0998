// Flag that rises in the first clock edge after reset is released
module tbd_reset_live (
  input  logic clk,
  input  logic reset,
  output logic live
);

  always_ff @(posedge clk or posedge reset)
    if (reset) live <= 1'b0;
    else live <= 1'b1;

endmodule
