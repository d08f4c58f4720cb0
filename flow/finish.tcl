set stage_input eco
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set reports $build_dir/finish

# CHECKS
check_placement
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt

# RESULTS
write_db $build_dir/finish/$top.odb
write_def $build_dir/finish/$top.def

# TIMING
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
