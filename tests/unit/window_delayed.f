rtl/budgie_pkg.sv
eco/final/rtl/window_delay_line.sv
eco/final/rtl/window_delayed.sv
tests/unit/window_delayed_tb.sv
