-DFUNCTIONAL
rtl/cam_arb.v
rtl/cam_ctrl.v
rtl/cam_lane.v
rtl/cam_mesh.v
rtl/cam_out.v
rtl/cam_plan.v
rtl/cam_step.v
rtl/cam_tile.v
rtl/clock_gate.v
rtl/ldc_cam.v
rtl/ldc_cfg_dec.v
rtl/ldc_cfg_if.v
rtl/ldc_fetch.v
rtl/ldc_fill.v
rtl/ldc_out_slice.v
rtl/ldc_retbuf.v
rtl/ldc_rst_sync.v
rtl/ldc_top.v
rtl/sram_256x32.v
rtl/sram_256x48.v
rtl/sram_256x64.v
rtl/sync_2ff.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/ldc_top_tb.sv
