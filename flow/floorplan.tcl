source flow/settings.tcl

# LIBRARIES AND NETLIST
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}
read_liberty $cell_liberty_dir/sg13g2_stdcell_$corner.lib
foreach sram $sram_masters {
    read_liberty $sram_liberty_dir/${sram}_$corner.lib
}
read_verilog $build_dir/synth/$top.v
link_design $top
read_sdc constraints/func.sdc

# OUTLINE
# Core area is the final revision's scan-inserted standard-cell area over 0.64 plus the SRAMs,
# about 1.4 tall to 1 wide, on whole sites and rows.
set core_width 2175.84
set core_height 3046.68
lassign $core_margin core_x0 core_y0
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The kit's LEF pitches miss the cell grid; tracks on 0.48 x 0.42 line up with the sites and rails.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set centre_y [expr {$core_y0 + $core_height / 2.0}]

# MODULE GROUPS
# A group is a module's registers with the logic that feeds them, traced back to other
# registers, ports and macros. The layout tool keeps a region's rows for its own group, so a
# region sized for the registers alone would leave their logic no room.
proc is_register {inst} {
    string match {sg13g2_*df*} [[$inst getMaster] getName]
}

proc claim_group {pattern} {
    global claimed
    set block [ord::get_db_block]
    set queue {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [regexp $pattern [$inst getName]]} { lappend queue $inst }
    }
    set members {}
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set inst [lindex $queue $i]
        if {[info exists claimed([$inst getId])]} continue
        set claimed([$inst getId]) 1
        lappend members $inst
        set register [is_register $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$register && [[$iterm getMTerm] getName] ne "D"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[is_register $source] || [[$source getMaster] isBlock]} continue
                if {[string match {sg13g2_*gcp*} [[$source getMaster] getName]]} continue
                lappend queue $source
            }
        }
    }
    if {![llength $members]} {
        error "no register matches $pattern"
    }
    return $members
}

proc group_area {members} {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}

