BUILD := ../build/model
THREADS := 2
LIMIT := 300

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

RUNS := protocol_ports protocol_cores scoreboard

protocol_ports.model := helenium_protocol.m
protocol_ports.set :=
protocol_cores.model := helenium_protocol.m
protocol_cores.set := PORTS=1 CORES=2 LOST_SNOOPS=true
scoreboard.model := helenium_scoreboard.m
scoreboard.set :=

# each fault run breaks one rule and must end on the check named after it
FAULTS := fault_hold_from_completion fault_hold_from_error_completion \
          fault_generation_kept_at_reissue fault_owed_kept_at_error fault_line_twice \
          fault_line_decided_at_write fault_allocation_wins_bank \
          fault_intake_ignores_buffer fault_no_write_back_bypass fault_no_buffer_bypass \
          fault_write_back_skips_buffer fault_slot_kept_at_end

fault_hold_from_completion.model := helenium_protocol.m
fault_hold_from_completion.set := HOLD_FROM_LAST_SNOOP=false HOLD_TICKS=2
fault_hold_from_completion.expect := clears an owed bit of a new life

fault_hold_from_error_completion.model := helenium_protocol.m
fault_hold_from_error_completion.set := HOLD_FROM_LAST_SNOOP=false HOLD_TICKS=2 LOST_SNOOPS=true LINK_RESETS=false
fault_hold_from_error_completion.expect := clears an owed bit of a new life

fault_generation_kept_at_reissue.model := helenium_protocol.m
fault_generation_kept_at_reissue.set := REISSUE_ADVANCES=false
fault_generation_kept_at_reissue.expect := outlives its normal completion

fault_owed_kept_at_error.model := helenium_protocol.m
fault_owed_kept_at_error.set := COMPLETION_CLEARS=false
fault_owed_kept_at_error.expect := a request completes twice

fault_line_twice.model := helenium_protocol.m
fault_line_twice.set := ONE_LINE=false
fault_line_twice.expect := a request sends two lines

fault_line_decided_at_write.model := helenium_protocol.m
fault_line_decided_at_write.set := DECIDE_AT_ACK=false
fault_line_decided_at_write.expect := the line of the live request is discarded

fault_allocation_wins_bank.model := helenium_scoreboard.m
fault_allocation_wins_bank.set := ACK_PRIORITY_ALWAYS=false INTAKE_WAITS_FOR_ROOM=false
fault_allocation_wins_bank.expect := macros and buffer hold the owed masks

fault_intake_ignores_buffer.model := helenium_scoreboard.m
fault_intake_ignores_buffer.set := INTAKE_WAITS_FOR_ROOM=false ALLOCATION_GAP=2 ENTRIES=6
fault_intake_ignores_buffer.expect := allocation buffer overflow

fault_no_write_back_bypass.model := helenium_scoreboard.m
fault_no_write_back_bypass.set := WRITE_BACK_BYPASS=false
fault_no_write_back_bypass.expect := read while its word is written

fault_no_buffer_bypass.model := helenium_scoreboard.m
fault_no_buffer_bypass.set := ALLOCATION_BYPASS=false
fault_no_buffer_bypass.expect := read while its word is written

fault_write_back_skips_buffer.model := helenium_scoreboard.m
fault_write_back_skips_buffer.set := MERGE_SLOT=false
fault_write_back_skips_buffer.expect := macros and buffer hold the owed masks

fault_slot_kept_at_end.model := helenium_scoreboard.m
fault_slot_kept_at_end.set := DROP_SLOT_AT_END=false
fault_slot_kept_at_end.expect := macros and buffer hold the owed masks

.PHONY: all faults clean $(RUNS) $(FAULTS)
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

all: $(RUNS)

faults: $(FAULTS)

$(BUILD):
	mkdir -p $@

# copy a model with some constants changed, and fail if one of them is not there
$(BUILD)/%.m: $$($$*.model) | $(BUILD)
	cp $< $@
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $@ || { echo "$$name is not a constant of $<"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@; \
	done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(RUNS): %: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$@.log | sed "s/^\s*/$@: /"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  grep -A 3 -E "error trace for|violated|not hit" $(BUILD)/$@.log; \
	  echo "$@: FAILED (exit $$status, limit $(LIMIT) s), see $(BUILD)/$@.log"; \
	  exit 1; \
	fi

$(FAULTS): %: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$($@.expect)" $(BUILD)/$@.log; then \
	  echo "$@: found \"$($@.expect)\""; \
	else \
	  echo "$@: NOT FOUND (exit $$status), see $(BUILD)/$@.log"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
