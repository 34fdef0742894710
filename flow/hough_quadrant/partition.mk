# Partition flow

HQ := hough_quadrant
HQ_BUILD := $(BUILD)/$(HQ)
HQ_FLOW := flow/$(HQ)
HQ_SETTINGS ?= $(HQ_FLOW)/settings
# A revision with a spare plan places its spares in the place stage and holds their flops in the clock stage
HQ_SPARE_INPUTS = $(if $(wildcard $(HQ_SETTINGS)/spares.tcl),$(HQ_SETTINGS)/spares.tcl flow/lib/base_spares.tcl \
    flow/lib/spare_cells.tcl flow/lib/functional_eco.tcl)
HQ_SDC := constraints/$(HQ).sdc

HQ_TOP_RTL ?= rtl/$(HQ).sv
HQ_RTL := rtl/tf_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv \
    $(filter-out rtl/$(HQ).sv,$(sort $(wildcard rtl/bc_rx*.sv rtl/fill_*.sv rtl/peak_scan*.sv \
    rtl/peak_tx*.sv rtl/quad_*.sv))) $(HQ_TOP_RTL)

HQ_NETLIST := $(HQ_BUILD)/synth/$(HQ).v
HQ_COMMON := flow/lib/flow.tcl $(HQ_SETTINGS)/design.tcl $(HQ_SDC) $(DONT_USE_LIST) $(REPAIR_HOOK)

$(HQ_BUILD)/%: export FLOW_BUILD = $(abspath $(HQ_BUILD))
$(HQ_BUILD)/%: export SDC = $(abspath $(HQ_SDC))
$(HQ_BUILD)/%: export NETLIST = $(abspath $(HQ_NETLIST))
$(HQ_BUILD)/%: export FLOW_SETTINGS = $(abspath $(HQ_SETTINGS))
# The top's targets give their prerequisites the top's libraries and macro views, the
# partition's own among them. The partition keeps its own, wherever its build is asked from,
# so that its stamps and stages don't change with the target that reaches them.
HQ_LIB_SLOW := $(LIB_SLOW)
HQ_LIB_TYP := $(LIB_TYP)
HQ_LIB_FAST := $(LIB_FAST)
HQ_MACRO_LEFS := $(MACRO_LEFS)
$(HQ_BUILD)/%: export LIB_SLOW = $(HQ_LIB_SLOW)
$(HQ_BUILD)/%: export LIB_TYP = $(HQ_LIB_TYP)
$(HQ_BUILD)/%: export LIB_FAST = $(HQ_LIB_FAST)
$(HQ_BUILD)/%: export MACRO_LEFS = $(HQ_MACRO_LEFS)

# Input stamps
# A stamp holds the hashes of the files that a stage reads and is rewritten
# only when they change, so a stage is redone when its inputs' content
# changes and not when their dates do.
# $(call stamp,stamp file,input files,words)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | sed 's/ .*\// /'; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Synthesis

$(HQ_BUILD)/synth.inputs: FORCE $(DONT_USE_LIST)
	$(call stamp,$@,$(HQ_RTL) $(HQ_SDC) $(DONT_USE_LIST) tools/synth.tcl,$(TOOL_VERSIONS) $(LIB_SLOW) $(HQ_RTL)$(if $(HQ_SYNTH_SETTINGS), $(HQ_SYNTH_SETTINGS)))

# A revision's synthesis settings, none for the released levels
HQ_SYNTH_SETTINGS ?=
$(HQ_NETLIST): SYNTH_SETTINGS = $(HQ_SYNTH_SETTINGS)
$(HQ_NETLIST): $(HQ_BUILD)/synth.inputs
	@mkdir -p $(dir $@)
	@echo "synthesis: $(HQ)"
	@start=$$(date +%s); \
	$(call synthesize,$(HQ),$(HQ_RTL),$(HQ_SDC),$@,,core_rst_n,$(HQ_BUILD)/synth/synth.log) \
	&& echo "synth $$(( $$(date +%s) - start )) s" >> $(HQ_BUILD)/stage_times.txt
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $@ $(MACRO_CELLS)

# Layout stages
# $(call layout_stage,stage,upstream file,extra inputs)
define layout_stage
$(HQ_BUILD)/$(1).inputs: FORCE $(DONT_USE_LIST) $(2)
	$$(call stamp,$$@,$(2) $(HQ_FLOW)/$(1).tcl $(HQ_COMMON) $(3),$$(TOOL_VERSIONS))

