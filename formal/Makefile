# Murphi models of the lane's replay and ordering rules

BUILD ?= ../build/formal
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16
RUMURFLAGS = --threads $(THREADS)

MODELS = messages pipeline collision
FAULTS = messages_early_reuse messages_fabric_copy pipeline_h2_bypass pipeline_stale_read \
	pipeline_fresh_unregistered \
	collision_no_stall collision_planned_entry collision_check_set collision_fresh_unregistered \
	collision_address_unregistered

.PHONY: model model-faults clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%)
	@status=0; \
	for name in $(MODELS); do \
	  echo "$$name: running"; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$$name.log; then \
	    echo "$$name: pass ($$(grep -E '^[[:space:]]+[0-9]+ states' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//'))"; \
	  else \
	    echo "$$name: FAIL (exit $$rc, see $(BUILD)/$$name.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each variant carries one known fault and must be caught
model-faults: $(FAULTS:%=$(BUILD)/%)
	@status=0; \
	for name in $(FAULTS); do \
	  echo "$$name: running"; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q 'failed' $(BUILD)/$$name.log; then \
	    echo "$$name: caught ($$(grep -m1 -E 'failed' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//'))"; \
	  else \
	    echo "$$name: NOT CAUGHT (exit $$rc, see $(BUILD)/$$name.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/collision.m: collision.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_early_reuse.m: messages.m | $(BUILD)
	sed 's/^  WAIT_FOR_EVERY_COPY: true;/  WAIT_FOR_EVERY_COPY: false;/' $< > $@
	grep -q '^  WAIT_FOR_EVERY_COPY: false;' $@

$(BUILD)/messages_fabric_copy.m: messages.m | $(BUILD)
	sed 's/^  FABRIC_COPIES: 0;/  FABRIC_COPIES: 1;/' $< > $@
	grep -q '^  FABRIC_COPIES: 1;' $@

$(BUILD)/pipeline_h2_bypass.m: pipeline.m | $(BUILD)
	sed 's/^  BYPASS_LAST_WRITE: true;/  BYPASS_LAST_WRITE: false;/' $< > $@
	grep -q '^  BYPASS_LAST_WRITE: false;' $@

$(BUILD)/pipeline_stale_read.m: pipeline.m | $(BUILD)
	sed 's/^  REREAD_ON_STALL: true;/  REREAD_ON_STALL: false;/' $< > $@
	grep -q '^  REREAD_ON_STALL: false;' $@

$(BUILD)/pipeline_fresh_unregistered.m: pipeline.m | $(BUILD)
	sed 's/^  FRESH_FROM_REGISTER: true;/  FRESH_FROM_REGISTER: false;/' $< > $@
	grep -q '^  FRESH_FROM_REGISTER: false;' $@

$(BUILD)/collision_no_stall.m: collision.m | $(BUILD)
	sed 's/^  COLLISION_STALL: true;/  COLLISION_STALL: false;/' $< > $@
	grep -q '^  COLLISION_STALL: false;' $@

$(BUILD)/collision_planned_entry.m: collision.m | $(BUILD)
	sed 's/^  PLANNED_ENTRY_TAKEN: true;/  PLANNED_ENTRY_TAKEN: false;/' $< > $@
	grep -q '^  PLANNED_ENTRY_TAKEN: false;' $@

$(BUILD)/collision_check_set.m: collision.m | $(BUILD)
	sed 's/^  CHECK_COMPARES_SET: true;/  CHECK_COMPARES_SET: false;/' $< > $@
	grep -q '^  CHECK_COMPARES_SET: false;' $@

$(BUILD)/collision_fresh_unregistered.m: collision.m | $(BUILD)
	sed 's/^  FRESH_FROM_REGISTER: true;/  FRESH_FROM_REGISTER: false;/' $< > $@
	grep -q '^  FRESH_FROM_REGISTER: false;' $@

$(BUILD)/collision_address_unregistered.m: collision.m | $(BUILD)
	sed 's/^  ADDRESS_FROM_REGISTER: true;/  ADDRESS_FROM_REGISTER: false;/' $< > $@
	grep -q '^  ADDRESS_FROM_REGISTER: false;' $@

# The message model ends in a state with no enabled rule only when it is stuck. The
# pipeline model always has an idle cycle enabled, so a stall that nothing can end
# shows as a state whose every rule leads back to itself.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --deadlock-detection $(if $(filter messages%,$(notdir $*)),stuck,stuttering) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
