rtl/budgie_pkg.sv
rtl/lane_merge.sv
tests/unit/lane_merge_tb.sv
