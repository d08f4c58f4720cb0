source flow/settings.tcl

# CORNER
# Each session loads one corner, as sign-off does.
set corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C 1.12}
    typical {typ_1p20V_25C typ_1p20V_25C 1.0}
    fast    {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![dict exists $corner_views $corner_name]} {
    error "CORNER is $corner_name, not one of [dict keys $corner_views]"
}
lassign [dict get $corner_views $corner_name] cell_view sram_view capacitance_scale

read_liberty $cell_liberty_dir/sg13g2_stdcell_$cell_view.lib
foreach sram $sram_masters {
    read_liberty $sram_liberty_dir/${sram}_$sram_view.lib
}
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/finish/$top.odb"}]

set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build_dir/forwarded_clock"}]
file mkdir $reports

# PARASITICS
# The corner's RC goes in through the SPEF's capacitance unit (max RC 1.12 pF at slow, min RC
# 0.88 pF at fast), as in sign-off's own SPEF files.
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} else {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set spef $reports/$corner_name.spef
    write_spef $spef
    exec sed -i -e "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $capacitance_scale PF/" $spef
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# FORWARDED PIN
set port [get_ports clk_cfg_out]
set gate u_cfg_clock_gate.u_cell
if {$gate ni [lmap cell [get_fanin -to $port -flat -only_cells] { get_full_name $cell }]} {
    error "no path from $gate to clk_cfg_out"
}
set pin_early [get_property $port arrival_min_rise]
set pin_late [get_property $port arrival_max_rise]
if {![string is double -strict $pin_early] || ![string is double -strict $pin_late] || $pin_late <= 0.0} {
    error "clk_cfg_out has no rising clock arrival ($pin_early, $pin_late)"
}
set pin_arrival [expr {($pin_early + $pin_late) / 2.0}]

# CFG REGISTERS
# Each register's latency is taken midway between early and late, as the port budgets take it.
set arrivals {}
foreach clock_pin [all_registers -rise_clock clk_cfg -edge_triggered -clock_pins] {
    if {[get_property [$clock_pin instance] is_macro]} continue
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "[get_full_name $clock_pin] has no rising arrival of clk_cfg"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
}
if {![llength $arrivals]} {
    error "clk_cfg reaches no register"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]

# REPORT
set lines [list \
    [format "corner           %s (%s, C_UNIT %s, %s)" $corner_name $cell_view $capacitance_scale $spef] \
    [format "clk_cfg_out pin  %.3f ns (early %.3f, late %.3f)" $pin_arrival $pin_early $pin_late] \
    [format "cfg registers    %d, mean %.3f ns (min %.3f, max %.3f)" [llength $arrivals] $mean $first $last] \
    [format "pin less mean    %.3f ns" [expr {$pin_arrival - $mean}]] \
    [format "pin less min     %.3f ns" [expr {$pin_arrival - $first}]] \
    [format "pin less max     %.3f ns" [expr {$pin_arrival - $last}]]]
set file [open $reports/$corner_name.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
