# The project's own checks, for the targets that the sign-off command does not measure

OWN_BUILD := $(BUILD)/own_checks
OWN_THREADS := 2
SIM_THREADS := $(OWN_THREADS)
OWN_TOP := track_finder
OWN_PARTITION := hough_quadrant
OWN_PARTITION_INSTANCES := u_quad0 u_quad1 u_quad2 u_quad3
OWN_LEVELS := $(OWN_PARTITION) $(OWN_TOP)
OWN_SDC := constraints/$(OWN_TOP).sdc

OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
own_make = $(MAKE) --no-print-directory -f $(OWN_MAKEFILE)

$(OWN_BUILD)/%: PNR_THREADS := $(OWN_THREADS)

# Makes every target even after one fails, then fails if any did
# $(call own_run_all,targets,result files)
own_run_all = status=0; \
    for target in $(1); do $(own_make) $$target || status=1; done; \
    $(if $(2),echo "---"; cat $(2) 2>/dev/null | grep -E ': (PASS|FAIL|REPORTED)' || echo "no result written";) \
    exit $$status

# Runs
# OWN_TOP_RUN and OWN_PARTITION_RUN name the sign-off configurations of the two levels, the released ones
# by default. The checks read each level's files as its configuration names them (design, synthesized
# netlist, final DEF and, for the top, the partition's LEF), and the layouts of its sign-off folder.
# A hierarchy other than the released one writes its results under a folder named after its top.
OWN_TOP_RUN ?= $(OWN_TOP)
OWN_PARTITION_RUN ?= $(OWN_PARTITION)
OWN_RUN_$(OWN_PARTITION) := $(OWN_PARTITION_RUN)
OWN_RUN_$(OWN_TOP) := $(OWN_TOP_RUN)
ifeq ($(OWN_TOP_RUN),$(OWN_TOP))
OWN_RUN_BUILD := $(OWN_BUILD)
else
OWN_RUN_BUILD := $(OWN_BUILD)/$(OWN_TOP_RUN)
endif

# Spares that fixes have taken
# OWN_USED lists each metal-only fix of the top as FIX=MAPPING, the mapping being the fix's map/spares.tsv.
# A taken spare may be wired, and a taken flop sits in a chain with its Q loaded; every other spare is
# held to the plan. The partition has no fix of its own.
OWN_USED ?=
OWN_USED_$(OWN_TOP) := $(OWN_USED)
OWN_USED_$(OWN_PARTITION) :=
own_used_options = $(foreach used,$(1),--used $(used))

# $(call own_config,run,key): a quoted value of the run's sign-off configuration
own_config = $(shell sed -n 's/^$(2) *= *"\(.*\)"$$/\1/p' signoff/$(1).toml 2>/dev/null)
OWN_TOP_DESIGN ?= $(call own_config,$(OWN_TOP_RUN),design)
OWN_SYNTH_$(OWN_PARTITION) := $(call own_config,$(OWN_PARTITION_RUN),synth)
OWN_SYNTH_$(OWN_TOP) := $(call own_config,$(OWN_TOP_RUN),synth)
OWN_PARTITION_LEF := $(call own_config,$(OWN_TOP_RUN),lef)
OWN_PARTITION_VIEWS := $(patsubst %/,%,$(dir $(OWN_PARTITION_LEF)))

# Layouts
# The checks read the sign-off layout of each level and the flow's final DEF and netlist. With
# OWN_SOURCE=placed they read a stand-in that own-stand-in makes from each level's database of
# OWN_STAND_IN_STAGE, with parasitics estimated from placement, so that every check can be run before
# the levels are routed.
OWN_SOURCE ?= signoff
OWN_SIGNOFF_ROOT ?= $(BUILD)/signoff
OWN_FINAL_$(OWN_PARTITION) ?= $(patsubst %/,%,$(dir $(call own_config,$(OWN_PARTITION_RUN),def)))
OWN_FINAL_$(OWN_TOP) ?= $(patsubst %/,%,$(dir $(call own_config,$(OWN_TOP_RUN),def)))
ifeq ($(OWN_SOURCE),placed)
OWN_LAYOUT_ROOT := $(OWN_RUN_BUILD)/stand_in
own_def = $(OWN_LAYOUT_ROOT)/$(OWN_RUN_$(1))/layout/final.def
own_final_netlist = $(call own_netlist,$(1))
else
OWN_LAYOUT_ROOT := $(OWN_SIGNOFF_ROOT)
own_def = $(OWN_FINAL_$(1))/$(1).def
own_final_netlist = $(OWN_FINAL_$(1))/$(1).v
endif
OWN_RESULTS := $(OWN_RUN_BUILD)/$(OWN_SOURCE)
own_netlist = $(OWN_LAYOUT_ROOT)/$(OWN_RUN_$(1))/layout/final.v
# Sign-off names its parasitics after the kit's corners, the placed stand-in after the corner's role
OWN_SPEF_slow := slow_1p08V_125C
OWN_SPEF_fast := fast_1p32V_m40C
own_spef = $(firstword $(wildcard $(OWN_LAYOUT_ROOT)/$(OWN_RUN_$(1))/parasitics/$(OWN_SPEF_$(2)).spef) \
    $(OWN_LAYOUT_ROOT)/$(OWN_RUN_$(1))/parasitics/$(2).spef)

OWN_MACRO_LEFS_$(OWN_PARTITION) := $(MACRO_LEFS)
OWN_MACRO_LEFS_$(OWN_TOP) := $(MACRO_LEFS) $(OWN_PARTITION_LEF)
OWN_LIB_slow := $(LIB_SLOW)
OWN_LIB_fast := $(LIB_FAST)

