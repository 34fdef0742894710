# Release 2.1: the register-area revision of both second-revision levels

AR := area_revision
AR_DIR := eco/$(AR)
AR_BUILD := $(BUILD)/$(AR)
AR_SRC := $(AR_BUILD)/src
AR_PATCHES := $(sort $(wildcard $(AR_DIR)/*.patch))

# Release 1.3's function first, then the revision
AR_ALL_PATCHES := $(SC_PATCHES) $(CF_PATCHES) $(AR_PATCHES)

# Patched sources
# The released RTL, bench, model and vector generator are copied and patched in order. The bench,
# model and vectors are 1.3's, since the revision patches only the RTL.
$(AR_BUILD)/src.inputs: FORCE
	$(call stamp,$@,$(SC_RELEASED_FILES) $(AR_ALL_PATCHES) $(AR_DIR)/$(AR).mk,)

$(AR_SRC)/applied: $(AR_BUILD)/src.inputs
	rm -rf $(AR_SRC).part
	mkdir -p $(AR_SRC).part/tests
	cp -r rtl tb model $(AR_SRC).part/
	cp tests/gen_cases.py $(AR_SRC).part/tests/
	for patch in $(AR_ALL_PATCHES); do \
	    patch -d $(AR_SRC).part -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; done
	python3 $(AR_SRC).part/tests/gen_cases.py --out $(AR_SRC).part/tests/cases > $(AR_BUILD)/gen_cases.log 2>&1 \
	    || { tail -20 $(AR_BUILD)/gen_cases.log; exit 1; }
	printf '%s\n' $(patsubst eco/%,%,$(AR_ALL_PATCHES)) > $(AR_SRC).part/applied
	rm -rf $(AR_SRC) && mv $(AR_SRC).part $(AR_SRC)

$(AR)-sources: $(AR_SRC)/applied
.PHONY: $(AR)-sources
