// Out of context the DQ pad buffers and input delays become wires, so the
// pin flops stay in the timing run as fabric flops
module BB (input I, input T, output O, inout B);
  assign B = I;
  assign O = I;
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
  assign Z = A;
endmodule
