create_clock -name clk -period 1000 [get_ports clk]

# cfg_clk is defined on the buffer after the divider and its mux, because the
# clock tree builder stops on a generated clock at a register output
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_pins u_clocking.u_cfg_clock_buffer.u_buf/Y]

# axi_clk forwards cfg_clk to the fabric
create_generated_clock -name axi_clk -source [get_pins u_clocking.u_cfg_clock_buffer.u_buf/Y] -divide_by 1 [get_ports axi_clk]

foreach port {0 1 2 3} {
  create_clock -name p${port}_lnk_clk -period 1000 [get_ports p${port}_lnk_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_mode is low in functional operation, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]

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

# clk: request and response ports
set core [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" {req_* rsp_*}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set west_outputs [get_ports -filter "direction == output" {req_* rsp_*}]
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# clk: the core chains, the top's own and each partition's first
set scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -max 400 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

# clk: scan enable
# scan_en comes from the test controller beside the port and holds low in
# functional operation. It gets 100 ps, so that its one-period bound into the
# partitions' link flops covers the trunk across the top and the partition's
# own tree.
set_input_delay {*}$core -max 100 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -max 400 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# cfg_clk: axi4-lite
set fabric [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$fabric -max 1000 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_output_delay {*}$fabric -max 1000 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# pN_lnk_clk: adapter ports and the partition's link chain
foreach port {0 1 2 3} {
  set link [at_mean_arrival p${port}_lnk_clk]
  set link_inputs [get_ports -filter "direction == input" "p${port}_tx_* p${port}_rx_*"]
  set_input_delay {*}$link -max 350 $link_inputs
  set_input_delay {*}$link -min 0 $link_inputs
  set link_outputs [get_ports -filter "direction == output" "p${port}_tx_* p${port}_rx_*"]
  set_output_delay {*}$link -max 350 $link_outputs
  set_output_delay {*}$link -min 0 $link_outputs

  set chain [expr {2 * $port + 1}]
  set_input_delay {*}$link -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$link -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$link -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$link -min 0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
# rst_n, cfg_rst_n and the link resets assert at any time and reach reset
# synchronizers, whose outputs assert at once into the synchronous resets and
# the cut readies and valids. the flops that make cfg_clk and the gate enables
# take the core reset only through a register on clk, so no assertion can cut
# a clock pulse, and the flight is bounded to one period instead of being timed
# to an edge
# each is launched on the clock of the domain it resets, so that synchronizer
# data pins are constrained endpoints; the bound then replaces the check
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports cfg_rst_n]
foreach port {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival p${port}_lnk_clk] 0 [get_ports p${port}_lnk_rst_n]
}
set reset_inputs [get_ports {rst_n cfg_rst_n p*_lnk_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# scan_en inside the partitions
# scan_en also reaches the link chains' flops and holds still in functional
# operation, so its paths to the link clocks are bounded to one period
set link_clocks [get_clocks p*_lnk_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to $link_clocks
set_false_path -hold -from [get_ports scan_en] -to $link_clocks
