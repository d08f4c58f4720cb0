# DESIGN
set top budgie_cp
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The OpenROAD platform's LEF views of the kit, which sign-off reads too: they name the TopVia
# rules otherwise than the kit's own LEF, so a grid built on the kit's does not read back there.
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
# The standard cells' Liberty comes from the same platform, which sign-off reads: the kit's later
# release has other pin capacitances, 0.2 ns apart on the worst routed path. The SRAMs' comes from
# the kit: the platform's copy gives A_DOUT a max_capacitance of "6.4e-14", read as pF, so repair
# buffered the SRAM outputs and 1,488 of them still broke it after routing. Both copies are the
# same otherwise.
set cell_liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_liberty_dir $kit/sg13g2_sram/lib
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
# Wire estimates before routing: the platform's layer values, or the extraction rules at a scale.
set estimate_rules [dict get {base {} final 1.12} $revision]
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist}
# Setup is repaired at the slow corner and hold at both; the fast SRAM views are characterised at
# -55 C, the cells' at -40 C.
set corner slow_1p08V_125C
set timing_corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# FLOORPLAN
set site CoreSite
# Die edge to core: whole Metal2 tracks across, whole rows up.
set core_margin {10.08 11.34}
# Keep-out around each SRAM: across its ends, and above and below its rows.
set macro_halo {10.0 5.04}
set utilization_limits {0.50 0.75}

# Lane, level and bank of an SRAM from its instance path, such as
# g_lane[1].u_heap.g_level[8].g_bank[0].g_medium.u_sram.u_macro; bank 0 holds the left children.
proc sram_role {name} {
    if {![regexp {g_lane\\?\[(\d)\\?\].*g_level\\?\[(\d+)\\?\].*g_bank\\?\[(\d)\\?\]} $name -> lane level bank]} {
        error "SRAM $name does not name its lane, level and bank"
    }
    list $lane $level [expr {$bank == 0 ? "left" : "right"}]
}

# SCAN
set scan_chains 16
set scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set clock_gate_master sg13g2_slgcp_1

# POWER
set supply_pin_layer TopMetal1
set macro_strap_layer Metal5

# PLACEMENT
set place_density 0.68


# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. The tree
# may spend up to 0.5 ns of skew on slack, the spread that sign-off allows registers on port paths
# beside macros. The SRAM address loops of the heap lanes need that room.
# Hold into the SRAMs is large at the slow corner, so hold is repaired with a margin.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_max_skew 0.5
set hold_margin 0.1
# The SRAMs hang on the register tree after it is built (see cts.tcl), each through a buffer of
# its own at the pin: at the end of a long branch the clock's slew reached 0.7 ns there, which
# slowed the macro's clock-to-out by 0.2 ns.
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay 0.12

# ROUTING
# Metal2 is the most crowded layer at the cells' pins, so it gives up most of its tracks to
# global routing. Every bank's pins reach the spine along its channel on the horizontal layers,
# Metal3 and Metal5 (the only free layer over the SRAM rows), which keep nearly all of theirs:
# at 0.2 and 0.1 the channel mouths overflowed by up to 9 tracks an edge.
# The clock stays on the layers that the tree is built for (Metal4 in cts.tcl). Let down to
# Metal2, its routed latencies spread 0.3 ns wider than the tree had planned.
set signal_layers {Metal1 Metal5}
set clock_layers {Metal4 Metal5}
set free_layers {TopMetal2}
set layer_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.1 Metal5 0.0}
# Ohms per cut, as the technology LEF gives them.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
