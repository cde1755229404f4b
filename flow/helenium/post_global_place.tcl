source $::env(PROJECT_DIR)/flow/helenium/scan_enable.tcl
source $::env(PROJECT_DIR)/flow/post_global_place.tcl

# spare gates for later metal-only changes, where the build asks for them
if {[env_var_exists_and_non_empty SPARE_PERCENT]} {
  source $::env(PROJECT_DIR)/flow/helenium/spares.tcl
}
