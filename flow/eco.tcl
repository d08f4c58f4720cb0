set stage_input route
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
apply_routing_settings
set reports $build_dir/eco
set_via_resistance
set rc_rules [dict create max [rc_corner_rules 1.12 $reports/max_rc.rules] min [rc_corner_rules 0.88 $reports/min_rc.rules]]

# TIMING FROM THE ROUTED WIRES
extract_for_timing [dict get $rc_rules max]
report_worst_slack -max -digits 3 > $reports/before.rpt
report_tns >> $reports/before.rpt
extract_for_timing [dict get $rc_rules min]
report_worst_slack -min -digits 3 >> $reports/before.rpt

# REPAIR ROUNDS
# Setup, slew and load are repaired as sign-off reads them, at the slow corner with maximum RC,
# and hold after them at minimum RC. Fill cells come out first so that new and resized cells find
# room. Each round routes its changes and is undone if it loses. Rounds that had to close timing
# stopped at -1.756 ns on the last pass's layout, since a miss this far makes new wires look
# unpaid; rounds that keep any gain and shorten the late nets that go round reached -1.376 ns.
remove_fillers
set_repair_effort high
repair_routed_design -rules [dict get $rc_rules max] -rounds 10 -setup_margin 0.1 -skip_hold -any_gain \
    -slew_margin 10 -cap_margin 10 -layers $signal_layers -time_limit_s 1800
repair_routed_design -rules [dict get $rc_rules min] -rounds 3 -setup_margin 0.1 -hold_margin 0.08 \
    -slew_margin 10 -cap_margin 10 -layers $signal_layers -time_limit_s 1200
# The hold buffers can push a slew over its limit at maximum RC, so a last pass there mends the
# limits and what setup they cost; a round that loses hold is undone.
repair_routed_design -rules [dict get $rc_rules max] -rounds 3 -setup_margin 0.1 -skip_hold -any_gain \
    -slew_margin 10 -cap_margin 10 -layers $signal_layers -time_limit_s 900
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
finish_routing
write_db $build_dir/eco/$top.odb

# REPORTS
source flow/reports.tcl
report_routed_timing $reports 5
