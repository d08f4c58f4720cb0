set stage_input route
set ::clock_tree_built 1
source flow/open.tcl
source tools/trial.tcl
set_propagated_clock [all_clocks]
apply_routing_settings
set reports $build_dir/eco
set_via_resistance
set rc_rules [dict create max [rc_corner_rules 1.12 $reports/max_rc.rules] min [rc_corner_rules 0.88 $reports/min_rc.rules]]

# SRAM CLOCKS
# Each bank's clock comes through a buffer of its own at the pin. Where a bank's reads or its
# inputs miss the margin while the other side has more, its clock is balanced between them: the
# buffer may move to another net of the same tree near the bank, with room under the fanout limit,
# and take another size, and the bank keeps the choice that gives the better of its two sides the
# most, trying each in place. A size changes the arrival in steps of a few tens of picoseconds, and
# a smaller one also slows the bank's clock-to-output through the slew. The banks go in level order
# and twice over, so that a later clock passes on down a chain of reads and addresses: in run M3
# lane 0's level 7 bank 0 missed its inputs by 0.115 ns with 0.061 ns on its reads, and no net
# within reach arrived later by less than what those reads could give.
# A choice that leaves a sink of its net with more clock slew than the limit is refused. In run
# M10's base two banks' buffers joined one sg13g2_buf_4 leaf with six registers, whose slew read
# 0.370 ns here and 0.198 ns at sign-off's typical corner, against 0.150 ns allowed there. The
# slew is judged with the new pin's load before its wire is routed, so it reads low: in run M12 a
# leaf passed here and read 0.363 ns once routed.
proc balance_sram_clocks {margin reach sizes passes slew_limit {hold_limits {}}} {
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
        if {$driver eq "" || $loads >= $clock_cluster_size || [drives_tree $net]} continue
        lappend tree_nets $net [tree_root $net]
    }
    set banks {}
    dict for {name entry} [sram_clock_pins] {
        lassign [sram_role $name] lane level side
        lappend banks [list $level $name $entry]
    }
    set banks [lsort -integer -index 0 $banks]
    set changed {}
    set first_arrival [dict create]
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach bank $banks {
            lassign $bank level name entry
            lassign $entry pin root
            set macro [string map {\\ {}} $name]
            set buffer [$pin getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
            set buffer_name [$buffer getName]
            set sides [bank_sides $macro]
            if {[lindex $sides 0] >= $margin && [lindex $sides 1] >= $margin} continue
            set clock_pin [get_pins $macro/A_CLK]
            if {[dict size $hold_limits] && ![dict exists $first_arrival $macro]} {
                dict set first_arrival $macro [get_property $clock_pin arrival_max_rise]
            }
            set start_net [$pin getNet]
            set start_size [[$buffer getMaster] getName]
            set best [list [expr {min([lindex $sides 0], [lindex $sides 1])}] $start_net $start_size]
            lassign [box_center [$buffer getBBox]] x y
            set nets [list $start_net]
            foreach {candidate candidate_root} $tree_nets {
                if {$candidate eq $start_net || $candidate_root ne $root} continue
                # Room is counted now, since banks moved earlier may have filled the net: in run
                # M9's base three banks joined one leaf net over both passes and one left it, so it
                # drove 9 loads against the limit of 8.
                set loads 0
                foreach iterm [$candidate getITerms] {
                    if {![$iterm isOutputSignal]} { incr loads }
                }
                if {$loads >= $clock_cluster_size} continue
                set near 0
                foreach iterm [$candidate getITerms] {
                    lassign [box_center [[$iterm getInst] getBBox]] cx cy
                    if {abs($cx - $x) + abs($cy - $y) <= $reach} { set near 1; break }
                }
                if {$near} { lappend nets $candidate }
            }
            foreach net $nets {
                if {$net ne [$pin getNet]} {
                    $pin disconnect
                    $pin connect $net
                }
                foreach size $sizes {
                    replace_cell $buffer_name $size
                    if {[dict size $hold_limits] && ![hold_allows $hold_limits $macro \
                        [expr {[get_property $clock_pin arrival_max_rise] - [dict get $first_arrival $macro]}]]} {
                        continue
                    }
                    if {[worst_sink_slew $net] > $slew_limit} continue
                    lassign [bank_sides $macro] reads inputs
                    set worst [expr {min($reads, $inputs)}]
                    if {$worst > [lindex $best 0] + 0.005} {
                        set best [list $worst $net $size]
                    }
                }
            }
            lassign $best worst net size
            if {$net ne [$pin getNet]} {
                $pin disconnect
                $pin connect $net
            }
            replace_cell $buffer_name $size
            if {$net ne $start_net || $size ne $start_size} {
                lappend changed $net $start_net
                puts [format "%s: reads %.3f ns, inputs %.3f ns; now %.3f ns with %s on %s (was %s on %s)" $macro \
                    {*}$sides $worst $size [$net getName] $start_size [$start_net getName]]
            }
        }
    }
    return [lsort -unique $changed]
}

