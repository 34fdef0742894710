# Track finder build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/eco.mk

# Kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT)/sg13g2_stdcell
SRAM := $(KIT)/sg13g2_sram
SRAM_CELL := RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_CELLS := 'RM_IHPSG13_*'

# Sign-off reads the flow platform's copies of the kit's technology and cell
# LEFs, whose via rules are named otherwise, so the layout is built on the
# same files to keep its DEF readable there.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# The kit's own technology LEF gives every cut layer its resistance for extraction.
export KIT_TECH_LEF := $(STDCELL)/lef/sg13g2_tech.lef
export MACRO_LEFS := $(SRAM)/lef/$(SRAM_CELL).lef
export LIB_SLOW := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export LIB_TYP := $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export LIB_FAST := $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib

# Approved cells
CELLS_BUILD := $(BUILD)/cells
APPROVED_LIST := $(CELLS_BUILD)/approved_cells.txt
DONT_USE_LIST := $(CELLS_BUILD)/dont_use_cells.txt
export DONT_USE_LIST

$(APPROVED_LIST) $(DONT_USE_LIST) &: flow/cells/approved_cells.tcl $(firstword $(LIB_SLOW))
	tclsh flow/cells/approved_cells.tcl $(firstword $(LIB_SLOW)) $(CELLS_BUILD)

cells: $(APPROVED_LIST)
.PHONY: cells

# Picture of an ECO's cells in its routed layout, for the README
# $(call eco_picture,picture,build folder,DEF,cell list,macro LEFs,more settings)
define eco_picture
$(1): $(2)/final.odb flow/lib/eco_picture.tcl
	PICTURE_DEF=$(3) PICTURE_CELLS=$(4) PICTURE_PNG=$$(abspath $$@) $(6) \
	    MACRO_LEFS='$(5)' QT_QPA_PLATFORM=offscreen \
	    $$(OPENROAD) -gui -no_init -no_splash flow/lib/eco_picture.tcl > $(2)/picture.log 2>&1 \
	    || { tail -20 $(2)/picture.log; exit 1; }
endef

include flow/hough_quadrant/partition.mk
-include flow/track_finder.mk
include eco/sources.mk
include eco/segment_count/eco.mk
include eco/spare_cells/spare_cells.mk
include eco/metal_only/metal_only.mk
include eco/config_flag/config_flag.mk
include eco/area_revision/area_revision.mk
include eco/fault_fix/fault_fix.mk
include eco/peak_link/peak_link.mk
include flow/rev2.mk

# Metal-only stage on the second revision's top
# The stage's second fix of release 1.3 (the flag one cycle late in trailer bit 10) was made on the 2.2
# top, whose trailers are 1.3's, at commit a2421dd. On the 2.3 top the stage refuses it, because the net
# that gives up the flop's D input is routed up to Metal4, and a fix on Metal1 to Metal3 cannot cut it.
# The 2.3 layout needs no such fix, so the step is in neither make signoff nor CI, and the target stays
# for the next layout. The top was built with its partition's views and with settings and synthesis
# settings of its own, and its spare list is the one that its place stage wrote.
$(foreach name,RTL SDC BOXES RESETS CLOCKS MACROS FLOW,$(eval MO_$(name)_$(TF2) := $(MO_$(name)_$(TF))))
MO_SETTINGS_$(TF2) := $(TF2_SETTINGS)
MO_SYNTH_SETTINGS_$(TF2) := $(TF2_SYNTH_SETTINGS)
MO_SYNTH_LIBS_$(TF2) := $(LIB_SLOW) $(HQ2_BUILD)/views/$(HQ)_slow.lib
MO_SYNTH_LEFS_$(TF2) := $(MACRO_LEFS) $(HQ2_BUILD)/views/$(HQ).lef
MO_LEFS_$(TF2) := $(MO_SYNTH_LEFS_$(TF2))
MO_LIB_SLOW_$(TF2) := $(MO_SYNTH_LIBS_$(TF2))
MO_LIB_TYP_$(TF2) := $(LIB_TYP) $(HQ2_BUILD)/views/$(HQ)_typ.lib
MO_LIB_FAST_$(TF2) := $(LIB_FAST) $(HQ2_BUILD)/views/$(HQ)_fast.lib
MO_VIEWS_$(TF2) := $(HQ2_BUILD)/views/$(HQ).lef $(HQ2_BUILD)/views/$(HQ)_slow.lib $(HQ2_BUILD)/views/$(HQ)_fast.lib
MO_FINAL_INPUTS_$(TF2) := $(TF2_SETTINGS)/clock.tcl $(TF2_SETTINGS)/final.tcl flow/lib/top_corners.tcl
MO_SPARES_$(TF2) := $(TF2_BUILD)/spares/cells.tsv
MO_REV2_FIX ?= $(MO_BUILD)/$(TF2)_fix

