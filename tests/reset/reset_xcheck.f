-f tb/bench.f
tests/reset/reset_xcheck_tb.sv
