+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/budgie_pkg.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_64x64.sv
rtl/sram_256x64.sv
rtl/sram_512x64.sv
rtl/sector_skid.sv
rtl/lane_arbiter.sv
rtl/heap_lane.sv
rtl/lane_merge.sv
rtl/coinc_window.sv
rtl/event_out.sv
rtl/cfg_regs.sv
rtl/core_regs.sv
rtl/time_base.sv
rtl/budgie_cp.sv
tests/reset/reset_xcheck_tb.sv