$(eval $(call metal_eco,$(MO)-rev2-fix,$(TF),$(MO_DIR)/scratch_config_flag.patch,$(MO_REV2_FIX),$(TF2_BUILD),$(MO_BASE_PATCHES_$(TF)) $(CF_PATCHES) $(AR_PATCHES) $(FF_PATCHES) $(PL_PATCHES),$(TF2_BUILD)/synth/$(TF).v,signoff/$(TF2).toml,$(TF2)))

# Own checks, each shown to fail on a bad input
BENCH_RANDOM := scripts/bench_lib/bench_random.sv
include tests/cases/flow/tests.mk
include scripts/own_checks.mk
include scripts/feed_points.mk
include scripts/area_power.mk
include scripts/port_compare.mk
include scripts/status_hold.mk
include scripts/throughput_sweep.mk

# Continuous integration: function and coverage at both levels, the partition through
# global placement with its checks and equivalence, early sign-off of both
# levels, the top's floorplan check, and every check of ours against its bad inputs
CI := $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

ci: ci-function ci-flow ci-early test-flow ci-own-checks
.PHONY: ci

# The own checks against their bad inputs, on placed stand-ins of both levels
ci-own-checks: ci-early
	$(MAKE) --no-print-directory own-stand-in
	$(MAKE) --no-print-directory test-own-checks
.PHONY: ci-own-checks
.PHONY: ci

ci-function: $(SC_SRC)/applied $(CF_BUILD)/src/applied $(AR_SRC)/applied $(FF_SRC)/applied $(PL_SRC)/applied
	$(SIGNOFF) run signoff/track_finder.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/track_finder
	$(SIGNOFF) run signoff/hough_quadrant.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/hough_quadrant
	$(SIGNOFF) run signoff/track_finder_segment_count.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/track_finder_segment_count
	$(SIGNOFF) run signoff/hough_quadrant_spare_cells.toml --only lock,design -j $(SIGNOFF_CORES) --out $(CI)/hough_quadrant_spare_cells
	$(SIGNOFF) run signoff/track_finder_spare_cells.toml --only lock,design -j $(SIGNOFF_CORES) --out $(CI)/track_finder_spare_cells
	$(SIGNOFF) run $(CF_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/track_finder_config_flag
	$(SIGNOFF) run signoff/$(HQ2).toml --only lock,design -j $(SIGNOFF_CORES) --out $(CI)/$(HQ2)
	$(SIGNOFF) run signoff/$(TF2).toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI)/$(TF2)
	$(MAKE) --no-print-directory status-hold-check test-status-hold-check
	$(MAKE) --no-print-directory throughput-sweep test-throughput-sweep
.PHONY: ci-function

ci-early: $(HQ_BUILD)/global_place.odb
	$(MAKE) --no-print-directory $(HQ)-views HQ_VIEW_SOURCE=place
	$(MAKE) --no-print-directory track_finder-place
	$(MAKE) --no-print-directory track_finder-check-floorplan
	$(SIGNOFF) run signoff/hough_quadrant.toml --early $(HQ_BUILD)/global_place.def -j $(SIGNOFF_CORES) --out $(CI)/hough_quadrant.early
	$(SIGNOFF) run signoff/track_finder.toml --early $(BUILD)/track_finder/place.def -j $(SIGNOFF_CORES) --out $(CI)/track_finder.early
.PHONY: ci-early

# Sign-off of every level from a clean checkout, in two lines that run side by side once the
# shared inputs (the approved cell list and the ECOs' patched sources) stand:
#  - releases 1.0 to 1.3: the partition to GDS and its views from the routed database, its sign-off
#    run, then the released top, then the segment-count ECO on the released top's database, then the
#    spare-cell ECOs on the released partition and on the segment-count top, then the configuration
#    flag's metal-only ECO on the spare-cell top, then the project's own checks across the four
#    hierarchies;
#  - release 2.3: the partition, then the top.
# Release 2.3's own checks, the port comparison of 2.1's RTL with 1.3's (and its bad inputs), the
# status-word check and the throughput sweep follow once both lines have ended, since the own checks
# of the two lines share their cell models. Every step runs even
# after one fails, and the target fails if any did. SIGNOFF_LINES=1 runs every step in one line.
SIGNOFF_STEPS_RELEASED := signoff-partition signoff-top signoff-segment-count signoff-spare-partition signoff-spare-top \
    signoff-config-flag own-checks own-checks-segment-count own-checks-spare-cells own-checks-config-flag
