rtl/common/tbd_pkg.sv
rtl/common/tbd_block_ram.sv
rtl/common/tbd_register_slice.sv
rtl/update/lane_fifo.sv
rtl/update/lane_window.sv
rtl/update/lane_multiplier.sv
rtl/update/lane_core.sv
rtl/update/lane_array.sv
--top lane_array
