set stage_input route
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
apply_routing_settings
set reports $build_dir/eco
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# TIMING FROM THE ROUTED WIRES
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 3 > $reports/before.rpt
report_worst_slack -min -digits 3 >> $reports/before.rpt
report_tns >> $reports/before.rpt

# REPAIR ROUNDS
# Each round repairs on freshly extracted wires, routes the changes and is undone if it loses.
# Fill cells come out first so that new and resized cells find room. Sign-off extracts at maximum
# and minimum RC (nominal and 12% either side), so setup, hold, slew and load keep margins here.
remove_fillers
repair_routed_timing -rounds 6 -setup_margin 0.1 -hold_margin 0.08 \
    -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin 10 -cap_margin 10] \
    -route_args [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -droute_time_limit 1800]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
finish_route
write_db $build_dir/eco/$top.odb

# REPORTS
# Extraction drops the router's patches from the session, so the database is written first.
extract_parasitics -for_timing -ext_model_file $rules
source flow/reports.tcl
report_stage_timing $reports 5
