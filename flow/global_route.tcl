set stage_input cts
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

apply_routing_settings

# GLOBAL ROUTE
set reports $build_dir/global_route
# A congested route still ends, so that its overflow can be read and the next stages can show
# where detailed routing fails; CI gates the overflow.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# SRAM CLOCK PINS
# The routed clock wires move the arrivals by up to half a nanosecond from the tree's estimate, so
# the banks choose their nets again; each keeps its buffer, whose input moves.
global_route -start_incremental
hang_sram_clocks [sram_clock_pins]
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
check_placement

# REPORTS
source flow/reports.tcl
report_stage_timing $reports 5
source flow/heap_report.tcl
sram_clock_report $reports/sram_clock.rpt

write_db $build_dir/global_route/$top.odb
