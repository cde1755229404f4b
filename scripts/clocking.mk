# clock plan and regional gate enables from each level's sign-off layout and
# parasitics
CLOCKING_INPUTS ?= $(SHIP_RUNS)
CLOCKING_THREADS ?= 4

.PHONY: trunk-plan trunk-plan-bad gate-enables gate-enables-bad
trunk-plan:
	TRUNK_INPUTS=$(CLOCKING_INPUTS) TRUNK_OUT=$(BUILD)/trunk_plan THREADS=$(CLOCKING_THREADS) scripts/trunk_plan.sh

gate-enables:
	GATE_INPUTS=$(CLOCKING_INPUTS) GATE_OUT=$(BUILD)/gate_enables THREADS=$(CLOCKING_THREADS) scripts/gate_enables.sh

# each script on inputs that it must fail
trunk-plan-bad:
	TRUNK_INPUTS=$(CLOCKING_INPUTS) BUILD=$(BUILD) THREADS=$(CLOCKING_THREADS) tests/trunk_plan.sh

gate-enables-bad:
	GATE_INPUTS=$(CLOCKING_INPUTS) BUILD=$(BUILD) THREADS=$(CLOCKING_THREADS) tests/gate_enables.sh
