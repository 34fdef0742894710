# Metal-only ECO on release 1.2's routed levels, with the spare cells as the only logic

MO := metal_eco
MO_DIR := eco/metal_only
MO_BUILD := $(BUILD)/$(MO)
MO_PREFIX := $(shell sed -n 's/^set eco_prefix //p' $(MO_DIR)/settings.tcl)
MO_FANOUT_LIMIT := $(shell sed -n 's/^set fanout_limit //p' $(MO_DIR)/settings.tcl)
MO_SPARE_CLOCK := $(shell sed -n 's/^set spare_clock //p' eco/spare_cells/settings.tcl)
MO_SIGNOFF_JOBS ?= 4
MO_MAP := flow/eco/map_spares.py flow/eco/usable_spares.py flow/eco/signatures.py flow/eco/patch_cones.py flow/eco/cut_registers.py \
    flow/eco/netlist.py flow/eco/liberty.py

SPARE_BUILD ?= $(BUILD)/spare_cells
SPARE_HQ_BUILD ?= $(SPARE_BUILD)/$(HQ)
SPARE_TF_BUILD ?= $(SPARE_BUILD)/$(TF)

# Levels
# Synthesis takes each level's released settings: the partition's own, and at the top those of
# release 1.1, whose function is the base, so the segment-count patches go in ahead of the change.
MO_RTL_$(HQ) := $(HQ_RTL)
MO_RTL_$(TF) := $(TF_RTL)
MO_SDC_$(HQ) := $(HQ_SDC)
MO_SDC_$(TF) := $(TF_SDC)
MO_BOXES_$(HQ) :=
MO_BOXES_$(TF) := $(HQ)
MO_RESETS_$(HQ) := core_rst_n
MO_RESETS_$(TF) := core_rst_n ring_rst_n
MO_CLOCKS_$(HQ) := core_clk
MO_CLOCKS_$(TF) := core_clk ring_clk
MO_BASE_PATCHES_$(HQ) :=
MO_BASE_PATCHES_$(TF) := $(SC_PATCHES)
MO_RELEASED_$(HQ) := $(HQ_NETLIST)
MO_RELEASED_$(TF) := $(SC_NETLIST)
MO_SYNTH_LIBS_$(HQ) := $(HQ_LIB_SLOW)
MO_SYNTH_LIBS_$(TF) := $(TF_LIB_SLOW)
MO_SYNTH_LEFS_$(HQ) := $(HQ_MACRO_LEFS)
MO_SYNTH_LEFS_$(TF) := $(TF_MACRO_LEFS)
MO_MACROS_$(HQ) := $(MACRO_CELLS)
MO_MACROS_$(TF) := $(MACRO_CELLS) $(HQ)

# The routed level of release 1.2, and the libraries and views its layout was built with
MO_START_$(HQ) := $(SPARE_HQ_BUILD)
MO_START_$(TF) := $(SPARE_TF_BUILD)
MO_SPARE_VIEWS := $(SPARE_HQ_BUILD)/views
MO_LEFS_$(HQ) := $(HQ_MACRO_LEFS)
MO_LEFS_$(TF) := $(MACRO_LEFS) $(MO_SPARE_VIEWS)/$(HQ).lef
MO_LIB_SLOW_$(HQ) := $(HQ_LIB_SLOW)
MO_LIB_SLOW_$(TF) := $(LIB_SLOW) $(MO_SPARE_VIEWS)/$(HQ)_slow.lib
MO_LIB_TYP_$(HQ) := $(HQ_LIB_TYP)
MO_LIB_TYP_$(TF) := $(LIB_TYP) $(MO_SPARE_VIEWS)/$(HQ)_typ.lib
MO_LIB_FAST_$(HQ) := $(HQ_LIB_FAST)
MO_LIB_FAST_$(TF) := $(LIB_FAST) $(MO_SPARE_VIEWS)/$(HQ)_fast.lib
MO_VIEWS_$(HQ) :=
MO_VIEWS_$(TF) := $(MO_SPARE_VIEWS)/$(HQ).lef $(MO_SPARE_VIEWS)/$(HQ)_slow.lib $(MO_SPARE_VIEWS)/$(HQ)_fast.lib
MO_FLOW_$(HQ) := $(HQ_FLOW)
MO_FLOW_$(TF) := $(TF_FLOW)
MO_SETTINGS_$(HQ) := $(HQ_FLOW)/settings
MO_SETTINGS_$(TF) := $(TF_FLOW)/settings
MO_FINAL_INPUTS_$(HQ) := $(HQ_FLOW)/settings/clock.tcl $(HQ_FLOW)/settings/final.tcl
MO_FINAL_INPUTS_$(TF) := $(TF_FLOW)/settings/clock.tcl $(TF_FLOW)/settings/final.tcl flow/lib/top_corners.tcl
MO_SIGNOFF_$(HQ) := signoff/$(HQ)_spare_cells.toml
MO_SIGNOFF_$(TF) := signoff/$(TF)_spare_cells.toml

