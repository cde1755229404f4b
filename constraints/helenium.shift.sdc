create_clock -name clk -period 10000 [get_ports clk]

# The partitions' views carry no clock mux, so their link clock pins stand for
# the clk that the mux passes inside them. Each link clock port gets a copy
# of clk, with the latency of that path as source latency below.
foreach port {0 1 2 3} {
  create_clock -name p${port}_lnk_clk -period 10000 [get_ports p${port}_lnk_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_mode is high in shift, so every clock mux passes clk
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

# The partitions' views come from func, where their link flops hang on the
# link clock pin. In shift the partition's own mux gives those flops clk,
# later than its clock pin by the latency that its views step measures at each
# corner. Each copy of clk therefore starts at the arrival at the partition's
# clock pin plus that latency.
set view [dict get {SS slow TT typical FF fast} [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS"}]]
set file [open build/helenium_port/helenium_port_$view.shift_latency]
set inside [dict create {*}[read $file]]
close $file
foreach port {0 1 2 3} {
  set pin [get_pins u_port${port}/clk]
  set_clock_latency -source -early [expr {[get_property $pin arrival_min_rise] + [dict get $inside early]}] [get_clocks p${port}_lnk_clk]
  set_clock_latency -source -late [expr {[get_property $pin arrival_max_rise] + [dict get $inside late]}] [get_clocks p${port}_lnk_clk]
}

# asynchronous resets
# the resets reach only reset synchronizers, so their release is bounded to
# one period as in functional operation, and carries no removal check
set reset_inputs [get_ports {rst_n cfg_rst_n p*_lnk_rst_n}]
set_input_delay {*}$core 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
