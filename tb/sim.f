+define+FUNCTIONAL
-f rtl/files.f
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.sv
tb/models/sg13g2_slgcp_1.sv
tb/ahb_other_slave.sv
tb/aligner_tb.sv
