rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x48.sv
rtl/sram_64x64.sv
rtl/sram_256x32.sv
rtl/sd_pipe.sv
rtl/apb_slave.sv
rtl/cdc_handshake.sv
rtl/config_regs.sv
rtl/mbist_ctrl.sv
rtl/capture.sv
rtl/header_store.sv
rtl/tracking.sv
rtl/tap_link.sv
rtl/cand_mag.sv
rtl/replica_gen.sv
rtl/corr_lane.sv
rtl/lane_array.sv
rtl/profile_writeback.sv
rtl/peak_compare.sv
rtl/tap_list.sv
rtl/sidelobe_store.sv
rtl/pursuit_slice.sv
rtl/pursuit_ctrl.sv
rtl/saluda.sv
