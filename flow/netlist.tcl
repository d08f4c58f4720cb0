source flow/settings.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage/$top.odb
write_verilog $build_dir/$stage/$top.v
