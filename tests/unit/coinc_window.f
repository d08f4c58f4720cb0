rtl/budgie_pkg.sv
rtl/coinc_window.sv
rtl/event_out.sv
tests/unit/coinc_window_tb.sv
