// DP16KD in the 512 x 36 pseudo-dual-port mode against a reference array
`timescale 1ns/1ps

module dp16kd_pdp_tb;

  localparam [319:0] PATTERN = {
    20'h3210F, 20'h2E1D2, 20'h2B1A5, 20'h28178, 20'h2514B, 20'h2211E, 20'h1F0F1, 20'h1C0C4,
    20'h19097, 20'h1606A, 20'h1303D, 20'h10010, 20'h3CDE3, 20'h39AB6, 20'h36789, 20'h3345C};

  logic        write_clock = 1'b0, read_clock = 1'b0;
  logic        write_enable = 1'b0, read_enable = 1'b0, output_enable = 1'b1, read_reset = 1'b0;
  logic [8:0]  write_address = '0, read_address = '0;
  logic [3:0]  byte_enable = '0;
  logic [35:0] write_data = '0;
  logic [10:0] narrow_address = '0;

  // Wide read without and with the output register, and a 9-bit read
  wire [35:0] wide_data, registered_data;
  wire [17:0] narrow_doa, narrow_dob;

  `define PDP_PORTS(reset, address_b) \
    .CLKA(write_clock), .CEA(write_enable), .WEA(1'b1), .OCEA(1'b0), .RSTA(1'b0), \
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), \
    .ADA13(write_address[8]), .ADA12(write_address[7]), .ADA11(write_address[6]), .ADA10(write_address[5]), \
    .ADA9(write_address[4]), .ADA8(write_address[3]), .ADA7(write_address[2]), .ADA6(write_address[1]), \
    .ADA5(write_address[0]), .ADA4(1'b0), .ADA3(byte_enable[3]), .ADA2(byte_enable[2]), \
    .ADA1(byte_enable[1]), .ADA0(byte_enable[0]), \
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]), \
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]), \
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]), \
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]), \
    .DIA1(write_data[1]), .DIA0(write_data[0]), \
    .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]), .DIB14(write_data[32]), \
    .DIB13(write_data[31]), .DIB12(write_data[30]), .DIB11(write_data[29]), .DIB10(write_data[28]), \
    .DIB9(write_data[27]), .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]), \
    .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]), .DIB2(write_data[20]), \
    .DIB1(write_data[19]), .DIB0(write_data[18]), \
    .CLKB(read_clock), .CEB(read_enable), .WEB(1'b0), .OCEB(output_enable), .RSTB(reset), \
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), \
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]), \
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), \
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), \
    .ADB1(address_b[1]), .ADB0(address_b[0])

  `define PDP_OUTPUTS(a, b) \
    .DOA17(a[17]), .DOA16(a[16]), .DOA15(a[15]), .DOA14(a[14]), .DOA13(a[13]), .DOA12(a[12]), \
    .DOA11(a[11]), .DOA10(a[10]), .DOA9(a[9]), .DOA8(a[8]), .DOA7(a[7]), .DOA6(a[6]), \
    .DOA5(a[5]), .DOA4(a[4]), .DOA3(a[3]), .DOA2(a[2]), .DOA1(a[1]), .DOA0(a[0]), \
    .DOB17(b[17]), .DOB16(b[16]), .DOB15(b[15]), .DOB14(b[14]), .DOB13(b[13]), .DOB12(b[12]), \
    .DOB11(b[11]), .DOB10(b[10]), .DOB9(b[9]), .DOB8(b[8]), .DOB7(b[7]), .DOB6(b[6]), \
    .DOB5(b[5]), .DOB4(b[4]), .DOB3(b[3]), .DOB2(b[2]), .DOB1(b[1]), .DOB0(b[0])

  // Low bits of a 36-bit read address are ignored, so they carry noise
  wire [13:0] wide_address = {read_address, 5'b10101};
  wire [13:0] nine_address = {narrow_address, 3'b011};
  wire [17:0] wide_doa, wide_dob, registered_doa, registered_dob;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("SYNC"), .INITVAL_00(PATTERN)) u_wide (
    `PDP_PORTS(read_reset, wide_address), `PDP_OUTPUTS(wide_doa, wide_dob));

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .REGMODE_B("OUTREG"), .RESETMODE("ASYNC"),
           .INITVAL_00(PATTERN)) u_registered (
    `PDP_PORTS(read_reset, wide_address), `PDP_OUTPUTS(registered_doa, registered_dob));

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(9), .INITVAL_00(PATTERN)) u_narrow (
    `PDP_PORTS(1'b0, nine_address), `PDP_OUTPUTS(narrow_doa, narrow_dob));

  assign wide_data = {wide_dob, wide_doa};
  assign registered_data = {registered_dob, registered_doa};

  // Reference array
  logic [35:0] reference [512];
  logic [35:0] expected_wide, expected_registered;
  logic [8:0]  expected_narrow;
  int          checks = 0, failures = 0;

  function automatic void check(input string what, input logic [35:0] seen, input logic [35:0] expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      if (failures <= 20) $display("FAIL %s: %h, expected %h", what, seen, expected);
    end
  endfunction

  task automatic write_word(input logic [8:0] address, input logic [3:0] enables, input logic [35:0] data);
    write_address = address;
    byte_enable = enables;
    write_data = data;
    write_enable = 1'b1;
    #2 write_clock = 1'b1;
    #2 write_clock = 1'b0;
    write_enable = 1'b0;
    for (int g = 0; g < 4; g++) if (enables[g]) reference[address][g * 9 +: 9] = data[g * 9 +: 9];
  endtask

  task automatic read_word(input logic [8:0] address);
    read_address = address;
    narrow_address = {address, 2'(address[1:0] + 1)};
    read_enable = 1'b1;
    #2 read_clock = 1'b1;
    #1;
    expected_registered = expected_wide;
    expected_wide = reference[address];
    expected_narrow = reference[address][narrow_address[1:0] * 9 +: 9];
    #1 read_clock = 1'b0;
    read_enable = 1'b0;
  endtask

  initial begin
    // Initial contents, 16 chunks of 18 bits
    for (int a = 0; a < 512; a++) reference[a] = '0;
    for (int a = 0; a < 8; a++) reference[a] = {PATTERN[(2 * a + 1) * 20 +: 18], PATTERN[2 * a * 20 +: 18]};
    expected_wide = '0;

    for (int a = 0; a < 8; a++) begin
      read_word(9'(a));
      check($sformatf("initial word %0d", a), wide_data, expected_wide);
      check($sformatf("initial word %0d, 9-bit read", a), {27'b0, narrow_dob[8:0]}, {27'b0, expected_narrow});
      check($sformatf("initial word %0d, DOA of a 9-bit read", a), {18'b0, narrow_doa}, 36'b0);
    end

    // Writes with random group enables and reads between them
    for (int n = 0; n < 3000; n++) begin
      if ($urandom_range(1, 0)) begin
        write_word(9'($urandom_range(511, 0)), 4'($urandom), {$urandom, 4'($urandom)});
      end else begin
        read_word(9'($urandom_range(511, 0)));
        check("read", wide_data, expected_wide);
        check("registered read", registered_data, expected_registered);
        check("9-bit read", {27'b0, narrow_dob[8:0]}, {27'b0, expected_narrow});
      end
    end

    // Clock enable low keeps the last read
    read_word(9'd3);
    read_address = 9'd4;
    #2 read_clock = 1'b1;
    #2 read_clock = 1'b0;
    check("read with CEB low", wide_data, reference[3]);

    // Output register holds with OCEB low
    read_word(9'd5);
    output_enable = 1'b0;
    read_word(9'd6);
    check("OCEB low", registered_data, reference[3]);
    output_enable = 1'b1;

    // Reset clears both halves of the output and never the array
    read_word(9'd7);
    read_reset = 1'b1;
    #1;
    check("asynchronous reset", registered_data, 36'b0);
    read_word(9'd7);
    check("synchronous reset", wide_data, 36'b0);
    read_reset = 1'b0;
    read_word(9'd7);
    check("read after reset", wide_data, reference[7]);

    $display("dp16kd_pdp_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "dp16kd_pdp_tb failed");
    $finish;
  end

endmodule
