// RGMII receive capture against the window of the receive timing budget
`timescale 1ns/1ps
module tb_rgmii_capture;

  // IDDRX1F setup and hold of grades 8 and 7, from the Trellis timing database
  function automatic real setup_ns(input int grade);
    return grade == 8 ? 0.305 : 0.353;
  endfunction

  function automatic real hold_ns(input int grade);
    return grade == 8 ? 0.197 : 0.215;
  endfunction

  localparam real HALF_NS = 4.0;

  // PHY receive delay off: data changes within 0.5 ns of the RXC edge at
  // the PHY, plus 0.1 ns of trace mismatch
  localparam real WINDOW_NS = 0.6;

  logic       rxc = 1'b0;
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'h0;
  logic       reset = 1'b0;
  logic       valid, error;
  logic [7:0] data;

  eth_rgmii_rx u_dut (.rx_clk(rxc), .reset, .rx_ctl, .rxd, .valid, .error, .data);

  // One case drives a frame with the data edges at offset_ns from the RXC
  // edges at the pins, and RXC reaches the registers lag_ns after that.
  // The data is unknown over the whole window widened by setup and hold, so
  // the zero-delay capture sees X exactly where the device would violate.
  localparam int BYTES = 64;
  localparam int IDLE = 8;

  logic [7:0] sent [BYTES];
  logic [7:0] received [$];
  bit         unknown_seen;
  bit         running = 1'b0;
  real        start_time;

  task automatic wait_until(input real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  function automatic logic [4:0] nibble(input int index);
    int byte_index;
    byte_index = index / 2 - IDLE;
    if (byte_index < 0 || byte_index >= BYTES) return {1'b0, 4'hD};
    return {1'b1, index % 2 == 0 ? sent[byte_index][3:0] : sent[byte_index][7:4]};
  endfunction

  task automatic run_case(input int grade, input string name, input real offset_ns, input real window_ns,
                          input real lag_ns, input bit expect_pass, inout int failures);
    int   nibbles;
    bit   passed;
    logic [4:0] value;
    foreach (sent[i]) sent[i] = 8'($urandom);
    received.delete();
    unknown_seen = 1'b0;
    #10;
    reset = 1'b1;
    #10;
    reset = 1'b0;
    #20;
    start_time = $realtime + 10.0;
    nibbles = 2 * (BYTES + 2 * IDLE);
    running = 1'b1;
    fork
      for (int k = 0; k < nibbles; k++) begin
        wait_until(start_time + k * HALF_NS + lag_ns);
        rxc = (k % 2 == 0);
      end
      for (int k = 0; k < nibbles; k++) begin
        value = nibble(k);
        wait_until(start_time + k * HALF_NS + offset_ns - window_ns - hold_ns(grade));
        rxd = 4'bx;
        rx_ctl = 1'bx;
        wait_until(start_time + k * HALF_NS + offset_ns + window_ns + setup_ns(grade));
        rxd = value[3:0];
        rx_ctl = value[4];
      end
    join
    wait_until(start_time + (nibbles + 1) * HALF_NS + lag_ns);
    rxc = 1'b0;
    running = 1'b0;

    passed = !unknown_seen && received.size() == BYTES;
    if (passed)
      foreach (sent[i]) if (received[i] !== sent[i]) passed = 1'b0;
    if (passed != expect_pass) failures++;
    $display("grade %0d, %-40s lag %6.3f ns: %0d bytes, %s, expected %s %s", grade, name, lag_ns,
             received.size(), passed ? "captured" : "lost", expect_pass ? "captured" : "lost",
             passed == expect_pass ? "ok" : "ERROR");
  endtask

  always @(posedge rxc) if (running && !reset) begin
    if ((^{valid, error}) === 1'bx || (valid === 1'b1 && (^data) === 1'bx)) begin
      if (!unknown_seen) $display("  unknown output from %0.3f ns", $realtime);
      unknown_seen = 1'b1;
    end
    else if (valid) received.push_back(data);
  end

  int  failures = 0;
  real lowest, highest;

  initial begin
    // The budget allows RXC to reach the registers from WINDOW + setup to
    // half a period less WINDOW + hold after the data edge at the pins
    for (int grade = 8; grade >= 7; grade--) begin
      lowest = WINDOW_NS + setup_ns(grade);
      highest = HALF_NS - WINDOW_NS - hold_ns(grade);
      run_case(grade, "delay off, lag as in the budget", 0.0, WINDOW_NS, 2.0, 1'b1, failures);
      run_case(grade, "delay off, earliest lag", 0.0, WINDOW_NS, lowest + 0.005, 1'b1, failures);
      run_case(grade, "delay off, latest lag", 0.0, WINDOW_NS, highest - 0.005, 1'b1, failures);
      run_case(grade, "delay off, lag just below the window", 0.0, WINDOW_NS, lowest - 0.005, 1'b0, failures);
      run_case(grade, "delay off, lag just above the window", 0.0, WINDOW_NS, highest + 0.005, 1'b0, failures);

      // The earlier arrangement: PHY receive delay on, data stable 1.1 ns
      // either side of RXC at the pins, captured 2.0 ns late
      run_case(grade, "delay on, no input delay", -2.0, 0.9, 2.0, 1'b0, failures);
    end

    if (failures == 0) $display("tb_rgmii_capture: PASS");
    else $display("tb_rgmii_capture: FAIL, %0d cases", failures);
    $finish;
  end

endmodule
