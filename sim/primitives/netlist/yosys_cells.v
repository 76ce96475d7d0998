// Yosys's own ECP5 fabric cell models for netlist simulation. Compile with
// -I set to the lattice folder of `yosys-config --datdir`. Only the two
// headers are included, because the installed cells_sim.v includes
// cells_ff.vh twice and declares DP16KD as a black box, which the model in
// the folder above replaces.

// The installed TRELLIS_IO compares T with z, which Verilator refuses
// ("tristate in top-level IO"), so Verilator gets this model first. It keeps
// the first declaration of a module and only warns about the second (MODDUP).
`ifdef VERILATOR
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
`endif

`include "common_sim.vh"
`include "ccu2c_sim.vh"
