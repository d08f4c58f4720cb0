source flow/settings.tcl

# LIBRARIES
read_liberty $cell_liberty_dir/sg13g2_stdcell_$corner.lib
foreach sram $sram_masters {
    read_liberty $sram_liberty_dir/${sram}_$corner.lib
}

# LAYOUT AND PARASITICS
# The routed layout is timed with the extracted parasitics that the path class report writes; a
# placed layout is timed by placement estimates, and the report says which.
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set report $::env(OUT)
set min_sinks [expr {[info exists ::env(MIN_SINKS)] ? $::env(MIN_SINKS) : 100}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE WALK
# The output of each cell other than a buffer or inverter is followed through buffers and
# inverters to the pins that use it. Clock nets are left out, since the clock tree has a report of
# its own. Logic cells have generated names, so only the registers among the pins name their unit.
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc walk {net depth} {
    upvar tree tree
    if {$depth > [dict get $tree depth]} { dict set tree depth $depth }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            dict incr tree repeaters
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk [$out getNet] [expr {$depth + 1}]
                }
            }
        } else {
            dict lappend tree sinks $iterm
        }
    }
}

proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    if {[llength $parts] <= 1} { return top }
    if {[regexp {^g_lane} [lindex $parts 0]]} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

proc worst_arrival {pin} {
    set worst 0.0
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} { set worst $value }
    }
    return $worst
}

# TREE ROOTS
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [is_repeater $master]} continue
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set tree [dict create depth 0 repeaters 0 sinks {}]
        walk $net 0
        set count [llength [dict get $tree sinks]]
        if {$count < $min_sinks} continue

        lassign [$inst getLocation] x0 y0
        set far 0.0
        set units [dict create]
        set worst_slack ""
        set worst_pin ""
        set latest 0.0
        foreach iterm [dict get $tree sinks] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
            if {$distance > $far} { set far $distance }
            if {[[[$iterm getInst] getMaster] isSequential]} {
                dict incr units "[unit_of [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
            } else {
                dict incr units logic
            }
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet [string map {\\ ""} $pin_name]]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < 1e20 && ($worst_slack eq "" || $slack < $worst_slack)} {
                set worst_slack $slack
                set worst_pin $pin_name
            }
            set arrival [worst_arrival $pin]
            if {$arrival > $latest} { set latest $arrival }
        }
        lappend rows [list $count [$inst getName] [$out getMTerm] [dict get $tree repeaters] [dict get $tree depth] \
            $far $latest $worst_slack $worst_pin $units [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
}

# REPORT
set file [open $report w]
puts $file "Cell outputs that reach $min_sinks or more pins through buffers and inverters"
puts $file "layout $::env(ODB), corner $corner, parasitics: $parasitics"
puts $file ""
puts $file [format "%-6s %-5s %-5s %-8s %-8s %-8s  %s" sinks bufs depth far_um arr_ns slack_ns register]
foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count name mterm repeaters depth far latest slack worst units x y
    set slack_text [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    puts $file [format "%-6d %-5d %-5d %-8.0f %-8.3f %-8s  %s/%s at (%.0f, %.0f)" $count $repeaters $depth $far \
        $latest $slack_text $name [$mterm getName] $x $y]
    set shares {}
    dict for {unit number} $units { lappend shares "$unit $number" }
    puts $file "       pins: [join $shares {, }]"
    if {$worst ne ""} { puts $file "       worst sink: $worst" }
}
close $file
puts "[llength $rows] trees in $report"
