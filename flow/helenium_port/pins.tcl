source $::env(PROJECT_DIR)/flow/pins.tcl

# West edge, facing the top. Acks go to the scoreboard macros, which stand at
# the partition's mid-height, so they sit just above the clock, with the
# reissue, settings and command pins above them. Data beats leave below, for
# the data buffer at the middle of the block.
place_edge left {{dat_*}} {clk rst_n gate_en scan_*} {{ack_*} {rty_* cfg_*} {snp_*}}

# east edge faces the link: transmit above, receive below
place_edge right {{rx_*}} {lnk_clk lnk_rst_n} {{tx_*}}

place_pins -hor_layers M4 -ver_layers M5
