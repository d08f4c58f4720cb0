# LAYERS AND PITCHES
# Pins take every sixth Metal3 track on the west and east edges and every fourth Metal4 track on
# the north and south edges. Rows run north to south and west to east, bit 0 first.
set pin_layer {west Metal3 east Metal3 north Metal4 south Metal4}
set pin_pitch {west 2.52 east 2.52 north 1.92 south 1.92}
set track_pitch {Metal3 0.42 Metal4 0.48}
set pin_width 0.2
set pin_depth 0.72
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
set placed_pins {}

proc bus {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    if {![llength $bits]} {
        error "no port matches $pattern"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Places the row of pins between low and high (um along the edge) on the edge's pitch, centred or
# packed against the high end.
proc place_row {side names low high {align centre}} {
    global pin_layer pin_pitch track_pitch pin_width pin_depth die_x1 die_y1 placed_pins
    set layer [dict get $pin_layer $side]
    set track [dict get $track_pitch $layer]
    set step [expr {round([dict get $pin_pitch $side] / $track)}]
    set count [llength $names]
    if {$align eq "high"} {
        set start [expr {int(floor($high / $track + 1e-6)) - ($count - 1) * $step}]
    } else {
        set start [expr {round(($low + $high) / 2.0 / $track) - ($count - 1) * $step / 2}]
    }
    set end [expr {$start + ($count - 1) * $step}]
    if {$start * $track < $low - 1e-6 || $end * $track > $high + 1e-6} {
        error [format "%d pins on the %s edge need %.2f um, more than %.2f to %.2f um" \
            $count $side [expr {($end - $start) * $track}] $low $high]
    }
    set inset [expr {$pin_depth / 2.0}]
    if {$side in {west east}} {
        set names [lreverse $names]
        set size [list $pin_depth $pin_width]
    } else {
        set size [list $pin_width $pin_depth]
    }
    set index $start
    foreach name $names {
        set along [format %.2f [expr {$index * $track}]]
        switch $side {
            west { set location [list $inset $along] }
            east { set location [list [expr {$die_x1 - $inset}] $along] }
            north { set location [list $along [expr {$die_y1 - $inset}]] }
            south { set location [list $along $inset] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed_pins $name
        incr index $step
    }
}

# WEST: SECTOR LINKS AND CORE CLOCK
set sl_valid [bus sl_valid]
set sl_ready [bus sl_ready]
set sl_data [bus sl_data]
set sectors [llength $sl_valid]
set sector_bits [expr {[llength $sl_data] / $sectors}]
for {set sector 0} {$sector < $sectors} {incr sector} {
    set names [list [lindex $sl_valid $sector] [lindex $sl_ready $sector]]
    lappend names {*}[lrange $sl_data [expr {$sector * $sector_bits}] [expr {($sector + 1) * $sector_bits - 1}]]
    set top_y [sector_top $sector]
    place_row west $names [expr {$top_y - $sector_span}] $top_y
}
place_row west clk_core [expr {$centre_y - 1.0}] [expr {$centre_y + 1.0}]

# EAST: EVENT PORT
set band_margin 20.0
place_row east [concat ev_valid [bus ev_data]] [expr {$band_y0 + $band_margin}] [expr {$band_y1 - $band_margin}]

# NORTH: AXI
# The north and south rows sit over the east column, whose wires reach the band without crossing
# the spine, the lanes' only other passage. They are packed against its east end, because its west
# edge moves with the skid column, which each revision sizes from its own netlist.
set axi [bus clk_cfg_out]
foreach signal {awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready
                araddr arvalid arready rdata rresp rvalid rready} {
    lappend axi {*}[bus s_axi_$signal]
}
place_row north $axi $east_x0 [expr {$core_x1 - 20.0}] high

# SOUTH: SCAN, TEST MODE AND RESETS
set test {}
foreach scan_input [bus scan_in] scan_output [bus scan_out] {
    lappend test $scan_input $scan_output
}
lappend test scan_en test_mode rst_core_n rst_cfg_n
place_row south $test $east_x0 [expr {$core_x1 - 20.0}] high

# A port left out of the rows above would keep no place of its own.
set unplaced {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $placed_pins} {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
if {[llength $placed_pins] != [llength [lsort -unique $placed_pins]]} {
    error "a port is placed twice"
}