proc worst_sink_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Whether a bank's clock may move by a shift (ns, at the slow corner, later if positive) from where
# the stage found it: later by no more than its inputs' hold slack, earlier by no more than its
# reads' hold slack, each at the fast corner with minimum RC and less the reserve. The shift at the
# fast corner is smaller than at the slow one. With no limits every shift is allowed.
proc hold_allows {hold_limits macro shift} {
    if {![dict exists $hold_limits $macro]} { return 1 }
    lassign [dict get $hold_limits $macro] inputs reads reserve
    if {$shift > 0} { return [expr {$shift <= max(0.0, $inputs - $reserve)}] }
    expr {-$shift <= max(0.0, $reads - $reserve)}
}

# Each bank's hold slack on its inputs and on its reads at the fast corner, with the reserve, for
# hold_allows; the caller extracts at minimum RC first.
proc bank_hold_limits {reserve} {
    set limits [dict create]
    dict for {name entry} [sram_clock_pins] {
        set macro [string map {\\ {}} $name]
        set inputs 1e30
        foreach input [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
            if {[string match *CLK [get_name $input]]} continue
            set slack [get_property $input slack_min]
            if {$slack ne "" && $slack < $inputs} { set inputs $slack }
        }
        set reads 1e30
        set paths [find_timing_paths -from [get_pins $macro/A_CLK] -path_delay min -scenes fast -group_path_count 1]
        if {[llength $paths]} { set reads [get_property [lindex $paths 0] slack] }
        dict set limits $macro [list $inputs $reads $reserve]
        puts [format "%s: hold on inputs %.3f ns, on reads %.3f ns" $macro $inputs $reads]
    }
    return $limits
}

