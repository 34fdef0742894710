# Port trace comparison of release 1.3's RTL and release 2.1's

PORT_BUILD := $(BUILD)/port_compare
PORT_TEST_BUILD := $(BUILD)/port_compare_test
PORT_DIR := scripts/port_compare
PORT_CASES := tests/cases/port_compare
PORT_JOBS := 2
PORT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
PORT_TIMEOUT := 60
PORT_MODELS := scripts/scan_shift/sg13g2_slgcp_1.v $(SRAM)/verilog/$(SRAM_CELL).v \
    $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Sides
# The second-revision descriptions now name release 2.3's copy, so 2.1 takes 1.3's descriptions, whose
# bench, model and vectors it keeps, with its own RTL folder. The bad inputs take patched copies of it.
PORT_BLOCK_release_1_3 := designs/track_finder_config_flag.json
PORT_PARTITION_release_1_3 := designs/hough_quadrant.json
PORT_DATA_release_1_3 := $(CF_BUILD)/src/tests/cases
PORT_NAME_release_1_3 := 1.3
PORT_BLOCK_release_2_1 := $(PORT_BLOCK_release_1_3)
PORT_PARTITION_release_2_1 := $(PORT_PARTITION_release_1_3)
PORT_DATA_release_2_1 := $(AR_SRC)/tests/cases
PORT_RTL_release_2_1 := $(AR_SRC)/rtl
PORT_READY_release_2_1 := $(AR_SRC)/applied
PORT_NAME_release_2_1 := 2.1
PORT_BAD := bad_a bad_b bad_c
$(foreach bad,$(PORT_BAD),$(eval PORT_BLOCK_$(bad) := $(PORT_BLOCK_release_2_1)) \
    $(eval PORT_PARTITION_$(bad) := $(PORT_PARTITION_release_2_1)) $(eval PORT_DATA_$(bad) := $(PORT_DATA_release_2_1)) \
    $(eval PORT_RTL_$(bad) := $(PORT_TEST_BUILD)/source/$(bad)/rtl) $(eval PORT_READY_$(bad) := $(PORT_RTL_$(bad))/applied) \
    $(eval PORT_NAME_$(bad) := 2.1 $(bad)))

# Runs
# ring_reset's ring clock phase repeats every 11 seeds, so it runs them all. The copies are counted
# from power-up, and the injections are those of design review finding T3.
PORT_TESTS := $(shell python3 $(PORT_DIR)/file_list.py --design $(PORT_BLOCK_release_2_1) --tests)
PORT_SEEDS := 1 2 3
PORT_RING_SEEDS := 4 5 6 7 8 9 10 11
PORT_INJECTIONS := commit:2 commit:3 loads:2 loads:3 loads:5
PORT_INJECTION_SEEDS := 1 2 3
PORT_QUADS := 0 1 2 3
PORT_PARTITION_SEEDS := 1 2 3
PORT_EVENTS := 150

# The locked bench drops core_rst_n at a ring edge, and with seed 9's ring phase that edge falls on the
# core falling edge of cycle 22, where the bench's own check can still see seg_ready and trk_valid
# unknown from power-up. Both releases fail that run from X, so it starts its registers at 0.
PORT_ZERO_START := bench/ring_reset_9

PORT_TOP_bench := port_trace_tb
PORT_TOP_reset := port_trace_tb
PORT_TOP_partition := partition_random_tb
PORT_LIST_bench := block
PORT_LIST_reset := block
PORT_LIST_partition := partition

# $(call port_label,kind,name,test,seed,plusargs,title)
define port_label
PORT_LABELS_$(1) += $(1)/$(2)
PORT_TEST_$(1)/$(2) := $(3)
PORT_SEED_$(1)/$(2) := $(4)
PORT_ARGS_$(1)/$(2) := +seed=$(4) $(5)
PORT_TITLE_$(1)/$(2) := $(6) seed $(4)
endef

$(foreach test,$(PORT_TESTS),$(foreach seed,$(PORT_SEEDS),\
    $(eval $(call port_label,bench,$(test)_$(seed),$(test),$(seed),,$(test)))))
