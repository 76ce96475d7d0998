// Out of context the DQ tristate drivers become plain drivers, so the output
// enable flops drop out of the timing run
module \$_TBUF_ (input A, input E, output Y);
  assign Y = A;
endmodule
