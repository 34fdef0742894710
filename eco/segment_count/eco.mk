# Segment-count ECO on release 1.0's routed top

SC := segment_count
SC_DIR := eco/$(SC)
SC_BUILD := $(BUILD)/$(SC)
SC_SRC := $(SC_BUILD)/src
SC_PATCHES := $(sort $(wildcard $(SC_DIR)/*.patch))
SC_RELEASED := rtl tb model tests/gen_cases.py
SC_RELEASED_FILES := $(sort $(shell find $(SC_RELEASED) -type f))

# Patched sources
# The released RTL, bench, model and vector generator are copied under the build and patched there,
# and the patched generator writes the vectors from the patched model.
$(SC_BUILD)/src.inputs: FORCE
	$(call stamp,$@,$(SC_RELEASED_FILES) $(SC_PATCHES) $(SC_DIR)/eco.mk,)

$(SC_SRC)/applied: $(SC_BUILD)/src.inputs
	rm -rf $(SC_SRC)
	mkdir -p $(SC_SRC)/tests
	cp -r rtl tb model $(SC_SRC)/
	cp tests/gen_cases.py $(SC_SRC)/tests/
	for patch in $(SC_PATCHES); do \
	    patch -d $(SC_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; done
	python3 $(SC_SRC)/tests/gen_cases.py --out $(SC_SRC)/tests/cases > $(SC_BUILD)/gen_cases.log 2>&1 \
	    || { tail -20 $(SC_BUILD)/gen_cases.log; exit 1; }
	printf '%s\n' $(notdir $(SC_PATCHES)) > $@

$(SC)-sources: $(SC_SRC)/applied
.PHONY: $(SC)-sources
