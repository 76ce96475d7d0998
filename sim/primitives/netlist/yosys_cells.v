// Yosys's own ECP5 fabric cell models for netlist simulation. Compile with
// -I set to the lattice folder of `yosys-config --datdir`. Only the two
// headers are included, because the installed cells_sim.v includes
// cells_ff.vh twice and declares DP16KD as a black box, which the model in
// the folder above replaces.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
