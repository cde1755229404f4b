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
