# Revision E0: D0 with a table write lock, as a metal-only change on the routed D0 top

# The sources: D0's patched copy with the patches of e0 applied
E0_SRC     = build/e0/src
E0_PATCHES = $(sort $(wildcard e0/*.patch))

$(E0_SRC)/patched.stamp: FORCE
	$(call stamp,$(E0_PATCHES) $(D0_PATCHES) $(C0_PATCHES) $(C0_COPIED),)

$(E0_SRC)/patched: $(E0_SRC)/patched.stamp $(D0_SRC)/patched
	rm -rf $(E0_SRC)/rtl $(E0_SRC)/tb $(E0_SRC)/model
	mkdir -p $(E0_SRC)
	cp -r $(D0_SRC)/rtl $(D0_SRC)/tb $(D0_SRC)/model $(E0_SRC)/
	$(foreach patch,$(E0_PATCHES),patch --no-backup-if-mismatch -s -p1 -d $(E0_SRC) < $(patch) &&) true
	touch $@

.PHONY: e0-sources
e0-sources: $(E0_SRC)/patched

# Synthesis of the patched top with D0's settings, constraints and libraries
# The sub-make reads D0's level settings (REV=d0), and only the sources and the build folder differ.
E0_BUILD   = build/pme_top_e0
E0_SOURCES = $(call design_files,designs/pme_top_e0.json)

.PHONY: e0-synth
e0-synth: $(E0_SRC)/patched
	$(MAKE) MAKEOVERRIDES= THREADS=$(THREADS) LEVEL=pme_top REV=d0 BUILD=$(E0_BUILD) SOURCES="$(E0_SOURCES)" $(E0_BUILD)/synth.v