$(foreach seed,$(PORT_RING_SEEDS),$(eval $(call port_label,bench,ring_reset_$(seed),ring_reset,$(seed),,ring_reset)))
port_word = $(word $(2),$(subst :, ,$(1)))
$(foreach injection,$(PORT_INJECTIONS),$(foreach seed,$(PORT_INJECTION_SEEDS),\
    $(eval $(call port_label,reset,$(subst :,_copy,$(injection))_$(seed),$(call port_word,$(injection),1),$(seed),\
        +reset_copy=$(call port_word,$(injection),2),$(call port_word,$(injection),1) copy $(call port_word,$(injection),2)))))
$(foreach quad,$(PORT_QUADS),$(foreach seed,$(PORT_PARTITION_SEEDS),\
    $(eval $(call port_label,partition,quad$(quad)_$(seed),,$(seed),+quad=$(quad) +events=$(PORT_EVENTS),quad_id $(quad)))))

PORT_KINDS := bench reset partition
PORT_LABELS := $(foreach kind,$(PORT_KINDS),$(PORT_LABELS_$(kind)))
PORT_PART_bench := block traces
PORT_PART_reset := ring reset in the check
PORT_PART_partition := partition traces

# File lists
# $(call port_lists,root,side)
define port_lists
$(1)/$(2)/block.f: FORCE $(PORT_READY_$(2))
	@mkdir -p $$(@D)
	@python3 $(PORT_DIR)/file_list.py --design $(PORT_BLOCK_$(2)) $(if $(PORT_RTL_$(2)),--rtl $(PORT_RTL_$(2))) --bench \
	    $(foreach model,$(PORT_MODELS),--model $(model)) --harness $(PORT_DIR)/port_trace_tb.sv --output $$@

$(1)/$(2)/partition.f: FORCE $(PORT_READY_$(2))
	@mkdir -p $$(@D)
	@python3 $(PORT_DIR)/file_list.py --design $(PORT_PARTITION_$(2)) $(if $(PORT_RTL_$(2)),--rtl $(PORT_RTL_$(2))) \
	    $(foreach model,$(PORT_MODELS),--model $(model)) --harness $(BENCH_RANDOM) \
	    --harness $(PORT_DIR)/partition_random_tb.sv --output $$@
endef

# One simulation
# The status file holds the exit code and the seconds taken. The rule never fails, so that every other
# run goes on, and the comparison judges the status.
# $(call port_run,root,side,label)
define port_run
$(1)/$(2)/$(3).status: $(1)/$(2)/$(PORT_LIST_$(firstword $(subst /, ,$(3)))).f FORCE
	@mkdir -p $$(@D)
	@rm -f $$@ $(1)/$(2)/$(3).trace $(1)/$(2)/$(3).trace.cfg
	@printf '%s\n' $(PORT_ARGS_$(3)) +trace=$(1)/$(2)/$(3).trace \
	    $(if $(PORT_TEST_$(3)),+test=$(PORT_TEST_$(3)) +vectors=$(PORT_DATA_$(2))/$(PORT_TEST_$(3))) \
	    $(if $(filter $(3),$(PORT_ZERO_START)),--x-initial 0) > $(1)/$(2)/$(3).args
	@start=$$$${EPOCHREALTIME/,/.}; \
	    timeout -k 10 $(PORT_TIMEOUT) $$(call own_simulate,$$< $(1)/$(2)/$(3).args,$(PORT_TOP_$(firstword $(subst /, ,$(3)))),$(PORT_SEED_$(3)),$(1)/$(2)/$(3).log); \
	    code=$$$$?; awk -v code=$$$$code -v start=$$$$start -v end=$$$${EPOCHREALTIME/,/.} \
	    'BEGIN { printf "%d %.1f\n", code, end - start }' > $$@
endef

# One comparison
# $(call port_pair,root,reference side,revision side,label)
define port_pair
$(1)/compare_$(3)/$(4).result: $(1)/$(2)/$(4).status $(1)/$(3)/$(4).status
	@mkdir -p $$(@D)
	@python3 $(PORT_DIR)/compare.py pair --kind $(firstword $(subst /, ,$(4))) --label '$(PORT_TITLE_$(4))' \
	    --reference $(1)/$(2)/$(4) --revision $(1)/$(3)/$(4) --names '$(PORT_NAME_$(2))' '$(PORT_NAME_$(3))' \
	    --result $$@ $(if $(filter $(PORT_TEST_BUILD),$(1)),> /dev/null) || true
endef

