HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_RUNS ?= $(SHIP_RUNS)
HANDOFF_THREADS ?= 4
PORT_RUN := $(HANDOFF_RUNS)/helenium_port
TOP_RUN := $(HANDOFF_RUNS)/helenium
PORT_OUT := $(HANDOFF)/helenium_port
TOP_OUT := $(HANDOFF)/helenium

# cell libraries of a kit corner, then the register files' one typical view
corner_libs = $(foreach vt,LVT SLVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) $(MACRO_LIBS)
port_view_SS := slow
port_view_TT := typical
port_view_FF := fast
port_lib = $(PORT_DIR)/helenium_port_$(port_view_$(1)).lib
mode_of = $(word 1,$(subst ., ,$(1)))
corner_of = $(word 2,$(subst ., ,$(1)))

# hand-off file, level, corner or mode, how it is made, and what from
HANDOFF_FILES = \
  helenium_port/helenium_port.gds,helenium_port,-,copied,$(PORT_DIR)/final.gds \
  helenium_port/helenium_port.v,helenium_port,-,copied,$(PORT_RUN)/layout/final.v \
  helenium_port/helenium_port.pg.v,helenium_port,-,copied,$(PORT_RUN)/layout/final.pg.v \
  helenium_port/helenium_port.lef,helenium_port,-,copied,$(PORT_DIR)/helenium_port.lef \
  $(foreach corner,SS TT FF,helenium_port/helenium_port_$(corner).lib,helenium_port,$(corner),copied,$(call port_lib,$(corner))) \
  $(foreach corner,SS TT FF,helenium_port/helenium_port_$(corner).spef,helenium_port,$(corner),copied,$(PORT_RUN)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,SS FF,helenium_port/helenium_port.$(mode).$(corner).sdc,helenium_port,$(mode)/$(corner),written,$(PORT_RUN)/layout/final.odb+$(PORT_RUN)/parasitics/$(corner).spef+constraints/helenium_port.$(mode).sdc)) \
  helenium/helenium.gds,helenium,-,copied,$(SHIP_TOP_DIR)/final.gds \
  helenium/helenium.v,helenium,-,copied,$(TOP_RUN)/layout/final.v \
  helenium/helenium.pg.v,helenium,-,copied,$(TOP_RUN)/layout/final.pg.v \
  helenium/helenium.lef,helenium,-,written,$(TOP_RUN)/layout/final.odb \
  $(foreach corner,SS TT FF,helenium/helenium_$(corner).lib,helenium,$(corner),written,$(TOP_RUN)/layout/final.odb+$(TOP_RUN)/parasitics/$(corner).spef+$(call port_lib,$(corner))+$(TOP_SDC)) \
  $(foreach corner,SS TT FF,helenium/helenium_$(corner).spef,helenium,$(corner),copied,$(TOP_RUN)/parasitics/$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,SS FF,helenium/helenium.$(mode).$(corner).sdc,helenium,$(mode)/$(corner),written,$(TOP_RUN)/layout/final.odb+$(TOP_RUN)/parasitics/$(corner).spef+$(call port_lib,$(corner))+constraints/helenium.$(mode).sdc)) \
  $(foreach corner,SS FF,helenium/helenium_axi_timing_$(corner).txt,helenium,$(corner),written,$(TOP_RUN)/layout/final.odb+$(TOP_RUN)/parasitics/$(corner).spef+$(call port_lib,$(corner))+$(TOP_SDC)+signoff/helenium.toml)

comma := ,
HANDOFF_SOURCES = $(sort $(subst +, ,$(foreach entry,$(HANDOFF_FILES),$(lastword $(subst $(comma), ,$(entry))))))
HANDOFF_WRITTEN = $(foreach entry,$(HANDOFF_FILES),$(if $(findstring $(comma)written$(comma),$(entry)),$(HANDOFF)/$(firstword $(subst $(comma), ,$(entry)))))

.PHONY: handoff check-liberty-bad check-axi-timing-bad pin-map

