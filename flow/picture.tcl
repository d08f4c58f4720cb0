# LAYOUT PICTURE
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen: DEF=stage.def IMAGE=out.png openroad -no_splash -exit flow/picture.tcl
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $lef_dir/$sram.lef
}
read_def $::env(DEF)
# Supply straps and fill would hide the cells.
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} $::env(IMAGE)
