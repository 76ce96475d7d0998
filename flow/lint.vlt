`verilator_config
// The binner does not carry the mask fields of the antenna state yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/update/sweep_binner.sv" -match "*antenna_seen*"
