# Status word through core resets: cfg_xfer alone, both clocks free-running

STATUS_HOLD_BUILD := $(BUILD)/status_hold
STATUS_HOLD_MAKEFILE := $(firstword $(MAKEFILE_LIST))
STATUS_HOLD_DIR := scripts/status_hold
STATUS_HOLD_BENCH := $(BENCH_RANDOM) $(STATUS_HOLD_DIR)/status_hold_tb.sv
STATUS_HOLD_RTL := tf_pkg sync_2ff reset_sync clock_gate cfg_register cfg_store cfg_xfer
STATUS_HOLD_MODELS := scripts/scan_shift/sg13g2_slgcp_1.v
STATUS_HOLD_SEEDS := 1 2 3
STATUS_HOLD_RESETS := 3000

# $(call status_hold_run,source copy,result folder,seed)
define status_hold_run
	@mkdir -p $(2)
	@printf '%s\n' $(STATUS_HOLD_MODELS) $(foreach unit,$(STATUS_HOLD_RTL),$(1)/rtl/$(unit).sv) $(STATUS_HOLD_BENCH) \
	    > $(2)/files.f
	@printf '%s\n' +seed=$(3) +resets=$(STATUS_HOLD_RESETS) > $(2)/seed$(3).args
	@$(call own_simulate,$(2)/files.f $(2)/seed$(3).args,status_hold_tb,$(3),$(2)/seed$(3).log) \
	    || { tail -20 $(2)/seed$(3).log; exit 1; }
	@grep -q "status_hold: PASS" $(2)/seed$(3).log || { grep "STATUS_HOLD FAIL" $(2)/seed$(3).log; exit 1; }
	@grep "status_hold: seed" $(2)/seed$(3).log

endef

# Release 2.3's copy of the RTL, whose cfg_xfer is 2.2's
status-hold-check: $(PL_SRC)/applied
	$(foreach seed,$(STATUS_HOLD_SEEDS),$(call status_hold_run,$(PL_SRC),$(STATUS_HOLD_BUILD)/peak_link,$(seed)))
	@echo "status-hold-check: PASS, seeds $(STATUS_HOLD_SEEDS)"

# Release 2.1 clears the word in a core reset, which the check must find at a ring load
STATUS_HOLD_BAD_MESSAGE := status_hold changed from

test-status-hold-check: $(AR_SRC)/applied
	@mkdir -p $(STATUS_HOLD_BUILD)
	@if $(MAKE) --no-print-directory -f $(STATUS_HOLD_MAKEFILE) status-hold-release-2-1 \
	    > $(STATUS_HOLD_BUILD)/release_2_1.out 2>&1; then \
	    echo "test-status-hold-check: release 2.1 passed the check, see $(STATUS_HOLD_BUILD)/release_2_1.out"; exit 1; fi
	@grep -q "$(STATUS_HOLD_BAD_MESSAGE)" $(STATUS_HOLD_BUILD)/release_2_1.out \
	    || { echo "test-status-hold-check: release 2.1 failed without \"$(STATUS_HOLD_BAD_MESSAGE)\""; \
	    tail -20 $(STATUS_HOLD_BUILD)/release_2_1.out; exit 1; }
	@grep -m 1 "$(STATUS_HOLD_BAD_MESSAGE)" $(STATUS_HOLD_BUILD)/release_2_1.out
	@echo "test-status-hold-check: release 2.1 fails the check as it must"

status-hold-release-2-1:
	$(call status_hold_run,$(AR_SRC),$(STATUS_HOLD_BUILD)/release_2_1,1)

.PHONY: status-hold-check test-status-hold-check status-hold-release-2-1
