# Cells, area and power of each level by unit, class and group

# Release 1.3's layouts lie where a release run leaves them. AREA_POWER_BUILD can point at another
# run's build folder.
AREA_POWER_BUILD ?= $(BUILD)
AREA_POWER_OUT := $(BUILD)/analysis
AREA_POWER_THREADS ?= 2

area_power = python3 scripts/area_power.py --threads $(AREA_POWER_THREADS) --lef $(MACRO_LEFS)

AREA_POWER_PARTITION_STAGES := synth/hough_quadrant.v floorplan.v global_place.v place.v clock.v repair.v \
    global_route.v fill.v route.v eco.v final.v
AREA_POWER_TOP_STAGES := synth/track_finder.v floorplan.v global_place.v place.v clock.v global_route.v \
    route.v eco.v final=final/track_finder.v

# Release 1.3
# The partition is release 1.2's spare-cell stage on the base layout. The top adds the segment-count
# ECO, the spare cells and the configuration flag, and the ECO's new cells count as its own logic.
AREA_POWER_REL := $(AREA_POWER_BUILD)
AREA_POWER_REL_TOP_STAGES := $(AREA_POWER_TOP_STAGES) \
    segment_count/patch=../segment_count/patch.v segment_count/eco=../segment_count/eco.v \
    segment_count/final=../segment_count/final/track_finder.v \
    spare_cells/eco=../spare_cells/track_finder/eco.v spare_cells/final=../spare_cells/track_finder/final/track_finder.v \
    config_flag/eco=../config_flag/eco.v config_flag/final=../config_flag/final/track_finder.v

area-power-release:
	$(area_power) --build $(AREA_POWER_REL)/hough_quadrant \
	    --stages $(AREA_POWER_PARTITION_STAGES) spares=../spare_cells/hough_quadrant/final/hough_quadrant.v \
	    --signoff $(AREA_POWER_REL)/signoff/hough_quadrant_spare_cells --out $(AREA_POWER_OUT)/release_hough_quadrant
	$(area_power) --build $(AREA_POWER_REL)/track_finder --stages $(AREA_POWER_REL_TOP_STAGES) \
	    --eco-stage segment_count/patch --lef $(AREA_POWER_REL)/spare_cells/hough_quadrant/views/hough_quadrant.lef \
	    --partition hough_quadrant=$(AREA_POWER_REL)/signoff/hough_quadrant_spare_cells \
	    --signoff $(AREA_POWER_REL)/signoff/track_finder_config_flag --out $(AREA_POWER_OUT)/release_track_finder

# Second revision (release 2.1 in this checkout)
area-power-rev2:
	$(area_power) --build $(BUILD)/hough_quadrant_rev2 --stages $(AREA_POWER_PARTITION_STAGES) \
	    --signoff $(BUILD)/signoff/hough_quadrant_rev2 --out $(AREA_POWER_OUT)/rev2_hough_quadrant
	$(area_power) --build $(BUILD)/track_finder_rev2 --stages $(AREA_POWER_TOP_STAGES) \
	    --lef $(BUILD)/hough_quadrant_rev2/views/hough_quadrant.lef \
	    --partition hough_quadrant=$(BUILD)/signoff/hough_quadrant_rev2 \
	    --signoff $(BUILD)/signoff/track_finder_rev2 --out $(AREA_POWER_OUT)/rev2_track_finder

# The script on the release partition's sign-off files with instances.tsv cut short, once at a line
# end and once inside a line. Both runs must fail, each for its own reason.
AREA_POWER_TEST := $(AREA_POWER_OUT)/test
AREA_POWER_TEST_SIGNOFF := $(AREA_POWER_REL)/signoff/hough_quadrant_spare_cells
area_power_test = $(area_power) --build $(AREA_POWER_REL)/hough_quadrant \
    --stages synth/hough_quadrant.v spares=../spare_cells/hough_quadrant/final/hough_quadrant.v \
    --signoff $(AREA_POWER_TEST)/$(1) --out $(AREA_POWER_TEST)/$(1)_out > $(AREA_POWER_TEST)/$(1).log 2>&1

test-area-power:
	@rm -rf $(AREA_POWER_TEST) && mkdir -p $(AREA_POWER_TEST)
	@for cut in lines bytes; do \
	    mkdir -p $(AREA_POWER_TEST)/$$cut/power; \
	    ln -s $(abspath $(AREA_POWER_TEST_SIGNOFF))/report.json $(AREA_POWER_TEST)/$$cut/report.json; \
	    ln -s $(abspath $(AREA_POWER_TEST_SIGNOFF))/activity $(abspath $(AREA_POWER_TEST_SIGNOFF))/parasitics \
	        $(AREA_POWER_TEST)/$$cut/; \
	done
	@head -n 40000 $(AREA_POWER_TEST_SIGNOFF)/power/instances.tsv > $(AREA_POWER_TEST)/lines/power/instances.tsv
	@head -c 2000000 $(AREA_POWER_TEST_SIGNOFF)/power/instances.tsv > $(AREA_POWER_TEST)/bytes/power/instances.tsv
	@if $(call area_power_test,lines); then echo "test-area-power: passed a short instances.tsv"; exit 1; fi
	@grep -q "instances.tsv lacks [0-9]* instances of the final netlist" $(AREA_POWER_TEST)/lines.log \
	    || { echo "test-area-power: failed for another reason"; cat $(AREA_POWER_TEST)/lines.log; exit 1; }
	@if $(call area_power_test,bytes); then echo "test-area-power: passed an instances.tsv cut inside a line"; exit 1; fi
	@grep -q "instances.tsv:[0-9]*: unparsed line" $(AREA_POWER_TEST)/bytes.log \
	    || { echo "test-area-power: failed for another reason"; cat $(AREA_POWER_TEST)/bytes.log; exit 1; }
	@cat $(AREA_POWER_TEST)/lines.log $(AREA_POWER_TEST)/bytes.log
	@echo "test-area-power: rejects both short files as expected"