OWN_STAND_IN_STAGE ?= place
ifeq ($(OWN_TOP_RUN),$(OWN_TOP))
OWN_STAND_IN_ODB_$(OWN_PARTITION) ?= $(BUILD)/$(OWN_PARTITION)/$(OWN_STAND_IN_STAGE).odb
OWN_STAND_IN_ODB_$(OWN_TOP) ?= $(BUILD)/$(OWN_TOP)/$(OWN_STAND_IN_STAGE).odb
else
# An ECO of a routed level has no placed stage, so both levels stand in with their final databases.
# A placed partition would leave the top's clock tree balanced against insertion it does not have.
OWN_STAND_IN_ODB_$(OWN_PARTITION) ?= $(OWN_FINAL_$(OWN_PARTITION))/$(OWN_PARTITION).odb
OWN_STAND_IN_ODB_$(OWN_TOP) ?= $(OWN_FINAL_$(OWN_TOP))/$(OWN_TOP).odb
endif
OWN_STAND_IN_LIBS_$(OWN_PARTITION) := $(LIB_SLOW)
OWN_STAND_IN_LIBS_$(OWN_TOP) := $(LIB_SLOW) $(OWN_PARTITION_VIEWS)/$(OWN_PARTITION)_slow.lib

# $(call own_stand_in,level)
define own_stand_in
	@mkdir -p $(OWN_RUN_BUILD)/stand_in/$(OWN_RUN_$(1))
	@test -s $(OWN_STAND_IN_ODB_$(1)) || { echo "own-stand-in: no $(OWN_STAND_IN_ODB_$(1))"; exit 1; }
	@export MACRO_LEFS='$(OWN_MACRO_LEFS_$(1))' LIB_SLOW='$(OWN_STAND_IN_LIBS_$(1))' \
	    STAND_IN_ODB=$(OWN_STAND_IN_ODB_$(1)) STAND_IN_DIR=$(OWN_RUN_BUILD)/stand_in/$(OWN_RUN_$(1)); \
	    $(call place_and_route,tests/cases/scripts/placed_parasitics.tcl,$(OWN_RUN_BUILD)/stand_in/$(OWN_RUN_$(1))/stand_in.log)

endef

own-stand-in: PNR_THREADS := $(OWN_THREADS)
own-stand-in:
	$(foreach level,$(OWN_LEVELS),$(call own_stand_in,$(level)))
	@echo "own-stand-in: placed layouts of $(foreach level,$(OWN_LEVELS),$(OWN_RUN_$(level))) under $(OWN_RUN_BUILD)/stand_in"
.PHONY: own-stand-in

# Flat timing and clock
# One session a mode and corner; the stem of a result is MODE_CORNER.
OWN_CLOCK_LATENCY_MAX := 5.1
OWN_CLOCK_SKEW_MAX := 0.7

# $(call own_flat_session,mode,corner,checks,sdc files,top netlist,result)
own_flat_session = export FLAT_TOP=$(OWN_TOP) FLAT_PARTITION=$(OWN_PARTITION) FLAT_INSTANCES='$(OWN_PARTITION_INSTANCES)' \
    FLAT_TOP_NETLIST=$(5) FLAT_PARTITION_NETLIST=$(call own_netlist,$(OWN_PARTITION)) \
    FLAT_TOP_SPEF=$(call own_spef,$(OWN_TOP),$(2)) FLAT_PARTITION_SPEF=$(call own_spef,$(OWN_PARTITION),$(2)) \
    FLAT_LIBERTY='$(OWN_LIB_$(2))' FLAT_SDC='$(4)' FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS=$(3) \
    FLAT_CLOCK=core_clk FLAT_OTHER_CLOCKS=ring_clk FLAT_GATE_PATTERN='*slgcp*' FLAT_LATENCY_MAX=$(OWN_CLOCK_LATENCY_MAX) FLAT_SKEW_MAX=$(OWN_CLOCK_SKEW_MAX) \
    FLAT_RESULT=$(6); \
    $(call place_and_route,scripts/flat_timing.tcl,$(6:.txt=.log))

OWN_FLAT_RESULTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(OWN_RESULTS)/flat/$(mode)_$(corner).txt))
OWN_CLOCK_RESULTS := $(OWN_RESULTS)/clock/func_slow.txt $(OWN_RESULTS)/clock/func_fast.txt

$(OWN_RESULTS)/flat/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call own_flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),slack,$(OWN_SDC),$(call own_netlist,$(OWN_TOP)),$@)

$(OWN_RESULTS)/clock/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call own_flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),clock,$(OWN_SDC),$(call own_netlist,$(OWN_TOP)),$@)

own-flat-timing:
	@$(call own_run_all,$(OWN_FLAT_RESULTS),$(OWN_FLAT_RESULTS))

own-clock:
	@$(call own_run_all,$(OWN_CLOCK_RESULTS),$(OWN_CLOCK_RESULTS))

# Hold buffers and utilization
# Hold repair names its buffers hold followed by a number. Spare cells are named spare_ and are never
# hold buffers, even where a pattern would match them.
OWN_HOLD_PATTERNS := hold*
OWN_SPARE_PATTERN := spare_*
OWN_HOLD_SHARE_MAX := 0.10