# The spare list of each level, as the spare-cell stage of release 1.2 placed them
MO_SPARES_$(HQ) := $(SPARE_HQ_BUILD)/spares/cells.tsv
MO_SPARES_$(TF) := $(SPARE_TF_BUILD)/spares/cells.tsv

MO_LAYERS := $(shell sed -n 's/^set eco_layers {\(.*\)}/\1/p' $(MO_DIR)/settings.tcl)
MO_HELD_LAYERS := $(shell sed -n 's/^set eco_held_layers {\(.*\)}/\1/p' $(MO_DIR)/settings.tcl)
MO_SPARE_CLOCK_PIN := $(shell sed -n 's/^set spare_clock_pin //p' eco/spare_cells/settings.tcl)

# $(call metal_eco_map,level,build folder,layout netlist,edit list,start folder,released netlist[,key])
# Spares whose tied pins sit on nets routed above the change's layers are left out first.
metal_eco_map = python3 flow/eco/usable_spares.py --def $(5)/final/$(1).def --spares $(MO_SPARES_$(or $(7),$(1))) \
    --layers $(MO_LAYERS) --clock-pin $(MO_SPARE_CLOCK_PIN) --output $(dir $(4))usable_spares.tsv \
    > $(dir $(4))usable_spares.log && tail -1 $(dir $(4))usable_spares.log && \
    python3 flow/eco/map_spares.py --liberty $(MO_LIB_SLOW_$(or $(7),$(1))) --lef $(SC_LEF) $(MO_LEFS_$(or $(7),$(1))) \
    --released $(6) --patched $(2)/synth/$(1).v --changes $(2)/changes/changes.txt \
    --layout $(3) --def $(5)/final/$(1).def \
    --spares $(dir $(4))usable_spares.tsv --spare-clock $(MO_SPARE_CLOCK) --fanout-limit $(MO_FANOUT_LIMIT) --layers $(MO_LAYERS) \
    --prefix $(MO_PREFIX) --report $(dir $(4))spares.tsv --output $(4)

# One metal-only change on one level
# $(call metal_eco,name,level,change patches,build folder,start folder,base patches,released netlist,base configuration[,key])
# The start folder holds the routed level that the change is made on, the released netlist gives the
# register names of that level's function, and the base configuration is that level's sign-off.
# The key names the set of MO_*_KEY variables (views, libraries, settings, spare list) that the start
# was built with, the level's own by default.
# Targets: NAME-sources, NAME-synth, NAME-changes, NAME-map, NAME-eco, NAME-final, NAME-signoff
metal_eco = $(call metal_eco_keyed,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(or $(9),$(2)))

define metal_eco_keyed
$(4)/%: export MACRO_LEFS = $(MO_LEFS_$(9))
$(4)/%: export LIB_SLOW = $(MO_LIB_SLOW_$(9))
$(4)/%: export LIB_TYP = $(MO_LIB_TYP_$(9))
$(4)/%: export LIB_FAST = $(MO_LIB_FAST_$(9))
$(4)/%: export FLOW_BUILD = $(abspath $(4))
$(4)/%: export SDC = $(abspath $(MO_SDC_$(9)))
$(4)/%: export FLOW_SETTINGS = $(abspath $(MO_SETTINGS_$(9)))

# Patched sources, the level's base patches first
$(4)/src.inputs: FORCE
	$$(call stamp,$$@,$(SC_RELEASED_FILES) $(6) $(3) $(MO_DIR)/metal_only.mk $(PATCH_SOURCES_MK),)

$(4)/src/applied: $(4)/src.inputs
	$$(call patch_sources,$(4)/src,$(6) $(3),$(4),$(notdir $(6) $(3)))

$(1)-sources: $(4)/src/applied
.PHONY: $(1)-sources

