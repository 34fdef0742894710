# Functional ECO: registers whose next state differs between a released and a patched netlist,
# both with their one-sided registers cut to ports, by eqcheck
# $(call changed_registers,TOP,released netlist,patched netlist,clocks,work folder,output,log)
changed_registers = env CHANGE_TOP='$(1)' CHANGE_RELEASED='$(2)' CHANGE_PATCHED='$(3)' CHANGE_CLOCKS='$(4)' \
    CHANGE_WORK='$(5)' CHANGE_OUTPUT='$(abspath $(6))' CHANGE_LIBERTY='$(abspath $(LIB_SLOW))' CHANGE_THREADS='$(EQUIVALENCE_THREADS)' \
    EQCHECK='$(EQCHECK)' $(TOOLS_DIR)/changed_registers.sh > $(7) 2>&1 || { tail -20 $(7); false; }

# The functional ECO's repair step, with the router's own options
ECO_REPAIR_HOOK := $(TOOLS_DIR)/eco_repair.tcl

# Probe of the hold repair's padding on a routed database, with and without padding
# $(call hold_padding_probe,build folder,stage,hold margins,settings folder,log)
hold_padding_probe = export FLOW_BUILD=$(abspath $(1)) PROBE_STAGE=$(2) PROBE_HOLD_MARGINS='$(3)' PROBE_SETTINGS=$(abspath $(4)); \
    $(call place_and_route,$(TOOLS_DIR)/hold_padding_probe.tcl,$(5)) && grep '^probe:\|RSZ-9495\|RSZ-0046\|RSZ-0033' $(5)
