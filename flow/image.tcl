set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $env(IMAGE_DEF)
# cells, macros and pins, without the power grid
save_image -resolution $env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(IMAGE_PNG)
