source $::env(PROJECT_DIR)/flow/helenium/scan_enable.tcl
source $::env(PROJECT_DIR)/flow/post_global_place.tcl
