source flow/settings.tcl
source tools/handoff.tcl

set handoff $::env(HANDOFF_DIR)
set view $::env(VIEW)
set database $build_dir/finish/$top.odb
dict set timing_corners typical {typ_1p20V_25C typ_1p20V_25C}

proc read_libraries {corners} {
    global cell_liberty_dir sram_liberty_dir sram_masters timing_corners
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $timing_corners $corner] cell_view sram_view
        read_liberty -corner $corner $cell_liberty_dir/sg13g2_stdcell_$cell_view.lib
        foreach sram $sram_masters {
            read_liberty -corner $corner $sram_liberty_dir/${sram}_$sram_view.lib
        }
    }
}

switch $view {
    layout {
        read_db $database
        write_verilog $handoff/$top.v
        write_verilog -include_pwr_gnd $handoff/${top}_pg.v
        write_abstract_lef $handoff/$top.lef

        # PIN MAP
        # One row a pin shape, in um from the die's lower left corner.
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set rows {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set edges {}
                    if {[$box xMin] <= [$die xMin]} { lappend edges west }
                    if {[$box xMax] >= [$die xMax]} { lappend edges east }
                    if {[$box yMin] <= [$die yMin]} { lappend edges south }
                    if {[$box yMax] >= [$die yMax]} { lappend edges north }
                    lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] \
                        [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] \
                        {*}[lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                            format %.3f [expr {double($edge) / $dbu}]
                        }] [expr {[llength $edges] == 1 ? $edges : "inside"}]]
                }
            }
        }
        set map [open $handoff/${top}_pins.csv w]
        puts $map "port,direction,use,layer,x_min,y_min,x_max,y_max,side"
        foreach row [lsort -dictionary -index 0 $rows] {
            puts $map [join $row ,]
        }
        close $map
    }

    parasitics {
        read_db $database
        # The extraction leaves the session without the router's patches, so nothing but the SPEF
        # is written after it. The slow and fast corners scale this file's capacitance.
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
        write_spef $handoff/${top}_nominal.spef
    }

    constraints {
        # The port budgets follow the tree at every corner, so the mode's SDC is read once with all
        # three loaded and written back with its reference pins and figures resolved.
        set mode $::env(MODE)
        read_libraries {slow typical fast}
        read_db $database
        read_spef -corner slow $handoff/${top}_max.spef
        read_spef -corner typical $handoff/${top}_nominal.spef
        read_spef -corner fast $handoff/${top}_min.spef

        # The ports' driving cells are left out. The chip's own drivers stand in for them, and
        # write_timing_model would count a driving cell into every arc from its port.
        set source [open constraints/$mode.sdc]
        set text [read $source]
        close $source
        regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
        if {[string match *set_driving_cell* $text]} {
            error "constraints/$mode.sdc sets a driving cell that is not on a line of its own"
        }
        file mkdir $handoff/work
        set without_drivers [open $handoff/work/$mode.sdc w]
        puts $without_drivers $text
        close $without_drivers

        set ::clock_tree_built 1
        read_sdc $handoff/work/$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc $handoff/${top}_$mode.sdc
    }

    model {
        # One corner a session, since with several loaded the fast model would take the slow
        # corner's clock-to-output.
        set mode $::env(MODE)
        set corner $::env(CORNER)
        read_libraries [list $corner]
        read_db $database
        read_spef $::env(SPEF)
        read_sdc $handoff/${top}_$mode.sdc
        # The top's timer takes each input of a gate on its own, also where two inputs carry one
        # signal, so the models are written that way too.
        time_gate_inputs_apart
        write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top \
            $handoff/${top}_${mode}_$corner.lib
    }

    default {
        error "unknown hand-off view $view"
    }
}
