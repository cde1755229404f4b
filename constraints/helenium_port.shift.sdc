create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_mode is high in shift, so the link clock mux passes clk and clk is the only clock
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high in shift and holds the regional gate open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: every port
set core [at_mean_arrival clk]
set shift_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_mode scan_en rst_n lnk_rst_n}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$core -max 2000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# asynchronous resets
# the resets reach only reset synchronizers, so their release is bounded to
# one period as in functional operation, and carries no removal check
set reset_inputs [get_ports {rst_n lnk_rst_n}]
set_input_delay {*}$core 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