# The partition starts at 52% and the floorplan allows it 62% once placed. The top has no target of
# its own and is held only below 100%.
OWN_UTILIZATION_MIN_$(OWN_PARTITION) := 0.50
OWN_UTILIZATION_MAX_$(OWN_PARTITION) := 0.62
OWN_UTILIZATION_MIN_$(OWN_TOP) := 0.0
OWN_UTILIZATION_MAX_$(OWN_TOP) := 1.0

# $(call own_layout_session,script,level,layout,result)
own_layout_session = export CHECK_LEVEL=$(2) CHECK_LAYOUT=$(3) CHECK_RESULT=$(4) MACRO_LEFS='$(OWN_MACRO_LEFS_$(2))' \
    HOLD_BUFFER_PATTERNS='$(OWN_HOLD_PATTERNS)' HOLD_BUFFER_SHARE_MAX=$(OWN_HOLD_SHARE_MAX) SPARE_PATTERN='$(OWN_SPARE_PATTERN)' \
    UTILIZATION_MIN=$(OWN_UTILIZATION_MIN_$(2)) UTILIZATION_MAX=$(OWN_UTILIZATION_MAX_$(2)); \
    $(call place_and_route,$(1),$(4:.txt=.log))

OWN_HOLD_RESULTS := $(foreach level,$(OWN_LEVELS),$(OWN_RESULTS)/hold_buffers/$(level).txt)
OWN_UTILIZATION_RESULTS := $(foreach level,$(OWN_LEVELS),$(OWN_RESULTS)/utilization/$(level).txt)

$(OWN_RESULTS)/hold_buffers/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call own_layout_session,scripts/hold_buffers.tcl,$*,$(call own_def,$*),$@)

$(OWN_RESULTS)/utilization/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call own_layout_session,scripts/utilization.tcl,$*,$(call own_def,$*),$@)

own-hold-buffers:
	@$(call own_run_all,$(OWN_HOLD_RESULTS),$(OWN_HOLD_RESULTS))

own-utilization:
	@$(call own_run_all,$(OWN_UTILIZATION_RESULTS),$(OWN_UTILIZATION_RESULTS))

# Scan shift
# Cells come from the Liberty functions, whose flops update after every clock edge of the step has
# settled, so the buffers of a clock tree cannot race the data. The clock gate has no function there
# and has a model of its own.
OWN_SCAN_SEED ?= 1
OWN_CELL_MODELS := $(OWN_BUILD)/models/cells.v
OWN_SRAM_MODELS := $(SRAM)/verilog/$(SRAM_CELL).v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
OWN_SCAN_LIBERTY := $(foreach liberty,$(LIB_TYP),--liberty $(liberty))
OWN_SCAN_NETLISTS_$(OWN_PARTITION) = $(call own_netlist,$(OWN_PARTITION))
OWN_SCAN_NETLISTS_$(OWN_TOP) = $(call own_netlist,$(OWN_PARTITION)) $(call own_netlist,$(OWN_TOP))

$(OWN_CELL_MODELS): $(firstword $(LIB_TYP))
	@mkdir -p $(dir $@)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(dir $@)/models.log 2>&1 \
	    || { tail -20 $(dir $@)/models.log; exit 1; }

# With a reference chain table of the level before its fixes, every chain must keep that length plus the
# spare flops that the fixes have stitched into it.
OWN_SCAN_REFERENCE ?=
OWN_SCAN_REFERENCE_$(OWN_TOP) = $(OWN_SCAN_REFERENCE)
OWN_SCAN_REFERENCE_$(OWN_PARTITION) =

# $(call own_scan_shift,level,netlists,result folder)
define own_scan_shift
	@mkdir -p $(3)
	@rm -f $(3)/$(1).log
	python3 scripts/scan_shift/trace_chains.py --top $(1) $(OWN_SCAN_LIBERTY) --spare-pattern '$(OWN_SPARE_PATTERN)' \
	    $(call own_used_options,$(OWN_USED_$(1))) $(if $(OWN_SCAN_REFERENCE_$(1)),--reference $(OWN_SCAN_REFERENCE_$(1))) \
	    --lengths $(3)/$(1).chains.tsv --plusargs $(3)/$(1).plusargs $(2) | tee $(3)/$(1).trace.txt; \
	    exit $${PIPESTATUS[0]}
	@printf '%s\n' +define+FUNCTIONAL $(OWN_CELL_MODELS) scripts/scan_shift/sg13g2_slgcp_1.v $(OWN_SRAM_MODELS) \
	    $(2) scripts/scan_shift/scan_chain_check.sv scripts/scan_shift/$(1)_scan_tb.sv > $(3)/$(1).f
	@$(call own_simulate,$(3)/$(1).f $(3)/$(1).plusargs,$(1)_scan_tb,$(OWN_SCAN_SEED),$(3)/$(1).sim.log) \
	    || { tail -20 $(3)/$(1).sim.log; exit 1; }
	@grep -q "scan_shift: PASS" $(3)/$(1).sim.log || { tail -20 $(3)/$(1).sim.log; exit 1; }
	@grep "scan_shift:" $(3)/$(1).sim.log
endef

OWN_SCAN_RESULTS := $(foreach level,$(OWN_LEVELS),$(OWN_RESULTS)/scan_shift/$(level).done)

$(OWN_RESULTS)/scan_shift/%.done: $(OWN_CELL_MODELS) FORCE
	@rm -f $@
	$(call own_scan_shift,$*,$(OWN_SCAN_NETLISTS_$*),$(dir $@))
	@echo "$* $$(grep -h 'scan_shift: PASS' $(dir $@)/$*.sim.log)$$(sed -n 's/^scan chains: note, \(.*spare.*\)/; \1/p' $(dir $@)/$*.trace.txt | tr -d '\n')" > $@

