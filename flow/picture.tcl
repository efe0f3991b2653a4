# Picture of a stage's DEF, by default the placed design

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
set stage detail_place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def $::env(RESULTS_DIR)/$stage.def

save_image -width 1500 $::env(REPORTS_DIR)/$stage.png
