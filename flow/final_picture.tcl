# ----------------------------------------------------------------
# final_picture.tcl : small picture of the routed block
# ----------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$::env(SRAM_MACRO).lef
read_def $::env(STAGE_DEF)

# Cells, macros and the clock nets, without fill, supplies or signal wires
save_image -width 480 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option [list "Misc/Instances/Names" false] \
    $::env(STAGE_PICTURE)