proc fence {name box members {more_boxes {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set capacity 0.0
    foreach corners [concat [list $box] $more_boxes] {
        lassign [lmap value $corners { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set capacity [expr {$capacity + ($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name [llength $members] \
        [group_area $members] $capacity [expr {100 * [group_area $members] / $capacity}]]
}

# The scan twins are larger than the plain flops, and repair adds buffers, so groups are sized
# for their scan-inserted area. The band's density is set higher than the rest, since each row it
# gives up widens all six channels of SRAM pins, where the lanes' wires crowd.
proc scan_area {members} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set plain [$db findMaster sg13g2_dfrbp_1]
    set twin [$db findMaster sg13g2_sdfrbp_1]
    set extra [expr {([$twin getWidth] - [$plain getWidth]) * [$twin getHeight] / double($dbu) / $dbu}]
    set registers 0
    foreach inst $members {
        incr registers [is_register $inst]
    }
    expr {[group_area $members] + $registers * $extra}
}
set skid_density 0.65
set band_density 0.74

set skid_groups {}
set skid_area 0.0
for {set sector 0} {$sector < 16} {incr sector} {
    set members [claim_group [format {^g_sector\\?\[%d\\?\]\.} $sector]]
    lappend skid_groups $members
    set skid_area [expr {max($skid_area, [scan_area $members])}]
}
set arbiter_groups {}
if {$revision eq "base"} {
    foreach lane {0 1} {
        lappend arbiter_groups [claim_group [format {^g_lane\\?\[%d\\?\]\.u_arbiter\.} $lane]]
    }
}
set band_group [claim_group {^(u_(merge|event_out|cfg_regs|core_regs|time_base)|u_window(?!\.u_delayed\.))\.}]
set band_area [scan_area $band_group]
puts [format "groups: skid %.0f um2 at most, band %.0f um2 in %d cells" $skid_area $band_area [llength $band_group]]

# The final revision's delayed window (u_window.u_delayed) has a region of its own: the east
# column's outer parts and as much of the band's east end as it needs, next to the prompt window
# and the event port. Grown by the window's area alone, the band would leave channels of 53 um.
# The base has no delayed window and no region.
set delayed_density 0.80
# The east column beside each lane's root strip, 450 um beyond it, is left to the lanes, as in the
# base, where the root's registers stand in that column. With the whole column given to the
# window they spread into the outer channels and reached the root round the rows of SRAMs.
set root_pocket 450.0
set delayed_group {}
set delayed_area 0.0
foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match {u_window.u_delayed.*} [$inst getName]]} {
        set delayed_group [claim_group {^u_window\.u_delayed\.}]
        set delayed_area [scan_area $delayed_group]
        puts [format "group: delayed window %.0f um2 in %d cells" $delayed_area [llength $delayed_group]]
        break
    }
}

# The root strip placed at about 40% with 121 um, so it gives two rows to each channel, whose
# mouths at the spine overflowed at global route; the band keeps its height and the event pins.
set root_height 98.28

# REGIONS OF THE CORE
# West to east: skid column, left banks, spine, right banks, east column. North to south: lane 0,
# the middle band, lane 1, mirrored about the centre line. The west column and the band are sized
# from their groups; the channels between the SRAM rows take the rest of the height.
lassign $macro_halo halo_x halo_y
set bank_width 784.48
set pin_gap 20.0
set sector_span [expr {($core_height - 2 * $pin_gap) / 16.0}]
set west_width [expr {ceil($skid_area / $skid_density / $sector_span / $site_width) * $site_width + $halo_x}]
set spine_width 260.16
set east_width [expr {$core_width - 2 * $bank_width - $west_width - $spine_width}]
set left_x [expr {$core_x0 + $west_width}]
set spine_x0 [expr {$left_x + $bank_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set right_x $spine_x1
set band_x0 [expr {$left_x - $halo_x}]
set east_x0 [expr {$right_x + $bank_width + $halo_x}]
set band_x1 $core_x1
set band_height [expr {$band_area / $band_density / ($band_x1 - $band_x0)}]
if {[llength $delayed_group]} {
    # The band's share of the window and the band's height depend on each other; a few rounds settle them.
    # Channels of 91 um and of 102 um overflowed at the spine's mouths in both lanes, so in this
    # revision the band is held denser. With the delayed window's share the channels still come
    # out below the base's 117.2 um (105.8 um with the outer rows at the edge).
    # The band showed no congestion at 86%. With the whole column at 80% the window's delay line
    # filled its vertical tracks above the band; beyond the root's pockets the window holds 80%.
    set band_density 0.90
    set column_area [expr {($core_x1 - $east_x0) * ($core_height - 2 * ($root_height + $root_pocket))}]
    set share 0.0
    for {set round 0} {$round < 8} {incr round} {
        set band_height [expr {$band_area / $band_density / ($east_x0 - $share - $band_x0)}]
        set share [expr {max(0.0, ($delayed_area / $delayed_density - $column_area) / $band_height)}]
    }
    set band_x1 [expr {floor(($east_x0 - $share) / $site_width) * $site_width}]
}
set band_height [expr {ceil($band_height / (2 * $row_height)) * 2 * $row_height}]

# ROWS OF BANKS
# Rows pair face to face across a channel (L5/L6, L7/L8, L9/L10) and stand back to back between
# pairs. The root strip between band and L5 holds the flop levels 0-4.
set back_gap 11.34
# Between the outer rows of banks and the core's edge. The base keeps five rows there. In the final
# revision's F24 the placer filled those rows with the level 10 banks' read registers, behind the
# macros' backs and up to 1,500 um from their pins (bank loop report), so there the outer rows
# stand one row from the edge, inside their keep-out, and the channels take the height.
set outer_margin [dict get {base 18.9 final 3.78} $revision]
set bank_height [dict create]
foreach sram $sram_masters level_list {{5 6 7} {8 9} {10}} {
    set master [[ord::get_db] findMaster $sram]
    foreach level $level_list {
        dict set bank_height $level [expr {[$master getHeight] / double($dbu)}]
    }
}
set fixed_depth [expr {$root_height + 2 * $back_gap + $outer_margin}]
dict for {level height} $bank_height {
    set fixed_depth [expr {$fixed_depth + $height}]
}
set channel [expr {floor(($core_height - $band_height - 2 * $fixed_depth) / 6.0 / $row_height) * $row_height}]
if {$channel < 60.0} {
    error "channels of [format %.1f $channel] um are under 60 um"
}
set band_height [expr {$core_height - 2 * ($fixed_depth + 3 * $channel)}]
puts [format "west column %.1f um, spine %.1f um, east column %.1f um, band %.1f um, channels %.1f um" \
    $west_width $spine_width $east_width $band_height $channel]

set lane_depth [expr {$band_height / 2.0 + $root_height}]
foreach level {5 6 7 8 9 10} {
    dict set row_offset $level $lane_depth
    set lane_depth [expr {$lane_depth + [dict get $bank_height $level] + ($level % 2 ? $channel : $back_gap)}]
}

# MACROS
# Pins face the channel: odd levels outward, even levels toward the centre. The key bits
# (word bits 61:26) sit at the high end of the data pins, so that end faces the spine.
proc snap {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $sram_masters [$master getName]] < 0} continue
    set name [$inst getName]
    lassign [sram_role $name] lane level side
    set height [dict get $bank_height $level]
    set offset [dict get $row_offset $level]
    set outward [expr {$lane == 0 ? "up" : "down"}]
    set inward [expr {$lane == 0 ? "down" : "up"}]
    set pins_face [expr {$level % 2 ? $outward : $inward}]
    if {$lane == 0} {
        set y [expr {$centre_y + $offset}]
    } else {
        set y [expr {$centre_y - $offset - $height}]
    }
    if {$side eq "left"} {
        set x $left_x
        set orient [expr {$pins_face eq "down" ? "R0" : "MX"}]
    } else {
        set x $right_x
        set orient [expr {$pins_face eq "down" ? "MY" : "R180"}]
    }
    place_macro -macro_name $name -orientation $orient \
        -location [list [snap $x $site_width $core_x0] [snap $y $row_height $core_y0]]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 24} {
    error "placed $placed SRAMs, expected 24"
}

# KEEP-OUTS
# Row pieces narrower than two straps of TopMetal1 would reach only one supply net.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 40.0

# CHANNEL MOUTHS
# Every bank's pins reach the spine through the mouth of its channel, and logic placed there takes
# the tracks those wires need. The placer keeps the mouths and the spine's edges beside them nearly
# clear. At 100 um and 40% about 300 gcell edges still overflowed by a track, inside the mouths and
# at their outer edge, where the cells packed behind the blockage meet the wires.
set mouth_depth 160.0
set spine_edge 40.0
set mouth_density 25
foreach level {5 7 9} {
    set near [expr {[dict get $row_offset $level] + [dict get $bank_height $level]}]
    set far [dict get $row_offset [expr {$level + 1}]]
    foreach span [list [list [expr {$centre_y + $near}] [expr {$centre_y + $far}]] \
                       [list [expr {$centre_y - $far}] [expr {$centre_y - $near}]]] {
        lassign $span y0 y1
        create_blockage -region [list [expr {$spine_x0 - $mouth_depth}] $y0 [expr {$spine_x0 + $spine_edge}] $y1] \
            -max_density $mouth_density
        create_blockage -region [list [expr {$spine_x1 - $spine_edge}] $y0 [expr {$spine_x1 + $mouth_depth}] $y1] \
            -max_density $mouth_density
    }
}

# PLACEMENT REGIONS
# Each sector's skid buffer stays in the west column beside its pins; merge, window, event port,
# registers and run control stay in the middle band. The heap lanes and arbiters follow their
# SRAMs and pins.
proc sector_top {sector} {
    global core_y1 sector_span pin_gap
    expr {$core_y1 - $sector * $sector_span - ($sector >= 8 ? 2 * $pin_gap : 0)}
}
for {set sector 0} {$sector < 16} {incr sector} {
    set top_y [sector_top $sector]
    fence skid_$sector [list $core_x0 [expr {$top_y - $sector_span}] $band_x0 $top_y] [lindex $skid_groups $sector]
}

# ARBITERS
# In the base each lane's arbiter stands in the spine, halfway along its lane's rows of banks, and
# its skid buffers' singles cross the banks on Metal5. West of the spine the skid column is the
# only way past the banks. With the arbiter where the placer put it, at the west ends of a channel
# and of the root strip, the column's vertical edges beside lane 1's level 7 banks were over their
# capacity by up to a third at global route in run M11's base, and detailed routing took a skid's
# own nets round the banks (2.3 to 2.8 mm for 0.2 to 0.5 mm, -11.3 ns). With the regions (run M12)
# the column cleared and the spine's edges beside the arbiters took the overflow instead. The
# final revision, laid out without the regions in run M11, keeps the placer's choice.
set arbiter_density 0.5
set lane 0
foreach members $arbiter_groups {
    set height [expr {ceil([scan_area $members] / $arbiter_density / $spine_width / $row_height) * $row_height}]
    set middle [expr {($band_height / 2.0 + $root_height + $core_height / 2.0 - $outer_margin) / 2.0}]
    set y0 [expr {$lane == 0 ? $centre_y + $middle - $height / 2.0 : $centre_y - $middle - $height / 2.0}]
    fence arbiter_$lane [list $spine_x0 $y0 $spine_x1 [expr {$y0 + $height}]] $members
    incr lane
}
set band_y0 [expr {$centre_y - $band_height / 2.0}]
set band_y1 [expr {$centre_y + $band_height / 2.0}]
if {[llength $delayed_group]} {
    set root_y1 [expr {$band_y1 + $root_height}]
    set root_y0 [expr {$band_y0 - $root_height}]
    fence delayed [list $band_x1 $band_y0 $core_x1 $band_y1] $delayed_group \
        [list [list $east_x0 $core_y0 $core_x1 [expr {$root_y0 - $root_pocket}]] \
              [list $east_x0 [expr {$root_y1 + $root_pocket}] $core_x1 $core_y1]]
}
fence band [list $band_x0 $band_y0 $band_x1 $band_y1] $band_group

# PINS
source flow/pins.tcl

# RESULT
write_db $build_dir/floorplan/$top.odb
write_def $build_dir/floorplan/$top.def
report_design_area
