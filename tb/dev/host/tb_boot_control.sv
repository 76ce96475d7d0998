// Developer testbench of boot_control against the project's SPI flash model:
// golden jump with and without the trial flag, host flash commands, the
// update's confirmation and its watchdog, with and without a control clock.
`timescale 1ns/1ps
module tb_boot_control;

  // CONTROL_HZ of 500 scales the 120 s watchdog to 1.2 ms
  localparam int CONTROL_HZ = 500;

  logic clk = 1'b0;
  always #10 clk = ~clk;
  logic reset = 1'b1;

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Five images, each with its own flash
  logic [4:0]       write = '0, read = '0, answered = '0;
  logic [2:0]       address [5];
  logic [31:0]      write_data [5];
  logic [31:0]      read_data [5];
  logic [4:0]       cs_n, programn;
  logic [4:0]       resets;

  assign resets = {1'b1, {4{reset}}};

  for (genvar i = 0; i < 5; i++) begin : g_image
    wire [3:0] dq;

    boot_control #(.GOLDEN(i < 2), .CONTROL_HZ(CONTROL_HZ)) dut (
      .clk, .reset(resets[i]),
      .register_write(write[i]), .register_read(read[i]), .register_address(address[i]),
      .register_write_data(write_data[i]), .register_read_data(read_data[i]),
      .host_answered(answered[i]),
      .flash_cs_n(cs_n[i]), .flash_dq(dq), .programn_out(programn[i]));

    spi_flash #(.PROGRAM_NS(5000.0), .ERASE_NS(20000.0)) flash (.sck(dut.sck), .cs_n(cs_n[i]), .dq(dq));

    initial begin
      address[i] = '0;
      write_data[i] = '0;
    end
  end

  task automatic register_write(input int image, input logic [2:0] where, input logic [31:0] value);
    @(negedge clk);
    write[image] = 1'b1;
    address[image] = where;
    write_data[image] = value;
    @(negedge clk);
    write[image] = 1'b0;
  endtask

  task automatic register_read(input int image, input logic [2:0] where, output logic [31:0] value);
    @(negedge clk);
    address[image] = where;
    read[image] = 1'b1;
    #1 value = read_data[image];
    @(negedge clk);
    read[image] = 1'b0;
  endtask

  task automatic wait_idle(input int image);
    logic [31:0] status;
    int waited = 0;
    do begin
      register_read(image, 3'd0, status);
      waited++;
    end while (status[2] && waited < 20000);
    check(!status[2], $sformatf("image %0d still busy", image));
  endtask

  logic [31:0] status, value;
  logic [31:0] flag_word;

  function automatic logic [31:0] flash_word(input int image, input logic [23:0] at);
    case (image)
      0: return {g_image[0].flash.peek(at), g_image[0].flash.peek(at + 1), g_image[0].flash.peek(at + 2), g_image[0].flash.peek(at + 3)};
      1: return {g_image[1].flash.peek(at), g_image[1].flash.peek(at + 1), g_image[1].flash.peek(at + 2), g_image[1].flash.peek(at + 3)};
      2: return {g_image[2].flash.peek(at), g_image[2].flash.peek(at + 1), g_image[2].flash.peek(at + 2), g_image[2].flash.peek(at + 3)};
      3: return {g_image[3].flash.peek(at), g_image[3].flash.peek(at + 1), g_image[3].flash.peek(at + 2), g_image[3].flash.peek(at + 3)};
      default: return {g_image[4].flash.peek(at), g_image[4].flash.peek(at + 1), g_image[4].flash.peek(at + 2), g_image[4].flash.peek(at + 3)};
    endcase
  endfunction

  initial begin
    // Image 0 is golden with the flag set, image 1 golden without it
    g_image[0].flash.set_trial_flag(1'b1);
    repeat (5) @(posedge clk);
    reset = 1'b0;

    // Golden with the flag: cleared, read back, then PROGRAMN
    wait (programn[0] == 1'b0 || $time > 500_000);
    check(programn[0] == 1'b0, "golden image did not jump");
    check(flash_word(0, 24'hFF0000) != 32'h5452_4941, "trial flag still set at the jump");
    check(g_image[0].flash.programs == 1 && g_image[0].flash.erases == 0, "golden touched more than the flag");

    // Golden without the flag stays
    wait_idle(1);
    register_read(1, 3'd0, status);
    check(status[1:0] == 2'b01 && programn[1] == 1'b1, $sformatf("golden without flag, status %02h", status[4:0]));

    // Golden region refused
    register_write(1, 3'd1, 32'h0010_0000);
    register_write(1, 3'd2, 32'h1234_5678);
    register_write(1, 3'd3, 32'd2);
    register_read(1, 3'd0, status);
    check(status[3], "program in the golden region not refused");
    register_write(1, 3'd1, 32'h007F_FF00);
    register_write(1, 3'd3, 32'd1);
    register_read(1, 3'd0, status);
    check(status[3], "erase of the last golden sector not refused");
    check(g_image[1].flash.programs == 0 && g_image[1].flash.erases == 0, "golden region touched");

    // Program a page in the update region, verified
    register_write(1, 3'd1, 32'h0080_0100);
    for (int i = 1; i < 8; i++) register_write(1, 3'd2, 32'h1000_0000 * i + 32'(i));
    register_write(1, 3'd3, 32'd2);
    wait_idle(1);
    register_read(1, 3'd0, status);
    check(status[4:3] == 2'b00, $sformatf("program in the update region, status %02h", status[4:0]));
    check(flash_word(1, 24'h800100) == 32'h1234_5678 && flash_word(1, 24'h80011C) == 32'h7000_0007,
          "update page content");

    // Programming it again with other data fails the verify
    register_write(1, 3'd2, 32'hFFFF_0000);
    register_write(1, 3'd3, 32'd2);
    wait_idle(1);
    register_read(1, 3'd0, status);
    check(status[4], "verify of a page programmed twice did not fail");

    // Read it back through FLASH_DATA
    register_write(1, 3'd3, 32'd3);
    wait_idle(1);
    register_read(1, 3'd2, value);
    check(value == 32'h1234_0000, $sformatf("first word read %08h", value));
    register_read(1, 3'd2, value);
    check(value == 32'h1000_0001, $sformatf("second word read %08h", value));

    // A page crossing and an erase of the update region
    register_write(1, 3'd1, 32'h0080_01F8);
    for (int i = 0; i < 4; i++) register_write(1, 3'd2, 32'h0);
    register_write(1, 3'd3, 32'd2);
    register_read(1, 3'd0, status);
    check(status[3], "page crossing not refused");
    register_write(1, 3'd1, 32'h0080_0000);
    register_write(1, 3'd3, 32'd1);
    wait_idle(1);
    check(flash_word(1, 24'h800100) == 32'hFFFF_FFFF, "erase of the update sector");

    // Set the flag, then REBOOT takes the boot decision again and jumps
    register_write(1, 3'd3, 32'd4);
    wait_idle(1);
    check(flash_word(1, 24'hFF0000) == 32'h5452_4941, "trial flag not written");
    register_read(1, 3'd0, status);
    check(status[1], "trial flag bit");
    register_write(1, 3'd4, 32'h5242_5430);
    wait (programn[1] == 1'b0 || $time > 2_000_000);
    check(programn[1] == 1'b0, "golden REBOOT with the flag did not jump");
    check(flash_word(1, 24'hFF0000) != 32'h5452_4941, "flag set at the REBOOT jump");

    // Image 3 answers the host early and sets the flag again
    @(negedge clk) answered[3] = 1'b1;
    @(negedge clk) answered[3] = 1'b0;
    repeat (4) @(posedge clk);
    wait_idle(3);
    check(flash_word(3, 24'hFF0000) == 32'h5452_4941, "update did not confirm");

    // Images 2 and 4 never answer, and image 4 never leaves reset
    wait (programn[2] == 1'b0 || $time > 3_000_000);
    check(programn[2] == 1'b0, "update watchdog did not fire");
    check($time > 1_100_000, $sformatf("update watchdog fired early at %0t", $time));
    check(programn[4] == 1'b0, "watchdog of an update held in reset did not fire");
    check(programn[3] == 1'b1, "confirmed update rebooted");

    if (errors == 0) $display("tb_boot_control: PASS");
    else $display("tb_boot_control: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_boot_control: FAIL, time-out");
    $finish;
  end

endmodule
