set stage_input route
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
apply_routing_settings
set reports $build_dir/eco
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# TIMING FROM THE ROUTED WIRES
extract_for_timing $rules
report_worst_slack -max -digits 3 > $reports/before.rpt
report_worst_slack -min -digits 3 >> $reports/before.rpt
report_tns >> $reports/before.rpt

# REPAIR ROUNDS
# Each round repairs on freshly extracted wires, routes the changes and is undone if it loses.
# Fill cells come out first so that new and resized cells find room. Sign-off extracts at maximum
# and minimum RC (nominal and 12% either side), so setup, hold, slew and load keep margins here.
remove_fillers
repair_routed_design -rules $rules -rounds 6 -setup_margin 0.1 -hold_margin 0.08 \
    -slew_margin 10 -cap_margin 10 -layers $signal_layers -time_limit_s 1800
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
finish_routing
write_db $build_dir/eco/$top.odb

# REPORTS
# Extraction drops the router's patches from the session, so the database is written first.
extract_for_timing $rules
source flow/reports.tcl
report_stage_timing $reports 5
