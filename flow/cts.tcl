set stage_input place
source flow/open.tcl
drop_regions

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a tree of their own and balances it only coarsely against the
# registers, which left a level 9 bank clocked 1.3 ns after the level 10 bank it addresses. Their
# clock pins are taken off before the tree is built and hung on the register tree afterwards.
set sram_clocks [sram_clock_pins]
dict for {name entry} $sram_clocks {
    [lindex $entry 0] disconnect
}

# CLOCK TREE
set_wire_rc -clock -layer Metal4
build_clock_tree $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
hang_sram_clocks $sram_clocks

# FORWARDED CLOCK
# The tree builder leaves the output port on the cfg gate's net, a wire from the middle band to
# the north edge. Repeaters every 400 um keep its slew inside the kit's limit; they go in after
# the tree so that the builder does not balance the port against the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_box [[$block findInst u_cfg_clock_gate.u_cell] getBBox]
set port_box [[lindex [[$block findBTerm clk_cfg_out] getBPins] 0] getBBox]
set gate_xy [list [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0 / $dbu}] [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0 / $dbu}]]
set port_xy [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$port_box yMin] / double($dbu) - 10.0}]]
set span [expr {hypot([lindex $port_xy 0] - [lindex $gate_xy 0], [lindex $port_xy 1] - [lindex $gate_xy 1])}]
set repeaters [expr {max(1, int(ceil($span / 400.0)))}]
set load [get_ports clk_cfg_out]
for {set i 0} {$i < $repeaters} {incr i} {
    set share [expr {double($i) / $repeaters}]
    set location [lmap from $port_xy to $gate_xy { expr {$from + ($to - $from) * $share} }]
    set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -location $location \
        -buffer_name clk_cfg_out_repeater -net_name clk_cfg_out_wire]
    set load [get_pins [get_full_name $repeater]/A]
}

# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
set reports $build_dir/cts
estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
source flow/heap_report.tcl
sram_clock_report $reports/sram_clock.rpt
report_checks -path_delay max -group_path_count 5 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_worst_slack -max -digits 3 > $reports/summary.rpt
report_worst_slack -min -digits 3 >> $reports/summary.rpt
report_tns >> $reports/summary.rpt

write_db $build_dir/cts/$top.odb
