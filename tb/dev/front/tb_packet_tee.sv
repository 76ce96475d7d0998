// Packet tee against the copy rule of the two ports
`timescale 1ns/1ps
module tb_packet_tee;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             packet_valid = 1'b0;
  logic             packet_ready;
  logic [7:0]       packet_data = '0;
  logic             packet_last = 1'b0;
  logic [10:0]      packet_length = '0;
  logic [1:0]       copy_open = '0;
  logic [1:0]       copy_link = '0;
  logic [1:0][12:0] copy_free = '0;
  logic [1:0]       copy_valid, copy_ready, copy_last, copy_dropped_pulse;
  logic [1:0][7:0]  copy_data;

  always #4.5 clk = !clk;

  packet_tee dut (.*);

  int errors = 0;
  int packets = 0;
  int expected_drops [2] = '{0, 0};
  int seen_drops [2] = '{0, 0};
  logic [8:0] expected [2][$];

  // Copy ready follows the open level, as the FIFO's does
  assign copy_ready = copy_open;

  task automatic send_packet(input int length, input int close_port = -1, input int close_at = -1);
    logic [1:0] take;
    @(negedge clk);
    for (int port = 0; port < 2; port++) begin
      copy_open[port] = ($urandom_range(0, 5) != 0);
      copy_link[port] = ($urandom_range(0, 5) != 0);
      case ($urandom_range(0, 3))
        0: copy_free[port] = 13'(length);
        1: copy_free[port] = 13'(length - 1);
        default: copy_free[port] = 13'($urandom_range(0, 4096));
      endcase
      take[port] = copy_open[port] && copy_link[port] && (int'(copy_free[port]) >= length);
      if (!take[port]) expected_drops[port]++;
    end
    for (int i = 0; i < length; i++) begin
      packet_valid = 1'b1;
      packet_data = 8'($urandom);
      packet_last = (i == length - 1);
      packet_length = (i == 0) ? 11'(length) : 11'($urandom);
      for (int port = 0; port < 2; port++)
        if (take[port]) expected[port].push_back({packet_last, packet_data});
      @(posedge clk);
      if (!packet_ready) begin
        errors++;
        $display("FAIL %0t packet_ready low", $time);
      end
      @(negedge clk);
      // A port closed in mid-packet loses the byte in flight and the rest
      if (i == close_at && take[close_port]) begin
        copy_open[close_port] = 1'b0;
        expected[close_port].delete();
        expected_drops[close_port]++;
        take[close_port] = 1'b0;
      end
      // Space and link levels may move during the packet without effect
      copy_free = {13'($urandom), 13'($urandom)};
      copy_link = 2'($urandom);
      packet_valid = 1'b0;
      if ($urandom_range(0, 3) == 0) @(negedge clk);
    end
    packets++;
  endtask

  // Monitor
  always @(posedge clk)
    if (!reset)
      for (int port = 0; port < 2; port++) begin
        if (copy_dropped_pulse[port]) seen_drops[port]++;
        if (copy_valid[port] && copy_ready[port]) begin
          logic [8:0] want;
          if (expected[port].size() == 0) begin
            errors++;
            $display("FAIL %0t port %0d byte with nothing expected", $time, port);
          end else begin
            want = expected[port].pop_front();
            if ({copy_last[port], copy_data[port]} !== want) begin
              errors++;
              $display("FAIL %0t port %0d got %h expected %h", $time, port, {copy_last[port], copy_data[port]}, want);
            end
          end
        end
      end

  initial begin
    if (!$value$plusargs("seed=%d", errors)) errors = 1;
    void'($urandom(errors));
    errors = 0;
    repeat (4) @(posedge clk);
    if (packet_ready !== 1'b0) begin
      errors++;
      $display("FAIL packet_ready high in reset");
    end
    reset = 1'b0;
    repeat (2) @(posedge clk);
    for (int n = 0; n < 400; n++) send_packet($urandom_range(1, 40) == 1 ? 1 : $urandom_range(13, 1036));
    for (int n = 0; n < 40; n++) send_packet($urandom_range(13, 200), n % 2, $urandom_range(0, 12));
    repeat (10) @(posedge clk);
    for (int port = 0; port < 2; port++) begin
      if (expected[port].size() != 0) begin
        errors++;
        $display("FAIL port %0d has %0d bytes missing", port, expected[port].size());
      end
      if (seen_drops[port] != expected_drops[port]) begin
        errors++;
        $display("FAIL port %0d drops %0d expected %0d", port, seen_drops[port], expected_drops[port]);
      end
    end
    $display("tb_packet_tee: %0d packets, drops %0d/%0d", packets, seen_drops[0], seen_drops[1]);
    if (errors == 0) $display("PASS tb_packet_tee");
    else $display("FAIL tb_packet_tee %0d errors", errors);
    $finish;
  end

endmodule
