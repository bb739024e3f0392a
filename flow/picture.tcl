# ------------------------------------------------------------------------------
# picture.tcl  Layout and congestion pictures of a saved stage
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
foreach lef [list \
        $platform_dir/lef/asap7_tech_1x_201209.lef \
        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform_dir/lef/fakeram_256x64.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 480
set plain [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false}]

# A routed layout is drawn with its M2 and M3 wires only, since the upper
# layers cover the macros. Otherwise standard cells are too small to draw at
# this width, so their density is shown.
if {[info exists ::env(PICTURE_ROUTED)]} {
    save_image -width $width {*}$plain \
        -display_option {Layers/M4 false} \
        -display_option {Layers/M5 false} \
        -display_option {Layers/M6 false} \
        -display_option {Layers/M7 false} \
        -display_option {{Misc/Scale bar} true} \
        $::env(PICTURE_LAYOUT)
} else {
    save_image -width $width {*}$plain \
        -display_option {{Heat Maps/Placement Density} true} \
        $::env(PICTURE_LAYOUT)
    save_image -width $width {*}$plain \
        -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
        $::env(PICTURE_CONGESTION)
}
