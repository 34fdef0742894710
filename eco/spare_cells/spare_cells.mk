# Spare-cell ECOs of release 1.2: the released partition and release 1.1's top, each with clusters
# added on its routed database

SPARE := spare_cells
SPARE_DIR := eco/$(SPARE)
SPARE_BUILD := $(BUILD)/$(SPARE)
SPARE_HQ_BUILD := $(SPARE_BUILD)/$(HQ)
SPARE_TF_BUILD := $(SPARE_BUILD)/$(TF)
SPARE_COMMON := flow/lib/flow.tcl flow/lib/functional_eco.tcl flow/lib/spare_cells.tcl $(SPARE_DIR)/spares.tcl \
    $(SPARE_DIR)/settings.tcl $(DONT_USE_LIST)

# $(call spare_stage,build folder,stage,script,upstream files,netlist written)
define spare_stage
$(1)/$(2).inputs: FORCE $(DONT_USE_LIST) $(4)
	$$(call stamp,$$@,$(4) $(3) $(SPARE_COMMON),$$(TOOL_VERSIONS))

$(1)/$(2).odb: $(1)/$(2).inputs
	@echo "layout: $(SPARE) $(notdir $(1)) $(2)"
	@start=$$$$(date +%s); \
	$$(call place_and_route,$(3),$(1)/$(2).log) || exit 1; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(1)/stage_times.txt
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(5) $(MACRO_CELLS) $(HQ)
endef