handoff: $(HANDOFF_SOURCES) check-liberty-bad check-axi-timing-bad $(HANDOFF_WRITTEN)
	mkdir -p $(PORT_OUT) $(TOP_OUT)
	for entry in $(HANDOFF_FILES); do \
	  IFS=, read -r file level view how sources <<< "$$entry"; \
	  if [ "$$how" = copied ]; then cp "$$sources" $(HANDOFF)/$$file; fi; \
	done
	for corner in SS TT FF; do \
	  LIBERTY_FILE=$(PORT_OUT)/helenium_port_$$corner.lib LIBERTY_CELL=helenium_port LIBERTY_CLOCKS="clk lnk_clk" \
	    sta -no_init -no_splash -exit scripts/check_liberty.tcl; \
	done
	for corner in SS TT FF; do \
	  LIBERTY_FILE=$(TOP_OUT)/helenium_$$corner.lib LIBERTY_CELL=helenium LIBERTY_CLOCKS="clk p0_lnk_clk p1_lnk_clk p2_lnk_clk p3_lnk_clk" \
	    sta -no_init -no_splash -exit scripts/check_liberty.tcl; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) helenium_port=$(PORT_RUN)/report.json helenium=$(TOP_RUN)/report.json \
	  $(HANDOFF_FILES)

# top timing models, each corner in a session of its own and from constraints
# without the driving cell, which would count into every arc. The forwarded
# clock is left out, because the model would give axi_clk arcs from itself.
$(TOP_OUT)/helenium_%.lib: $(TOP_RUN)/layout/final.odb $(TOP_RUN)/parasitics/%.spef $(TOP_SDC) \
    $(call port_lib,SS) $(call port_lib,TT) $(call port_lib,FF) scripts/top_model.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	grep -v -e set_driving_cell -e '-name axi_clk ' $(TOP_SDC) > $(HANDOFF_WORK)/helenium.model.sdc
	VIEW_LIBS="$(call corner_libs,$*) $(call port_lib,$*)" VIEW_ODB=$(TOP_RUN)/layout/final.odb \
	  VIEW_SPEF=$(TOP_RUN)/parasitics/$*.spef VIEW_SDC=$(HANDOFF_WORK)/helenium.model.sdc VIEW_NAME=helenium VIEW_LIB=$@ \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/top_model.tcl 2>&1 | tee $(HANDOFF_WORK)/helenium_$*.lib.log

$(TOP_OUT)/helenium.lef: $(TOP_RUN)/layout/final.odb scripts/top_lef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW_ODB=$< VIEW_LEF=$@ openroad -no_init -no_splash -exit scripts/top_lef.tcl 2>&1 | tee $(HANDOFF_WORK)/helenium.lef.log

# AXI4-Lite figures against the edge at the axi_clk pin, which the models
# can't carry, one corner to a session
# $(1) corner, $(2) constraints, $(3) output
define axi_timing
	VIEW_LIBS="$(call corner_libs,$(1)) $(call port_lib,$(1))" VIEW_ODB=$(TOP_RUN)/layout/final.odb \
	  VIEW_SPEF=$(TOP_RUN)/parasitics/$(1).spef VIEW_SDC=$(2) VIEW_CORNER=$(1) SIGNOFF_CONFIG=signoff/helenium.toml VIEW_OUT=$(3) \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/axi_timing.tcl
endef

$(TOP_OUT)/helenium_axi_timing_%.txt: $(TOP_RUN)/layout/final.odb $(TOP_RUN)/parasitics/%.spef $(TOP_SDC) \
    $(call port_lib,SS) $(call port_lib,FF) signoff/helenium.toml scripts/axi_timing.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call axi_timing,$*,$(TOP_SDC),$@) 2>&1 | tee $(HANDOFF_WORK)/helenium_axi_timing_$*.log

