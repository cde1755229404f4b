create_clock -name clk -period 1000 [get_ports clk]
create_clock -name lnk_clk -period 1000 [get_ports lnk_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_mode is low in functional operation, so the link clock mux passes lnk_clk
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: inputs from registers at the partition edge
set core [at_mean_arrival clk]
set edge_inputs [get_ports -filter "direction == input" {gate_en snp_* ack_hold dat_gnt rty_*}]
set_input_delay {*}$core -max 300 $edge_inputs
set_input_delay {*}$core -min 0 $edge_inputs

# clk: static settings from the core-domain copies of the configuration registers
set setting_inputs [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$core -max 600 $setting_inputs
set_input_delay {*}$core -min 0 $setting_inputs

# clk: scan enable and the core chain
set scan_inputs [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$core -max 600 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0]}]
set_output_delay {*}$core -max 600 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# clk: ack outputs to the scoreboard read port
# ack_entry and ack_valid reach the register file's address and enable pins
# with little wire, so the partition covers the 55 ps derated macro hold
set read_port_outputs [get_ports {ack_entry* ack_valid}]
set_output_delay {*}$core -max 240 $read_port_outputs
set_output_delay {*}$core -min -55 $read_port_outputs
set ack_outputs [get_ports {ack_gen* ack_cores* ack_owner* ack_state* ack_data}]
set_output_delay {*}$core -max 240 $ack_outputs
set_output_delay {*}$core -min 0 $ack_outputs

# clk: outputs to the middle of the strip
set strip_outputs [get_ports -filter "direction == output" {snp_ready ack_lnk_rst dat_* rty_*}]
set_output_delay {*}$core -max 500 $strip_outputs
set_output_delay {*}$core -min 0 $strip_outputs

# lnk_clk: adapter ports
set link [at_mean_arrival lnk_clk]
set link_inputs [get_ports -filter "direction == input" {tx_* rx_*}]
set_input_delay {*}$link -max 350 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set link_outputs [get_ports -filter "direction == output" {tx_* rx_*}]
set_output_delay {*}$link -max 350 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# lnk_clk: the link chain
set link_scan_input [get_ports {scan_in[1]}]
set_input_delay {*}$link -max 600 $link_scan_input
set_input_delay {*}$link -min 0 $link_scan_input
set link_scan_output [get_ports {scan_out[1]}]
set_output_delay {*}$link -max 600 $link_scan_output
set_output_delay {*}$link -min 0 $link_scan_output

# asynchronous resets
# rst_n and lnk_rst_n assert at any time and reach synchronizers, whose reset
# outputs assert at once into the synchronous resets and the cut readies and
# valids. the gate's enable flop takes the core reset only through a register
# on clk, so no assertion can cut a pulse of the gated clock, and the flight is
# bounded to one period instead of being timed to an edge.
# each is launched on its own domain's clock, so that the synchronizer data
# pins they feed are constrained endpoints; the bound then replaces the check
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$link 0 [get_ports lnk_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n lnk_rst_n}]
set_false_path -hold -from [get_ports {rst_n lnk_rst_n}]

# clock crossings
# clk and lnk_clk are asynchronous. a path between them ends in a synchronizer,
# leaves a fifo word that a synchronized pointer qualifies, or carries scan_en,
# which holds still in functional operation. each is bounded to one period and
# its hold check is dropped
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks lnk_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks clk]
