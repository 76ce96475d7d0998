// A 512 x 36 memory with four write enables, which synth_ecp5 maps onto one DP16KD in the 36-bit mode
module pdp_probe (
  input  logic        write_clock,
  input  logic [3:0]  write_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [35:0] read_data
);

  logic [35:0] memory [512];

  initial for (int i = 0; i < 512; i++) memory[i] = {4'(i), 23'(i * 7919), 9'(i ^ 9'h1A5)};

  always_ff @(posedge write_clock)
    for (int g = 0; g < 4; g++)
      if (write_enable[g]) memory[write_address][g * 9 +: 9] <= write_data[g * 9 +: 9];

  always_ff @(posedge read_clock)
    if (read_enable) read_data <= memory[read_address];

endmodule
