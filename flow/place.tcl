set stage_input power
source flow/open.tcl

# FIRST PLACEMENT
# A quick wire-length placement gives the flops the places by which the chains are stitched.
global_placement -density $place_density

# SCAN CHAINS
source flow/stitch.tcl

# TIE CELLS
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# PORT BUFFERS
# Every port meets a buffer of its own, which sign-off asks for. test_mode is held by case analysis
# in the flow, so buffer_ports passes it by.
buffer_ports -inputs -outputs
insert_buffer -net [get_name [get_nets -of_objects [get_ports test_mode]]] -buffer_cell sg13g2_buf_2 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

source flow/reset_release.tcl
source flow/pin_cells.tcl

# REPAIR
# A second timing round after legalization takes up what the first left on long nets, chiefly
# the reset's recovery paths.
estimate_parasitics -placement
repair_design
repair_timing -setup
adopt_into_regions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -max_passes 20

# DETAILED PLACEMENT
adopt_into_regions
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build_dir/place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_tns > $reports/summary.rpt
report_wns >> $reports/summary.rpt
report_worst_slack -max -digits 3 >> $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_routability $reports/congestion.rpt $reports/summary.rpt
source flow/heap_report.tcl
heap_stage_report $reports/heap_stages.rpt

write_db $build_dir/place/$top.odb
write_def $build_dir/place/$top.def
