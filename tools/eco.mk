# Functional ECO: registers whose next state differs between a released and a patched netlist,
# both with their one-sided registers cut to ports, by eqcheck
# $(call changed_registers,TOP,released netlist,patched netlist,clocks,work folder,output,log)
changed_registers = env CHANGE_TOP='$(1)' CHANGE_RELEASED='$(2)' CHANGE_PATCHED='$(3)' CHANGE_CLOCKS='$(4)' \
    CHANGE_WORK='$(5)' CHANGE_OUTPUT='$(abspath $(6))' CHANGE_LIBERTY='$(abspath $(LIB_SLOW))' CHANGE_THREADS='$(EQUIVALENCE_THREADS)' \
    EQCHECK='$(EQCHECK)' $(TOOLS_DIR)/changed_registers.sh > $(7) 2>&1 || { tail -20 $(7); false; }
