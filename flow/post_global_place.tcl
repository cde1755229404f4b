source $::env(PROJECT_DIR)/flow/clock_gates.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
