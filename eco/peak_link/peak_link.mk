# Release 2.3: the peak link carries a whole peak word a cycle, on release 2.2's RTL

PL := peak_link
PL_DIR := eco/$(PL)
PL_BUILD := $(BUILD)/$(PL)
PL_SRC := $(PL_BUILD)/src
PL_PATCHES := $(sort $(wildcard $(PL_DIR)/*.patch))

# Release 2.2's patches first, then the link with its bench run and vectors
PL_ALL_PATCHES := $(FF_ALL_PATCHES) $(PL_PATCHES)

# Patched sources
$(eval $(call revision_sources,$(PL),$(PL_BUILD),$(PL_ALL_PATCHES),$(PL_DIR)/$(PL).mk))
