# Second revision (releases 2.0 to 2.3): both levels built again on release 1.3's function, each with
# settings of its own.
# The stage scripts are the released ones; a sub-make points them at the revision's settings and
# build folders, and the top at the revision's partition views and the ECOs' patched RTL.

HQ2 := $(HQ)_rev2
TF2 := $(TF)_rev2
HQ2_BUILD := $(BUILD)/$(HQ2)
TF2_BUILD := $(BUILD)/$(TF2)
HQ2_SETTINGS := flow/$(HQ2)/settings
TF2_SETTINGS := flow/$(TF2)/settings
HQ2_SDC := constraints/$(HQ2).sdc

include $(HQ2_SETTINGS)/synthesis.mk $(TF2_SETTINGS)/synthesis.mk
HQ2_SYNTH_SETTINGS := $(SYNTH_SETTINGS_$(HQ2))
TF2_SYNTH_SETTINGS := $(SYNTH_SETTINGS_$(TF2))

# Both levels build release 2.3's RTL: release 1.3's, which is the segment-count and configuration-flag
# patches on a copy, then the register-area revision of 2.1, the fault mends of 2.2 and the one-beat
# peak link. Release 2.0, the same settings on 1.3's RTL, is built from its own commit.
HQ2_RTL := $(patsubst rtl/%,$(PL_SRC)/rtl/%,$(HQ_RTL))
TF2_RTL := $(patsubst rtl/%,$(PL_SRC)/rtl/%,$(TF_RTL))

HQ2_MAKE = $(MAKE) --no-print-directory HQ_BUILD=$(HQ2_BUILD) HQ_SETTINGS=$(HQ2_SETTINGS) HQ_SDC=$(HQ2_SDC) HQ_RTL='$(HQ2_RTL)' \
    HQ_SYNTH_SETTINGS='$(HQ2_SYNTH_SETTINGS)' REPAIR_HOOK=$(abspath $(REPAIR_HOOK_REV2))
TF2_MAKE = $(MAKE) --no-print-directory HQ_BUILD=$(HQ2_BUILD) HQ_SETTINGS=$(HQ2_SETTINGS) HQ_SDC=$(HQ2_SDC) HQ_RTL='$(HQ2_RTL)' \
    TF_BUILD=$(TF2_BUILD) TF_SETTINGS=$(TF2_SETTINGS) \
    TF_RTL='$(TF2_RTL)' HQ_SYNTH_SETTINGS='$(HQ2_SYNTH_SETTINGS)' TF_SYNTH_SETTINGS='$(TF2_SYNTH_SETTINGS)' \
    REPAIR_HOOK=$(abspath $(REPAIR_HOOK_REV2)) TREE_BUILDER_OPTIONS_TOP='$(TREE_BUILDER_OPTIONS_TOP_REV2)'

$(HQ2)-%: $(PL_SRC)/applied FORCE
	$(HQ2_MAKE) $(HQ)-$*

$(TF2)-%: $(PL_SRC)/applied FORCE
	$(TF2_MAKE) $(TF)-$*
