# Patched copies of the released sources, for the ECOs and the revisions

# The released RTL, bench, model and vector generator are copied under the build and patched there in
# order, and the patched generator writes the vectors from the patched model. The copy is made beside
# the old one and takes its place only when complete, so that a run that reads the old copy loses it
# only for the moment of the rename.
# $(call patch_sources,copy folder,patches in order,log folder,names written to the copy's applied file)
define patch_sources
	rm -rf $(1).part
	mkdir -p $(1).part/tests
	cp -r rtl tb model $(1).part/
	cp tests/gen_cases.py $(1).part/tests/
	for patch in $(2); do \
	    patch -d $(1).part -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; done
	python3 $(1).part/tests/gen_cases.py --out $(1).part/tests/cases > $(3)/gen_cases.log 2>&1 \
	    || { tail -20 $(3)/gen_cases.log; exit 1; }
	printf '%s\n' $(4) > $(1).part/applied
	rm -rf $(1) && mv $(1).part $(1)
endef
PATCH_SOURCES_MK := eco/sources.mk

# A revision's copy: the released files with every patch in order, made again when a patch, the
# released files or the revision's make include change
# $(call revision_sources,name,build folder,patches in order,make include)
define revision_sources
$(2)/src.inputs: FORCE
	$$(call stamp,$$@,$$(SC_RELEASED_FILES) $(3) $(4) $$(PATCH_SOURCES_MK),)

$(2)/src/applied: $(2)/src.inputs
	$$(call patch_sources,$(2)/src,$(3),$(2),$$(patsubst eco/%,%,$(3)))

$(1)-sources: $(2)/src/applied
.PHONY: $(1)-sources
endef
