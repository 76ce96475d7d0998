`verilator_config
// The shared package holds constants for every unit, and one unit uses few
lint_off -rule UNUSEDPARAM -file "*tbd_pkg.sv"
