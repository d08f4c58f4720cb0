source flow/settings.tcl
source tools/layout.tcl

define_corners {*}[dict keys $timing_corners]
dict for {name views} $timing_corners {
    lassign $views cell_view sram_view
    read_liberty -corner $name $cell_liberty_dir/sg13g2_stdcell_$cell_view.lib
    foreach sram $sram_masters {
        read_liberty -corner $name $sram_liberty_dir/${sram}_$sram_view.lib
    }
}
read_db $build_dir/$stage_input/$top.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The layout times the shift paths in function mode as well, so that scan_en gets a buffer tree
# and the chains get hold repair; sign-off holds scan_en by case analysis in each mode. test_mode
# stays at 0, since freeing it times the reset ports through the synchronisers' bypass.
proc read_constraints {} {
    read_sdc constraints/func.sdc
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 $scan_enable
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_enable
    # scan_en only turns between shift and capture, and the tester gives it a shift period
    # (40 ns) to settle; its hold check stays as it is.
    set_max_delay 40.0 -from $scan_enable
}
read_constraints

# REGIONS
# Legalization keeps every cell outside a region unless it belongs to the region's group, and
# the buffers that repair and the clock tree add join no group. Before this, 1,817 buffers and 226
# inverters whose loads all lay in the band had been pushed just outside its edge, and a leaf
# clock buffer of the window 350 um from its registers. During placement each new cell joins the
# group of the region that it was placed in, ahead of every legalization; after placement the
# regions have done their work and go, since the clock tree builder legalizes its own buffers.
proc adopt_into_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "adopt_into_regions: $adopted cells joined the group of the region they stand in"
}

proc drop_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# VIA RESISTANCE
# Extraction leaves the vias without resistance unless their cut layers carry it, which sign-off
# sets. Without it a 1 mm net of the base read 1,912 ohm where sign-off read 6,405, and the
# routed stages saw a slew of 1.29 ns where sign-off saw 3.05 ns. The values are the technology
# LEF's, per cut. The base's stages before routing estimate their wires otherwise (see WIRE ESTIMATES).
proc set_via_resistance {} {
    global via_resistance
    set tech [ord::get_db_tech]
    dict for {layer ohms} $via_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# RC CORNERS
# Sign-off reads every capacitance of the nominal extraction 12% higher at the slow corner and 12%
# lower at the fast one. The routed stages extract with copies of the rules whose capacitance
# columns are scaled so (separation, coupling, fringe, resistance on each table line).
proc rc_corner_rules {scale file} {
    set source [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules]
    set target [open $file w]
    set scaled 0
    while {[gets $source line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields separation coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $separation [expr {$coupling * $scale}] \
                [expr {$fringe * $scale}] $resistance]
            incr scaled
        }
        puts $target $line
    }
    close $source
    close $target
    if {$scaled < 1000} {
        error "rc_corner_rules: only $scaled table lines found in the extraction rules"
    }
    return $file
}

proc apply_routing_settings {} {
    global signal_layers clock_layers layer_adjustments
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# SRAM CLOCK PINS
# Each bank's A_CLK, or the input of its own clock buffer once it has one, with the name of the
# clock net at the root of its tree.
proc sram_clock_pins {} {
    global sram_masters
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set pin [$inst findITerm A_CLK]
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match sram_clock* [[$iterm getInst] getName]]} {
                set pin [[$iterm getInst] findITerm A]
            }
        }
        dict set pins [$inst getName] [list $pin [tree_root [$pin getNet]]]
    }
    return $pins
}

# The net that drives a clock net through buffers alone, or nothing behind a gate.
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [$net getName] }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

proc box_center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The tree net that drives the buffer on a clock net, or nothing.
proc parent_net {net} {
    if {$net eq "" || $net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return "" }
            return [[$driver findITerm A] getNet]
        }
    }
    return ""
}

proc net_name {net} {
    expr {$net eq "" || $net eq "NULL" ? "" : [$net getName]}
}

