# Telluride-MTSE

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
export PDK_ROOT FLOW_HOME

.DEFAULT_GOAL := synth

# Content stamps. A stage depends on the stamps of its inputs, whose dates move only when an
# input's content changes, so that a checkout laid anew over an old build folder redoes only the
# stages whose inputs differ.
STAMP_DIR := build/stamps
content = $(foreach file,$(1),$(STAMP_DIR)/$(file).sha256)

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

.PRECIOUS: $(STAMP_DIR)/%.sha256
.PHONY: FORCE
FORCE:

include $(sort $(wildcard tools/*.mk))
