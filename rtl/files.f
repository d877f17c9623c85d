rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_sp_512x64.sv
rtl/sram_sp_512x16.sv
rtl/sram_tp_512x16.sv
rtl/err_hist.sv
rtl/median_scale.sv
rtl/weight.sv
rtl/mac_cell.sv
rtl/mac_array.sv
rtl/ldl_solver.sv
rtl/ahb_slave.sv
rtl/bridge_core.sv
rtl/reg_file.sv
rtl/ahb_regs.sv
rtl/aligner_ctrl.sv
rtl/aligner.sv
