--timescale 1ns/1ps
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/cfg_regs.sv
rtl/core_regs.sv
rtl/time_base.sv
tests/unit/cfg_regs_tb.sv