# Synthesis of the patched copy with the level's released settings
$(4)/synth.inputs: FORCE $(4)/src/applied $(DONT_USE_LIST)
	$$(call stamp,$$@,$(patsubst rtl/%,$(4)/src/rtl/%,$(MO_RTL_$(9))) $(MO_SDC_$(9)) $(DONT_USE_LIST) tools/synth.tcl,$$(TOOL_VERSIONS) $(MO_SYNTH_LIBS_$(9))$(if $(MO_SYNTH_SETTINGS_$(9)), $(MO_SYNTH_SETTINGS_$(9))))

$(4)/synth/$(2).v $(4)/changes/changes.txt: export LIB_SLOW = $(MO_SYNTH_LIBS_$(9))
$(4)/synth/$(2).v: export MACRO_LEFS = $(MO_SYNTH_LEFS_$(9))
$(4)/synth/$(2).v: SYNTH_SETTINGS = $(MO_SYNTH_SETTINGS_$(9))
$(4)/synth/$(2).v: $(4)/synth.inputs
	@mkdir -p $$(dir $$@)
	@echo "synthesis: $(2) with $(notdir $(3))"
	$$(call synthesize,$(2),$(patsubst rtl/%,$(4)/src/rtl/%,$(MO_RTL_$(9))),$(MO_SDC_$(9)),$$@,$(MO_BOXES_$(9)),$(MO_RESETS_$(9)),$(4)/synth/synth.log)
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $$@ $(MO_MACROS_$(9))

$(1)-synth: $(4)/synth/$(2).v
.PHONY: $(1)-synth

# Registers that the change adds or changes, against the level's released netlist
$(4)/changes/registers.tsv: $(4)/synth/$(2).v $(7) flow/eco/cut_registers.py flow/eco/netlist.py flow/eco/liberty.py
	@mkdir -p $$(dir $$@)
	python3 flow/eco/cut_registers.py --liberty $(MO_SYNTH_LIBS_$(9)) --released $(7) --patched $(4)/synth/$(2).v \
	    --released-out $(4)/changes/released_cut.v --patched-out $(4)/changes/patched_cut.v --list $$@

$(4)/changes/changes.txt: $(4)/changes/registers.tsv tools/changed_registers.sh
	$$(call changed_registers,$(2),$(4)/changes/released_cut.v,$(4)/changes/patched_cut.v,$(MO_CLOCKS_$(9)),$(4)/changes/compare,$(4)/changes/changed.txt,$(4)/changes/compare.log)
	@cat $(4)/changes/compare.log
	{ grep -v '^paired' $(4)/changes/registers.tsv; cat $(4)/changes/changed.txt; } > $$@

$(1)-changes: $(4)/changes/changes.txt
.PHONY: $(1)-changes

# Edit list: each new gate and flop of the change's cones on a free spare cell of its function
$(4)/map/edits.tcl: $(4)/changes/changes.txt $(5)/final.odb $(MO_SPARES_$(9)) $(MO_MAP) $(MO_DIR)/settings.tcl
	@mkdir -p $$(dir $$@)
	$$(call metal_eco_map,$(2),$(4),$(5)/final/$(2).v,$$@,$(5),$(7),$(9))

$(1)-map: $(4)/map/edits.tcl
.PHONY: $(1)-map

# Layout: the spares rewired and the touched nets routed again on the 1.2 database
MO_COMMON_$(1) := flow/lib/flow.tcl flow/lib/functional_eco.tcl flow/lib/metal_eco.tcl $(MO_DIR)/settings.tcl \
    $(MO_SETTINGS_$(9))/design.tcl $(MO_SETTINGS_$(9))/clock.tcl $(MO_SETTINGS_$(9))/route.tcl \
    $(MO_SDC_$(9)) $(DONT_USE_LIST) $(MO_VIEWS_$(9))

$(4)/eco.inputs: FORCE $(DONT_USE_LIST) $(4)/map/edits.tcl $(5)/final.odb
	$$(call stamp,$$@,$(4)/map/edits.tcl $(5)/final/$(2).def $(MO_DIR)/layout.tcl $$(MO_COMMON_$(1)),$$(TOOL_VERSIONS))

