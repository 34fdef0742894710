# Segment-count ECO on release 1.0's routed top

SC := segment_count
SC_DIR := eco/$(SC)
SC_BUILD := $(BUILD)/$(SC)
SC_SRC := $(SC_BUILD)/src
SC_PATCHES := $(sort $(wildcard $(SC_DIR)/*.patch))
SC_PREFIX := $(shell sed -n 's/^set eco_prefix //p' $(SC_DIR)/settings.tcl)
SC_RELEASED := rtl tb model tests/gen_cases.py
SC_RELEASED_FILES := $(sort $(shell find $(SC_RELEASED) -type f))

# The released top's libraries and views, as its own build exports them
$(SC_BUILD)/%: export MACRO_LEFS = $(TF_MACRO_LEFS)
$(SC_BUILD)/%: export LIB_SLOW = $(TF_LIB_SLOW)
$(SC_BUILD)/%: export LIB_TYP = $(TF_LIB_TYP)
$(SC_BUILD)/%: export LIB_FAST = $(TF_LIB_FAST)

# Patched sources
$(SC_BUILD)/src.inputs: FORCE
	$(call stamp,$@,$(SC_RELEASED_FILES) $(SC_PATCHES) $(SC_DIR)/eco.mk $(PATCH_SOURCES_MK),)

$(SC_SRC)/applied: $(SC_BUILD)/src.inputs
	$(call patch_sources,$(SC_SRC),$(SC_PATCHES),$(SC_BUILD),$(notdir $(SC_PATCHES)))

$(SC)-sources: $(SC_SRC)/applied
.PHONY: $(SC)-sources

# Synthesis of the patched RTL
# The released top's synthesis, with its settings, constraints and cell list, on the patched copy.
SC_RTL := $(patsubst rtl/%,$(SC_SRC)/rtl/%,$(TF_RTL))
SC_NETLIST := $(SC_BUILD)/synth/$(TF).v

$(SC_BUILD)/synth.inputs: FORCE $(SC_SRC)/applied $(DONT_USE_LIST)
	$(call stamp,$@,$(SC_RTL) $(TF_SDC) $(DONT_USE_LIST) tools/synth.tcl,$(TOOL_VERSIONS) $(LIB_SLOW))

$(SC_NETLIST): $(SC_BUILD)/synth.inputs
	@mkdir -p $(dir $@)
	@echo "synthesis: $(TF) with the $(SC) patch"
	$(call synthesize,$(TF),$(SC_RTL),$(TF_SDC),$@,$(HQ),core_rst_n ring_rst_n,$(SC_BUILD)/synth/synth.log)
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $@ $(MACRO_CELLS) $(HQ)

$(SC)-synth: $(SC_NETLIST)
.PHONY: $(SC)-synth

# Registers that the patch adds or changes
# Both synthesized netlists with the one-sided registers cut out, compared register by register
SC_CHANGES := $(SC_BUILD)/changes
SC_RELEASED_NETLIST := $(TF_NETLIST)

$(SC_CHANGES)/registers.tsv: $(SC_NETLIST) $(SC_RELEASED_NETLIST) flow/eco/cut_registers.py flow/eco/netlist.py flow/eco/liberty.py
	@mkdir -p $(dir $@)
	python3 flow/eco/cut_registers.py --liberty $(LIB_SLOW) --released $(SC_RELEASED_NETLIST) --patched $(SC_NETLIST) \
	    --released-out $(SC_CHANGES)/released_cut.v --patched-out $(SC_CHANGES)/patched_cut.v --list $@

$(SC_CHANGES)/changed.txt: $(SC_CHANGES)/registers.tsv tools/changed_registers.sh
	$(call changed_registers,$(TF),$(SC_CHANGES)/released_cut.v,$(SC_CHANGES)/patched_cut.v,core_clk ring_clk,$(SC_CHANGES)/compare,$@,$(SC_CHANGES)/compare.log)
	@cat $(SC_CHANGES)/compare.log

# Edit list for the router: the new registers and the changed ones with their cones
$(SC_CHANGES)/edits.tcl: $(SC_CHANGES)/changed.txt flow/eco/patch_cones.py $(SC_DIR)/settings.tcl
	{ grep -v '^paired' $(SC_CHANGES)/registers.tsv; cat $(SC_CHANGES)/changed.txt; } > $(SC_CHANGES)/changes.txt
	python3 flow/eco/patch_cones.py --liberty $(LIB_SLOW) --released $(SC_RELEASED_NETLIST) --patched $(SC_NETLIST) \
	    --changes $(SC_CHANGES)/changes.txt --prefix $(SC_PREFIX) --output $@

$(SC)-changes: $(SC_CHANGES)/edits.tcl
.PHONY: $(SC)-changes

# Layout stages on the released top's routed database
# patch: edits, placement of the new cells among locked ones, scan stitch, routing of the changed nets
SC_START := $(TF_BUILD)/final.odb
ECO_HOLD_MARGIN := $(shell sed -n 's/^set eco_hold_margin //p' $(SC_DIR)/settings.tcl)
SC_COMMON := flow/lib/flow.tcl flow/lib/top_corners.tcl flow/lib/functional_eco.tcl $(TF_FLOW)/settings/design.tcl \
    $(TF_FLOW)/settings/clock.tcl $(TF_FLOW)/settings/route.tcl $(TF_FLOW)/settings/final.tcl $(SC_DIR)/settings.tcl \
    $(TF_SDC) $(DONT_USE_LIST) $(TF_VIEWS)/$(HQ).lef $(TF_VIEWS)/$(HQ)_slow.lib $(TF_VIEWS)/$(HQ)_fast.lib

$(SC_BUILD)/%: export FLOW_BUILD = $(abspath $(SC_BUILD))
$(SC_BUILD)/%: export SDC = $(abspath $(TF_SDC))
$(SC_BUILD)/%: export ECO_START = $(abspath $(SC_START))
$(SC_BUILD)/%: export ECO_EDITS = $(abspath $(SC_CHANGES)/edits.tcl)
$(SC_BUILD)/%: export ECO_REPAIR_HOOK := $(abspath $(ECO_REPAIR_HOOK))
$(SC_BUILD)/%: export ECO_SETTINGS = $(abspath $(SC_DIR)/settings.tcl)

# $(call sc_stage,stage,script,upstream files,netlist written)
define sc_stage
$(SC_BUILD)/$(1).inputs: FORCE $(DONT_USE_LIST) $(3)
	$$(call stamp,$$@,$(3) $(2) $(SC_COMMON),$$(TOOL_VERSIONS))

$(SC_BUILD)/$(1).odb: $(SC_BUILD)/$(1).inputs
	@echo "layout: $(SC) $(1)"
	@start=$$$$(date +%s); \
	$$(call place_and_route,$(2),$(SC_BUILD)/$(1).log) || exit 1; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(SC_BUILD)/stage_times.txt
	tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(4) $(MACRO_CELLS) $(HQ)

$(SC)-$(1): $(SC_BUILD)/$(1).odb
.PHONY: $(SC)-$(1)
endef

$(eval $(call sc_stage,patch,$(SC_DIR)/layout.tcl,$(SC_START) $(SC_CHANGES)/edits.tcl,$(SC_BUILD)/patch.v))
# eco: extracted timing, repair of the ends that the change made miss, antennas
$(eval $(call sc_stage,eco,$(SC_DIR)/repair.tcl,$(SC_BUILD)/patch.odb $(ECO_REPAIR_HOOK),$(SC_BUILD)/eco.v))

# final: the released top's final stage on the ECO's database
$(eval $(call sc_stage,final,$(TF_FLOW)/final.tcl,$(SC_BUILD)/eco.odb,$(SC_BUILD)/final/$(TF).v))

# GDS merge, with the partitions' GDS as released
SC_GDS := $(SC_BUILD)/final/$(TF).gds

$(SC_GDS): $(SC_BUILD)/final.odb $(TF_FLOW)/merge_gds.py $(TF_PARTITION_GDS)
	@rm -f $@
	$(KLAYOUT) -b -r $(TF_FLOW)/merge_gds.py -rd def_file=$(SC_BUILD)/final/$(TF).def \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(TF_MACRO_LEFS)" \
	    -rd gds_files="$(TF_CELL_GDS) $(TF_PARTITION_GDS)" -rd abstract_cells="" -rd output=$@ > $(SC_BUILD)/merge_gds.log 2>&1 \
	    || { tail -20 $(SC_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(SC_BUILD)/merge_gds.log

$(SC)-gds: $(SC_GDS)
.PHONY: $(SC)-gds

# What the router's hold repair would add here with and without padding, at the ECO's hold margin and
# at the released flow's, for the run record
$(SC)-hold-probe test-$(SC): export SDC = $(abspath $(TF_SDC))
$(SC)-hold-probe test-$(SC): export MACRO_LEFS = $(TF_MACRO_LEFS)
$(SC)-hold-probe test-$(SC): export LIB_SLOW = $(TF_LIB_SLOW)
$(SC)-hold-probe test-$(SC): export LIB_FAST = $(TF_LIB_FAST)
$(SC)-hold-probe: $(SC_BUILD)/patch.odb
	$(call hold_padding_probe,$(SC_BUILD),patch,$(ECO_HOLD_MARGIN) 0.1,$(TF_FLOW)/settings,$(SC_BUILD)/hold_probe.log)
.PHONY: $(SC)-hold-probe

# The ECO's own checks on bad inputs, and its repair branch
# The register comparison must give no answer on netlists whose one-sided registers are still in.
# The repair stage must stop at a hold margin of 0.08 ns, which ends outside the change miss, and at
# 0.07 ns, which only ends through the change miss, it must repair those and route clean.
SC_TEST := $(SC_BUILD)/test

# $(call sc_test_repair,case,hold margin)
sc_test_repair = rm -rf $(SC_TEST)/$(1) && mkdir -p $(SC_TEST)/$(1) \
    && ln -s $(abspath $(SC_BUILD))/patch.odb $(SC_TEST)/$(1)/patch.odb && ln -s $(abspath $(SC_BUILD))/patch $(SC_TEST)/$(1)/patch \
    && sed 's/^set eco_hold_margin .*/set eco_hold_margin $(2)/' $(SC_DIR)/settings.tcl > $(SC_TEST)/$(1)/settings.tcl \
    && grep -q '^set eco_hold_margin $(2)$$' $(SC_TEST)/$(1)/settings.tcl \
    && ( export FLOW_BUILD=$(abspath $(SC_TEST))/$(1) ECO_SETTINGS=$(abspath $(SC_TEST))/$(1)/settings.tcl \
        ECO_REPAIR_HOOK=$(abspath $(ECO_REPAIR_HOOK)); \
        $(call place_and_route,$(SC_DIR)/repair.tcl,$(SC_TEST)/$(1)/repair.log) )

test-$(SC): $(SC_BUILD)/patch.odb $(SC_CHANGES)/registers.tsv
	rm -rf $(SC_TEST) && mkdir -p $(SC_TEST)
	if $(call changed_registers,$(TF),$(SC_RELEASED_NETLIST),$(SC_NETLIST),core_clk ring_clk,$(SC_TEST)/uncut,$(SC_TEST)/uncut.txt,$(SC_TEST)/uncut.log) \
	    > /dev/null 2>&1; then echo "test-$(SC): the comparison passed netlists with one-sided registers"; exit 1; fi
	grep -q 'changed_registers: no answer' $(SC_TEST)/uncut.log
	@echo "test-$(SC): the comparison gives no answer on netlists with one-sided registers, as expected"
	if $(call sc_test_repair,outside,0.08) > /dev/null 2>&1; then \
	    echo "test-$(SC): the repair stage passed a margin that ends outside the change miss"; exit 1; fi
	grep -q 'ends outside the change miss the margins' $(SC_TEST)/outside/repair.log
	@grep 'repair:.*ends miss' $(SC_TEST)/outside/repair.log
	@echo "test-$(SC): the repair stage stops where ends outside the change miss its margin, as expected"
	$(call sc_test_repair,through,0.07) > /dev/null
	@grep 'repair:' $(SC_TEST)/through/repair.log
	test -s $(SC_TEST)/through/eco.odb
	@echo "test-$(SC): at 0.07 ns the repair branch mended the ends through the change and routed clean"
.PHONY: test-$(SC)

# Picture of the new cells among the released ones, for the README
$(eval $(call eco_picture,$(SC_BUILD)/eco.png,$(SC_BUILD),$(SC_BUILD)/final/$(TF).def,$(SC_BUILD)/patch/added.txt,$(TF_MACRO_LEFS)))

$(SC)-picture: $(SC_BUILD)/eco.png
	mkdir -p doc/images
	convert $< -resize 800x -colors 64 -strip doc/images/segment_count_eco.png
.PHONY: $(SC)-picture