# Each bank takes a net of the register tree near its clock pin that has room under the fanout
# limit and comes from the bank's own root through tree buffers alone. The aim for a level is the
# early end (one in ten) of the arrivals at the registers that its data reaches, lowered where a
# deeper level of the lane aims earlier, so that no bank is clocked after the bank it addresses.
# Timing derates launch and capture apart below their last common buffer (about 0.1 ns for each
# nanosecond), so the leaf nets of those registers and their parents are preferred, and then
# their siblings. The pins are taken off first, so that a later call chooses again from the
# present timing.
proc hang_sram_clocks {pins} {
    global clock_cluster_size sram_clock_buffer sram_clock_buffer_delay
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    dict for {name entry} $pins {
        set pin [lindex $entry 0]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
    }

    set level_aim [dict create]
    set register_nets [dict create]
    dict for {name entry} $pins {
        lassign [sram_role $name] lane level side
        set arrivals {}
        set leaf_nets {}
        set parents {}
        foreach cell [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells] {
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                lappend arrivals [get_property $clock_pin arrival_max_rise]
                set register [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
                set leaf [[$register findITerm [get_name $clock_pin]] getNet]
                lappend leaf_nets [net_name $leaf]
                lappend parents [net_name [parent_net $leaf]]
            }
        }
        if {![llength $arrivals]} {
            error "the data of $name reaches no register"
        }
        dict set register_nets $name [list [lsort -unique [concat $leaf_nets $parents]] [lsort -unique $parents]]
        set early [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 10}]]
        if {![dict exists $level_aim $lane $level] || $early < [dict get $level_aim $lane $level]} {
            dict set level_aim $lane $level $early
        }
    }
    dict for {lane levels} $level_aim {
        set aim 1e30
        foreach level [lsort -integer -decreasing [dict keys $levels]] {
            set aim [expr {min($aim, [dict get $levels $level])}]
            dict set level_aim $lane $level $aim
        }
    }

    set tree_nets {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set loads 0
        set driver ""
        set places {}
        foreach iterm [$net getITerms] {
            lappend places [box_center [[$iterm getInst] getBBox]]
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "" || $loads >= $clock_cluster_size} continue
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set parent [parent_net $net]
        lappend tree_nets [list $net [tree_root $net] $places [get_property $driver_pin arrival_max_rise] \
            $loads [net_name $parent]]
    }

    # The wire to the pin slows the whole net, about half a picosecond a micron on a small driver.
    set reach 120.0
    dict for {name entry} $pins {
        lassign $entry pin root
        lassign [sram_role $name] lane level side
        lassign [dict get $register_nets $name] near parents
        set aim [dict get $level_aim $lane $level]
        set bank_inst [$block findInst $name]
        lassign [box_center [[$bank_inst findITerm A_CLK] getBBox]] pin_x pin_y
        # Only cells on the pins' side of the bank count: a wire round the bank would be long.
        set bank [$bank_inst getBBox]
        set bank_y0 [expr {[$bank yMin] / double($dbu)}]
        set bank_y1 [expr {[$bank yMax] / double($dbu)}]
        set pins_below [expr {$pin_y - $bank_y0 < $bank_y1 - $pin_y}]
        set best -1
        set best_cost 1e30
        set index 0
        foreach candidate $tree_nets {
            lassign $candidate net net_root places arrival loads parent
            if {$net_root ne $root || $loads >= $clock_cluster_size} {
                incr index
                continue
            }
            set distance 1e30
            foreach xy $places {
                lassign $xy x y
                if {$pins_below ? $y < $bank_y0 : $y > $bank_y1} {
                    set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
                }
            }
            if {$distance < 1e29} {
                set late [expr {$arrival + 0.0005 * $distance + $sram_clock_buffer_delay - $aim}]
                # A late bank costs its registers setup, an early one only hold, which is repaired.
                set cost [expr {$late > 0 ? 2.0 * $late : -$late}]
                # Two picoseconds a micron beyond the reach, so that a bank whose near nets are
                # full still takes the nearest free one.
                set cost [expr {$cost + 0.002 * max(0.0, $distance - $reach)}]
                if {[$net getName] ni $near} {
                    set cost [expr {$cost + ($parent in $parents ? 0.05 : 0.15)}]
                }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $index
                }
            }
            incr index
        }
        if {$best < 0} {
            error "no leaf of the tree from $root for $name"
        }
        lassign [lindex $tree_nets $best] net net_root places arrival loads
        $pin connect $net
        lset tree_nets $best 4 [expr {$loads + 1}]
        if {[[$pin getMTerm] getName] eq "A_CLK"} {
            set offset [expr {$pins_below ? -8.0 : 8.0}]
            insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/A_CLK] \
                -location [list $pin_x [expr {$pin_y + $offset}]] -buffer_name sram_clock -net_name sram_clock
        }
        puts [format "%s/A_CLK on %s: %.3f ns against %.3f%s" $name [$net getName] $arrival $aim \
            [expr {[$net getName] in $near ? ", beside its registers" : ""}]]
    }
}

# WIRE ESTIMATES
# The platform's layer values give about a third of the wire capacitance that extraction finds on
# the same routes (0.054 pF for a net of run F21 at global route, 0.143 pF once routed), so the
# repairs before routing left weak gates on long wires, which lost up to 2 ns once routed. The
# final revision's stages estimate from the extraction rules at maximum RC, with the cuts'
# resistance: global route then read -0.187 ns and the routed layout -0.414 ns (run F23), where
# the platform's values read +0.056 and -2.437 ns (F22). The base met sign-off on the platform's
# values and keeps them.
if {$estimate_rules ne ""} {
    set_via_resistance
    estimate_from_rules [rc_corner_rules $estimate_rules $build_dir/estimate.rules]
}
