set stage_input route
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
apply_routing_settings
set reports $build_dir/eco
set_via_resistance
set rc_rules [dict create max [rc_corner_rules 1.12 $reports/max_rc.rules] min [rc_corner_rules 0.88 $reports/min_rc.rules]]

# SRAM CLOCKS
# A bank whose read paths fail while its own inputs have slack is clocked earlier: its pin buffer
# moves to a net of the same tree, near it and with room under the fanout limit, that arrives
# earlier by as much as the bank's inputs can give up with the margin left. The banks hang on
# leaves chosen at global route, and the routed clock wires can leave a bank later than the bank
# that it addresses.
proc advance_sram_clocks {margin reach} {
    global clock_cluster_size
    set block [ord::get_db_block]
    set tree_nets {}
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "" || $loads >= $clock_cluster_size} continue
        lappend tree_nets $net $driver [tree_root $net]
    }
    set moved {}
    dict for {name entry} [sram_clock_pins] {
        lassign $entry pin root
        set macro [string map {\\ {}} $name]
        set launch [find_timing_paths -from [get_pins $macro/A_CLK] -path_delay max -group_path_count 1]
        if {![llength $launch]} continue
        set out_slack [get_property [lindex $launch 0] slack]
        if {$out_slack >= 0.0} continue
        set in_slack 1e30
        foreach input [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
            if {[string match *CLK [get_name $input]]} continue
            set slack [get_property $input slack_max]
            if {$slack ne "" && $slack < $in_slack} { set in_slack $slack }
        }
        set net [$pin getNet]
        lassign [box_center [[$pin getInst] getBBox]] x y
        set before [get_property [get_pins $macro/A_CLK] arrival_max_rise]
        set candidates {}
        foreach {candidate driver candidate_root} $tree_nets {
            if {$candidate eq $net || $candidate_root ne $root} continue
            set distance 1e30
            foreach iterm [$candidate getITerms] {
                lassign [box_center [[$iterm getInst] getBBox]] cx cy
                set distance [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
            }
            if {$distance > $reach} continue
            set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            lappend candidates [list $candidate [get_property $driver_pin arrival_max_rise]]
        }
        set taken ""
        set advance 0.0
        foreach candidate [lsort -real -index 1 $candidates] {
            set target [lindex $candidate 0]
            $pin disconnect
            $pin connect $target
            set advance [expr {$before - [get_property [get_pins $macro/A_CLK] arrival_max_rise]}]
            if {$advance > 0.01 && $in_slack - $advance >= $margin} {
                set taken $target
                break
            }
            $pin disconnect
            $pin connect $net
        }
        if {$taken eq ""} {
            puts [format "%s: read paths %.3f ns, inputs %.3f ns, no earlier net within reach" $macro $out_slack $in_slack]
            continue
        }
        lappend moved $taken $net
        puts [format "%s: read paths %.3f ns, inputs %.3f ns, clocked %.3f ns earlier from %s" $macro $out_slack \
            $in_slack $advance [$taken getName]]
    }
    return $moved
}

# CAPTURE CLOCKS
# A register that captures an SRAM read with less than the margin, where the paths that leave it
# have the slack, is clocked later: clock buffers go in front of its clock pin, one after another,
# until the read has its margin, and never beyond what the paths that leave it can give up with
# the reserve left. The level 10 read registers' low bits pass the compare by and have over 5 ns
# on the paths that leave them (bank loop report of F24). Reads within the margin count too,
# since on F25's layout sign-off failed one read by 3 ps that the flow had read as met. Reads
# that end at another SRAM are left to the banks' clocks. The base, signed off without this
# step, keeps its layout.
proc delay_read_captures {margin reserve max_stages} {
    global clock_buffers
    set buffer_cell [lindex $clock_buffers 0]
    set delayed [dict create]
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {![$master isSequential] || [$master isBlock]} continue
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} continue
        set start_master [[ord::get_db] findMaster [get_property [get_cells -of_objects $start] ref_name]]
        if {![$start_master isBlock]} continue
        set name [get_full_name $cell]
        if {[dict exists $delayed $name]} continue
        set need [expr {$margin - [get_property $end slack]}]
        set leaving 1e30
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "" && $slack < $leaving} { set leaving $slack }
        }
        set budget [expr {$leaving - $reserve}]
        if {$need > $budget} {
            puts [format "%s: read %.3f ns, leaving %.3f ns, not clocked later" $name [get_property $end slack] $leaving]
            continue
        }
        set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        set before [get_property $clock_pin arrival_max_rise]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
        lassign [box_center [$inst getBBox]] x y
        set delay 0.0
        for {set stage 0} {$stage < $max_stages && $delay < $need} {incr stage} {
            insert_buffer -load_pins $clock_pin -buffer_cell $buffer_cell -location [list $x $y] \
                -buffer_name capture_clock -net_name capture_clock
            set delay [expr {[get_property $clock_pin arrival_max_rise] - $before}]
        }
        dict set delayed $name [list $need $budget $delay $stage]
        puts [format "%s: read %.3f ns, leaving %.3f ns, clocked %.3f ns later through %d buffers" $name \
            [get_property $end slack] $leaving $delay $stage]
    }
    return $delayed
}