# Whether a clock net drives further tree buffers: a bank's buffer joins only leaf nets, so that
# no other register's clock moves with it.
proc drives_tree {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [string match clknet_* [[$pin getNet] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# A bank's worst read slack and worst input slack.
proc bank_sides {macro} {
    set reads 1e30
    set launch [find_timing_paths -from [get_pins $macro/A_CLK] -path_delay max -group_path_count 1]
    if {[llength $launch]} { set reads [get_property [lindex $launch 0] slack] }
    set inputs 1e30
    foreach input [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[string match *CLK [get_name $input]]} continue
        set slack [get_property $input slack_max]
        if {$slack ne "" && $slack < $inputs} { set inputs $slack }
    }
    list $reads $inputs
}

# CAPTURE CLOCKS
# A register that captures a path with less than the margin, where the paths that leave it have
# the slack, is clocked later: clock buffers go in front of its clock pin, one after another, until
# the path has its margin, and never beyond what the paths that leave it can give up with the
# reserve left. The level 10 read registers' low bits pass the compare by and have over 5 ns on the
# paths that leave them (bank loop report of F24). Paths within the margin count too, since on
# F25's layout sign-off failed one read by 3 ps that the flow had read as met. Paths that end at an
# SRAM are left to the banks' clocks. Both revisions take this step, for any launching register or
# SRAM: in run M3's base with the banks balanced, sign-off failed one path by 0.015 ns from lane 0's
# left_q[5][28], clocked 2.10 ns after the edge, into stay_q[4], clocked 1.50 ns after it, whose
# own paths have over 2.4 ns. With balance set, a register whose leaving paths cannot give the
# margin is still clocked later while that evens out its worst arriving and leaving paths: in the
# final revision of run M8 the window's valid[8] missed by 0.143 ns with 0.143 ns on the paths
# that leave it, in a loop through pending that repair could not shorten.
proc delay_captures {margin reserve max_stages {hold {}} {hold_reserve 0.0} {balance 0}} {
    global clock_buffers
    set buffer_cell [lindex $clock_buffers 0]
    set delayed [dict create]
    # A clock buffer's delay at the slow corner (0.13 to 0.16 ns on the base's global route), taken
    # at both corners until one has been measured. At the fast corner it was 0.055 to 0.060 ns in
    # the final revision's ECO stage of run M8.
    set first_step 0.16
    set fast_first $first_step
    set fast_measured 0
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {![$master isSequential] || [$master isBlock]} continue
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} continue
        set name [get_full_name $cell]
        if {[dict exists $delayed $name]} continue
        set need [expr {$margin - [get_property $end slack]}]
        set leaving 1e30
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "" && $slack < $leaving} { set leaving $slack }
        }
        set budget [expr {$leaving - $reserve}]
        set arriving [get_property $end slack]
        set balancing 0
        if {$need > $budget} {
            if {!$balance || $leaving < $arriving + $first_step} {
                puts [format "%s: read %.3f ns, leaving %.3f ns, not clocked later" $name $arriving $leaving]
                continue
            }
            set balancing 1
        }
        set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        set before [get_property $clock_pin arrival_max_rise]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
        lassign [box_center [$inst getBBox]] x y
        set delay 0.0
        set hold_budget 1e30
        if {[dict exists $hold $name]} {
            set hold_budget [expr {[dict get $hold $name] - $hold_reserve}]
        }
        # Setup counts the shift at the slow corner and hold at the fast one, where a buffer takes
        # about a third of its slow delay; the fast step is the largest measured so far.
        set before_fast [get_property $clock_pin arrival_min_rise]
        set fast_delay 0.0
        set fast_step $fast_first
        set step $first_step
        for {set stage 0} {$stage < $max_stages && $fast_delay + $fast_step <= $hold_budget} {incr stage} {
            if {$balancing} {
                set now [expr {min($arriving + $delay, $leaving - $delay)}]
                if {min($arriving + $delay + $step, $leaving - $delay - $step) < $now + 0.005} break
            } elseif {$delay >= $need} {
                break
            }
            set last $delay
            set last_fast $fast_delay
            insert_buffer -load_pins $clock_pin -buffer_cell $buffer_cell -location [list $x $y] \
                -buffer_name capture_clock -net_name capture_clock
            set delay [expr {[get_property $clock_pin arrival_max_rise] - $before}]
            set fast_delay [expr {[get_property $clock_pin arrival_min_rise] - $before_fast}]
            set step [expr {max($first_step, $delay - $last)}]
            set fast_step [expr {max(0.0, $fast_delay - $last_fast)}]
            if {$fast_measured} {
                set fast_first [expr {max($fast_first, $fast_step)}]
            } else {
                set fast_first $fast_step
                set fast_measured 1
            }
        }
        if {$stage == 0} {
            puts [format "%s: read %.3f ns, leaving %.3f ns, hold %.3f ns, not clocked later" $name $arriving $leaving \
                [expr {$hold_budget + $hold_reserve}]]
            continue
        }
        dict set delayed $name [list $need $budget $delay $stage]
        puts [format "%s: read %.3f ns, leaving %.3f ns, clocked %.3f ns later (%.3f ns at the fast corner) through %d buffers%s" \
            $name $arriving $leaving $delay $fast_delay $stage [expr {$balancing ? ", balanced" : ""}]]
    }
    return $delayed
}

# The registers that capture a path with less than the margin, by name.
proc capture_candidates {margin} {
    set names {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} continue
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    lsort -unique $names
}

