# taps every 28 um along a row, staggered by 14 um from row to row, so that
# no cell lies more than 14 um from a tap; pieces of rows too short for a tap
# of their own, as beside macros, are dropped
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)
