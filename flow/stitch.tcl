set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flops]

# FLOPS IN PLACEMENT ORDER
# Horizontal strips, walked east and west in turn; each chain takes a run of this path, so that it
# stays in one part of the die.
set strip_height [expr {40 * $dbu}]
set path {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip [expr {$y / $strip_height}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend path [list $strip $along $inst]
}
set path [lsort -integer -index 1 $path]
set path [lsort -integer -index 0 $path]
set flops [lmap step $path { lindex $step 2 }]
set flop_count [llength $flops]

# A reset synchroniser's first stage loads a tie cell; it must never drive a scan output.
proc first_sync_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc output_net {inst name} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $q connect $net
    }
    return $net
}

# CHAINS
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set end [expr {$length - 1}]
    while {$end > 0 && [first_sync_stage [lindex $members $end]]} {
        set members [lreplace $members $end-1 $end [lindex $members $end] [lindex $members $end-1]]
        incr end -1
    }
    if {[first_sync_stage [lindex $members end]]} {
        error "chain $chain can only end on a synchroniser's first stage"
    }

    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$scan_input getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_input connect $input_net
    }
    [[lindex $members 0] findITerm SCD] connect $input_net
    for {set i 1} {$i < $length} {incr i} {
        set previous [lindex $members $i-1]
        set net [output_net $previous "scan_chain_${chain}_$i"]
        [[lindex $members $i] findITerm SCD] connect $net
    }

    # The RTL ties the scan outputs low through buffers; the last flop takes over the port, and
    # the tie net goes once nothing else reads it.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_output getNet]
    if {$tied ne "NULL"} {
        $scan_output disconnect
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
    $scan_output connect [output_net [lindex $members end] "scan_out_$chain"]
    puts "scan chain $chain: $length flops"
}

# Tie cells that only fed the removed buffers go too.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        break
    }
}
