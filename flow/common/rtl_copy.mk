# ============================================================================
# rtl_copy.mk : the configuration's copy of the RTL with its patches
# ============================================================================

RTL_COPY     ?= $(BUILD)/patched
RTL_PATCHES  ?=
RTL_LIST_SV  := $(shell sed -e 's://.*$$::' -e '/^+/d' rtl/files.f 2>/dev/null)

.PHONY: rtl-copy-always rtl-copy
rtl-copy-always:

# Each patch applies to the copy, in the order listed
$(RTL_COPY)/rtl.sum: rtl/files.f $(RTL_LIST_SV) $(RTL_PATCHES) rtl-copy-always
	@mkdir -p $(@D); flow/common/stamp.sh $@ "" $(filter-out rtl-copy-always,$^)

$(RTL_COPY)/files.f: $(RTL_COPY)/rtl.sum
	rm -rf $(RTL_COPY)/rtl
	mkdir -p $(RTL_COPY)/rtl
	cp -r rtl/. $(RTL_COPY)/rtl/
	for patch in $(RTL_PATCHES); do \
	    patch --no-backup-if-mismatch -p1 -d $(RTL_COPY) < $$patch || exit 1; \
	done
	sed -e '/^[a-z]/s:^:$(RTL_COPY)/:' rtl/files.f > $@.new && mv $@.new $@

rtl-copy: $(RTL_COPY)/files.f
