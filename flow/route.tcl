set stage_input global_route
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set reports $build_dir/route
set_via_resistance

# FILL
# Fill cells go in ahead of the wires, so that the router sees them. Decap cells are left out:
# beside the rails they break the kit's Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# GLOBAL ROUTE
apply_routing_settings
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
# The base routes in a few minutes. The final revision took 58 minutes in run M3 alone, and beside
# other runs the same route still had 1,566 violations at 90 minutes, so it has 150. The limit ends
# a congested route with its violations left, for the checks to list.
route_detailed [dict get {base 3600 final 9000} $revision] {*}$signal_layers -output_drc $reports/drc.rpt

write_db $build_dir/route/$top.odb
write_def $build_dir/route/$top.def

# REPORTS
set rc_rules [dict create max [rc_corner_rules 1.12 $reports/max_rc.rules] min [rc_corner_rules 0.88 $reports/min_rc.rules]]
source flow/reports.tcl
report_routed_timing $reports 5
check_antennas -report_file $reports/antenna.rpt
