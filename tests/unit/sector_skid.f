rtl/budgie_pkg.sv
rtl/sector_skid.sv
tests/unit/sector_skid_tb.sv
