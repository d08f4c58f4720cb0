lassign $argv output_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top budgie_cp

set cell_liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_liberty_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $sram_liberty_dir/${sram}_slow_1p08V_125C.lib
}
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $lef_dir/$sram.lef
}

# Plain flops only: the scan twins replace them in layout. The Q-only flops are barred because
# their twin is not the scan flop the layout swaps in.
set_dont_use {sg13g2_sdf* sg13g2_dfrbpq_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# The kit bars its scan clock gate, which is the gate the scan enable needs.
unset_dont_use sg13g2_slgcp_1

# SETTINGS
set_reset_inputs {rst_core_n rst_cfg_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $output_dir/stages
write_hints $output_dir/stages

# RESULTS
write_netlist $output_dir/$top.v
report_results > $output_dir/results.rpt
report_cell_usage -flat > $output_dir/cells.rpt
report_checks -path_count 20 > $output_dir/paths.rpt

set macros 0
set registers 0
set clock_gates 0
set total 0
set cell_area 0.0
set scan_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    if {[string match RM_IHPSG13_* $name]} {
        incr macros
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
    if {[string match *gcp* $name]} { incr clock_gates }
    if {[string match sg13g2_*df* $name]} { incr registers }

    # Area once layout has swapped each flop for its scan twin.
    if {[regexp {^sg13g2_(dfrbp_\d)$} $name -> flop]} {
        set twin [get_lib_cells sg13g2_s$flop]
        set scan_area [expr {$scan_area + [get_property $twin area] - [get_property $cell area]}]
    }
}
set summary [open $output_dir/counts.rpt w]
puts $summary "all_cells $total"
puts $summary "standard_cells [expr {$total - $macros}]"
puts $summary "logic_cells [expr {$total - $macros - $registers - $clock_gates}]"
puts $summary "registers $registers"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macros"
puts $summary "standard_cell_area_um2 [format %.1f $cell_area]"
puts $summary "scan_inserted_area_um2 [format %.1f [expr {$cell_area + $scan_area}]]"
close $summary
