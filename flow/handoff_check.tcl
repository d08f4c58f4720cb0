source flow/settings.tcl

set handoff $::env(HANDOFF_DIR)
set results $handoff/check
set check $::env(CHECK)
dict set timing_corners typical {typ_1p20V_25C typ_1p20V_25C}
set extraction {slow max typical nominal fast min}

proc read_kit_libraries {corner} {
    global cell_liberty_dir sram_liberty_dir sram_masters timing_corners
    lassign [dict get $timing_corners $corner] cell_view sram_view
    read_liberty $cell_liberty_dir/sg13g2_stdcell_$cell_view.lib
    foreach sram $sram_masters {
        read_liberty $sram_liberty_dir/${sram}_$sram_view.lib
    }
}

proc read_kit_lefs {} {
    global lef_dir sram_masters
    read_lef $lef_dir/sg13g2_tech.lef
    read_lef $lef_dir/sg13g2_stdcell.lef
    foreach sram $sram_masters {
        read_lef $lef_dir/$sram.lef
    }
}

# Rows of the pin map, and its ports with their directions
proc read_pin_map {} {
    global handoff top
    set file [open $handoff/${top}_pins.csv]
    set rows [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    set ports [dict create]
    foreach row $rows {
        lassign [split $row ,] port direction
        dict set ports $port $direction
    }
    list [lmap row $rows { split $row , }] $ports
}

proc without {names excluded} {
    lmap name $names {
        if {$name in $excluded} continue
        set name
    }
}

proc same_names {what found expected} {
    set missing [without $expected $found]
    set extra [without $found $expected]
    if {[llength $missing] || [llength $extra]} {
        error "$what: [llength $missing] ports missing ([lrange $missing 0 4]),\
            [llength $extra] not in the pin map ([lrange $extra 0 4])"
    }
}

# Every driver that the SPEF leaves out must drive nothing.
proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "no annotation summary in: [string range $text 0 200]"
    }
    if {$partial} {
        error "$partial drivers are partly annotated"
    }
    set loaded 0
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "unannotated driver $name is no pin of the netlist"
        }
        foreach net [get_nets -quiet -of_objects $pin] {
            if {$net eq "NULL"} continue
            if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                puts "unannotated and loaded: $name"
                incr loaded
            }
        }
    }
    if {$loaded} {
        error "$loaded loaded drivers have no parasitics"
    }
    if {$listed != $unannotated} {
        error "$unannotated unannotated drivers counted, $listed listed"
    }
    puts "annotation: $unannotated drivers without parasitics, none of them loaded"
}

# Commands of an SDC file, each with its continued lines
proc sdc_commands {path} {
    set file [open $path]
    set commands {}
    set command ""
    foreach line [split [read $file] \n] {
        append command $line \n
        if {[string index $line end] ne "\\" && [info complete $command]} {
            if {![regexp {^\s*(#|$)} $command]} {
                lappend commands $command
            }
            set command ""
        }
    }
    close $file
    return $commands
}

# PORT CONSTRAINTS
# The block and its model are timed under the mode's SDC with the port budgets replaced by zero
# delays against the clock port, so that each slack or arrival is the port's own timing. The
# reset ports' bound ignores the clock latency, which no Liberty check can carry, so both sides
# time their recovery checks instead. The model side also drops what names inner pins.
proc read_port_constraints {mode side} {
    global handoff top
    set generated {}
    set kept {}
    foreach command [sdc_commands $handoff/${top}_$mode.sdc] {
        regexp {^\s*(\S+)} $command -> name
        if {$name eq "create_generated_clock"} {
            regexp -- {-name\s+(\S+)} $command -> clock
            lappend generated $clock
        }
        if {$name in {set_input_delay set_output_delay}} continue
        if {$name eq "set_max_delay" && [string match *-ignore_clock_latency* $command]} continue
        if {$side eq "model"} {
            if {$name eq "current_design" || [string match *get_pins* $command]} continue
            # A clock is named by get_clocks or as the last word; a port may share its name.
            set last [lindex [regexp -all -inline {\S+} $command] end]
            if {$last in $generated} continue
            if {[llength $generated] && [regexp "get_clocks \\{?([join $generated |])\\}?\\\]" $command]} continue
        }
        lappend kept $command
    }
    set path [file rootname $::env(PORT_TIMING)].sdc
    set file [open $path w]
    puts -nonewline $file [join $kept ""]
    close $file
    read_sdc $path

    set sources [get_clocks -quiet -filter "is_generated == 0" *]
    if {[llength $sources] != 1} {
        error "$mode.sdc: [llength $sources] clocks on ports, where the comparison takes one"
    }
    set_input_delay 0.0 -clock $sources [all_inputs -no_clocks]
}

# One line a port, in ns: the setup and hold slack of an input, the latest and earliest arrival at
# an output after the rising clock edge, or a forwarded clock's latency. A port that reaches no
# cell is untimed.
proc write_port_timing {path} {
    set file [open $path w]
    puts $file "port\tkind\tlate\tearly"
    foreach port [all_inputs -no_clocks] {
        set figures [list [get_property $port slack_max] [get_property $port slack_min]]
        puts $file [join [list [get_full_name $port] input {*}[if_connected $port $figures]] \t]
    }
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock $pin]} {
            set kind clock
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
        } else {
            set kind output
            set late [extreme max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
            set early [extreme min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
        }
        puts $file [join [list [get_full_name $port] $kind {*}[if_connected $port [list $late $early]]] \t]
    }
    close $file
}

# A port's net carries its name, since OpenSTA gives a top-level port's pin no net.
proc if_connected {port figures} {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]]} {
        return $figures
    }
    return {none none}
}