$(HQ_BUILD)/$(1).odb: $(HQ_BUILD)/$(1).inputs
	@echo "layout: $(HQ) $(1)"
	@start=$$$$(date +%s); \
	$$(call place_and_route,$(HQ_FLOW)/$(1).tcl,$(HQ_BUILD)/$(1).log) \
	&& echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(HQ_BUILD)/stage_times.txt
	@tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(HQ_BUILD)/$(1).v $(MACRO_CELLS)

$(HQ)-$(1): $(HQ_BUILD)/$(1).odb
.PHONY: $(HQ)-$(1)
endef

$(eval $(call layout_stage,floorplan,$(HQ_NETLIST),$(HQ_SETTINGS)/floorplan.tcl flow/scan/scan.tcl))
$(eval $(call layout_stage,pdn,$(HQ_BUILD)/floorplan.odb,$(HQ_SETTINGS)/floorplan.tcl $(HQ_SETTINGS)/power.tcl))
$(eval $(call layout_stage,global_place,$(HQ_BUILD)/pdn.odb,$(HQ_SETTINGS)/place.tcl flow/scan/scan.tcl))
$(eval $(call layout_stage,place,$(HQ_BUILD)/global_place.odb,$(HQ_SETTINGS)/place.tcl flow/lib/ties.tcl $(HQ_SPARE_INPUTS)))
$(HQ_BUILD)/clock.odb: export TREE_BUILDER_OPTIONS = $(TREE_BUILDER_OPTIONS_PARTITION)
$(eval $(call layout_stage,clock,$(HQ_BUILD)/place.odb,$(HQ_SETTINGS)/clock.tcl tools/tools.mk flow/lib/bank_clock.tcl $(HQ_SPARE_INPUTS)))
$(eval $(call layout_stage,repair,$(HQ_BUILD)/clock.odb,$(HQ_SETTINGS)/clock.tcl $(HQ_SETTINGS)/repair.tcl))
HQ_ROUTE_SETTINGS := $(HQ_SETTINGS)/clock.tcl $(HQ_SETTINGS)/repair.tcl $(HQ_SETTINGS)/route.tcl
$(eval $(call layout_stage,global_route,$(HQ_BUILD)/repair.odb,$(HQ_ROUTE_SETTINGS)))
$(eval $(call layout_stage,fill,$(HQ_BUILD)/global_route.odb,$(HQ_SETTINGS)/route.tcl))
$(eval $(call layout_stage,route,$(HQ_BUILD)/fill.odb,$(HQ_SETTINGS)/route.tcl))
$(eval $(call layout_stage,eco,$(HQ_BUILD)/route.odb,$(HQ_ROUTE_SETTINGS) $(HQ_SETTINGS)/final.tcl $(HQ_SETTINGS)/eco.tcl))
$(eval $(call layout_stage,final,$(HQ_BUILD)/eco.odb,$(HQ_SETTINGS)/clock.tcl $(HQ_SETTINGS)/final.tcl))

# GDS merge
# The kit's layouts of the cells and banks replace their LEF views.
HQ_FINAL := $(HQ_BUILD)/final
HQ_GDS := $(HQ_FINAL)/$(HQ).gds
HQ_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM)/gds/$(SRAM_CELL).gds
KLAYOUT ?= klayout

