MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/
BUILD     ?= $(abspath $(MODEL_DIR)../build/model)
THREADS   ?= 2
RUMUR     ?= rumur
CC        := cc
CFLAGS    := -O2 -mcx16
LIMIT     := 300

MODELS := revoke_messages slice_pipeline slice_pipeline_sustained cfg_handshake

.PHONY: model model-tools
model: model-tools $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS))) $(BUILD)/slice_pipeline_epoch_bit.fail

model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(BUILD):
	mkdir -p $@

# Variants are the same file with a const switched
$(BUILD)/revoke_messages.m $(BUILD)/slice_pipeline.m $(BUILD)/cfg_handshake.m: $(BUILD)/%.m: $(MODEL_DIR)%.m | $(BUILD)
	cp $< $@

$(BUILD)/slice_pipeline_sustained.m: $(MODEL_DIR)slice_pipeline.m | $(BUILD)
	sed -e 's/^\(  SUSTAINED *\): false;/\1: true; /' $< > $@
	grep -q 'SUSTAINED *: true;' $@

$(BUILD)/slice_pipeline_epoch_bit.m: $(MODEL_DIR)slice_pipeline.m | $(BUILD)
	sed -e 's/^\(  SUSTAINED *\): false;/\1: true; /' -e 's/^\(  COUNT_BY_EPOCH_BIT *\): false;/\1: true; /' $< > $@
	grep -q 'COUNT_BY_EPOCH_BIT *: true;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Each run must finish within five minutes and report no error
$(BUILD)/%.pass: $(BUILD)/%.run
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | tee $@

# Counting by the range's own epoch bit must be caught holding the drain forever
$(BUILD)/slice_pipeline_epoch_bit.fail: $(BUILD)/slice_pipeline_epoch_bit.run
	! timeout $(LIMIT) $< > $(BUILD)/slice_pipeline_epoch_bit.log 2>&1
	grep -q 'every operation finishes' $(BUILD)/slice_pipeline_epoch_bit.log
	grep -A2 'State Space Explored' $(BUILD)/slice_pipeline_epoch_bit.log | tail -1 | tee $@