# The larger or smaller of two arrivals, where an edge that never arrives is infinite
proc extreme {which first second} {
    set finite [lmap time [list $first $second] {
        if {![string is double -strict $time] || [string match -nocase *inf* $time]} continue
        set time
    }]
    expr {[llength $finite] ? [tcl::mathfunc::$which {*}$finite] : "none"}
}

file mkdir $results
switch $check {
    views {
        # ABSTRACT
        read_kit_lefs
        read_lef $handoff/$top.lef
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "$top.lef holds no macro $top"
        }
        if {[$master getType] ne "BLOCK"} {
            error "$top is of class [$master getType], not BLOCK"
        }
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        lassign [read_pin_map] pin_rows pin_ports
        same_names "LEF pins" [lmap mterm [$master getMTerms] { $mterm getName }] [dict keys $pin_ports]
        set shapes [dict create]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach row $pin_rows {
            lassign $row port direction use layer x0 y0 x1 y1
            set shape [list $layer {*}[lmap edge [list $x0 $y0 $x1 $y1] { expr {round($edge * $dbu)} }]]
            if {![dict exists $shapes $port] || $shape ni [dict get $shapes $port]} {
                error "LEF pin $port has no shape $layer $x0 $y0 $x1 $y1 of the pin map"
            }
        }
        foreach {supply use} {VDD POWER VSS GROUND} {
            set mterm [$master findMTerm $supply]
            if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
                error "no $use pin $supply in $top.lef"
            }
            set layers [lsort -unique [lmap shape [dict get $shapes $supply] { lindex $shape 0 }]]
            if {$layers ne $supply_pin_layer} {
                error "$supply lies on $layers, not on $supply_pin_layer alone"
            }
        }
        set blocked {}
        foreach box [$master getObstructions] {
            lappend blocked [[$box getTechLayer] getName]
        }
        set blocked [lsort -unique $blocked]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            if {$layer ni $blocked} {
                error "$top.lef has no obstruction on $layer"
            }
        }
        puts [format "lef: %s, %.2f x %.2f um, %d pins, %d supply shapes on %s, obstructions on %s" \
            [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
            [llength [$master getMTerms]] [expr {[llength [dict get $shapes VDD]] + [llength [dict get $shapes VSS]]}] \
            $supply_pin_layer [join $blocked " "]]

        # TIMING MODELS
        # The models of one mode, since OpenSTA takes cells of one name as corners of each other.
        foreach path [lsort [glob $handoff/${top}_$::env(MODE)_*.lib]] {
            read_liberty $path
            set library [file rootname [file tail $path]]
            set directions [dict create]
            foreach pin [get_lib_pins $library/$top/*] {
                dict set directions [get_name $pin] [get_property $pin direction]
            }
            # Buses are listed whole and bit by bit.
            set names [dict keys $directions]
            set indexed [lsearch -all -inline -regexp $names {\[\d+\]$}]
            set buses [lsort -unique [lmap name $indexed { regsub {\[\d+\]$} $name {} }]]
            set bits [without $names $buses]
            same_names "$library pins" $bits [without [dict keys $pin_ports] {VDD VSS}]
            foreach name $bits {
                if {[dict get $directions $name] ne [dict get $pin_ports $name]} {
                    error "$library: $name is an [dict get $directions $name], the pin map has [dict get $pin_ports $name]"
                }
            }
            puts "liberty: $library, [llength $bits] pins"
        }
    }

    netlist {
        # The kit's cell Liberty has no supply pins, so the netlist with supplies is linked to the
        # LEF views alone.
        read_kit_lefs
        read_verilog $handoff/${top}_pg.v
        link_design $top
        lassign [read_pin_map] pin_rows pin_ports
        same_names "${top}_pg.v ports" [lmap port [get_ports *] { get_full_name $port }] [dict keys $pin_ports]
        set open 0
        set instances [[ord::get_db_block] getInsts]
        foreach inst $instances {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr open
                }
            }
        }
        if {$open} {
            error "${top}_pg.v: $open supply pins unconnected"
        }
        puts "netlist: ${top}_pg.v, [llength $instances] instances, every supply pin connected"
    }

    timing - block - model {
        set corner $::env(CORNER)
        set mode $::env(MODE)
        if {$check eq "model"} {
            read_liberty $::env(MODEL)
            read_verilog $results/wrapper.v
            link_design ${top}_model
        } else {
            read_kit_libraries $corner
            read_verilog $handoff/$top.v
            link_design $top
            lassign [read_pin_map] pin_rows pin_ports
            same_names "$top.v ports" [lmap port [get_ports *] { get_full_name $port }] \
                [without [dict keys $pin_ports] {VDD VSS}]
            read_spef $handoff/${top}_[dict get $extraction $corner].spef
            check_annotation
        }
        if {$check eq "timing"} {
            read_sdc $handoff/${top}_$mode.sdc
            puts "timing: $mode at $corner, [llength [get_clocks *]] clocks"
            report_worst_slack -max -digits 3
            report_worst_slack -min -digits 3
        } else {
            read_port_constraints $mode $check
            write_port_timing $::env(PORT_TIMING)
        }
    }

    default {
        error "unknown check $check"
    }
}
