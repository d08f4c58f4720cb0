# WORST PATH OF EACH HEAP STAGE
# Stage c ends at the registers of index c+1 and, from stage 3 on, at the address pins of level
# c+2, which only its direction bit reaches in the read cycle. The late stage 9 ends at the
# registers that capture level 10 at the macros' pins and at the leaf registers behind them.
proc heap_stage_report {file} {
    set ends [dict create]
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[regexp {u_heap\.(?:reach|stay|path|left|right|write)_q\[(\d+)\]} $name -> index]} {
            set stage [expr {min($index - 1, 9)}]
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_name $pin] eq "D"} { dict lappend ends $stage $pin }
            }
        } elseif {[regexp {u_heap\.leaf_\w+_q} $name]} {
            dict lappend ends 9 [get_pins $name/D]
        } elseif {[regexp {u_heap\.g_level\[(\d+)\]} $name -> level]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[string match A_ADDR* [get_name $pin]]} { dict lappend ends [expr {$level - 2}] $pin }
            }
        }
    }
    set stream [open $file w]
    puts $stream "stage  endpoints  worst_setup_slack_ns"
    foreach stage [lsort -integer [dict keys $ends]] {
        set worst 1e30
        foreach pin [dict get $ends $stage] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
        puts $stream [format "%5d  %9d  %8.3f" $stage [llength [dict get $ends $stage]] $worst]
    }
    close $stream
    foreach stage [lsort -integer [dict keys $ends]] {
        set stream [open $file a]
        puts $stream "\nHEAP STAGE $stage"
        close $stream
        report_checks -path_delay max -to [dict get $ends $stage] -fields {fanout cap slew} -digits 3 >> $file
    }
}

# CLOCK ARRIVAL AT THE SRAMS AND THE HEAP REGISTERS
# A read loop gains what its capture bank is clocked after its launch bank, so the report gives
# each level pair's worst case beside the spread over all banks and the heap's registers.
proc sram_clock_report {file} {
    set stream [open $file w]
    set sram_arrivals {}
    set level_arrivals [dict create]
    puts $stream "lane  level  side   arrival_ns  pin"
    foreach pin [get_pins -hierarchical *u_macro/A_CLK] {
        set name [get_full_name $pin]
        lassign [sram_role $name] lane level side
        set arrival [get_property $pin arrival_max_rise]
        lappend sram_arrivals $arrival
        dict lappend level_arrivals "$lane $level" $arrival
        puts $stream [format "%4d  %5d  %-5s  %10.3f  %s" $lane $level $side $arrival $name]
    }

    set register_arrivals {}
    foreach cell [all_registers -cells] {
        if {![string match *u_heap.* [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend register_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set sram_arrivals [lsort -real $sram_arrivals]
    set register_arrivals [lsort -real $register_arrivals]
    set count [llength $register_arrivals]
    puts $stream ""
    puts $stream [format "SRAM clock pins   %5d  min %.3f  max %.3f  spread %.3f" [llength $sram_arrivals] \
        [lindex $sram_arrivals 0] [lindex $sram_arrivals end] [expr {[lindex $sram_arrivals end] - [lindex $sram_arrivals 0]}]]
    puts $stream [format "heap registers    %5d  min %.3f  median %.3f  max %.3f  spread %.3f" $count \
        [lindex $register_arrivals 0] [lindex $register_arrivals [expr {$count / 2}]] [lindex $register_arrivals end] \
        [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]]
    puts $stream [format "SRAM pins against the heap registers' median: %+.3f to %+.3f ns" \
        [expr {[lindex $sram_arrivals 0] - [lindex $register_arrivals [expr {$count / 2}]]}] \
        [expr {[lindex $sram_arrivals end] - [lindex $register_arrivals [expr {$count / 2}]]}]]

    puts $stream "\nlane  levels  worst capture minus launch (ns)"
    foreach lane {0 1} {
        for {set level 5} {$level < 10} {incr level} {
            set launch [tcl::mathfunc::max {*}[dict get $level_arrivals "$lane $level"]]
            set capture [tcl::mathfunc::min {*}[dict get $level_arrivals "$lane [expr {$level + 1}]"]]
            puts $stream [format "%4d  %2d->%-2d  %+.3f" $lane $level [expr {$level + 1}] [expr {$capture - $launch}]]
        }
    }
    close $stream
}
