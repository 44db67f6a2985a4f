# B0 ECO on each routed A0 level

B0_BUILD    = $(call rev_build,$(LEVEL),b0)
B0_SDC_FUNC = constraints/$(LEVEL).b0.func.sdc

# Repair data transition to 108 ps, 10% under B0's 120 ps, for the change from
# the router's estimate to extracted wires.
B0_SLEW_MARGIN = 10
# Hold is repaired to 5 ps over B0's 10 ps of uncertainty, as A0 did over its
# 5 ps, since hold inside a partition reads a few ps worse in flat timing.
B0_HOLD_MARGIN = 5
# Setup is won back to 20 ps where the repairs took it below, for the change
# from the repair's wire estimates to extracted wires.
B0_SETUP_MARGIN = 20

# Time the A0 layout on the wires of its sign-off run, or on the flow's own extraction
a0_spef = $(firstword $(wildcard build/signoff/$(LEVEL)/parasitics/$(1).spef) $(BUILD)/final.spef)
B0_SPEF = ECO_SPEF_SS=$(call a0_spef,SS) ECO_SPEF_FF=$(call a0_spef,FF)

# The top's round reads the B0 partitions' views and streams their GDS
B0_PARTITIONS = $(filter pme_bank pme_result,$(PARTITIONS))
B0_VIEW_LEFS  = $(foreach part,$(B0_PARTITIONS),build/$(part)_b0/views/$(part).lef)
B0_VIEW_LIBS  = $(foreach part,$(B0_PARTITIONS),build/$(part)_b0/views/$(part)_ss.lib)
B0_BLOCK_GDS  = $(foreach part,$(B0_PARTITIONS),build/$(part)_b0/final.gds)
B0_MACROS     = MACRO_LIBS="$(KIT_MACRO_LIBS) $(B0_VIEW_LIBS)" MACRO_LEFS="$(KIT_MACRO_LEFS) $(B0_VIEW_LEFS)"
B0_SETTINGS   = $(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) SLEW_MARGIN=$(B0_SLEW_MARGIN) HOLD_MARGIN=$(B0_HOLD_MARGIN) \
  SETUP_MARGIN=$(B0_SETUP_MARGIN) $(B0_MACROS)

# Round: repair, legalize and route on the A0 database
$(B0_BUILD)/eco.stamp: $(BUILD)/final.odb $(B0_VIEW_LEFS) $(B0_VIEW_LIBS) FORCE
	$(call stamp,$(BUILD)/final.odb $(call a0_spef,SS) $(call a0_spef,FF) eco/eco.tcl eco/groups.tcl flow/boundary.tcl \
	  $(B0_SDC_FUNC) $(SDC_FUNC) $(FLOW_COMMON) $(B0_VIEW_LEFS) $(B0_VIEW_LIBS),$(B0_SETTINGS) $(VTS) $(DONT_USE))

$(B0_BUILD)/9_drt.odb: $(B0_BUILD)/eco.stamp
	@echo "eco: $(LEVEL) B0 round"
	FROM=final BUILD_DIR=$(BUILD) ECO_DIR=$(B0_BUILD) SDC_FUNC=$(B0_SDC_FUNC) CORNERS="SS FF" $(B0_SPEF) \
	$(B0_SETTINGS) $(pnr) eco/eco.tcl 2>&1 | tee $(B0_BUILD)/eco.log

# Fill, final views and reports, as the A0 flow writes them
$(B0_BUILD)/final.odb: $(B0_BUILD)/9_drt.odb flow/final.tcl
	@echo "eco: $(LEVEL) B0 final"
	STAGE=final BUILD_DIR=$(B0_BUILD) SDC_FUNC=$(B0_SDC_FUNC) CORNERS="SS FF" \
	$(B0_SETTINGS) $(pnr) flow/final.tcl 2>&1 | tee $(B0_BUILD)/final.log

