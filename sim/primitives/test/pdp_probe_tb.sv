// The probe memory in RTL against its synth_ecp5 netlist on the DP16KD model
`timescale 1ns/1ps

module pdp_probe_tb;

  logic        write_clock = 1'b0, read_clock = 1'b0, read_enable = 1'b0;
  logic [3:0]  write_enable = '0;
  logic [8:0]  write_address = '0, read_address = '0;
  logic [35:0] write_data = '0;
  wire  [35:0] rtl_data, netlist_data;
  int          checks = 0, failures = 0;

  pdp_probe u_rtl (.write_clock, .write_enable, .write_address, .write_data,
                   .read_clock, .read_enable, .read_address, .read_data(rtl_data));

  pdp_probe_netlist u_netlist (.write_clock, .write_enable, .write_address, .write_data,
                               .read_clock, .read_enable, .read_address, .read_data(netlist_data));

  task automatic read_word(input logic [8:0] address);
    read_address = address;
    read_enable = 1'b1;
    #2 read_clock = 1'b1;
    #1;
    checks++;
    if (netlist_data !== rtl_data) begin
      failures++;
      if (failures <= 20) $display("FAIL word %0d: netlist %h, RTL %h", address, netlist_data, rtl_data);
    end
    #1 read_clock = 1'b0;
    read_enable = 1'b0;
  endtask

  initial begin
    // Initial contents first, then random writes with random enables
    for (int a = 0; a < 512; a++) read_word(9'(a));
    for (int n = 0; n < 4000; n++) begin
      if ($urandom_range(1, 0)) begin
        write_address = 9'($urandom_range(511, 0));
        write_enable = 4'($urandom);
        write_data = {$urandom, 4'($urandom)};
        #2 write_clock = 1'b1;
        #2 write_clock = 1'b0;
        write_enable = '0;
      end else begin
        read_word(9'($urandom_range(511, 0)));
      end
    end
    $display("pdp_probe_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "pdp_probe_tb failed");
    $finish;
  end

endmodule
