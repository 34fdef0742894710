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
$(AR_BUILD)/src.inputs: FORCE
	$(call stamp,$@,$(SC_RELEASED_FILES) $(AR_ALL_PATCHES) $(AR_DIR)/$(AR).mk $(PATCH_SOURCES_MK),)

$(AR_SRC)/applied: $(AR_BUILD)/src.inputs
	$(call patch_sources,$(AR_SRC),$(AR_ALL_PATCHES),$(AR_BUILD),$(patsubst eco/%,%,$(AR_ALL_PATCHES)))

$(AR)-sources: $(AR_SRC)/applied
.PHONY: $(AR)-sources
