# RESET RELEASE AT ITS LOADS
# The final revision copies the core reset release for each unit. The placer leaves the copies
# together beside their shared inputs, so each copy, with the test mode multiplexer behind it, is
# moved to the centre of the cells that its net drives before repair buffers the nets from
# there. A netlist without copies, such as the base's, is left as it is.
set copied_drivers {
    {^u_core_release\.release_q}
}

# The scan chain's next flop is a load of every copy, but only in shift mode.
proc is_scan_pin {iterm} {
    expr {[lsearch -exact {SCD SCE} [[$iterm getMTerm] getName]] >= 0}
}

proc driven_cells {iterm} {
    # The copy and a single-input cell that only passes it on, such as the test mode multiplexer.
    set cells [list [$iterm getInst]]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![is_scan_pin $load]} { lappend loads $load }
        }
        if {[llength $loads] != 1} break
        set next [[lindex $loads 0] getInst]
        if {[[$next getMaster] isSequential]} break
        set outputs {}
        foreach pin [$next getITerms] {
            if {[$pin isOutputSignal]} { lappend outputs $pin }
        }
        if {[llength $outputs] != 1} break
        lappend cells $next
        set net [[lindex $outputs 0] getNet]
    }
    return [list $cells $net]
}

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set copy 0
    foreach pattern $copied_drivers {
        if {[regexp $pattern $name]} { set copy 1 }
    }
    if {!$copy || ![[$inst getMaster] isSequential]} continue
    set cells [list $inst]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [driven_cells $iterm] passed net
        if {$net eq "NULL"} continue
        lappend cells {*}[lrange $passed 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [is_scan_pin $load]} continue
            lassign [[$load getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} continue
    foreach cell $cells {
        $cell setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $cell setPlacementStatus PLACED
    }
    incr moved
}
puts "copied drivers moved to their loads: $moved"
