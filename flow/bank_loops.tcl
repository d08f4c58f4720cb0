# Setup of the heap lanes' SRAM read loops at the slow corner, bank by bank.
#
# For each bank: its worst read (a path that starts at the macro) and worst input, the registers
# that its reads reach, the worst slack of the paths that leave those registers, the clock
# arrivals at the bank and at those registers, and the worst read split into the macro's clock to
# output, wire, cells and setup. Registers are taken in groups, one to a register of the RTL (its
# bits together), and the lane's banks and register groups form a graph whose edges carry the
# worst slack from one to the other. A cycle through a bank whose edges sum below zero can't be
# met by any clock arrivals at its members, so the report gives the least sum of a cycle of up to
# four members through each bank. The sum is taken over the worst edges, which may belong to
# different bits, so it is a lower bound on the true cycle slack of the bits.
#
# The failing reads (negative slack) are listed pin by pin with the distance from the macro pin
# to the register pin and the routed length of the net between them.
#
# ODB: the routed database; SPEF: the parasitics at the slow corner with maximum RC (sign-off's);
# OUT: the report, with a TSV of the banks beside it.
source flow/settings.tcl

read_liberty $cell_liberty_dir/sg13g2_stdcell_$corner.lib
foreach sram $sram_masters {
    read_liberty $sram_liberty_dir/${sram}_$corner.lib
}
foreach name {ODB SPEF OUT} {
    if {![info exists ::env($name)]} { error "set $name" }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(OUT) w]
set table [open [file rootname $::env(OUT)].tsv w]

proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "no instance $name in the layout"
}

proc pin_xy {pin} {
    set inst [find_inst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_name $pin]]
    if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the layout" }
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc routed_length {pin} {
    set inst [find_inst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [get_name $pin]] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net [$net getName] has no routed wire" }
    expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Path objects give seconds, pin properties the library's nanoseconds.
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc ns3 {value} { format %.3f $value }

proc worst {ends} {
    set best {}
    foreach end $ends {
        if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
    }
    return $best
}

# One path to each endpoint: the worst there.
proc ends {args} {
    sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args
}

# The register group of a flop: its name without the bit index and the mapped cell's suffix.
proc group_of {name} {
    regsub {\$.*$} $name {} stem
    regsub {\\?\[\d+\\?\]$} $stem {} stem
    return $stem
}

# Worst path split into the launch clock, the macro's clock to output, wire, cells and setup. The
# path starts at the macro's output pin, whose arrival holds the launch clock's latency, LAUNCH.
proc split_path {end launch} {
    set points [$end points]
    set first [lindex $points 0]
    set start [expr {[$first arrival] - $launch}]
    set wire 0.0
    set cells 0.0
    set previous $first
    foreach point [lrange $points 1 end] {
        set step [expr {[$point arrival] - [$previous arrival]}]
        if {[get_property [$point pin] direction] eq "input"} {
            set wire [expr {$wire + $step}]
        } else {
            set cells [expr {$cells + $step}]
        }
        set previous $point
    }
    list $launch $start $wire $cells [$end margin] [$end target_clk_delay]
}

# MEMBERS OF EACH LANE
set banks {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        lappend banks [string map {\\ {}} [$inst getName]]
    }
}
if {[llength $banks] != 24} { error "found [llength $banks] SRAMs, expected 24" }
set banks [lsort -dictionary $banks]

foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^g_lane\[(\d)\]\.u_heap\.} $name -> lane]} continue
    dict lappend groups $lane [group_of $name] $cell
}

puts $report "SRAM READ LOOPS AT THE SLOW CORNER (setup, ns)"
puts $report "layout $::env(ODB)"
puts $report "parasitics $::env(SPEF)"
puts $table [join {lane level side read read_end input leaving leaving_end clock_bank clock_reached_min clock_reached_max
    launch clock_to_out wire cells setup capture_clock cycle cycle_members} \t]

