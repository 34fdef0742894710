# Event rate of releases 2.2 and 2.3 against peak load, with paced and full-rate input

SWEEP_BUILD := $(BUILD)/throughput_sweep
SWEEP_TEST_BUILD := $(BUILD)/throughput_sweep_test
SWEEP_DIR := scripts/throughput_sweep
SWEEP_RECORD := runs/throughput_sweep.txt
SWEEP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SWEEP_JOBS := 4
SWEEP_TIMEOUT := 120
VERILATOR ?= verilator
SWEEP_MODELS := scripts/scan_shift/sg13g2_slgcp_1.v $(SRAM)/verilog/$(SRAM_CELL).v \
    $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Bands of peak and edge words in the busiest quadrant, and the bounds on release 2.3
SWEEP_BANDS := 130-139 150-159 170-179 180-189 190-199 200-209 210-219 220-229 230-239 240-249
SWEEP_MODES := paced full
SWEEP_LIMIT := 512
SWEEP_PACED_WORDS := 249
SWEEP_FULL_WORDS := 249

# Benches
# Both copies run release 2.3's bench, whose paced_peaks run and sweep options are 2.2's. Release 2.1's
# copy serves one bad input.
# Every job of the sweep takes one thread, so the builds compile on one each.
SWEEP_SOURCE_release_2_1 := $(AR_SRC)
SWEEP_SOURCE_release_2_2 := $(FF_SRC)
SWEEP_SOURCE_release_2_3 := $(PL_SRC)
SWEEP_COPIES := release_2_2 release_2_3

