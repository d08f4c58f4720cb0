set stage_input scan
source flow/open.tcl

# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! is the core supply here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and vertical TopMetal1 straps, which are also the block's supply pins. TopMetal2
# stays free for the chip's own grid.
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width 6.0 -pitch 75.6 -offset 20.0 -spacing 31.8
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# SRAM GRID
# Horizontal Metal5 straps over every bank cross its full-height Metal4 supply pins and meet the
# TopMetal1 straps above. They stop at the banks' halos: run on across the spine, pdngen asks for
# Metal1-Metal5 vias there, which it draws as bars along the rails that close the spine to
# vertical wires.
# The grid's halo is kept inside the rows' keep-out, so the rails at its edge still get vias up.
define_pdn_grid -name srams -macro -cells [join $sram_masters |] -grid_over_boundary \
    -halo [lmap halo $macro_halo { expr {$halo / 2.0} }]
# One pair of straps each 25.2 um: the banks' signal wires to the spine run over the banks on this
# layer too, and at a 12.6 um pitch the straps took two thirds of its tracks there.
add_pdn_stripe -grid srams -layer $macro_strap_layer -width 2.2 -pitch 25.2 -spacing 4.1 -offset 3.0
add_pdn_connect -grid srams -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid srams -layers [list $macro_strap_layer $supply_pin_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/power/$top.odb
