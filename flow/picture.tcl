# Picture of the placed design

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/detail_place.def

save_image -width 1500 $::env(REPORTS_DIR)/detail_place.png
