source flow/settings.tcl

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/place/$top.def"}]
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

lassign $signal_layers lowest highest
set signal_layer_names {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name eq $lowest || [llength $signal_layer_names]} { lappend signal_layer_names $name }
    if {$name eq $highest} break
}

proc verdict {check problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL $check: [llength $problems] problems"
        foreach problem [lrange $problems 0 9] { puts "    $problem" }
    } else {
        puts "PASS $check"
    }
}

proc microns {value} {
    global dbu
    format %.2f [expr {$value / $dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $sram_masters [$master getName]] >= 0} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL CORE_WELLTAP}} {
        lappend cells $inst
    }
}

# OUTLINE AND UTILIZATION
set problems {}
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + ([$box xMax] - [$box xMin]) / $dbu * ([$box yMax] - [$box yMin]) / $dbu}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set aspect [expr {$core_height / $core_width}]
puts [format "core %.1f x %.1f um, %.3f mm2; cells %.0f um2 over %.0f um2 free: %.1f%%; aspect %.2f" \
    $core_width $core_height [expr {$core_area / 1e6}] $cell_area [expr {$core_area - $macro_area}] \
    [expr {100 * $utilization}] $aspect]
lassign $utilization_limits least most
if {$utilization < $least || $utilization > $most} {
    lappend problems [format "utilization %.1f%% outside %.0f-%.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $least}] [expr {100 * $most}]]
}
if {$core_area > 7.0e6} {
    lappend problems [format "core area %.3f mm2 over 7 mm2" [expr {$core_area / 1e6}]]
}
if {$aspect < 1.3 || $aspect > 1.5} {
    lappend problems [format "aspect %.2f not about 1.4" $aspect]
}
verdict outline $problems

# MACROS: PLACES, ORIENTATIONS AND KEEP-OUTS
# Lane 0 lies north of the centre line, lane 1 south. Odd levels face outward, even levels inward,
# and the high data bits (key) of every bank face the spine.
set problems {}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set expected_orient [dict create \
    {left down} R0 {left up} MX {right down} MY {right up} R180]
set left_edge {}
set right_edge {}
set level_rows {}
lassign $macro_halo halo_x halo_y
if {[llength $macros] != 24} {
    lappend problems "[llength $macros] SRAMs, expected 24"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[catch {sram_role $name} role]} {
        lappend problems $role
        continue
    }
    lassign $role lane level side
    set outward [expr {$lane == 0 ? "up" : "down"}]
    set inward [expr {$lane == 0 ? "down" : "up"}]
    set pins_face [expr {$level % 2 ? $outward : $inward}]
    set orient [$inst getOrient]
    if {$orient ne [dict get $expected_orient [list $side $pins_face]]} {
        lappend problems "$name: orientation $orient, expected [dict get $expected_orient [list $side $pins_face]]"
    }
    if {($lane == 0) != ([$box yMin] > $centre_y)} {
        lappend problems "$name: on the wrong side of the centre line"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "$name: outside the core"
    }
    if {$side eq "left"} { lappend left_edge [$box xMax] } else { lappend right_edge [$box xMin] }

    # The key and kind sit on data pins 63 down to 28; pin 63 must lie nearer the spine than pin 28.
    set high_x [[[$inst findITerm {A_DOUT[63]}] getBBox] xMin]
    set low_x [[[$inst findITerm {A_DOUT[28]}] getBBox] xMin]
    if {($side eq "left") != ($high_x > $low_x)} {
        lappend problems "$name: key bits face away from the spine"
    }
    dict lappend level_rows $lane,$level [$box yMin]
}
dict for {key bottoms} $level_rows {
    if {[llength [lsort -unique $bottoms]] != 1} {
        lappend problems "lane and level $key: banks not in one row"
    }
}
if {[llength $left_edge] && [llength $right_edge]} {
    set spine [expr {([tcl::mathfunc::min {*}$right_edge] - [tcl::mathfunc::max {*}$left_edge]) / $dbu - 2 * $halo_x}]
    puts [format "spine %.1f um of logic between the halos" $spine]
    if {$spine < 60.0} {
        lappend problems [format "spine %.1f um, under 60 um" $spine]
    }
}
set reach_x [expr {round($halo_x * $dbu) - 1}]
set reach_y [expr {round($halo_y * $dbu) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y1 [expr {[$box yMax] + $reach_y}]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
            lappend problems "[$cell getName] inside the keep-out of [$inst getName]"
        }
    }
}
verdict macros $problems

# PINS
# West: sector links in sector order, 0-7 north of the centre line, and clk_core at mid-height.
# East: events at the middle band. North: AXI and the forwarded clock. South: scan, test and resets.
set problems {}
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] > $centre_y} {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    }
}
set sector_span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name: no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge inside
    }
    switch -glob -- $name {
        sl_* - clk_core { set want west }
        ev_* { set want east }
        s_axi_* - clk_cfg_out { set want north }
        scan_* - test_mode - rst_* { set want south }
        default { set want unknown }
    }
    if {$edge ne $want} {
        lappend problems "$name: on the $edge edge, expected $want"
        continue
    }
    set level [lsearch -exact $signal_layer_names $layer]
    if {$level < 0} {
        lappend problems "$name: pin on $layer"
    }
    if {$name eq "clk_core" && abs($y - $centre_y) > 20 * $dbu} {
        lappend problems "clk_core: [microns [expr {$y - $centre_y}]] um from mid-height"
    }
    if {[string match ev_* $name] && ($y < $band_y0 || $y > $band_y1)} {
        lappend problems "$name: outside the middle band"
    }
    if {[regexp {^sl_(?:valid|ready)\[(\d+)\]$} $name -> sector] || [regexp {^sl_data\[(\d+)\]$} $name -> bit]} {
        if {![info exists sector]} { set sector [expr {$bit / 60}] }
        dict lappend sector_span $sector $y
        if {($sector < 8) != ($y > $centre_y)} {
            lappend problems "$name: sector $sector on the wrong half"
        }
        unset sector
    }
}
for {set sector 1} {$sector < 16} {incr sector} {
    if {![dict exists $sector_span $sector] || ![dict exists $sector_span [expr {$sector - 1}]]} {
        lappend problems "sector $sector or its predecessor has no pins"
        continue
    }
    set above [tcl::mathfunc::min {*}[dict get $sector_span [expr {$sector - 1}]]]
    set below [tcl::mathfunc::max {*}[dict get $sector_span $sector]]
    if {$below >= $above} {
        lappend problems "sector $sector is not south of sector [expr {$sector - 1}]"
    }
}
verdict pins $problems

