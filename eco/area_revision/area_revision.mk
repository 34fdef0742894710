# Release 2.1: the register-area revision of both second-revision levels

AR := area_revision
AR_DIR := eco/$(AR)
AR_BUILD := $(BUILD)/$(AR)
AR_SRC := $(AR_BUILD)/src
AR_PATCHES := $(sort $(wildcard $(AR_DIR)/*.patch))

# Release 1.3's function first, then the revision
AR_ALL_PATCHES := $(SC_PATCHES) $(CF_PATCHES) $(AR_PATCHES)

# Patched sources
# The bench, model and vectors are 1.3's, since the revision patches only the RTL.
$(eval $(call revision_sources,$(AR),$(AR_BUILD),$(AR_ALL_PATCHES),$(AR_DIR)/$(AR).mk))
