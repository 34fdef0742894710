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
$(eval $(call revision_sources,$(FF),$(FF_BUILD),$(FF_ALL_PATCHES),$(FF_DIR)/$(FF).mk))