# SCAN CHAINS
# Repair puts buffers and delay cells on scan nets, so nets are followed through them.
set problems {}
set scan_masters [dict values $scan_flops]
set plain_masters [dict keys $scan_flops]

proc passes_through {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}
proc is_delay {inst} {
    string match {sg13g2_dlygate*} [[$inst getMaster] getName]
}
proc inverts {inst} {
    string match {sg13g2_inv_*} [[$inst getMaster] getName]
}
proc repeats {inst} {
    expr {[passes_through $inst] || [is_delay $inst] || [inverts $inst]}
}
proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}
# The net must come from the port through an even number of inverters.
proc driven_from_port {net port} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return [expr {$inversions % 2 == 0}] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![repeats $driver]} { return 0 }
        incr inversions [inverts $driver]
        set net [[signal_input $driver] getNet]
    }
    return 0
}
# The flops whose SCD a net reaches, and the ports it reaches, through repeaters.
proc scan_fanout {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            } elseif {[repeats $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    list $flops $ports
}
proc loads_tie {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_total 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $scan_masters $master] >= 0} {
        incr scan_total
        if {![driven_from_port [[$inst findITerm SCE] getNet] scan_en]} {
            lappend problems "[$inst getName]: SCE not driven from scan_en"
        }
    } elseif {[lsearch -exact $plain_masters $master] >= 0 || [string match sg13g2_df* $master]} {
        lappend problems "[$inst getName]: $master is no scan flop"
    } elseif {$master eq $clock_gate_master} {
        if {![driven_from_port [[$inst findITerm SCE] getNet] scan_en]} {
            lappend problems "[$inst getName]: clock gate test enable not driven from scan_en"
        }
    }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend problems "chain $chain: scan_in\[$chain\] not connected"
        continue
    }
    lassign [scan_fanout [$input getNet]] next ports
    set length 0
    set last NULL
    while {[llength $next] == 1} {
        set last [lindex $next 0]
        incr length
        if {$length > $scan_total} {
            lappend problems "chain $chain loops"
            break
        }
        set q [[$last findITerm Q] getNet]
        if {$q eq "NULL"} {
            set next {}
            set ports {}
            break
        }
        lassign [scan_fanout $q] next ports
    }
    if {[llength $next] > 1} {
        lappend problems "chain $chain forks after $length flops"
    } elseif {"scan_out\[$chain\]" ni $ports} {
        lappend problems "chain $chain: does not reach scan_out\[$chain\] ($length flops)"
    } elseif {[loads_tie $last]} {
        lappend problems "chain $chain ends on a synchroniser's first stage, [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "scan: $scan_total flops, $chained in [llength $lengths] chains of $shortest to $longest"
    if {$longest - $shortest > 1} {
        lappend problems "chains not balanced: $shortest to $longest flops"
    }
}
if {$chained != $scan_total} {
    lappend problems "$chained of $scan_total scan flops are in chains"
}
verdict scan $problems

# LAYERS
# Signals on Metal1 to Metal5; supply straps on Metal5 and TopMetal1 over Metal1 rails; TopMetal2 free.
set problems {}
if {$signal_layers ne {Metal1 Metal5}} {
    lappend problems "flow routes signals on $signal_layers"
}
if {[lsearch -exact $free_layers TopMetal2] < 0} {
    lappend problems "flow does not keep TopMetal2 free"
}
if {$supply_pin_layer ne "TopMetal1" || $macro_strap_layer ne "Metal5"} {
    lappend problems "flow puts straps on $macro_strap_layer and $supply_pin_layer"
}
set strap_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} { dict incr strap_layers [[$sbox getTechLayer] getName] }
        }
    }
}
set stream [open $def_file]
set text [read $stream]
close $stream
set nets_at [string first "\nNETS " $text]
if {$nets_at >= 0} {
    set routed [string range $text $nets_at [string first "\nEND NETS" $text $nets_at]]
    foreach layer [lsort -unique [regexp -all -inline -- {(?:ROUTED|NEW) (\w+)} $routed]] {
        if {$layer in {ROUTED NEW}} continue
        if {[lsearch -exact $signal_layer_names $layer] < 0} {
            lappend problems "signal wires on $layer"
        }
    }
}
foreach layer [dict keys $strap_layers] {
    if {$layer ni {Metal1 Metal5 TopMetal1} || $layer in $free_layers} {
        lappend problems "supply wires on $layer"
    }
}
foreach layer {Metal1 Metal5 TopMetal1} {
    if {![dict exists $strap_layers $layer]} {
        lappend problems "no supply wires on $layer"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                lappend problems "[$bterm getName]: supply pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict layers $problems

if {$failures} {
    puts "floorplan check: $failures of 5 checks failed"
    exit 1
}
puts "floorplan check: all 5 checks passed"