own-scan-shift:
	@$(call own_run_all,$(OWN_SCAN_RESULTS),$(OWN_RESULTS)/scan_shift/*.trace.txt $(OWN_SCAN_RESULTS))

# Four-state reset check
# It runs on the RTL, on the synthesized netlists and on the final netlists of both levels, with
# the kit's cell models, which include the clock gate and give fill, decap and antenna cells no
# function. The bench holds scan_en and test_mode low and leaves the scan inputs unknown, so a scan
# flop's multiplexer must pass its functional input alone.
OWN_RESET_SEEDS ?= 1 2 3
OWN_RESET_BUILD := $(OWN_RESULTS)/reset_xcheck
OWN_RESET_BENCH := scripts/reset_xcheck/reset_xcheck_tb.sv
OWN_RESET_MODELS := $(OWN_SRAM_MODELS) $(STDCELL)/verilog/sg13g2_udp.v $(STDCELL)/verilog/sg13g2_stdcell.v
OWN_RESET_NETLISTS = $(OWN_SYNTH_$(OWN_PARTITION)) $(OWN_SYNTH_$(OWN_TOP))
OWN_RESET_FINAL_NETLISTS = $(foreach level,$(OWN_LEVELS),$(call own_final_netlist,$(level)))
OWN_RESET_SOURCES_netlist = $(OWN_RESET_NETLISTS)
OWN_RESET_SOURCES_final = $(OWN_RESET_FINAL_NETLISTS)

# The synthesized netlists hold no spare cell, so only the final ones are read with the fixes' mappings.
OWN_RESET_USED_final = $(OWN_USED_$(OWN_TOP))

# $(call own_reset_list,design or nothing,netlists,file list,mappings of the top's fixes,module they name)
own_reset_list = python3 scripts/reset_xcheck/file_list.py $(if $(1),--design $(1)) \
    $(foreach netlist,$(2),--netlist $(netlist)) $(foreach model,$(OWN_RESET_MODELS),--model $(model)) \
    --bench $(OWN_RESET_BENCH) --spare-pattern '$(OWN_SPARE_PATTERN)' --output $(3) \
    $(if $(4),$(call own_used_options,$(4)) --used-module $(or $(5),$(OWN_TOP)))

# $(call own_reset_run,file list,log)
define own_reset_run
	@$(call own_simulate,$(1),reset_xcheck_tb,$(seed),$(2).seed$(seed)) \
	    || { tail -20 $(2).seed$(seed); exit 1; }
	@grep -q "reset_xcheck: PASS" $(2).seed$(seed) || { tail -20 $(2).seed$(seed); exit 1; }
	@echo "seed $(seed): $$(grep 'reset_xcheck: PASS' $(2).seed$(seed))"

endef

$(OWN_RESET_BUILD)/%.done: FORCE
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call own_reset_list,$(if $(OWN_RESET_SOURCES_$*),,$(OWN_TOP_DESIGN)),$(OWN_RESET_SOURCES_$*),$(dir $@)$*.f,$(OWN_RESET_USED_$*)) \
	    | tee $(dir $@)$*.list.txt; exit $${PIPESTATUS[0]}
	$(foreach seed,$(OWN_RESET_SEEDS),$(call own_reset_run,$(dir $@)$*.f,$(dir $@)$*.log))
	@echo "reset_xcheck $*: PASS, seeds $(OWN_RESET_SEEDS)$$(sed -n 's/^reset_xcheck: note, /; /p' $(dir $@)$*.list.txt | tr -d '\n')" | tee $@

OWN_RESET_RESULTS := $(foreach source,rtl netlist final,$(OWN_RESET_BUILD)/$(source).done)

own-reset-xcheck:
	@$(call own_run_all,$(OWN_RESET_RESULTS),$(OWN_RESET_RESULTS))

# Spare cells
# Each level's final DEF against its plan: the spare stage's settings of release 1.2, or a level's own
# plan in OWN_SPARE_SETTINGS_<level>. A level of the design whose plan gives it no grid fails, because its
# cluster count would go unchecked. Only the small test layout has no grid. The check runs only on
# hierarchies that have spares (OWN_SPARES=1).
OWN_SPARES ?= 0
OWN_SPARE_SETTINGS := eco/spare_cells/settings.tcl
OWN_SPARE_SETTINGS_$(OWN_PARTITION) ?= $(OWN_SPARE_SETTINGS)
OWN_SPARE_SETTINGS_$(OWN_TOP) ?= $(OWN_SPARE_SETTINGS)
OWN_SPARE_LIBERTY := $(firstword $(LIB_SLOW))

# $(call own_spare_check,level,DEF,result,mappings of the level's fixes)
own_spare_check = python3 scripts/spare_cells.py --level $(1) --def $(2) \
    --settings $(or $(OWN_SPARE_SETTINGS_$(1)),$(OWN_SPARE_SETTINGS)) $(if $(filter $(OWN_LEVELS),$(1)),--require-grid) \
    --liberty $(OWN_SPARE_LIBERTY) $(foreach lef,$(SC_LEF) $(OWN_MACRO_LEFS_$(1)),--lef $(lef)) --result $(3) \
    $(call own_used_options,$(4))

# dont_touch lives only in the database, so that part reads the level's final database in a layout
# session.
# $(call own_spare_dont_touch,level,database,result,mappings of the level's fixes)
own_spare_dont_touch = export CHECK_LEVEL=$(1) CHECK_LAYOUT=$(2) CHECK_RESULT=$(3) SPARE_PATTERN='$(OWN_SPARE_PATTERN)' \
    USED_MAPPINGS='$(4)'; \
    $(call place_and_route,scripts/spare_dont_touch.tcl,$(3:.txt=.log))

OWN_SPARE_RESULTS := $(foreach level,$(OWN_LEVELS),$(OWN_RESULTS)/spare_cells/$(level).txt \
    $(OWN_RESULTS)/spare_dont_touch/$(level).txt)

$(OWN_RESULTS)/spare_cells/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call own_spare_check,$*,$(call own_def,$*),$@,$(OWN_USED_$*))

$(OWN_RESULTS)/spare_dont_touch/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(call own_spare_dont_touch,$*,$(OWN_FINAL_$*)/$*.odb,$@,$(OWN_USED_$*))

own-spare-cells:
	@$(call own_run_all,$(OWN_SPARE_RESULTS),$(OWN_SPARE_RESULTS))

# All checks
OWN_CHECKS := own-flat-timing own-clock own-hold-buffers own-utilization own-scan-shift own-reset-xcheck \
    $(if $(filter 1,$(OWN_SPARES)),own-spare-cells)

own-checks:
	@for run in $(OWN_PARTITION_RUN) $(OWN_TOP_RUN); do \
	    test -s signoff/$$run.toml || { echo "own checks: no signoff/$$run.toml"; exit 1; }; done
	@$(call own_run_all,$(OWN_CHECKS),)

own-checks-placed: own-stand-in
	@$(own_make) own-checks OWN_SOURCE=placed

# The segment-count ECO's top with the released partition, after the ECO's sign-off run
own-checks-segment-count:
	@$(own_make) own-checks OWN_TOP_RUN=track_finder_segment_count

# Release 1.2, both levels with spare cells, after their sign-off runs
own-checks-spare-cells:
	@$(own_make) own-checks OWN_TOP_RUN=track_finder_spare_cells OWN_PARTITION_RUN=hough_quadrant_spare_cells OWN_SPARES=1

# Release 1.3, the configuration flag's top over the 1.2 partition, after the top's sign-off run. The
# flag's spares come from its mapping, and the top's chains are held to their lengths in the 1.2 run of
# own-checks-spare-cells, which must have run first.
OWN_CONFIG_FLAG_MAPPING := $(BUILD)/config_flag/map/spares.tsv
OWN_SPARE_CELLS_CHAINS := $(OWN_BUILD)/track_finder_spare_cells/signoff/scan_shift/$(OWN_TOP).chains.tsv
own-checks-config-flag:
	@$(own_make) own-checks OWN_TOP_RUN=track_finder_config_flag OWN_PARTITION_RUN=hough_quadrant_spare_cells OWN_SPARES=1 \
	    OWN_USED=config_flag=$(OWN_CONFIG_FLAG_MAPPING) OWN_SCAN_REFERENCE=$(OWN_SPARE_CELLS_CHAINS)

# Release 2.0, both levels with the spares of the base flow, each level held to its own plan
OWN_REV2_SPARES := OWN_SPARE_SETTINGS_$(OWN_PARTITION)=flow/$(OWN_PARTITION)_rev2/settings/spares.tcl \
    OWN_SPARE_SETTINGS_$(OWN_TOP)=flow/$(OWN_TOP)_rev2/settings/spares.tcl
own-checks-rev2:
	@$(own_make) own-checks OWN_TOP_RUN=track_finder_rev2 OWN_PARTITION_RUN=hough_quadrant_rev2 OWN_SPARES=1 \
	    $(OWN_REV2_SPARES)

.PHONY: own-flat-timing own-clock own-hold-buffers own-utilization own-scan-shift own-reset-xcheck own-spare-cells
.PHONY: own-checks own-checks-placed own-checks-segment-count own-checks-spare-cells own-checks-config-flag
.PHONY: own-checks-rev2

# Bad inputs
# Each check runs once on a faulty copy of the placed stand-in or on a small netlist of its own, and
# must fail with the message named here.
OWN_CASES := tests/cases/scripts
OWN_BAD := $(OWN_BUILD)/bad
OWN_STAND_IN := $(OWN_BUILD)/stand_in

# $(call own_expect_failure,name,command,expected message,log)
define own_expect_failure
	@if ( $(2) ) > $(4) 2>&1; then echo "$(1): passed a bad input, see $(4)"; exit 1; fi
	@grep -q -e "$(3)" $(4) || { echo "$(1): failed without \"$(3)\", see $(4)"; tail -20 $(4); exit 1; }
	@echo "$(1): rejects the bad input as expected ($(3))"
endef

test-own-checks: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_BAD)
	@test -s $(OWN_STAND_IN)/$(OWN_TOP)/layout/final.v || { echo "run make own-stand-in first"; exit 1; }
	$(call own_expect_failure,flat timing,$(call own_flat_session,func,slow,slack,$(OWN_SDC) $(OWN_CASES)/flat_timing/large_uncertainty.sdc,$(OWN_STAND_IN)/$(OWN_TOP)/layout/final.v,$(OWN_BAD)/flat_uncertainty.txt),flat timing func slow: FAIL$(comma) setup,$(OWN_BAD)/flat_uncertainty.out)
	$(call own_expect_failure,flat timing,$(call own_flat_session,func,slow,slack,$(OWN_SDC),$(OWN_BAD)/absent.v,$(OWN_BAD)/flat_absent.txt),FAIL$(comma) missing or empty,$(OWN_BAD)/flat_absent.out)
	python3 $(OWN_CASES)/layout/unclocked_store.py $(OWN_STAND_IN)/$(OWN_TOP)/layout/final.v $(OWN_BAD)/unclocked_store.v u_store0.u_macro
	$(call own_expect_failure,clock,$(call own_flat_session,func,slow,clock,$(OWN_SDC),$(OWN_BAD)/unclocked_store.v,$(OWN_BAD)/clock_unclocked.txt),2 clock pins without core_clk$(comma) such as u_store0.u_macro/A_CLK,$(OWN_BAD)/clock_unclocked.out)
	python3 $(OWN_CASES)/layout/mutate_def.py hold $(OWN_STAND_IN)/$(OWN_PARTITION)/layout/final.def $(OWN_BAD)/hold.def
	$(call own_expect_failure,hold buffers,$(call own_layout_session,scripts/hold_buffers.tcl,$(OWN_PARTITION),$(OWN_BAD)/hold.def,$(OWN_BAD)/hold.txt),hold buffers $(OWN_PARTITION): FAIL,$(OWN_BAD)/hold.out)
	python3 $(OWN_CASES)/layout/mutate_def.py rows $(OWN_STAND_IN)/$(OWN_PARTITION)/layout/final.def $(OWN_BAD)/rows.def
	$(call own_expect_failure,utilization,$(call own_layout_session,scripts/utilization.tcl,$(OWN_PARTITION),$(OWN_BAD)/rows.def,$(OWN_BAD)/rows.txt),utilization $(OWN_PARTITION): FAIL,$(OWN_BAD)/rows.out)
	$(call own_expect_failure,scan shift,$(own_make) own-scan-bad,chain 2 never returns the pattern,$(OWN_BAD)/scan.out)
	$(call own_expect_failure,reset check,$(own_make) own-reset-bad,seg_ready is unknown,$(OWN_BAD)/reset.out)
	$(call own_expect_failure,reset check on a layout netlist,$(own_make) own-reset-layout-bad,seg_ready is unknown,$(OWN_BAD)/reset_layout.out)
	$(call own_expect_failure,scan shift with a spare flop,$(own_make) own-scan-spare-bad,spare flop spare_c00_flop1 is in a chain,$(OWN_BAD)/scan_spare.out)
	$(call own_expect_failure,reset check with a spare flop,$(call own_reset_list,,$(OWN_CASES)/scan_shift/hough_quadrant_spare_in_chain.v,$(OWN_BAD)/reset_spare.f),spare flops with Q loaded,$(OWN_BAD)/reset_spare.out)
	@$(own_make) own-scan-taken
	$(call own_expect_failure,scan shift with a taken spare flop in no chain,$(own_make) own-scan-taken-outside,spare flop spare_c00_flop2$(comma) taken by scratch$(comma) is in no chain,$(OWN_BAD)/scan_taken_outside.out)
	$(call own_expect_failure,scan shift against a reference that already counts the taken flop,$(own_make) own-scan-taken-reference,chain 1 is 3 flops long$(comma) the reference 3 with 1 taken spares makes 4,$(OWN_BAD)/scan_taken_reference.out)
	$(call own_reset_list,,$(OWN_CASES)/scan_shift/hough_quadrant_spare_in_chain.v,$(OWN_BAD)/reset_taken.f,$(OWN_TAKEN_IN_CHAIN),$(OWN_PARTITION)) \
	    | tee $(OWN_BAD)/reset_taken.out
	@grep -q "spare flop spare_c00_flop1 of scratch is logic" $(OWN_BAD)/reset_taken.out
	$(call own_expect_failure,reset check with a taken spare flop on its tie,$(call own_reset_list,,$(OWN_CASES)/scan_shift/hough_quadrant_spare_in_chain.v,$(OWN_BAD)/reset_taken_tie.f,$(OWN_TAKEN_OUTSIDE),$(OWN_PARTITION)),taken spare flops without a reset,$(OWN_BAD)/reset_taken_tie.out)
	@$(own_make) test-own-spare-cells
	@echo "test-own-checks: every check rejects its bad input"
test-own-checks own-scan-bad: OWN_LAYOUT_ROOT := $(OWN_STAND_IN)
.PHONY: test-own-checks

# A partition netlist of four short chains whose chain 2 has a flop with SCE tied low
own-scan-bad: $(OWN_CELL_MODELS)
	$(call own_scan_shift,$(OWN_PARTITION),$(OWN_CASES)/scan_shift/hough_quadrant_enable_low.v,$(OWN_BAD)/scan)

# The same chains with the middle flop of chain 1 named as a spare. Its Q is loaded too, which the reset
# check's file list rejects.
own-scan-spare-bad: $(OWN_CELL_MODELS)
	$(call own_scan_shift,$(OWN_PARTITION),$(OWN_CASES)/scan_shift/hough_quadrant_spare_in_chain.v,$(OWN_BAD)/scan_spare)

# A top whose seg_ready register has no reset
own-reset-bad:
	@mkdir -p $(OWN_BAD)/reset
	$(call own_reset_list,,$(OWN_CASES)/reset_xcheck/track_finder_unreset.sv,$(OWN_BAD)/reset/unreset.f)
	$(foreach seed,1,$(call own_reset_run,$(OWN_BAD)/reset/unreset.f,$(OWN_BAD)/reset/unreset.log))

# Layout netlists of both levels, the top's copied with the reset pin of the register behind seg_ready
# (in_event) tied inactive. Tying off seg_ready's own reset would not do, because its input is known
# from the first clock edge of the reset. The placed stand-ins serve by default; the final netlists
# can be named instead.
OWN_RESET_BAD_NETLISTS ?= $(OWN_STAND_IN)/$(OWN_PARTITION)/layout/final.v $(OWN_STAND_IN)/$(OWN_TOP)/layout/final.v
own-reset-layout-bad:
	@mkdir -p $(OWN_BAD)/reset
	python3 $(OWN_CASES)/reset_xcheck/tie_reset.py $(lastword $(OWN_RESET_BAD_NETLISTS)) \
	    $(OWN_BAD)/reset/in_event_unreset.v u_event_ctl.in_event
	$(call own_reset_list,,$(firstword $(OWN_RESET_BAD_NETLISTS)) $(OWN_BAD)/reset/in_event_unreset.v,$(OWN_BAD)/reset/layout.f)
	$(foreach seed,1,$(call own_reset_run,$(OWN_BAD)/reset/layout.f,$(OWN_BAD)/reset/layout.log))

# The same chains with a fix that has taken the middle flop of chain 1, which must pass and be reported
# with its chain, a fix that has also taken the spare outside the chains, and a reference table in which
# chain 1 already has its spare
OWN_TAKEN_IN_CHAIN := scratch=$(OWN_CASES)/scan_shift/spare_in_chain_taken.tsv
OWN_TAKEN_OUTSIDE := scratch=$(OWN_CASES)/scan_shift/spare_outside_taken.tsv
OWN_TAKEN_REFERENCE := $(OWN_CASES)/scan_shift/spare_in_chain_before.tsv
own-scan-taken own-scan-taken-reference: OWN_USED_$(OWN_PARTITION) := $(OWN_TAKEN_IN_CHAIN)
own-scan-taken-outside: OWN_USED_$(OWN_PARTITION) := $(OWN_TAKEN_OUTSIDE)
own-scan-taken: OWN_SCAN_REFERENCE_$(OWN_PARTITION) := $(OWN_TAKEN_REFERENCE)
own-scan-taken-reference: OWN_SCAN_REFERENCE_$(OWN_PARTITION) := $(OWN_BAD)/scan_taken_reference/before.tsv

own-scan-taken: $(OWN_CELL_MODELS)
	$(call own_scan_shift,$(OWN_PARTITION),$(OWN_CASES)/scan_shift/hough_quadrant_spare_in_chain.v,$(OWN_BAD)/scan_taken)
	@grep "chain 1 holds spare flop spare_c00_flop1 of scratch at place 2, 3 flops long, 2 before the fixes" \
	    $(OWN_BAD)/scan_taken/$(OWN_PARTITION).trace.txt

own-scan-taken-outside: $(OWN_CELL_MODELS)
	$(call own_scan_shift,$(OWN_PARTITION),$(OWN_CASES)/scan_shift/hough_quadrant_spare_in_chain.v,$(OWN_BAD)/scan_taken_outside)

own-scan-taken-reference: $(OWN_CELL_MODELS)
	@mkdir -p $(OWN_BAD)/scan_taken_reference
	awk -F '\t' -v OFS='\t' '$$1 == 1 { $$2 += 1 } 1' $(OWN_TAKEN_REFERENCE) > $(OWN_BAD)/scan_taken_reference/before.tsv
	$(call own_scan_shift,$(OWN_PARTITION),$(OWN_CASES)/scan_shift/hough_quadrant_spare_in_chain.v,$(OWN_BAD)/scan_taken_reference)
.PHONY: own-scan-bad own-scan-spare-bad own-reset-bad own-reset-layout-bad
.PHONY: own-scan-taken own-scan-taken-outside own-scan-taken-reference

# Spare-cell check on a small layout of two full clusters, which must pass, and on eight faulty copies:
# a nand input moved to a register's D net, an inverter driving another, a cluster without its xor,
# a nor input on the nand's tie, every spare flop 5 mm away, a spare flop clocked by a clock gate or on
# an SRAM's leaf, and a line that is not DEF. A missing DEF must fail too. A copy in which a fix has
# wired a flop and an xor passes with the fix's mapping, and fails with a mapping that leaves out the
# xor; the untouched layout fails with that mapping, whose spares it still ties.
# A level judged against a plan that gives it no grid (the partition against the 2.0 top's plan) fails.
# OWN_SPARE_BAD_DEF and OWN_SPARE_BAD_LEVEL put a level's final DEF in place of the small layout.
# The dont_touch part runs on databases of the small layout, one of them with a spare that lacks it.
OWN_SPARE_BAD := $(OWN_BAD)/spare_cells
OWN_SPARE_BAD_LEVEL ?= small
OWN_SPARE_BAD_DEF ?= $(OWN_SPARE_BAD)/small.def
OWN_SPARE_FAULTS := input:ties output:outputs cluster:mix shared:tie_nets reach:reach gated:clock macro:clock \
    garbled:layout
OWN_MACRO_LEFS_small := $(MACRO_LEFS)

# $(call own_spare_fault,fault,item that must fail, with _ for a space)
define own_spare_fault
	python3 $(OWN_CASES)/spare_cells/mutate_spares.py $(1) $(OWN_SPARE_BAD_DEF) $(OWN_SPARE_BAD)/$(1).def
	$(call own_expect_failure,spare cells,$(call own_spare_check,$(OWN_SPARE_BAD_LEVEL),$(OWN_SPARE_BAD)/$(1).def,$(OWN_SPARE_BAD)/$(1).txt),spare cells $(OWN_SPARE_BAD_LEVEL) $(subst _, ,$(2)): FAIL,$(OWN_SPARE_BAD)/$(1).out)

endef

test-own-spare-cells:
	@mkdir -p $(OWN_SPARE_BAD)
	python3 $(OWN_CASES)/spare_cells/small_layout.py --settings $(OWN_SPARE_SETTINGS) --lef $(SC_LEF) --macro $(SRAM_CELL) \
	    --output $(OWN_SPARE_BAD)/small.def
	@$(call own_spare_check,$(OWN_SPARE_BAD_LEVEL),$(OWN_SPARE_BAD_DEF),$(OWN_SPARE_BAD)/good.txt) > $(OWN_SPARE_BAD)/good.out \
	    || { cat $(OWN_SPARE_BAD)/good.out; echo "spare cells: fails $(OWN_SPARE_BAD_DEF), which the faults start from"; exit 1; }
	@echo "spare cells: $(OWN_SPARE_BAD_DEF) passes as it must"
	$(foreach fault,$(OWN_SPARE_FAULTS),$(call own_spare_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault)))))
	$(call own_expect_failure,spare cells,$(call own_spare_check,$(OWN_SPARE_BAD_LEVEL),$(OWN_SPARE_BAD)/absent.def,$(OWN_SPARE_BAD)/absent.txt),No such file,$(OWN_SPARE_BAD)/absent.out)
	$(call own_expect_failure,spare cells,python3 scripts/spare_cells.py --level $(OWN_PARTITION) --def $(OWN_SPARE_BAD)/small.def \
	    --settings flow/$(OWN_TOP)_rev2/settings/spares.tcl --require-grid --liberty $(OWN_SPARE_LIBERTY) --lef $(SC_LEF) \
	    --lef $(MACRO_LEFS) --result $(OWN_SPARE_BAD)/no_grid.txt,gives $(OWN_PARTITION) no grid,$(OWN_SPARE_BAD)/no_grid.out)
	python3 $(OWN_CASES)/spare_cells/mutate_spares.py taken $(OWN_SPARE_BAD_DEF) $(OWN_SPARE_BAD)/taken.def
	@$(call own_spare_check,$(OWN_SPARE_BAD_LEVEL),$(OWN_SPARE_BAD)/taken.def,$(OWN_SPARE_BAD)/taken_good.txt,scratch=$(OWN_SPARE_BAD)/taken.tsv) \
	    > $(OWN_SPARE_BAD)/taken_good.out || { cat $(OWN_SPARE_BAD)/taken_good.out; echo "spare cells: fails a fix that its mapping names"; exit 1; }
	@grep "used: PASS" $(OWN_SPARE_BAD)/taken_good.out
	grep -v _xor $(OWN_SPARE_BAD)/taken.tsv > $(OWN_SPARE_BAD)/taken_short.tsv
	$(call own_expect_failure,spare cells,$(call own_spare_check,$(OWN_SPARE_BAD_LEVEL),$(OWN_SPARE_BAD)/taken.def,$(OWN_SPARE_BAD)/taken_short.txt,scratch=$(OWN_SPARE_BAD)/taken_short.tsv),but in no fix's mapping,$(OWN_SPARE_BAD)/taken_short.out)
	$(call own_expect_failure,spare cells,$(call own_spare_check,$(OWN_SPARE_BAD_LEVEL),$(OWN_SPARE_BAD_DEF),$(OWN_SPARE_BAD)/taken_tied.txt,scratch=$(OWN_SPARE_BAD)/taken.tsv),but still tied as the plan has it,$(OWN_SPARE_BAD)/taken_tied.out)
	@export MACRO_LEFS='$(MACRO_LEFS)' SMALL_DEF=$(OWN_SPARE_BAD)/small.def CASE_DIR=$(OWN_SPARE_BAD); \
	    $(call place_and_route,$(OWN_CASES)/spare_cells/dont_touch_case.tcl,$(OWN_SPARE_BAD)/dont_touch_case.log)
	@$(call own_spare_dont_touch,small,$(OWN_SPARE_BAD)/small.odb,$(OWN_SPARE_BAD)/dont_touch_good.txt) \
	    || { echo "spare cells: the small database fails its dont_touch check"; exit 1; }
	$(call own_expect_failure,spare cells,$(call own_spare_dont_touch,small,$(OWN_SPARE_BAD)/small_touchable.odb,$(OWN_SPARE_BAD)/dont_touch.txt),spare cells small dont_touch: FAIL,$(OWN_SPARE_BAD)/dont_touch.out)
	@$(call own_spare_dont_touch,small,$(OWN_SPARE_BAD)/small_touchable.odb,$(OWN_SPARE_BAD)/dont_touch_taken.txt,scratch=$(OWN_CASES)/spare_cells/touchable_taken.tsv) \
	    || { echo "spare cells: the dont_touch check fails a spare that a fix has taken"; exit 1; }
	$(call own_expect_failure,spare cells,$(call own_spare_dont_touch,small,$(OWN_SPARE_BAD)/small.odb,$(OWN_SPARE_BAD)/dont_touch_absent.txt,scratch=$(OWN_CASES)/spare_cells/absent_taken.tsv),0 of the 1 spares that fixes have taken are in,$(OWN_SPARE_BAD)/dont_touch_absent.out)
.PHONY: test-own-spare-cells

comma := ,
