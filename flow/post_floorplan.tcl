# Cells that a clock is defined on stay as they are, since buffer removal
# before timing-driven placement would take the constraint's pin away.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port]} {
      set_dont_touch [$source instance]
    }
  }
}

source $::env(PROJECT_DIR)/flow/scan_swap.tcl
