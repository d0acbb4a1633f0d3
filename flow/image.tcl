# Pictures of a stage's DEF: the layout, and the estimated routing congestion over it
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

set resolution 0.2
if {[info exists ::env(FLOW_IMAGE_RESOLUTION)]} {
    set resolution $::env(FLOW_IMAGE_RESOLUTION)
}
# The supply mesh on M8 and M9 covers the whole block, so the picture leaves the supply nets out
save_image -resolution $resolution -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
    $::env(FLOW_IMAGE)
if {[info exists ::env(FLOW_CONGESTION_IMAGE)]} {
    save_image -resolution 0.2 -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} $::env(FLOW_CONGESTION_IMAGE)
}
