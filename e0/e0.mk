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

# The change on the routed D0 top, with D0's constraints and partitions
E0_FROM     = build/pme_top_d0
E0_SDC_FUNC = constraints/pme_top.d0.func.sdc
d0_spef = $(call top_spef,pme_top_d0,$(1))
E0_SPEF = ECO_SPEF_SS=$(call d0_spef,SS) ECO_SPEF_FF=$(call d0_spef,FF)
E0_MAPPER = eco/e0_map.py eco/e0_logic.py eco/e0_prove.py $(remap)
E0_PARTITION_LIBS = $(foreach part,pme_bank pme_result,build/$(part)_d0/views/$(part)_ss.lib)
E0_PARTITION_LEFS = $(foreach part,pme_bank pme_result,build/$(part)_d0/views/$(part).lef)
E0_PARTITION_GDS = $(foreach part,pme_bank pme_result,build/$(part)_d0/final.gds)
# A gate may take a spare within this many um of the registers that the change
# drives. E0's 47 spare gates and buffers come from the five nearest groups, the
# farthest 43 um away; 20 um takes in three groups, too few (make e0-fit-selftest).
E0_REACH = 60
# A changed net whose transition at SS passes 110 ps on the flow's extracted wires
# is named to the mapper of the next pass. The limit is 120 ps, and a change that
# stopped at 120 left a net at 119.7 ps, with nothing for sign-off's extraction.
E0_SLEW = 110
# The mapper places the gates so that each driver carries no more than the load
# at which its SS Liberty table reaches this transition for a 40 ps input, with
# the wire lumped. The table read so overstates the routed transition by about a
# tenth (a NAND2x1 on 38 um of wire read 103 ps routed and 115 ps in the table).
# On the D0 top whose spare flops follow every clock, 128 ps still left two to
# four changed nets over 120 ps after each of six passes, and 115 ps closes in three.
E0_TABLE_SLEW = 115
# A D0 net with less setup slack than this at SS is read through a spare buffer.
E0_TAP_SLACK = 100
# Such a buffer takes a spare within this many um of the net's driver, so that the
# D0 net gains no long wire. The spare plan puts a group within 20 um of every cell.
# Where the buffer could go anywhere within reach of the change, the net from
# u_axi.xfer_addr[14] into u_bridge was read with wire to the far spares and missed
# setup at SS by 45.5 to 47.7 ps (run 23).
E0_SHIELD_REACH = 20
# Highest layer of the changed nets' global routes. Held to M5 they took 54 spares
# against 48 and 2,296 um of wire against 1,796, and the router still put one
# net on M6, so the change saved one metal and one via mask; they use M7.
E0_MAX_LAYER = M7
E0_SETTINGS = $(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) E0_NETLIST=$(E0_BUILD)/synth.v E0_BLOCK_LIBS="$(E0_PARTITION_LIBS)" \
  E0_REACH=$(E0_REACH) E0_SLEW=$(E0_SLEW) E0_TABLE_SLEW=$(E0_TABLE_SLEW) E0_TAP_SLACK=$(E0_TAP_SLACK) E0_SHIELD_REACH=$(E0_SHIELD_REACH) E0_MAX_LAYER=$(E0_MAX_LAYER) E0_REMAP=$(remap) \
  E0_ROUTE_OPTIONS="$(METAL_ONLY_ROUTE)"

$(E0_BUILD)/eco.stamp: FORCE
	@test -f $(E0_FROM)/final.odb || { echo "e0: FAIL, no $(E0_FROM)/final.odb: route D0's top with its spares first"; exit 1; }
	$(call stamp,$(E0_FROM)/final.odb $(call d0_spef,SS) $(call d0_spef,FF) $(E0_BUILD)/synth.v eco/e0.tcl $(E0_MAPPER) \
	  flow/open.tcl $(E0_SDC_FUNC) $(E0_PARTITION_LEFS) $(E0_PARTITION_LIBS),$(E0_SETTINGS))

# Each pass starts from the routed D0 top; a pass that finds changed nets too
# slow names them and ends with status 3, and the next pass maps and places again.
E0_PASSES = 6

$(E0_BUILD)/9_drt.odb: $(E0_BUILD)/eco.stamp
	@echo "e0: change on the D0 top"
	rm -f $(E0_BUILD)/slow_nets.txt $(E0_BUILD)/map/slow_keys.txt $(E0_BUILD)/map/functions.tsv
	for pass in $$(seq $(E0_PASSES)); do \
	  echo "e0: pass $$pass"; status=0; \
	  FROM=final BUILD_DIR=$(E0_FROM) ECO_DIR=$(E0_BUILD) SDC_FUNC=$(E0_SDC_FUNC) CORNERS="SS FF" $(E0_SPEF) \
	  $(E0_SETTINGS) $(pnr) eco/e0.tcl > $(E0_BUILD)/eco_$$pass.log 2>&1 || status=$$?; \
	  grep "^e0: " $(E0_BUILD)/eco_$$pass.log || true; \
	  if [ $$status = 0 ]; then cp $(E0_BUILD)/eco_$$pass.log $(E0_BUILD)/eco.log; exit 0; fi; \
	  if [ $$status != 3 ]; then tail -3 $(E0_BUILD)/eco_$$pass.log; exit 1; fi; \
	done; \
	echo "e0: FAIL, changed nets stay too slow after $(E0_PASSES) passes"; exit 1

