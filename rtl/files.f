rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_tp_512x32.sv
rtl/tmr_reg.sv
rtl/apb_slave.sv
rtl/cfg_regs.sv
rtl/pad_frame.sv
rtl/bcid_vote.sv
rtl/quad_majority.sv
rtl/tower_select.sv
rtl/band_map.sv
rtl/fetch_ctrl.sv
rtl/charge_buffer.sv
rtl/centroid.sv
rtl/track_fit.sv
rtl/ip_window.sv
rtl/fit_quality.sv
rtl/cand_out.sv
rtl/ananas_trg.sv
