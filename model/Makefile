# =============================================================================
# Makefile : model checks and reference model self-tests
# =============================================================================

BUILD   ?= ../build/model
THREADS ?= 2
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -O2 -mcx16 -pthread
PYTHON  ?= python3

MODELS   := flow_context slice_pipeline
VARIANTS := flow_context_no_own_wait slice_pipeline_no_reserve \
            slice_pipeline_two_way_scan slice_pipeline_no_previous_slot

.PHONY: model test clean
.DELETE_ON_ERROR:
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass) $(VARIANTS:%=$(BUILD)/%.fail)

test:
	cd .. && if $(PYTHON) -c 'import pytest' 2>/dev/null; then \
	  $(PYTHON) -m pytest -q -p no:cacheprovider model; \
	else \
	  $(PYTHON) model/test_rsc_model.py; \
	fi

$(BUILD):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Models as written
# -----------------------------------------------------------------------------
$(BUILD)/flow_context.m $(BUILD)/slice_pipeline.m: $(BUILD)/%.m: murphi/%.m | $(BUILD)
	cp $< $@

# -----------------------------------------------------------------------------
# Variants without one rule of the design, each expected to fail
# -----------------------------------------------------------------------------
$(BUILD)/flow_context_no_own_wait.m: murphi/flow_context.m | $(BUILD)
	sed 's/OWN_FLUSH_WAIT : true;/OWN_FLUSH_WAIT : false;/' $< > $@
	grep -q 'OWN_FLUSH_WAIT : false;' $@

$(BUILD)/slice_pipeline_no_reserve.m: murphi/slice_pipeline.m | $(BUILD)
	sed 's/RESERVE      : true;/RESERVE      : false;/' $< > $@
	grep -q 'RESERVE      : false;' $@

$(BUILD)/slice_pipeline_two_way_scan.m: murphi/slice_pipeline.m | $(BUILD)
	sed 's/ONE_WAY_SCAN : true;/ONE_WAY_SCAN : false;/' $< > $@
	grep -q 'ONE_WAY_SCAN : false;' $@

$(BUILD)/slice_pipeline_no_previous_slot.m: murphi/slice_pipeline.m | $(BUILD)
	sed 's/PREVIOUS_WAY : true;/PREVIOUS_WAY : false;/' $< > $@
	grep -q 'PREVIOUS_WAY : false;' $@

# One thread keeps each variant's counterexample the same from run to run
$(VARIANTS:%=$(BUILD)/%.c): override THREADS = 1

# -----------------------------------------------------------------------------
# Verifier
# -----------------------------------------------------------------------------
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.pass: $(BUILD)/%.bin
	$< > $(BUILD)/$*.log || true
	grep -A 3 '^State Space Explored' $(BUILD)/$*.log
	grep -q 'No error found' $(BUILD)/$*.log
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	$< > $(BUILD)/$*.log || true
	grep -A 2 'error trace for the error' $(BUILD)/$*.log
	grep -q 'error(s) found' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