set failing {}
foreach lane {0 1} {
    # Nodes: the lane's banks and register groups, each a list of cells.
    set members [dict create]
    foreach bank $banks {
        if {[lindex [sram_role $bank] 0] == $lane} { dict set members $bank [get_cells $bank] }
    }
    dict for {group cells} [dict get $groups $lane] {
        dict set members $group $cells
    }
    set all_cells {}
    set owner [dict create]
    dict for {node cells} $members {
        foreach cell $cells {
            lappend all_cells $cell
            dict set owner [get_full_name $cell] $node
        }
    }
    puts "lane $lane: [dict size $members] members, [llength $all_cells] cells"

    # EDGES: the worst slack from each member to each other.
    set edge [dict create]
    dict for {node cells} $members {
        foreach end [ends -from $cells -to $all_cells] {
            set target [dict get $owner [get_full_name [get_cells -of_objects [$end pin]]]]
            set slack [$end slack]
            if {![dict exists $edge $node $target] || $slack < [dict get $edge $node $target]} {
                dict set edge $node $target $slack
            }
        }
    }

    foreach bank $banks {
        lassign [sram_role $bank] bank_lane level side
        if {$bank_lane != $lane} continue
        set cell [get_cells $bank]
        set reads [ends -from $cell]
        if {![llength $reads]} { error "no read path from $bank" }
        set read [worst $reads]
        set read_end [get_full_name [get_cells -of_objects [$read pin]]]
        set inputs [worst [ends -to $cell]]
        if {$inputs eq ""} { error "no path into $bank" }

        # Registers that the reads reach, and the paths that leave them.
        set reached {}
        foreach end $reads {
            set target [get_cells -of_objects [$end pin]]
            if {[lsearch -exact $sram_masters [get_property [get_lib_cells -of_objects $target] name]] < 0} {
                lappend reached $target
            }
            if {[$end slack] < 0} {
                lappend failing [list [get_full_name [sta::Path_pin [lindex [$end points] 0]]] [get_full_name [$end pin]]]
            }
        }
        set leaving [expr {[llength $reached] ? [worst [ends -from $reached]] : ""}]
        set leaving_end [expr {$leaving eq "" ? "-" : [get_full_name [$leaving pin]]}]
        set arrivals {}
        foreach register $reached {
            lappend arrivals [get_property [get_pins -of_objects $register -filter "is_clock==1"] arrival_max_rise]
        }
        if {[llength $arrivals]} {
            set arrivals [lsort -real $arrivals]
            set reached_min [ns3 [lindex $arrivals 0]]
            set reached_max [ns3 [lindex $arrivals end]]
        } else {
            set reached_min -
            set reached_max -
        }
        # Clock arrivals are the late ones at the pins, as a path that starts there sees them.
        set bank_clock [get_property [get_pins $bank/A_CLK] arrival_max_rise]
        lassign [split_path $read [expr {$bank_clock * 1e-9}]] launch clock_to_out wire cells setup capture

        # Least cycle sum through the bank, over cycles of up to four members.
        set best_sum {}
        set best_cycle {}
        set paths [list [list $bank]]
        for {set depth 1} {$depth <= 4} {incr depth} {
            set longer {}
            foreach path $paths {
                set last [lindex $path end]
                if {![dict exists $edge $last]} continue
                dict for {next slack} [dict get $edge $last] {
                    if {$next eq $bank} {
                        set sum 0.0
                        foreach a $path b [concat [lrange $path 1 end] [list $bank]] {
                            set sum [expr {$sum + [dict get $edge $a $b]}]
                        }
                        if {$best_sum eq "" || $sum < $best_sum} {
                            set best_sum $sum
                            set best_cycle $path
                        }
                    } elseif {[lsearch -exact $path $next] < 0 && $depth < 4} {
                        lappend longer [concat $path [list $next]]
                    }
                }
            }
            set paths $longer
        }
        set cycle [expr {$best_sum eq "" ? "-" : "[ns $best_sum]"}]
        set cycle_names [lmap node $best_cycle { regsub {^g_lane\[\d\]\.u_heap\.} $node {} short; set short }]

        puts $table [join [list $lane $level $side [ns [$read slack]] $read_end [ns [$inputs slack]] \
            [expr {$leaving eq "" ? "-" : "[ns [$leaving slack]]"}] $leaving_end [ns3 $bank_clock] $reached_min $reached_max \
            [ns $launch] [ns $clock_to_out] [ns $wire] [ns $cells] [ns $setup] [ns $capture] $cycle \
            [join $cycle_names " > "]] \t]
        flush $table
    }
}

# FAILING READS, PIN BY PIN
# PAIRS names macro pins and register pins, one pair a line, to be followed in this layout (those
# that fail in another); without it, this layout's failing reads are followed and written to
# PAIRS_OUT when that is set.
if {[info exists ::env(PAIRS)]} {
    set failing {}
    set pairs [open $::env(PAIRS) r]
    while {[gets $pairs line] >= 0} {
        if {[llength $line] == 2} { lappend failing $line }
    }
    close $pairs
    if {![llength $failing]} { error "no pairs in $::env(PAIRS)" }
} elseif {[info exists ::env(PAIRS_OUT)]} {
    set pairs [open $::env(PAIRS_OUT) w]
    foreach pair $failing { puts $pairs $pair }
    close $pairs
}
puts $report ""
puts $report "READS PIN BY PIN: slack, macro pin, register pin, distance between the pins (um), routed length of"
puts $report "the path's nets (um), cells on the path, slack of the paths that leave the register, register at x y (um)"
set rows {}
foreach pair $failing {
    lassign $pair from to
    set path [sta::find_timing_paths -path_delay max -through [get_pins $from] -to [get_pins $to] -group_path_count 1]
    if {![llength $path]} { error "no path from $from to $to" }
    set path [lindex $path 0]
    lassign [pin_xy [get_pins $from]] x0 y0
    lassign [pin_xy [get_pins $to]] x1 y1
    set length 0.0
    set cells 0
    foreach point [lrange [$path points] 0 end-1] {
        set pin [$point pin]
        if {[get_property $pin direction] eq "output"} {
            set length [expr {$length + [routed_length $pin]}]
            incr cells
        }
    }
    set register [get_cells -of_objects [get_pins $to]]
    set leaving 1e30
    foreach pin [get_pins -of_objects $register -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $leaving} { set leaving $slack }
    }
    lappend rows [list [$path slack] [format "%7s  %s  %s  %7.1f  %7.1f  %d  %7s  %.0f %.0f" [ns [$path slack]] $from $to \
        [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $length [expr {$cells - 1}] [ns3 $leaving] $x1 $y1]]
}
foreach row [lsort -real -index 0 $rows] { puts $report [lindex $row 1] }
puts $report "reads followed: [llength $failing]"
close $table
close $report
