# Flow checks on good and bad inputs; a bad-input case passes only when its check fails

FLOW_TESTS := tests/cases/flow
FLOW_TEST_BUILD := $(BUILD)/hough_quadrant/tests

# $(call expect_pass,name,command)
define expect_pass
	@mkdir -p $(FLOW_TEST_BUILD)
	@if ( $(2) ) > $(FLOW_TEST_BUILD)/$(1).log 2>&1; then \
	    echo "test-flow: $(1) passed"; \
	else \
	    echo "test-flow: $(1) FAILED on a good input"; tail -5 $(FLOW_TEST_BUILD)/$(1).log; exit 1; \
	fi
endef

# $(call expect_failure,name,command)
define expect_failure
	@mkdir -p $(FLOW_TEST_BUILD)
	@if ( $(2) ) > $(FLOW_TEST_BUILD)/$(1).log 2>&1; then \
	    echo "test-flow: $(1) FAILED, the check accepted a bad input"; exit 1; \
	else \
	    echo "test-flow: $(1) passed (check failed as it must: $$(grep -m1 -iE 'fail|error|cannot' $(FLOW_TEST_BUILD)/$(1).log | cut -c1-100))"; \
	fi
endef

# Cell list and netlist check
test-cells: $(APPROVED_LIST)
	$(call expect_pass,cells_excluded_kinds,tclsh flow/cells/approved_cells.tcl $(FLOW_TESTS)/excluded_kinds.lib $(FLOW_TEST_BUILD)/kinds \
	    && diff $(FLOW_TEST_BUILD)/kinds/dont_use_cells.txt $(FLOW_TESTS)/excluded_kinds.dont_use)
	$(call expect_failure,cells_unknown_kind,tclsh flow/cells/approved_cells.tcl $(FLOW_TESTS)/unknown_kind.lib $(FLOW_TEST_BUILD)/unknown)
	$(call expect_pass,netlist_approved,tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(FLOW_TESTS)/approved_only.v $(MACRO_CELLS))
	$(call expect_failure,netlist_forbidden,tclsh flow/cells/check_netlist.tcl $(APPROVED_LIST) $(FLOW_TESTS)/forbidden_cell.v $(MACRO_CELLS))
.PHONY: test-cells

# Stage checks of the flow: constraints, macros, supplies
# $(call break_stage,fault,stage,SDC)
break_stage = export FLOW_BUILD=$(abspath $(HQ_BUILD)) BREAK=$(1) BREAK_STAGE=$(2) SDC=$(abspath $(3)) \
    BREAK_BUILD=$(abspath $(FLOW_TEST_BUILD)); \
    $(call place_and_route,$(FLOW_TESTS)/break_stage.tcl,$(FLOW_TEST_BUILD)/session_$(1).log)

test-stage-checks: $(HQ_BUILD)/place.odb
	$(call expect_failure,synthesis_unmatched_constraint,$(call synthesize,$(HQ),$(HQ_RTL),$(FLOW_TESTS)/unmatched.sdc,$(FLOW_TEST_BUILD)/synth/$(HQ).v,,core_rst_n,$(FLOW_TEST_BUILD)/synth.log))
	$(call expect_failure,stage_unconstrained_endpoint,$(call break_stage,unconstrained,global_place,$(FLOW_TESTS)/unconstrained.sdc))
	$(call expect_failure,stage_unmatched_constraint,$(call break_stage,unmatched,global_place,$(FLOW_TESTS)/unmatched.sdc))
	$(call expect_failure,stage_macro_overlap,$(call break_stage,macro_overlap,global_place,$(HQ_SDC)))
	$(call expect_failure,stage_macro_outside,$(call break_stage,macro_outside,global_place,$(HQ_SDC)))
	$(call expect_failure,stage_open_supply,$(call break_stage,open_supply,place,$(HQ_SDC)))
.PHONY: test-stage-checks

# Floorplan and scan check on spoiled copies of the placed database
# $(call check_broken,fault)
check_broken = export FLOW_BUILD=$(abspath $(FLOW_TEST_BUILD)) CHECK_STAGE=broken_$(1); \
    $(call place_and_route,scripts/check_floorplan.tcl,$(FLOW_TEST_BUILD)/check_$(1).log)

test-check-floorplan: $(HQ_BUILD)/place.odb
	$(call expect_pass,floorplan_placed,export FLOW_BUILD=$(abspath $(HQ_BUILD)) CHECK_STAGE=place; \
	    $(call place_and_route,scripts/check_floorplan.tcl,$(FLOW_TEST_BUILD)/check_placed.log))
	@for fault in bank_orientation pin_side chain_break; do \
	    $(call break_stage,$$fault,place,$(HQ_SDC)) > /dev/null || exit 1; \
	done
	$(call expect_failure,floorplan_bank_orientation,$(call check_broken,bank_orientation))
	$(call expect_failure,floorplan_pin_side,$(call check_broken,pin_side))
	$(call expect_failure,floorplan_chain_break,$(call check_broken,chain_break))
.PHONY: test-check-floorplan

# Equivalence on a netlist with one gate changed
test-equivalence: $(HQ_BUILD)/equivalence/proved
	@mkdir -p $(FLOW_TEST_BUILD)/altered
	sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $(HQ_BUILD)/global_place.v > $(FLOW_TEST_BUILD)/altered/$(HQ).v
	$(call expect_failure,equivalence_altered_gate,$(call prove_equivalent,$(HQ),$(HQ_RTL),$(FLOW_TEST_BUILD)/altered/$(HQ).v,$(FLOW_TEST_BUILD)/equivalence,$(HQ_BUILD)/synth/stages,$(FLOW_TEST_BUILD)/equivalence_run.log))
.PHONY: test-equivalence

test-flow: test-cells test-stage-checks test-check-floorplan test-equivalence
.PHONY: test-flow

# Port-buffer mend of release 2.0's top, on its placed database with two ports broken on purpose
test-port-buffers:
	$(MAKE) --no-print-directory $(TF2)-place
	$(call expect_pass,port_buffers,env PORT_TEST_DB=$(abspath $(TF2_BUILD)/place.odb) MACRO_LEFS='$(MACRO_LEFS) $(HQ2_BUILD)/views/$(HQ).lef' \
	    LIB_SLOW='$(LIB_SLOW) $(HQ2_BUILD)/views/$(HQ)_slow.lib' \
	    $(LAYPNR) -exit -no_init -no_splash $(FLOW_TESTS)/port_buffers.tcl)
.PHONY: test-port-buffers