# Partition
# The released partition's libraries and settings; its final stage and views scripts run unchanged
# on this build folder.
SPARE_HQ_START := $(HQ_BUILD)/final.odb
SPARE_HQ_SETTINGS := $(wildcard $(HQ_FLOW)/settings/*.tcl) $(HQ_SDC)

$(SPARE_HQ_BUILD)/%: export FLOW_BUILD = $(abspath $(SPARE_HQ_BUILD))
$(SPARE_HQ_BUILD)/%: export SDC = $(abspath $(HQ_SDC))
$(SPARE_HQ_BUILD)/%: export SPARE_START = $(abspath $(SPARE_HQ_START))
$(SPARE_HQ_BUILD)/%: export SPARE_LEVEL = $(HQ)
$(SPARE_HQ_BUILD)/%: export LIB_SLOW = $(HQ_LIB_SLOW)
$(SPARE_HQ_BUILD)/%: export LIB_TYP = $(HQ_LIB_TYP)
$(SPARE_HQ_BUILD)/%: export LIB_FAST = $(HQ_LIB_FAST)
$(SPARE_HQ_BUILD)/%: export MACRO_LEFS = $(HQ_MACRO_LEFS)

$(eval $(call spare_stage,$(SPARE_HQ_BUILD),eco,$(SPARE_DIR)/spares.tcl,$(SPARE_HQ_START) $(SPARE_HQ_SETTINGS),$(SPARE_HQ_BUILD)/eco.v))
$(eval $(call spare_stage,$(SPARE_HQ_BUILD),final,$(HQ_FLOW)/final.tcl,$(SPARE_HQ_BUILD)/eco.odb $(SPARE_HQ_SETTINGS),$(SPARE_HQ_BUILD)/final/$(HQ).v))

SPARE_HQ_GDS := $(SPARE_HQ_BUILD)/final/$(HQ).gds

$(SPARE_HQ_GDS): $(SPARE_HQ_BUILD)/final.odb $(HQ_FLOW)/merge_gds.py
	@rm -f $@
	$(KLAYOUT) -b -r $(HQ_FLOW)/merge_gds.py -rd def_file=$(SPARE_HQ_BUILD)/final/$(HQ).def \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(HQ_MACRO_LEFS)" \
	    -rd gds_files="$(HQ_CELL_GDS)" -rd output=$(abspath $@) > $(SPARE_HQ_BUILD)/merge_gds.log 2>&1 \
	    || { tail -20 $(SPARE_HQ_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(SPARE_HQ_BUILD)/merge_gds.log

$(SPARE)-$(HQ)-gds: $(SPARE_HQ_GDS)
.PHONY: $(SPARE)-$(HQ)-gds

# Views for the top, one session a corner, as released
SPARE_HQ_VIEWS := $(SPARE_HQ_BUILD)/views
SPARE_HQ_VIEW_FILES := $(SPARE_HQ_VIEWS)/$(HQ).lef $(foreach corner,slow typ fast,$(SPARE_HQ_VIEWS)/$(HQ)_$(corner).lib)

$(SPARE_HQ_VIEW_FILES) &: $(SPARE_HQ_BUILD)/final.odb $(HQ_FLOW)/views.tcl $(HQ_SDC) flow/lib/flow.tcl $(HQ_FLOW)/settings/design.tcl
	@mkdir -p $(SPARE_HQ_VIEWS)
	grep -v set_driving_cell $(HQ_SDC) > $(SPARE_HQ_VIEWS)/$(HQ)_views.sdc
	for corner in slow typ fast; do \
	    export VIEW_CORNER=$$corner VIEW_SOURCE=final VIEW_SDC=$(abspath $(SPARE_HQ_VIEWS))/$(HQ)_views.sdc; \
	    $(call place_and_route,$(HQ_FLOW)/views.tcl,$(SPARE_HQ_VIEWS)/views_$$corner.log) || exit 1; \
	done
	if cmp -s $(SPARE_HQ_VIEWS)/$(HQ).lef $(HQ_VIEWS)/$(HQ).lef; then echo "views: $(HQ).lef equals release 1.0's"; \
	else echo "views: $(HQ).lef differs from release 1.0's"; fi

$(SPARE)-$(HQ)-views: $(SPARE_HQ_VIEW_FILES)
.PHONY: $(SPARE)-$(HQ)-views

# Top
# Release 1.1's routed top, with the partition's 1.2 views as its macro
SPARE_TF_START := $(SC_BUILD)/final.odb
SPARE_TF_SETTINGS := $(wildcard $(TF_FLOW)/settings/*.tcl) $(TF_SDC) flow/lib/top_corners.tcl
SPARE_TF_MACRO_LEFS := $(MACRO_LEFS) $(SPARE_HQ_VIEWS)/$(HQ).lef
SPARE_TF_LIB_SLOW := $(LIB_SLOW) $(SPARE_HQ_VIEWS)/$(HQ)_slow.lib
SPARE_TF_LIB_TYP := $(LIB_TYP) $(SPARE_HQ_VIEWS)/$(HQ)_typ.lib
SPARE_TF_LIB_FAST := $(LIB_FAST) $(SPARE_HQ_VIEWS)/$(HQ)_fast.lib

$(SPARE_TF_BUILD)/%: export FLOW_BUILD = $(abspath $(SPARE_TF_BUILD))
$(SPARE_TF_BUILD)/%: export SDC = $(abspath $(TF_SDC))
$(SPARE_TF_BUILD)/%: export SPARE_START = $(abspath $(SPARE_TF_START))
$(SPARE_TF_BUILD)/%: export SPARE_LEVEL = $(TF)
$(SPARE_TF_BUILD)/%: export LIB_SLOW = $(SPARE_TF_LIB_SLOW)
$(SPARE_TF_BUILD)/%: export LIB_TYP = $(SPARE_TF_LIB_TYP)
$(SPARE_TF_BUILD)/%: export LIB_FAST = $(SPARE_TF_LIB_FAST)
$(SPARE_TF_BUILD)/%: export MACRO_LEFS = $(SPARE_TF_MACRO_LEFS)

$(eval $(call spare_stage,$(SPARE_TF_BUILD),eco,$(SPARE_DIR)/spares.tcl,$(SPARE_TF_START) $(SPARE_TF_SETTINGS) $(SPARE_HQ_VIEW_FILES),$(SPARE_TF_BUILD)/eco.v))
$(eval $(call spare_stage,$(SPARE_TF_BUILD),final,$(TF_FLOW)/final.tcl,$(SPARE_TF_BUILD)/eco.odb $(SPARE_TF_SETTINGS) $(SPARE_HQ_VIEW_FILES),$(SPARE_TF_BUILD)/final/$(TF).v))

SPARE_TF_GDS := $(SPARE_TF_BUILD)/final/$(TF).gds

$(SPARE_TF_GDS): $(SPARE_TF_BUILD)/final.odb $(TF_FLOW)/merge_gds.py $(SPARE_HQ_GDS)
	@rm -f $@
	$(KLAYOUT) -b -r $(TF_FLOW)/merge_gds.py -rd def_file=$(SPARE_TF_BUILD)/final/$(TF).def \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SPARE_TF_MACRO_LEFS)" \
	    -rd gds_files="$(TF_CELL_GDS) $(SPARE_HQ_GDS)" -rd abstract_cells="" -rd output=$@ > $(SPARE_TF_BUILD)/merge_gds.log 2>&1 \
	    || { tail -20 $(SPARE_TF_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(SPARE_TF_BUILD)/merge_gds.log

$(SPARE)-$(TF)-gds: $(SPARE_TF_GDS)
.PHONY: $(SPARE)-$(TF)-gds

# Pictures of the clusters across each level, for the README
# $(call spare_picture,build folder,macro LEFs)
define spare_picture
$(1)/spares/names.txt: $(1)/final.odb
	tail -n +2 $(1)/spares/cells.tsv | cut -f1 > $$@

$(1)/spares.png: $(1)/spares/names.txt
$(call eco_picture,$(1)/spares.png,$(1),$(1)/final/$(notdir $(1)).def,$(1)/spares/names.txt,$(2),PICTURE_WHOLE=1)
endef

$(eval $(call spare_picture,$(SPARE_HQ_BUILD),$(HQ_MACRO_LEFS)))
$(eval $(call spare_picture,$(SPARE_TF_BUILD),$(SPARE_TF_MACRO_LEFS)))

$(SPARE)-picture: $(SPARE_HQ_BUILD)/spares.png $(SPARE_TF_BUILD)/spares.png
	mkdir -p doc/images
	convert $(SPARE_HQ_BUILD)/spares.png -resize 800x -colors 64 -strip doc/images/spare_cells_$(HQ).png
	convert $(SPARE_TF_BUILD)/spares.png -resize 1000x -colors 64 -strip doc/images/spare_cells_$(TF).png
.PHONY: $(SPARE)-picture