# $(call sweep_bench,copy)
define sweep_bench
$(SWEEP_BUILD)/bench/$(1)/Vtrack_finder_tb: $(SWEEP_SOURCE_$(1))/applied $(PL_SRC)/applied
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module track_finder_tb \
	    --build-jobs 1 --verilate-jobs 1 --Mdir $$(@D) $(SWEEP_SOURCE_$(1))/rtl/tf_pkg.sv \
	    $$(filter-out %/tf_pkg.sv,$$(sort $$(wildcard $(SWEEP_SOURCE_$(1))/rtl/*.sv))) $(SWEEP_MODELS) \
	    $(PL_SRC)/tb/track_finder_tb.sv > $(SWEEP_BUILD)/bench/$(1).log 2>&1 \
	    || { tail -20 $(SWEEP_BUILD)/bench/$(1).log; exit 1; }
endef
$(foreach copy,$(SWEEP_COPIES) release_2_1,$(eval $(call sweep_bench,$(copy))))

# Vectors, from release 2.3's generator and model for both copies
$(SWEEP_BUILD)/vectors/peaks_%_meta.hex: $(PL_SRC)/applied $(SWEEP_DIR)/gen_band.py
	@mkdir -p $(@D)
	@python3 $(SWEEP_DIR)/gen_band.py --source $(PL_SRC) --band $* --out $(@D) > $(@D)/peaks_$*.log 2>&1 \
	    || { tail -5 $(@D)/peaks_$*.log; exit 1; }

$(SWEEP_TEST_BUILD)/vectors/peaks_%_meta.hex: $(PL_SRC)/applied $(SWEEP_DIR)/gen_band.py
	@mkdir -p $(@D)
	@python3 $(SWEEP_DIR)/gen_band.py --source $(PL_SRC) --band $* --out $(@D) --spoil > $(@D)/peaks_$*.log 2>&1 \
	    || { tail -5 $(@D)/peaks_$*.log; exit 1; }

# Runs
# A side runs one copy's bench on a vector folder, by default the copy of its own name on the sweep's
# vectors. The bench's own limit is off, since the table judges the rate. The status file holds the exit
# code and the seconds taken, and the rule never fails, so that every other run goes on.
sweep_copy = $(or $(SWEEP_COPY_$(1)),$(1))
sweep_vectors = $(or $(SWEEP_VECTORS_$(1)),$(SWEEP_BUILD)/vectors)

# $(call sweep_run,root,side,band,mode)
define sweep_run
$(1)/runs/$(2)/$(3)_$(4).status: $(SWEEP_BUILD)/bench/$(call sweep_copy,$(2))/Vtrack_finder_tb \
    $(call sweep_vectors,$(2))/peaks_$(3)_meta.hex
	@mkdir -p $$(@D)
	@start=$$$${EPOCHREALTIME/,/.}; \
	    timeout -k 10 $(or $(SWEEP_TIMEOUT_$(2)),$(SWEEP_TIMEOUT)) $$< +test=paced_peaks \
	    +vectors=$(call sweep_vectors,$(2))/peaks_$(3) +cycle_limit=0 $(if $(filter full,$(4)),+full_rate) \
	    > $(1)/runs/$(2)/$(3)_$(4).log 2>&1; \
	    code=$$$$?; awk -v code=$$$$code -v start=$$$$start -v end=$$$${EPOCHREALTIME/,/.} \
	    'BEGIN { printf "%d %.1f\n", code, end - start }' > $$@
endef

# $(call sweep_statuses,root,sides,bands)
sweep_statuses = $(foreach side,$(2),$(foreach band,$(3),$(foreach mode,$(SWEEP_MODES),\
    $(1)/runs/$(side)/$(band)_$(mode).status)))
$(foreach side,$(SWEEP_COPIES),$(foreach band,$(SWEEP_BANDS),$(foreach mode,$(SWEEP_MODES),\
    $(eval $(call sweep_run,$(SWEEP_BUILD),$(side),$(band),$(mode))))))

# Table
# $(call sweep_table,root,earlier side,later side,bands,limit,target,outputs)
sweep_table = python3 $(SWEEP_DIR)/table.py --bands $(4) --vectors $(SWEEP_BUILD)/vectors \
    --old $(1)/runs/$(2) --new $(1)/runs/$(3) --names $(SWEEP_NAMES) --limit $(5) --paced-words $(SWEEP_PACED_WORDS) \
    --full-words $(SWEEP_FULL_WORDS) --target $(6) $(foreach output,$(7),--output $(output))

SWEEP_NAMES := 2.2 2.3

throughput-sweep: $(FF_SRC)/applied $(PL_SRC)/applied
	@rm -rf $(SWEEP_BUILD)/runs && mkdir -p $(SWEEP_BUILD)/runs
	@echo $${EPOCHREALTIME/,/.} > $(SWEEP_BUILD)/runs/start
	-@$(MAKE) --no-print-directory -f $(SWEEP_MAKEFILE) -k -j $(SWEEP_JOBS) \
	    $(call sweep_statuses,$(SWEEP_BUILD),$(SWEEP_COPIES),$(SWEEP_BANDS))
	@seconds=$$(awk -v end=$${EPOCHREALTIME/,/.} '{ printf "%.0f", end - $$1 }' $(SWEEP_BUILD)/runs/start); \
	    $(call sweep_table,$(SWEEP_BUILD),release_2_2,release_2_3,$(SWEEP_BANDS),$(SWEEP_LIMIT),throughput-sweep,\
	        $(SWEEP_BUILD)/table.txt $(SWEEP_RECORD)) \
	        --note "Both copies run release 2.3's bench on vectors from its generator and model." \
	        --note "Release 2.3's copy adds to 2.2's: $$(grep -vxF -f $(FF_SRC)/applied $(PL_SRC)/applied | xargs)" \
	        --note "After the source copies the sweep took $$seconds s in $(SWEEP_JOBS) jobs of one thread." \
	        --note "Its benches and vectors are made again only when their inputs change."

# Bad inputs
# Each bad input runs band 240-249 beside a good pair that must pass. two_beats puts release 2.2's RTL
# in 2.3's place, so each peak word takes two beats again, and scan_waits puts 2.1's there, whose scan
# also waits for the whole fill. wrong_track expects one track word with bit 0 flipped. no_finish stops
# every run long before its end. low_limit is the good pair judged against 400 cycles an event.
SWEEP_TEST_BANDS := 240-249
SWEEP_BAD := two_beats scan_waits wrong_track no_finish low_limit
SWEEP_TEST_SIDES := release_2_2 release_2_3 two_beats scan_waits wrong_track no_finish

SWEEP_COPY_two_beats := release_2_2
SWEEP_COPY_scan_waits := release_2_1
SWEEP_COPY_wrong_track := release_2_3
SWEEP_COPY_no_finish := release_2_3
SWEEP_VECTORS_wrong_track := $(SWEEP_TEST_BUILD)/vectors
SWEEP_TIMEOUT_no_finish := 0.1
$(foreach side,$(SWEEP_TEST_SIDES),$(foreach band,$(SWEEP_TEST_BANDS),$(foreach mode,$(SWEEP_MODES),\
    $(eval $(call sweep_run,$(SWEEP_TEST_BUILD),$(side),$(band),$(mode))))))

SWEEP_BAD_SIDE_two_beats := two_beats
SWEEP_BAD_SIDE_scan_waits := scan_waits
SWEEP_BAD_SIDE_wrong_track := wrong_track
SWEEP_BAD_SIDE_no_finish := no_finish
SWEEP_BAD_SIDE_low_limit := release_2_3
SWEEP_BAD_LIMIT_low_limit := 400
SWEEP_BAD_FAILS_two_beats := 2\.3 paced [0-9]+ cycles an event at 240-249 words, above 512
SWEEP_BAD_FAILS_scan_waits := 2\.3 paced [0-9]+ cycles an event at 240-249 words, above 512
SWEEP_BAD_FAILS_wrong_track := 240-249 paced on 2\.3: result checks failed
SWEEP_BAD_FAILS_no_finish := 240-249 full rate on 2\.3: did not finish
SWEEP_BAD_FAILS_low_limit := 2\.3 full rate [0-9]+ cycles an event at 240-249 words, above 400

# $(call sweep_expect_failure,bad input)
define sweep_expect_failure
	@if $(call sweep_table,$(SWEEP_TEST_BUILD),release_2_2,$(SWEEP_BAD_SIDE_$(1)),$(SWEEP_TEST_BANDS),\
	    $(or $(SWEEP_BAD_LIMIT_$(1)),$(SWEEP_LIMIT)),test-throughput-sweep,$(SWEEP_TEST_BUILD)/$(1).txt) \
	    > /dev/null; then \
	    cat $(SWEEP_TEST_BUILD)/$(1).txt; echo "test-throughput-sweep: $(1) passed the sweep"; exit 1; fi
	@grep 'throughput sweep: FAIL' $(SWEEP_TEST_BUILD)/$(1).txt
	@grep -q -E '$(SWEEP_BAD_FAILS_$(1))' $(SWEEP_TEST_BUILD)/$(1).txt \
	    || { echo "test-throughput-sweep: $(1) failed, but not with $(SWEEP_BAD_FAILS_$(1))"; exit 1; }
	@echo "test-throughput-sweep: $(1) fails the sweep as it must"

endef

test-throughput-sweep: $(AR_SRC)/applied $(FF_SRC)/applied $(PL_SRC)/applied
	@rm -rf $(SWEEP_TEST_BUILD)
	-@$(MAKE) --no-print-directory -f $(SWEEP_MAKEFILE) -k -j $(SWEEP_JOBS) \
	    $(call sweep_statuses,$(SWEEP_TEST_BUILD),$(SWEEP_TEST_SIDES),$(SWEEP_TEST_BANDS))
	@$(call sweep_table,$(SWEEP_TEST_BUILD),release_2_2,release_2_3,$(SWEEP_TEST_BANDS),$(SWEEP_LIMIT),\
	    test-throughput-sweep,$(SWEEP_TEST_BUILD)/good.txt) > /dev/null \
	    || { cat $(SWEEP_TEST_BUILD)/good.txt; echo "test-throughput-sweep: the good pair failed"; exit 1; }
	@echo "test-throughput-sweep: the good pair passes"
	$(foreach bad,$(SWEEP_BAD),$(call sweep_expect_failure,$(bad)))

.PHONY: throughput-sweep test-throughput-sweep

# Worst-case probe
# Two sets of 17 events found by search within the load rules: the largest fill that the load allows
# with many peak words in rows 30 and 31 (255 words in the busiest quadrant), and a set pushed towards
# the partition's longest scan (260 words). Both releases run both sets paced and at full rate, and
# 2.3 is held to 512 cycles an event up to 259 words paced and 269 at full rate. The search is seeded,
# so the sets come out the same on every run.
PROBE_BUILD := $(BUILD)/throughput_probe
PROBE_RECORD := runs/throughput_probe.txt
PROBE_BANDS := 250-259 260-269
PROBE_SEARCH_250-259 := --seed 1
PROBE_SEARCH_260-269 := --seed 8 --weights 1,1,16 --warm-weights 64,8,0 --first-steps 20000 --steps 3000
PROBE_SIDES := probe_2_2 probe_2_3
SWEEP_COPY_probe_2_2 := release_2_2
SWEEP_COPY_probe_2_3 := release_2_3
SWEEP_VECTORS_probe_2_2 := $(PROBE_BUILD)/vectors
SWEEP_VECTORS_probe_2_3 := $(PROBE_BUILD)/vectors

$(PROBE_BUILD)/vectors/peaks_%_meta.hex: $(PL_SRC)/applied $(SWEEP_DIR)/gen_worst.py
	@mkdir -p $(@D)
	@python3 $(SWEEP_DIR)/gen_worst.py --source $(PL_SRC) --name peaks_$* --out $(@D) $(PROBE_SEARCH_$*) \
	    > $(@D)/peaks_$*.log 2>&1 || { tail -5 $(@D)/peaks_$*.log; exit 1; }

$(foreach side,$(PROBE_SIDES),$(foreach band,$(PROBE_BANDS),$(foreach mode,$(SWEEP_MODES),\
    $(eval $(call sweep_run,$(PROBE_BUILD),$(side),$(band),$(mode))))))

throughput-probe: $(FF_SRC)/applied $(PL_SRC)/applied
	@rm -rf $(PROBE_BUILD)/runs && mkdir -p $(PROBE_BUILD)/runs
	-@$(MAKE) --no-print-directory -f $(SWEEP_MAKEFILE) -k -j $(SWEEP_JOBS) \
	    $(call sweep_statuses,$(PROBE_BUILD),$(PROBE_SIDES),$(PROBE_BANDS))
	@python3 $(SWEEP_DIR)/table.py --bands $(PROBE_BANDS) --vectors $(PROBE_BUILD)/vectors \
	    --old $(PROBE_BUILD)/runs/probe_2_2 --new $(PROBE_BUILD)/runs/probe_2_3 --names $(SWEEP_NAMES) \
	    --limit $(SWEEP_LIMIT) --paced-words 259 --full-words 269 --target throughput-probe \
	    --output $(PROBE_BUILD)/table.txt --output $(PROBE_RECORD) \
	    --note "The sets are scripts/throughput_sweep/gen_worst.py's search on release 2.3's generator and model." \
	    --note "Both copies run release 2.3's bench."

.PHONY: throughput-probe