# Fill, final views and reports, as D0 writes them; the rows are full, so no fill moves
$(E0_BUILD)/final.odb: $(E0_BUILD)/9_drt.odb flow/final.tcl
	@echo "e0: final"
	STAGE=final BUILD_DIR=$(E0_BUILD) SDC_FUNC=$(E0_SDC_FUNC) CORNERS="SS FF" \
	$(E0_SETTINGS) $(pnr) flow/final.tcl 2>&1 | tee $(E0_BUILD)/final.log

# Spares, wires and timing of the change against the D0 top
$(E0_BUILD)/reports/eco/e0.rpt: $(E0_BUILD)/final.odb eco/e0_timing.tcl eco/e0_report.py
	@echo "e0: report"
	FROM=final BUILD_DIR=$(E0_BUILD) SDC_FUNC=$(E0_SDC_FUNC) CORNERS="SS FF" TIMING_OUT=$(E0_BUILD)/reports/eco/timing.rpt \
	$(E0_SETTINGS) $(pnr) eco/e0_timing.tcl > $(E0_BUILD)/timing.log 2>&1 || { tail -5 $(E0_BUILD)/timing.log; exit 1; }
	python3 eco/e0_report.py --before $(E0_FROM)/final.def --after $(E0_BUILD)/final.def --plan $(E0_BUILD)/plan.tsv \
	  --nets $(E0_BUILD)/reports/eco/nets.txt --timing $(E0_BUILD)/reports/eco/timing.rpt --out $@

$(E0_BUILD)/blocks.stamp: FORCE
	$(call stamp,$(E0_PARTITION_GDS),)

$(E0_BUILD)/final.gds: $(E0_BUILD)/final.odb flow/gds.py $(E0_BUILD)/blocks.stamp
	@echo "e0: GDS"
	KLAYOUT_TECH=$(KLAYOUT_TECH) DEF_FILE=$(E0_BUILD)/final.def GDS_FILE=$@ GDS_FILES="$(CELL_GDS) $(E0_PARTITION_GDS)" \
	  klayout -zz -r flow/gds.py 2>&1 | tee $(E0_BUILD)/gds.log

# The top of E0, from the routed D0 top to its GDS and report
# The inner targets run with D0's top settings (LEVEL=pme_top REV=d0).
.PHONY: e0 e0-layout e0-final
e0 e0-layout: e0-synth
	$(MAKE) MAKEOVERRIDES= THREADS=$(THREADS) LEVEL=pme_top REV=d0 e0-final

e0-final: $(E0_BUILD)/final.gds $(E0_BUILD)/reports/eco/e0.rpt
	@cat $(E0_BUILD)/reports/eco/e0.rpt
	@awk '/^setup at SS in the whole top, worst/ { slack = $$(NF - 1) } \
	  END { if (slack == "") { print "e0: FAIL, the report gives no setup at SS"; exit 1 } \
	        if (slack + 0 < 0) { print "e0: FAIL, setup at SS " slack " ps in the whole top"; exit 1 } \
	        print "e0: setup at SS " slack " ps in the whole top" }' $(E0_BUILD)/reports/eco/e0.rpt

# E0's top signed off after D0's levels, also where the change misses a target
.PHONY: e0-signoff
e0-signoff:
	status=0; \
	$(MAKE) e0-layout || status=1; \
	signoff run signoff/pme_top_e0.toml $(D0_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pme_top_e0 || status=1; \
	exit $$status

# The change with a reach that takes in three spare groups, which must stop once with the reason
E0_SELFTEST = build/e0_selftest
E0_SELFTEST_REACH = 20

.PHONY: e0-fit-selftest e0-fit-short
e0-fit-selftest: e0-synth
	$(MAKE) MAKEOVERRIDES= THREADS=$(THREADS) LEVEL=pme_top REV=d0 e0-fit-short

e0-fit-short:
	@test -f $(E0_FROM)/final.odb || { echo "e0: FAIL, no $(E0_FROM)/final.odb: route D0's top with its spares first"; exit 1; }
	rm -rf $(E0_SELFTEST) && mkdir -p $(E0_SELFTEST)
	@echo "e0: change with a reach of $(E0_SELFTEST_REACH) um"
	if FROM=final BUILD_DIR=$(E0_FROM) ECO_DIR=$(E0_SELFTEST) SDC_FUNC=$(E0_SDC_FUNC) CORNERS="SS FF" $(E0_SPEF) \
	  $(E0_SETTINGS) E0_REACH=$(E0_SELFTEST_REACH) $(pnr) eco/e0.tcl > $(E0_SELFTEST)/eco.log 2>&1; then \
	  echo "e0: the short reach passed"; exit 1; \
	elif test "$$(grep -c 'the logic does not fit the spares within reach' $(E0_SELFTEST)/eco.log)" = 1; then \
	  echo "e0: the short reach stopped: $$(grep -m1 'does not fit' $(E0_SELFTEST)/eco.log)"; \
	else \
	  echo "e0: the short reach did not stop with the reason, once"; tail -3 $(E0_SELFTEST)/eco.log; exit 1; \
	fi

# Order of every chain of the E0 top against the routed D0 top's
.PHONY: e0-scan-order
e0-scan-order:
	python3 checks/scan_order.py $(E0_FROM)/final.def $(E0_BUILD)/final.def --order $(E0_BUILD)/reports/eco/scan_order.tsv