SIGNOFF_STEPS_REV2 := signoff-rev2-partition signoff-rev2-top
SIGNOFF_STEPS_AFTER := own-checks-rev2 port-compare test-port-compare status-hold-check test-status-hold-check \
	throughput-sweep test-throughput-sweep
SIGNOFF_STEPS := $(SIGNOFF_STEPS_RELEASED) $(SIGNOFF_STEPS_REV2) $(SIGNOFF_STEPS_AFTER)
SIGNOFF_LINES ?= 2

# RELEASE=1 runs both levels against the release bars, with nothing left open. RECORD=1 writes the
# run's main figures into runs/signoff.csv, which the record check compares later runs with.
RELEASE ?= 0
RECORD ?= 0
SIGNOFF_RUN_FLAGS := -j $(SIGNOFF_CORES)$(if $(filter 1,$(RELEASE)), --release)$(if $(filter 1,$(RECORD)), --record)

# $(call signoff_steps,steps): each step in turn and each alone (-j 1), every one even after one fails
signoff_steps = status=0; for step in $(1); do $(MAKE) --no-print-directory -j 1 $$step || status=1; done; exit $$status

signoff:
ifeq ($(SIGNOFF_LINES),1)
	$(call signoff_steps,$(SIGNOFF_STEPS))
else
	$(MAKE) --no-print-directory cells $(SC_SRC)/applied $(CF_BUILD)/src/applied $(AR_SRC)/applied $(FF_SRC)/applied \
	    $(PL_SRC)/applied
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-line-released signoff-line-rev2 || status=1; \
	$(MAKE) --no-print-directory signoff-line-after || status=1; \
	exit $$status
endif
.PHONY: signoff

signoff-line-released:
	@$(call signoff_steps,$(SIGNOFF_STEPS_RELEASED))
signoff-line-rev2:
	@$(call signoff_steps,$(SIGNOFF_STEPS_REV2))
signoff-line-after:
	@$(call signoff_steps,$(SIGNOFF_STEPS_AFTER))
.PHONY: signoff-line-released signoff-line-rev2 signoff-line-after

signoff-partition:
	$(MAKE) --no-print-directory $(HQ)-gds
	$(MAKE) --no-print-directory $(HQ)-views
	$(SIGNOFF) run signoff/hough_quadrant.toml $(SIGNOFF_RUN_FLAGS)
.PHONY: signoff-partition

signoff-top:
	$(MAKE) --no-print-directory track_finder-gds
	$(MAKE) --no-print-directory feed-points-check test-feed-points-check
	$(SIGNOFF) run signoff/track_finder.toml $(SIGNOFF_RUN_FLAGS)
.PHONY: signoff-top

# The ECO leaves the grid as released, so the top's feed points hold for it too.
signoff-segment-count:
	$(MAKE) --no-print-directory segment_count-gds
	$(MAKE) --no-print-directory test-segment_count
	$(MAKE) --no-print-directory feed-points-check FEED_POINTS_DEF=$(SC_BUILD)/final/$(TF).def
	$(SIGNOFF) run signoff/track_finder_segment_count.toml $(SIGNOFF_RUN_FLAGS)
.PHONY: signoff-segment-count

# Release 1.2: the partition's views come from its spare-cell database, and the top's grid stays as
# released, so the top's feed points hold for it too.
signoff-spare-partition:
	$(MAKE) --no-print-directory $(SPARE)-$(HQ)-gds
	$(MAKE) --no-print-directory $(SPARE)-$(HQ)-views
	$(SIGNOFF) run signoff/$(HQ)_$(SPARE).toml $(SIGNOFF_RUN_FLAGS)
.PHONY: signoff-spare-partition

signoff-spare-top:
	$(MAKE) --no-print-directory $(SPARE)-$(TF)-gds
	$(MAKE) --no-print-directory feed-points-check FEED_POINTS_DEF=$(SPARE_TF_BUILD)/final/$(TF).def
	$(SIGNOFF) run signoff/$(TF)_$(SPARE).toml $(SIGNOFF_RUN_FLAGS)