$(B0_BUILD)/final.gds: $(B0_BUILD)/final.odb flow/gds.py $(B0_BLOCK_GDS)
	@echo "eco: $(LEVEL) B0 GDS"
	KLAYOUT_TECH=$(KLAYOUT_TECH) DEF_FILE=$(B0_BUILD)/final.def GDS_FILE=$@ GDS_FILES="$(CELL_GDS) $(B0_BLOCK_GDS)" \
	  $(B0_MACROS) klayout -zz -r flow/gds.py 2>&1 | tee $(B0_BUILD)/gds.log

# Views of a B0 partition for the top, one corner a session
$(B0_BUILD)/views/$(TOP).routed: $(B0_BUILD)/final.odb flow/abstract.tcl
	@echo "eco: $(LEVEL) B0 views"
	for corner in SS TT FF; do \
	  CORNER=$$corner FROM=final BUILD_DIR=$(B0_BUILD) SDC_FUNC=$(B0_SDC_FUNC) $(B0_SETTINGS) \
	  $(pnr) flow/abstract.tcl 2>&1 | tee $(B0_BUILD)/views_$$corner.log; \
	done
	touch $@

# The partitions go first, since the top's round reads their B0 views
.PHONY: b0 b0-partitions b0-cell-targets b0-all
b0: $(B0_BUILD)/final.gds $(if $(B0_PARTITIONS),,$(B0_BUILD)/views/$(TOP).routed)

ifneq ($(B0_PARTITIONS),)
$(B0_VIEW_LEFS) $(B0_VIEW_LIBS) $(B0_BLOCK_GDS): b0-partitions
endif
b0-partitions:
	$(foreach part,$(B0_PARTITIONS),$(MAKE) MAKEOVERRIDES= THREADS=$(THREADS) LEVEL=$(part) BUILD=build/$(part) b0;)

# SLVT share and hold buffer area of the B0 level
b0-cell-targets:
	python3 checks/cell_targets.py $(LEVEL) $(B0_BUILD)/final.def

# The top's A0 database was routed on the routed partitions' views
b0_views = $(if $(filter pme_top,$(1)),PARTITION_VIEWS=routed-views)

b0-all:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) $(call b0_views,$(level)) b0;)

define b0_level_target
.PHONY: b0-$(1)
b0-$(1):
	$$(MAKE) LEVEL=$(1) $(call b0_views,$(1)) b0
endef
$(foreach level,$(LEVELS),$(eval $(call b0_level_target,$(level))))

# B0 levels routed and signed off after A0's, the partitions first
.PHONY: b0-signoff
b0-signoff:
	status=0; \
	for level in pme_bank pme_result; do \
	  $(MAKE) LEVEL=$$level b0 && \
	  signoff run signoff/$${level}_b0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$${level}_b0 || status=1; \
	done; \
	$(MAKE) LEVEL=pme_top PARTITION_VIEWS=routed-views b0 && \
	signoff run signoff/pme_top_b0.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pme_top_b0 || status=1; \
	exit $$status

# Worst slack of the register groups that the round changed, on the A0 and the B0 layout
.PHONY: b0-where
b0-where:
	FROM=final BUILD_DIR=$(BUILD) SDC_FUNC=$(B0_SDC_FUNC) CORNERS="SS FF" WHERE_SPEF_SS=$(call a0_spef,SS) \
	  WHERE_SPEF_FF=$(call a0_spef,FF) WHERE_GROUPS=$(B0_BUILD)/reports/eco/where.rpt \
	  WHERE_OUT=$(B0_BUILD)/reports/eco/where_slack_a0.rpt $(B0_SETTINGS) $(pnr) eco/where.tcl
	FROM=final BUILD_DIR=$(B0_BUILD) SDC_FUNC=$(B0_SDC_FUNC) CORNERS="SS FF" WHERE_SPEF_SS=$(B0_BUILD)/final.spef \
	  WHERE_SPEF_FF=$(B0_BUILD)/final.spef WHERE_GROUPS=$(B0_BUILD)/reports/eco/where.rpt \
	  WHERE_OUT=$(B0_BUILD)/reports/eco/where_slack_b0.rpt $(B0_SETTINGS) $(pnr) eco/where.tcl
