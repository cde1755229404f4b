include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = helenium_port
export DESIGN_NICKNAME = helenium_port

# floorplan: near-square core at 58% of the cell area after the scan swap
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/helenium_port/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/helenium_port/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/helenium_port/pins.tcl

# routing layers, with the grid up to M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.66

# scan: the core tree on chain 0, the link tree on chain 1
export SCAN_CHAINS = clk 0 u_link_clock_mux.u_mux 1
export SCAN_CHAIN_LIST = $(PROJECT_DIR)/build/helenium_port/scan_chains.txt

# clock tree: the regional gate stands at the clock pin, the partition's tap
export GATE_CLOCK_PIN = clk
