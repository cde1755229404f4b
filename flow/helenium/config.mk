include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = helenium
export DESIGN_NICKNAME = helenium

# the partition as a hardened block, and the register-file macros
export PORT_VIEW_DIR ?= $(PROJECT_DIR)/build/helenium_port
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PORT_VIEW_DIR)/helenium_port.lef
REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS) $(PORT_VIEW_DIR)/helenium_port_slow.lib
export SLOW_MACRO_LIBS = $(REGISTER_FILE_LIBS) $(PORT_VIEW_DIR)/helenium_port_slow.lib
export FAST_MACRO_LIBS = $(REGISTER_FILE_LIBS) $(PORT_VIEW_DIR)/helenium_port_fast.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/helenium_port/final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan: partitions stacked against the north-east corner, the data
# buffer's macros in a row below them, and the die as wide as its height
# over width allows; the top's own cells may fill at most the utilization
# given of what the strip and the rows below the stack leave free
export CORE_UTILIZATION = 50
export DIE_ASPECT_RATIO = 2.75
export CORE_MARGIN = 2.16
export CHANNEL_WIDTH = 11.88
export PORT_BUFFER_COLUMN = 6.48
# rows of the port buffer column are 4.48 um wide beside the halo and keep their taps
export TAP_ROW_MIN_WIDTH = 4
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/helenium/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/helenium/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/helenium/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/helenium/pins.tcl

# routing layers; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
# At 0.60 and above the cells packed beside u_port1 and u_port2 and
# overflowed the global routes there, while the rows below the stack stayed
# empty; 0.56 spreads them into those rows.
export PLACE_DENSITY = 0.52
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/helenium/post_global_place.tcl
# spare gates for metal-only ECOs, one for every hundred of the top's own cells
export SPARE_PERCENT = 1

# scan: the core tree on chain 8, the divided configuration clock on chain 9
export SCAN_CHAINS = clk 8 u_clocking.u_cfg_clock_mux.u_mux 9
export SCAN_CHAIN_LIST = $(PROJECT_DIR)/build/helenium/scan_chains.txt

# global routing
# The design repair after global routing buffers thousands of nets over the
# partitions against neighbours that might switch, which no limit asks for,
# and overflows the band. Only timing is repaired on the global routes.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/helenium/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/helenium/post_global_route.tcl
# then hold in shift at FF, in a session of its own (flow/helenium/shift_hold.tcl)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/helenium.shift.sdc
export SHIFT_HOLD_MARGIN = 20
export SHIFT_HOLD_BUFFER = BUFx2_ASAP7_75t_L

# final report: M8 and M9 carry the grid and need a resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/helenium/final_report.tcl

# clock tree: a trunk of its own to the partition taps
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TREE_DELAY_STAGES = 8