$(HQ_GDS): $(HQ_BUILD)/final.odb $(HQ_FLOW)/merge_gds.py
	@rm -f $@
	$(KLAYOUT) -b -r $(HQ_FLOW)/merge_gds.py -rd def_file=$(HQ_FINAL)/$(HQ).def \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd gds_files="$(HQ_CELL_GDS)" -rd output=$(abspath $@) > $(HQ_BUILD)/merge_gds.log 2>&1 \
	    || { tail -20 $(HQ_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(HQ_BUILD)/merge_gds.log

$(HQ)-gds: $(HQ_GDS)
.PHONY: $(HQ)-gds

$(HQ)-synth: $(HQ_NETLIST)
.PHONY: $(HQ)-synth

# Views for the top, one session a corner
HQ_VIEWS := $(HQ_BUILD)/views
HQ_VIEW_SOURCE ?= final

HQ_VIEW_FILES := $(HQ_VIEWS)/$(HQ).lef $(foreach corner,slow typ fast,$(HQ_VIEWS)/$(HQ)_$(corner).lib)

$(HQ_VIEW_FILES) &: $(HQ_BUILD)/$(HQ_VIEW_SOURCE).odb $(HQ_FLOW)/views.tcl $(HQ_SDC) flow/lib/flow.tcl $(HQ_SETTINGS)/design.tcl
	@mkdir -p $(HQ_VIEWS)
	grep -v set_driving_cell $(HQ_SDC) > $(HQ_VIEWS)/$(HQ)_views.sdc
	for corner in slow typ fast; do \
	    export VIEW_CORNER=$$corner VIEW_SOURCE=$(HQ_VIEW_SOURCE) VIEW_SDC=$(abspath $(HQ_VIEWS))/$(HQ)_views.sdc; \
	    $(call place_and_route,$(HQ_FLOW)/views.tcl,$(HQ_VIEWS)/views_$$corner.log) || exit 1; \
	done

$(HQ)-views: $(HQ_VIEW_FILES)
.PHONY: $(HQ)-views

# Checks on the partition
# Every stage checks its own netlist as well; this target repeats them all.
HQ_STAGES := floorplan pdn global_place place clock repair global_route fill route eco final
$(HQ)-check-cells: $(HQ_BUILD)/final.odb
	for netlist in $(HQ_NETLIST) $(foreach stage,$(HQ_STAGES),$(HQ_BUILD)/$(stage).v); do \
	    tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $$netlist $(MACRO_CELLS) || exit 1; \
	done
.PHONY: $(HQ)-check-cells

# Floorplan and scan targets on one stage's database
HQ_CHECK_STAGE ?= place
check-floorplan: $(HQ_BUILD)/$(HQ_CHECK_STAGE).odb
	export FLOW_BUILD=$(abspath $(HQ_BUILD)) FLOW_SETTINGS=$(abspath $(HQ_SETTINGS)) CHECK_STAGE=$(HQ_CHECK_STAGE); \
	$(call place_and_route,scripts/check_floorplan.tcl,$(HQ_BUILD)/check_floorplan_$(HQ_CHECK_STAGE).log) \
	    && grep '^check_floorplan: PASS' $(HQ_BUILD)/check_floorplan_$(HQ_CHECK_STAGE).log
.PHONY: check-floorplan

$(HQ)-check-floorplan: check-floorplan
.PHONY: $(HQ)-check-floorplan

# Equivalence of the global placement netlist with the RTL
$(HQ_BUILD)/equivalence/proved: $(HQ_BUILD)/global_place.odb $(HQ_RTL) tools/equivalence.sh tools/without_scan_out.tcl
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(HQ_BUILD)/global_place.v $(MACRO_CELLS)
	$(call prove_equivalent,$(HQ),$(HQ_RTL),$(HQ_BUILD)/global_place.v,$(HQ_BUILD)/equivalence,$(HQ_BUILD)/synth/stages,$(HQ_BUILD)/equivalence.log)
	tail -1 $(HQ_BUILD)/equivalence.log
	touch $@

$(HQ)-equivalence: $(HQ_BUILD)/equivalence/proved
.PHONY: $(HQ)-equivalence

# CI: the partition through global placement, its checks and the proof
ci-flow:
	$(MAKE) --no-print-directory $(HQ)-global_place
	$(MAKE) --no-print-directory check-floorplan HQ_CHECK_STAGE=global_place
	$(MAKE) --no-print-directory $(HQ)-equivalence
.PHONY: ci-flow

# Layout picture of the placed partition
$(HQ_BUILD)/placed.png: $(HQ_BUILD)/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(HQ_BUILD)/place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -no_init flow/lib/picture.tcl > $(HQ_BUILD)/picture.log 2>&1 \
	    || { tail -5 $(HQ_BUILD)/picture.log; exit 1; }

$(HQ)-picture: $(HQ_BUILD)/placed.png
.PHONY: $(HQ)-picture

# Layout picture of the routed partition
$(HQ_BUILD)/routed.png: $(HQ_BUILD)/final.odb flow/lib/picture.tcl
	PICTURE_DEF=$(HQ_FINAL)/$(HQ).def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -no_init flow/lib/picture.tcl > $(HQ_BUILD)/routed_picture.log 2>&1 \
	    || { tail -5 $(HQ_BUILD)/routed_picture.log; exit 1; }

$(HQ)-routed-picture: $(HQ_BUILD)/routed.png
.PHONY: $(HQ)-routed-picture