$(4)/eco.odb: $(4)/eco.inputs
	@echo "layout: $(1) eco"
	@start=$$$$(date +%s); \
	export ECO_START_DEF=$(abspath $(5))/final/$(2).def ECO_EDITS=$(abspath $(4))/map/edits.tcl \
	    ECO_SETTINGS=$(abspath $(MO_DIR))/settings.tcl ECO_LEVEL_FLOW=$(abspath $(MO_SETTINGS_$(9))/..); \
	$$(call place_and_route,$(MO_DIR)/layout.tcl,$(4)/eco.log) || exit 1; \
	echo "eco $$$$(( $$$$(date +%s) - start )) s" >> $(4)/stage_times.txt
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(4)/eco.v $(MO_MACROS_$(9))

$(1)-eco: $(4)/eco.odb
.PHONY: $(1)-eco

# The level's released final stage on the ECO's database
$(4)/final.inputs: FORCE $(DONT_USE_LIST) $(4)/eco.odb
	$$(call stamp,$$@,$(4)/eco.odb $(MO_FLOW_$(9))/final.tcl $$(MO_COMMON_$(1)) $(MO_FINAL_INPUTS_$(9)),$$(TOOL_VERSIONS))

$(4)/final.odb: $(4)/final.inputs
	@echo "layout: $(1) final"
	@start=$$$$(date +%s); \
	$$(call place_and_route,$(MO_FLOW_$(9))/final.tcl,$(4)/final.log) || exit 1; \
	echo "final $$$$(( $$$$(date +%s) - start )) s" >> $(4)/stage_times.txt
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(4)/final/$(2).v $(MO_MACROS_$(9))

$(1)-final: $(4)/final.odb
.PHONY: $(1)-final

# Slack at the change's own ends, on the final stage's extraction
$(4)/reports/metal_eco.ends.rpt: $(4)/final.odb $(MO_DIR)/ends.tcl
	for mode in func shift; do \
	    export ECO_LEVEL_FLOW=$(abspath $(MO_SETTINGS_$(9))/..) SIGNOFF_MODE=$$$$mode; \
	    $$(call place_and_route,$(MO_DIR)/ends.tcl,$(4)/ends.$$$$mode.log) || exit 1; done
	cat $(4)/reports/metal_eco.ends.func.rpt $(4)/reports/metal_eco.ends.shift.rpt > $$@

# Sign-off's frozen and equivalence checks, on a configuration derived from the level's 1.2 one
$(4)/signoff.toml: $(8) $(4)/final.odb $(MO_DIR)/scratch_signoff.py $(MO_DIR)/settings.tcl
	python3 $(MO_DIR)/scratch_signoff.py --base $(8) --synth $(4)/synth/$(2).v \
	    --def $(4)/final/$(2).def --start $(5)/final/$(2).def --layers $(MO_HELD_LAYERS) --output $$@

$(1)-signoff: $(4)/signoff.toml $(4)/reports/metal_eco.ends.rpt
	$$(SIGNOFF) run $$< --only frozen,equiv -j $(MO_SIGNOFF_JOBS) --out $(4)/signoff | tee $(4)/signoff.log
	grep -q '^PASS  frozen' $(4)/signoff.log && grep -q '^PASS  equiv' $(4)/signoff.log
	@echo "$(1): 1.2 and after the change, final stage at both corners:"
	@grep '^final: \(slow\|fast\) ' $(5)/final.log $(4)/final.log
	@cat $(4)/reports/metal_eco.ends.rpt
.PHONY: $(1)-signoff
endef

# Scratch changes, one a level, for the stage's test
MO_SCRATCH_$(HQ) := $(MO_BUILD)/$(HQ)
MO_SCRATCH_$(TF) := $(MO_BUILD)/$(TF)
$(eval $(call metal_eco,$(MO)-$(HQ),$(HQ),$(MO_DIR)/scratch_$(HQ).patch,$(MO_SCRATCH_$(HQ)),$(MO_START_$(HQ)),$(MO_BASE_PATCHES_$(HQ)),$(MO_RELEASED_$(HQ)),$(MO_SIGNOFF_$(HQ))))
$(eval $(call metal_eco,$(MO)-$(TF),$(TF),$(MO_DIR)/scratch_$(TF).patch,$(MO_SCRATCH_$(TF)),$(MO_START_$(TF)),$(MO_BASE_PATCHES_$(TF)),$(MO_RELEASED_$(TF)),$(MO_SIGNOFF_$(TF))))

# The second fix on release 1.3's top, which the test below runs, is defined with the configuration
# flag's change in eco/config_flag/config_flag.mk.

