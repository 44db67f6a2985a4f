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

# Synthesis of the patched top, with A0's settings
C0_BUILD   = build/pme_top_c0
C0_SOURCES = $(call design_files,designs/pme_top_c0.json)

.PHONY: c0-synth
c0-synth: $(C0_SRC)/patched
	$(MAKE) MAKEOVERRIDES= THREADS=$(THREADS) LEVEL=pme_top BUILD=$(C0_BUILD) SOURCES="$(C0_SOURCES)" $(C0_BUILD)/synth.v

# The change on the routed B0 top, with B0's constraints and partitions
C0_FROM     = build/pme_top_b0
C0_SDC_FUNC = constraints/pme_top.b0.func.sdc
# Time a top on the wires of its sign-off run, or on the flow's own extraction: FOLDER, CORNER
top_spef = $(firstword $(wildcard build/signoff/$(1)/parasitics/$(2).spef) build/$(1)/final.spef)
b0_spef = $(call top_spef,pme_top_b0,$(1))
C0_SPEF = ECO_SPEF_SS=$(call b0_spef,SS) ECO_SPEF_FF=$(call b0_spef,FF)
C0_SETTINGS = $(B0_SETTINGS)

$(C0_BUILD)/eco.stamp: FORCE
	@test -f $(C0_FROM)/final.odb || { echo "c0: FAIL, no $(C0_FROM)/final.odb: build B0 first (make b0-all)"; exit 1; }
	$(call stamp,$(C0_FROM)/final.odb $(call b0_spef,SS) $(call b0_spef,FF) eco/c0.tcl flow/open.tcl flow/checks.tcl \
	  $(C0_SDC_FUNC) $(B0_VIEW_LEFS) $(B0_VIEW_LIBS),$(C0_SETTINGS))

$(C0_BUILD)/9_drt.odb: $(C0_BUILD)/eco.stamp
	@echo "c0: change on the B0 top"
	FROM=final BUILD_DIR=$(C0_FROM) ECO_DIR=$(C0_BUILD) SDC_FUNC=$(C0_SDC_FUNC) CORNERS="SS FF" $(C0_SPEF) \
	$(C0_SETTINGS) $(pnr) eco/c0.tcl 2>&1 | tee $(C0_BUILD)/eco.log

# Fill, final views and reports, as B0 writes them
$(C0_BUILD)/final.odb: $(C0_BUILD)/9_drt.odb flow/final.tcl
	@echo "c0: final"
	STAGE=final BUILD_DIR=$(C0_BUILD) SDC_FUNC=$(C0_SDC_FUNC) CORNERS="SS FF" \
	$(C0_SETTINGS) $(pnr) flow/final.tcl 2>&1 | tee $(C0_BUILD)/final.log

$(C0_BUILD)/blocks.stamp: FORCE
	$(call stamp,$(B0_BLOCK_GDS),)

$(C0_BUILD)/final.gds: $(C0_BUILD)/final.odb flow/gds.py $(C0_BUILD)/blocks.stamp
	@echo "c0: GDS"
	KLAYOUT_TECH=$(KLAYOUT_TECH) DEF_FILE=$(C0_BUILD)/final.def GDS_FILE=$@ GDS_FILES="$(CELL_GDS) $(B0_BLOCK_GDS)" \
	  $(B0_MACROS) klayout -zz -r flow/gds.py 2>&1 | tee $(C0_BUILD)/gds.log

# The top of C0, from the patched sources to its GDS
.PHONY: c0 c0-layout
c0: c0-synth
	$(MAKE) MAKEOVERRIDES= THREADS=$(THREADS) LEVEL=pme_top c0-layout

c0-layout: $(C0_BUILD)/final.gds

# C0's top signed off after B0's
# C0_SIGNOFF_FLAGS=--record records C0's figures alone, while A0 and B0 are checked against theirs.
C0_SIGNOFF_FLAGS = $(SIGNOFF_FLAGS)

.PHONY: c0-signoff
c0-signoff:
	$(MAKE) c0
	signoff run signoff/pme_top_c0.toml $(C0_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pme_top_c0

# Worst paths of the changed logic on the B0 and the C0 top, each on its sign-off wires

.PHONY: c0-paths
c0-paths:
	$(foreach rev,b0 c0,FROM=final BUILD_DIR=build/pme_top_$(rev) SDC_FUNC=$(C0_SDC_FUNC) CORNERS="SS FF" \
	  PATHS_SPEF_SS=$(call top_spef,pme_top_$(rev),SS) PATHS_SPEF_FF=$(call top_spef,pme_top_$(rev),FF) \
	  PATHS_OUT=$(C0_BUILD)/reports/eco/paths_$(rev).rpt $(C0_SETTINGS) $(pnr) eco/c0_paths.tcl > $(C0_BUILD)/paths_$(rev).log 2>&1 \
	  || { tail -5 $(C0_BUILD)/paths_$(rev).log; exit 1; };)
	@echo "B0:"; cat $(C0_BUILD)/reports/eco/paths_b0.rpt
	@echo "C0:"; cat $(C0_BUILD)/reports/eco/paths_c0.rpt

# The change on a copy of the B0 top whose address registers, their loads and the
# response port buffers are unplaced, which must fail
C0_SELFTEST = build/c0_selftest

.PHONY: c0-neighbour-selftest c0-unplaced
c0-neighbour-selftest:
	$(MAKE) MAKEOVERRIDES= THREADS=$(THREADS) LEVEL=pme_top c0-unplaced

c0-unplaced:
	@test -f $(C0_FROM)/final.odb || { echo "c0: FAIL, no $(C0_FROM)/final.odb: build B0 first (make b0-all)"; exit 1; }
	rm -rf $(C0_SELFTEST) && mkdir -p $(C0_SELFTEST)
	@echo "c0: unplacing the neighbours on a copy of the B0 top"
	UNPLACE_FROM=$(C0_FROM)/final.odb UNPLACE_TO=$(C0_SELFTEST)/unplaced.odb \
	  $(pnr) tests/cases/c0_unplaced_neighbours.tcl > $(C0_SELFTEST)/unplace.log 2>&1 \
	  || { tail -3 $(C0_SELFTEST)/unplace.log; exit 1; }
	@echo "c0: change on the unplaced copy"
	if FROM=unplaced BUILD_DIR=$(C0_SELFTEST) ECO_DIR=$(C0_SELFTEST)/eco SDC_FUNC=$(C0_SDC_FUNC) CORNERS="SS FF" $(C0_SPEF) \
	  $(C0_SETTINGS) $(pnr) eco/c0.tcl > $(C0_SELFTEST)/eco.log 2>&1; then \
	  echo "c0: the unplaced copy passed"; exit 1; \
	elif grep -q "c0: no placed neighbour for " $(C0_SELFTEST)/eco.log; then \
	  echo "c0: the unplaced copy failed: $$(grep -o -m1 'c0: no placed neighbour for [^ ]*' $(C0_SELFTEST)/eco.log)"; \
	else \
	  echo "c0: the unplaced copy did not get as far as the placement"; tail -3 $(C0_SELFTEST)/eco.log; exit 1; \
	fi
