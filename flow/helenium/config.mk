include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = helenium
export DESIGN_NICKNAME = helenium

# the partition as a hardened block, and the register-file macros
export PORT_VIEW_DIR ?= $(PROJECT_DIR)/build/helenium_port
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PORT_VIEW_DIR)/helenium_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PORT_VIEW_DIR)/helenium_port.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan: partitions stacked on the east edge, the top's strip on the west
export CORE_UTILIZATION = 58
export CORE_MARGIN = 2.16
export CHANNEL_WIDTH = 10.8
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
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/helenium/port_buffers.tcl
