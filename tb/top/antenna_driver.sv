// ACP and ARP lines of the antenna encoder
`timescale 1ns/1ps
module antenna_driver #(
  parameter real ACP_HIGH_NS = 1000.0,
  parameter real ARP_GUARD_NS = 500.0
) (
  output logic acp,
  output logic arp
);

  int pulses = 0;

  initial begin
    acp = 1'b0;
    arp = 1'b0;
  end

  // Must be started ARP_GUARD_NS before the ACP edge
  task automatic pulse(input bit arp_level);
    arp = arp_level;
    #(ARP_GUARD_NS);
    acp = 1'b1;
    pulses++;
    #(ARP_GUARD_NS);
    arp = 1'b0;
    #(ACP_HIGH_NS - ARP_GUARD_NS);
    acp = 1'b0;
  endtask

endmodule
