rtl/budgie_pkg.sv
rtl/lane_arbiter.sv
tests/unit/lane_arbiter_tb.sv
