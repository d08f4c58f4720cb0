# CELLS AT THE PINS OF THE DELAYED WINDOW'S REGION
# The final revision's delayed window has a region along the east edge, which takes in the event
# pins, the AXI pins on the north edge and the reset, test and scan pins on the south edge. Only
# the window's cells may stand in it, so the placer left those ports' buffers outside, the event
# port's 415 to 1,238 um from their pins, and three of them drove more than their load limit.
# The reset synchronisers stood 1,000 um from the reset pins, and the path to them, which the
# constraints bound, went through 28 buffers. Each buffer of a pin on the region's edge is moved
# to its pin, and each synchroniser flop, with the gates between its reset pin and the port
# buffers, beside them. Legalization then takes them into the region's group. A layout without
# this region, such as the base's, takes only the reset ports' buffers and the synchronisers to
# their pins: the common synchroniser also clears the release flops, whose pull took it 2 mm from
# the reset pins in the first base layout with them (commit 1e3feed), 0.11 ns past the bound.
set pin_region delayed
set pin_reach 20.0
set pin_registers {^u_(common|core|cfg)_reset_sync\.stage[12]}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($pin_reach * $dbu)}]
set boxes {}
foreach region [$block getRegions] {
    if {[$region getName] ne $pin_region} continue
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set pin_ports {}
if {![llength $boxes]} {
    set core [$block getCoreArea]
    lappend boxes [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set pin_ports {rst_core_n rst_cfg_n}
}

# The point of a box nearest to (x, y), or nothing if the box lies farther than the reach.
proc nearest_in_box {box x y reach} {
    lassign $box x0 y0 x1 y1
    set nx [expr {min(max($x, $x0), $x1)}]
    set ny [expr {min(max($y, $y0), $y1)}]
    if {abs($nx - $x) + abs($ny - $y) > $reach} { return {} }
    list $nx $ny
}

# Lower-left corner that puts a cell inside the box, as near (x, y) as it goes.
proc place_inside {inst box x y} {
    lassign $box x0 y0 x1 y1
    set master [$inst getMaster]
    set lx [expr {min(max($x - [$master getWidth] / 2, $x0), $x1 - [$master getWidth])}]
    set ly [expr {min(max($y - [$master getHeight] / 2, $y0), $y1 - [$master getHeight])}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
}

# PORT BUFFERS
set moved_buffers 0
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength $boxes]} continue
    if {[llength $pin_ports] && [lsearch -exact $pin_ports [$bterm getName]] < 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} continue
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach box $boxes {
        set point [nearest_in_box $box $px $py $reach]
        if {![llength $point]} continue
        place_inside $inst $box {*}$point
        dict set port_buffers [$inst getName] [list $box {*}$point]
        incr moved_buffers
        break
    }
}

# RESET SYNCHRONISERS
# The cone of each synchroniser's reset pin back to the port buffers: gates of one output only.
proc reset_cone {iterm port_buffers} {
    set cells {}
    set roots {}
    set pending [list [$iterm getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[dict exists $port_buffers [$inst getName]]} {
                lappend roots [$inst getName]
                continue
            }
            if {[[$inst getMaster] isSequential]} continue
            lappend cells $inst
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { lappend pending [$pin getNet] }
            }
        }
    }
    list $cells $roots
}

set moved_registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || ![regexp [join $pin_registers |] $name]} continue
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} continue
    lassign [reset_cone $reset $port_buffers] cells roots
    if {![llength $roots]} continue
    set sum_x 0
    set sum_y 0
    foreach root $roots {
        lassign [dict get $port_buffers $root] box x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $roots]}]
    set y [expr {$sum_y / [llength $roots]}]
    foreach cell [list $inst {*}$cells] {
        place_inside $cell $box $x $y
    }
    incr moved_registers
}
puts "cells at the pins: $moved_buffers port buffers, $moved_registers synchroniser registers"
