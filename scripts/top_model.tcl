suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# every clock with its tree, port budgets from the mean leaf arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The home die adds its own source latency, so the model starts at the pins.
# Generated clocks keep the latency that they take from clk.
set_clock_latency -source 0 [get_clocks {clk p*_lnk_clk}]
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_NAME) $::env(VIEW_LIB)
