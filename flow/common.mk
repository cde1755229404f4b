export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM = asap7

# cells: LVT first, so flops and clock buffers are LVT, with SLVT for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# floorplan
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export TAP_ROW_MIN_WIDTH = 14
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_timing.tcl
export POST_GLOBAL_PLACE_TCL ?= $(PROJECT_DIR)/flow/post_global_place.tcl
export SCAN_COLUMN_WIDTH = 2.16

# corners: setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 15

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# a scan output whose last flop also feeds logic
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# a sink over the slew limit after routing
export SLEW_REPAIR_BUFFER = BUFx6f_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1
