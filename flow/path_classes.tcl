source flow/settings.tcl

# LIBRARIES
read_liberty $cell_liberty_dir/sg13g2_stdcell_$corner.lib
foreach sram $sram_masters {
    read_liberty $sram_liberty_dir/${sram}_$corner.lib
}

# LAYOUT
if {[info exists ::env(ODB)]} {
    set layout $::env(ODB)
    read_db $layout
} elseif {[info exists ::env(DEF)]} {
    set layout $::env(DEF)
    read_lef $lef_dir/sg13g2_tech.lef
    read_lef $lef_dir/sg13g2_stdcell.lef
    foreach sram $sram_masters {
        read_lef $lef_dir/$sram.lef
    }
    read_def $layout
} else {
    error "name the routed layout in ODB or DEF"
}

set report [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/analysis/path_classes.rpt"}]
set report_stem [file rootname $report]
file mkdir [file dirname $report]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Without SPEF the layout is extracted here with nominal rules, and the capacitance unit of the
# written SPEF is scaled by CAP_SCALE, as sign-off derives its corners (1.12 for the slow corner's
# maximum RC). The values reach the timer through the file, because a direct hand-over from the
# extractor is a tool option.
if {[info exists ::env(SPEF)]} {
    set parasitics $::env(SPEF)
} else {
    set rules [expr {[info exists ::env(RULES)] ? $::env(RULES) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"}]
    set cap_scale [expr {[info exists ::env(CAP_SCALE)] ? $::env(CAP_SCALE) : 1.12}]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $report_stem.nominal.spef

    set parasitics $report_stem.spef
    set nominal [open $report_stem.nominal.spef r]
    set scaled_copy [open $parasitics w]
    set scaled 0
    while {[gets $nominal line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $scaled_copy "*C_UNIT [expr {$value * $cap_scale}] $unit"
            fcopy $nominal $scaled_copy
            set scaled 1
            break
        }
        puts $scaled_copy $line
    }
    close $nominal
    close $scaled_copy
    if {!$scaled} {
        error "$report_stem.nominal.spef has no *C_UNIT line"
    }
}
read_spef $parasitics

# NAMES
# The database keeps the brackets of flat names escaped, as DEF writes them, or plain.
proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    return NULL
}

proc db_inst {cell} {
    set inst [find_inst [get_full_name $cell]]
    if {$inst eq "NULL"} { error "no instance [get_full_name $cell] in the layout" }
    return $inst
}

proc db_net {net} {
    set name [get_full_name $net]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [[ord::get_db_block] findNet $candidate]
        if {$found ne "NULL"} { return $found }
    }
    error "no net $name in the layout"
}

# ANNOTATION
# Only drivers without loads, such as unused Q_N and SRAM outputs, may lack parasitics. The
# drivers are looked up in the database, which finds ten thousand names far faster than the timer.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set divider [string last / $name]
    if {$divider < 0} {
        set term [[ord::get_db_block] findBTerm $name]
    } else {
        set inst [find_inst [string range $name 0 [expr {$divider - 1}]]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$divider + 1}] end]]}]
    }
    if {$term eq "NULL"} {
        error "the unannotated driver $name is not in the layout"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "$name drives a load and has no parasitics in $parasitics"
    }
}

