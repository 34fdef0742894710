# Release 2.2: mends of three faults in the commit handshake, the event rate with paced input and the
# status word, on release 2.1's RTL

FF := fault_fix
FF_DIR := eco/$(FF)
FF_BUILD := $(BUILD)/$(FF)
FF_SRC := $(FF_BUILD)/src
FF_PATCHES := $(sort $(wildcard $(FF_DIR)/*.patch))

# Release 2.1's patches first, then the mends with their bench runs and vectors
FF_ALL_PATCHES := $(AR_ALL_PATCHES) $(FF_PATCHES)

# Patched sources
$(FF_BUILD)/src.inputs: FORCE
	$(call stamp,$@,$(SC_RELEASED_FILES) $(FF_ALL_PATCHES) $(FF_DIR)/$(FF).mk $(PATCH_SOURCES_MK),)

$(FF_SRC)/applied: $(FF_BUILD)/src.inputs
	$(call patch_sources,$(FF_SRC),$(FF_ALL_PATCHES),$(FF_BUILD),$(patsubst eco/%,%,$(FF_ALL_PATCHES)))

$(FF)-sources: $(FF_SRC)/applied
.PHONY: $(FF)-sources
