# Layout steps whose commands or options belong to the layout tool alone. The flow's scripts call
# these procedures by name, so that a change of tool changes this file and nothing in flow/.

# CLOCK TREE
# The tool's tree builder spends skew on slack unless a bound is given.
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# PLACEMENT
# A global route of a copy, without timing: the crowded places go to a report and the verdict to
# the stage summary.
proc report_routability {report summary} {
    check_routability -report_file $report >> $summary
}

# EXTRACTION
# Extracted values go straight to the timer; without -for_timing the tool's timer sees no wire.
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# DETAILED ROUTING
# A congested route stops at the time limit with its violations left, for the checks to list.
proc route_detailed {time_limit_s bottom_layer top_layer args} {
    detailed_route {*}$args -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $time_limit_s
}

# ESTIMATES FROM EXTRACTION RULES
# Placement and global-route estimates take their wire values from these rules, not from the
# platform's layer values.
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}

# ROUTED REPAIR
# Rounds that repair on freshly extracted wires, route their changes and extract again, each
# undone if it loses. Options (all but -rules may be left out):
#   -rules FILE          extraction rules, which set the RC corner of every round
#   -rounds N            rounds of repair
#   -setup_margin NS     setup slack to aim at
#   -hold_margin NS      hold slack to aim at
#   -skip_hold           no hold repair
#   -any_gain            keep a round for any gain, and at the end shorten late nets that go round
#   -slew_margin PCT     margin on the slew limits
#   -cap_margin PCT      margin on the capacitance limits
#   -layers {LOW HIGH}   routing layers of the changed nets
#   -time_limit_s S      time limit of all routing together
proc repair_routed_design {args} {
    set options [dict create -rounds 3 -setup_margin 0.0 -hold_margin 0.0 -slew_margin 0 -cap_margin 0 \
        -layers {} -time_limit_s 1800]
    set flags {}
    while {[llength $args]} {
        set args [lassign $args name]
        if {$name eq "-skip_hold"} {
            lappend flags -skip_hold
        } elseif {$name eq "-any_gain"} {
            lappend flags -all_gains
        } elseif {[dict exists $options $name] || $name eq "-rules"} {
            set args [lassign $args value]
            dict set options $name $value
        } else {
            error "repair_routed_design: unknown option $name"
        }
    }
    if {![dict exists $options -rules]} {
        error "repair_routed_design: -rules is required"
    }
    set route_args [list -droute_time_limit [dict get $options -time_limit_s]]
    if {[llength [dict get $options -layers]]} {
        lassign [dict get $options -layers] low high
        lappend route_args -bottom_routing_layer $low -top_routing_layer $high
    }
    set command [list repair_routed_timing -rounds [dict get $options -rounds] \
        -setup_margin [dict get $options -setup_margin] -hold_margin [dict get $options -hold_margin] \
        -extract_args [list -ext_model_file [dict get $options -rules]] \
        -design_args [list -slew_margin [dict get $options -slew_margin] -cap_margin [dict get $options -cap_margin]] \
        -route_args $route_args {*}$flags]
    {*}$command
}

# Routing of what the repair rounds left open, after fill.
proc finish_routing {} {
    finish_route
}

# EFFORT
# More work in setup repair for the rest of the session: normal or high.
proc set_repair_effort {level} {
    set_effort $level
}