# The stage's test
# The top's scratch change and the second fix pass sign-off's frozen and equivalence checks, and the
# second fix takes no spare that the configuration flag took, though one such spare lies nearer. The
# partition's change with the tag taken from the queue pointers, which synthesis builds as an XNOR,
# maps onto an XOR and an inverter. The mapping must refuse:
#   - a rule table with a wrong rule
#   - the partition's scratch change, whose two new loads on u_peak_tx.ready_pending need a load of
#     that full net to move behind a spare buffer, while the net reaches Metal4
#   - a gate with no rule (the XNOR change with every XNOR made a NAND4)
#   - the top's scratch change on a layout whose XOR spares are all taken
#   - its new flop on a layout with no scan chain link to join (every scan input on one net)
#   - its new flop where the nearby scan enable nets are full and routed above the change's layers
#     (every scan enable of a flop on the scan_en port's net, which reaches Metal4)
MO_TEST := $(MO_BUILD)/test

# The XNOR change reads u_peak_tx.ready_pending, which is full and reaches Metal4, so it cannot be
# made on the change's layers. Its two checks are of the mapping alone and allow every layer.
MO_ALL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
$(eval $(call metal_eco,$(MO)-no-spare,$(HQ),$(MO_DIR)/no_spare_$(HQ).patch,$(MO_TEST)/no_spare,$(MO_START_$(HQ)),$(MO_BASE_PATCHES_$(HQ)),$(MO_RELEASED_$(HQ)),$(MO_SIGNOFF_$(HQ))))

# $(call metal_eco_refused,name,level,build folder,layout netlist,expected message,more mapping arguments)
metal_eco_refused = \
	if $(call metal_eco_map,$(2),$(3),$(4),$(MO_TEST)/$(1)/edits.tcl,$(MO_START_$(2)),$(MO_RELEASED_$(2))) $(6) \
	    > $(MO_TEST)/$(1).log 2>&1; then echo "test-$(MO): $(1) was mapped"; exit 1; fi; \
	grep '$(5)' $(MO_TEST)/$(1).log