# PLACES
proc box_centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_xy {pin} {
    if {[get_property $pin is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL"} { error "no port [get_full_name $pin] in the layout" }
        return [box_centre [$bterm getBBox]]
    }
    set iterm [[db_inst [get_cells -of_objects $pin]] findITerm [get_name $pin]]
    if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the layout" }
    box_centre [$iterm getBBox]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc net_span {net} {
    global net_spans
    set name [get_full_name $net]
    if {![info exists net_spans($name)]} {
        set terms [db_net $net]
        set xs {}
        set ys {}
        foreach term [concat [$terms getITerms] [$terms getBTerms]] {
            lassign [box_centre [$term getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set net_spans($name) [expr {[llength $xs] < 2 ? 0.0 :
            [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return $net_spans($name)
}

proc routed_length {net} {
    global routed_lengths
    set name [get_full_name $net]
    if {![info exists routed_lengths($name)]} {
        set length 0
        set wire [[db_net $net] getWire]
        if {$wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            set previous ""
            while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint] x y
                    if {$previous ne ""} {
                        lassign $previous x0 y0
                        incr length [expr {abs($x - $x0) + abs($y - $y0)}]
                    }
                    set previous [list $x $y]
                } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set previous ""
                }
            }
        }
        set routed_lengths($name) [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    return $routed_lengths($name)
}

# Largest total capacitance of a net, from the timer's net report
proc net_capacitance {net} {
    with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "no total capacitance in the report of net [get_full_name $net]"
    }
    expr {$high eq "" ? $low : $high}
}

# CLASSES
# A class is {rank type stage detail}. Stage c is the stage whose work ends at the endpoint:
# registers of index c+1 hold what stage c passes on, the address of level L is driven by the
# direction bit of stage L-2, and level L is written with the outcome of stage L (levels 9 and 10
# by the late stage 9).
set class_types {
    "SRAM address" "SRAM data and controls" "outcome flags" "node and select" "child words"
    "tokens" "root levels" "leaf capture" "heap control and output" "output ports" "other"
}

proc make_class {type stage detail} {
    global class_types
    list [lsearch -exact $class_types $type] $type $stage $detail
}

proc module_path {cell} {
    set modules [lmap part [lrange [split $cell .] 0 end-1] {
        if {![regexp {^u_\w+} $part module]} continue
        set module
    }]
    expr {[llength $modules] ? [join $modules .] : "top level"}
}

proc endpoint_class {pin} {
    if {[get_property $pin is_port]} {
        return [make_class "output ports" "" [regsub {\[\d+\]$} [get_full_name $pin] {[*]}]]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set port [get_name $pin]
    if {[regexp {u_heap\.g_level\[(\d+)\]\..*u_macro$} $cell -> level]} {
        if {[string match A_ADDR* $port]} {
            return [make_class "SRAM address" [expr {$level - 2}] "L$level"]
        }
        return [make_class "SRAM data and controls" [expr {min($level, 9)}] "L$level [regsub {\[\d+\]$} $port {}]"]
    }
    if {![regexp {u_heap\.(.+)$} $cell -> register]} {
        return [make_class "other" "" [module_path $cell]]
    }
    if {[regexp {^(stay|dir|write)_q\[(\d+)\]} $register -> name index]} {
        return [make_class "outcome flags" [expr {$index - 1}] ${name}_q]
    }
    if {[regexp {^(left|right)_q\[(\d+)\]} $register -> name index]} {
        return [make_class "child words" [expr {$index - 1}] ""]
    }
    if {[regexp {^g_node\[(\d+)\]\.node_q} $register -> index]} {
        return [make_class "node and select" [expr {$index - 1}] node_q]
    }
    if {[regexp {^g_take\[(\d+)\]\.take_q} $register -> index]} {
        return [make_class "node and select" $index take_q]
    }
    if {[regexp {^token_q\[(\d+)\]} $register -> index]} {
        return [make_class "tokens" "" "token_q\[$index\]"]
    }
    if {[regexp {^heap_q\[(\d+)\]} $register -> index]} {
        set level [expr {int(floor(log($index + 1) / log(2) + 1e-9))}]
        return [make_class "root levels" $level "L$level"]
    }
    if {[regexp {^leaf_} $register]} {
        return [make_class "leaf capture" 9 ""]
    }
    make_class "heap control and output" "" [lindex [split [regsub {\$.*$} $register {}] {[}] 0]
}

# PATH ANATOMY
# Clock-to-output and cell arcs count as cell delay, hops into an input pin or an output port as
# wire delay. A cell arc that drives a net of over 200 um of routed wire counts as long-net delay
# together with the wire after it, except for the launch's clock-to-output. Skew is the capture
# clock's early arrival less the launch clock's late arrival, with the reconvergence credit
# added, so a negative skew costs slack. The credit is read from the path report, since the timer
# has no property for it.
proc register_clock_pin {cell} {
    set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    expr {[llength $pins] == 1 ? $pins : ""}
}

# A path is kept as {endpoint {pin arrival} ...}, because a later report can free the timer's
# path objects.
proc path_points {end} {
    set points [list [get_property $end endpoint]]
    foreach point [get_property $end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
    }
    return $points
}

proc path_anatomy {path text} {
    set points [lassign $path finish]
    lassign [lindex $points 0] start
    set launch ""
    if {[get_property $start is_register_clock]} {
        set launch [lindex $points 0 1]
        set points [lrange $points 1 end]
        lassign [lindex $points 0] start
    } elseif {![get_property $start is_port]} {
        set clock_pin [register_clock_pin [get_cells -of_objects $start]]
        if {$clock_pin ne ""} { set launch [get_property $clock_pin arrival_max_rise] }
    }
    set previous [lindex $points 0 1]
    set cell [expr {$launch eq "" ? 0.0 : $previous - $launch}]
    set wire 0.0
    set long 0.0
    set long_nets 0
    set routed 0.0
    set span 0.0
    set driver $start
    foreach point [lrange $points 1 end] {
        lassign $point pin arrival
        set step [expr {$arrival - $previous}]
        if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $step}]
            if {$driver ne ""} {
                set net [get_nets -of_objects $driver]
                set net_length [routed_length $net]
                set routed [expr {$routed + $net_length}]
                set span [expr {$span + [net_span $net]}]
                if {$net_length > 200.0} {
                    incr long_nets
                    set long [expr {$long + $step + ($driver eq $start ? 0.0 : $driver_step)}]
                }
                set driver ""
            }
        } else {
            set cell [expr {$cell + $step}]
            set driver $pin
            set driver_step $step
        }
        set previous $arrival
    }
    set origin [expr {$launch eq "" ? [lindex $points 0 1] : $launch}]
    if {abs($origin + $cell + $wire - $previous) > 0.001} {
        error "the steps of the path to [get_full_name $finish] do not add up to its arrival"
    }

    set skew ""
    set capture_pin [expr {[get_property $finish is_port] ? "" : [register_clock_pin [get_cells -of_objects $finish]]}]
    if {$launch ne "" && $capture_pin ne ""} {
        if {![string match "*data required time*" $text]} {
            error "no path report for [get_full_name $finish]"
        }
        set crpr 0.0
        regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $text -> crpr
        set skew [expr {[get_property $capture_pin arrival_min_rise] - $launch + $crpr}]
    }
    list $cell $wire $skew $long $long_nets $routed $span [distance [pin_xy $start] [pin_xy $finish]] \
        [get_full_name $start]
}

# FAILING ENDPOINTS
if {![llength [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1]]} {
    error "no path of clk_core is timed"
}
set failing {}
foreach end [find_timing_paths -path_delay max -path_group clk_core -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0] {
    if {[get_property $end slack] < 0.0} { lappend failing $end }
}

set classes [dict create]
set nets [dict create]
set total_tns 0.0
set worst_slack 0.0
set listing [open $report_stem.tsv w]
puts $listing "class\tstage\tdetail\tslack_ns\tendpoint\tstartpoint"
foreach end $failing {
    set slack [get_property $end slack]
    set total_tns [expr {$total_tns + $slack}]
    set worst_slack [expr {min($worst_slack, $slack)}]
    set finish [get_property $end endpoint]
    set class [endpoint_class $finish]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 tns 0.0 worst 1e30 worst_path ""]
    }
    dict with classes $class {
        incr count
        set tns [expr {$tns + $slack}]
        if {$slack < $worst} {
            set worst $slack
            set worst_path [path_points $end]
        }
    }
    lassign $class rank type stage detail
    puts $listing [join [list $type $stage $detail [format %.4f $slack] [get_full_name $finish] \
        [get_full_name [get_property $end startpoint]]] \t]

    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            if {[get_property $pin direction] ne "input"} continue
        } elseif {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {![dict exists $nets $name]} {
            dict set nets $name [list $net $pin 0 1e30 ""]
        }
        lassign [dict get $nets $name] net driver_pin paths net_worst net_class
        if {$slack < $net_worst} {
            set net_worst $slack
            set net_class [lrange $class 1 end]
        }
        dict set nets $name [list $net $driver_pin [expr {$paths + 1}] $net_worst $net_class]
    }
}
close $listing

# REPORT
set stream [open $report w]
puts $stream "layout      $layout"
puts $stream "parasitics  $parasitics"
puts $stream "liberty     $cell_liberty_dir/sg13g2_stdcell_$corner.lib"
puts $stream "unannotated $unannotated drivers, none with a load"
puts $stream [format "clk_core setup at %s: worst %.3f ns, %d failing endpoints, TNS %.3f ns" \
    $corner $worst_slack [llength $failing] $total_tns]
puts $stream ""
puts $stream "CLASSES OF FAILING ENDPOINTS"
puts $stream "For the worst path of each class: cell and wire delay from the launch clock pin; skew with"
puts $stream "CRPR; delay of the stages that drive over 200 um of routed wire, and their number; routed"
puts $stream "wire and pin half perimeter of its nets; distance from start to end pin, all lengths in um."
puts $stream ""
set row "%-23s %5s %-16s %4s %7s %8s %11s %11s %7s %10s %6s %6s %6s"
puts $stream [format $row class stage detail ends worst TNS "cell ns (%)" "wire ns (%)" skew "long ns/n" routed hpwl length]
set ends_text {}
set paths_file $report_stem.paths
close [open $paths_file w]
foreach class [lsort -command {apply {{a b} {
        foreach index {0 2 3} {
            set x [lindex $a $index]
            set y [lindex $b $index]
            if {[string is integer -strict $x] && [string is integer -strict $y]} {
                if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
            } elseif {$x ne $y} {
                return [expr {[lindex [lsort -dictionary [list $x $y]] 0] eq $x ? -1 : 1}]
            }
        }
        return 0
    }}} [dict keys $classes]] {
    lassign $class rank type stage detail
    dict with classes $class {}
    set finish [lindex $worst_path 0]
    with_output_to_variable text [list report_checks -path_delay max -to $finish -format full_clock_expanded \
        -fields {input_pins cap slew fanout} -digits 4]
    set paths [open $paths_file a]
    puts $paths "\n$type, stage $stage $detail"
    puts -nonewline $paths $text
    close $paths

    lassign [path_anatomy $worst_path $text] cell wire skew long long_nets routed span length start
    set data [expr {$cell + $wire}]
    puts $stream [format $row $type $stage $detail $count [format %.3f $worst] [format %.3f $tns] \
        [format "%.3f (%2.0f)" $cell [expr {100.0 * $cell / $data}]] \
        [format "%.3f (%2.0f)" $wire [expr {100.0 * $wire / $data}]] \
        [if {$skew eq ""} { list - } else { format %+.3f $skew }] [format "%.3f/%d" $long $long_nets] \
        [format %.0f $routed] [format %.0f $span] [format %.0f $length]]
    lappend ends_text [format "%-23s %5s %-16s %s <- %s" $type $stage $detail [get_full_name $finish] $start]
}
puts $stream ""
puts $stream "WORST PATH OF EACH CLASS"
puts $stream [join $ends_text \n]

# NETS
# The largest loads on failing paths and the cells that drive them
puts $stream ""
puts $stream "NETS ON FAILING PATHS BY CAPACITANCE"
set loaded {}
dict for {name entry} $nets {
    lassign $entry net driver_pin paths net_worst net_class
    lappend loaded [list [net_capacitance $net] $name $driver_pin $paths $net_worst $net $net_class]
}
set row "%7s %6s %6s %6s %5s %7s  %-14s %-34s %s"
puts $stream [format $row "cap fF" fanout hpwl routed paths worst "driver cell" "class of the worst path" \
    "net (driver pin)"]
foreach entry [lrange [lsort -real -decreasing -index 0 $loaded] 0 19] {
    lassign $entry cap name driver_pin paths net_worst net net_class
    set driver_cell [if {[get_property $driver_pin is_port]} { list port } else {
        get_property [get_cells -of_objects $driver_pin] ref_name }]
    set fanout [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
    puts $stream [format $row [format %.1f [expr {$cap * 1000.0}]] $fanout [format %.0f [net_span $net]] \
        [format %.0f [routed_length $net]] $paths [format %.3f $net_worst] $driver_cell \
        [string trim [join $net_class " "]] "$name ([get_full_name $driver_pin])"]
}
close $stream
puts "wrote $report, $report_stem.tsv and $paths_file"
