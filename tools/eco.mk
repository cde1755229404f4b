# functional ECO of the top: synthesis of the patched rtl, the ECO stage on
# the frozen top's routed database, and the routing repair after it

ECO_RESULTS = $(ECO_DIR)/results/asap7/helenium/base

.PHONY: do-synth-eco do-eco-top do-finish-eco
do-synth-eco:
	rm -rf $(ECO_DIR)/synth_stages $(ECO_DIR)/synth_reports
	mkdir -p $(ECO_DIR)/synth_stages $(ECO_DIR)/synth_reports
	THREADS=$(THREADS) \
	SYNTH_TOP=helenium \
	SYNTH_FILES="$(ECO_RTL)" \
	SYNTH_PARAMETERS="" \
	SYNTH_BLACKBOXES="helenium_port" \
	SYNTH_LIBS="$(VT_LIBS) $(MACRO_LIBS) $(PORT_DIR)/helenium_port_slow.lib" \
	SYNTH_LEFS="$(VT_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_STAGES=$(ECO_DIR)/synth_stages \
	SYNTH_REPORTS=$(ECO_DIR)/synth_reports \
	SYNTH_NETLIST=$(ECO_DIR)/synth.v \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(ECO_DIR)/synth.log

do-eco-top:
	rm -rf $(ECO_DIR)/results $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/objects $(ECO_DIR)/routed.*
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_START=$(CURDIR)/$(TOP_DIR)/routed.odb \
	  $(call orfs,helenium_eco1,$(TOP_SDC),run RUN_SCRIPT=$(CURDIR)/eco/helenium_eco1.tcl RUN_LOG_NAME_STEM=5_5_eco)
	$(call orfs,helenium_eco1,$(TOP_SDC),run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_6_route_repair)
	cp $(ECO_RESULTS)/5_route.odb $(ECO_DIR)/routed.odb

do-finish-eco:
	$(call finish,helenium_eco1,$(ECO_RESULTS),$(TOP_SDC),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))
