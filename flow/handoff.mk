# Hand-off to chip integration: the block's views, the partition's abstract and the cell-list script

# Release
# Release 1.2 adds spare cells to both levels, each as a stage on that level's routed database: the
# partition's of release 1.0 and the top's of release 1.1, which is the segment-count ECO on release
# 1.0's routed top. Release 1.3 is the configuration flag, a metal-only fix on release 1.2's routed top
# over the 1.2 partition. Release 2.0 is a second base revision of both levels with 1.3's function, built
# by flow/rev2.mk, whose base flow places the spares. Release 2.1 is the same revision with fewer
# registers in its RTL, 2.2 is 2.1 with three faults mended, and 2.3 is 2.2 with a peak link of one beat
# a word. The second-revision build folders now hold 2.3, so 2.0 to 2.2 are built from their commits.
# HANDOFF_SOURCE may name any folder that holds a routed top as the final stage leaves it, and
# HANDOFF_PARTITION_SOURCE one that holds a routed partition with its views.
#
# Without HANDOFF_RELEASE the hand-off is the newest release that signed off at every level, 2.3 since
# its release run on 6270c05. A release that did not, such as 2.0 (cell area over its goals at both
# levels), is built only when it is named.
HANDOFF_SIGNED_OFF := 2.3
HANDOFF_RELEASE ?= $(HANDOFF_SIGNED_OFF)
ifeq ($(HANDOFF_RELEASE),2.0)
$(error release 2.0 is built from its own commit, f556154; this checkout's second-revision folders hold 2.3)
endif
ifeq ($(HANDOFF_RELEASE),2.1)
$(error release 2.1 is built from its last commit, 4f2d0e9; this checkout's second-revision folders hold 2.3)
endif
ifeq ($(HANDOFF_RELEASE),2.2)
$(error release 2.2 is built from its last commit, a2421dd; this checkout's second-revision folders hold 2.3)
endif
SPARE_BUILD ?= $(BUILD)/spare_cells
SPARE_HQ_BUILD ?= $(SPARE_BUILD)/$(HQ)
SPARE_TF_BUILD ?= $(SPARE_BUILD)/$(TF)
HANDOFF_CONFIG_FLAG_BUILD := $(BUILD)/config_flag
HANDOFF_SOURCE_1.0 := $(TF_BUILD)
HANDOFF_SOURCE_1.1 := $(SC_BUILD)
HANDOFF_SOURCE_1.2 := $(SPARE_TF_BUILD)
HANDOFF_SOURCE_1.3 := $(HANDOFF_CONFIG_FLAG_BUILD)
HANDOFF_SOURCE_2.3 := $(TF2_BUILD)
HANDOFF_PARTITION_SOURCE_1.0 := $(HQ_BUILD)
HANDOFF_PARTITION_SOURCE_1.1 := $(HQ_BUILD)
HANDOFF_PARTITION_SOURCE_1.2 := $(SPARE_HQ_BUILD)
HANDOFF_PARTITION_SOURCE_1.3 := $(SPARE_HQ_BUILD)
HANDOFF_PARTITION_SOURCE_2.3 := $(HQ2_BUILD)
HANDOFF_SOURCE ?= $(HANDOFF_SOURCE_$(HANDOFF_RELEASE))
HANDOFF_PARTITION_SOURCE ?= $(HANDOFF_PARTITION_SOURCE_$(HANDOFF_RELEASE))
ifeq ($(strip $(HANDOFF_SOURCE)),)
$(error HANDOFF_RELEASE must be 1.0, 1.1, 1.2, 1.3 or 2.3, or HANDOFF_SOURCE must name a build folder)
endif
ifeq ($(strip $(HANDOFF_PARTITION_SOURCE)),)
$(error HANDOFF_RELEASE must be 1.0, 1.1, 1.2, 1.3 or 2.3, or HANDOFF_PARTITION_SOURCE must name a build folder)
endif

# The top's settings: the final stage's capacitance scales, which the SPEF check reads, and the folder
# that the view sessions of a revision with settings of its own are pointed at
HANDOFF_SETTINGS_2.3 := $(TF2_SETTINGS)
HANDOFF_SETTINGS ?= $(or $(HANDOFF_SETTINGS_$(HANDOFF_RELEASE)),$(TF_SETTINGS))
HANDOFF_SPEF_SETTINGS := $(HANDOFF_SETTINGS)/final.tcl

# Levels whose spare cells the hand-off lists
HANDOFF_SPARE_LEVELS_1.2 := $(HQ) $(TF)
HANDOFF_SPARE_LEVELS_1.3 := $(HQ) $(TF)
HANDOFF_SPARE_LEVELS_2.3 := $(HQ) $(TF)
HANDOFF_SPARE_LEVELS ?= $(HANDOFF_SPARE_LEVELS_$(HANDOFF_RELEASE))

# Fixes of each level, as FIX=MAPPING, whose mappings (map/spares.tsv) name the spares that they take
HANDOFF_FIXES_1.3_$(TF) := config_flag=$(HANDOFF_CONFIG_FLAG_BUILD)/map/spares.tsv
handoff_fixes = $(HANDOFF_FIXES_$(HANDOFF_RELEASE)_$(1))
HANDOFF_MAPPINGS := $(foreach level,$(HANDOFF_SPARE_LEVELS),$(foreach fix,$(call handoff_fixes,$(level)),$(lastword $(subst =, ,$(fix)))))

# Masks
# A metal-only release is compared layer by layer with the release that it changes, and the masks
# whose shapes differ are the ones to order. Its changed nets are routed on Metal1 to Metal3, so no
# other mask may change.
HANDOFF_MASK_RELEASE_1.3 := 1.2
HANDOFF_MASK_BASE_1.3 := $(SPARE_TF_BUILD)/final/$(TF).gds
HANDOFF_MASKS_ALLOWED_1.3 := Metal1 Via1 Metal2 Via2 Metal3
# A new base is compared with the release that it replaces as well. Its cells and wires are all placed
# again, so every mask must change, and a mask drawn alike in both would mean that the hand-off holds
# the old layout on that layer.
HANDOFF_MASK_RELEASE_2.3 := 1.3
HANDOFF_MASK_BASE_2.3 := $(HANDOFF_CONFIG_FLAG_BUILD)/final/$(TF).gds
HANDOFF_MASKS_ALLOWED_2.3 := all
HANDOFF_MASKS_REQUIRED_2.3 := all
HANDOFF_MASK_RELEASE ?= $(HANDOFF_MASK_RELEASE_$(HANDOFF_RELEASE))
HANDOFF_MASK_BASE ?= $(HANDOFF_MASK_BASE_$(HANDOFF_RELEASE))
HANDOFF_MASKS_ALLOWED ?= $(HANDOFF_MASKS_ALLOWED_$(HANDOFF_RELEASE))
HANDOFF_MASKS_REQUIRED ?= $(HANDOFF_MASKS_REQUIRED_$(HANDOFF_RELEASE))

# A new base builds nothing of the releases before it. The released partition's views, which the
# released top's stage stamps hash, are no prerequisite of its hand-off, and the earlier GDS that its
# masks are compared with is read as it lies. A change to the released flow therefore never sends
# releases 1.0 to 1.3 back through their stages from here.
HANDOFF_NEW_BASE_2.3 := yes
HANDOFF_NEW_BASE ?= $(HANDOFF_NEW_BASE_$(HANDOFF_RELEASE))
HANDOFF_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(HANDOFF)/$(TF)
HANDOFF_PARTITION := $(HANDOFF)/$(HQ)
HANDOFF_CELLS := $(HANDOFF)/cells
HANDOFF_SPARES := $(HANDOFF)/spare_cells.tsv
HANDOFF_MASKS := $(HANDOFF)/masks.tsv
HANDOFF_WORK := $(TF_BUILD)/handoff
HANDOFF_PARTITION_INSTANCES := u_quad0 u_quad1 u_quad2 u_quad3
HANDOFF_VIEWS := $(HANDOFF_SOURCE)/views
HANDOFF_GDS := $(HANDOFF_SOURCE)/final/$(TF).gds
HANDOFF_PARTITION_VIEWS := $(HANDOFF_PARTITION_SOURCE)/views
HANDOFF_PARTITION_VIEW_FILES := $(HANDOFF_PARTITION_VIEWS)/$(HQ).lef \
    $(foreach corner,slow typ fast,$(HANDOFF_PARTITION_VIEWS)/$(HQ)_$(corner).lib)
HANDOFF_PARTITION_GDS := $(HANDOFF_PARTITION_SOURCE)/final/$(HQ).gds

# Mode constraints
# The block's SDC with its port budgets turned into plain numbers, one file a mode
TF_MODES := func shift

# $(call top_mode_sdcs,build folder)
top_mode_sdcs = $(foreach mode,$(TF_MODES),$(1)/views/$(TF)_$(mode).sdc)

# $(call top_mode_constraints,build folder)
define top_mode_constraints
$(call top_mode_sdcs,$(1)): $(1)/views/$(TF)_%.sdc: $(1)/final.odb $(TF_SDC) flow/handoff/mode_sdc.tcl flow/lib/flow.tcl \
        $(1)/final/$(TF)_slow.spef $(1)/final/$(TF)_fast.spef $(HQ_VIEW_FILES)
	@mkdir -p $(1)/views
	$(call top_view_environment,$(1)) SDC_DESIGN=$(TF) SDC_MODE=$$* SDC_SOURCE=$(abspath $(TF_SDC)) \
	    SDC_ODB=$(abspath $(1))/final/$(TF).odb SDC_OUTPUT=$$(abspath $$@) \
	    SPEF_SLOW=$(abspath $(1))/final/$(TF)_slow.spef SPEF_FAST=$(abspath $(1))/final/$(TF)_fast.spef; \
	$$(call place_and_route,flow/handoff/mode_sdc.tcl,$(1)/views/sdc_$$*.log)
endef

$(eval $(call top_mode_constraints,$(TF_BUILD)))

# The view rules of another top take the partition's views from the variables below as they stand when
# the rules are made, so these name the release's own partition for that moment and are then restored.
ifneq ($(abspath $(HANDOFF_SOURCE)),$(abspath $(TF_BUILD)))
handoff_released_macro_lefs := $(TF_MACRO_LEFS)
handoff_released_lib_slow := $(TF_LIB_SLOW)
handoff_released_lib_typ := $(TF_LIB_TYP)
handoff_released_lib_fast := $(TF_LIB_FAST)
handoff_released_view_files := $(HQ_VIEW_FILES)
TF_MACRO_LEFS := $(MACRO_LEFS) $(HANDOFF_PARTITION_VIEWS)/$(HQ).lef
TF_LIB_SLOW := $(LIB_SLOW) $(HANDOFF_PARTITION_VIEWS)/$(HQ)_slow.lib
TF_LIB_TYP := $(LIB_TYP) $(HANDOFF_PARTITION_VIEWS)/$(HQ)_typ.lib
TF_LIB_FAST := $(LIB_FAST) $(HANDOFF_PARTITION_VIEWS)/$(HQ)_fast.lib
HQ_VIEW_FILES := $(HANDOFF_PARTITION_VIEW_FILES)
$(eval $(call top_views,$(HANDOFF_SOURCE)))
$(eval $(call top_mode_constraints,$(HANDOFF_SOURCE)))
ifneq ($(HANDOFF_SETTINGS_$(HANDOFF_RELEASE)),)
$(call top_view_files,$(HANDOFF_SOURCE)): export FLOW_SETTINGS = $(abspath $(HANDOFF_SETTINGS))
endif
TF_MACRO_LEFS := $(handoff_released_macro_lefs)
TF_LIB_SLOW := $(handoff_released_lib_slow)
TF_LIB_TYP := $(handoff_released_lib_typ)
TF_LIB_FAST := $(handoff_released_lib_fast)
HQ_VIEW_FILES := $(handoff_released_view_files)
endif

# Spare-cell list
# One row a spare cell of each level, read from the level's routed database, with the cluster that its
# spare stage (in a base revision, its place stage) recorded, whether a change has used it and the fix
# whose mapping takes it. The session stops where the database and that record or a mapping disagree.
HANDOFF_SPARES := $(HANDOFF)/spare_cells.tsv
HANDOFF_SPARE_COLUMNS := level instance cell x_um y_um orientation cluster state fix
HANDOFF_SPARE_CLOCK_PIN := $(shell sed -n 's/^set spare_clock_pin //p' eco/spare_cells/settings.tcl 2>/dev/null)
HANDOFF_SPARE_HEADER := \# Spare cells of both levels, written by flow/handoff/spare_list.tcl from their routed databases. \
    x_um and y_um are the lower-left corner of the placed cell in its own level's coordinates, the orientation is DEF's, \
    a used spare is one that a change has wired into the logic, and fix names the change whose mapping takes it (- for a free spare). \
    Every spare of $(HQ) is present in each of $(HANDOFF_PARTITION_INSTANCES).
handoff_spare_source = $(if $(filter $(HQ),$(1)),$(HANDOFF_PARTITION_SOURCE),$(HANDOFF_SOURCE))

# A metal-only fix places no spare, so the record of the top's spares stays with the spare stage of 1.2.
HANDOFF_SPARE_STAGE_1.3 := $(SPARE_TF_BUILD)
HANDOFF_SPARE_STAGE ?= $(or $(HANDOFF_SPARE_STAGE_$(HANDOFF_RELEASE)),$(HANDOFF_SOURCE))
handoff_spare_record = $(if $(filter $(HQ),$(1)),$(HANDOFF_PARTITION_SOURCE),$(HANDOFF_SPARE_STAGE))/spares/cells.tsv

# $(call spare_session,level,stage's record,output,log)
spare_session = ( export SPARE_LEVEL=$(1) SPARE_CLOCK_PIN=$(HANDOFF_SPARE_CLOCK_PIN) SPARE_ODB=$(abspath $(call handoff_spare_source,$(1)))/final.odb \
    SPARE_RECORD=$(abspath $(2)) SPARE_OUTPUT=$(abspath $(3)) \
    SPARE_FIXES='$(foreach fix,$(call handoff_fixes,$(1)),$(firstword $(subst =, ,$(fix)))=$(abspath $(lastword $(subst =, ,$(fix)))))'; \
    $(call place_and_route,flow/handoff/spare_list.tcl,$(4)) )

# $(call spare_list,output)
spare_list = mkdir -p $(HANDOFF_WORK)/spares \
    && $(foreach level,$(HANDOFF_SPARE_LEVELS),$(call spare_session,$(level),$(call handoff_spare_record,$(level)),$(HANDOFF_WORK)/spares/$(level).tsv,$(HANDOFF_WORK)/spares/$(level).log) && ) \
    { echo "$(HANDOFF_SPARE_HEADER)"; echo $(HANDOFF_SPARE_COLUMNS) | tr ' ' '\t'; cat $(HANDOFF_SPARE_LEVELS:%=$(HANDOFF_WORK)/spares/%.tsv); } > $(1)

# $(call check_spares,spare list,summary)
check_spares = ( set -o pipefail; python3 flow/handoff/check_spares.py --list $(1) \
    --def $(foreach level,$(HANDOFF_SPARE_LEVELS),$(level)=$(call handoff_spare_source,$(level))/final/$(level).def) \
    --clock-pin $(HANDOFF_SPARE_CLOCK_PIN) $(foreach level,$(HANDOFF_SPARE_LEVELS),$(foreach fix,$(call handoff_fixes,$(level)),--used $(level):$(fix))) \
    | tee -a $(2) )

# Each layer of the top's GDS against the release before: the table, the masks that may change and
# those that must
# $(call compare_masks,GDS before,GDS after,table,summary,table to hold in place of writing one)
HANDOFF_MASK_THREADS ?= 4
compare_masks = $(KLAYOUT) -b -r flow/handoff/compare_masks.py -rd before_gds=$(1) -rd after_gds=$(2) \
    -rd layer_properties=$(HANDOFF_LAYER_PROPERTIES) -rd table=$(3) -rd allowed='$(HANDOFF_MASKS_ALLOWED)' -rd threads=$(HANDOFF_MASK_THREADS) \
    $(if $(HANDOFF_MASKS_REQUIRED),-rd required='$(HANDOFF_MASKS_REQUIRED)') -rd summary=$(4) $(if $(5),-rd claim=$(5))

# The block's GDS must hold the partition exactly as the partition's own GDS draws it.
# $(call check_gds,block GDS,partition GDS,summary)
check_gds = $(KLAYOUT) -b -r flow/handoff/check_gds.py -rd block_gds=$(1) -rd partition_gds=$(2) -rd partition=$(HQ) \
    -rd summary=$(3)

# Read-back checks
# The router's timer reads the views back: the pins of every LEF and Liberty view and of the
# netlist must agree in name and direction, each mode's SDC must read cleanly and leave nothing
# unconstrained on the block's slow model and on the netlist, and every SPEF must annotate the
# netlist. Any warning while the constraints are read fails the check.
HANDOFF_BLOCK_MODELS := $(foreach corner,slow typ fast,$(TF)_$(corner)) $(foreach corner,slow fast,$(TF)_shift_$(corner))
HANDOFF_PARTITION_MODELS := $(foreach corner,slow typ fast,$(HQ)_$(corner))

# $(call handoff_session,step,work folder,log name,variables)
handoff_session = ( export CHECK_STEP=$(1) CHECK_WORK=$(abspath $(2)) CHECK_TOP=$(TF) CHECK_PARTITION=$(HQ) $(4); \
    $(call place_and_route,flow/handoff/check_views.tcl,$(2)/$(3).log) )

# $(call check_handoff,block folder,partition folder,work folder,summary)
check_handoff = rm -rf $(3) && mkdir -p $(3) \
    && $(call handoff_session,lef,$(3),lef,CHECK_BLOCK_LEF=$(1)/$(TF).lef CHECK_PARTITION_LEF=$(2)/$(HQ).lef) \
    && $(foreach model,$(HANDOFF_BLOCK_MODELS),$(call handoff_session,liberty,$(3),liberty_$(model),CHECK_LIBERTY=$(1)/$(model).lib CHECK_CELL=$(TF)) && ) \
    $(foreach model,$(HANDOFF_PARTITION_MODELS),$(call handoff_session,liberty,$(3),liberty_$(model),CHECK_LIBERTY=$(2)/$(model).lib CHECK_CELL=$(HQ)) && ) \
    $(call handoff_session,model,$(3),model_func,CHECK_MODEL=$(1)/$(TF)_slow.lib CHECK_SDC=$(1)/$(TF)_func.sdc \
        CHECK_CELL_LIBS='$(LIB_SLOW)') \
    && $(call handoff_session,model,$(3),model_shift,CHECK_MODEL=$(1)/$(TF)_shift_slow.lib CHECK_SDC=$(1)/$(TF)_shift.sdc \
        CHECK_CELL_LIBS='$(LIB_SLOW)') \
    && $(foreach mode,$(TF_MODES),$(call handoff_session,netlist,$(3),netlist_$(mode),CHECK_NETLIST=$(1)/$(TF).v \
        CHECK_CELL_LIBS='$(LIB_SLOW)' CHECK_PARTITION_MODEL=$(2)/$(HQ)_slow.lib \
        CHECK_PARTITION_INSTANCES='$(HANDOFF_PARTITION_INSTANCES)' CHECK_SPEFS='$(TF_SPEF_CORNERS:%=$(1)/$(TF)_%.spef)' \
        CHECK_TIMED_SPEF=$(1)/$(TF)_slow.spef CHECK_SDC=$(1)/$(TF)_$(mode).sdc) && ) \
    $(foreach log,model_func model_shift $(TF_MODES:%=netlist_%),$(call check_log_after,$(3)/$(log).log,check_views: reading) && ) \
    python3 flow/handoff/check_views.py --work $(3) --top $(TF) --partition $(HQ) --block-dir $(1) --partition-dir $(2) \
        --block-models $(HANDOFF_BLOCK_MODELS) --partition-models $(HANDOFF_PARTITION_MODELS) \
        --sdc $(TF_MODES:%=$(1)/$(TF)_%.sdc) --spef $(foreach corner,$(TF_SPEF_CORNERS),$(corner)=$(1)/$(TF)_$(corner).spef) \
        --capacitance-settings $(HANDOFF_SPEF_SETTINGS) --summary $(4) \
    && grep -h '^check_views: .*worst setup' $(3)/model_*.log $(3)/netlist_*.log >> $(4) \
    && grep -h '^check_views: .*annotates' $(3)/netlist_func.log >> $(4)

# Hand-off folder
# Every view is copied from where the flow wrote it, the netlist with a line that names its writer.
# A top GDS that holds only the partition's abstract stops the hand-off. The partition's views are
# made before anything of the top, because the top's stage stamps hash them without depending on
# them, and a stamp taken while they are missing would send the top back to its floorplan.
HANDOFF_WRITER := the final stage of $(HANDOFF_SOURCE)

HANDOFF_DESCRIPTIONS := \
    --describe '$(TF)/$(TF).gds=GDS of the block with the partitions merged in (flow/$(TF)/merge_gds.py)' \
    --describe '$(TF)/$(TF).lef=LEF abstract: outline, pins, TopMetal1 supply straps, obstructions (router, flow/$(TF)/views.tcl)' \
    --describe '$(TF)/$(TF)_shift_*.lib=Liberty model in shift mode with the clock latency (router, flow/$(TF)/views.tcl)' \
    --describe '$(TF)/$(TF)_*.lib=Liberty model in func mode with the clock latency (router, flow/$(TF)/views.tcl)' \
    --describe '$(TF)/$(TF).v=routed netlist with the partitions as instances (router, $(HANDOFF_WRITER))' \
    --describe '$(TF)/$(TF)_*.spef=parasitics of one corner: nominal extraction with the capacitance unit scaled for the corner (router, $(HANDOFF_WRITER))' \
    --describe '$(TF)/$(TF)_*.sdc=constraints of one mode in plain numbers (router, flow/handoff/mode_sdc.tcl)' \
    --describe '$(HQ)/$(HQ).lef=partition LEF abstract (router, flow/$(HQ)/views.tcl)' \
    --describe '$(HQ)/$(HQ)_*.lib=partition Liberty model (router, flow/$(HQ)/views.tcl)' \
    --describe '$(HQ)/$(HQ).gds=partition GDS (flow/$(HQ)/merge_gds.py)' \
    --describe 'cells/*.tcl=cell-list script and netlist check (tclsh)' \
    --describe 'cells/approved_cells.txt=approved cells of the kit (flow/cells/approved_cells.tcl)' \
    --describe 'cells/dont_use_cells.txt=cells left out, for synthesis and repair (flow/cells/approved_cells.tcl)' \
    --describe 'cells/cell_kinds.tsv=every cell with its kind and verdict (flow/cells/approved_cells.tcl)' \
    --describe 'spare_cells.tsv=spare cells of both levels with their places, clusters, state and fix (router, flow/handoff/spare_list.tcl)' \
    --describe 'masks.tsv=each GDS layer of the top against release $(HANDOFF_MASK_RELEASE) with the masks that change (flow/handoff/compare_masks.py)' \
    --describe 'checks.txt=read-back checks of these views (flow/handoff/check_views.tcl, check_views.py, check_gds.py, check_spares.py, compare_masks.py)'

handoff: $(APPROVED_LIST) $(if $(HANDOFF_NEW_BASE),,$(HQ_VIEW_FILES)) $(HANDOFF_PARTITION_GDS) $(HANDOFF_PARTITION_VIEW_FILES) $(HANDOFF_GDS) \
        $(call top_view_files,$(HANDOFF_SOURCE)) $(call top_spefs,$(HANDOFF_SOURCE)) $(call top_mode_sdcs,$(HANDOFF_SOURCE)) \
        flow/handoff/check_views.tcl flow/handoff/check_views.py flow/handoff/check_gds.py flow/handoff/listing.py \
        $(if $(HANDOFF_SPARE_LEVELS),flow/handoff/spare_list.tcl flow/handoff/check_spares.py scripts/used_spares.py) \
        $(HANDOFF_MAPPINGS) $(if $(HANDOFF_MASK_BASE),$(if $(HANDOFF_NEW_BASE),,$(HANDOFF_MASK_BASE)) flow/handoff/compare_masks.py)
	@if [ -e $(HANDOFF_GDS).note ]; then cat $(HANDOFF_GDS).note; exit 1; fi
ifneq ($(strip $(HANDOFF_NEW_BASE)),)
	@if [ -n "$(HANDOFF_MASK_BASE)" ] && [ ! -f $(HANDOFF_MASK_BASE) ]; then \
	    echo "handoff: $(HANDOFF_MASK_BASE) is missing; make handoff HANDOFF_RELEASE=$(HANDOFF_MASK_RELEASE) builds it"; exit 1; fi
endif
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_PARTITION) $(HANDOFF_CELLS)
	cp $(HANDOFF_GDS) $(HANDOFF_VIEWS)/$(TF).lef $(HANDOFF_BLOCK_MODELS:%=$(HANDOFF_VIEWS)/%.lib) \
	    $(call top_spefs,$(HANDOFF_SOURCE)) $(call top_mode_sdcs,$(HANDOFF_SOURCE)) $(HANDOFF_TOP)/
	{ echo "// $(TF) routed netlist, partitions as instances, written by the router ($(HANDOFF_WRITER))"; \
	    cat $(HANDOFF_SOURCE)/final/$(TF).v; } > $(HANDOFF_TOP)/$(TF).v
	cp $(HANDOFF_PARTITION_VIEW_FILES) $(HANDOFF_PARTITION_GDS) $(HANDOFF_PARTITION)/
	cp -p flow/cells/approved_cells.tcl flow/cells/check_netlist.tcl $(APPROVED_LIST) $(DONT_USE_LIST) \
	    $(CELLS_BUILD)/cell_kinds.tsv $(HANDOFF_CELLS)/
	$(call check_handoff,$(HANDOFF_TOP),$(HANDOFF_PARTITION),$(HANDOFF_WORK)/check,$(HANDOFF)/checks.txt)
	$(call check_gds,$(HANDOFF_TOP)/$(TF).gds,$(HANDOFF_PARTITION)/$(HQ).gds,$(HANDOFF)/checks.txt)
ifneq ($(strip $(HANDOFF_SPARE_LEVELS)),)
	$(call spare_list,$(HANDOFF_SPARES))
	$(call check_spares,$(HANDOFF_SPARES),$(HANDOFF)/checks.txt)
endif
ifneq ($(strip $(HANDOFF_MASK_BASE)),)
	$(call compare_masks,$(HANDOFF_MASK_BASE),$(HANDOFF_TOP)/$(TF).gds,$(HANDOFF_MASKS),$(HANDOFF)/checks.txt)
endif
	python3 flow/handoff/listing.py $(HANDOFF) --output $(HANDOFF)/contents.txt \
	    --release '$(HANDOFF_RELEASE), top from $(HANDOFF_SOURCE), partition from $(HANDOFF_PARTITION_SOURCE)' \
	    $(HANDOFF_DESCRIPTIONS)
.PHONY: handoff

# The check on bad inputs
# A copy of the hand-off with one LEF pin removed must fail the pin comparison. Copies whose func SDC
# names a port or a clock that the block lacks, or holds an exception that no path takes, must fail
# the reading, and one whose func SDC lost an output's load must fail the text check. A copy that
# holds the typical SPEF in place of the slow one must fail the comparison of its capacitance unit
# with the final stage's settings. A partition GDS with one placed cell fewer than the block's GDS
# holds must fail the GDS comparison. A spare list with one spare left out or moved by one site must
# fail the comparison with the final DEFs, and a spare stage's record with one spare moved must stop
# the list's session. Where a fix has taken spares, a list that takes the fix off one of them must fail.
# Where the release's masks are compared, a top GDS with one box more on Activ must have that mask
# reported as changed, which the release may not, and a mask table that claims every layer alike must
# fail against the GDS files. A new base may change every mask and must, so there the earlier release's
# own GDS, given as the new one, must fail instead of the Activ case.
HANDOFF_TEST := $(TF_BUILD)/handoff_test
HANDOFF_CASES := tests/cases/handoff

handoff_comma := ,

# $(call handoff_copy,case folder)
handoff_copy = rm -rf $(1) && mkdir -p $(1)/$(TF) && ln -s $(abspath $(HANDOFF_TOP))/* $(1)/$(TF)/

# $(call handoff_expect_failure,name,command,expected message,log)
define handoff_expect_failure
	@if ( $(2) ) > $(4) 2>&1; then echo "test-handoff: the check passed $(1), see $(4)"; exit 1; fi
	@grep -q -F -e '$(3)' $(4) || { echo "test-handoff: the check failed on $(1) without \"$(3)\", see $(4)"; tail -20 $(4); exit 1; }
	@echo "test-handoff: the check rejects $(1) ($(3))"
endef

# $(call handoff_bad_sdc,case,constraint appended to the func SDC)
handoff_bad_sdc = $(call handoff_copy,$(HANDOFF_TEST)/$(1)) && rm $(HANDOFF_TEST)/$(1)/$(TF)/$(TF)_func.sdc \
    && cat $(HANDOFF_TOP)/$(TF)_func.sdc $(2) > $(HANDOFF_TEST)/$(1)/$(TF)/$(TF)_func.sdc

# $(call handoff_check_case,case)
handoff_check_case = $(call check_handoff,$(HANDOFF_TEST)/$(1)/$(TF),$(HANDOFF_PARTITION),$(HANDOFF_TEST)/$(1)/check,$(HANDOFF_TEST)/$(1)/checks.txt)

test-handoff: handoff
	$(call handoff_copy,$(HANDOFF_TEST)/lef)
	rm $(HANDOFF_TEST)/lef/$(TF)/$(TF).lef
	sed -f $(HANDOFF_CASES)/drop_pin.sed $(HANDOFF_TOP)/$(TF).lef > $(HANDOFF_TEST)/lef/$(TF)/$(TF).lef
	! cmp -s $(HANDOFF_TOP)/$(TF).lef $(HANDOFF_TEST)/lef/$(TF)/$(TF).lef
	$(call handoff_expect_failure,a LEF without seg_data[3],$(call handoff_check_case,lef),seg_data[3] (input) is in $(TF).v but not in $(TF).lef,$(HANDOFF_TEST)/lef.out)
	$(call handoff_bad_sdc,port,$(HANDOFF_CASES)/unmatched_port.sdc)
	$(call handoff_expect_failure,an SDC that names the port trk_valid_out,$(call handoff_check_case,port),trk_valid_out,$(HANDOFF_TEST)/port.out)
	$(call handoff_bad_sdc,clock,$(HANDOFF_CASES)/unknown_clock.sdc)
	$(call handoff_expect_failure,an SDC that names the clock ring_clock,$(call handoff_check_case,clock),ring_clock,$(HANDOFF_TEST)/clock.out)
	$(call handoff_bad_sdc,exception,$(HANDOFF_CASES)/pathless_exception.sdc)
	$(call handoff_expect_failure,an SDC with an exception that no path takes,$(call handoff_check_case,exception),model_func.log: ,$(HANDOFF_TEST)/exception.out)
	$(call handoff_copy,$(HANDOFF_TEST)/load)
	rm $(HANDOFF_TEST)/load/$(TF)/$(TF)_func.sdc
	sed -f $(HANDOFF_CASES)/drop_load.sed $(HANDOFF_TOP)/$(TF)_func.sdc > $(HANDOFF_TEST)/load/$(TF)/$(TF)_func.sdc
	$(call handoff_expect_failure,an SDC without the load on trk_valid,$(call handoff_check_case,load),no load on 1 ports$(handoff_comma) such as trk_valid,$(HANDOFF_TEST)/load.out)
	$(call handoff_copy,$(HANDOFF_TEST)/spef)
	rm $(HANDOFF_TEST)/spef/$(TF)/$(TF)_slow.spef
	ln -s $(abspath $(HANDOFF_TOP))/$(TF)_typ.spef $(HANDOFF_TEST)/spef/$(TF)/$(TF)_slow.spef
	$(call handoff_expect_failure,the typical SPEF in place of the slow one,$(call handoff_check_case,spef),$(TF)_slow.spef: capacitance unit,$(HANDOFF_TEST)/spef.out)
	rm -rf $(HANDOFF_TEST)/gds && mkdir -p $(HANDOFF_TEST)/gds
	$(KLAYOUT) -b -r $(HANDOFF_CASES)/drop_cell.py -rd input=$(HANDOFF_PARTITION)/$(HQ).gds \
	    -rd output=$(HANDOFF_TEST)/gds/$(HQ).gds
	$(call handoff_expect_failure,a partition GDS with one placed cell fewer,$(call check_gds,$(HANDOFF_TOP)/$(TF).gds,$(HANDOFF_TEST)/gds/$(HQ).gds,$(HANDOFF_TEST)/gds/checks.txt),placements differ,$(HANDOFF_TEST)/gds.out)
ifneq ($(strip $(HANDOFF_SPARE_LEVELS)),)
	rm -rf $(HANDOFF_TEST)/spares && mkdir -p $(HANDOFF_TEST)/spares
	awk -f $(HANDOFF_CASES)/drop_spare.awk -v level=$(HQ) $(HANDOFF_SPARES) > $(HANDOFF_TEST)/spares/missing.tsv
	! cmp -s $(HANDOFF_SPARES) $(HANDOFF_TEST)/spares/missing.tsv
	$(call handoff_expect_failure,a spare list without one spare of the partition,$(call check_spares,$(HANDOFF_TEST)/spares/missing.tsv,$(HANDOFF_TEST)/spares/missing.txt),is in $(HQ).def but not in missing.tsv,$(HANDOFF_TEST)/spares/missing.out)
	awk -f $(HANDOFF_CASES)/move_spare.awk -v level=$(TF) $(HANDOFF_SPARES) > $(HANDOFF_TEST)/spares/moved.tsv
	! cmp -s $(HANDOFF_SPARES) $(HANDOFF_TEST)/spares/moved.tsv
	$(call handoff_expect_failure,a spare list with one spare of the top moved by a site,$(call check_spares,$(HANDOFF_TEST)/spares/moved.tsv,$(HANDOFF_TEST)/spares/moved.txt),in moved.tsv but at,$(HANDOFF_TEST)/spares/moved.out)
	awk -f $(HANDOFF_CASES)/move_spare.awk -v level=$(HQ) $(HANDOFF_PARTITION_SOURCE)/spares/cells.tsv > $(HANDOFF_TEST)/spares/cells.tsv
	! cmp -s $(HANDOFF_PARTITION_SOURCE)/spares/cells.tsv $(HANDOFF_TEST)/spares/cells.tsv
	$(call handoff_expect_failure,a spare record with one spare moved by a site,$(call spare_session,$(HQ),$(HANDOFF_TEST)/spares/cells.tsv,$(HANDOFF_TEST)/spares/$(HQ).tsv,$(HANDOFF_TEST)/spares/record.log),in the database but at,$(HANDOFF_TEST)/spares/record.out)
endif
ifneq ($(strip $(HANDOFF_MAPPINGS)),)
	awk -f $(HANDOFF_CASES)/drop_fix.awk -v level=$(TF) $(HANDOFF_SPARES) > $(HANDOFF_TEST)/spares/unfixed.tsv
	! cmp -s $(HANDOFF_SPARES) $(HANDOFF_TEST)/spares/unfixed.tsv
	$(call handoff_expect_failure,a spare list with the fix taken off a used spare,$(call check_spares,$(HANDOFF_TEST)/spares/unfixed.tsv,$(HANDOFF_TEST)/spares/unfixed.txt),names the fix - in unfixed.tsv,$(HANDOFF_TEST)/spares/unfixed.out)
endif
ifneq ($(strip $(HANDOFF_MASK_BASE)),)
	rm -rf $(HANDOFF_TEST)/masks && mkdir -p $(HANDOFF_TEST)/masks
ifeq ($(strip $(HANDOFF_MASKS_REQUIRED)),)
	$(KLAYOUT) -b -r $(HANDOFF_CASES)/add_shape.py -rd input=$(HANDOFF_TOP)/$(TF).gds -rd output=$(HANDOFF_TEST)/masks/$(TF).gds \
	    -rd layer=1 -rd datatype=0
	$(call handoff_expect_failure,a top GDS with a box more on Activ,$(call compare_masks,$(HANDOFF_MASK_BASE),$(HANDOFF_TEST)/masks/$(TF).gds,$(HANDOFF_TEST)/masks/masks.tsv,$(HANDOFF_TEST)/masks/checks.txt),the Activ mask changes,$(HANDOFF_TEST)/masks/activ.out)
	awk -F '\t' '$$2 == "1/0" && $$8 == "yes" { found = 1 } END { exit !found }' $(HANDOFF_TEST)/masks/masks.tsv
else
	$(call handoff_expect_failure,release $(HANDOFF_MASK_RELEASE)'s top GDS as the new one,$(call compare_masks,$(HANDOFF_MASK_BASE),$(HANDOFF_MASK_BASE),$(HANDOFF_TEST)/masks/masks.tsv,$(HANDOFF_TEST)/masks/checks.txt),the Activ mask is drawn alike,$(HANDOFF_TEST)/masks/reused.out)
	awk -F '\t' 'NR > 2 && $$3 != "-" && $$8 == "yes" { changed = 1 } END { exit changed }' $(HANDOFF_TEST)/masks/masks.tsv
endif
	sed -f $(HANDOFF_CASES)/claim_alike.sed $(HANDOFF_MASKS) > $(HANDOFF_TEST)/masks/alike.tsv
	! cmp -s $(HANDOFF_MASKS) $(HANDOFF_TEST)/masks/alike.tsv
	$(call handoff_expect_failure,a mask table that claims every layer alike,$(call compare_masks,$(HANDOFF_MASK_BASE),$(HANDOFF_TOP)/$(TF).gds,$(HANDOFF_TEST)/masks/unused.tsv,$(HANDOFF_TEST)/masks/alike.txt,$(HANDOFF_TEST)/masks/alike.tsv),alike.tsv gives Metal2.drawing (10/0) shapes_differ no and changes no$(handoff_comma) but it changes,$(HANDOFF_TEST)/masks/alike.out)
endif
	@echo "test-handoff: the read-back check rejects every bad input"
.PHONY: test-handoff
