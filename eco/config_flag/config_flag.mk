# Release 1.3: the configuration flag in trailer bit 9, a metal-only ECO on release 1.2's routed top

CF := config_flag
CF_DIR := eco/$(CF)
CF_BUILD := $(BUILD)/$(CF)
CF_PATCHES := $(sort $(wildcard $(CF_DIR)/*.patch))
CF_SIGNOFF := signoff/$(TF)_$(CF).toml

$(eval $(call metal_eco,$(CF),$(TF),$(CF_PATCHES),$(CF_BUILD),$(MO_START_$(TF)),$(MO_BASE_PATCHES_$(TF)),$(MO_RELEASED_$(TF)),$(MO_SIGNOFF_$(TF))))

# GDS of the 1.3 top, with release 1.2's partition
CF_GDS := $(CF_BUILD)/final/$(TF).gds

$(CF_GDS): $(CF_BUILD)/final.odb $(TF_FLOW)/merge_gds.py $(SPARE_HQ_GDS)
	@rm -f $@
	$(KLAYOUT) -b -r $(TF_FLOW)/merge_gds.py -rd def_file=$(CF_BUILD)/final/$(TF).def \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MO_LEFS_$(TF))" \
	    -rd gds_files="$(TF_CELL_GDS) $(SPARE_HQ_GDS)" -rd abstract_cells="" -rd output=$@ > $(CF_BUILD)/merge_gds.log 2>&1 \
	    || { tail -20 $(CF_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(CF_BUILD)/merge_gds.log

$(CF)-gds: $(CF_GDS) $(CF_BUILD)/reports/metal_eco.ends.rpt
.PHONY: $(CF)-gds

# Second fix on release 1.3's top, for the metal-only stage's test
# A scratch change on top of the configuration flag reports the flag one cycle late in trailer bit 10.
# It is made on the routed top that the flag's change built. Its new register and the record bit's
# new next state need a spare flop and a MUX2, as the flag's did.
MO_SECOND := $(MO_BUILD)/config_flag_fix
$(eval $(call metal_eco,$(MO)-config-flag-fix,$(TF),$(MO_DIR)/scratch_config_flag.patch,$(MO_SECOND),$(CF_BUILD),$(MO_BASE_PATCHES_$(TF)) $(CF_PATCHES),$(CF_BUILD)/synth/$(TF).v,$(CF_SIGNOFF)))

# Picture of the used spares and the changed nets, for the README
$(eval $(call eco_picture,$(CF_BUILD)/eco.png,$(CF_BUILD),$(CF_BUILD)/final/$(TF).def,$(CF_BUILD)/metal_eco/used.txt,$(MO_LEFS_$(TF)),PICTURE_NETS=$(CF_BUILD)/metal_eco/nets.txt))

$(CF)-picture: $(CF_BUILD)/eco.png
	mkdir -p doc/images
	convert $< -resize 800x -colors 64 -strip doc/images/config_flag_eco.png
.PHONY: $(CF)-picture