# Each register clocked later, with its added delay and its worst setup and hold slack in and out,
# at the corner and extraction where each is judged.
proc report_read_captures {delayed file} {
    global rc_rules
    set out [open $file w]
    puts $out "registers clocked later: [dict size $delayed]"
    puts $out "register  need  budget  delay_planned  buffers  hold_in_fast_minrc  setup_in  setup_out  (ns, setup at slow maxrc)"
    extract_for_timing [dict get $rc_rules min]
    set hold [dict create]
    dict for {name entry} $delayed {
        set worst 1e30
        foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $input is_clock]} continue
            set ends [find_timing_paths -path_delay min -scenes fast -to $input -group_path_count 1]
            foreach end $ends {
                set worst [expr {min($worst, [get_property $end slack])}]
            }
        }
        dict set hold $name $worst
    }
    extract_for_timing [dict get $rc_rules max]
    dict for {name entry} $delayed {
        set setup_in 1e30
        set setup_out 1e30
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || [get_property $pin is_clock]} continue
            if {[get_property $pin direction] eq "output"} {
                set setup_out [expr {min($setup_out, $slack)}]
            } else {
                set setup_in [expr {min($setup_in, $slack)}]
            }
        }
        puts $out [format "%s  %.3f  %.3f  %.3f  %d  %.3f  %.3f  %.3f" $name {*}$entry [dict get $hold $name] \
            $setup_in $setup_out]
    }
    close $out
}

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
# With the late paths buffered, the banks whose reads still fail are clocked earlier where their
# inputs allow, and the moved clock nets are routed before the hold rounds.
extract_for_timing [dict get $rc_rules max]
global_route -start_incremental
set moved_clock_nets [advance_sram_clocks 0.03 200.0]
set delayed_captures {}
if {$revision eq "final"} {
    set delayed_captures [delay_read_captures 0.05 0.1 4]
}
if {[dict size $delayed_captures]} {
    detailed_placement
}
global_route -end_incremental
if {[llength $moved_clock_nets] || [dict size $delayed_captures]} {
    route_detailed 1200 {*}$signal_layers
}
repair_routed_design -rules [dict get $rc_rules min] -rounds 3 -setup_margin 0.1 -hold_margin 0.08 \
    -slew_margin 10 -cap_margin 10 -layers $signal_layers -time_limit_s 1200
# The hold buffers can push a slew over its limit at maximum RC, so a last pass there mends the
# limits and what setup they cost; a round that loses hold is undone.
repair_routed_design -rules [dict get $rc_rules max] -rounds 3 -setup_margin 0.1 -skip_hold -any_gain \
    -slew_margin 10 -cap_margin 10 -layers $signal_layers -time_limit_s 900

# PORT BUFFERS
# Repair takes out a port's buffer where its loads stand at the pin, as it did for rst_cfg_n beside
# the final revision's synchronisers (run F23), and sign-off asks for a buffer or an inverter
# between each port and its logic. Such a port gets a buffer again at its pin, routed before fill.
proc port_logic_pins {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "clk_core"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $pins]} {
            dict set found [$bterm getName] $pins
        }
    }
    return $found
}
set bare [port_logic_pins]
if {[dict size $bare]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    global_route -start_incremental
    dict for {name pins} $bare {
        set box [[[ord::get_db_block] findBTerm $name] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        set port [get_ports $name]
        set label [regsub -all {\W} $name _]
        if {[get_property $port direction] eq "input"} {
            set loads {}
            foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
                if {[get_full_name $pin] in $pins} { lappend loads $pin }
            }
            insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_2 -location [list $x $y] \
                -buffer_name ${label}_buffer -net_name ${label}_buffered
        } else {
            insert_buffer -load_pins $port -buffer_cell sg13g2_buf_2 -location [list $x $y] \
                -buffer_name ${label}_buffer -net_name ${label}_unbuffered
        }
        puts "port buffer put back at $name before [join $pins {, }]"
    }
    detailed_placement
    global_route -end_incremental
    route_detailed 1200 {*}$signal_layers
}
if {[dict size [port_logic_pins]]} {
    error "ports that still meet logic: [dict keys [port_logic_pins]]"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
finish_routing
write_db $build_dir/eco/$top.odb

# REPORTS
source flow/reports.tcl
report_routed_timing $reports 5
report_read_captures $delayed_captures $reports/capture_clocks.rpt