.PHONY: signoff-spare-top

# Release 1.3: the configuration flag as a metal-only ECO on release 1.2's top, over the 1.2
# partition. The grid stays, so the top's feed points hold for it too, and the metal-only stage's
# test then runs its second fix on this layout.
signoff-config-flag:
	$(MAKE) --no-print-directory $(CF)-gds
	$(MAKE) --no-print-directory feed-points-check FEED_POINTS_DEF=$(CF_BUILD)/final/$(TF).def
	$(SIGNOFF) run $(CF_SIGNOFF) $(SIGNOFF_RUN_FLAGS)
	$(MAKE) --no-print-directory test-metal_eco
.PHONY: signoff-config-flag

# Release 2.3: both levels built again with settings of their own, the partition's sign-off first,
# since the top's levels check reads its report. The top's outline is its own, and so are its feed points.
signoff-rev2-partition:
	$(MAKE) --no-print-directory $(HQ2)-gds
	$(MAKE) --no-print-directory $(HQ2)-views
	$(SIGNOFF) run signoff/$(HQ2).toml $(SIGNOFF_RUN_FLAGS)
.PHONY: signoff-rev2-partition

signoff-rev2-top:
	$(MAKE) --no-print-directory $(TF2)-gds
	$(MAKE) --no-print-directory feed-points-check-rev2 test-feed-points-check-rev2
	$(SIGNOFF) run signoff/$(TF2).toml $(SIGNOFF_RUN_FLAGS)
.PHONY: signoff-rev2-top

# The kit's extra DRC rules at a top, which the top's configurations up to release 1.2 leave out
# for time and a release of over 10,000 cells leaves out too: drc alone, on that configuration's
# GDS as built, with the partitions taken as judged by their own run under build/signoff. The
# configuration is the named one with that one setting changed, written into the build.
# make signoff-extra-drc-track_finder_spare_cells runs them on release 1.2's top.
# The partitions count as black boxes only if their report was made on the same GDS file: a GDS
# streamed again after the partition's run has new timestamps, and the top's drc then checks every
# partition flat, which the extra rules do not finish within sign-off's time-outs.
signoff-extra-drc-%: signoff/%.toml
	mkdir -p $(BUILD)/extra_drc/$*
	sed 's/^extra_rules = false$$/extra_rules = true/' $< > $(BUILD)/extra_drc/$*/$*.toml
	grep -q '^extra_rules = true$$' $(BUILD)/extra_drc/$*/$*.toml
	$(SIGNOFF) run $(BUILD)/extra_drc/$*/$*.toml --only drc -j $(SIGNOFF_CORES) --out $(BUILD)/extra_drc/$*/signoff

signoff-top-extra-drc: signoff-extra-drc-$(TF)
.PHONY: signoff-top-extra-drc

include flow/handoff.mk

# README pictures, drawn from the merged GDS and the routed partition
# $(call draw_pictures,block GDS,routed partition PNG,name suffix)
define draw_pictures
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/lib/gds_picture.py \
	    -rd gds=$(1) -rd png=doc/images/track_finder$(3).png -rd width=1200
	convert $(2) -resize 800x -colors 48 -strip doc/images/hough_quadrant$(3).png
endef

pictures: $(BUILD)/track_finder/final/track_finder.gds $(HQ_BUILD)/routed.png flow/lib/gds_picture.py
	$(call draw_pictures,$(BUILD)/track_finder/final/track_finder.gds,$(HQ_BUILD)/routed.png,)
.PHONY: pictures

# Release 2.3's pictures; both levels are built by sub-makes
pictures-rev2:
	$(MAKE) --no-print-directory $(TF2)-gds $(HQ2)-routed-picture
	$(call draw_pictures,$(TF2_BUILD)/final/track_finder.gds,$(HQ2_BUILD)/routed.png,_rev2)
.PHONY: pictures-rev2

