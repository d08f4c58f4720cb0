source flow/settings.tcl

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$corner.lib
}
read_db $build_dir/$stage_input/$top.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The layout times the shift paths in function mode as well, so that scan_en gets a buffer tree
# and the chains get hold repair; sign-off holds scan_en by case analysis in each mode. test_mode
# stays at 0, since freeing it times the reset ports through the synchronisers' bypass.
proc read_constraints {} {
    read_sdc constraints/func.sdc
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 $scan_enable
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $scan_enable
    # scan_en only turns between shift and capture, and the tester gives it a shift period
    # (40 ns) to settle; its hold check stays as it is.
    set_max_delay 40.0 -from $scan_enable
}
read_constraints

proc apply_routing_settings {} {
    global signal_layers clock_layers layer_adjustments
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
