set stage_input route
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

# TIMING FROM THE ROUTED WIRES
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set reports $build_dir/eco
report_worst_slack -max -digits 3 > $reports/before.rpt
report_worst_slack -min -digits 3 >> $reports/before.rpt

# REPAIR ROUND
# Cells that repair leaves as they were are locked while the new and resized ones are legalized.
apply_routing_settings
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# The detailed router keeps old wires, so the nets on new and resized cells lose theirs.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
report_worst_slack -max -digits 3 > $reports/after.rpt
report_worst_slack -min -digits 3 >> $reports/after.rpt

write_db $build_dir/eco/$top.odb
