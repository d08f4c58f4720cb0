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
