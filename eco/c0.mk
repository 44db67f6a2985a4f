# Revision C0: a functional change of the AXI4-Lite responses, on the routed B0 top

# The patched sources: a copy of rtl/, tb/ and model/ with the patches of eco/c0 applied
C0_SRC     = build/c0/src
C0_PATCHES = $(sort $(wildcard eco/c0/*.patch))
C0_COPIED  = $(sort $(wildcard rtl/* tb/* model/*))

$(C0_SRC)/patched.stamp: FORCE
	$(call stamp,$(C0_PATCHES) $(C0_COPIED),)

$(C0_SRC)/patched: $(C0_SRC)/patched.stamp
	rm -rf $(C0_SRC)/rtl $(C0_SRC)/tb $(C0_SRC)/model
	mkdir -p $(C0_SRC)
	cp -r rtl tb model $(C0_SRC)/
	$(foreach patch,$(C0_PATCHES),patch --no-backup-if-mismatch -s -p1 -d $(C0_SRC) < $(patch) &&) true
	touch $@

.PHONY: c0-sources
c0-sources: $(C0_SRC)/patched