help:
	@echo "handoff                   GDS, LEF, Liberty, netlist, SPEF and SDC of the signed-off release, 2.3"
	@echo "pictures                  README pictures from the merged GDS and the routed partition"
	@echo "signoff                   every level to GDS, sign-off runs, own checks (RELEASE=1: release bars)"
	@echo "signoff-top-extra-drc     the kit's extra DRC rules at the top, on the top's GDS as built"
	@echo "signoff-extra-drc-CONFIG  the same on the GDS of signoff/CONFIG.toml (release 1.2: track_finder_spare_cells)"
	@echo "handoff HANDOFF_RELEASE=1.3  the views of release 1.3 (or 1.2, 1.1, 1.0) instead of 2.3; 2.0 to 2.2 from their commits"
	@echo "hough_quadrant_rev2-STAGE   release 2.3's partition through a stage (synth to final, gds, views)"
	@echo "track_finder_rev2-STAGE     release 2.3's top through a stage"
	@echo "area-power-release, area-power-rev2  cells, area and power by unit, class and group"
	@echo "segment_count-gds           release 1.1: the segment-count ECO on the released top, to GDS"
	@echo "test-segment_count          the ECO's checks on bad inputs and a run of its repair branch"
	@echo "segment_count-hold-probe    what hold repair with and without padding would add to the ECO"
	@echo "segment_count-picture       README picture of the ECO's new cells"
	@echo "own-checks-segment-count    own checks on the partition and the ECO's top"
	@echo "own-checks-spare-cells      own checks on the 1.2 partition and top, the spare-cell plan check among them"
	@echo "own-checks-config-flag      own checks on the 1.2 partition and the 1.3 top, the flag's spares from its mapping"
	@echo "own-checks-rev2             own checks on the 2.3 partition and top, spares against each level's plan"
	@echo "signoff-rev2-partition      release 2.3: the partition to GDS and views, and its sign-off run"
	@echo "signoff-rev2-top            release 2.3: the top to GDS, its feed points and their bad input, its sign-off run"
	@echo "test-port-buffers           the port-buffer mend on the 2.3 top's placement, with two ports broken on purpose"
	@echo "pictures-rev2               release 2.3's pictures in doc/images: the merged block GDS and the routed partition"
	@echo "feed-points-rev2            the 2.3 top's feed points, written again from its routed DEF"
	@echo "metal_eco-rev2-fix-signoff  the metal-only stage's second fix on the second-revision top (passes at a2421dd on 2.2's)"
	@echo "area_revision-sources       release 2.1's RTL: release 1.3's with the register-area patch, and 1.3's bench"
	@echo "fault_fix-sources           release 2.2's RTL and bench: 2.1's with the three fault mends and their bench runs"
	@echo "peak_link-sources           release 2.3's RTL and bench: 2.2's with the one-beat peak link and the peak_load run"
	@echo "status-hold-check           the status word held through core resets at every ring load (2.3's cfg_xfer, 2.2's mend)"
	@echo "test-status-hold-check      the same check on 2.1's cfg_xfer, which it must reject"
	@echo "throughput-sweep            cycles an event against peak words, paced and full rate, on 2.2's and 2.3's RTL"
	@echo "test-throughput-sweep       the sweep's judgement on five bad inputs, each of which it must reject"
	@echo "throughput-probe            the worst paced load found by search (largest fill, late peaks), on 2.2's and 2.3's RTL"
	@echo "port-compare                1.3's and 2.1's RTL compared at every block and partition port in every cycle"
	@echo "test-port-compare           the port comparison on three bad copies of 2.1's RTL, each of which it must reject"
	@echo "spare_cells-LEVEL-gds       release 1.2: spare-cell clusters on a level's routed database, to GDS"
	@echo "spare_cells-picture         README pictures of the spare clusters at both levels"
	@echo "test-metal_eco              metal-only ECO on scratch changes at both levels: frozen and equiv sign-off, and the mapping's refusals"
	@echo "metal_eco-LEVEL-STEP        one step of the metal-only ECO at a level (sources, synth, changes, map, eco, final, signoff)"
	@echo "ci                        everything continuous integration runs"
	@echo "cells                       approved cell list and don't-use list"
	@echo "hough_quadrant-synth        partition netlist"
	@echo "hough_quadrant-STAGE        partition through floorplan, pdn, global_place or place"
	@echo "hough_quadrant-views        partition LEF and Liberty for slow, typ and fast"
	@echo "hough_quadrant-picture      picture of the placed partition"
	@echo "hough_quadrant-check-cells  approved cell check on every partition netlist"
	@echo "hough_quadrant-equivalence  global placement netlist against the RTL"
	@echo "check-floorplan             floorplan and scan targets (HQ_CHECK_STAGE, default place)"
	@echo "ci-flow                     partition through global placement, its checks and the proof"
	@echo "test-flow                   the flow's checks on good and bad inputs"
.PHONY: help

FORCE:
.PHONY: FORCE
