SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci-flow

BUILD ?= build
THREADS ?= 6

PORT_DIR := $(BUILD)/helenium_port
TOP_DIR := $(BUILD)/helenium

# The layouts that ship are the partition and the top. Their sign-off runs
# are linked under the level names that the own checks and the hand-off read.
SHIP_TOP_DIR := $(TOP_DIR)
SHIP_RUNS := $(BUILD)/signoff_ship

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
PORT_RTL ?= $(call design_files,designs/helenium_port.json)
TOP_RTL ?= $(call design_files,designs/helenium.json)
PORT_SDC ?= constraints/helenium_port.func.sdc
PORT_SHIFT_SDC ?= constraints/helenium_port.shift.sdc
TOP_SDC ?= constraints/helenium.func.sdc
TOP_SHIFT_SDC ?= constraints/helenium.shift.sdc
# budgets that synthesis of the top alone reads, where the file exists
TOP_SYNTH_SDC := $(wildcard constraints/helenium.synth.sdc)

FLOW_SCRIPTS := $(sort $(wildcard flow/*.tcl flow/*.mk))
PORT_FLOW := flow/helenium_port/config.mk $(wildcard flow/helenium_port/*.tcl) $(FLOW_SCRIPTS)
TOP_FLOW := flow/helenium/config.mk $(wildcard flow/helenium/*.tcl) $(FLOW_SCRIPTS)

include tools/flow.mk
include scripts/handoff.mk
include scripts/clocking.mk

# A stage runs again only when the content of its inputs or its settings
# differ from those of its last successful run.
# $(1) sum file, $(2) input files, $(3) settings, $(4) target that does the work
define stage
	@mkdir -p $(dir $(1))
	@sum=$$({ sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -d' ' -f1); \
	if [ "$$sum" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  rm -f $(1); \
	  $(MAKE) --no-print-directory $(4); \
	  echo "$$sum" > $(1); \
	fi
endef

.PHONY: synth-port floorplan-port place-port check-port equiv-port
.PHONY: synth-top floorplan-top place-top check-top ci-flow model
.PHONY: cts-port grt-port route-port finish-port views-port views-port-placed
.PHONY: cts-top grt-top route-top finish-top

# partition
synth-port:
	$(call stage,$(PORT_DIR)/synth.sum,$(PORT_RTL) $(PORT_SDC) $(SYNTH_INPUTS),$(SYNTH_SETTINGS),do-synth-port)

floorplan-port: synth-port
	$(call stage,$(PORT_DIR)/floorplan.sum,$(PORT_DIR)/synth.v $(PORT_SDC) $(PORT_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-floorplan-port)

place-port: floorplan-port
	$(call stage,$(PORT_DIR)/place.sum,$(PORT_DIR)/floorplan.def $(PORT_SDC) $(PORT_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-place-port)

check-port: place-port
	$(call stage,$(PORT_DIR)/check.sum,$(PORT_DIR)/placed.def $(PORT_SDC) $(wildcard $(PORT_SHIFT_SDC)) flow/check_placed.tcl $(LAYOUT_INPUTS),,do-check-port)

equiv-port: place-port
	$(call stage,$(PORT_DIR)/equiv.sum,$(PORT_RTL) $(PORT_DIR)/placed.v $(EQUIV_INPUTS),,do-equiv-port)

cts-port: place-port
	$(call stage,$(PORT_DIR)/cts.sum,$(PORT_DIR)/placed.def $(PORT_SDC) $(PORT_FLOW) scripts/clock_report.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-cts-port)

grt-port: cts-port
	$(call stage,$(PORT_DIR)/grt.sum,$(PORT_DIR)/cts.odb $(PORT_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-grt-port)

route-port: grt-port
	$(call stage,$(PORT_DIR)/route.sum,$(PORT_DIR)/grt.odb $(PORT_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-route-port)

finish-port: route-port
	$(call stage,$(PORT_DIR)/finish.sum,$(PORT_DIR)/routed.odb $(PORT_FLOW) scripts/clock_report.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-finish-port)

views-port: finish-port
	$(call stage,$(PORT_DIR)/views.sum,$(PORT_DIR)/final.odb $(PORT_SDC) $(PORT_SHIFT_SDC) flow/write_views.tcl flow/shift_latency.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) routed,do-views-port)

# Views of the placed partition, with estimated parasitics and ideal clocks.
# They serve only where the top is synthesized and checked early (CI), and
# share the routed views' files and sum, so either source replaces the other.
views-port-placed: place-port
	$(call stage,$(PORT_DIR)/views.sum,$(PORT_DIR)/placed.odb $(PORT_SDC) $(PORT_SHIFT_SDC) flow/write_views.tcl flow/shift_latency.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS) placed,do-views-port-placed)

PORT_VIEW_SOURCE ?= routed
PORT_VIEW_STAGE := $(if $(filter placed,$(PORT_VIEW_SOURCE)),views-port-placed,views-port)

# top, with the routed partition as a hardened block, through its own views
synth-top: $(PORT_VIEW_STAGE)
	$(call stage,$(TOP_DIR)/synth.sum,$(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) $(SYNTH_INPUTS) $(PORT_VIEWS),$(SYNTH_SETTINGS),do-synth-top)

floorplan-top: synth-top
	$(call stage,$(TOP_DIR)/floorplan.sum,$(TOP_DIR)/synth.v $(TOP_SDC) $(PORT_VIEWS) $(TOP_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-floorplan-top)

place-top: floorplan-top
	$(call stage,$(TOP_DIR)/place.sum,$(TOP_DIR)/floorplan.def $(TOP_SDC) $(PORT_VIEWS) $(TOP_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-place-top)

check-top: place-top
	$(call stage,$(TOP_DIR)/check.sum,$(TOP_DIR)/placed.def $(TOP_SDC) $(wildcard $(TOP_SHIFT_SDC)) $(PORT_VIEWS) flow/check_placed.tcl $(LAYOUT_INPUTS),,do-check-top)

cts-top: place-top
	$(call stage,$(TOP_DIR)/cts.sum,$(TOP_DIR)/placed.def $(TOP_SDC) $(PORT_VIEWS) $(TOP_FLOW) scripts/clock_report.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-cts-top)

grt-top: cts-top
	$(call stage,$(TOP_DIR)/grt.sum,$(TOP_DIR)/cts.odb $(TOP_SHIFT_SDC) $(TOP_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-grt-top)

route-top: grt-top
	$(call stage,$(TOP_DIR)/route.sum,$(TOP_DIR)/grt.odb $(TOP_FLOW) $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-route-top)

# the partition's routed GDS is merged into the top's
finish-top: route-top views-port
	$(call stage,$(TOP_DIR)/finish.sum,$(TOP_DIR)/routed.odb $(PORT_DIR)/final.gds $(TOP_FLOW) scripts/clock_report.tcl $(LAYOUT_INPUTS),$(LAYOUT_SETTINGS),do-finish-top)

# scan shift through every chain of the routed netlists, and once through a
# partition netlist with one chain cut, which must fail
.PHONY: scan-shift scan-shift-port scan-shift-top scan-shift-cut
scan-shift: scan-shift-port scan-shift-top scan-shift-cut

scan-shift-port: finish-port
	SIMULATE="$(SIMULATE)" BUILD=$(BUILD) scripts/scan_shift.sh helenium_port $(PORT_DIR)/final.v

scan-shift-top: finish-top
	SIMULATE="$(SIMULATE)" BUILD=$(BUILD) scripts/scan_shift.sh helenium $(SHIP_TOP_DIR)/final.v $(PORT_DIR)/final.v

scan-shift-cut: finish-port
	mkdir -p $(BUILD)/scan_shift
	sed -f tests/cases/scan_chain_cut.sed $(PORT_DIR)/final.v > $(BUILD)/scan_shift/cut.v
	if SCAN_NAME=cut SIMULATE="$(SIMULATE)" BUILD=$(BUILD) scripts/scan_shift.sh helenium_port $(BUILD)/scan_shift/cut.v; then \
	  echo "scan shift passed on a cut chain"; exit 1; \
	fi

# SLVT share of the logic cells at each routed level, and once on a partition
# whose cells are all SLVT, which must fail
RVT_LEF := $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef
VT_CHECK = VT_LEFS="$(VT_LEFS) $(RVT_LEF) $(MACRO_LEFS) $(PORT_DIR)/helenium_port.lef" VT_LIMIT=0.25 \
  openroad -no_init -no_splash -exit scripts/vt_share.tcl
.PHONY: check-vt
check-vt: finish-port finish-top
	VT_DEF=$(PORT_DIR)/final.def $(VT_CHECK)
	VT_DEF=$(SHIP_TOP_DIR)/final.def $(VT_CHECK)
	mkdir -p $(BUILD)/vt
	sed -f tests/cases/vt_all_slvt.sed $(PORT_DIR)/final.def > $(BUILD)/vt/all_slvt.def
	if VT_DEF=$(BUILD)/vt/all_slvt.def $(VT_CHECK); then \
	  echo "the SLVT check passed a partition of SLVT cells"; exit 1; \
	fi

# static IR drop of the hierarchy from both sign-off runs, and once on a top
# over its share and on a report without the figure, which must fail
.PHONY: ir-total
ir-total:
	python3 scripts/ir_total.py $(SHIP_RUNS)/helenium_port/report.json $(SHIP_RUNS)/helenium/report.json
	tests/ir_total.sh $(SHIP_RUNS)/helenium_port/report.json

# flat timing of the top with its four partitions read as gate netlists, in
# both modes at the slow and fast corners, from the sign-off runs' layouts and
# parasitics; FLAT_INPUTS=$(BUILD) takes the layout flow's outputs instead
FLAT_INPUTS ?= $(SHIP_RUNS)
STA ?= sta

.PHONY: flat-timing flat-timing-bad
flat-timing:
	FLAT_INPUTS=$(FLAT_INPUTS) FLAT_OUT=$(BUILD)/flat_timing STA=$(STA) scripts/flat_timing.sh

# the same check on a halved clock period, a missing and a partial SPEF and an
# unlinked partition, each of which must fail it
flat-timing-bad:
	FLAT_INPUTS=$(FLAT_INPUTS) BUILD=$(BUILD) STA=$(STA) tests/flat_timing.sh

# bump feed points of the top's sign-off, from the M9 straps of its floorplan
.PHONY: bump-sources
bump-sources: floorplan-top
	python3 scripts/bump_sources.py $(TOP_DIR)/floorplan.def signoff/helenium.toml

# layout pictures of each level
.PHONY: images
images: finish-port finish-top
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(VT_LEFS)" DEF_FILE=$(PORT_DIR)/final.def \
	  IMAGE_FILE=$(PORT_DIR)/final.png IMAGE_WIDTH=300 openroad -no_init -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(VT_LEFS) $(MACRO_LEFS) $(PORT_DIR)/helenium_port.lef" DEF_FILE=$(SHIP_TOP_DIR)/final.def \
	  IMAGE_FILE=$(SHIP_TOP_DIR)/final.png IMAGE_WIDTH=300 openroad -no_init -no_splash -exit scripts/layout_image.tcl

# the clock targets that sign-off does not measure, from each level's routed database
.PHONY: check-clocks
check-clocks: finish-port finish-top
	grep -q '^clock report: PASS' $(PORT_DIR)/clock_report.txt
	grep -q '^clock report: PASS' $(SHIP_TOP_DIR)/clock_report.txt

# every level from a clean checkout to GDS, the sign-off of the partition
# and of the top, one whole run at a time, and the project's own checks on those layouts; a
# failure of one does not stop the others, and the target fails at the end.
SIGNOFF_DIR := $(BUILD)/signoff
# --record writes the runs' figures into runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff ship-runs
signoff: views-port finish-top
	status=0; \
	signoff run signoff/helenium_port.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/helenium_port || status=1; \
	signoff run signoff/helenium.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/helenium || status=1; \
	$(MAKE) --no-print-directory ship-runs || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top || status=1; \
	$(MAKE) --no-print-directory check-top check-top-test || status=1; \
	$(MAKE) --no-print-directory check-origins || status=1; \
	$(MAKE) --no-print-directory check-vt || status=1; \
	$(MAKE) --no-print-directory ir-total || status=1; \
	$(MAKE) --no-print-directory -j 3 -k --output-sync=target flat-timing trunk-plan gate-enables || status=1; \
	$(MAKE) --no-print-directory check-clock-resets || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

ship-runs:
	mkdir -p $(SHIP_RUNS)
	ln -sfn ../signoff/helenium_port $(SHIP_RUNS)/helenium_port
	ln -sfn ../signoff/helenium $(SHIP_RUNS)/helenium

# no reset reaches the data input of a register that makes a clock or a
# gate enable, except through a register on that clock, in the synthesized
# netlists of both levels
.PHONY: check-clock-resets
check-clock-resets: synth-port synth-top
	CLOCK_RESET_PORT_NETLIST=$(PORT_DIR)/synth.v CLOCK_RESET_TOP_NETLIST=$(TOP_DIR)/synth.v \
	  $(STA) -no_init -no_splash -exit scripts/clock_reset_paths.tcl

# no control output unknown after reset, in four-state simulation
.PHONY: xcheck
xcheck:
	SIMULATE="$(SIMULATE)" BUILD=$(BUILD) XCHECK_DESIGN=designs/helenium.json scripts/xcheck.sh

ci-flow: synth-port place-port check-port equiv-port

model:
	$(MAKE) -C model

# continuous integration: make ci, about 10 minutes. The sign-off runs of
# both levels and the layout go side by side, each with its output kept
# together, and the top is synthesized against the placed partition's views,
# so that no partition is routed. The partition is placed before the
# layout's parts run side by side, because the stock flow's steps must not
# run in parallel.
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-layout ci-signoff ci-signoff-port ci-signoff-top ci-early check-floorplan

ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target THREADS=4 ci-signoff-port ci-signoff-top ci-layout

ci-layout:
	$(MAKE) --no-print-directory -j 1 PORT_VIEW_SOURCE=placed place-port
	$(MAKE) --no-print-directory -j 3 --output-sync=target PORT_VIEW_SOURCE=placed ci-flow ci-early check-floorplan check-clock-resets xcheck

# design, bench, coverage and mutants of every level
ci-signoff: ci-signoff-port ci-signoff-top

ci-signoff-port:
	signoff run signoff/helenium_port.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/helenium_port

ci-signoff-top:
	signoff run signoff/helenium.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/helenium

# constraints against the placed partition and the synthesized top
ci-early: place-port synth-top
	signoff run signoff/helenium_port.toml --early $(PORT_DIR)/placed.def --out $(CI_DIR)/helenium_port.early
	signoff run signoff/helenium.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/helenium.early

# floorplan and scan targets of the placed partition, and the check's own bad inputs
.PHONY: check-floorplan-top
check-floorplan-top: place-top check-floorplan-top-test
	FLOORPLAN_LEFS=$(PORT_DIR)/helenium_port.lef FLOORPLAN_DEF=$(TOP_DIR)/placed.def \
	  FLOORPLAN_CONFIG=flow/helenium/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The channel rule beside a band of macros and the symmetry rule of the
# placed-design check, on the placed top moved by script to a floorplan with
# the data buffer's band between u_port1 and u_port2 and the lower
# partitions mirrored. That floorplan must pass the channel rule and a band
# macro one row higher must fail it; the turned partitions must pass with the
# partition's abstract and fail without its symmetry.
TOP_BAND_DEF := $(BUILD)/constraints/floorplan_test/helenium_band.def
.PHONY: check-floorplan-top-test
check-floorplan-top-test: place-top
	mkdir -p $(dir $(TOP_BAND_DEF))
	awk -f tests/cases/floorplan_stacked_band.awk $(TOP_DIR)/placed.def > $(TOP_BAND_DEF)
	tests/check_floorplan.sh $(TOP_BAND_DEF) flow/helenium/config.mk $(PORT_DIR)/helenium_port.lef
	PLACER=$(LAYOUT_TOOL) THREADS=$(THREADS) BUILD=$(BUILD) LIB_FILES="$(VT_LIBS) $(MACRO_LIBS) $(PORT_DIR)/helenium_port_slow.lib" \
	  tests/check_placed.sh $(TOP_BAND_DEF) $(PORT_DIR)/helenium_port.lef $(TOP_SDC)

# The placed-design check on the top with the write response outputs left
# without their delays, which must fail on them and still take axi_clk,
# a forwarded clock, as constrained.
CHECK_TOP_TEST := $(BUILD)/check_placed_test
.PHONY: check-top-test
check-top-test: place-top
	mkdir -p $(CHECK_TOP_TEST)
	sed -f tests/cases/placed_axi_output_free.sed $(TOP_SDC) > $(CHECK_TOP_TEST)/axi_output_free.sdc
	! cmp -s $(TOP_SDC) $(CHECK_TOP_TEST)/axi_output_free.sdc
	if ODB_FILE=$(TOP_DIR)/placed.odb SDC_FILE=$(CHECK_TOP_TEST)/axi_output_free.sdc REPORT_DIR=$(CHECK_TOP_TEST) \
	  LIB_FILES="$(VT_LIBS) $(MACRO_LIBS) $(PORT_DIR)/helenium_port_slow.lib" \
	  $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/check_placed.tcl > $(CHECK_TOP_TEST)/axi_output_free.log 2>&1; then \
	  echo "the placed-design check passed an output without a delay"; exit 1; \
	fi
	grep "^FAIL unconstrained endpoint axi_b" $(CHECK_TOP_TEST)/axi_output_free.log
	grep "^forwarded clock axi_clk" $(CHECK_TOP_TEST)/axi_output_free.log

# Every hard block of the placed and routed tops stands where the
# floorplan script set it, and a placed top with u_port0 moved onto the
# next M4 track must fail.
TOP_ORIGINS = $(TOP_RESULTS)/macro_origins.txt
.PHONY: check-origins
check-origins: finish-top
	python3 scripts/check_origins.py $(TOP_ORIGINS) $(TOP_DIR)/placed.def $(TOP_DIR)/final.def
	mkdir -p $(BUILD)/origins_test
	awk -f tests/cases/origins_port0_moved.awk $(TOP_DIR)/placed.def > $(BUILD)/origins_test/port0_moved.def
	if python3 scripts/check_origins.py $(TOP_ORIGINS) $(BUILD)/origins_test/port0_moved.def > $(BUILD)/origins_test/port0_moved.log; then \
	  echo "the origin check passed u_port0 off its origin"; exit 1; \
	fi
	grep "^MISS .* u_port0 at" $(BUILD)/origins_test/port0_moved.log

check-floorplan: place-port
	FLOORPLAN_DEF=$(PORT_DIR)/placed.def FLOORPLAN_CONFIG=flow/helenium_port/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	tests/check_floorplan.sh $(PORT_DIR)/placed.def flow/helenium_port/config.mk
