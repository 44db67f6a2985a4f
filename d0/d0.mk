# Revision D0: the 1.1 GHz grade, built anew at every level

# The sources: C0's patched copy with the patches of d0 applied
D0_SRC     = build/d0/src
D0_PATCHES = $(sort $(wildcard d0/*.patch))

$(D0_SRC)/patched.stamp: FORCE
	$(call stamp,$(D0_PATCHES) $(C0_PATCHES) $(C0_COPIED),)

$(D0_SRC)/patched: $(D0_SRC)/patched.stamp $(C0_SRC)/patched
	rm -rf $(D0_SRC)/rtl $(D0_SRC)/tb $(D0_SRC)/model
	mkdir -p $(D0_SRC)
	cp -r $(C0_SRC)/rtl $(C0_SRC)/tb $(C0_SRC)/model $(D0_SRC)/
	$(foreach patch,$(D0_PATCHES),patch --no-backup-if-mismatch -s -p1 -d $(D0_SRC) < $(patch) &&) true
	touch $@

.PHONY: d0-sources
d0-sources: $(D0_SRC)/patched

# A D0 level reads the patched copy
ifneq ($(D0_LEVEL),)
$(BUILD)/synth.stamp: $(D0_SRC)/patched
endif

# Targets of one D0 level, as those of A0: d0-synth-pme_bank, d0-place-pme_bank and so on
D0_STEPS = synth floorplan place picture route gds routed-views
define d0_targets
.PHONY: $(addprefix d0-,$(addsuffix -$(1),$(D0_STEPS)))
$(addprefix d0-,$(addsuffix -$(1),$(D0_STEPS))):
	$$(MAKE) LEVEL=$(1) REV=d0 $$(patsubst d0-%-$(1),%,$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call d0_targets,$(level))))

# Every D0 level routed, streamed and signed off, the partitions first, then the own checks
# D0_SIGNOFF_FLAGS=--record records D0's figures alone.
D0_SIGNOFF_FLAGS = $(SIGNOFF_FLAGS)

.PHONY: d0-signoff
d0-signoff:
	status=0; \
	for level in pme_bank pme_result; do \
	  $(MAKE) LEVEL=$$level REV=d0 route gds routed-views && \
	  signoff run signoff/$${level}_d0.toml $(D0_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$${level}_d0 || status=1; \
	done; \
	$(MAKE) LEVEL=pme_top REV=d0 PARTITION_VIEWS=routed-views route gds && \
	signoff run signoff/pme_top_d0.toml $(D0_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pme_top_d0 || status=1; \
	exit $$status

# The partitions' port budgets against a routed top (REV=a0 to e0): the latest arrival at each
# group of input pins after the top's mean clock arrival, and the time that the top needs after
# each group of output pins, against the delays of the partition's SDC. C0's top keeps B0's
# partitions and constraints.
budget_sdcs = pme_bank constraints/pme_bank$(1).func.sdc pme_result constraints/pme_result$(1).func.sdc
# B0's constraints take A0's budgets, and its partitions' views are their own.
budget_b0 = BUILD=build/$(1) SDC_FUNC=constraints/pme_top.b0.func.sdc \
  VIEW_LEFS="$(foreach part,pme_bank pme_result,build/$(part)_b0/views/$(part).lef)" \
  VIEW_LIBS="$(foreach part,pme_bank pme_result,build/$(part)_b0/views/$(part)_ss.lib)" PARTITION_SDCS="$(call budget_sdcs,)"
budget_args_a0 = PARTITION_VIEWS=routed-views PARTITION_SDCS="$(call budget_sdcs,)"
budget_args_b0 = $(call budget_b0,pme_top_b0)
budget_args_c0 = $(call budget_b0,pme_top_c0)
budget_args_d0 = REV=d0 PARTITION_SDCS="$(call budget_sdcs,.d0)"
budget_args_e0 = REV=d0 BUILD=build/pme_top_e0 PARTITION_SDCS="$(call budget_sdcs,.d0)"

.PHONY: partition-budgets partition-budgets-selftest
partition-budgets:
	$(MAKE) LEVEL=pme_top $(budget_args_$(REV)) FROM=final SCRIPT=checks/partition_budgets.tcl script

# The same on D0 with vd_ready's budget cut to 400 ps and a budget on scan_en, which no
# path reaches in functional mode, both of which must fail
BUDGET_DAMAGED = build/checks/result_budget_damaged
partition-budgets-selftest:
	mkdir -p build/checks
	sed 's/-max 530 \[get_ports vd_ready\]/-max 400 [get_ports vd_ready]/' constraints/pme_result.d0.func.sdc > $(BUDGET_DAMAGED).sdc
	echo 'set_input_delay {*}$$outside -max 500 [get_ports scan_en]' >> $(BUDGET_DAMAGED).sdc
	if $(MAKE) LEVEL=pme_top REV=d0 PARTITION_SDCS="pme_bank constraints/pme_bank.d0.func.sdc pme_result $(BUDGET_DAMAGED).sdc" \
	  FROM=final SCRIPT=checks/partition_budgets.tcl script > $(BUDGET_DAMAGED).log 2>&1; then \
	  echo "partition_budgets: the damaged budgets passed"; exit 1; \
	elif grep -q "u_result vd_ready .* OVER" $(BUDGET_DAMAGED).log \
	  && grep -q "u_result scan_en: no timed path" $(BUDGET_DAMAGED).log; then \
	  echo "partition_budgets: the damaged budgets failed: $$(grep -m1 'vd_ready.*OVER' $(BUDGET_DAMAGED).log | sed 's/^partition_budgets: //'); $$(grep -m1 'no timed path' $(BUDGET_DAMAGED).log | sed 's/^partition_budgets: //')"; \
	else \
	  echo "partition_budgets: the damaged copy did not fail on both groups"; grep "partition_budgets" $(BUDGET_DAMAGED).log | tail -3; exit 1; \
	fi

# Skew between the core_clk and axi_clk pins that the routed top of a revision (REV=a0 to e0)
# tolerates, from the worst setup and hold slack of the crossings on its sign-off wires
skew_top = $(call level_folder,pme_top,$(REV))

.PHONY: crossing-skew crossing-skew-selftest
crossing-skew:
	@for corner in SS FF; do test -f $(SIGNOFF_OUT)/$(skew_top)/parasitics/$$corner.spef \
	  || { echo "crossing_skew: FAIL, no $(SIGNOFF_OUT)/$(skew_top)/parasitics/$$corner.spef: sign the top off first"; exit 1; }; done
	$(MAKE) LEVEL=pme_top $(budget_args_$(REV)) FROM=final CORNERS="SS FF" \
	  SKEW_SPEF_SS=$(SIGNOFF_OUT)/$(skew_top)/parasitics/SS.spef SKEW_SPEF_FF=$(SIGNOFF_OUT)/$(skew_top)/parasitics/FF.spef \
	  SCRIPT=checks/crossing_skew.tcl script | grep "crossing_skew"

# The same on A0 with 1 ns of hold uncertainty on axi_clk, which must fail
crossing-skew-selftest:
	mkdir -p build/checks
	{ cat constraints/pme_top.func.sdc; echo "set_clock_uncertainty -hold 1000 [get_clocks axi_clk]"; } > build/checks/skew_hold.sdc
	if $(MAKE) REV=a0 SDC_FUNC=build/checks/skew_hold.sdc crossing-skew > build/checks/skew_hold.log 2>&1; then \
	  echo "crossing_skew: the 1 ns hold uncertainty passed"; exit 1; \
	elif grep -q "crossing_skew: FAIL, the crossing misses timing" build/checks/skew_hold.log; then \
	  echo "crossing_skew: the 1 ns hold uncertainty failed: $$(grep -m1 'may reach its pin' build/checks/skew_hold.log)"; \
	else \
	  echo "crossing_skew: the damaged run did not get as far as the slacks"; tail -3 build/checks/skew_hold.log; exit 1; \
	fi

# Spare cells of every level of a revision with spares (REV=d0 or e0): complete groups, the
# partitions' share, one group within reach of every logic cell and four by the AXI4-Lite slave
# and bridge. On E0 the check also lists the spares that the change took.
spare_args_pme_bank   = --share 1.5
spare_args_pme_result = --share 1.5
spare_args_pme_top    = --strip 10 --near u_axi.,u_bridge. --near-groups 4$(if $(filter e0,$(REV)), --used)

.PHONY: spare-inventory spare-inventory-selftest
spare-inventory:
	status=0; \
	$(foreach level,$(LEVELS),python3 checks/spare_inventory.py $(level) $(call rev_build,$(level),$(REV))/final.def \
	  $(spare_args_$(level)) || status=1;) \
	exit $$status

spare-inventory-selftest:
	checks/spare_selftest.sh build/pme_bank_d0/final.def