test-$(MO): $(MO)-$(TF)-signoff $(MO)-config-flag-fix-signoff $(MO_SCRATCH_$(HQ))/changes/changes.txt \
    $(MO_TEST)/no_spare/changes/changes.txt
	rm -rf $(MO_TEST)/partition $(MO_TEST)/no_rule $(MO_TEST)/taken $(MO_TEST)/unchained $(MO_TEST)/enable_full
	mkdir -p $(MO_TEST)/partition $(MO_TEST)/no_spare/map $(MO_TEST)/no_rule/synth $(MO_TEST)/no_rule/changes $(MO_TEST)/taken \
	    $(MO_TEST)/unchained $(MO_TEST)/enable_full
	if PYTHONPATH=flow/eco python3 -B -c 'import liberty, map_spares; \
	    map_spares.DECOMPOSITIONS["or3"][2] = ("nor2", {"A": 1, "B": 2}); \
	    map_spares.check_decompositions(liberty.read(["$(firstword $(LIB_SLOW))"]))' > $(MO_TEST)/rules.log 2>&1; \
	    then echo "test-$(MO): a wrong rule was taken"; exit 1; fi
	grep 'map_spares: the rule for or3 is wrong' $(MO_TEST)/rules.log
	@echo "test-$(MO): the mapping refuses a wrong rule, as expected"
	$(call metal_eco_refused,partition,$(HQ),$(MO_SCRATCH_$(HQ)),$(MO_START_$(HQ))/final/$(HQ).v,map_spares: layout net u_peak_tx.ready_pending is at the fanout limit)
	@echo "test-$(MO): the mapping refuses the partition's change, whose full net reaches above the change's layers, as expected"
	$(call metal_eco_map,$(HQ),$(MO_TEST)/no_spare,$(MO_START_$(HQ))/final/$(HQ).v,$(MO_TEST)/no_spare/map/edits.tcl,$(MO_START_$(HQ)),$(MO_RELEASED_$(HQ))) \
	    --layers $(MO_ALL_LAYERS) > $(MO_TEST)/no_spare.log 2>&1 || { cat $(MO_TEST)/no_spare.log; exit 1; }
	awk -F'\t' '$$5 == "sg13g2_xnor2_1" && $$9 == "xor2(A,B)" {xor[$$4] = 1} \
	    $$5 == "sg13g2_xnor2_1" && $$9 == "inv(xor2(A,B))" {inv[$$4] = 1} \
	    END {for (gate in xor) if (gate in inv) {print "test-$(MO): XNOR " gate " on an XOR and an inverter"; found = 1}; \
	    exit !found}' $(MO_TEST)/no_spare/map/spares.tsv
	sed '/^  sg13g2_xnor2_1 /,/^  );/{s/sg13g2_xnor2_1/sg13g2_nand4_1/;s/^\(    \.B(\(.*\))\)$$/\1,\n    .C(\2),\n    .D(\2)/}' \
	    $(MO_TEST)/no_spare/synth/$(HQ).v > $(MO_TEST)/no_rule/synth/$(HQ).v
	test $$(grep -c '^  sg13g2_nand4_1 ' $(MO_TEST)/no_rule/synth/$(HQ).v) -eq $$(grep -c '^  sg13g2_xnor2_1 ' $(MO_TEST)/no_spare/synth/$(HQ).v)
	cp $(MO_TEST)/no_spare/changes/changes.txt $(MO_TEST)/no_rule/changes/
	$(call metal_eco_refused,no_rule,$(HQ),$(MO_TEST)/no_rule,$(MO_START_$(HQ))/final/$(HQ).v,map_spares: no spare has the function nand4 of gate,--layers $(MO_ALL_LAYERS))
	@echo "test-$(MO): the mapping refuses a gate that no spare has and no rule builds, as expected"
	sed 's/^\( sg13g2_xor2_1 spare_c[0-9]*_xor[0-9]* (\)/\1.X(spare_taken),/' $(MO_START_$(TF))/final/$(TF).v > $(MO_TEST)/taken/$(TF).v
	test $$(grep -c '(.X(spare_taken)' $(MO_TEST)/taken/$(TF).v) -eq $$(grep -c 'sg13g2_xor2_1' $(MO_SPARES_$(TF)))
	$(call metal_eco_refused,taken,$(TF),$(MO_SCRATCH_$(TF)),$(MO_TEST)/taken/$(TF).v,map_spares: every one of the .* xor2 spares is used)
	@echo "test-$(MO): the mapping refuses a change when every spare of a function is taken, as expected"
	sed 's/\.SCD([^)]*)/.SCD(unchained)/' $(MO_START_$(TF))/final/$(TF).v > $(MO_TEST)/unchained/$(TF).v
	$(call metal_eco_refused,unchained,$(TF),$(MO_SCRATCH_$(TF)),$(MO_TEST)/unchained/$(TF).v,joins no scan chain)
	@echo "test-$(MO): the mapping refuses a new flop with no scan chain link to join, as expected"
	sed '/\.SCE(spare_/!s/\.SCE([^)]*)/.SCE(scan_en)/' $(MO_START_$(TF))/final/$(TF).v > $(MO_TEST)/enable_full/$(TF).v
	$(call metal_eco_refused,enable_full,$(TF),$(MO_SCRATCH_$(TF)),$(MO_TEST)/enable_full/$(TF).v,map_spares: no scan enable net that the change may route again)
	@echo "test-$(MO): the mapping refuses a new flop with no scan enable net to join, as expected"
	awk -F'\t' 'NR > 1 {print $$1}' $(CF_BUILD)/map/spares.tsv | sort > $(MO_SECOND)/map/flag_spares.txt
	awk -F'\t' 'NR > 1 {print $$1}' $(MO_SECOND)/map/spares.tsv | sort | comm -12 - $(MO_SECOND)/map/flag_spares.txt \
	    > $(MO_SECOND)/map/taken_again.txt
	if [ -s $(MO_SECOND)/map/taken_again.txt ]; then \
	    echo "test-$(MO): the second fix took spares of the flag:"; cat $(MO_SECOND)/map/taken_again.txt; exit 1; fi
	awk -F'\t' 'NR == FNR {flag[$$1] = 1; next} FNR > 1 {n = split($$15, nearer, ","); \
	    for (i = 1; i <= n; i++) if (nearer[i] in flag) {print "test-$(MO): " $$1 " taken, " nearer[i] " of the flag passed over"; found = 1}} \
	    END {exit !found}' $(MO_SECOND)/map/flag_spares.txt $(MO_SECOND)/map/spares.tsv
.PHONY: test-$(MO)