# Release 2.0's record: 1.3 against 2.0 at both levels, from the two release runs' build folders, after
# area-power-release (AREA_POWER_BUILD at the 1.3 run) and area-power-rev2 (in the 2.0 run)
RELEASE_1_3_BUILD ?= $(BUILD)
RELEASE_2_0_BUILD ?= $(BUILD)
comma := ,
release_own_results = $(subst $(eval) ,$(comma),$(sort $(wildcard $(1)/own_checks/$(2)/signoff/*/*.txt)))
RELEASE_1_3_OWN = $(call release_own_results,$(RELEASE_1_3_BUILD),$(TF)_config_flag)
RELEASE_2_0_OWN = $(call release_own_results,$(RELEASE_2_0_BUILD),$(TF)_rev2)
# $(call release_table,label before,signoff folder before,partition run suffix before,top run suffix before,
#     analysis prefix before,own checks before,label after,build after,output,source)
# The release after is a second revision, read from its build's rev2 folders.
define release_table
	python3 scripts/release_compare.py --labels $(1) $(7) --out $(9) \
	    --source "$(10)" \
	    --level $(HQ) $(2)/$(HQ)$(3)/report.json $(5)_$(HQ) $(6) \
	        $(8)/signoff/$(HQ)_rev2/report.json $(8)/analysis/rev2_$(HQ) $(call release_own_results,$(8),$(TF)_rev2) \
	    --level $(TF) $(2)/$(TF)$(4)/report.json $(5)_$(TF) $(6) \
	        $(8)/signoff/$(TF)_rev2/report.json $(8)/analysis/rev2_$(TF) $(call release_own_results,$(8),$(TF)_rev2) \
	    --flat $(6) $(call release_own_results,$(8),$(TF)_rev2)
endef

RELEASE_2_0_SOURCE := the release runs of 1.3 (commit 08b884d) and 2.0 (commit f556154): sign-off reports, \
    scripts/area_power.py on each run's files, and the own checks
release-2-0-figures:
	$(call release_table,1.3,$(RELEASE_1_3_BUILD)/signoff,_spare_cells,_config_flag,$(AREA_POWER_OUT)/release,$(RELEASE_1_3_OWN),2.0,$(RELEASE_2_0_BUILD),runs/release_2_0_figures.rst,$(RELEASE_2_0_SOURCE))

# Release 2.1's tables: 2.1 against 2.0 and against 1.3. The second revision's folders of one build hold
# one release, so 2.0's files come from its own run's build folder, and 1.3's analysis from
# area-power-release. RELEASE_2_1_FIGURES and RELEASE_2_1_SOURCE name the output and the runs.
RELEASE_2_1_BUILD ?= $(BUILD)
RELEASE_2_1_FIGURES ?= runs/release_2_1_figures.rst
RELEASE_2_1_SOURCE ?= the release runs of 1.3 (commit 08b884d), 2.0 (commit f556154) and 2.1

release-2-1-figures:
	$(call release_table,2.0,$(RELEASE_2_0_BUILD)/signoff,_rev2,_rev2,$(RELEASE_2_0_BUILD)/analysis/rev2,$(RELEASE_2_0_OWN),2.1,$(RELEASE_2_1_BUILD),$(RELEASE_2_1_FIGURES:.rst=_2_0.rst),$(RELEASE_2_1_SOURCE))
	$(call release_table,1.3,$(RELEASE_1_3_BUILD)/signoff,_spare_cells,_config_flag,$(AREA_POWER_OUT)/release,$(RELEASE_1_3_OWN),2.1,$(RELEASE_2_1_BUILD),$(RELEASE_2_1_FIGURES:.rst=_1_3.rst),$(RELEASE_2_1_SOURCE))

# Release 2.3's tables: 2.3 against 1.3, both from one release run's build folder, after
# area-power-release and area-power-rev2 in that build
RELEASE_2_3_BUILD ?= $(BUILD)
RELEASE_2_3_SOURCE ?= the release run of 2.3 (commit 6270c05), which rebuilt 1.3 too: sign-off reports, \
    scripts/area_power.py on its files, and the own checks

release-2-3-figures:
	$(call release_table,1.3,$(RELEASE_2_3_BUILD)/signoff,_spare_cells,_config_flag,$(RELEASE_2_3_BUILD)/analysis/release,$(call release_own_results,$(RELEASE_2_3_BUILD),$(TF)_config_flag),2.3,$(RELEASE_2_3_BUILD),runs/release_2_3_figures.rst,$(RELEASE_2_3_SOURCE))

.PHONY: area-power-release area-power-rev2 test-area-power release-2-0-figures release-2-1-figures release-2-3-figures