# constraints of a mode as sign-off applies them at a corner, with every port
# delay resolved against the register nearest the mean clock arrival
# $(1) level, $(2) mode.corner, $(3) further libraries
define resolved_sdc
	mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW_LIBS="$(call corner_libs,$(call corner_of,$(2))) $(3)" VIEW_ODB=$(HANDOFF_RUNS)/$(1)/layout/final.odb \
	  VIEW_SPEF=$(HANDOFF_RUNS)/$(1)/parasitics/$(call corner_of,$(2)).spef VIEW_SDC=constraints/$(1).$(call mode_of,$(2)).sdc \
	  SIGNOFF_CORNER=$(call corner_of,$(2)) VIEW_OUT=$@ \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1).$(2).sdc.log
endef

$(PORT_OUT)/helenium_port.%.sdc: $(PORT_RUN)/layout/final.odb $(PORT_RUN)/parasitics/SS.spef $(PORT_RUN)/parasitics/FF.spef \
    $(PORT_SDC) $(PORT_SHIFT_SDC) scripts/handoff_sdc.tcl
	$(call resolved_sdc,helenium_port,$*,)

$(TOP_OUT)/helenium.%.sdc: $(TOP_RUN)/layout/final.odb $(TOP_RUN)/parasitics/SS.spef $(TOP_RUN)/parasitics/FF.spef \
    $(TOP_SDC) $(TOP_SHIFT_SDC) $(call port_lib,SS) $(call port_lib,FF) \
    $(PORT_DIR)/helenium_port_slow.shift_latency $(PORT_DIR)/helenium_port_fast.shift_latency scripts/handoff_sdc.tcl
	$(call resolved_sdc,helenium,$*,$(call port_lib,$(call corner_of,$*)))

# the Liberty check on a model without its link clock and on a cut-off
# model, each of which must fail it
check-liberty-bad: $(PORT_DIR)/helenium_port_slow.lib
	mkdir -p $(HANDOFF_WORK)
	sed '/pin("lnk_clk")/,/}/{/clock : true;/d}' $< > $(HANDOFF_WORK)/no_link_clock.lib
	test "$$(grep -c 'clock : true' $(HANDOFF_WORK)/no_link_clock.lib)" = 1
	head -c 200000 $< > $(HANDOFF_WORK)/cut_off.lib
	for lib in no_link_clock cut_off; do \
	  if LIBERTY_FILE=$(HANDOFF_WORK)/$$lib.lib LIBERTY_CELL=helenium_port LIBERTY_CLOCKS="clk lnk_clk" \
	    sta -no_init -no_splash -exit scripts/check_liberty.tcl; then \
	    echo "the Liberty check passed $$lib.lib"; exit 1; \
	  fi; \
	done

# the AXI4-Lite figures from constraints without the forwarded clock, which
# must stop on the missing clock
check-axi-timing-bad: $(TOP_RUN)/layout/final.odb $(TOP_RUN)/parasitics/SS.spef $(TOP_SDC) $(call port_lib,SS) \
    signoff/helenium.toml scripts/axi_timing.tcl
	mkdir -p $(HANDOFF_WORK)
	grep -v -e '-name axi_clk ' $(TOP_SDC) > $(HANDOFF_WORK)/no_axi_clock.sdc
	test "$$(grep -c 'create_generated_clock' $(HANDOFF_WORK)/no_axi_clock.sdc)" = 1
	rm -f $(HANDOFF_WORK)/no_axi_clock.txt
	if $(call axi_timing,SS,$(HANDOFF_WORK)/no_axi_clock.sdc,$(HANDOFF_WORK)/no_axi_clock.txt) > $(HANDOFF_WORK)/no_axi_clock.log 2>&1; then \
	  echo "the AXI4-Lite timing passed without the axi_clk clock"; exit 1; \
	fi
	grep 'no generated clock is defined at the axi_clk pin' $(HANDOFF_WORK)/no_axi_clock.log
	test ! -e $(HANDOFF_WORK)/no_axi_clock.txt

# pin tables of both levels for the integration notes
pin-map: $(TOP_OUT)/helenium.lef $(PORT_DIR)/helenium_port.lef
	python3 scripts/pin_map.py $(TOP_OUT)/helenium.lef
	python3 scripts/pin_map.py $(PORT_DIR)/helenium_port.lef