PORT_PAIRS := $(PORT_BUILD):release_1_3:release_2_1 $(foreach bad,$(PORT_BAD),$(PORT_TEST_BUILD):release_1_3:$(bad))
$(foreach pair,$(PORT_PAIRS),\
    $(foreach side,$(call port_word,$(pair),2) $(call port_word,$(pair),3),\
        $(if $(PORT_RULES_$(call port_word,$(pair),1)_$(side)),,\
            $(eval PORT_RULES_$(call port_word,$(pair),1)_$(side) := 1)\
            $(eval $(call port_lists,$(call port_word,$(pair),1),$(side)))\
            $(foreach label,$(PORT_LABELS),$(eval $(call port_run,$(call port_word,$(pair),1),$(side),$(label))))))\
    $(foreach label,$(PORT_LABELS),$(eval $(call port_pair,$(call port_word,$(pair),1),$(call port_word,$(pair),2),$(call port_word,$(pair),3),$(label)))))

# Results and summary, one line a part
# $(call port_results,root,revision side,kind)
port_results = $(foreach label,$(PORT_LABELS_$(3)),$(1)/compare_$(2)/$(label).result)
# $(call port_summary,root,revision side)
port_summary = python3 $(PORT_DIR)/compare.py summary \
    $(foreach kind,$(PORT_KINDS),--part '$(PORT_PART_$(kind))' $(call port_results,$(1),$(2),$(kind))) \
    --output $(1)/compare_$(2)/summary.txt
# $(call port_all_results,root,revision sides)
port_all_results = $(foreach side,$(2),$(foreach kind,$(PORT_KINDS),$(call port_results,$(1),$(side),$(kind))))

# Runs two at a time, each at SIM_THREADS
# $(call port_check,root,revision sides)
define port_check
	@test -n "$(PORT_TESTS)" || { echo "port compare: FAIL, no test named in $(PORT_BLOCK_release_2_1)"; exit 1; }
	@rm -rf $(foreach side,release_1_3 $(2),$(1)/$(side) $(1)/compare_$(side))
	-@$(MAKE) --no-print-directory -f $(PORT_MAKEFILE) -k -j $(PORT_JOBS) $(call port_all_results,$(1),$(2))
endef

port-compare: $(CF_BUILD)/src/applied $(AR_SRC)/applied
	$(call port_check,$(PORT_BUILD),release_2_1)
	@$(call port_summary,$(PORT_BUILD),release_2_1)

# Bad inputs
# Bad B passes every test of the locked bench and fails only where a ring reset lands in the check.
# Bad C copies the configuration while events are in flight, which the held-set assertion must name in
# a pair's result; the summary gives only the first reason of a part's first pairs.
PORT_BAD_FAILS_bad_a := block traces: FAIL
PORT_BAD_FAILS_bad_b := ring reset in the check: FAIL
PORT_BAD_FAILS_bad_c := cfg changed [0-9]+ times while busy

$(PORT_TEST_BUILD)/source/%/rtl/applied: $(AR_SRC)/applied $(PORT_CASES)/%.patch
	rm -rf $(@D) && mkdir -p $(dir $(@D))
	cp -r $(AR_SRC)/rtl $(@D)
	patch -d $(dir $(@D)) -p1 --no-backup-if-mismatch --forward --batch < $(PORT_CASES)/$*.patch
	touch $@

# $(call port_expect_failure,bad input)
define port_expect_failure
	@if $(call port_summary,$(PORT_TEST_BUILD),$(1)) > $(PORT_TEST_BUILD)/$(1).out; then \
	    cat $(PORT_TEST_BUILD)/$(1).out; echo "test-port-compare: $(1) passed the check"; exit 1; fi
	@cat $(PORT_TEST_BUILD)/$(1).out
	@grep -q -E '$(PORT_BAD_FAILS_$(1))' $(PORT_TEST_BUILD)/$(1).out $(PORT_TEST_BUILD)/compare_$(1)/*/*.result \
	    || { echo "test-port-compare: $(1) failed, but not with $(PORT_BAD_FAILS_$(1))"; exit 1; }
	@echo "test-port-compare: $(1) fails the check as it must"

endef

test-port-compare: $(CF_BUILD)/src/applied $(AR_SRC)/applied
	$(call port_check,$(PORT_TEST_BUILD),$(PORT_BAD))
	$(foreach bad,$(PORT_BAD),$(call port_expect_failure,$(bad)))

.PHONY: port-compare test-port-compare
