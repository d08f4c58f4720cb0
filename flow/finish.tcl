set stage_input eco
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set reports $build_dir/finish
set_via_resistance

# CHECKS
check_placement
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt

# RESULTS
write_db $build_dir/finish/$top.odb
write_def $build_dir/finish/$top.def

# TIMING
set rc_rules [dict create max [rc_corner_rules 1.12 $reports/max_rc.rules] min [rc_corner_rules 0.88 $reports/min_rc.rules]]
source flow/reports.tcl
report_routed_timing $reports 10
report_design_area >> $reports/summary.rpt
