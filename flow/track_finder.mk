# Top flow: synthesis with the partition as a black box, then layout stages from the floorplan to the GDS

TF := track_finder
TF_BUILD := $(BUILD)/$(TF)
TF_FLOW := flow/$(TF)
TF_SETTINGS ?= $(TF_FLOW)/settings
# A revision with a spare plan places its spares in the place stage and holds their flops in the clock stage
TF_SPARE_INPUTS = $(if $(wildcard $(TF_SETTINGS)/spares.tcl),$(TF_SETTINGS)/spares.tcl flow/lib/base_spares.tcl \
    flow/lib/spare_cells.tcl flow/lib/functional_eco.tcl)
TF_SDC := constraints/$(TF).sdc

TF_TOP_RTL ?= rtl/$(TF).sv
TF_COMMON_RTL := rtl/tf_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv
TF_RTL := $(TF_COMMON_RTL) \
    $(filter-out $(HQ_RTL) rtl/$(TF).sv,$(sort $(wildcard rtl/*.sv))) rtl/$(HQ).sv $(TF_TOP_RTL)
TF_NETLIST := $(TF_BUILD)/synth/$(TF).v

# The partition's placed views, written by its own flow
TF_VIEWS ?= $(HQ_BUILD)/views
TF_MACRO_LEFS := $(MACRO_LEFS) $(TF_VIEWS)/$(HQ).lef
TF_LIB_SLOW := $(LIB_SLOW) $(TF_VIEWS)/$(HQ)_slow.lib
TF_LIB_TYP := $(LIB_TYP) $(TF_VIEWS)/$(HQ)_typ.lib
TF_LIB_FAST := $(LIB_FAST) $(TF_VIEWS)/$(HQ)_fast.lib
TF_COMMON := flow/lib/flow.tcl flow/lib/ports.tcl $(TF_SETTINGS)/design.tcl $(TF_SDC) $(DONT_USE_LIST) $(REPAIR_HOOK) \
    $(TF_VIEWS)/$(HQ).lef $(TF_VIEWS)/$(HQ)_slow.lib

$(TF_BUILD)/%: export FLOW_BUILD = $(abspath $(TF_BUILD))
$(TF_BUILD)/%: export SDC = $(abspath $(TF_SDC))
$(TF_BUILD)/%: export NETLIST = $(abspath $(TF_NETLIST))
$(TF_BUILD)/%: export FLOW_SETTINGS = $(abspath $(TF_SETTINGS))
$(TF_BUILD)/%: export MACRO_LEFS = $(TF_MACRO_LEFS)
$(TF_BUILD)/%: export LIB_SLOW = $(TF_LIB_SLOW)
$(TF_BUILD)/%: export LIB_TYP = $(TF_LIB_TYP)
$(TF_BUILD)/%: export LIB_FAST = $(TF_LIB_FAST)

# Synthesis

# Synthesis reads the partition's abstract and slow view as well, so a new partition synthesizes the top again.
$(TF_BUILD)/synth.inputs: FORCE $(DONT_USE_LIST)
	$(call stamp,$@,$(TF_RTL) $(TF_SDC) $(DONT_USE_LIST) tools/synth.tcl $(TF_VIEWS)/$(HQ).lef $(TF_VIEWS)/$(HQ)_slow.lib,$(TOOL_VERSIONS) $(LIB_SLOW) $(TF_RTL)$(if $(TF_SYNTH_SETTINGS), $(TF_SYNTH_SETTINGS)))

TF_SYNTH_SETTINGS ?=
$(TF_NETLIST): SYNTH_SETTINGS = $(TF_SYNTH_SETTINGS)
$(TF_NETLIST): $(TF_BUILD)/synth.inputs
	@mkdir -p $(dir $@)
	@echo "synthesis: $(TF)"
	@start=$$(date +%s); \
	$(call synthesize,$(TF),$(TF_RTL),$(TF_SDC),$@,$(HQ),core_rst_n ring_rst_n,$(TF_BUILD)/synth/synth.log) || exit 1; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(TF_BUILD)/stage_times.txt
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $@ $(MACRO_CELLS) $(HQ)

# Layout stages
# $(call top_stage,stage,upstream file,extra inputs)
define top_stage
$(TF_BUILD)/$(1).inputs: FORCE $(DONT_USE_LIST) $(2)
	$$(call stamp,$$@,$(2) $(TF_FLOW)/$(1).tcl $(TF_COMMON) $(3),$$(TOOL_VERSIONS))

$(TF_BUILD)/$(1).odb: $(TF_BUILD)/$(1).inputs
	@echo "layout: $(TF) $(1)"
	@start=$$$$(date +%s); \
	$$(call place_and_route,$(TF_FLOW)/$(1).tcl,$(TF_BUILD)/$(1).log) || exit 1; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TF_BUILD)/stage_times.txt

$(TF)-$(1): $(TF_BUILD)/$(1).odb
.PHONY: $(TF)-$(1)
endef

$(eval $(call top_stage,floorplan,$(TF_NETLIST),$(TF_SETTINGS)/floorplan.tcl flow/scan/scan.tcl))
$(eval $(call top_stage,pdn,$(TF_BUILD)/floorplan.odb,$(TF_SETTINGS)/power.tcl))
$(eval $(call top_stage,global_place,$(TF_BUILD)/pdn.odb,$(TF_SETTINGS)/place.tcl flow/scan/scan.tcl flow/lib/top_scan.tcl))
$(eval $(call top_stage,place,$(TF_BUILD)/global_place.odb,$(TF_SETTINGS)/place.tcl flow/lib/ties.tcl $(TF_SPARE_INPUTS)))

$(TF)-synth: $(TF_NETLIST)
.PHONY: $(TF)-synth

# Checks on the top
# The floorplan rules run on the placed top, and once on a copy with a store turned the wrong way, which
# they must reject.
$(TF_BUILD)/check_floorplan.log: $(TF_BUILD)/place.odb $(TF_FLOW)/check_floorplan.tcl $(TF_SETTINGS)/floorplan.tcl
	$(call place_and_route,$(TF_FLOW)/check_floorplan.tcl,$@)

$(TF)-check-floorplan: $(TF_BUILD)/check_floorplan.log
.PHONY: $(TF)-check-floorplan

$(TF)-test-checks: export FLOW_BUILD = $(abspath $(TF_BUILD))
$(TF)-test-checks: export MACRO_LEFS = $(TF_MACRO_LEFS)
$(TF)-test-checks: $(TF_BUILD)/place.odb $(TF_BUILD)/global_place.odb
	@mkdir -p $(TF_BUILD)/bad
	$(call place_and_route,$(TF_FLOW)/turn_store.tcl,$(TF_BUILD)/bad/turn_store.log)
	if ( export FLOW_BUILD=$(abspath $(TF_BUILD))/bad; $(call place_and_route,$(TF_FLOW)/check_floorplan.tcl,$(TF_BUILD)/bad/check_floorplan.log) ) \
	    > /dev/null 2>&1; then echo "check_floorplan passed a store turned R90"; exit 1; fi
	grep -q "not R270" $(TF_BUILD)/bad/check_floorplan.log
	@echo "check_floorplan rejects a store turned R90"
	if $(call place_and_route,$(TF_FLOW)/break_scan.tcl,$(TF_BUILD)/bad/break_scan.log) > /dev/null 2>&1; then \
	    echo "the scan trace passed a ring_clk flop in core chain 0"; exit 1; fi
	grep -q "chain 0 holds .* of ring_clk" $(TF_BUILD)/bad/break_scan.log
	@echo "the scan trace rejects a chain that mixes the clocks"
.PHONY: $(TF)-test-checks

$(TF)-cells: $(TF_BUILD)/final.odb
	for netlist in $(TF_NETLIST) $(TF_BUILD)/floorplan.v $(TF_BUILD)/global_place.v $(TF_BUILD)/place.v \
	        $(TF_BUILD)/clock.v $(TF_BUILD)/global_route.v $(TF_BUILD)/route.v $(TF_BUILD)/final/$(TF).v; do \
	    tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $$netlist $(MACRO_CELLS) $(HQ) || exit 1; \
	done
.PHONY: $(TF)-cells

# Early sign-off on the placed top: constraints, exceptions and taps in every mode
$(TF)-early: $(TF_BUILD)/place.odb
	signoff run signoff/$(TF).toml --early $(TF_BUILD)/place.def
.PHONY: $(TF)-early

# Picture of the placed top
OPENROAD ?= openroad
$(TF_BUILD)/placed.png: $(TF_BUILD)/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TF_BUILD)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -no_splash flow/lib/picture.tcl > $(TF_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(TF_BUILD)/picture.log; exit 1; }

$(TF)-picture: $(TF_BUILD)/placed.png
.PHONY: $(TF)-picture

# Clock tree and repair at both corners
$(TF_BUILD)/clock.odb: export TREE_BUILDER_OPTIONS = $(TREE_BUILDER_OPTIONS_TOP)
$(eval $(call top_stage,clock,$(TF_BUILD)/place.odb,$(TF_SETTINGS)/clock.tcl $(TF_SETTINGS)/floorplan.tcl flow/lib/top_corners.tcl flow/lib/top_layout.tcl tools/tools.mk $(TF_SPARE_INPUTS)))

# Routing
TF_ROUTE_INPUTS := $(TF_SETTINGS)/route.tcl $(TF_SETTINGS)/clock.tcl flow/lib/top_corners.tcl flow/lib/top_layout.tcl
$(eval $(call top_stage,global_route,$(TF_BUILD)/clock.odb,$(TF_ROUTE_INPUTS)))
$(eval $(call top_stage,route,$(TF_BUILD)/global_route.odb,$(TF_ROUTE_INPUTS)))
$(eval $(call top_stage,eco,$(TF_BUILD)/route.odb,$(TF_ROUTE_INPUTS) $(TF_SETTINGS)/eco.tcl))
$(eval $(call top_stage,final,$(TF_BUILD)/eco.odb,$(TF_SETTINGS)/clock.tcl flow/lib/top_corners.tcl))

# GDS merge
# Until the partition's own GDS exists, its abstract view stands in for it, and the note beside the GDS
# says so.
TF_GDS := $(TF_BUILD)/final/$(TF).gds
TF_PARTITION_GDS := $(HQ_BUILD)/final/$(HQ).gds
TF_CELL_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds $(SRAM)/gds/$(SRAM_CELL).gds
KLAYOUT ?= klayout

$(TF_GDS): $(TF_BUILD)/final.odb $(TF_FLOW)/merge_gds.py $(wildcard $(TF_PARTITION_GDS))
	@rm -f $@ $@.note
	if [ -f $(TF_PARTITION_GDS) ]; then gds="$(TF_CELL_GDS) $(TF_PARTITION_GDS)"; abstract=""; \
	else gds="$(TF_CELL_GDS)"; abstract="$(HQ)"; \
	    echo "stand-in: $(TF_PARTITION_GDS) is missing, so $(HQ) is only its abstract view here" > $@.note; fi; \
	$(KLAYOUT) -b -r $(TF_FLOW)/merge_gds.py -rd def_file=$(TF_BUILD)/final/$(TF).def \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(TF_MACRO_LEFS)" \
	    -rd gds_files="$$gds" -rd abstract_cells="$$abstract" -rd output=$@ > $(TF_BUILD)/merge_gds.log 2>&1 \
	    || { tail -20 $(TF_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(TF_BUILD)/merge_gds.log
	@if [ -f $@.note ]; then cat $@.note; fi

$(TF)-gds: $(TF_GDS)
.PHONY: $(TF)-gds

# Picture of the routed top
$(TF_BUILD)/routed.png: $(TF_BUILD)/final.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TF_BUILD)/final/$(TF).def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -no_splash flow/lib/picture.tcl > $(TF_BUILD)/routed_picture.log 2>&1 \
	    || { tail -20 $(TF_BUILD)/routed_picture.log; exit 1; }

$(TF)-routed-picture: $(TF_BUILD)/routed.png
.PHONY: $(TF)-routed-picture

# Sign-off timing on the routed top
$(TF)-signoff-timing: $(TF_GDS)
	signoff run signoff/$(TF).toml --only slack,clocks,electrical,sdc,constrained,exceptions -j 4 \
	    --out $(TF_BUILD)/signoff_timing
.PHONY: $(TF)-signoff-timing

# Parasitics for chip integration
# The kit's only rule sets with corners (min and max) were made with another extractor and give 2.5
# times the capacitance of the nominal rules on this layout, so there are no real corner rules on the
# basis that the flow and sign-off use. Each corner is therefore the one nominal extraction, with the
# kit's via resistances and the capacitance unit scaled by the spread of those other rule sets, as
# sign-off does. Their spread in resistance (about 10%) is left out, so the corners stand for max and
# min capacitance only. The final stage writes every corner beside the routed database, and the
# factors are held only by capacitance_scale in its settings, which the hand-off's check reads too.
TF_SPEF_CORNERS := slow typ fast
TF_SPEF_SETTINGS := $(TF_SETTINGS)/final.tcl

# $(call top_spefs,build folder)
top_spefs = $(foreach corner,$(TF_SPEF_CORNERS),$(1)/final/$(TF)_$(corner).spef)

# Block views for chip integration, one session a mode and corner, from an SDC
# without the driving cells that name the slow library. Each model is timed
# on its corner's parasitics. Shift has models at slow and fast only.
TF_VIEW_SESSIONS := func:slow func:typ func:fast shift:slow shift:fast

# $(call top_view_files,build folder)
top_view_files = $(1)/views/$(TF).lef $(foreach corner,slow typ fast,$(1)/views/$(TF)_$(corner).lib) \
    $(foreach corner,slow fast,$(1)/views/$(TF)_shift_$(corner).lib)

# The sessions are given the top's libraries and macro views in the recipe, because a build folder
# other than the top's own gets none from the pattern exports above.
# $(call top_view_environment,build folder)
top_view_environment = export FLOW_BUILD=$(abspath $(1)) MACRO_LEFS='$(TF_MACRO_LEFS)' \
    LIB_SLOW='$(TF_LIB_SLOW)' LIB_TYP='$(TF_LIB_TYP)' LIB_FAST='$(TF_LIB_FAST)'

# Views of one routed top: the released top's build or an ECO's on it
# $(call top_views,build folder)
define top_views
$(1)/final/$(TF).spef $(call top_spefs,$(1)): $(1)/final.odb

$(call top_view_files,$(1)) &: $(1)/final.odb $(TF_FLOW)/views.tcl $(TF_SDC) $(call top_spefs,$(1)) $(HQ_VIEW_FILES)
	@mkdir -p $(1)/views
	grep -v set_driving_cell $(TF_SDC) > $(1)/views/$(TF)_views.sdc
	for session in $(TF_VIEW_SESSIONS); do \
	    mode=$$$${session%:*}; corner=$$$${session#*:}; \
	    $(call top_view_environment,$(1)) VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner \
	        VIEW_SDC=$(abspath $(1))/views/$(TF)_views.sdc VIEW_SPEF=$(abspath $(1))/final/$(TF)_$$$$corner.spef; \
	    $$(call place_and_route,$(TF_FLOW)/views.tcl,$(1)/views/views_$$$${mode}_$$$$corner.log) || exit 1; \
	done
endef

$(eval $(call top_views,$(TF_BUILD)))

$(TF)-views: $(call top_view_files,$(TF_BUILD))
.PHONY: $(TF)-views
