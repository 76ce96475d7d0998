rtl/common/tbd_pkg.sv
rtl/common/tbd_block_ram.sv
rtl/common/tbd_sync_fifo.sv
rtl/link/link_lane_align.sv
rtl/link/link_deskew.sv
rtl/link/link_framer.sv
rtl/link/link_sweep_buffer.sv
rtl/link/link_eye_trainer.sv
rtl/link/link_core.sv
--top link_core