# The worst hold slack on each register's data and scan inputs whose padding would cost setup, those
# with less setup slack than free_setup; the caller extracts at minimum RC. The hold rounds pad the
# others at no cost to the paths that decide the clock: on run M6's final revision the level 10 read
# registers' scan inputs had 0.16 to 0.18 ns of hold and about 7 ns of setup, their data inputs
# 0.18 to 0.34 ns of hold, and the scan inputs held back the clock of every such register.
proc register_hold {names free_setup} {
    set hold [dict create]
    foreach name $names {
        set worst 1e30
        foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
            if {[get_property $input is_clock]} continue
            set setup [get_property $input slack_max]
            if {$setup ne "" && $setup >= $free_setup} continue
            set slack [get_property $input slack_min]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        dict set hold $name $worst
    }
    return $hold
}

# Each register clocked later, with its added delay and its worst setup and hold slack in and out,
# at the corner and extraction where each is judged.
proc report_captures {delayed file} {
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

# A ROUND ROUTED IN FULL
# The repair rounds bound each route to a fixed number of passes and undo a round, cell by cell
# around what its route left. In run M6's base the fourth round buffered lane 0's level 5 paths,
# estimated -0.18 ns, and its route left two Metal2 shorts just past the outer edge of lane 0's
# level 5 mouth blockage; undoing the cells round them left more, and the pass ended at -1.478 ns.
# Where the pass ends further off than the clock steps below can give (four clock buffers, about
# 0.6 ns), up to three more setup repairs on the extracted wires are each routed with the router's
# own schedule, and kept only if the route is clean and the worst slack gains. In run M8's base the
# first such round took -1.338 ns to -0.945 ns and routed clean in 3 minutes.
proc route_violations {report} {
    if {![file exists $report]} { error "no violation report $report" }
    set in [open $report]
    set text [read $in]
    close $in
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} { error "violation report $report not read" }
    return $count
}
extract_for_timing [dict get $rc_rules max]
set pass_slack [sta::worst_slack -max]
for {set round 1} {$round <= 3 && $pass_slack < -0.6} {incr round} {
    set full_round_drc $reports/full_round_$round.rpt
    file delete $full_round_drc
    open_trial
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.1
    detailed_placement
    global_route -end_incremental
    route_detailed 1800 {*}$signal_layers -output_drc $full_round_drc
    set violations [route_violations $full_round_drc]
    extract_for_timing [dict get $rc_rules max]
    set round_slack [sta::worst_slack -max]
    set keep [expr {$violations == 0 && $round_slack > $pass_slack + 0.005}]
    puts [format "full round %d: setup %.3f ns before, %.3f ns after, %d violations; %s" $round $pass_slack \
        $round_slack $violations [expr {$keep ? "kept" : "undone"}]]
    close_trial $keep
    extract_for_timing [dict get $rc_rules max]
    if {!$keep} break
    set pass_slack $round_slack
}
# With the late paths buffered, the banks' clocks are balanced and short captures clocked later,
# and the changed clock nets are routed before the hold rounds.
# In the final revision each clock moves only within the hold slack that its registers or bank
# have at minimum RC, less a reserve that the hold rounds can still pad. In run M4 the steps
# clocked lane 1's level 5 bank 0 and 417 capturing registers later, and the hold rounds could not
# route the buffers that this asked for (-0.353 ns). The base was signed off on run M4 without
# that bound.
set hold_reserve [dict get {base {} final 0.05} $revision]
set bank_limits {}
if {$hold_reserve ne ""} {
    extract_for_timing [dict get $rc_rules min]
    set bank_limits [bank_hold_limits $hold_reserve]
}
extract_for_timing [dict get $rc_rules max]
global_route -start_incremental
set moved_clock_nets [balance_sram_clocks 0.03 200.0 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 2 \
    0.27 $bank_limits]
if {$hold_reserve ne ""} {
    set candidates [capture_candidates 0.05]
    extract_for_timing [dict get $rc_rules min]
    set capture_hold [register_hold $candidates 1.0]
    extract_for_timing [dict get $rc_rules max]
    set delayed_captures [delay_captures 0.05 0.1 4 $capture_hold $hold_reserve 1]
} else {
    set delayed_captures [delay_captures 0.05 0.1 4]
}
if {[llength $moved_clock_nets] || [dict size $delayed_captures]} {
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
report_captures $delayed_captures $reports/capture_clocks.rpt
