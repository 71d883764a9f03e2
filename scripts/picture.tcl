# Layout picture

set platform $::env(PLATFORM_DIR)

# Read the views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach view {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
              fakeram_256x128 fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$view.lef
}
read_def $::env(DEF_FILE)

# Draw cells and macros, leaving out the power grid
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
