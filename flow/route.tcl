set stage_input global_route
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

apply_routing_settings
global_route

# DETAILED ROUTE
set reports $build_dir/route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1]

# FILL
# Decap cells are left out: beside the rails they break the kit's Metal1 spacing rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build_dir/route/$top.odb
