# Tool binding: synthesis gatesyn, place and route laypnr, simulation Poppy,
# equivalence eqcheck. The rest of the build names only the variables below.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 1200

# Versions, folded into every stage's input hash
TOOL_VERSIONS := $(shell for tool in $(GATESYN) $(LAYPNR) $(EQCHECK); do $$tool --version 2>/dev/null | head -1; done | tr '\n' ' ')

# Synthesis of one level
# $(call synthesize,TOP,RTL files,SDC,netlist,black boxes,resets,log)
synthesize = env SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUTPUT='$(4)' \
    SYNTH_BLACKBOX='$(5)' SYNTH_RESETS='$(6)' SYNTH_STAGES='$(dir $(4))stages' \
    SYNTH_LIBERTY='$(LIB_SLOW)' SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_LEF='$(SC_LEF) $(MACRO_LEFS)' \
    SYNTH_DONT_USE='$(DONT_USE_LIST)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_SETTINGS='$(SYNTH_SETTINGS)' \
    $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(7) 2>&1 \
    && $(TOOLS_DIR)/check_log.sh $(7) || { tail -30 $(7); false; }

# One layout session on a flow script; the log is checked afterwards
# $(call place_and_route,script,log)
place_and_route = { $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
    || { tail -30 $(2); false; }; } && $(TOOLS_DIR)/check_log.sh $(2)

# Equivalence of a layout netlist with the RTL
# $(call prove_equivalent,TOP,RTL files,netlist,work folder,synthesis stages,log)
prove_equivalent = env EQ_TOP='$(1)' EQ_RTL='$(2)' EQ_NETLIST='$(3)' EQ_WORK='$(4)' EQ_STAGES='$(5)' \
    EQ_LIBERTY='$(LIB_SLOW)' EQ_THREADS='$(EQUIVALENCE_THREADS)' EQ_BUDGET_S='$(EQUIVALENCE_BUDGET_S)' \
    GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' \
    $(TOOLS_DIR)/equivalence.sh > $(6) 2>&1 \
    || { tail -30 $(6); false; }

# Four-state simulation with cells from their Verilog models and no specify blocks
# $(call own_simulate,argument files,top,seed,log)
SIM_THREADS ?= 2
own_simulate = $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    $(foreach file,$(1),-f $(file)) --top $(2) --seed $(3) > $(4) 2>&1

# The four tools must be on PATH before any stage runs
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
.PHONY: tools-present

# The router's tree builder spends skew on timing unless its own skew bound is given. In the partition
# the leaves also aim at 0.2 ns of slew at the slow corner, which keeps the clock pins under 150 ps at
# the typical one with fewer levels than the builder's default.
TREE_BUILDER_OPTIONS_TOP ?= -max_skew 0.3
TREE_BUILDER_OPTIONS_PARTITION ?= -max_skew 0.15 -max_slew 0.2

# The second base revision's hold repair pads no end that already meets its margin.
REPAIR_HOOK_REV2 := $(TOOLS_DIR)/repair_hook.tcl
# Its top's local trees aim at 0.2 ns of slew at the slow corner like the partition's, where the
# builder's own aim of 92.5 ps put a buf_8 in three of every four tree cells.
TREE_BUILDER_OPTIONS_TOP_REV2 ?= -max_skew 0.3 -max_slew 0.2

# A stricter log check for sessions that read files we hand over: fails on any warning or error
# after the first line that begins with the marker, or when no line does. Some warnings about
# objects that match nothing (a clock that does not exist, an exception with no path) escape
# check_log.sh.
# $(call check_log_after,log,marker)
check_log_after = awk -v marker='$(2)' 'index($$0, marker) == 1 { seen = 1 } \
    seen && /^\[(WARNING|ERROR) / { print FILENAME ": " $$0; found = 1 } \
    END { if (!seen) print FILENAME ": no line begins with " marker; exit !seen || found }' $(1)
