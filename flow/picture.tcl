# ----------------------------------------------------------------
# picture.tcl : layout picture of a stage
# ----------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$::env(SRAM_MACRO).lef
read_def $::env(STAGE_DEF)

# Cells, macros, blockages and pins, without the supply grid
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(STAGE_PICTURE)
