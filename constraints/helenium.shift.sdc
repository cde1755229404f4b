# The partitions' views carry no clock mux, so their link clock pins stand for
# the shift clock that the mux passes inside them. The link clock ports are
# therefore further sources of clk.
create_clock -name clk -period 10000 [get_ports {clk p0_lnk_clk p1_lnk_clk p2_lnk_clk p3_lnk_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_mode is high in shift, so every clock mux passes clk and clk is the only clock
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high in shift and holds every regional gate open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files
set_timing_derate -early -cell_check 1.10 $register_files
set_timing_derate -late -cell_check 1.10 $register_files

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports -filter "direction == output" axi_*]

source /opt/signoff/sdc.tcl

# clk: every port
set core [at_mean_arrival clk]
set shift_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk p0_lnk_clk p1_lnk_clk p2_lnk_clk p3_lnk_clk scan_mode scan_en rst_n cfg_rst_n p0_lnk_rst_n p1_lnk_rst_n p2_lnk_rst_n p3_lnk_rst_n}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$core -max 2000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# The partitions' link ports and link chains launch from their link clock
# pins, which stand for clk behind the mux, so they count from those pins as
# in func and not from the mean arrival of the core tree.
foreach port {0 1 2 3} {
  set link [list -clock clk -reference_pin [get_pins u_port${port}/lnk_clk]]
  set chain [expr {2 * $port + 1}]
  set link_inputs [get_ports -filter "direction == input" "p${port}_tx_* p${port}_rx_* scan_in\[$chain\]"]
  set_input_delay {*}$link -max 2000 $link_inputs
  set_input_delay {*}$link -min 0 $link_inputs
  set link_outputs [get_ports -filter "direction == output" "p${port}_tx_* p${port}_rx_* scan_out\[$chain\]"]
  set_output_delay {*}$link -max 2000 $link_outputs
  set_output_delay {*}$link -min 0 $link_outputs
}

# asynchronous resets
# the resets reach only reset synchronizers, so their release is bounded to
# one period as in functional operation, and carries no removal check
set reset_inputs [get_ports {rst_n cfg_rst_n p*_lnk_rst_n}]
set_input_delay {*}$core 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
