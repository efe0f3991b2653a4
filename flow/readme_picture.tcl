# Small picture of a stage's DEF for the README, without the supply nets

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    $::env(PICTURE_PNG)
